#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist_models import CELL_MODELS, MACROS, MACRO_MODELS, PLATFORM, write_models

ROOT = Path(__file__).resolve().parent.parent
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
SHIFT_PERIOD_NS = 10
WINDOW = 256


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist from the placed DEF
# ----------------------------------------------------------------------------

def write_netlist(def_path, out_dir):
    netlist = out_dir / "stitched.v"
    script = out_dir / "write_netlist.tcl"
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_path.resolve()}", f"write_verilog {netlist.resolve()}"]
    script.write_text("\n".join(lines) + "\n")
    netlist.unlink(missing_ok=True)
    log = out_dir / "write_netlist.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        fail(f"no netlist written from {def_path} (see {log})")
    return netlist


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def cell_outputs():
    outputs = {}
    for path in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        module = None
        for line in path.read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(.*);", line)
            if match and module:
                outputs[module].update(word.strip() for word in match.group(1).split(","))
            if line.strip().startswith("endmodule"):
                module = None
    return outputs


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            connections[pin] = net.strip()
        instances[name.strip()] = (master, connections)
    assigns = dict((left.strip(), right.strip())
                   for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    return ports, instances, assigns


def master_outputs(master, outputs):
    return outputs.get(re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master), set())


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace_chains(ports, instances, assigns, chain_count):
    outputs = cell_outputs()
    driver = {}
    for name, (master, connections) in instances.items():
        for pin in master_outputs(master, outputs):
            net = connections.get(pin)
            if net:
                driver[net] = (name, pin)

    def source_of(net):
        while net in assigns:
            net = assigns[net]
        return net

    def clock_root(net):
        for _ in range(64):
            net = source_of(net)
            if net in ("clk", "ring_clk"):
                return net
            if net not in driver:
                return f"?{net}"
            name, _pin = driver[net]
            master, connections = instances[name]
            if CLOCK_GATE.match(master):
                net = connections["CLK"]
            elif BUFFER.match(master) or INVERTER.match(master):
                net = connections["A"]
            else:
                return f"?{name}"
        return "?loop"

    chains = []
    seen = {}
    for index in range(chain_count):
        net = source_of(f"scan_out[{index}]")
        flops = []
        inversions = 0
        clocks = set()
        broken = None
        for _ in range(200000):
            net = source_of(net)
            if net.startswith("scan_in["):
                if net != f"scan_in[{index}]":
                    broken = f"starts at {net}"
                break
            if net not in driver:
                broken = f"net {net} has no driver"
                break
            name, pin = driver[net]
            master, connections = instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                if name in seen:
                    broken = f"flop {name} already in chain {seen[name]}"
                    break
                seen[name] = index
                flops.append(name)
                inversions += 1
                clocks.add(clock_root(connections["CLK"]))
                net = connections.get("SI", "")
            elif BUFFER.match(master):
                net = connections["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = connections["A"]
            else:
                broken = f"path leaves through {master} {name}"
                break
        flops.reverse()
        chains.append({"index": index, "flops": flops, "inversions": inversions,
                       "clocks": clocks, "broken": broken})
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in scan_flops if name not in seen]
    return chains, scan_flops, unchained


# ----------------------------------------------------------------------------
# Cell models and testbench
# ----------------------------------------------------------------------------

