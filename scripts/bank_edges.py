#!/usr/bin/env python3
# =============================================================================
# bank_edges.py: SRAM clock edges of the bench's netlist runs
# =============================================================================
import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^BANK_EDGES (\S+) cycles (\d+) enabled (\d+) edges (\d+) extra (\d+) missing (\d+) "
                     r"unknown (\d+) pulses (\d+) scan (\d+) first_fail_ps (\d+|none)\s*$")
STATUS = re.compile(r"^exit (\d+) seconds (\d+)\s*$")
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CHECKER = "u_bank_edge_checker"
SCOPE = "skipper_dcp_tb.dut."
TIMEOUT_STATUS = 124
FIELDS = ("cycles", "enabled", "edges", "extra", "missing", "unknown", "pulses", "scan")


# =============================================================================
# Inputs
# =============================================================================

def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_sram_instances(netlist_path, macros):
    with open(netlist_path) as handle:
        text = handle.read()
    return sorted((name.lstrip("\\") for master, name in CELL.findall(text) if master in macros),
                  key=natural_order)


def read_status(path):
    """Exit status and wall time of a run, or None where the run left none."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        match = STATUS.match(handle.read())
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def read_run(log_path, instances):
    """Summaries of one run by SRAM, the bench's verdict and the problems
    found in the log."""
    summaries = {}
    problems = []
    bench_pass = False
    errors = []
    with open(log_path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text == "BENCH PASS":
                bench_pass = True
            elif text.startswith("BENCH FAIL"):
                problems.append(f"line {number}: {text[:80]}")
            elif text.startswith("ERROR"):
                errors.append(f"at line {number}: {re.sub(r'^ERROR: [^ ]*: ', '', text)[:160]}")
            if not text.startswith("BANK_EDGES"):
                continue
            match = SUMMARY.match(text)
            if not match:
                problems.append(f"line {number}: summary not understood: {text[:80]}")
                continue
            path = match.group(1).replace("\\", "")
            suffix = "." + CHECKER
            if not path.startswith(SCOPE) or not path.endswith(suffix):
                problems.append(f"line {number}: checker {path} is not an SRAM's under {SCOPE}")
                continue
            instance = path[len(SCOPE):-len(suffix)]
            if instance not in instances:
                problems.append(f"line {number}: summary of {instance}, which the netlist lacks")
                continue
            if instance in summaries:
                problems.append(f"line {number}: {instance} summarized twice")
                continue
            values = dict(zip(FIELDS, (int(match.group(index)) for index in range(2, 10))))
            values["first_fail_ps"] = match.group(10)
            summaries[instance] = values
    if errors:
        problems.append(f"{len(errors)} error lines, the first {errors[0]}")
    if not bench_pass:
        problems.append("no BENCH PASS line")
    return summaries, problems, bench_pass


# =============================================================================
# Verdict
# =============================================================================

def judge_run(directory, label, test, instances):
    """One row of the report and the run's failures."""
    base = os.path.join(directory, label, test)
    row = {"exit": "-", "seconds": "-", "bench": "-", "banks": "-", "cycles": "-",
           "enabled": "-", "edges": "-", "extra": "-", "missing": "-", "unknown": "-", "pulses": "-"}
    failures = []

    status = read_status(base + ".status")
    if status is None:
        failures.append(f"no exit status in {base}.status, so the run did not finish")
    else:
        row["exit"], row["seconds"] = status
        if status[0] == TIMEOUT_STATUS:
            failures.append(f"timed out after {status[1]} s")
        elif status[0] != 0:
            failures.append(f"exit status {status[0]}")

    if not os.path.exists(base + ".log"):
        failures.append(f"no log {base}.log")
        return row, failures
    summaries, problems, bench_pass = read_run(base + ".log", set(instances))
    failures.extend(problems)
    row["bench"] = "PASS" if bench_pass else "FAIL"
    row["banks"] = len(summaries)

    missing = [name for name in instances if name not in summaries]
    if missing:
        failures.append(f"no summary of {len(missing)} SRAMs, {missing[0]} first")
    if summaries:
        cycles = sorted(values["cycles"] for values in summaries.values())
        row["cycles"] = str(cycles[0]) if cycles[0] == cycles[-1] else f"{cycles[0]}-{cycles[-1]}"
        for field in ("enabled", "edges", "extra", "missing", "unknown", "pulses"):
            row[field] = sum(values[field] for values in summaries.values())

    for name in instances:
        values = summaries.get(name)
        if values is None:
            continue
        faults = [f"{values[field]} {field}" for field in ("extra", "missing", "unknown", "pulses") if values[field]]
        if faults or values["first_fail_ps"] != "none":
            failures.append(f"{name}: {', '.join(faults) or 'a violation'} from {values['first_fail_ps']} ps")
        elif values["edges"] != values["enabled"]:
            failures.append(f"{name}: {values['edges']} edges against {values['enabled']} enabled cycles "
                            f"with no violation counted")
        if values["cycles"] == 0:
            failures.append(f"{name}: no cycle checked")
    return row, failures


