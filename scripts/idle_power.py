#!/usr/bin/env python3
# =============================================================================
# idle_power.py: idle against burst standard-cell power
# =============================================================================
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

FLAVOURS = ("L", "SL")


class CheckError(Exception):
    """A step that cannot run, or an input that cannot be read."""


# =============================================================================
# Cell models
# =============================================================================

# The kit ships behavioural models for RVT alone. The LVT and SLVT cells have
# the same functions, so their models are renamed copies without the shared
# primitives, which would otherwise be defined three times.
def write_cells(kit_dir, out_path):
    names = sorted(name for name in os.listdir(kit_dir)
                   if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if not names:
        raise CheckError(f"no RVT cell models in {kit_dir}")
    parts = []
    modules = 0
    for name in names:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        parts.append(text)
        cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for flavour in FLAVOURS:
            parts.append(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", cells))
        modules += len(re.findall(r"\bmodule\s+\w+_ASAP7_75t_R\b", text))
    with open(out_path, "w") as handle:
        handle.write("\n".join(parts))
    print(f"cells: {modules} cells in {len(names)} files, {3 * modules} models with LVT and SLVT")


# =============================================================================
# Bench figures
# =============================================================================

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def read_figures(log_path):
    figures = {}
    with open(log_path) as handle:
        for line in handle:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def read_window(figures, names, label):
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"{label} window: figure {', '.join(missing)} not printed by the workload run")
    start, end = (figures[name] for name in names)
    if end <= start:
        raise CheckError(f"{label} window: ends at {end} ns, not after its start at {start} ns")
    return start, end


# =============================================================================
# Activity files
# =============================================================================

NET_LINE = re.compile(r"^\s*\((\S+)((?: \((?:T0|T1|TZ|TX|TB|TC|IG) \d+\))+)\)\s*$")
STATE = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")
OPEN_LINE = re.compile(r"^\s*\((SAIFILE|NET|INSTANCE)(?: (\S+))?\s*$")
HEADER_LINE = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) (.*)\)\s*$")


def read_saif(path, scope):
    """Return the duration in ps and, for every net under the scope, its high
    time and toggle count, keyed by instance path and net name."""
    scope_path = scope.split("/")
    groups = []
    instances = []
    nets = {}
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = NET_LINE.match(line)
            if match:
                if not groups or groups[-1] != "NET":
                    raise CheckError(f"{path}:{number}: net outside a NET group")
                if instances[:len(scope_path)] == scope_path:
                    name = match.group(1)
                    states = {key: int(value) for key, value in STATE.findall(match.group(2))}
                    if states.get("TZ", 0) or states.get("TX", 0):
                        raise CheckError(f"{path}:{number}: {name} spends time unknown or floating")
                    if "T1" not in states or "TC" not in states:
                        raise CheckError(f"{path}:{number}: {name} lacks T1 or TC")
                    nets[(tuple(instances[len(scope_path):]), name)] = (states["T1"], states["TC"])
                continue
            match = OPEN_LINE.match(line)
            if match:
                groups.append(match.group(1))
                if match.group(1) == "INSTANCE":
                    instances.append(match.group(2))
                continue
            match = HEADER_LINE.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
                continue
            stripped = line.strip()
            if stripped == ")":
                if not groups:
                    raise CheckError(f"{path}:{number}: unbalanced parenthesis")
                if groups.pop() == "INSTANCE":
                    instances.pop()
                continue
            if stripped and not stripped.startswith("//"):
                raise CheckError(f"{path}:{number}: line not understood: {stripped[:60]}")
    if groups:
        raise CheckError(f"{path}: ends inside a {groups[-1]} group, so the run did not close it")
    if header.get("TIMESCALE", "").replace(" ", "") != "1ps":
        raise CheckError(f"{path}: timescale {header.get('TIMESCALE')}, where 1ps is expected")
    if "DURATION" not in header:
        raise CheckError(f"{path}: no DURATION")
    if not nets:
        raise CheckError(f"{path}: no nets under {scope}")
    return int(header["DURATION"]), nets


