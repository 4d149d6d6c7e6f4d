#!/usr/bin/env python3
# =============================================================================
# port_timing.py: view port timing against the flat routed macro
# =============================================================================

import argparse
import csv
import re
import sys

TOLERANCE_PS = 5.0
KINDS = ("setup", "hold", "output_max", "output_min")
# figures inside the macro, which a check of written constraints adds
DESIGN_KINDS = ("slack_max", "slack_min", "tns_max", "tns_min", "fanout_limit", "fanout_slack",
                "unconstrained")


def fail(message):
    print(f"port_timing: cannot compare: {message}")
    print("port_timing: FAIL")
    sys.exit(1)


# =============================================================================
# Wrapper of the view
# =============================================================================

def module_ports(netlist, module):
    """Declarations (direction, range, name) of a module in a netlist."""
    text = open(netlist).read()
    start = text.find(f"module {module} ")
    if start < 0:
        start = text.find(f"module {module}(")
    if start < 0:
        raise ValueError(f"{netlist} has no module {module}")
    body = text[start:text.find("endmodule", start)]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", body, re.M)
    if not ports:
        raise ValueError(f"module {module} in {netlist} declares no ports")
    return [(direction, width.strip(), name) for direction, width, name in ports]


def write_wrapper(netlist, module, top, output):
    ports = module_ports(netlist, module)
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {module} u_{module} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Comparison
# =============================================================================

def read_table(path):
    """Figures by (kind, port, edge, clock), and the ports without any."""
    figures = {}
    bare = {"clock": set(), "untimed": set()}
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["kind", "port", "edge", "clock", "value_ps"]:
                raise ValueError(f"{path} has columns {reader.fieldnames}")
            for row in reader:
                if row["kind"] in bare:
                    bare[row["kind"]].add(row["port"])
                    continue
                key = (row["kind"], row["port"], row["edge"], row["clock"])
                port_row = row["kind"] in KINDS and row["edge"] in ("rise", "fall")
                design_row = row["kind"] in DESIGN_KINDS and row["edge"] in ("rise", "fall", "")
                if not (port_row or design_row):
                    raise ValueError(f"{path}: unknown row {row}")
                if key in figures:
                    raise ValueError(f"{path}: {key} twice")
                figures[key] = float(row["value_ps"])
    except (OSError, ValueError) as error:
        fail(str(error))
    if not figures:
        fail(f"{path} holds no figures")
    return figures, bare


def compare(corners, tolerance, report, labels=("flat", "view")):
    misses = []
    summary = []
    untimed = []
    first, second = labels
    lines = [f"{'view':8} {'kind':10} {'port':26} {'edge':4} {'clock':5} "
             f"{first:>9} {second:>9} {'delta':>7}"]
    for corner, flat_path, view_path in corners:
        flat, flat_bare = read_table(flat_path)
        view, view_bare = read_table(view_path)
        flat_ports = {key[1] for key in flat} | flat_bare["clock"] | flat_bare["untimed"]
        view_ports = {key[1] for key in view} | view_bare["clock"] | view_bare["untimed"]
        if flat_ports != view_ports:
            fail(f"{corner}: {first} and {second} have different ports "
                 f"({sorted(flat_ports ^ view_ports)[:5]})")
        for kind in ("clock", "untimed"):
            ports = flat_bare[kind] | view_bare[kind]
            lines.append(f"{corner:8} {kind:10} {len(ports)} ports: {' '.join(sorted(ports))}")
            untimed.append((corner, kind, len(ports)))
            if flat_bare[kind] != view_bare[kind]:
                misses.append(f"{corner:8} {kind:10} {first} only {sorted(flat_bare[kind] - view_bare[kind])}, "
                              f"{second} only {sorted(view_bare[kind] - flat_bare[kind])}")
        kinds = [kind for kind in KINDS + DESIGN_KINDS
                 if kind in KINDS or any(key[0] == kind for key in set(flat) | set(view))]
        worst = {kind: (0.0, "") for kind in kinds}
        counts = {kind: 0 for kind in kinds}
        for key in sorted(set(flat) | set(view)):
            kind, port, edge, clock = key
            flat_value = flat.get(key)
            view_value = view.get(key)
            counts[kind] += 1
            if flat_value is None or view_value is None:
                delta = None
                text = "only in " + (second if flat_value is None else first)
            else:
                delta = view_value - flat_value
                text = f"{delta:7.2f}"
                if abs(delta) > abs(worst[kind][0]) or not worst[kind][1]:
                    worst[kind] = (delta, f"{port} {edge} {clock}".rstrip())
            flat_text = "-" if flat_value is None else f"{flat_value:9.2f}"
            view_text = "-" if view_value is None else f"{view_value:9.2f}"
            line = (f"{corner:8} {kind:10} {port:26} {edge:4} {clock:5} "
                    f"{flat_text:>9} {view_text:>9} {text:>7}")
            lines.append(line)
            if delta is None or abs(delta) > tolerance:
                misses.append(line)
        for kind in kinds:
            summary.append((corner, kind, counts[kind], worst[kind][0], worst[kind][1]))
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary, misses, untimed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--corner", nargs=3, action="append", required=True,
                       metavar=("NAME", "FLAT", "VIEW"))
    check.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    check.add_argument("--report", required=True)
    check.add_argument("--labels", nargs=2, default=("flat", "view"), metavar=("FIRST", "SECOND"))
    args = parser.parse_args()

    if args.command == "wrapper":
        try:
            write_wrapper(args.netlist, args.module, args.top, args.out)
        except (OSError, ValueError) as error:
            fail(str(error))
        return

    summary, misses, untimed = compare(args.corner, args.tolerance_ps, args.report, args.labels)
    print(f"{'view':8} {'kind':10} {'figures':>7} {'worst delta (ps)':>16}  port")
    for corner, kind, count, delta, where in summary:
        print(f"{corner:8} {kind:10} {count:7d} {delta:16.2f}  {where}")
    for corner, kind, count in untimed:
        print(f"{corner:8} {kind:10} {count:7d} ports without figures, listed in {args.report}")
    for line in misses[:40]:
        print(f"port_timing: miss {line}")
    if len(misses) > 40:
        print(f"port_timing: {len(misses) - 40} more misses in {args.report}")
    if misses:
        print(f"port_timing: FAIL, {len(misses)} figures differ by more than "
              f"{args.tolerance_ps:g} ps or stand on one side only")
        sys.exit(1)
    print(f"port_timing: PASS, every figure within {args.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
