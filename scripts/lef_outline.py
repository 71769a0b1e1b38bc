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


def main():
    parser = argparse.ArgumentParser(description="Hold an abstract's outline and pins to those of a reference.")
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", default="sme")
    parser.add_argument("--items", required=True)
    args = parser.parse_args()

    items = []
    try:
        size, pins = read_abstract(args.lef, args.top)
        reference_size, reference_pins = read_abstract(args.reference, args.top)

        # OUTLINE
        items.append(("PASS" if size == reference_size else "FAIL", "views_lef.size", f"{size[0]:g}x{size[1]:g}",
                      f"macro size, um, the reference's is {reference_size[0]:g}x{reference_size[1]:g}"))

        # PIN NAMES
        missing = sorted(set(reference_pins) - set(pins))
        extra = sorted(set(pins) - set(reference_pins))
        problems = [f"{text} {len(names)} ({', '.join(names[:4])})" for text, names in
                    (("missing", missing), ("extra", extra)) if names]
        items.append(("FAIL" if problems else "PASS", "views_lef.pins", str(len(pins)),
                      "; ".join(problems) or f"the reference's {len(reference_pins)} pins"))

        # LAYERS AND RECTANGLES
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
        items.append(("FAIL" if moved else "PASS", "views_lef.shapes", str(len(moved)),
                      f"pins whose layer, rectangle, direction or use differ: {'; '.join(moved[:4])}" if moved
                      else f"{shapes} pin shapes on the reference's layers and rectangles"))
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
