#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# enable_slack.py : scan enable setup slack by distance from its pin
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import statistics


def read_slacks(path):
    slack = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) < 7 or words[:3] != ["slack", "max", "setup"]:
            continue
        if not words[5].endswith("/SE") or words[6] != "scan_en":
            continue
        inst = words[5][:-3]
        value = float(words[4]) * 1000.0
        slack[inst] = min(value, slack.get(inst, value))
    return slack


def read_places(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) \S+\s+[^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's sta.tsv of setup in func at SS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", nargs=2, type=float, required=True, help="scan_en pin, um")
    parser.add_argument("--bin", type=float, default=50.0, help="distance bin, um")
    args = parser.parse_args()

    slack = read_slacks(args.timing)
    places = read_places(args.def_file)
    if not slack:
        raise SystemExit("enable_slack: no scan_en setup ends in " + args.timing)
    missing = [inst for inst in slack if inst not in places]
    if missing:
        raise SystemExit(f"enable_slack: {len(missing)} ends not placed in the DEF, first {missing[0]}")

    bins = collections.defaultdict(list)
    for inst, value in slack.items():
        x, y = places[inst]
        distance = abs(x - args.pin[0]) + abs(y - args.pin[1])
        bins[int(distance // args.bin)].append((value, inst))

    print(f"scan_en setup ends: {len(slack)}, under 0 ps: {sum(v < 0 for v in slack.values())}")
    print(f"{'distance um':>12} {'ends':>6} {'worst ps':>9} {'median ps':>10}  worst end")
    for key in sorted(bins):
        values = bins[key]
        worst = min(values)
        print(f"{key * args.bin:5.0f}-{(key + 1) * args.bin:<5.0f} {len(values):6d} {worst[0]:9.1f} "
              f"{statistics.median(v for v, _ in values):10.1f}  {worst[1]}")


if __name__ == "__main__":
    main()
