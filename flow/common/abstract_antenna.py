import os
import re
import sys

import odb

results = os.environ["RESULTS_DIR"]
lef_path = os.path.join(results, os.environ["DESIGN_NAME"] + ".lef")
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(results, os.environ["ABSTRACT_SOURCE"] + ".odb"))
block = database.getChip().getBlock()


def fail(message):
    print(f"Error: abstract antenna: {message}")
    sys.exit(1)


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


# AREAS PER PORT
# The abstract LEF has no antenna data, so a router outside the level could
# not judge a wire that it brings to a pin. Each signal pin gets the gate and
# diffusion areas that its net reaches inside the level, on the pin's own
# layer, as the kit's macros give them.
areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        fail(f"port {bterm.getName()} has no net")
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        gate_entries = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
        diffusion_entries = mterm.getDiffArea()
        # A block's pin without antenna data hides whatever lies behind it.
        if master.isBlock() and not gate_entries and not diffusion_entries:
            fail(f"port {bterm.getName()} reaches {iterm.getInst().getName()}/{mterm.getName()}, "
                 f"whose view has no antenna data")
        gate += sum(area for area, _ in gate_entries)
        diffusion += sum(area for area, _ in diffusion_entries)
    if gate == 0.0 and diffusion == 0.0:
        fail(f"port {bterm.getName()} reaches no gate and no diffusion")
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        fail(f"port {bterm.getName()} has no pin shape")
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    areas[bterm.getName()] = (gate, diffusion, layer)

# PIN STATEMENTS
with open(lef_path) as handle:
    lines = handle.read().splitlines()
if any(re.match(r"\s*ANTENNA", line) for line in lines):
    fail(f"{lef_path} already holds antenna data")
output = []
pin = None
annotated = set()
for line in lines:
    opening = re.match(r"\s*PIN (\S+)", line)
    if opening:
        pin = opening.group(1)
    elif pin in areas and pin not in annotated and re.match(r"\s*PORT\b", line):
        gate, diffusion, layer = areas[pin]
        if diffusion > 0.0:
            output.append(f"    ANTENNADIFFAREA {number(diffusion)} LAYER {layer} ;")
        if gate > 0.0:
            output.append("    ANTENNAMODEL OXIDE1 ;")
            output.append(f"      ANTENNAGATEAREA {number(gate)} LAYER {layer} ;")
        annotated.add(pin)
    output.append(line)
missing = sorted(set(areas) - annotated)
if missing:
    fail(f"{len(missing)} signal port(s) not found in {lef_path}: {' '.join(missing[:5])}")

temporary = lef_path + ".antenna"
with open(temporary, "w") as handle:
    handle.write("\n".join(output) + "\n")
os.replace(temporary, lef_path)
print(f"abstract antenna: {len(annotated)} pins of {lef_path} carry gate and diffusion areas")
