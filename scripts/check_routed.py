#!/usr/bin/env python3
# =============================================================================
# check_routed.py: routed-layout check for continuous integration
# =============================================================================

import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys

SESSION_TIMEOUT_S = 1800

# =============================================================================
# Arguments
# =============================================================================


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True,
                        help="command that runs the session script, given VAR=value words")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True,
                        metavar="NAME=FLOW_CORNER:SPEF")
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# =============================================================================
# Sessions
# =============================================================================


def run_session(arguments, name, variables):
    log_path = os.path.join(arguments.out, name + ".log")
    command = shlex.split(arguments.run) + [f"RUN_LOG_NAME_STEM=check_routed_{name}"]
    command += [f"{key}={value}" for key, value in variables.items()]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_TIMEOUT_S)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
        status = "timeout"
    with open(log_path, "w") as log:
        log.write(text)
    return name, status, text, log_path


def figures_of(text):
    figures = {}
    for line in text.splitlines():
        match = re.match(r"check_routed: (\w+) (-?[\d.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def section(text, begin, end):
    lines = text.splitlines()
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


# =============================================================================
# Pending list
# =============================================================================


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


# A row NAME:CHECK covers every item of that check. NAME and ITEM may hold *.
# Items are compared without case, since corners are written SS or ss.
def excused(rows, design, check, item):
    for row in rows:
        parts = row.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item.lower(), ":".join(parts[2:]).lower()):
            return row
    return None


# =============================================================================
# Routed wires from the DEF
# =============================================================================


def route_statement(words, units, lengths):
    vias = 0
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            index += 2
        elif word in ("+", ";"):
            layer = None
            index += 1
        elif layer is None or word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in ("(", "VIRTUAL"):
            start = index + 1 if word == "(" else index + 2
            close = words.index(")", start)
            x, y = words[start], words[start + 1]
            if last is not None and word == "(":
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            else:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
            last = (x, y)
            index = close + 1
        else:
            vias += 1
            index += 1
    return vias


# signal wire length by layer and via count of the NETS section
def wires_by_layer(def_path):
    lengths = {}
    vias = 0
    units = 1000.0
    in_nets = False
    statement = []
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not in_nets:
                if words[:1] == ["UNITS"]:
                    units = float(words[3])
                elif words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if ";" in words:
                vias += route_statement(statement, units, lengths)
                statement = []
    return lengths, vias


# A report that holds text but no entry is taken as unread, not as clean.
def router_violations(report_path):
    if not os.path.exists(report_path):
        return None
    with open(report_path) as report:
        lines = [line for line in report if line.strip()]
    count = sum(1 for line in lines if line.lstrip().startswith("violation type"))
    if lines and count == 0:
        return None
    return count


