#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

TOLERANCE = 0.005  # manufacturing grid, um
GDS_METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_PIN, GDS_LABEL = 16, 5
BOUNDARY = (235, 4)
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
EDGE_LAYERS = {"west": "met3", "east": "met3", "north": "met2", "south": "met2"}


def near(a, b):
    return abs(a - b) <= TOLERANCE


def same_rects(first, second):
    if len(first) != len(second):
        return False
    return all(all(near(a, b) for a, b in zip(p, q)) for p, q in zip(sorted(first), sorted(second)))


def same_shapes(first, second):
    layers = sorted({layer for layer, _ in first + second})
    return all(same_rects([rect for layer, rect in first if layer == name],
                          [rect for layer, rect in second if layer == name]) for name in layers)


# LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer, rect))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


# DEF
def read_def(path):
    units = None
    die = None
    pins = {}
    pin = None
    shapes = []
    in_pins = False
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    pin = words[1]
                    use = re.search(r"\+ USE (\w+)", line)
                    pins[pin] = {"use": use.group(1) if use else "SIGNAL", "shapes": []}
                    shapes = []
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                    shapes.append((words[2], numbers))
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                    x, y = float(words[3]), float(words[4])
                    orient = words[6]
                    if orient != "N":
                        raise SystemExit(f"check_views: pin {pin} has orientation {orient}, which this check does not read")
                    for layer, (x1, y1, x2, y2) in shapes:
                        pins[pin]["shapes"].append(
                            (layer, ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))
                    shapes = []
    if die is None or not pins:
        raise SystemExit(f"check_views: no die area or pins in {path}")
    return die, pins


# GDS
def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu

    def box_um(box):
        return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        raise SystemExit(f"check_views: no boundary shape {BOUNDARY} in {path}")
    outline = box_um(top.shapes(boundary).each().__next__().bbox())
    die = (outline[2] - outline[0], outline[3] - outline[1])

    shapes = {}
    labels = []
    for name, number in GDS_METALS.items():
        index = layout.find_layer(number, GDS_PIN)
        if index is not None:
            shapes[name] = [box_um(shape.bbox()) for shape in top.shapes(index).each()]
        index = layout.find_layer(number, GDS_LABEL)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    point = shape.text.trans.disp
                    labels.append((shape.text.string, name, point.x * dbu, point.y * dbu))
    return die, shapes, labels


def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    if near(x1, 0):
        return "west"
    if near(x2, width):
        return "east"
    if near(y1, 0):
        return "south"
    if near(y2, height):
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    misses = []
    lef_size, lef_pins, obstructions = read_lef(args.lef)
    def_die, def_pins = read_def(args.def_file)
    gds_die, gds_shapes, gds_labels = read_gds(args.gds)

    # DIE
    if lef_size is None:
        misses.append("LEF has no SIZE")
    else:
        for label, die in (("DEF", def_die), ("GDS", gds_die)):
            if not (near(lef_size[0], die[0]) and near(lef_size[1], die[1])):
                misses.append(f"die: LEF {lef_size[0]:.3f} x {lef_size[1]:.3f}, {label} {die[0]:.3f} x {die[1]:.3f} um")
    width, height = lef_size or def_die
    print(f"die {width:.3f} x {height:.3f} um")

    # PIN NAMES
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append(f"pin {name}: in the LEF, not in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        misses.append(f"pin {name}: in the DEF, not in the LEF")
    labelled = {text for text, _, _, _ in gds_labels}
    for name in sorted(set(lef_pins) - labelled):
        misses.append(f"pin {name}: no label in the GDS")

    # SIGNAL PINS
    signals = 0
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        shapes = pin["shapes"]
        if name in def_pins and not same_shapes(shapes, def_pins[name]["shapes"]):
            misses.append(f"pin {name}: LEF {shapes}, DEF {def_pins[name]['shapes']}")
        for layer, rect in shapes:
            side = side_of(rect, width, height)
            if side is None:
                misses.append(f"pin {name}: {layer} {rect} touches no block edge")
            elif layer != EDGE_LAYERS[side]:
                misses.append(f"pin {name}: on {layer} at the {side} edge, where pins are on {EDGE_LAYERS[side]}")
            found = [label for label in gds_labels if label[0] == name and label[1] == layer]
            boxes = [box for box in gds_shapes.get(layer, [])
                     if any(box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE
                            for _, _, x, y in found)]
            if not any(same_rects([box], [rect]) for box in boxes):
                misses.append(f"pin {name}: no {layer} pin shape in the GDS at {rect} under its label")

    # POWER PINS
    power_rects = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"met5"}:
            misses.append(f"supply pin {name}: on {sorted(layers)}, not met5 alone")
        if name in def_pins and not same_shapes(pin["shapes"], def_pins[name]["shapes"]):
            misses.append(f"supply pin {name}: {len(pin['shapes'])} LEF shapes differ from the DEF's {len(def_pins[name]['shapes'])}")
        power_rects += [rect for _, rect in pin["shapes"]]
        print(f"supply {name}: {len(pin['shapes'])} met5 straps")
    if not power_rects:
        misses.append("no supply pins in the LEF")
    elif not same_rects(power_rects, gds_shapes.get("met5", [])):
        misses.append(f"met5 pin shapes: {len(power_rects)} in the LEF, {len(gds_shapes.get('met5', []))} in the GDS, or moved")

    # OBSTRUCTIONS
    whole = (0.0, 0.0, width, height)
    for layer in OBSTRUCTED:
        if not any(all(near(a, b) for a, b in zip(rect, whole)) for rect in obstructions.get(layer, [])):
            misses.append(f"{layer} is not obstructed over the whole block")
    for rect in obstructions.get("met5", []):
        for strap in power_rects:
            if rect[1] < strap[3] and rect[3] > strap[1] and rect[0] < strap[2] and rect[2] > strap[0]:
                misses.append(f"met5 obstruction {rect} covers the strap {strap}")

    print(f"pins: {signals} signal, {len(lef_pins) - signals} supply; LEF {len(lef_pins)}, DEF {len(def_pins)}, "
          f"GDS labels {len(labelled)}")
    for miss in misses[:50]:
        print("MISS", miss)
    if len(misses) > 50:
        print(f"MISS and {len(misses) - 50} more")
    print("check_views:", "FAIL" if misses else "pass", f"({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
