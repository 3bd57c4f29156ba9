#!/usr/bin/env python3
"""Hold margin that the chip adds at each output group of the block, by corner.

A Liberty view's clock-to-output arc holds the late arrival, which the early
analysis above reads too. The view listings give each output's spread between
the two. An output of the top fed straight by a tile output adds the tile's
spread to the top's."""
import argparse
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]


def spreads(path):
    if not os.path.isfile(path):
        sys.exit("hold_margins: missing %s" % path)
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and fields[1] == "clock_to_output":
            found[fields[0]] = max(found.get(fields[0], 0.0), float(fields[3]))
    if not found:
        sys.exit("hold_margins: no clock-to-output spreads in %s" % path)
    return found


def top_group(pin):
    bit = re.match(r"scan_out\[(\d+)\]", pin)
    if bit:
        return ("scan_out[159:0]", "scan_out") if int(bit.group(1)) < 160 else ("scan_out[172:160]", None)
    if pin.startswith("pbus_out"):
        return "pbus_out", "bus_out"
    if pin.startswith("out_") or pin == "row_credit":
        return "row_credit, out_*", None
    return re.sub(r"\[.*", "", pin), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the tile's listings")
    parser.add_argument("--handoff", required=True, help="folder of the top's listings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = {}
    for corner in CORNERS:
        tile = spreads(os.path.join(args.views, "rqd_tile_%s_ocv.txt" % corner))
        top = spreads(os.path.join(args.handoff, "rqd_top_%s_ocv.txt" % corner))
        tile_groups = {}
        for pin, value in tile.items():
            group = re.sub(r"\[.*", "", pin)
            tile_groups[group] = max(tile_groups.get(group, 0.0), value)
            rows.setdefault(("rqd_tile", group), {})[corner] = tile_groups[group]
        for pin, value in top.items():
            group, feeder = top_group(pin)
            if feeder is not None:
                if feeder not in tile_groups:
                    sys.exit("hold_margins: no tile spread for %s" % feeder)
                value += tile_groups[feeder]
            key = ("rqd_top", group)
            rows.setdefault(key, {})[corner] = max(rows.get(key, {}).get(corner, 0.0), value)

    lines = ["# hold margin (ps) to add at the receivers of each output group",
             "%-9s %-20s %8s %8s %8s" % ("level", "outputs", "SS", "TT", "FF")]
    for (level, group), values in sorted(rows.items()):
        if set(values) != set(CORNERS):
            sys.exit("hold_margins: %s %s lacks a corner" % (level, group))
        lines.append("%-9s %-20s %8.1f %8.1f %8.1f" % (
            level, group, values["slow"], values["typical"], values["fast"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
