#!/usr/bin/env python3
# =============================================================================
# check_lef.py: the LEF abstract as the top level reads it
# =============================================================================

import argparse
import re
import sys

SUPPLIES = {"VDD": ("POWER", "M9"), "VSS": ("GROUND", "M9")}
CHAIN = re.compile(r"(sounding|prediction)_(in|out)_(\w+(\[\d+\])?)")
SOUTH = re.compile(r"(apb_\w+|clk|pclk|rst_n|presetn|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?")
CHAIN_LAYER = "M4"
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]
GRID = 1e-6


def fail(message):
    print(f"check_lef: cannot check: {message}")
    print("check_lef: FAIL")
    sys.exit(1)


# =============================================================================
# Readers
# =============================================================================

def read_lef(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"MACRO {macro} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    klass = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, text_pin = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", text_pin)
        use = re.search(r"USE\s+(\w+)", text_pin)
        shapes = shapes_of(text_pin)
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    return {"size": (float(size.group(1)), float(size.group(2))),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "class": klass.group(1) if klass else "",
            "pins": pins,
            "obstructions": shapes_of(obstruction.group(1)) if obstruction else []}


def shapes_of(text):
    """(layer, x1, y1, x2, y2) of every RECT, under the LAYER before it."""
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                raise ValueError(f"unparsed line '{line.strip()}'")
            numbers = [float(word) for word in words[-4:]]
            x1, x2 = sorted(numbers[0::2])
            y1, y2 = sorted(numbers[1::2])
            shapes.append((layer, x1, y1, x2, y2))
        elif words[0] in ("POLYGON", "VIA"):
            raise ValueError(f"{words[0]} shapes are not read: '{line.strip()}'")
    return shapes


def read_die(path):
    """Die width and height in um from a DEF header."""
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                if units is None or len(numbers) != 4:
                    raise ValueError(f"{path}: unparsed DIEAREA '{line.strip()}'")
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif words and words[0] == "COMPONENTS":
                break
    raise ValueError(f"{path} gives no DIEAREA before its components")


def netlist_bits(path, module):
    text = open(path).read()
    match = re.search(rf"^module {module}\b", text, re.M)
    if not match:
        raise ValueError(f"{path} has no module {module}")
    body = text[match.start():text.find("endmodule", match.start())]
    bits = set()
    for direction, width, name in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", body, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            bits.add(name)
    if not bits:
        raise ValueError(f"module {module} in {path} declares no ports")
    return bits


# =============================================================================
# Geometry
# =============================================================================

