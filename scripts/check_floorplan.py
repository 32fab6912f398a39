#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

BANK_MASTER = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
TOP_MACROS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")
PARTITION_MASTER = "lmr_part"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TARGETS
UTILIZATION_PCT = 52.0
# At global placement the timing repair, the clock tree and hold padding are
# still to come. They add 15 to 20% to the cell area on this kit, so the
# figure is projected with the middle of that range. The band of 3 points is
# about one LANES step's share of the core and twice the spread of that
# growth estimate, so a miss means the core or the logic has moved.
GROWTH_AFTER_PLACEMENT = 0.175
UTILIZATION_BAND_PCT = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
PIN_STRIP_UM = 30.0
PIN_STRIP_ROW_COVER = 0.85
CHANNEL_MAX_UM = 50.0
EDGE_TOLERANCE_UM = 0.01
MANUFACTURING_GRID_NM = 5
CLOCK_PIN_CENTRE_FRACTION = 0.1
SCAN_CHAINS = 4
SCAN_CHAINS_TOP = 12
SCAN_BALANCE = 0.10

PARTITION_LAYERS = ("Metal2", "Metal5")
TOP_LAYERS = ("Metal2", "TopMetal1")
TOP_SIDES = {"evt_": "west", "drn_": "east", "ring_": "south", "scan_": "south",
             "clk": "south", "rst_n": "south"}


# DATABASE DUMP
# Runs inside openroad -python, which has odb but not always the checker's own
# Python packages, so it uses odb alone and writes plain JSON.
def dump(odb_path, out_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = float(block.getDbUnitsPerMicron())

    def box(rect):
        return [round(rect.xMin() / scale, 4), round(rect.yMin() / scale, 4),
                round(rect.xMax() / scale, 4), round(rect.yMax() / scale, 4)]

    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    cell_area = 0.0
    cell_count = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale / scale
        if master.isBlock():
            pins = [box(iterm.getBBox()) for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getBBox() is not None]
            macros.append({"name": inst.getName(), "master": master.getName(),
                           "bbox": box(inst.getBBox()), "orient": inst.getOrient(),
                           "status": inst.getPlacementStatus(), "pins": union(pins)})
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") and not master.isFiller():
            cell_area += area
            cell_count += 1

    rows = [box(row.getBBox()) for row in block.getRows()]
    blockages = [{"bbox": box(blockage.getBBox()), "soft": bool(blockage.isSoft())}
                 for blockage in block.getBlockages()]
    pins = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer().getName(), box(shape)))
        pins.append({"name": bterm.getName(), "use": bterm.getSigType(),
                     "layers": sorted({layer for layer, _ in shapes}),
                     "bbox": union([shape for _, shape in shapes])})

    facts = {"odb": odb_path, "design": block.getName(), "die": die, "core": core,
             "cell_area": round(cell_area, 2), "cell_count": cell_count, "macros": macros,
             "rows": rows, "blockages": blockages, "pins": pins, "chains": trace_chains(block),
             "scan_enable": trace_scan_enable(block)}
    with open(out_path, "w") as handle:
        json.dump(facts, handle)


# SCAN TRACE
# Follows each chain from scan_in through buffers, scan flops (SCD to Q) and
# lockup latches (D to Q) to the port it reaches. Buffers that repair adds to
# a chain or a clock net are looked through.
def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_buf_") or name.startswith("sg13g2_dlygate")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = net_driver(net)
        if driver is None:
            return None
        pin = driver.findITerm("CLK") or driver.findITerm("A")
        net = pin.getNet() if pin else None
    return None


def chain_loads(net):
    found, pending, seen = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(("flop", inst))
            elif pin == "D" and inst.getMaster().getName().startswith("sg13g2_dl"):
                found.append(("latch", inst))
            elif pin == "A" and is_buffer(inst):
                pending.append(output_net(inst))
            elif pin.startswith("scan_in[") and inst.getMaster().getName() == PARTITION_MASTER:
                found.append(("partition", iterm))
    return found


