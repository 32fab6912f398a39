#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

# LIMITS
# Requirements, targets: "Static IR drop at most 3% per rail." The two levels'
# drops add on each rail (Timing and power budgets, Static IR drop), so each
# rail is judged on the partition's worst drop plus the top's. The VSS bounce
# is not added to the VDD drop, because the limit is set per rail, as the
# levels' own 1.5% sign-off limits are.
IR_LIMIT_PCT = 3.0
# Requirements, targets: "Scan chains stay inside one partition or the top,
# with lengths within 10% of each other." Every pair of chains in the whole
# design is held to it, so the longest is at most 1.10 times the shortest.
CHAIN_BALANCE = 1.10

RAILS = ("VDD", "VSS")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
PARTITION_CHAIN_COUNT = 4
TOP_CHAIN_COUNT = 12

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CHAIN_LINE = re.compile(r"chain (\d+): (\d+) flops \(([^()]*)\), scan_in\[(\d+)\] \S+ \.\.\. \S+ scan_out\[(\d+)\]")
SEGMENT = re.compile(r"(\w+) (\d+)")


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# IR DROP
# Sign-off's ir check leaves, for each rail, the voltage at every cell and
# macro supply pin and the solver's summary. A rail's worst drop is the
# largest distance of any pin from that rail's own supply (VDD below its
# supply, VSS above 0 V), and it must agree with the summary's worst case. It
# is counted as a share of the VDD supply that the run itself used, the
# typical corner's 1.20 V, because sign-off's ir_drop_pct is a share of that
# same supply and the drop was solved at that corner's power.
def read_ir_summary(path, rail):
    summary = {}
    finished = False
    for line in read_lines(path):
        if line.startswith(("Error", "[ERROR")):
            raise CheckError(f"{path}: {line}")
        if line.strip() == "SCRIPT FINISHED":
            finished = True
        key, _, value = line.partition(":")
        key = key.strip()
        if key == "Net":
            summary["net"] = value.strip()
        elif key in ("Supply voltage", "Worstcase IR drop"):
            match = re.fullmatch(r"\s*(\S+) V\s*", value)
            try:
                summary[key] = float(match.group(1))
            except (AttributeError, ValueError):
                raise CheckError(f"{path}: unparsed line: {line}")
    if not finished:
        raise CheckError(f"{path}: the solver did not finish")
    missing = [key for key in ("net", "Supply voltage", "Worstcase IR drop") if key not in summary]
    if missing:
        raise CheckError(f"{path}: no IR report ({', '.join(missing)} missing)")
    if summary["net"] != rail:
        raise CheckError(f"{path}: reports net {summary['net']}, not {rail}")
    return summary


def worst_pin_drop(path, supply):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise CheckError(f"{path}: unexpected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(VOLTAGE_HEADER):
                    raise ValueError
                voltage = float(row[5])
                if not math.isfinite(voltage):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}: unparsed line {number}: {','.join(row)}")
            drop = abs(supply - voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[1])
    if worst is None:
        raise CheckError(f"{path}: no pins")
    return worst


def level_ir(level, folder):
    figures = {}
    for rail in RAILS:
        summary = read_ir_summary(os.path.join(folder, "ir", f"{rail}.log"), rail)
        drop, instance, terminal = worst_pin_drop(os.path.join(folder, "ir", f"{rail}.voltage.csv"),
                                                  summary["Supply voltage"])

        # The summary prints three significant figures and the file microvolts
        if abs(drop - summary["Worstcase IR drop"]) > 0.005 * summary["Worstcase IR drop"] + 1e-6:
            raise CheckError(f"{folder}: {rail} worst pin drop {drop * 1e3:.3f} mV differs from the "
                             f"summary's {summary['Worstcase IR drop'] * 1e3:.3f} mV")
        figures[rail] = {"drop": drop, "supply": summary["Supply voltage"], "pin": f"{instance}/{terminal}"}

    nominal = figures["VDD"]["supply"]
    if nominal <= 0.0 or figures["VSS"]["supply"] != 0.0:
        raise CheckError(f"{folder}: supplies VDD {nominal} V and VSS {figures['VSS']['supply']} V")
    for rail in RAILS:
        figures[rail]["pct"] = 100.0 * figures[rail]["drop"] / nominal
    print(f"IR {level}: " + ", ".join(f"{rail} {figures[rail]['drop'] * 1e3:.3f} mV ({figures[rail]['pct']:.3f}%)"
                                      f" at {figures[rail]['pin']}" for rail in RAILS)
          + f", of {nominal:.2f} V")
    return {"nominal": nominal, "drop": {rail: figures[rail]["drop"] for rail in RAILS}}


