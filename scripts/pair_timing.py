#!/usr/bin/env python3
# =============================================================================
# pair_timing.py: two abutted copies, top and slack table
# =============================================================================

import argparse
import csv
import re
import sys

CHAINS = ("sounding", "prediction")
SHARED = ("clk", "pclk", "rst_n", "presetn", "test_mode", "scan_en")
COPIES = ("west", "east")


def fail(message):
    print(f"pair_timing: cannot run: {message}")
    print("pair_timing: FAIL")
    sys.exit(1)


def module_ports(netlist, module):
    """Declarations (direction, range, name) of a module in a netlist."""
    text = open(netlist).read()
    match = re.search(rf"^module {module}\b", text, re.M)
    if not match:
        raise ValueError(f"{netlist} has no module {module}")
    body = text[match.start():text.find("endmodule", match.start())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", body, re.M)
    if not ports:
        raise ValueError(f"module {module} in {netlist} declares no ports")
    return [(direction, width.strip(), name) for direction, width, name in ports]


def chain_side(name):
    """'in' or 'out' for a chain port, else None."""
    match = re.fullmatch(rf"({'|'.join(CHAINS)})_(in|out)_\w+", name)
    return match.group(2) if match else None


# =============================================================================
# Pin offsets of the abstract
# =============================================================================

def check_abutment(lef, module, ports):
    """Each chain output must lie on the east edge opposite its input."""
    text = open(lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{lef} gives no SIZE for {module}")
    width = float(size.group(1))
    shapes = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", text, re.S):
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)",
                           match.group(2))
        if rects:
            layer, *box = rects[0]
            shapes[match.group(1)] = (layer, *map(float, box))
    count = 0
    for direction, width_text, name in ports:
        if chain_side(name) != "in":
            continue
        bits = [""]
        if width_text:
            high, low = map(int, re.findall(r"\d+", width_text))
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for bit in bits:
            west = shapes.get(name + bit)
            east = shapes.get(name.replace("_in_", "_out_") + bit)
            if west is None or east is None:
                raise ValueError(f"{lef} lacks the pin {name}{bit} or its output twin")
            if (west[0] != east[0] or west[1] != 0.0 or abs(east[3] - width) > 1e-6
                    or west[2] != east[2] or west[4] != east[4]):
                raise ValueError(f"{name}{bit} at {west} does not face its output at {east}")
            count += 1
    return count


# =============================================================================
# Pair top
# =============================================================================

def write_pair(ports, module, top, output):
    """West copy's chain outputs drive the east copy's chain inputs."""
    declarations = []
    connections = {copy: [] for copy in COPIES}
    wires = []
    for direction, width, name in ports:
        range_text = f"{width} " if width else ""
        side = chain_side(name)
        if name in SHARED:
            declarations.append((direction, range_text, name))
            for copy in COPIES:
                connections[copy].append((name, name))
        elif side == "in":
            declarations.append((direction, range_text, name))
            connections["west"].append((name, name))
            connections["east"].append((name, "abut_" + name.replace("_in_", "_")))
        elif side == "out":
            declarations.append((direction, range_text, name))
            connections["east"].append((name, name))
            wire = "abut_" + name.replace("_out_", "_")
            wires.append((range_text, wire))
            connections["west"].append((name, wire))
        else:
            for copy in COPIES:
                declarations.append((direction, range_text, f"{copy}_{name}"))
                connections[copy].append((name, f"{copy}_{name}"))

    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in declarations))
    lines.append(");")
    lines += [f"  {direction} {range_text}{name};" for direction, range_text, name in declarations]
    lines.append("")
    lines += [f"  wire {range_text}{name};" for range_text, name in wires]
    for copy in COPIES:
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in connections[copy])
        lines.append(f"\n  {module} u_{copy} (\n{pins}\n  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Slack table
# =============================================================================

def report(tables):
    rows = {}
    for path in tables:
        try:
            with open(path) as handle:
                for row in csv.DictReader(handle):
                    key = (row["corner"], row["paths"], row["check"])
                    rows.setdefault(key, {})[row["model"]] = row
        except (OSError, KeyError) as error:
            fail(f"{path}: {error}")
    if not rows:
        fail("no slack tables")

    print(f"{'corner':6} {'paths':9} {'check':5} {'views (ps)':>10} {'flat (ps)':>10} "
          f"{'delta':>7}  worst path")
    misses = []
    for (corner, paths, check), models in sorted(rows.items()):
        views = models.get("views")
        flat = models.get("flat")
        if paths == "registers" and flat is not None:
            # the views hold no registers of their own
            views = {"slack_ps": "", "startpoint": "", "endpoint": ""}
            if flat["slack_ps"] == "" or float(flat["slack_ps"]) < 0:
                misses.append(f"{corner} {paths} {check}: flat slack '{flat['slack_ps']}' "
                              f"at {flat['endpoint']}")
            else:
                print(f"{corner:6} {paths:9} {check:5} {'-':>10} {float(flat['slack_ps']):10.1f} "
                      f"{'':>7}  {flat['startpoint']} -> {flat['endpoint']}")
            continue
        if views is None or flat is None:
            misses.append(f"{corner} {paths} {check}: timed only with the "
                          f"{'views' if flat is None else 'flat netlists'}")
            continue
        for model, row in (("views", views), ("flat", flat)):
            if row["slack_ps"] == "":
                misses.append(f"{corner} {paths} {check}: no path with the {model}")
            elif float(row["slack_ps"]) < 0:
                misses.append(f"{corner} {paths} {check}: {model} slack {row['slack_ps']} ps "
                              f"at {row['endpoint']}")
        if views["slack_ps"] == "" or flat["slack_ps"] == "":
            continue
        # paths inside the macros stand only in the flat netlists
        delta = "" if paths == "all" else f"{float(views['slack_ps']) - float(flat['slack_ps']):7.1f}"
        print(f"{corner:6} {paths:9} {check:5} {float(views['slack_ps']):10.1f} "
              f"{float(flat['slack_ps']):10.1f} {delta:>7}  "
              f"{views['startpoint']} -> {views['endpoint']}")
        if (flat["startpoint"], flat["endpoint"]) != (views["startpoint"], views["endpoint"]):
            print(f"{'':43}flat: {flat['startpoint']} -> {flat['endpoint']}")
    for miss in misses:
        print(f"pair_timing: miss {miss}")
    if misses:
        print(f"pair_timing: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("pair_timing: PASS, setup and hold met with the views and flat")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--netlist", required=True)
    top.add_argument("--lef", required=True)
    top.add_argument("--module", required=True)
    top.add_argument("--top", required=True)
    top.add_argument("--out", required=True)
    table = commands.add_parser("report")
    table.add_argument("tables", nargs="+")
    args = parser.parse_args()

    if args.command == "top":
        try:
            ports = module_ports(args.netlist, args.module)
            count = check_abutment(args.lef, args.module, ports)
            write_pair(ports, args.module, args.top, args.out)
        except (OSError, ValueError) as error:
            fail(str(error))
        print(f"pair_timing: {count} chain pins face their outputs across the abutment")
        return
    report(args.tables)


if __name__ == "__main__":
    main()
