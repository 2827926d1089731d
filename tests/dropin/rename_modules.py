#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_modules.py : copy of an RTL file list with suffixed modules
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def read_list(path):
    folder = path.parent
    files = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        files.append((folder / line).resolve())
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, type=pathlib.Path, help="file list to copy")
    parser.add_argument("--suffix", required=True, help="added to every module name, e.g. _r20")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the copy")
    arguments = parser.parse_args()
    arguments.out = arguments.out.resolve()

    sources = read_list(arguments.files)
    declared = {}
    for source in sources:
        for name in MODULE.findall(source.read_text()):
            if name in declared:
                sys.exit(f"FAIL: module {name} is declared in {declared[name]} and {source}")
            declared[name] = source
    if not declared:
        sys.exit(f"FAIL: no module in {arguments.files}")

    # Every whole-word use of a module name is renamed, in code, comments and
    # strings alike, so no instance of the copy can bind to a module of the
    # other list. The names occur nowhere else in the RTL.
    names = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    arguments.out.mkdir(parents=True, exist_ok=True)
    listed = []
    for source in sources:
        text = source.read_text()
        if not MODULE.search(text):
            listed.append(str(source))
            continue
        target = arguments.out / source.name
        if str(target) in listed:
            sys.exit(f"FAIL: two files named {source.name} in {arguments.files}")
        target.write_text(names.sub(lambda match: match.group(1) + arguments.suffix, text))
        listed.append(str(target))

    (arguments.out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"{len(declared)} modules renamed with {arguments.suffix} into {arguments.out}")


if __name__ == "__main__":
    main()