def write_bench(chains, cycles, seed, out_dir):
    count = len(chains)
    rng = random.Random(seed)
    patterns = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(count)]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire  [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] pattern [0:{cycles - 1}];",
        "",
        "  dispatcher dut (",
        "    .clk(clk), .ring_clk(clk), .rst_n(1'b1), .ring_rst_n(1'b1),",
        "    .sq_valid(1'b0), .sq_data('0), .sq_last(1'b0), .crd_return('0),",
        "    .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_ready(1'b0),",
        "    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .sq_ready(), .iss_valid(), .iss_engine(), .iss_data(), .iss_beat(),",
        "    .iss_batch_end(), .iss_class(), .iss_deadline(), .ring_in_ready(),",
        "    .ring_out_valid(), .ring_out_data());",
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        "  initial begin",
    ]
    for cycle in range(cycles):
        word = "".join(patterns[chain][cycle] for chain in reversed(range(count)))
        lines.append(f"    pattern[{cycle}] = {count}'b{word};")
    lines += [
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = out_dir / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench, patterns


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def observed_chain(pattern, samples, start):
    # Sample n shows the chain after n rising edges, so a chain of L flops
    # shows the bit driven in cycle n - L.
    for length in range(0, start + 1):
        for polarity in (0, 1):
            if all(samples[cycle] in "01" and
                   int(samples[cycle]) == int(pattern[cycle - length]) ^ polarity
                   for cycle in range(start, len(samples))):
                return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", type=Path)
    source.add_argument("--netlist", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "verify" / "scan")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--clk-chains", type=int, default=16)
    parser.add_argument("--report", type=Path, help="the flow's scan_chains.txt, when the chains must match it")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    netlist = write_netlist(args.def_path, args.out) if args.def_path else args.netlist
    ports, instances, assigns = read_netlist(netlist)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"netlist has no port {port}")

    # Structure
    chains, scan_flops, unchained = trace_chains(ports, instances, assigns, args.chains)
    errors = []
    if not scan_flops:
        errors.append("netlist holds no scan flop")
    for chain in chains:
        if chain["broken"]:
            errors.append(f"chain {chain['index']}: broken, {chain['broken']}")
        if len(chain["clocks"]) > 1:
            errors.append(f"chain {chain['index']}: mixes clocks {sorted(chain['clocks'])}")
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    clk_lengths = [len(chain["flops"]) for chain in chains[:args.clk_chains]]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        errors.append(f"clk chains unbalanced: {min(clk_lengths)} to {max(clk_lengths)} flops")

    # Chains as the flow stitched them
    if args.report:
        if not args.report.exists():
            fail(f"no chain report {args.report}")
        stitched = {}
        for line in args.report.read_text().splitlines():
            match = re.match(r"chain (\d+) (\d+)$", line)
            if match:
                stitched[int(match.group(1))] = int(match.group(2))
        for chain in chains:
            if stitched.get(chain["index"]) != len(chain["flops"]):
                errors.append(f"chain {chain['index']}: {len(chain['flops'])} flops, "
                              f"the flow stitched {stitched.get(chain['index'])}")

    # Shift
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + WINDOW
    models = write_models({master for master, _ in instances.values()}, args.out / "cells.v")
    if models is None:
        fail("a cell of the netlist has no model")
    bench, patterns = write_bench(chains, cycles, args.seed, args.out)
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in
                                   [models] + MACRO_MODELS +
                                   [netlist, bench]) + "\n")
    log = args.out / "shift.log"
    with open(log, "w") as handle:
        result = subprocess.run([str(ROOT / "tools" / "sim_four_state.sh"), str(file_list), "scan_shift_tb",
                                 str(args.seed), "-nospecify"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT)
    samples = ["" for _ in chains]
    seen_cycles = 0
    for line in log.read_text().splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line.strip())
        if match:
            seen_cycles += 1
            word = match.group(2).lower()
            for chain in range(len(chains)):
                samples[chain] += word[len(chains) - 1 - chain]
    if result.returncode != 0 or seen_cycles != cycles:
        fail(f"shift simulation ended early ({seen_cycles} of {cycles} cycles, exit {result.returncode}, see {log})")

    # Results
    print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'inverting':>9} {'shifted':>8} {'inverted':>8}  result")
    for chain in chains:
        expected_length = len(chain["flops"])
        expected_polarity = chain["inversions"] % 2
        found = observed_chain(patterns[chain["index"]], samples[chain["index"]], longest)
        clock = ",".join(sorted(chain["clocks"])) or "-"
        if found is None:
            result_text = "FAIL broken"
            shifted, inverted = "-", "-"
        else:
            shifted, inverted = found
            if chain["broken"] or (shifted, inverted) != (expected_length, expected_polarity):
                result_text = "FAIL"
            else:
                result_text = "pass"
        print(f"{chain['index']:>5} {clock:>9} {expected_length:>6} {chain['inversions']:>9} "
              f"{shifted:>8} {inverted:>8}  {result_text}")
        if found is None:
            errors.append(f"chain {chain['index']}: no shifted pattern on scan_out")
        elif found[0] != expected_length:
            errors.append(f"chain {chain['index']}: shifts through {found[0]} flops, netlist has {expected_length}")
        elif found[1] != expected_polarity:
            errors.append(f"chain {chain['index']}: polarity {found[1]}, netlist inverts {chain['inversions']} times")
    print(f"{len(scan_flops)} scan flops, {sum(len(chain['flops']) for chain in chains)} on chains, "
          f"{cycles} shift cycles")
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)
    print("PASS: every chain shifts with the netlist's length and polarity")


if __name__ == "__main__":
    main()
