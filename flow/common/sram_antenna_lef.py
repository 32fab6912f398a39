#!/usr/bin/env python3
"""Writes a run-time copy of a kit SRAM's LEF whose input gates leave room
for the macro's own metal in the router's antenna check.

The router's checker judges a net's wire on the pin side of an SRAM input
against 200 times the pin's ANTENNAGATEAREA, but does not add the metal that
the macro itself joins to that gate. The kit's deck, read strictly (make
antenna-strict), counts both: in the partition's first release build a bank
address pin read 175 in the router's check and 246 in the deck. Scaling the
gate area by (200 - INTERNAL) / 200 makes the router keep its wire within
what the macro leaves.

INTERNAL is the largest ratio that the strict deck reads on the macro's GDS
alone, over gates within 60 um of its pin edge (threshold lowered to 30 to
list them): 82.8 for both two-port macros and 122.0 for the single-port one.

Usage: sram_antenna_lef.py IN.lef OUT.lef MACRO
Nothing of the kit is committed: the copy is written under the build folder.
"""
import re
import sys

INTERNAL = {
    "RM_IHPSG13_2P_1024x32_c2_bm_bist": 82.8,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 82.8,
    "RM_IHPSG13_1P_512x32_c2_bm_bist": 122.0,
}
LIMIT = 200.0


def main():
    src, dst, macro = sys.argv[1:4]
    if macro not in INTERNAL:
        sys.exit(f"sram_antenna_lef.py: no internal ratio measured for {macro}")
    keep = (LIMIT - INTERNAL[macro]) / LIMIT
    text = open(src).read()

    def scale(m):
        return f"{m.group(1)}{float(m.group(2)) * keep:.5f}"

    text, n = re.subn(r"(ANTENNAGATEAREA\s+)([0-9.]+)", scale, text)
    if n == 0:
        sys.exit(f"sram_antenna_lef.py: {src} has no ANTENNAGATEAREA")
    with open(dst, "w") as f:
        f.write(f"# Run-time copy of the kit's LEF, gate areas scaled by {keep:.4f} "
                f"by flow/common/sram_antenna_lef.py\n")
        f.write(text)
    print(f"sram_antenna_lef.py: {macro}: {n} gate areas scaled by {keep:.4f}")


if __name__ == "__main__":
    main()
