#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py: layout held to the floorplan targets
# =============================================================================
"""Check a floorplanned or placed DEF and the flow settings against the
floorplan targets of the macro. Exit status 0 only if every check ran and
passed."""

import argparse
import glob
import os
import re
import sys

SRAM_MASTER = "fakeram_256x128"
SRAM_COUNT = 16
SRAM_SIZE = (16.72, 84.0)
UPRIGHT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
CHAIN_PREFIXES = ("sounding_", "prediction_")
SCAN_CHAINS = 8
UTILIZATION_TOLERANCE = 2.0
RATIO_TOLERANCE = 0.01


class CheckError(Exception):
    """An input that cannot be read or understood."""


# =============================================================================
# Readers
# =============================================================================

def read_make_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                match = re.match(r"(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*)$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                    master = None
    return sizes


def statements(text):
    """Split a DEF section body into its '- name ... ;' statements."""
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    layout = {"dbu": dbu, "die": [int(value) / dbu for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, int(count_x) * int(step_x) / dbu))
    if not rows:
        raise CheckError(f"{path}: no ROW statements")
    layout["rows"] = rows

    components = {}
    for body in statements(section(text, "COMPONENTS")):
        words = body.split()
        name, master = words[0], words[1]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
        if placed:
            status, x, y, orient = placed.groups()
            components[name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)
    layout["components"] = components

    pins = {}
    for body in statements(section(text, "PINS")):
        name = body.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        shapes = []
        for port in re.split(r"\+\s+PORT", body)[1:] or [body]:
            layer_match = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            for layer, *_ in layer_match:
                shapes.append((layer, int(place.group(2)) / dbu if place else None,
                               int(place.group(3)) / dbu if place else None))
        pins.setdefault(name, []).extend(shapes)
        pins[name + "#direction"] = direction.group(1) if direction else None
    layout["pins"] = pins

    nets = {}
    wire_layers = set()
    for body in statements(section(text, "NETS")):
        name = body.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            wire_layers.add(layer)
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers
    return layout


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, passed, target):
        verdict = "pass" if passed else "FAIL"
        print(f"{name:<34} {value:<28} {target:<30} {verdict}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"  {text}")


def core_box(layout):
    rows = layout["rows"]
    left = min(x for x, _, _ in rows)
    bottom = min(y for _, y, _ in rows)
    right = max(x + width for x, _, width in rows)
    top = max(y for _, y, _ in rows) + 0.27
    return left, bottom, right, top


def check_outline(layout, settings, stage, sizes, report):
    die_left, die_bottom, die_right, die_top = layout["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    ratio = die_width / die_height
    target_ratio = float(settings["FLOORPLAN_RATIO"])
    report.figure("die (um)", f"{die_width:.3f} x {die_height:.3f}", True, "")
    report.figure("outline ratio", f"{ratio:.4f}", abs(ratio - target_ratio) <= RATIO_TOLERANCE,
                  f"{target_ratio} +- {RATIO_TOLERANCE}")

    left, bottom, right, top = core_box(layout)
    core_area = (right - left) * (top - bottom)
    report.figure("core (um)", f"{right - left:.3f} x {top - bottom:.3f}", True, "")

    cell_area = 0.0
    sram_area = 0.0
    missing = set()
    for master, *_ in layout["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master == SRAM_MASTER:
            sram_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    if missing:
        raise CheckError(f"no LEF size for {sorted(missing)[:5]}")
    utilization = 100.0 * (cell_area + sram_area) / core_area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    report.note(f"cells and taps {cell_area:.1f} um2, SRAM {sram_area:.1f} um2")
    if stage == "floorplan":
        report.figure("utilization (%)", f"{utilization:.2f}",
                      abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"{target} +- {UTILIZATION_TOLERANCE}")
    else:
        # the band applies at the floorplan; later stages report the growth
        report.figure("utilization (%)", f"{utilization:.2f}", True, f"floorplan {target}, shown only")


def check_macros(layout, settings, report):
    srams = {name: value for name, value in layout["components"].items() if value[0] == SRAM_MASTER}
    report.figure("SRAM instances", str(len(srams)), len(srams) == SRAM_COUNT, str(SRAM_COUNT))
    die_left, die_bottom, die_right, die_top = layout["die"]
    wrong_orient = [name for name, value in srams.items() if value[4] not in UPRIGHT]
    unfixed = [name for name, value in srams.items() if value[1] != "FIXED"]
    report.figure("SRAM orientation", "R0/MX/MY/R180" if not wrong_orient else f"{len(wrong_orient)} rotated",
                  not wrong_orient, "R0, MX, MY, R180")
    report.figure("SRAM placement status", "FIXED" if not unfixed else f"{len(unfixed)} not fixed",
                  not unfixed, "FIXED")
    left, bottom, right, top = core_box(layout)
    outside = []
    for name, (master, _, x, y, orient) in srams.items():
        width, height = SRAM_SIZE
        if x is None or x < left - 0.0005 or y < bottom - 0.0005 or x + width > right + 0.0005 \
                or y + height > top + 0.0005:
            outside.append(name)
    report.figure("SRAMs inside the core", f"{len(srams) - len(outside)} of {len(srams)}", not outside, "all")
    orientations = {}
    for value in srams.values():
        orientations[UPRIGHT.get(value[4], value[4])] = orientations.get(UPRIGHT.get(value[4], value[4]), 0) + 1
    report.note("orientations " + ", ".join(f"{key} {count}" for key, count in sorted(orientations.items())))
    return srams


def check_keepouts(layout, settings, sizes, srams, stage, report):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    boxes = []
    for master, _, x, y, orient in srams.values():
        width, height = sizes[master]
        boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = []
    unplaced = []
    for name, (master, status, x, y, _) in layout["components"].items():
        if master == SRAM_MASTER:
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        for left, bottom, right, top in boxes:
            # 1 nm of slack for cells that abut the keep-out edge
            if x < right - 0.001 and x + width > left + 0.001 and y < top - 0.001 and y + height > bottom + 0.001:
                intruders.append(name)
                break
    report.figure("cells in SRAM keep-outs", str(len(intruders)), not intruders,
                  f"0 (halo {halo_x} x {halo_y} um)")
    for name in intruders[:5]:
        report.note(f"in keep-out: {name}")
    if stage == "floorplan":
        report.figure("cells placed", f"{len(layout['components']) - len(unplaced)}", True,
                      "taps and SRAMs at the floorplan")
    else:
        report.figure("cells unplaced", str(len(unplaced)), not unplaced, "0")


def ports_in_order(pins, prefix):
    found = []
    for name in pins:
        if name.endswith("#direction") or not name.startswith(prefix):
            continue
        found.append(name)
    return found


def check_pins(layout, report):
    pins = layout["pins"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    unplaced, wrong_side = [], []
    sides = {}
    for name, shapes in pins.items():
        if name.endswith("#direction") or name in ("VDD", "VSS"):
            continue
        if not shapes or shapes[0][1] is None:
            unplaced.append(name)
            continue
        _, x, y = shapes[0]
        if abs(x - die_left) < 0.5:
            side = "west"
        elif abs(x - die_right) < 0.5:
            side = "east"
        elif abs(y - die_bottom) < 0.5:
            side = "south"
        elif abs(y - die_top) < 0.5:
            side = "north"
        else:
            side = "inside"
        sides[name] = (side, x, y)
        if name.startswith(CHAIN_PREFIXES):
            expected = "west" if "_in_" in name else "east"
        else:
            expected = "south"
        if side != expected:
            wrong_side.append(f"{name} on {side}")
    report.figure("signal pins placed", f"{len(sides)} of {len(sides) + len(unplaced)}", not unplaced, "all")
    report.figure("pins on their side", f"{len(wrong_side)} misplaced", not wrong_side,
                  "chains W/E, others S")
    for text in wrong_side[:5]:
        report.note(text)

    inputs = [name for name in sides if name.startswith(CHAIN_PREFIXES) and "_in_" in name]
    mismatched = []
    for name in inputs:
        partner = name.replace("_in_", "_out_")
        if partner not in sides:
            mismatched.append(f"{name} has no {partner}")
        elif abs(sides[name][2] - sides[partner][2]) > 0.0005:
            mismatched.append(f"{name} at y {sides[name][2]:.3f}, {partner} at {sides[partner][2]:.3f}")
    west_order = [name for name in sorted(inputs, key=lambda name: sides[name][2])]
    east_order = [name for name in sorted((name.replace("_in_", "_out_") for name in inputs if
                                            name.replace("_in_", "_out_") in sides),
                                           key=lambda name: sides[name][2])]
    same_order = [name.replace("_in_", "_out_") for name in west_order] == east_order
    report.figure("chain pins west/east", f"{len(inputs)} pairs, {len(mismatched)} offset",
                  bool(inputs) and not mismatched and same_order, "identical offsets and order")
    for text in mismatched[:5]:
        report.note(text)

    supply = {layer for name in ("VDD", "VSS") for layer, _, _ in pins.get(name, [])}
    report.figure("supply pin layers", ",".join(sorted(supply)) or "none",
                  supply == {SUPPLY_PIN_LAYER}, SUPPLY_PIN_LAYER)
    signal_layers = {layer for name, shapes in pins.items() if not name.endswith("#direction")
                     and name not in ("VDD", "VSS") for layer, _, _ in shapes}
    report.figure("signal pin layers", ",".join(sorted(signal_layers)),
                  bool(signal_layers) and signal_layers <= set(SIGNAL_LAYERS), "M1..M7")


def check_layers(layout, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.figure("flow routing layers", f"{low}-{high}",
                  low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "signals M1..M7")
    wires = layout["wire_layers"]
    above = sorted(layer for layer in wires if layer not in SIGNAL_LAYERS)
    report.figure("signal wire layers", ",".join(sorted(wires)) or "unrouted", not above, "M1..M7")


def read_lef_outputs(lef_dir):
    """Output pins of every cell in the LEF files."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[master].add(pin)
    if not outputs:
        raise CheckError(f"no LEF files in {lef_dir}")
    return outputs


def cell_family(master):
    match = re.match(r"([A-Z]+[0-9]*?)(?=x\d|xp|_)", master)
    if not match:
        return master
    return "BUF" if match.group(1).startswith("HB") else match.group(1)


def check_chains(layout, state, outputs, report):
    components = layout["components"]
    nets = layout["nets"]
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDF")}
    if state == "unstitched":
        stitched = {instance for connections in nets.values() for instance, pin in connections
                    if pin == "SI" and instance in scan_flops}
        report.figure("scan chains", f"unstitched, {len(scan_flops)} scan flops",
                      not stitched and bool(scan_flops), "open until stitching")
        report.note(f"chain count ({SCAN_CHAINS}) is judged once the chains are stitched")
        return

    # Each chain is followed back from scan_out[i] to scan_in[i], through
    # the test_mode gate, port buffers, repair buffers and lockup latches.
    net_of = {}
    driver = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = name
            if instance in components and pin in outputs.get(components[instance][0], ()):
                driver[name] = instance
    test_mode = set()
    frontier = [net_of.get(("PIN", "test_mode"))]
    while frontier:
        net = frontier.pop()
        if net is None or net in test_mode:
            continue
        test_mode.add(net)
        for instance, pin in nets[net]:
            if instance in components and cell_family(components[instance][0]) in ("BUF", "INV"):
                frontier.append(net_of.get((instance, "Y")))

    lengths = []
    on_chains = set()
    for index in range(SCAN_CHAINS):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        net = net_of.get(("PIN", f"scan_out[{index}]"))
        flops = []
        visited = set()
        while net is not None and net != start:
            instance = driver.get(net)
            if instance is None or instance in visited:
                net = None
                break
            visited.add(instance)
            kind = cell_family(components[instance][0])
            if kind in ("BUF", "INV"):
                net = net_of.get((instance, "A"))
            elif kind == "AND2":
                inputs = [net_of.get((instance, pin)) for pin in ("A", "B")]
                chained = [net for net in inputs if net not in test_mode]
                net = chained[0] if len(chained) == 1 else None
            elif kind in ("SDFH", "SDFL"):
                flops.append(instance)
                net = net_of.get((instance, "SI"))
            elif kind in ("DLL", "DHL"):
                net = net_of.get((instance, "D"))
            else:
                net = None
        if net is not None and start is not None:
            lengths.append(len(flops))
            on_chains.update(flops)
        else:
            lengths.append(None)

    complete = [length for length in lengths if length is not None]
    report.figure("scan chains", f"{len(complete)} of {SCAN_CHAINS}, {len(on_chains)} flops",
                  len(complete) == SCAN_CHAINS and on_chains == scan_flops and sum(complete) == len(scan_flops),
                  f"{SCAN_CHAINS}, all {len(scan_flops)} scan flops once")
    spread = max(complete) - min(complete) if complete else None
    report.figure("scan chain balance", "none" if spread is None else f"{min(complete)} to {max(complete)} flops",
                  spread is not None and spread <= 1, "lengths within one flop")
    report.note("chain lengths " + ", ".join("open" if length is None else str(length) for length in lengths))


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--stage", choices=["floorplan", "place"], required=True)
    parser.add_argument("--chains", choices=["unstitched", "stitched"], required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_make_settings(arguments.config)
        for key in ("FLOORPLAN_RATIO", "FLOORPLAN_UTILIZATION", "MACRO_ROWS_HALO_X",
                    "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
            if key not in settings:
                raise CheckError(f"{arguments.config} sets no {key}")
        sizes = read_lef_sizes(arguments.lef_dir)
        layout = read_def(arguments.def_file)
        print(f"{arguments.def_file} ({arguments.stage})")
        check_outline(layout, settings, arguments.stage, sizes, report)
        srams = check_macros(layout, settings, report)
        check_keepouts(layout, settings, sizes, srams, arguments.stage, report)
        check_pins(layout, report)
        check_layers(layout, settings, report)
        check_chains(layout, arguments.chains, read_lef_outputs(arguments.lef_dir), report)
    except CheckError as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    if report.failures:
        print(f"check_floorplan: {report.failures} check(s) failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