def judge(args):
    failures = []
    netlists = []
    for path in args.netlist:
        label = os.path.splitext(os.path.basename(path))[0]
        if not os.path.exists(path):
            failures.append(f"{label}: no netlist {path}")
            instances = []
        else:
            instances = read_sram_instances(path, set(args.macro))
            if len(instances) < args.min_banks:
                failures.append(f"{label}: {len(instances)} SRAMs in {path}, fewer than {args.min_banks}")
        netlists.append((label, path, instances))

    label_width = max([len("netlist")] + [len(label) for label, _, _ in netlists])
    print("bank_edges: SRAM clock rises in each free-clock cycle against ce_in at its opening edge")
    for label, path, instances in netlists:
        print(f"bank_edges: netlist {label:{label_width}s} {path}, {len(instances)} SRAMs")
    print(f"bank_edges: {len(args.test)} of the bench's {args.bench_tests} tests on each netlist")

    columns = ("exit", "seconds", "bench", "banks", "cycles", "enabled", "edges",
               "extra", "missing", "unknown", "pulses")
    widths = (4, 7, 5, 5, 14, 9, 9, 7, 7, 7, 6)
    header = " ".join(f"{name:>{width}s}" for name, width in zip(columns, widths))
    for label, path, instances in netlists:
        print("bank_edges:")
        print(f"bank_edges: {label:{label_width}s} {'test':14s} {header} verdict")
        for test in args.test:
            row, run_failures = judge_run(args.dir, label, test, instances)
            cells = " ".join(f"{str(row[name]):>{width}s}" for name, width in zip(columns, widths))
            print(f"bank_edges: {label:{label_width}s} {test:14s} {cells} {'FAIL' if run_failures else 'PASS'}")
            failures.extend(f"{label} {test}: {failure}" for failure in run_failures)

    if failures:
        print("bank_edges:")
    for failure in failures:
        print(f"bank_edges: {failure}")
    subset = "" if len(args.test) == args.bench_tests else f" ({len(args.test)} of {args.bench_tests} tests)"
    print(f"bank_edges: {'FAIL' if failures else 'PASS'}{subset}")
    return 1 if failures else 0


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="SRAM clock edges of the bench's netlist runs.")
    parser.add_argument("--dir", required=True, help="run folder, one subfolder a netlist")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--test", action="append", required=True, help="bench test run on each netlist")
    parser.add_argument("--bench-tests", type=int, required=True, help="tests in the bench's list")
    parser.add_argument("--macro", action="append", required=True, help="SRAM cell")
    parser.add_argument("--min-banks", type=int, required=True)
    args = parser.parse_args()
    try:
        return judge(args)
    except OSError as error:
        print(f"bank_edges: cannot judge: {error}")
        print("bank_edges: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