def trace_chains(block):
    chains = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        chain = {"name": f"scan_in[{index}]", "elements": [], "end": None, "error": None}
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        while net is not None and len(chain["elements"]) < 100000:
            loads = chain_loads(net)
            if len(loads) != 1:
                chain["error"] = f"{len(loads)} chain loads after {len(chain['elements'])} elements"
                break
            kind, item = loads[0]
            if kind == "port":
                chain["end"] = item
                break
            # A partition's chain is followed from its scan_in pin to the
            # scan_out pin of the same index.
            if kind == "partition":
                inst, pin = item.getInst(), item.getMTerm().getName()
                chain["elements"].append({"kind": "partition", "name": f"{inst.getName()}/{pin}",
                                          "master": PARTITION_MASTER, "clock": None})
                out = inst.findITerm(pin.replace("scan_in", "scan_out"))
                net = out.getNet() if out else None
                continue
            element = {"kind": kind, "name": item.getName(), "master": item.getMaster().getName()}
            clock_pin = item.findITerm("CLK") or item.findITerm("GATE_N")
            element["clock"] = clock_root(clock_pin.getNet()) if clock_pin.getNet() else None
            if kind == "latch":
                reset = item.findITerm("RESET_B").getNet()
                driver = net_driver(reset) if reset else None
                element["reset_tied_high"] = bool(driver and driver.getMaster().getName() == "sg13g2_tiehi")
            chain["elements"].append(element)
            net = item.findITerm("Q").getNet()
        chains.append(chain)
        index += 1
    return chains


def trace_scan_enable(block):
    undriven = 0
    for inst in block.getInsts():
        pin = inst.findITerm("SCE") if inst.getMaster().getName().startswith("sg13g2_s") else None
        if pin is None:
            continue
        net = pin.getNet()
        while net is not None and not list(net.getBTerms()):
            driver = net_driver(net)
            net = driver.findITerm("A").getNet() if driver is not None and is_buffer(driver) else None
        if net is None or [bterm.getName() for bterm in net.getBTerms()] != ["scan_en"]:
            undriven += 1
    return undriven


def union(boxes):
    if not boxes:
        return None
    return [min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)]


def read_facts(odb_path):
    if not os.path.exists(odb_path):
        raise CheckError(f"{odb_path} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--dump", odb_path, out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out):
            raise CheckError(f"reading {odb_path} failed:\n{result.stdout}{result.stderr}")
        with open(out) as handle:
            return json.load(handle)


# FLOW SETTINGS
ASSIGNMENT = re.compile(r"^(export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")


def read_settings(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    settings = {}
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    for text in (line.strip() for line in lines):
        if not text or text.startswith("#") or text.startswith("include "):
            continue
        if ":" in text and "=" not in text:
            continue
        match = ASSIGNMENT.match(text)
        if not match:
            raise CheckError(f"{path}: cannot read '{text}'")
        name, operator, value = match.group(2), match.group(3), match.group(4).strip()
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        else:
            settings[name] = value
    return settings


def numbers(settings, name, count):
    try:
        values = [float(value) for value in settings[name].split()]
    except (KeyError, ValueError):
        raise CheckError(f"{name} is missing or not numeric")
    if len(values) != count:
        raise CheckError(f"{name} needs {count} numbers, has {len(values)}")
    return values


# GEOMETRY
def width(b):
    return b[2] - b[0]


def height(b):
    return b[3] - b[1]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE_UM


def pin_side(outline, pins):
    gaps = {"west": pins[0] - outline[0], "south": pins[1] - outline[1],
            "east": outline[2] - pins[2], "north": outline[3] - pins[3]}
    return min(gaps, key=gaps.get)


def edge_side(die, b):
    if near(b[1], die[1]):
        return "south"
    if near(b[3], die[3]):
        return "north"
    if near(b[0], die[0]):
        return "west"
    if near(b[2], die[2]):
        return "east"
    return "inside"


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, what, detail):
        status = "pass" if passed else "FAIL"
        print(f"{status}  {what}: {detail}")
        if not passed:
            self.failures.append(what)


