#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

FROZEN_DIE = (303.21, 227.34)
FREEZE_UTILIZATION = 62.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
LEAST_ROW_PIECE = 15.0
LEAST_CHANNEL = 15.0
CHAINS = 17
CLK_CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
PHYSICAL_RE = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Edge of each port group
SIDES = [
    (re.compile(r"^sq_"), "west"),
    (re.compile(r"^(iss_|crd_)"), "east"),
    (re.compile(r"^(ring_|clk$|rst_n$|scan_)"), "south"),
]


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]

        # Rows: name site x y orient DO n BY 1 STEP sx 0
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            _, x, y, count, _, step, _ = match.groups()
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu))

        # Components: name -> (master, x, y, orient, status)
        self.components = {}
        for match in re.finditer(
                r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                section(text, "COMPONENTS"), re.M):
            name, master, status, x, y, orient = match.groups()
            name = name.replace("\\", "")
            if status:
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient, status)
            else:
                self.components[name] = (master, None, None, None, None)

        # Pins: name -> (layer, x, y)
        self.pins = {}
        for block in section(text, "PINS").split(";\n"):
            name = re.search(r"-\s+(\S+)", block)
            layer = re.search(r"LAYER\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if name and layer and place:
                self.pins[name.group(1).replace("\\", "")] = (
                    layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)

        # Nets: connections and routed layers
        self.nets = {}
        self.wire_layers = set()
        for block in section(text, "NETS").split(";\n"):
            name = re.search(r"^\s*-\s+(\S+)", block)
            if not name:
                continue
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
            self.nets[name.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pairs]
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", block))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))
        self.core = self.core_box()

    def core_box(self):
        xs = [row[0] for row in self.rows] + [row[2] for row in self.rows]
        ys = [row[1] for row in self.rows]
        return (min(xs), min(ys), max(xs), max(ys) + 0.27)


def macro_box(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def utilization(design, sizes):
    cells = 0.0
    macros = 0.0
    for master, *_ in design.components.values():
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        elif not PHYSICAL_RE.match(master):
            cells += width * height
    x0, y0, x1, y1 = design.core
    return 100.0 * (cells + macros) / ((x1 - x0) * (y1 - y0))


def check_macros(design, sizes, faults):
    boxes = {name: macro_box(component, sizes)
             for name, component in design.components.items() if component[0].startswith("fake")}
    x0, y0, x1, y1 = design.core
    for name, box in boxes.items():
        master, _, _, orient, status = design.components[name]
        if status not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"macro {name} is not placed")
            continue
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            faults.append(f"macro {name} leaves the core")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                faults.append(f"macros {name} and {other} overlap")

        # Pins sit on the LEF's left edge: N and FS keep them west, FN and S
        # turn them east. The strip beside them must be an open channel.
        if orient in ("N", "FS"):
            strip = (box[0] - LEAST_CHANNEL, box[1], box[0], box[3])
        elif orient in ("FN", "S"):
            strip = (box[2], box[1], box[2] + LEAST_CHANNEL, box[3])
        else:
            faults.append(f"macro {name} is turned ({orient}), so its M4 pins run across their tracks")
            continue
        if strip[0] < x0 - 1e-6 or strip[2] > x1 + 1e-6:
            faults.append(f"macro {name} faces the core edge")
        for other, other_box in boxes.items():
            if other != name and overlaps(strip, other_box):
                faults.append(f"macro {name} faces {other} closer than {LEAST_CHANNEL} um")
    return len(boxes)


def check_rows(design, sizes, faults):
    boxes = [macro_box(component, sizes)
             for component in design.components.values() if component[0].startswith("fake")]
    narrow = 0
    for x_start, y, x_end in design.rows:
        if x_end - x_start < LEAST_ROW_PIECE - 1e-6:
            narrow += 1
        row = (x_start, y, x_end, y + 0.27)
        if any(overlaps(row, box) for box in boxes):
            faults.append(f"row at ({x_start:.2f}, {y:.2f}) runs under a macro")
    if narrow:
        faults.append(f"{narrow} row pieces are narrower than {LEAST_ROW_PIECE} um")


def check_pins(design, faults):
    x0, y0, x1, y1 = design.die
    for name, (layer, x, y) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            if layer not in SUPPLY_LAYERS:
                faults.append(f"supply pin {name} on {layer}")
            continue
        side = next((edge for pattern, edge in SIDES if pattern.search(name)), None)
        if side is None:
            faults.append(f"pin {name} belongs to no edge")
            continue
        at = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5, "south": abs(y - y0) < 0.5}[side]
        if not at:
            faults.append(f"pin {name} is not on the {side} edge")
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            faults.append(f"pin {name} on {layer}, above M{TOP_SIGNAL_LAYER}")


