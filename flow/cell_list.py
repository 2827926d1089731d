#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_list.py : approved Liberty and dont-use list from the kit
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Kit libraries of the flow, by group and release
GROUPS = {
    "AO":     "211120",
    "INVBUF": "220122",
    "OA":     "211120",
    "SEQ":    "220123",
    "SIMPLE": "211120",
}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]

# Kept in the list but never chosen by synthesis or repair: DFFHQx4 has no
# scan twin, scan flops come in by the swap, and clock gates only by the wrapper.
NOT_CHOSEN = ["DFFHQx4_*", "DFFLQx4_*", "DFFASRHQN*", "SDF*", "ICG*", "DHL*", "DLL*"]


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


SYNTAX_RE = re.compile(r'[{}"]|/\*')
STRING_END_RE = re.compile(r'(?<!\\)"')


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        match = SYNTAX_RE.search(text, index)
        if match is None:
            raise ValueError("unbalanced Liberty group")
        token = match.group(0)
        index = match.end()
        if token == '"':
            index = STRING_END_RE.search(text, index).end()
        elif token == "/*":
            index = text.index("*/", index) + 2
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return index


CELL_RE = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', re.M)


def cells_of(text):
    """(name, start, end, body) of each cell group, start at its line."""
    found = []
    position = 0
    while True:
        match = CELL_RE.search(text, position)
        if not match:
            return found
        end = block_end(text, match.start())
        found.append((match.group(1), match.start(), end, text[match.start():end]))
        position = end


def pins_of(body):
    """{pin: (direction, function)} of the cell's single pins."""
    pins = {}
    for match in re.finditer(r'\bpin[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)', body):
        end = block_end(body, match.start())
        group = body[match.start():end]
        direction = re.search(r'\bdirection[ \t]*:[ \t]*"?(\w+)', group)
        function = re.search(r'\bfunction[ \t]*:[ \t]*"([^"]*)"', group)
        pins[match.group(1)] = (direction.group(1) if direction else "",
                                function.group(1) if function else None)
    return pins


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

def evaluate(expression, values):
    """Value of a Liberty function: ! ' negate, * & and, + | or, ^ xor."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return disjunction()


def minimal_sets(inputs, holds):
    """Minimal input sets S for which holds(S) is true, smallest first."""
    found = []
    for size in range(1, len(inputs) + 1):
        for subset in itertools.combinations(inputs, size):
            chosen = set(subset)
            if any(previous <= chosen for previous in found):
                continue
            if holds(chosen):
                found.append(chosen)
    return found


def function_groups(kind, inputs, function):
    """Input groups of an AOI (AND groups) or OAI (OR groups) from its function."""
    def complement(ones):
        return not evaluate(function, {name: name in ones for name in inputs})

    if kind == "AOI":
        groups = minimal_sets(inputs, complement)
    else:
        groups = minimal_sets(inputs, lambda zeros: not complement(set(inputs) - zeros))
    covered = sorted(itertools.chain.from_iterable(groups))
    if covered != sorted(inputs):
        return None
    return sorted(len(group) for group in groups)


# ----------------------------------------------------------------------------
# Rules of the approved list
# ----------------------------------------------------------------------------

DRIVE_RE = re.compile(r"x(p?\d+(?:p\d+)?)[A-Za-z]*_ASAP7_75t_(?:R|L|SL)$")
COMPLEX_RE = re.compile(r"^(AOI|OAI)(\d+)x")


def removal_reason(name, flavour, body):
    """Why the cell leaves the list, or None if it stays."""
    pins = pins_of(body)
    signal = [pin for pin, (direction, _) in pins.items()
              if direction in ("input", "output", "inout")]
    if not signal:
        return None
    reasons = []

    drive = DRIVE_RE.search(name)
    if drive is None:
        raise SystemExit(f"cell_list: no drive strength in {name}")
    if drive.group(1).startswith("p"):
        reasons.append("drive below x1")

    sequential = re.search(r"\b(ff|latch)[ \t]*\(", body) or "clock_gating_integrated_cell" in body
    if flavour == "SLVT" and sequential:
        reasons.append("SLVT flop, latch or clock gate")

    # Groups by the name's digits, checked against the function
    complex_gate = COMPLEX_RE.match(name)
    if complex_gate:
        kind, digits = complex_gate.groups()
        by_name = sorted(int(digit) for digit in digits)
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        outputs = [function for direction, function in pins.values() if direction == "output"]
        by_function = function_groups(kind, inputs, outputs[0])
        if by_function != by_name:
            raise SystemExit(f"cell_list: {name} groups {by_name} by name, {by_function} by function")
        if max(by_name) >= 3:
            reasons.append(f"{kind} with a group of three inputs")
    return ", ".join(reasons) or None


# ----------------------------------------------------------------------------
# Physical cells of the LEF
# ----------------------------------------------------------------------------

def physical_cells(lef_dir):
    """Cells whose every pin is a supply (tap, filler, decap)."""
    kept = []
    for lef in CELL_LEFS:
        text = (lef_dir / lef).read_text()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            uses = re.findall(r"^\s*USE (\w+)", match.group(2), re.M)
            pins = re.findall(r"^\s*PIN ", match.group(2), re.M)
            if pins and all(use in ("POWER", "GROUND") for use in uses) and len(uses) == len(pins):
                kept.append(match.group(1))
    return kept


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--kit", default=str(KIT))
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    out = Path(arguments.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    approved = set()
    removed = {}
    files = {corner: [] for corner in CORNERS}

    for group, release in GROUPS.items():
        for flavour in FLAVOURS:
            for corner in CORNERS:
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib"
                source = kit / "lib" / "NLDM" / stem
                if not source.exists():
                    source = source.with_name(stem + ".gz")
                text = read_text(source)
                kept_text = []
                position = 0
                kept = 0
                for name, start, end, body in cells_of(text):
                    reason = removal_reason(name, flavour, body)
                    if reason:
                        removed[name] = reason
                        kept_text.append(text[position:start])
                        position = end
                    else:
                        approved.add(name)
                        kept += 1
                kept_text.append(text[position:])
                if kept == 0:
                    continue
                target = out / "lib" / stem
                target.write_text("".join(kept_text))
                files[corner].append(str(target))

    overlap = approved & set(removed)
    if overlap:
        raise SystemExit(f"cell_list: removed at one corner, kept at another: {sorted(overlap)}")

    physical = physical_cells(kit / "lef")
    approved.update(physical)

    # Outputs
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in sorted(approved)))
    (out / "removed.tsv").write_text(
        "".join(f"{name}\t{reason}\n" for name, reason in sorted(removed.items())))
    dont_use = sorted(removed) + NOT_CHOSEN
    (out / "dont_use.txt").write_text("".join(f"{pattern}\n" for pattern in dont_use))
    for corner, paths in files.items():
        (out / f"{corner}.libs").write_text("".join(f"{path}\n" for path in paths))

    reasons = {}
    for reason in removed.values():
        reasons[reason] = reasons.get(reason, 0) + 1
    print(f"cell_list: {len(approved)} cells approved ({len(physical)} physical), "
          f"{len(removed)} removed")
    for reason, count in sorted(reasons.items()):
        print(f"cell_list:   {count:4d} {reason}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
