#!/usr/bin/env python3
# =============================================================================
# bank_clock_activity.py: SRAM clock edges in the idle and burst windows
# =============================================================================
import argparse
import os
import re
import sys

COUNT = re.compile(r"^BANK_CLOCK (\S+) from_ps (\d+) end_ps (\d+) clock_edges (\d+) enabled_edges (\d+)\s*$")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
COUNTER = "u_bank_clock_counter"


class CheckError(Exception):
    """An input that is missing or cannot be read."""


# =============================================================================
# Inputs
# =============================================================================

def read_windows(path):
    if not os.path.exists(path):
        raise CheckError(f"no window list {path}, so idle_power has not run on this netlist")
    windows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path}: line not understood: {line.strip()[:60]}")
            windows[fields[0]] = (int(fields[1]), int(fields[2]))
    for label in ("idle", "burst"):
        if label not in windows:
            raise CheckError(f"{path}: no {label} window")
    return windows


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_sram_instances(netlist_path, macros):
    with open(netlist_path) as handle:
        text = handle.read()
    names = sorted((name.lstrip("\\") for master, name in CELL.findall(text) if master in macros),
                   key=natural_order)
    if not names:
        raise CheckError(f"no instance of {', '.join(sorted(macros))} in {netlist_path}")
    return names


def read_counts(log_path, label, window, scope, files):
    """Each SRAM's clock and enabled edges from one window run, and the
    problems that keep the run from counting."""
    if not os.path.exists(log_path):
        raise CheckError(f"no {label} run log {log_path}, so idle_power has not run on this netlist")
    newest = max(os.path.getmtime(path) for path in files)
    if os.path.getmtime(log_path) < newest:
        raise CheckError(f"{label} run log {log_path} is older than the run's inputs")

    start_ns, end_ns = window
    prefix = scope.replace("/", ".") + "."
    counts = {}
    problems = []
    stopped = False
    with open(log_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
                problems.append(f"{label} run, line {number}: {line.strip()[:80]}")
            if line.strip() == f"ACTIVITY stop_ns {end_ns}.000":
                stopped = True
            if not line.startswith("BANK_CLOCK"):
                continue
            match = COUNT.match(line)
            if not match:
                problems.append(f"{label} run, line {number}: count not understood: {line.strip()[:80]}")
                continue
            path = match.group(1).replace("\\", "")
            suffix = "." + COUNTER
            if not path.startswith(prefix) or not path.endswith(suffix):
                problems.append(f"{label} run, line {number}: counter {path} is not under {prefix}")
                continue
            instance = path[len(prefix):-len(suffix)]
            from_ps, end_ps, clock, enabled = (int(match.group(index)) for index in range(2, 6))
            if from_ps != start_ns * 1000:
                problems.append(f"{label} run: {instance} counts from {from_ps} ps, "
                                f"where the window starts at {start_ns * 1000} ps")
            if end_ps != end_ns * 1000:
                problems.append(f"{label} run: {instance} stops counting at {end_ps} ps, "
                                f"where the window ends at {end_ns * 1000} ps")
            if instance in counts:
                problems.append(f"{label} run: {instance} counted twice")
            counts[instance] = (clock, enabled)
    if not stopped:
        problems.append(f"{label} run did not reach its window end at {end_ns} ns")
    return counts, problems


# =============================================================================
# Verdict
# =============================================================================

def judge(args):
    windows = read_windows(args.windows)
    instances = read_sram_instances(args.netlist, set(args.macro))
    failures = []
    counts = {}
    for label, log_path in (("idle", args.idle_log), ("burst", args.burst_log)):
        counts[label], problems = read_counts(log_path, label, windows[label], args.scope, args.files)
        failures.extend(problems)
        missing = [name for name in instances if name not in counts[label]]
        unknown = sorted(set(counts[label]) - set(instances))
        if missing:
            failures.append(f"{label} run: no count for {len(missing)} SRAMs, {missing[0]} first")
        if unknown:
            failures.append(f"{label} run: counts for {len(unknown)} instances that the netlist lacks, "
                            f"{unknown[0]} first")
    if len(instances) < args.min_banks:
        failures.append(f"{len(instances)} SRAMs in the netlist, fewer than {args.min_banks}")

    print("bank_clock_activity: rising edges at each SRAM's clock pin, and rising edges of the free clock "
          "with ce_in set")
    for label in ("idle", "burst"):
        start, end = windows[label]
        print(f"bank_clock_activity: {label} window {start} to {end} ns")
    print(f"bank_clock_activity: {'SRAM':40s} {'idle clock':>11s} {'enabled':>8s} "
          f"{'burst clock':>11s} {'enabled':>8s}")
    if args.exact:
        print("bank_clock_activity: each SRAM's burst clock edges must equal its enabled edges")
    clocked_idle = 0
    burst_faults = 0
    for name in instances:
        idle = counts["idle"].get(name)
        burst = counts["burst"].get(name)
        cells = []
        for value in (idle, burst):
            cells.extend(("-", "-") if value is None else (str(value[0]), str(value[1])))
        print(f"bank_clock_activity: {name:40s} {cells[0]:>11s} {cells[1]:>8s} {cells[2]:>11s} {cells[3]:>8s}")
        if idle is not None and idle[0] > 0:
            clocked_idle += 1
            failures.append(f"{name}: {idle[0]} clock edges in the idle window")
        if burst is not None and args.exact and burst[0] != burst[1]:
            burst_faults += 1
            failures.append(f"{name}: {burst[0]} clock edges in the burst against {burst[1]} enabled edges")
        elif burst is not None and burst[0] > burst[1]:
            burst_faults += 1
            failures.append(f"{name}: {burst[0]} clock edges in the burst, {burst[1]} of them enabled")
    for label in ("idle", "burst"):
        clock = sum(value[0] for value in counts[label].values())
        enabled = sum(value[1] for value in counts[label].values())
        print(f"bank_clock_activity: {label} total {clock} clock edges, {enabled} enabled edges")
    burst_rule = "clock edges unequal to enabled edges" if args.exact else "more clock edges than enabled edges"
    print(f"bank_clock_activity: {clocked_idle} of {len(instances)} SRAMs clocked in idle, "
          f"{burst_faults} with {burst_rule} in the burst")
    for failure in failures:
        print(f"bank_clock_activity: {failure}")
    print("bank_clock_activity: FAIL" if failures else "bank_clock_activity: PASS")
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="SRAM clock edges in the idle and burst windows.")
    parser.add_argument("--windows", required=True, help="window list of the idle-power runs")
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--burst-log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", required=True, help="SRAM cell")
    parser.add_argument("--scope", required=True, help="design instance under the testbench, with '/'")
    parser.add_argument("--files", nargs="+", required=True, help="inputs of the window runs")
    parser.add_argument("--min-banks", type=int, required=True)
    parser.add_argument("--exact", action="store_true",
                        help="burst clock edges must equal the enabled edges, not merely stay at or below them")
    args = parser.parse_args()
    try:
        return judge(args)
    except (CheckError, OSError) as error:
        print(f"bank_clock_activity: cannot count: {error}")
        print("bank_clock_activity: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