# PARTITION
def check_partition(facts, settings, report):
    core = facts["core"]
    core_area = width(core) * height(core)
    configured = numbers(settings, "CORE_AREA", 4)
    report.check(all(near(a, b) for a, b in zip(configured, core)), "partition core",
                 f"database {core}, configuration {configured}")

    banks = sorted((m for m in facts["macros"] if m["master"] == BANK_MASTER), key=lambda m: natural(m["name"]))
    report.check(len(banks) == 4, "bank count", f"{len(banks)} of {BANK_MASTER}")
    macro_area = sum(width(m["bbox"]) * height(m["bbox"]) for m in facts["macros"])
    cells = facts["cell_area"]
    if re.match(r"[123]_", os.path.basename(facts["odb"])):
        cells *= 1.0 + GROWTH_AFTER_PLACEMENT
    utilization = 100.0 * (macro_area + cells) / core_area
    report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT, "partition utilization",
                 f"{utilization:.1f}% projected ({facts['cell_area']:.0f} um2 of cells placed, "
                 f"{macro_area:.0f} um2 of macros, core {core_area:.0f} um2), target "
                 f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_BAND_PCT:.0f}%")

    aspect = width(core) / height(core)
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "partition aspect",
                 f"{aspect:.3f}, target {ASPECT} +- {ASPECT_TOLERANCE}")

    # BANKS
    corners = [("north", "west"), ("north", "east"), ("south", "west"), ("south", "east")]
    for bank, (row, column) in zip(banks, corners):
        b = bank["bbox"]
        flush_y = near(b[3], core[3]) if row == "north" else near(b[1], core[1])
        flush_x = near(b[0], core[0]) if column == "west" else near(b[2], core[2])
        report.check(flush_y and flush_x, f"bank {bank['name']} corner",
                     f"{b}, wanted flush in the {row}-{column} corner of core {core}")
        facing = "south" if row == "north" else "north"
        side = pin_side(b, bank["pins"]) if bank["pins"] else "none"
        report.check(side == facing, f"bank {bank['name']} pin edge",
                     f"pins face {side} ({bank['orient']}), wanted {facing} toward the centre band")
        report.check(bank["status"] in ("FIRM", "LOCKED", "COVER"), f"bank {bank['name']} fixed",
                     f"status {bank['status']}")

        if facing == "south":
            strip = [b[0], b[1] - PIN_STRIP_UM, b[2], b[1]]
        else:
            strip = [b[0], b[3], b[2], b[3] + PIN_STRIP_UM]
        strip_area = width(strip) * height(strip)
        blocked = sum(overlap(strip, blockage["bbox"]) for blockage in facts["blockages"])
        covered = sum(overlap(strip, row_box) for row_box in facts["rows"]) / strip_area
        report.check(blocked == 0.0 and covered >= PIN_STRIP_ROW_COVER, f"bank {bank['name']} pin strip",
                     f"{PIN_STRIP_UM:.0f} um in front of the pins: {blocked:.0f} um2 blocked, "
                     f"{100 * covered:.0f}% in rows (at least {100 * PIN_STRIP_ROW_COVER:.0f}%)")

    # PINS
    if len(banks) == 4:
        column = [max(banks[0]["bbox"][2], banks[2]["bbox"][2]), min(banks[1]["bbox"][0], banks[3]["bbox"][0])]
        signals = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
        outside = [pin["name"] for pin in signals
                   if pin["bbox"] is None or edge_side(facts["die"], pin["bbox"]) != "south"
                   or pin["bbox"][0] < column[0] or pin["bbox"][2] > column[1]]
        report.check(signals and not outside, "partition interface pins",
                     f"{len(signals) - len(outside)} of {len(signals)} on the south edge between "
                     f"x = {column[0]:.1f} and {column[1]:.1f} um" + (f", not: {' '.join(outside[:8])}" if outside else ""))

    check_macros(facts, report, "partition")
    check_layers(facts, settings, PARTITION_LAYERS, report, "partition")

    check_chains(facts, report)


