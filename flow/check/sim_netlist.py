#!/usr/bin/env python3
"""Copy of netlists for simulation on the kit's RVT models, with flops on the delayed wrappers."""

import argparse
import os
import re
import sys

KIT_SEQ = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)(?=\s)", re.M)


def kit_flops():
    """Edge-triggered cells of the kit's sequential models."""
    path = os.path.join(os.environ["FLOW_HOME"], KIT_SEQ)
    with open(path) as handle:
        text = handle.read()
    flops = set()
    for name, body in re.findall(r"^module (\w+) \(.*?\n(.*?)^endmodule", text, re.M | re.S):
        if "altos_dff" in body:
            flops.add(name)
    if not flops:
        sys.exit(f"no flop found in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    flops = kit_flops()
    counts = {"flavor": 0, "flop": 0}

    def rename(found):
        cell = f"{found.group(2)}_ASAP7_75t_R"
        if found.group(3) != "R":
            counts["flavor"] += 1
        if cell in flops:
            counts["flop"] += 1
            cell += "_delayed"
        return found.group(1) + cell

    with open(args.out, "w") as out:
        for source in args.sources:
            with open(source) as handle:
                out.write(CELL.sub(rename, handle.read()))
            out.write("\n")
    print(f"{args.out}: {counts['flop']} flops on delayed wrappers, {counts['flavor']} LVT and SLVT cells on RVT models")


if __name__ == "__main__":
    main()
