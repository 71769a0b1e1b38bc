#!/usr/bin/env python3
import argparse
import sys
from collections import Counter


class AbstractError(Exception):
    pass


def read_abstract(path, macro_name):
    """Size, and each pin's direction, use and shapes as (layer, rectangle), of one macro of a LEF."""
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro_name
                continue
            if not inside:
                continue
            if words[0] == "END" and words[1:] == [macro_name]:
                break
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise AbstractError(f"{path}:{number}: size not understood: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "shapes": Counter()}
                layer = None
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise AbstractError(f"{path}:{number}: pin shape not understood: {line.strip()}")
                pins[pin]["shapes"][(layer, tuple(round(float(value), 4) for value in words[1:]))] += 1
            elif pin and words[0] not in ("PORT", "END", "SHAPE", "CLASS", "ANTENNADIFFAREA", "ANTENNAGATEAREA",
                                          "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                raise AbstractError(f"{path}:{number}: pin statement not understood: {line.strip()}")
    if size is None:
        raise AbstractError(f"{path}: no macro {macro_name} with a size")
    if not pins:
        raise AbstractError(f"{path}: macro {macro_name} has no pins")
    return size, pins


def shape_text(shape):
    layer, rectangle = shape
    return f"{layer} {' '.join(f'{value:g}' for value in rectangle)}"


def hold_places(pins, reference_pins):
    """The item that holds each pin to the reference's layers and rectangles."""
    moved = []
    for name in sorted(set(pins) & set(reference_pins)):
        ours, theirs = pins[name], reference_pins[name]
        if ours["shapes"] != theirs["shapes"]:
            lost = sorted(theirs["shapes"] - ours["shapes"])
            found = sorted(ours["shapes"] - theirs["shapes"])
            moved.append(f"{name}: {shape_text(found[0]) if found else 'no shape'} where the reference has "
                         f"{shape_text(lost[0]) if lost else 'no shape'}")
        elif (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            moved.append(f"{name}: {ours['direction']} {ours['use']} where the reference has "
                         f"{theirs['direction']} {theirs['use']}")
    shapes = sum(sum(pin["shapes"].values()) for pin in pins.values())
    return ("FAIL" if moved else "PASS", "views_lef.shapes", str(len(moved)),
            f"pins whose layer, rectangle, direction or use differ: {'; '.join(moved[:4])}" if moved
            else f"{shapes} pin shapes on the reference's layers and rectangles")


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def pin_edges(size, pins):
    """Edge, place along it and distance from it of each signal pin, from the box around its shapes."""
    width, height = size
    edges = {}
    for name, pin in pins.items():
        if is_supply(pin) or not pin["shapes"]:
            continue
        rectangles = [rectangle for _, rectangle in pin["shapes"]]
        left = min(rectangle[0] for rectangle in rectangles)
        bottom = min(rectangle[1] for rectangle in rectangles)
        right = max(rectangle[2] for rectangle in rectangles)
        top = max(rectangle[3] for rectangle in rectangles)
        distances = {"west": left, "east": width - right, "south": bottom, "north": height - top}
        edge = min(distances, key=distances.get)
        along = (bottom + top) / 2 if edge in ("west", "east") else (left + right) / 2
        edges[name] = (edge, along, distances[edge])
    return edges


def hold_order(size, pins, reference_size, reference_pins):
    """Items that hold each pin to the reference's edge, its order along that edge and its layers."""
    items = []
    common = sorted(set(pins) & set(reference_pins))
    ours = pin_edges(size, pins)
    theirs = pin_edges(reference_size, reference_pins)

    # EDGES
    wrong = []
    for name in common:
        if name not in theirs:
            continue
        if name not in ours:
            wrong.append(f"{name} has no signal shape")
            continue
        edge, _, distance = ours[name]
        if edge != theirs[name][0]:
            wrong.append(f"{name} on the {edge} edge, the reference's on the {theirs[name][0]}")
        elif distance > 0.001:
            wrong.append(f"{name} {distance:g} um inside the {edge} edge")
    counts = {}
    for name in common:
        if name in theirs:
            counts[theirs[name][0]] = counts.get(theirs[name][0], 0) + 1
    items.append(("FAIL" if wrong else "PASS", "views_lef.edges", str(len(wrong)),
                  f"pins off the reference's edge: {'; '.join(wrong[:4])}" if wrong else
                  "every signal pin on the reference's edge: "
                  + ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts))))

    # ORDER ALONG EACH EDGE
    # Pins that share a place keep any order among themselves.
    reversed_pairs = []
    checked = 0
    for edge in ("north", "south", "west", "east"):
        names = [name for name in common if name in ours and name in theirs
                 and ours[name][0] == edge and theirs[name][0] == edge]
        rank = {along: index for index, along in enumerate(sorted({theirs[name][1] for name in names}))}
        names.sort(key=lambda name: (ours[name][1], rank[theirs[name][1]]))
        checked += len(names)
        for first, second in zip(names, names[1:]):
            if rank[theirs[first][1]] > rank[theirs[second][1]]:
                reversed_pairs.append(f"{first} before {second} on the {edge} edge")
    items.append(("FAIL" if reversed_pairs else "PASS", "views_lef.order", str(len(reversed_pairs)),
                  f"neighbours in the reverse of the reference's order: {'; '.join(reversed_pairs[:4])}"
                  if reversed_pairs else f"{checked} pins in the reference's order along their edges"))

    # LAYERS
    changed = []
    for name in common:
        mine, reference = pins[name], reference_pins[name]
        layers = sorted({layer for layer, _ in mine["shapes"]})
        reference_layers = sorted({layer for layer, _ in reference["shapes"]})
        if layers != reference_layers:
            changed.append(f"{name}: {' '.join(layers) or 'no layer'} where the reference has "
                           f"{' '.join(reference_layers)}")
        elif (mine["direction"], mine["use"]) != (reference["direction"], reference["use"]):
            changed.append(f"{name}: {mine['direction']} {mine['use']} where the reference has "
                           f"{reference['direction']} {reference['use']}")
    items.append(("FAIL" if changed else "PASS", "views_lef.layers", str(len(changed)),
                  f"pins whose layer, direction or use differ: {'; '.join(changed[:4])}" if changed
                  else f"{len(common)} pins on the reference's layers, with its direction and use"))
    return items


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract's outline and pins to those of a reference.")
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", default="sme")
    parser.add_argument("--items", required=True)
    parser.add_argument("--size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="hold the outline to this size, um, instead of the reference's")
    parser.add_argument("--pins", choices=("places", "order"), default="places",
                        help="hold each pin to the reference's layer and rectangle (places), or to its edge, its "
                             "order along that edge and its layer (order)")
    args = parser.parse_args()

    items = []
    try:
        size, pins = read_abstract(args.lef, args.top)
        reference_size, reference_pins = read_abstract(args.reference, args.top)

        # OUTLINE
        if args.size:
            held = all(abs(value - target) <= 0.0005 for value, target in zip(size, args.size))
            items.append(("PASS" if held else "FAIL", "views_lef.size", f"{size[0]:g}x{size[1]:g}",
                          f"macro size, um, held to {args.size[0]:g}x{args.size[1]:g}"))
        else:
            items.append(("PASS" if size == reference_size else "FAIL", "views_lef.size", f"{size[0]:g}x{size[1]:g}",
                          f"macro size, um, the reference's is {reference_size[0]:g}x{reference_size[1]:g}"))

        # PIN NAMES
        missing = sorted(set(reference_pins) - set(pins))
        extra = sorted(set(pins) - set(reference_pins))
        problems = [f"{text} {len(names)} ({', '.join(names[:4])})" for text, names in
                    (("missing", missing), ("extra", extra)) if names]
        items.append(("FAIL" if problems else "PASS", "views_lef.pins", str(len(pins)),
                      "; ".join(problems) or f"the reference's {len(reference_pins)} pins"))

        if args.pins == "order":
            items += hold_order(size, pins, reference_size, reference_pins)
        else:
            items.append(hold_places(pins, reference_pins))
    except (OSError, ValueError, AbstractError) as error:
        items.append(("FAIL", "views_lef.run", "", f"{type(error).__name__}: {error}"))

    for item in items:
        print(f"{item[0]:5} {item[1]:18} {item[2]:>10}  {item[3]}")
    with open(args.items, "w") as handle:
        for item in items:
            handle.write("\t".join(item) + "\n")
    return 1 if any(item[0] == "FAIL" for item in items) else 0


if __name__ == "__main__":
    sys.exit(main())