# SCAN CHAINS
def check_chains(facts, report, count=SCAN_CHAINS, partition=None):
    # A dump written before the chain trace existed holds no chains.
    if "chains" not in facts:
        print("note  scan chains: not in this dump")
        return
    chains = facts["chains"]
    report.check(len(chains) == count, "scan chain count", f"{len(chains)}, wanted {count}")
    part_lengths = []
    if partition is not None:
        part_lengths = [sum(1 for e in chain["elements"] if e["kind"] == "flop") for chain in partition.get("chains", [])]
    lengths = []
    for index, chain in enumerate(chains):
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        parts = [element for element in chain["elements"] if element["kind"] == "partition"]
        problems = []

        # A top chain past its own carries one partition chain and nothing else:
        # top chain 3 + 4p + c is chain c of u_part<p>.
        if parts or index >= SCAN_CHAINS_TOP and partition is not None:
            own = index - SCAN_CHAINS_TOP
            wanted = f"u_part{own // SCAN_CHAINS}/scan_in[{own % SCAN_CHAINS}]"
            if [e["name"] for e in chain["elements"]] != [wanted]:
                problems.append(f"holds {' '.join(e['name'] for e in chain['elements'][:3])}, wanted {wanted} alone")
            if chain["error"] or chain["end"] != chain["name"].replace("scan_in", "scan_out"):
                problems.append(f"ends at {chain['end']} ({chain['error']})")
            length = part_lengths[own % SCAN_CHAINS] if own % SCAN_CHAINS < len(part_lengths) else 0
            if not length:
                problems.append("the partition's chain length is unknown")
            lengths.append(length)
            report.check(not problems, f"scan chain {chain['name']}",
                         f"{length} flops in {wanted}" + (": " + "; ".join(problems) if problems else ""))
            continue

        lengths.append(len(flops))
        clocks = [element["clock"] for element in chain["elements"]]
        changes = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        crossings = [i for i, (a, b) in enumerate(zip(clocks, clocks[1:])) if a != b]
        locked = all(chain["elements"][i]["kind"] == "latch" or chain["elements"][i + 1]["kind"] == "latch"
                     for i in crossings)
        last = flops[-1]["name"] if flops else ""
        if chain["error"] or chain["end"] != chain["name"].replace("scan_in", "scan_out"):
            problems.append(f"ends at {chain['end']} ({chain['error']})")
        if changes > 2 or len(latches) > 1 or not locked:
            problems.append(f"{changes} clock changes with {len(latches)} lockup latches")
        if not all(latch.get("reset_tied_high") for latch in latches):
            problems.append("a lockup latch reset is not tied high")
        if "first_stage" in last:
            problems.append(f"ends on synchronizer stage {last}")
        report.check(not problems, f"scan chain {chain['name']}",
                     f"{len(flops)} flops, {len(latches)} lockup latches, clocks "
                     f"{' '.join(dict.fromkeys(str(clock) for clock in clocks))}"
                     + (": " + "; ".join(problems) if problems else ""))
    if lengths and min(lengths) > 0:
        report.check(max(lengths) <= (1.0 + SCAN_BALANCE) * min(lengths), "scan chain balance",
                     f"{min(lengths)} to {max(lengths)} flops, within {100 * SCAN_BALANCE:.0f}%")
    else:
        report.check(False, "scan chain balance", "a chain has no flops")
    report.check(facts.get("scan_enable", 1) == 0, "scan enable",
                 f"{facts.get('scan_enable')} scan flop enables not reached from scan_en")


