#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_chain.py : stitched netlist with one scan chain cut
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--flop", type=int, default=1000, help="which scan flop, in netlist order, loses its serial input")
args = parser.parse_args()

text = args.netlist.read_text()
flops = list(re.finditer(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[args.flop]
pins = re.sub(r"\.SI\((\\\S+\s|[^()]*?)\)", ".SI(1'b0)", flop.group(2))
args.out.write_text(text[:flop.start(2)] + pins + text[flop.end(2):])
print(f"cut before {flop.group(1)}")
