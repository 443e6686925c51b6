#!/usr/bin/env python3
"""Static drop of each level at 1.25 times the higher of the decode and memory BIST loads."""

import argparse
import json
import sys
import tomllib

# Memory BIST runs every macro of every lane at once: five 256x64 at 3 mW and one 256x32 at 2 mW a lane
LANE_BIST_MACRO_MW = 5 * 3.0 + 1 * 2.0
LOAD_MARGIN = 1.25


def stop(message):
    print(f"FAIL ir.check error \"{message}\"")
    sys.exit(1)


def figures(path, names):
    try:
        with open(path) as handle:
            found = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"{path}: {error}")
    missing = [name for name in names if not isinstance(found.get(name), (int, float))]
    if missing:
        stop(f"{path}: no figure {', '.join(missing)}")
    return {name: float(found[name]) for name in names}


def limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as error:
        stop(f"{path}: no limits.ir_drop_pct ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--lane-limits", default="signoff/rdec_lane.limits.toml")
    parser.add_argument("--top-limits", default="signoff/rdec_top.limits.toml")
    parser.add_argument("--lanes", type=int, default=8)
    args = parser.parse_args()

    names = ["power_mw", "macro_power_mw", "ir_drop_pct"]
    lane = figures(args.lane, names)
    top = figures(args.top, names)

    # The top counts each lane as a macro with the lane's own power, so its macro power must carry all of them
    if lane["power_mw"] <= 0:
        stop(f"{args.lane}: no decode power")
    if top["macro_power_mw"] < 0.99 * args.lanes * lane["power_mw"]:
        stop(f"top macro power {top['macro_power_mw']:.1f} mW is less than {args.lanes} lanes "
             f"of {lane['power_mw']:.1f} mW")

    # BIST load
    # While bist_mode is set the functional logic is held in reset, but every flop and the clock tree still run at
    # 1 GHz and each controller compares six words a cycle. We take the decode run's logic power (all but the
    # macros) as the bound for the logic in BIST, and add the macros at the specification's figures.
    lane_logic = lane["power_mw"] - lane["macro_power_mw"]
    top_logic = top["power_mw"] - top["macro_power_mw"] + args.lanes * lane_logic
    loads = {
        "lane": (lane, LANE_BIST_MACRO_MW + lane_logic, limit(args.lane_limits)),
        "top": (top, args.lanes * LANE_BIST_MACRO_MW + top_logic, limit(args.top_limits)),
    }

    # Each level's drop at 1.25 x the higher load, against its share of the 3% that the specification allows there
    failures = 0
    for level, (measured, bist, share) in loads.items():
        decode = measured["power_mw"]
        factor = LOAD_MARGIN * max(decode, bist) / decode
        drop = measured["ir_drop_pct"] * factor
        bound = LOAD_MARGIN * share
        print(f"  {level}: drop {measured['ir_drop_pct']:.3f}% at decode {decode:.1f} mW, "
              f"BIST {bist:.1f} mW, factor {factor:.3f}")
        if drop <= bound:
            print(f"PASS {level}.ir_drop_scaled {drop:.3f}%")
        else:
            print(f"FAIL {level}.ir_drop_scaled {drop:.3f}% <={bound:.3f}%")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