def write_window(start_path, end_path, start_ns, end_ns, scope, out_path):
    """Write the activity between two runs that stopped at the window's ends,
    so that both runs' counts from time zero cancel."""
    start_ps, before = read_saif(start_path, scope)
    end_ps, after = read_saif(end_path, scope)
    if start_ps != start_ns * 1000 or end_ps != end_ns * 1000:
        raise CheckError(f"runs stopped at {start_ps} and {end_ps} ps, not at {start_ns} and {end_ns} ns")
    if before.keys() != after.keys():
        raise CheckError(f"{start_path} and {end_path} hold different nets")
    length = end_ps - start_ps
    scopes = {}
    for (path, name), (high, toggles) in after.items():
        high_before, toggles_before = before[(path, name)]
        high -= high_before
        toggles -= toggles_before
        if high < 0 or toggles < 0 or high > length:
            raise CheckError(f"{'/'.join(path + (name,))}: counts drop between the two runs")
        scopes.setdefault(path, []).append((name, high, toggles))
    # The timer's SAIF reader splits names at '/', whatever the escape.
    for path in scopes:
        for part in path:
            if "/" in part:
                raise CheckError(f"instance {part} holds '/', which the SAIF reader cannot take")
    with open(out_path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                     f"(TIMESCALE 1 ps)\n(DURATION {length})\n")
        depth = 0
        for part in scope.split("/"):
            depth += 1
            handle.write(" " * depth + f"(INSTANCE {part}\n")
        for path in sorted(scopes):
            for part in path:
                handle.write(" " * (depth + 1) + f"(INSTANCE {part}\n")
            indent = " " * (depth + len(path) + 1)
            handle.write(indent + "(NET\n")
            for name, high, toggles in scopes[path]:
                handle.write(f"{indent} ({name} (T0 {length - high}) (T1 {high}) (TC {toggles}))\n")
            handle.write(indent + ")\n")
            for _ in path:
                handle.write(" " * (depth + 1) + ")\n")
        for level in range(depth, 0, -1):
            handle.write(" " * level + ")\n")
        handle.write(")\n")
    return length, len(after)


# =============================================================================
# Workload runs
# =============================================================================

def check_bench_log(log_path, figures=None):
    """The lines that make a run's log fail, or its figures disagree with
    those of the full workload run."""
    problems = []
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
                problems.append(line.strip())
            match = FIGURE.match(line)
            if match and figures is not None:
                name, value = match.group(1), int(match.group(2))
                if figures.get(name) != value:
                    problems.append(f"figure {name} is {value}, {figures.get(name)} in the full run")
    return problems


def stop_run(binary, plusargs, stop_ns, folder, figures):
    """Run the activity build up to one stop time, or take an earlier run of
    the same build that reached it."""
    saif = os.path.join(folder, f"stop_{stop_ns}.saif")
    log = os.path.join(folder, f"stop_{stop_ns}.log")
    stop_line = f"ACTIVITY stop_ns {stop_ns}.000"
    reused = (os.path.exists(saif) and os.path.exists(log)
              and os.path.getmtime(saif) > os.path.getmtime(binary)
              and os.path.getmtime(log) >= os.path.getmtime(saif)
              and stop_line in open(log).read())
    if not reused:
        command = [binary] + plusargs + [f"+activity_file={saif}", f"+activity_stop_ns={stop_ns}"]
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CheckError(f"run to {stop_ns} ns ended with status {status}, log {log}")
        if stop_line not in open(log).read():
            raise CheckError(f"run to {stop_ns} ns ended before its stop time, log {log}")
    problems = check_bench_log(log, figures)
    if problems:
        raise CheckError(f"run to {stop_ns} ns, log {log}: {problems[0]}")
    return saif, reused


def make_activity(args):
    if not os.path.exists(args.log):
        raise CheckError(f"no workload log {args.log}")
    problems = check_bench_log(args.log)
    if problems:
        raise CheckError(f"workload run failed: {problems[0]}")
    if "BENCH PASS" not in open(args.log).read():
        raise CheckError(f"workload run {args.log} has no BENCH PASS")
    figures = read_figures(args.log)
    windows = {"idle": read_window(figures, args.idle, "idle"),
               "burst": read_window(figures, args.burst, "burst")}
    if not os.access(args.binary, os.X_OK):
        raise CheckError(f"no activity build {args.binary}")

    os.makedirs(args.out_dir, exist_ok=True)
    stops = sorted({time for window in windows.values() for time in window}, reverse=True)
    plusargs = args.plusargs.split()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {time: pool.submit(stop_run, args.binary, plusargs, time, args.out_dir, figures)
                for time in stops}
        saifs = {}
        for time in stops:
            saifs[time], reused = runs[time].result()
            print(f"activity: run to {time} ns {'taken from the last run' if reused else 'done'}")

    for label, (start, end) in windows.items():
        out_path = os.path.join(args.out_dir, f"{label}.saif")
        length, count = write_window(saifs[start], saifs[end], start, end, args.scope, out_path)
        print(f"activity: {label} window {start} to {end} ns ({length / 1000:.0f} ns), "
              f"{count} nets and pins, {out_path}")
    with open(os.path.join(args.out_dir, "windows.txt"), "w") as handle:
        for label, (start, end) in windows.items():
            handle.write(f"{label} {start} {end}\n")