def check_layers(design, settings, faults):
    match = re.search(r"set\s+signal_layers\s+M(\d+)-M(\d+)", settings)
    if not match or int(match.group(2)) > TOP_SIGNAL_LAYER:
        faults.append("flow settings route signals above M7")
    above = sorted(layer for layer in design.wire_layers if int(layer[1:]) > TOP_SIGNAL_LAYER)
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    if not SUPPLY_LAYERS <= design.supply_layers:
        faults.append(f"supply grid lacks {', '.join(sorted(SUPPLY_LAYERS - design.supply_layers))}")


# Repair may put buffers and inverter pairs into a chain's links.
REPEATER_RE = re.compile(r"^(BUF|INV|CKINV)")


def fan_out(design, net, masters, pin_nets):
    """Nets reached from net through repeaters, net itself included."""
    found = [net]
    index = 0
    while index < len(found) and len(found) < 256:
        for inst, pin in design.nets.get(found[index], []):
            if pin == "A" and REPEATER_RE.match(masters.get(inst, "")):
                after = pin_nets.get((inst, "Y"))
                if after and after not in found:
                    found.append(after)
        index += 1
    return found


def serial_loads(design, net, masters, pin_nets, flops):
    return [inst for reached in fan_out(design, net, masters, pin_nets)
            for inst, pin in design.nets[reached] if pin == "SI" and inst in flops]


def buffered_ports(design, net, masters, pin_nets):
    return {pin.replace("\\", "") for reached in fan_out(design, net, masters, pin_nets)
            for inst, pin in design.nets[reached] if inst == "PIN"}


def check_chains(design, faults):
    pin_nets = {}
    for net, pairs in design.nets.items():
        for inst, pin in pairs:
            pin_nets[(inst, pin)] = net
    masters = {name: component[0] for name, component in design.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items() if re.match(r"(DFF|DHL|DLL)", master)]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = next((net for net, pairs in design.nets.items() if ("PIN", f"scan_in[{chain}]") in
                    [(inst, pin.replace("\\", "")) for inst, pin in pairs]), None)
        order = []
        while net is not None:
            loads = serial_loads(design, net, masters, pin_nets, flops)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                faults.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = pin_nets.get((flop, "QN"))
        ends = net is not None and f"scan_out[{chain}]" in buffered_ports(design, net, masters, pin_nets)
        if not ends:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if order and "meta_reg" in order[-1]:
            faults.append(f"chain {chain} ends on a synchronizer's first stage {order[-1]}")
        lengths.append(len(order))

    missing = len(flops - seen)
    if missing:
        faults.append(f"{missing} scan flops in no chain")
    clk_lengths = lengths[:CLK_CHAINS]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        faults.append(f"clk chains unbalanced: {min(clk_lengths)} to {max(clk_lengths)} flops")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", type=float, nargs=2, default=FROZEN_DIE, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die of the level in um")
    arguments = parser.parse_args()
    frozen_die = tuple(arguments.die)

    sizes = lef_sizes(arguments.lef)
    settings = Path(arguments.settings).read_text()
    start = Design(arguments.start)
    placed = Design(arguments.placed)
    faults = []

    start_pct = utilization(start, sizes)
    placed_pct = utilization(placed, sizes)
    x0, y0, x1, y1 = placed.die
    if abs(x1 - x0 - frozen_die[0]) > 0.001 or abs(y1 - y0 - frozen_die[1]) > 0.001:
        faults.append(f"die {x1 - x0:.2f} x {y1 - y0:.2f} um is not the frozen "
                      f"{frozen_die[0]:.2f} x {frozen_die[1]:.2f} um")
    aspect = (x1 - x0) / (y1 - y0)
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um is not 4:3")

    unplaced = [name for name, component in placed.components.items() if component[4] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    macros = check_macros(placed, sizes, faults)
    check_rows(placed, sizes, faults)
    check_pins(placed, faults)
    check_layers(placed, settings, faults)
    lengths = check_chains(placed, faults)

    print(f"outline        {x1 - x0:8.2f} x {y1 - y0:.2f} um  (aspect {aspect:.3f})")
    print(f"utilization    {start_pct:8.1f} %  at the start ({FREEZE_UTILIZATION:.1f} % at the freeze), "
          f"{placed_pct:.1f} % placed")
    print(f"macros         {macros:8d}")
    print(f"row pieces     {len(placed.rows):8d}")
    print(f"pins           {len(placed.pins):8d}")
    print(f"chains         {len(lengths):8d}  ({', '.join(str(length) for length in lengths)})")
    for fault in faults:
        print(f"FAIL: {fault}")
    if not faults:
        print("PASS: floorplan and scan targets met")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