# =============================================================================
# Check
# =============================================================================


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    rows = read_pending(arguments.pending)
    failures = []
    excuses = []

    def judge(check, item, bad, text, excusable=False):
        if not bad:
            return
        row = excused(rows, arguments.design, check, item) if excusable else None
        if row:
            excuses.append(f"{check}:{item}: {text} (pending: {row})")
        else:
            failures.append(f"{check}:{item}: {text}")

    modes = [mode.split("=", 1) for mode in arguments.mode]
    corners = []
    for corner in arguments.corner:
        name, rest = corner.split("=", 1)
        flow_corner, spef = rest.split(":", 1)
        corners.append((name, flow_corner, spef))

    for path in [arguments.def_file, arguments.drc_report] + [sdc for _, sdc in modes] + \
            [spef for _, _, spef in corners]:
        if not os.path.exists(path):
            failures.append(f"inputs:{path}: missing")
    if failures:
        print("\n".join(f"check_routed: FAIL {failure}" for failure in failures))
        print("check_routed: FAIL")
        return 1

    sessions = {"layout": {"CHECK_PART": "layout", "LAYOUT_IN": arguments.def_file}}
    for mode, sdc in modes:
        for name, flow_corner, spef in corners:
            sessions[f"{mode}_{name}"] = {"CHECK_PART": "timing", "LAYOUT_IN": arguments.def_file,
                                          "CHECK_CORNER": flow_corner, "CHECK_SPEF": spef,
                                          "CHECK_SDC": os.path.abspath(sdc)}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda item: run_session(arguments, *item), sessions.items()))

    # each session must have run to its end
    texts = {}
    for name, status, text, log_path in results:
        if status != 0 or "check_routed: session end" not in text.splitlines():
            failures.append(f"session:{name}: exit status {status}, no end line, see {log_path}")
        texts[name] = text
        print(f"check_routed: session {name} exit status {status}, log {log_path}")

    # layout
    layout = figures_of(texts["layout"])
    layout_figures = ["macros", "macro_faults", "placement_faults", "supply_pins",
                      "unconnected_supply_pins", "supply_grid_faults", "signal_nets",
                      "unrouted_nets", "routing_incomplete"]
    for figure in layout_figures:
        if figure not in layout:
            failures.append(f"layout:{figure}: not reported")
            layout[figure] = -1
        print(f"check_routed: {figure:<24} {layout[figure]:.0f}")
    judge("macros", "placement", layout["macro_faults"] != 0,
          f"{layout['macro_faults']:.0f} macros unplaced, outside, off grid, turned or overlapping")
    judge("macros", "count", layout["macros"] <= 0, "no macro found")
    judge("placement", "legal", layout["placement_faults"] != 0, "check_placement failed")
    judge("grid", "pins", layout["unconnected_supply_pins"] != 0 or layout["supply_pins"] <= 0,
          f"{layout['unconnected_supply_pins']:.0f} supply pins off their supply net")
    judge("grid", "connected", layout["supply_grid_faults"] != 0,
          f"{layout['supply_grid_faults']:.0f} supply nets not in one piece")
    judge("routing", "unrouted", layout["unrouted_nets"] != 0,
          f"{layout['unrouted_nets']:.0f} of {layout['signal_nets']:.0f} signal nets have no wire")
    judge("routing", "connected", layout["routing_incomplete"] != 0,
          "the router finds nets whose wires miss a pin")

    # wires by layer, and none above the top signal layer
    lengths, vias = wires_by_layer(arguments.def_file)
    layer_names = sorted(lengths, key=lambda layer: (len(layer), layer))
    for layer in layer_names:
        print(f"check_routed: wire_length_{layer:<6} {lengths[layer]:12.0f} um")
    print(f"check_routed: wire_length_total   {sum(lengths.values()):12.0f} um")
    print(f"check_routed: vias                {vias:12d}")
    top_number = int(re.sub(r"\D", "", arguments.top_layer))
    above = [layer for layer in lengths if layer.startswith("M") and layer[1:].isdigit()
             and int(layer[1:]) > top_number and lengths[layer] > 0]
    judge("routing", "top_layer", bool(above),
          f"signal wires on {', '.join(above)}, above {arguments.top_layer}")
    judge("routing", "wires", not lengths, "the DEF holds no routed signal wire")

    # the router's own count of what it left
    count = router_violations(arguments.drc_report)
    if count is None:
        failures.append(f"routing:router_violations: no report, or none read, in {arguments.drc_report}")
    else:
        print(f"check_routed: router_violations       {count}")
        judge("routing", "router_violations", count != 0,
              f"{count} violations left by the router", excusable=True)

    # timing, a session for each mode and corner
    for mode, _ in modes:
        for name, _, _ in corners:
            session = f"{mode}_{name}"
            text = texts[session]
            warnings = section(text, "check_routed: constraints begin", "check_routed: constraints end")
            if warnings is None:
                failures.append(f"sdc:read/{mode}/{name}: constraints were not read to the end")
                continue
            not_found = [line for line in warnings if "not found" in line]
            for line in not_found:
                print(f"check_routed: {session}: {line.strip()}")
            judge("sdc", f"read/{mode}/{name}", bool(not_found),
                  f"{len(not_found)} names in the constraints match nothing")

            setup_check = section(text, "check_routed: setup check begin", "check_routed: setup check end")
            if setup_check is None:
                failures.append(f"constrained:endpoints/{mode}/{name}: check_setup did not finish")
                continue
            warned = 0
            listed = []
            in_list = False
            for line in setup_check:
                match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
                if match:
                    warned += int(match.group(1))
                    in_list = True
                elif in_list and line.startswith("  "):
                    listed.append(line.strip())
                else:
                    in_list = False
            warnings_seen = [line for line in setup_check if re.match(r"^\s*(Warning|\[WARNING)", line)
                             and "unconstrained endpoint" not in line]
            spares = re.search(r"^check_routed: spare_clock_pins (\d+)$", text, re.M)
            if spares is None:
                failures.append(f"constrained:setup/{mode}/{name}: spare clock pins not counted")
                continue
            spares = int(spares.group(1))
            for line in list(warnings_seen):
                match = re.search(r"There (?:are|is) (\d+) unclocked register/latch pins?", line)
                if match and spares and int(match.group(1)) == spares:
                    warnings_seen.remove(line)
                    print(f"check_routed: {session}: {spares} unclocked register pins are the clock "
                          f"pins of spare flops (spare_*), tied until a fix uses them, not judged here")
            judge("constrained", f"listed/{mode}/{name}", warned != len(listed),
                  f"check_setup counts {warned} unconstrained endpoints and lists {len(listed)}")
            unloaded = set(re.findall(r"^check_routed: unloaded_input (\S+)$", text, re.M))
            unconstrained = [endpoint for endpoint in listed if endpoint not in unloaded]
            if len(listed) > len(unconstrained):
                print(f"check_routed: {session}: {len(listed) - len(unconstrained)} unconstrained "
                      f"endpoints are input ports that drive nothing, not judged here")
            kinds = {}
            for endpoint in unconstrained:
                kind = endpoint.rsplit("/", 1)[1] if "/" in endpoint else "port"
                kinds[kind] = kinds.get(kind, 0) + 1
            summary = ", ".join(f"{count} {kind}" for kind, count in
                                sorted(kinds.items(), key=lambda item: -item[1]))
            judge("constrained", f"endpoints/{mode}/{name}", bool(unconstrained),
                  f"{len(unconstrained)} unconstrained endpoints ({summary})")
            judge("constrained", f"setup/{mode}/{name}", bool(warnings_seen),
                  f"check_setup warns: {'; '.join(line.strip() for line in warnings_seen)}")

            figures = figures_of(text)
            for figure in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
                if figure not in figures:
                    failures.append(f"slack:{figure}/{mode}/{name}: not reported")
                    figures[figure] = float("nan")
            print(f"check_routed: {mode:<5} {name}  setup WNS {figures['setup_wns_ps']:8.1f} ps"
                  f"  TNS {figures['setup_tns_ps']:10.1f} ps  hold WNS {figures['hold_wns_ps']:8.1f} ps"
                  f"  TNS {figures['hold_tns_ps']:10.1f} ps")
            for side in ("setup", "hold"):
                slack = figures[f"{side}_wns_ps"]
                judge("slack", f"{side}/{mode}/{name}", not slack >= 0,
                      f"worst slack {slack:.1f} ps", excusable=True)

    for excuse in excuses:
        print(f"check_routed: EXCUSED {excuse}")
    for failure in failures:
        print(f"check_routed: FAIL {failure}")
    if failures:
        print(f"check_routed: FAIL ({len(failures)} items)")
        return 1
    print(f"check_routed: PASS ({len(excuses)} items excused by {arguments.pending})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
