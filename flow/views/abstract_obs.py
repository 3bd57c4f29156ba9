"""Obstructions on M1 to M6 of the tile abstract, clear of its pins."""

import argparse
import re
import sys

import klayout.db as kdb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
DBU = 1000


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"^LAYER (\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^\s*PITCH ([0-9.]+)", line)
            if match and layer in LAYERS and layer not in pitches:
                pitches[layer] = float(match.group(1))
    return pitches


def to_dbu(value):
    return int(round(float(value) * DBU))


def read_abstract(path):
    lines = open(path).read().splitlines()
    size = None
    pins = {}
    uses = {}
    pin = None
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "USE" and pin is not None:
            uses[pin] = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            box = kdb.Box(*(to_dbu(word) for word in words[1:5]))
            pins[pin].append((layer, box))
        elif words[0] == "OBS":
            obs_start = number
        elif words[0] == "END" and obs_start is not None and obs_end is None:
            obs_end = number
    return lines, size, pins, uses, (obs_start, obs_end)


def read_obstructions(lines):
    """The tile's own metal on each layer, from the raw abstract's obstructions."""
    metal = {}
    layer = None
    inside = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            inside = True
        elif inside and words[0] == "END":
            break
        elif inside and words[0] == "LAYER":
            layer = words[1]
        elif inside and words[0] == "RECT":
            box = kdb.Box(*(to_dbu(word) for word in words[1:5]))
            metal.setdefault(layer, kdb.Region()).insert(box)
    return metal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()

    pitches = layer_pitches(args.tech)
    lines, size, pins, uses, (obs_start, obs_end) = read_abstract(args.raw)
    metal = read_obstructions(lines)
    if size is None:
        sys.exit("abstract_obs: no SIZE in " + args.raw)

    # Every pin must have a shape, and the supply pins must be M6 straps.
    unplaced = [name for name, shapes in pins.items() if not shapes]
    if unplaced:
        sys.exit("abstract_obs: %d pins without a shape, first %s" % (len(unplaced), unplaced[0]))
    for supply in ("VDD", "VSS"):
        layers = {layer for layer, _ in pins.get(supply, [])}
        if uses.get(supply) not in ("POWER", "GROUND") or layers != {"M6"}:
            sys.exit("abstract_obs: %s is not a supply pin on M6 (%s)" % (supply, sorted(layers)))

    # The tile routes on M1 to M6, so the top may use only M7 over it. Each
    # layer is obstructed over the whole outline less its pin shapes grown by
    # two routing pitches, so that a top wire or a supply via reaches a pin
    # without touching the obstruction. The layer above a signal pin is also
    # left open, three pitches round the pin, where the tile has no metal of
    # its own. With the pin layer alone open, the router found no access to
    # bus_in[0] or chain_in[0] of the column-0 tiles (DRT-0073).
    outline = kdb.Region(kdb.Box(0, 0, size[0], size[1]))
    obstruction = ["  OBS"]
    for index, layer in enumerate(LAYERS):
        grow = to_dbu(pitches[layer])
        cutouts = kdb.Region()
        for shapes in pins.values():
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    cutouts.insert(box.enlarged(2 * grow, 2 * grow))
        if index > 0:
            over_pins = kdb.Region()
            for name, shapes in pins.items():
                if uses.get(name) in ("POWER", "GROUND"):
                    continue
                for shape_layer, box in shapes:
                    if shape_layer == LAYERS[index - 1]:
                        over_pins.insert(box.enlarged(3 * grow, 3 * grow))
            cutouts += over_pins - metal.get(layer, kdb.Region()).sized(grow)
        blocked = outline - cutouts
        boxes = []
        for polygon in blocked.decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
            boxes.append(polygon.bbox())
        obstruction.append("    LAYER %s ;" % layer)
        for box in sorted(boxes, key=lambda b: (b.bottom, b.left)):
            obstruction.append("      RECT %.3f %.3f %.3f %.3f ;" % (
                box.left / DBU, box.bottom / DBU, box.right / DBU, box.top / DBU))
    obstruction.append("  END")

    if obs_start is None:
        end_macro = max(i for i, line in enumerate(lines) if line.startswith("END rqd_tile"))
        lines = lines[:end_macro] + obstruction + lines[end_macro:]
    else:
        lines = lines[:obs_start] + obstruction + lines[obs_end + 1:]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    shapes = sum(len(s) for s in pins.values())
    print("abstract_obs: %d pins, %d pin shapes, outline %.3f x %.3f um" % (
        len(pins), shapes, size[0] / DBU, size[1] / DBU))


if __name__ == "__main__":
    main()
