#!/usr/bin/env python3
"""The [power] sources of the top's sign-off configuration, from the bump feed points that flow/top/pdn.tcl writes."""

import argparse
import csv
import sys
import tomllib

NETS = ("VDD", "VSS")
BEGIN = "# Bump feed points: written by flow/top/bump_sources.py from build/rdec_top/bumps.csv"
END = "# End of bump feed points"


def feed_points(path):
    points = {net: [] for net in NETS}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                points[row["net"]].append((row["layer"], float(row["x_um"]), float(row["y_um"])))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL bump_sources: {path}: {error}")
    for net in NETS:
        if not points[net]:
            sys.exit(f"FAIL bump_sources: {path} has no feed point of {net}")
    return points


def table(points):
    lines = [BEGIN, "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(points[net], key=lambda p: (p[1], p[2]))]
        for start in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def configured(path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL bump_sources: {path}: no power.sources ({error})")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, [])) for net in NETS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bumps.csv of the top's grid stage")
    parser.add_argument("--config", help="rewrite the feed point table of this configuration")
    parser.add_argument("--check", help="fail unless this configuration's sources are the bump feed points")
    args = parser.parse_args()
    points = feed_points(args.bumps)

    if args.check:
        wanted = {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points[net]) for net in NETS}
        found = configured(args.check)
        for net in NETS:
            if found[net] != wanted[net]:
                print(f"FAIL bump_sources: {args.check} feeds {net} at {len(found[net])} points, the grid's bumps at "
                      f"{len(wanted[net])}; run flow/top/bump_sources.py {args.bumps} --config {args.check}")
                return 1
        print(f"PASS bump_sources: {args.check} feeds VDD at {len(wanted['VDD'])} and VSS at "
              f"{len(wanted['VSS'])} points, those of {args.bumps}")
        return 0

    if not args.config:
        sys.stdout.write(table(points))
        return 0
    with open(args.config) as handle:
        text = handle.read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        if END not in rest:
            sys.exit(f"FAIL bump_sources: {args.config} has no line '{END}'")
        text = head + table(points) + rest.split(END, 1)[1].lstrip("\n")
    else:
        text = text.rstrip("\n") + "\n\n" + table(points)
    with open(args.config, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