# =============================================================================
# Verdict
# =============================================================================

KINDS = ("internal", "switching", "leakage")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_masters(netlist_path):
    """Instance name to cell name, from a flat netlist."""
    with open(netlist_path) as handle:
        text = handle.read()
    masters = {}
    for master, name in CELL.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        masters[name.lstrip("\\")] = master
    if not masters:
        raise CheckError(f"no cells in {netlist_path}")
    return masters


def cell_group(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("DFF") and "." in name:
        return re.sub(r"\[\d+\]", "", name.split(".")[0]) + " registers"
    return "other cells"


def read_report(prefix, masters, macro_names):
    try:
        with open(prefix + ".design.json") as handle:
            design = json.load(handle)
        with open(prefix + ".instances.json") as handle:
            instances = json.load(handle)
        with open(prefix + ".annotation") as handle:
            annotation = dict(line.split() for line in handle if line.strip())
    except (OSError, ValueError) as error:
        raise CheckError(f"power report {prefix} not readable: {error}")
    try:
        total = {kind: float(design["Total"][kind]) for kind in KINDS}
        macro_group = float(design["Macro"]["total"])
        pins = {key: int(annotation[key]) for key in ("saif", "clock", "other")}
        cell_count = int(annotation["cells"])
        parasitics = annotation["parasitics"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"power report {prefix} lacks {error}")

    power = {kind: 0.0 for kind in KINDS}
    macro = 0.0
    groups = {}
    leakage = {}
    counted = 0
    for item in instances:
        name = re.sub(r"\\(.)", r"\1", item["name"])
        if name not in masters:
            raise CheckError(f"{prefix}: instance {name} is not in the netlist")
        master = masters[name]
        values = {kind: float(item[kind]) for kind in KINDS}
        if master in macro_names:
            macro += sum(values.values())
            continue
        counted += 1
        for kind in KINDS:
            power[kind] += values[kind]
        group = cell_group(name, master)
        groups[group] = groups.get(group, 0.0) + sum(values.values())
        flavour = FLAVOUR.search(master)
        key = FLAVOUR_NAMES[flavour.group(1)] if flavour else "other"
        leakage[key] = leakage.get(key, 0.0) + values["leakage"]

    # Both sums must agree with the design totals, so that no instance is
    # lost between the two reports.
    if counted != cell_count or len(instances) != len(masters):
        raise CheckError(f"{prefix}: {counted} standard cells and {len(instances)} instances reported, "
                         f"{cell_count} and {len(masters)} in the design")
    if abs(macro - macro_group) > 1e-3 * max(macro_group, 1e-12):
        raise CheckError(f"{prefix}: SRAMs give {macro:.6g} W, the macro group {macro_group:.6g} W")
    expected = sum(total.values()) - macro_group
    if abs(sum(power.values()) - expected) > 1e-3 * max(expected, 1e-12):
        raise CheckError(f"{prefix}: standard cells give {sum(power.values()):.6g} W, "
                         f"the totals less the SRAMs {expected:.6g} W")
    return {"power": power, "total": sum(power.values()), "macro": macro, "pins": pins,
            "cells": counted, "parasitics": parasitics, "groups": groups, "leakage": leakage}


def judge(args):
    windows = {}
    with open(args.windows) as handle:
        for line in handle:
            label, start, end = line.split()
            windows[label] = (int(start), int(end))
    masters = read_masters(args.netlist)
    reports = {label: read_report(prefix, masters, set(args.macro))
               for label, prefix in (("idle", args.idle), ("burst", args.burst))}
    idle, burst = reports["idle"], reports["burst"]

    # -------------------------------------------------------------------------
    # Powers and annotation
    # -------------------------------------------------------------------------
    print(f"idle_power: standard cells at TT, SRAMs left out, parasitics {idle['parasitics']}")
    print(f"idle_power: {'window':6s} {'from ns':>8s} {'to ns':>8s} {'internal':>9s} {'switching':>9s} "
          f"{'leakage':>9s} {'total':>9s} {'SRAMs':>9s}  (mW)")
    failures = []
    for label, report in reports.items():
        power = report["power"]
        start, end = windows[label]
        print(f"idle_power: {label:6s} {start:8d} {end:8d} {power['internal'] * 1e3:9.3f} "
              f"{power['switching'] * 1e3:9.3f} {power['leakage'] * 1e3:9.3f} {report['total'] * 1e3:9.3f} "
              f"{report['macro'] * 1e3:9.3f}")
    for label, report in reports.items():
        pins = report["pins"]
        count = sum(pins.values())
        share = 100.0 * (pins["saif"] + pins["clock"]) / count if count else 0.0
        print(f"idle_power: {label} annotated {share:.2f}% of {count} pins on {report['cells']} standard cells "
              f"({pins['saif']} from the run, {pins['clock']} on the ungated clock, {pins['other']} without)")
        if share < args.min_annotated_percent:
            failures.append(f"{label} activity covers {share:.2f}% of the pins, "
                            f"below {args.min_annotated_percent:g}%")

    # -------------------------------------------------------------------------
    # Where the idle power goes
    # -------------------------------------------------------------------------
    print(f"idle_power: {'cell group':28s} {'idle':>9s} {'burst':>9s}  (mW)")
    for group in sorted(idle["groups"], key=lambda key: -idle["groups"][key]):
        print(f"idle_power: {group:28s} {idle['groups'][group] * 1e3:9.3f} "
              f"{burst['groups'].get(group, 0.0) * 1e3:9.3f}")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        if flavour in idle["leakage"]:
            print(f"idle_power: {flavour + ' leakage':28s} {idle['leakage'][flavour] * 1e3:9.3f} "
                  f"{burst['leakage'].get(flavour, 0.0) * 1e3:9.3f}")

    # -------------------------------------------------------------------------
    # Verdict
    # -------------------------------------------------------------------------
    if burst["total"] <= 0:
        failures.append("burst power is not positive")
        ratio = float("inf")
    else:
        ratio = 100.0 * idle["total"] / burst["total"]
    print(f"idle_power: idle / burst {ratio:.2f}% (limit {args.max_percent:g}%)")
    if ratio > args.max_percent:
        failures.append(f"idle power is {ratio:.2f}% of the burst's, above {args.max_percent:g}%")
    for failure in failures:
        print(f"idle_power: {failure}")
    print("idle_power: FAIL" if failures else "idle_power: PASS")
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle against burst standard-cell power.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("cells", help="cell models of every flavour")
    step.add_argument("--kit-dir", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("activity", help="idle and burst activity files")
    step.add_argument("--log", required=True, help="full workload run on the netlist")
    step.add_argument("--binary", required=True, help="activity build of the same netlist")
    step.add_argument("--plusargs", required=True)
    step.add_argument("--idle", nargs=2, required=True, metavar=("FROM", "TO"))
    step.add_argument("--burst", nargs=2, required=True, metavar=("FROM", "TO"))
    step.add_argument("--scope", required=True)
    step.add_argument("--out-dir", required=True)
    step.add_argument("--jobs", type=int, default=2)

    step = steps.add_parser("judge", help="idle against burst power")
    step.add_argument("--windows", required=True)
    step.add_argument("--idle", required=True, help="report prefix of the idle window")
    step.add_argument("--burst", required=True, help="report prefix of the burst window")
    step.add_argument("--netlist", required=True)
    step.add_argument("--macro", action="append", default=[], help="SRAM cell, left out of both powers")
    step.add_argument("--max-percent", type=float, required=True)
    step.add_argument("--min-annotated-percent", type=float, required=True)

    args = parser.parse_args()
    try:
        if args.step == "cells":
            write_cells(args.kit_dir, args.out)
        elif args.step == "activity":
            make_activity(args)
        else:
            return judge(args)
    except (CheckError, OSError) as error:
        print(f"idle_power: cannot measure: {error}")
        print("idle_power: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
