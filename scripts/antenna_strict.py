#!/usr/bin/env python3
"""Strict antenna check of a level's GDS.

The kit's antenna deck counts a net as protected once any diffusion (a
driver's drain or a diode) joins it anywhere, so a gate that sees long wire
on the low metals before its driver joins on a higher metal passes. That is
the case at a hardened partition's edge, whose abstract carries no antenna
values. This check writes a run-time copy of the kit's deck with two edits:
every net is judged against the rule without a diode (Ant.b, Ant.d), and
each metal's area counts only while no diffusion is yet joined at that
metal or below. It then runs the copy in KLayout and lists every marker.

Nothing of the kit is copied into the repository: the edited deck is written
into the output folder at run time, and its edits are checked before it runs.

Exit status: 0 when the deck ran whole and left no marker, 1 otherwise
(markers, a failed edit, a missing report, a crash or a time-out).
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECKS = "libs.tech/klayout/tech/drc/rule_decks"
# Each edit is applied to the kit's deck and must match the stated number of
# times, or the check fails: a new release of the deck must be read again.
EDITS = [
    # the diode flag: every net is judged as unprotected
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each metal's ratio reads the diffusion joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # ... and counts the metal only while there is none
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(msg):
    print(f"ANTENNA STRICT FAIL: {msg}")
    sys.exit(1)


def write_deck(pdk_root, out):
    src_dir = os.path.join(pdk_root, "ihp-sg13g2", DECKS)
    src = os.path.join(src_dir, "antenna.drc")
    if not os.path.isfile(src):
        fail(f"the kit's antenna deck is missing: {src}")
    text = open(src).read()
    for pattern, repl, count in EDITS:
        text, n = re.subn(pattern, lambda m: repl, text)
        if n != count:
            fail(f"edit '{pattern}' matched {n} time(s), expected {count}")
    # the copy runs from the output folder: point it back at the kit's rules
    text, n = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{src_dir}'",
                      text, flags=re.M)
    if n != 1:
        fail(f"script_dir line matched {n} time(s), expected 1")
    deck = os.path.join(out, "antenna_strict.drc")
    with open(deck, "w") as f:
        f.write("# Run-time copy of the kit's antenna deck, edited by scripts/antenna_strict.py.\n")
        f.write(text)
    return deck


# The cumulative ratio that each rule judges, as the deck names it.
RATIO = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
         "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
         "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
         "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
         "Ant.d_TopVia2": "sum_v1_tv2"}


def marker_figures(cat, values):
    """The gate's polygon and the ratio that the rule judged, where given."""
    where, ratio = "", None
    for v in values:
        if v.startswith("polygon:") and not where:
            where = v.split(":", 1)[1].strip()
        m = re.match(r"\[#(\w+)\] float: (\S+)", v)
        if m and m.group(1) == RATIO.get(cat):
            ratio = float(m.group(2))
    return where, ratio


def read_markers(report):
    if not os.path.isfile(report):
        fail(f"the deck wrote no report: {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as e:
        fail(f"unreadable report {report}: {e}")
    cats = [c.findtext("name") for c in root.iter("category")]
    if root.find("items") is None:
        fail(f"report {report} has no items section")
    markers = []
    for item in root.find("items").iter("item"):
        cat = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        markers.append((cat, values))
    return cats, markers


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--gds", required=True)
    ap.add_argument("--top", required=True, help="top cell")
    ap.add_argument("--out", required=True)
    ap.add_argument("--threads", type=int, default=4)
    ap.add_argument("--show", type=int, default=50, help="markers to print")
    ap.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = ap.parse_args()

    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    deck = write_deck(os.environ.get("PDK_ROOT", "/opt/pdk"), args.out)
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    cmd = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as f:
            rc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s")
    if rc != 0:
        fail(f"klayout exited with {rc}, see {log}")
    cats, markers = read_markers(report)
    if not any(c and c.startswith("Ant.b_") for c in cats):
        fail(f"report {report} lists no Ant.b category: the deck did not run its rules")
    by_rule = {}
    for cat, _ in markers:
        by_rule[cat] = by_rule.get(cat, 0) + 1
    print(f"antenna strict: {args.gds} ({args.top}), {len(cats)} rules read, {len(markers)} marker(s)")
    for rule in sorted(by_rule):
        print(f"  {rule}: {by_rule[rule]}")
    for cat, values in markers[:args.show]:
        where, ratio = marker_figures(cat, values)
        print(f"  {cat} ratio {'unread' if ratio is None else f'{ratio:.1f}'} gate {where}")
    if markers:
        fail(f"{len(markers)} marker(s) in {report}")
    print("ANTENNA STRICT PASS")


if __name__ == "__main__":
    main()