def union_area(boxes):
    """Area covered by axis-parallel boxes (x1, y1, x2, y2)."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def near(a, b):
    return abs(a - b) <= GRID


def edges_touched(shape, width, height):
    _, x1, y1, x2, y2 = shape
    return [edge for edge, hit in (("west", near(x1, 0)), ("east", near(x2, width)),
                                   ("south", near(y1, 0)), ("north", near(y2, height))) if hit]


# =============================================================================
# Rules
# =============================================================================

def check(lef, die, ports):
    misses = []
    notes = []
    width, height = lef["size"]
    pins = lef["pins"]

    # outline
    if lef["class"] != "BLOCK":
        misses.append(f"CLASS is '{lef['class']}', not BLOCK")
    if lef["origin"] != (0.0, 0.0):
        misses.append(f"ORIGIN is {lef['origin']}, not 0 0")
    if not (near(width, die[0]) and near(height, die[1])):
        misses.append(f"SIZE {width} BY {height} differs from the die {die[0]} x {die[1]}")
    notes.append(f"SIZE {width:.3f} BY {height:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    # pins against the netlist
    missing = sorted(ports - set(pins))
    extra = sorted(set(pins) - ports - set(SUPPLIES))
    if missing:
        misses.append(f"{len(missing)} ports have no pin: {' '.join(missing[:8])}")
    if extra:
        misses.append(f"{len(extra)} pins are no port: {' '.join(extra[:8])}")
    for name, pin in pins.items():
        for shape in pin["shapes"]:
            _, x1, y1, x2, y2 = shape
            if x1 < -GRID or y1 < -GRID or x2 > width + GRID or y2 > height + GRID:
                misses.append(f"{name}: shape {shape} leaves the outline")

    # supplies
    for name, (use, layer) in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            misses.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            misses.append(f"{name} has USE {pin['use']}, not {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [layer]:
            misses.append(f"{name} has shapes on {' '.join(layers)}, not on {layer} alone")
        notes.append(f"{name}: USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers)}")

    # every signal pin on one signal layer, on the outline's edge
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name, pin in signals.items():
        if pin["use"] != "SIGNAL":
            misses.append(f"{name} has USE {pin['use']}")
        layers = {shape[0] for shape in pin["shapes"]}
        if len(pin["shapes"]) != 1 or not layers <= set(SIGNAL_LAYERS):
            misses.append(f"{name}: {len(pin['shapes'])} shapes on {' '.join(sorted(layers))}, "
                          f"not one shape on M1 to M7")

    # chains: west inputs face east outputs at identical offsets and in order
    west, east = {}, {}
    for name, pin in signals.items():
        match = CHAIN.fullmatch(name)
        if not match:
            continue
        shape = pin["shapes"][0]
        side, expected_direction, edge = (west, "INPUT", "west") if match.group(2) == "in" \
            else (east, "OUTPUT", "east")
        side[(match.group(1), match.group(3))] = (name, shape)
        if pin["direction"] != expected_direction:
            misses.append(f"{name} has DIRECTION {pin['direction']}")
        if shape[0] != CHAIN_LAYER:
            misses.append(f"{name} is on {shape[0]}, not {CHAIN_LAYER}")
        if edges_touched(shape, width, height) != [edge]:
            misses.append(f"{name} at {shape[1:]} is not on the {edge} edge alone")
    for key in sorted(set(west) | set(east)):
        if key not in west or key not in east:
            misses.append(f"{'_'.join(key)}: only on the {'west' if key in west else 'east'} edge")
            continue
        (in_name, in_shape), (out_name, out_shape) = west[key], east[key]
        in_depth = in_shape[3] - in_shape[1]
        out_depth = out_shape[3] - out_shape[1]
        if (in_shape[0] != out_shape[0] or not near(in_shape[2], out_shape[2])
                or not near(in_shape[4], out_shape[4]) or not near(in_depth, out_depth)):
            misses.append(f"{in_name} at y {in_shape[2]:.3f} to {in_shape[4]:.3f} on {in_shape[0]} "
                          f"faces {out_name} at y {out_shape[2]:.3f} to {out_shape[4]:.3f} on {out_shape[0]}")
    west_order = [key for key, _ in sorted(west.items(), key=lambda item: item[1][1][2])]
    east_order = [key for key, _ in sorted(east.items(), key=lambda item: item[1][1][2])]
    if west_order != east_order:
        first = next(index for index, pair in enumerate(zip(west_order, east_order)) if pair[0] != pair[1]) \
            if any(a != b for a, b in zip(west_order, east_order)) else min(len(west_order), len(east_order))
        misses.append(f"the chain pins differ in order from the south, first at position {first}")
    notes.append(f"chains: {len(west)} inputs on the west edge, {len(east)} outputs on the east edge")

    # APB, clocks, resets and scan on the south edge
    south_layers = set()
    for name, pin in signals.items():
        if CHAIN.fullmatch(name):
            continue
        shape = pin["shapes"][0]
        if not SOUTH.fullmatch(name):
            misses.append(f"{name}: no side is set for this pin")
        elif edges_touched(shape, width, height) != ["south"]:
            misses.append(f"{name} at {shape[1:]} is not on the south edge alone")
        south_layers.add(shape[0])
    notes.append(f"south: {sum(1 for name in signals if not CHAIN.fullmatch(name))} pins on "
                 f"{' '.join(sorted(south_layers))}")

    # Obstructions. Every routing layer must be covered, by obstructions or
    # pins, so that the top routes nothing over the macro's own wiring.
    outline = width * height
    by_layer = {}
    for layer, *box in lef["obstructions"]:
        by_layer.setdefault(layer, []).append(box)
    for layer in sorted(by_layer, key=lambda name: (name not in ROUTING_LAYERS, name)):
        share = 100.0 * union_area(by_layer[layer]) / outline
        notes.append(f"obstruction {layer}: {len(by_layer[layer])} rectangles, {share:.2f}% of the outline")
    for layer in ROUTING_LAYERS:
        boxes = by_layer.get(layer, []) + [shape[1:] for pin in pins.values()
                                           for shape in pin["shapes"] if shape[0] == layer]
        share = 100.0 * union_area(boxes) / outline
        if share < 100.0 - 1e-6:
            misses.append(f"{layer}: obstructions and pins cover {share:.2f}% of the outline")

    # pin access from outside the outline
    covered = 0
    for name, pin in signals.items():
        shape = pin["shapes"][0]
        if any(layer == shape[0] and box[0] <= shape[1] and box[1] <= shape[2]
               and box[2] >= shape[3] and box[3] >= shape[4]
               for layer, *box in lef["obstructions"]):
            covered += 1
    notes.append(f"access: {covered} of {len(signals)} signal pins lie under an obstruction of "
                 f"their own layer, so each is reached only across the outline's edge")
    return misses, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        die = read_die(args.def_path)
        ports = netlist_bits(args.netlist, args.macro)
    except (OSError, ValueError) as error:
        fail(str(error))
    misses, notes = check(lef, die, ports)

    lines = [f"check_lef: {args.lef}"] + [f"check_lef: {note}" for note in notes]
    lines += [f"check_lef: miss {miss}" for miss in misses]
    if misses:
        lines.append(f"check_lef: FAIL, {len(misses)} misses")
    else:
        lines.append(f"check_lef: PASS, {len(lef['pins'])} pins")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if len(lines) > 60:
        print(f"check_lef: {len(lines) - 60} more lines in {args.report}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
