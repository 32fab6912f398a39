#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scan"))
import scan_shift  # noqa: E402


# Two faults, one chain each. A cut ties the middle flop's SCD low, so the
# flops after it shift zeros. A dropped latch becomes a plain buffer, so the
# chain only loses a bit once ring_clk runs ahead of clk.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=("cut", "drop-latch"), required=True)
    parser.add_argument("--stdcell", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts, modules, top = scan_shift.build_design([args.netlist], [args.stdcell] + args.model)
    chain = scan_shift.trace_chain(top, modules, args.chain)
    if chain.stop or len(chain.flops) < 3:
        sys.exit(f"chain {args.chain} is not whole in {args.netlist}")
    text = texts[args.netlist]

    if args.fault == "cut":
        position = len(chain.flops) // 2
        name, flop = chain.flops[position]
        if flop not in top.instances:
            sys.exit(f"{name} lies inside a block, not in {top.name}")
        start, end = flop.spans["SCD"]
        text = text[:start] + "1'b0" + text[end:]
        done = f"SCD of {name}, flop {len(chain.flops) - position} of {len(chain.flops)}, tied low"
    else:
        if len(chain.latches) != 1:
            sys.exit(f"chain {args.chain} has {len(chain.latches)} lockup latches")
        name, latch, _ = chain.latches[0]
        if latch not in top.instances:
            sys.exit(f"{name} lies inside a block, not in {top.name}")
        source = text[slice(*latch.spans["D"])] + " "
        target = text[slice(*latch.spans["Q"])] + " "
        written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
        text = text[:latch.start] + f"sg13g2_buf_1 {written} (.A({source}), .X({target}));" + text[latch.end:]
        done = f"lockup latch {name} replaced by a buffer"

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: {done}")


if __name__ == "__main__":
    main()