def judge_ir(levels, failures):
    nominals = {name: figures["nominal"] for name, figures in levels.items()}
    if len(set(nominals.values())) != 1:
        failures.append("IR drop solved at different supplies: "
                        + ", ".join(f"{name} {volts:.2f} V" for name, volts in nominals.items()))
        return
    nominal = next(iter(nominals.values()))
    for rail in RAILS:
        shares = {name: 100.0 * figures["drop"][rail] / nominal for name, figures in levels.items()}
        total = sum(shares.values())
        terms = " + ".join(f"{name} {pct:.3f}%" for name, pct in shares.items())
        print(f"IR {rail} summed: {total:.3f}% ({terms}), limit {IR_LIMIT_PCT:g}%")
        if total > IR_LIMIT_PCT:
            failures.append(f"IR drop on {rail} {total:.3f}% ({terms}), over {IR_LIMIT_PCT:g}%")


# SCAN CHAINS
# Each line of the flow's chain report gives a chain's flop count, split by
# clock. The lockup latch between the ring_clk and clk flops adds no shift
# cycle, so the length is the flop count.
def read_chains(level, path, count):
    lengths = {}
    for number, line in enumerate(read_lines(path), start=1):
        if not line.strip():
            continue
        match = CHAIN_LINE.fullmatch(line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed line {number}: {line}")
        chain, flops, segments, scan_in, scan_out = match.groups()
        counted = 0
        for segment in segments.split(", "):
            clocked = SEGMENT.fullmatch(segment)
            if clocked:
                counted += int(clocked.group(2))
            elif segment != "lockup latch":
                raise CheckError(f"{path}: unparsed line {number}: {line}")
        if not chain == scan_in == scan_out or counted != int(flops) or int(chain) in lengths:
            raise CheckError(f"{path}: inconsistent line {number}: {line}")
        lengths[int(chain)] = int(flops)
    if sorted(lengths) != list(range(count)):
        raise CheckError(f"{path}: chains {sorted(lengths)}, wanted 0 to {count - 1}")
    for chain in range(count):
        print(f"scan {level} chain {chain}: {lengths[chain]} flops")
    return lengths


# Top chain 12 + 4p + c is chain c of partition p, passed straight through
def design_chains(partition, top):
    chains = [(f"lmr_top chain {chain}", length) for chain, length in sorted(top.items())]
    for p, instance in enumerate(PARTITIONS):
        for chain, length in sorted(partition.items()):
            number = TOP_CHAIN_COUNT + PARTITION_CHAIN_COUNT * p + chain
            chains.append((f"lmr_top chain {number} ({instance} chain {chain})", length))
    return chains


def judge_chains(chains, failures):
    shortest = min(chains, key=lambda chain: chain[1])
    longest = max(chains, key=lambda chain: chain[1])
    ratio = longest[1] / shortest[1] if shortest[1] else math.inf
    print(f"scan balance: {len(chains)} chains of {shortest[1]} to {longest[1]} flops, "
          f"longest {ratio:.3f} x shortest, limit {CHAIN_BALANCE:.2f}")
    if ratio > CHAIN_BALANCE:
        failures.append(f"scan chains {shortest[1]} to {longest[1]} flops, {longest[0]} is {ratio:.3f} x "
                        f"{shortest[0]}, over {CHAIN_BALANCE:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Sum static IR drop over both levels and balance their scan chains.")
    parser.add_argument("--part-signoff", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--part-chains", required=True, help="the partition's scan_chains.rpt")
    parser.add_argument("--top-signoff", help="the top's sign-off run folder")
    parser.add_argument("--top-chains", help="the top's scan_chains.rpt")
    parser.add_argument("--part-only", action="store_true", help="judge the partition's figures alone")
    arguments = parser.parse_args()
    if not arguments.part_only and not (arguments.top_signoff and arguments.top_chains):
        parser.error("the top's folder and chain report are needed unless --part-only is given")

    failures = []
    try:
        levels = {"lmr_part": level_ir("lmr_part", arguments.part_signoff)}
        if not arguments.part_only:
            levels["lmr_top"] = level_ir("lmr_top", arguments.top_signoff)
        judge_ir(levels, failures)
    except CheckError as error:
        failures.append(str(error))

    try:
        partition = read_chains("lmr_part", arguments.part_chains, PARTITION_CHAIN_COUNT)
        if arguments.part_only:
            chains = [(f"lmr_part chain {chain}", length) for chain, length in sorted(partition.items())]
        else:
            top = read_chains("lmr_top", arguments.top_chains, TOP_CHAIN_COUNT)
            chains = design_chains(partition, top)
            for name, length in chains[TOP_CHAIN_COUNT:]:
                print(f"scan {name}: {length} flops")
        judge_chains(chains, failures)
    except CheckError as error:
        failures.append(str(error))

    if failures:
        print(f"LEVEL CHECKS FAIL: {'; '.join(failures)}")
        return 1
    if arguments.part_only:
        print("LEVEL CHECKS PARTIAL: the partition alone passes, the top is not judged")
        return 0
    print("LEVEL CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
