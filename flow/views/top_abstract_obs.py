"""Obstructions on M1 to M7 of the top's abstract, clear of its signal pins.

The raw abstract (write_abstract_lef -bloat_occupied_layers) obstructs every
layer that the top's database uses over the whole outline, the implant layers
and M8 and M9 too. The chip routes no signal over the block: M1 to M7 are the
block's, and M8 and M9 carry only its supply straps, which the abstract gives
as the VDD and VSS pins. So the obstructions are kept on M1 to M7 alone, each
over the whole outline less the signal pins on that layer grown by two routing
pitches, so that the chip's wire reaches an edge pin without touching them.
"""

import argparse
import sys

import klayout.db as kdb

from abstract_obs import DBU, read_abstract

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M8", "M9"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()

    pitches = routing_pitches(args.tech)
    lines, size, pins, uses, (obs_start, obs_end) = read_abstract(args.raw)
    if size is None:
        sys.exit("top_abstract_obs: no SIZE in " + args.raw)
    if obs_start is None:
        sys.exit("top_abstract_obs: no OBS in " + args.raw)

    unplaced = [name for name, shapes in pins.items() if not shapes]
    if unplaced:
        sys.exit("top_abstract_obs: %d pins without a shape, first %s" % (len(unplaced), unplaced[0]))
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        layers = {layer for layer, _ in pins.get(supply, [])}
        if uses.get(supply) != use or not layers or not layers <= SUPPLY_LAYERS:
            sys.exit("top_abstract_obs: %s is not a %s pin on M8 and M9 (%s)" % (
                supply, use, sorted(layers)))
    for name, shapes in pins.items():
        if uses.get(name) in ("POWER", "GROUND"):
            continue
        for layer, _ in shapes:
            if layer not in LAYERS:
                sys.exit("top_abstract_obs: signal pin %s on %s" % (name, layer))

    outline = kdb.Region(kdb.Box(0, 0, size[0], size[1]))
    obstruction = ["  OBS"]
    for layer in LAYERS:
        grow = int(round(pitches[layer] * DBU))
        cutouts = kdb.Region()
        for name, shapes in pins.items():
            if uses.get(name) in ("POWER", "GROUND"):
                continue
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    cutouts.insert(box.enlarged(2 * grow, 2 * grow))
        blocked = outline - cutouts
        obstruction.append("    LAYER %s ;" % layer)
        boxes = [polygon.bbox() for polygon in
                 blocked.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each()]
        for box in sorted(boxes, key=lambda b: (b.bottom, b.left)):
            obstruction.append("      RECT %.3f %.3f %.3f %.3f ;" % (
                box.left / DBU, box.bottom / DBU, box.right / DBU, box.top / DBU))
    obstruction.append("  END")

    if not any(line.startswith("END " + args.macro) for line in lines):
        sys.exit("top_abstract_obs: no macro %s in %s" % (args.macro, args.raw))
    lines = lines[:obs_start] + obstruction + lines[obs_end + 1:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    signal = sum(1 for name in pins if uses.get(name) not in ("POWER", "GROUND"))
    print("top_abstract_obs: %d signal pins, supply pins %s, obstructions on %s, outline %.3f x %.3f um" % (
        signal, ", ".join(sorted(n for n in pins if uses.get(n) in ("POWER", "GROUND"))),
        " ".join(LAYERS), size[0] / DBU, size[1] / DBU))


def routing_pitches(tech_lef):
    """First PITCH of each layer in LAYERS in the technology LEF, in um."""
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["PITCH"] and layer in LAYERS:
                pitches.setdefault(layer, float(words[1]))
    missing = [name for name in LAYERS if name not in pitches]
    if missing:
        sys.exit("top_abstract_obs: no pitch for %s in %s" % (missing, tech_lef))
    return pitches


if __name__ == "__main__":
    main()
