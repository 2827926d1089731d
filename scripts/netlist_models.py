# ----------------------------------------------------------------------------
# netlist_models.py : kit cell models for netlist simulation
# ----------------------------------------------------------------------------

import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
MACROS = ["fakeram_256x128", "fakeram7_256x34", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"]
ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = [ROOT / "tb" / "macros" / f"{macro}.sv" for macro in MACROS]


def netlist_masters(netlist):
    body = netlist.read_text()
    return set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", body, re.M))


# The kit models only the RVT flavour, so the LVT and SLVT cells are written
# as renamed copies of it; the primitives go in once.
def write_models(masters, path):
    modules = {}
    primitives = {}
    for source in sorted(CELL_MODELS.glob("asap7sc7p5t_*.v")):
        text = source.read_text()
        for block in re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            stem = re.match(r"module\s+(\w+)_ASAP7_75t_R", block).group(1)
            modules[stem] = block
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", block).group(1), block)

    parts = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
    for master in sorted(masters):
        if master in MACROS:
            continue
        stem = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
        if stem in modules:
            parts.append(re.sub(r"^module\s+\w+", f"module {master}", modules[stem], count=1))
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            parts.append(f"module {master};\nendmodule")
        else:
            print(f"no model for cell {master}")
            return None
    parts.append("`endcelldefine")
    path.write_text("\n\n".join(parts) + "\n")
    return path