# TOP
def check_top(facts, settings, partition, report):
    die = facts["die"]
    parts = sorted((m for m in facts["macros"] if m["master"] == PARTITION_MASTER), key=lambda m: natural(m["name"]))
    report.check(len(parts) == 4, "partition count", f"{len(parts)} of {PARTITION_MASTER}")
    report.check(all(p["orient"] == "R0" for p in parts), "partition orientation",
                 " ".join(f"{p['name']}={p['orient']}" for p in parts))
    report.check(len({round(p["bbox"][1], 2) for p in parts}) == 1, "partition row",
                 " ".join(f"{p['name']}@y={p['bbox'][1]}" for p in parts))
    order = sorted(parts, key=lambda p: p["bbox"][0])
    report.check([p["name"] for p in order] == [p["name"] for p in parts], "partition order",
                 "west to east: " + " ".join(p["name"] for p in order))
    for west, east in zip(order, order[1:]):
        channel = east["bbox"][0] - west["bbox"][2]
        report.check(0.0 < channel <= CHANNEL_MAX_UM, f"channel {west['name']}-{east['name']}",
                     f"{channel:.2f} um, at most {CHANNEL_MAX_UM:.0f}")

    # Bank and interface columns of a partition, from its own placement
    bank_columns, interface_columns = [], []
    banks = [m for m in partition["macros"] if m["master"] == BANK_MASTER] if partition else []
    if len(banks) == 4:
        west_edge = max(b["bbox"][2] for b in banks if b["bbox"][0] < width(partition["die"]) / 2)
        east_edge = min(b["bbox"][0] for b in banks if b["bbox"][0] > width(partition["die"]) / 2)
        for p in parts:
            x = p["bbox"][0]
            bank_columns.append((p["name"], "west", [x, x + west_edge]))
            bank_columns.append((p["name"], "east", [x + east_edge, p["bbox"][2]]))
            interface_columns.append((p["name"], [x + west_edge, x + east_edge]))
    else:
        report.check(False, "partition columns", "no placed partition to take the bank columns from")

    bottom = min((p["bbox"][1] for p in parts), default=die[3])
    for macro in (m for m in facts["macros"] if m["master"] in TOP_MACROS):
        b = macro["bbox"]
        under = [f"{name} {side}" for name, side, span in bank_columns if span[0] <= b[0] and b[2] <= span[1]]
        crossing = [name for name, span in interface_columns if b[0] < span[1] and b[2] > span[0]]
        report.check(b[3] <= bottom and under and not crossing, f"top macro {macro['name']}",
                     f"x {b[0]:.1f} to {b[2]:.1f}, under {under or 'no bank column'}"
                     + (f", crosses the interface column of {crossing}" if crossing else ""))
        side = pin_side(b, macro["pins"]) if macro["pins"] else "none"
        report.check(side == "north", f"top macro {macro['name']} pin edge", f"pins face {side}, wanted north")
        report.check(near(b[1], facts["core"][1]), f"top macro {macro['name']} south edge",
                     f"y = {b[1]}, core edge {facts['core'][1]}")

    signals = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    wrong = []
    for pin in signals:
        wanted = next((side for prefix, side in TOP_SIDES.items() if pin["name"].startswith(prefix)), None)
        actual = edge_side(die, pin["bbox"]) if pin["bbox"] else "unplaced"
        if wanted is None or actual != wanted:
            wrong.append(f"{pin['name']}:{actual}")
    report.check(signals and not wrong, "top pin sides",
                 f"{len(signals) - len(wrong)} of {len(signals)} on their edge" + (f", not: {' '.join(wrong[:8])}" if wrong else ""))
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        pin = next((p for p in signals if p["name"] == name and p["bbox"]), None)
        offset = abs((pin["bbox"][0] + pin["bbox"][2]) / 2 - centre) if pin else float("inf")
        report.check(offset <= CLOCK_PIN_CENTRE_FRACTION * width(die), f"top pin {name}",
                     f"{offset:.0f} um from the centre of the south edge")

    check_macros(facts, report, "top")
    check_layers(facts, settings, TOP_LAYERS, report, "top")
    check_chains(facts, report, SCAN_CHAINS_TOP + 4 * SCAN_CHAINS, partition)


# MACRO LEGALITY
def check_macros(facts, report, level):
    core = facts["core"]
    macros = facts["macros"]
    outside = [m["name"] for m in macros if m["bbox"][0] < core[0] - EDGE_TOLERANCE_UM
               or m["bbox"][1] < core[1] - EDGE_TOLERANCE_UM or m["bbox"][2] > core[2] + EDGE_TOLERANCE_UM
               or m["bbox"][3] > core[3] + EDGE_TOLERANCE_UM]
    off_grid = [m["name"] for m in macros
                if any(round(value * 1000) % MANUFACTURING_GRID_NM for value in m["bbox"][:2])]
    overlapping = [f"{a['name']}/{b['name']}" for i, a in enumerate(macros) for b in macros[i + 1:]
                   if overlap(a["bbox"], b["bbox"]) > 0.0]
    report.check(not (outside or off_grid or overlapping), f"{level} macro legality",
                 f"{len(macros)} macros: {len(outside)} outside the core, {len(off_grid)} off the "
                 f"{MANUFACTURING_GRID_NM} nm grid, {len(overlapping)} overlaps"
                 + (f" ({' '.join((outside + off_grid + overlapping)[:4])})" if outside or off_grid or overlapping else ""))


# ROUTING LAYERS
def check_layers(facts, settings, layers, report, level):
    lowest, highest = settings.get("MIN_ROUTING_LAYER", "Metal2"), settings.get("MAX_ROUTING_LAYER")
    report.check((lowest, highest) == layers, f"{level} routing layers",
                 f"{lowest} to {highest}, wanted {layers[0]} to {layers[1]}")
    top = METALS.index(layers[1])
    high = [pin["name"] for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")
            and any(METALS.index(layer) > top for layer in pin["layers"] if layer in METALS)]
    report.check(not high, f"{level} signal pin layers", f"{len(high)} above {layers[1]}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def stage_odb(folder, stages):
    paths = [os.path.join(folder, stage) for stage in stages if os.path.exists(os.path.join(folder, stage))]
    if not paths:
        raise CheckError(f"no placed database in {folder} (looked for {', '.join(stages)})")
    return max(paths, key=os.path.getmtime)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan targets.")
    parser.add_argument("--partition", help="results folder of the partition, or a dumped JSON")
    parser.add_argument("--partition-config", default="flow/lmr_part/config.mk")
    parser.add_argument("--top", help="results folder of the top, or a dumped JSON")
    parser.add_argument("--top-config", default="flow/lmr_top/config.mk")
    parser.add_argument("--write", help="write the partition's dump to this JSON file")
    arguments = parser.parse_args()

    report = Report()
    placed = ["3_3_place_gp.odb", "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb"]
    try:
        if not arguments.partition:
            raise CheckError("no partition given")
        partition = load(arguments.partition, placed)
        if arguments.write:
            with open(arguments.write, "w") as handle:
                json.dump(partition, handle, indent=1)
        print(f"partition: {partition['odb']}")
        check_partition(partition, read_settings(arguments.partition_config), report)
        if arguments.top:
            top = load(arguments.top, placed)
            print(f"top: {top['odb']}")
            check_top(top, read_settings(arguments.top_config), partition, report)
    except CheckError as error:
        print(f"FAIL  check could not run: {error}")
        return 2

    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(report.failures)} item(s): {', '.join(report.failures)}")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


def load(source, stages):
    if source.endswith(".json"):
        if not os.path.exists(source):
            raise CheckError(f"{source} does not exist")
        with open(source) as handle:
            return json.load(handle)
    return read_facts(source if source.endswith(".odb") else stage_odb(source, stages))


if __name__ == "__main__":
    sys.exit(main())
