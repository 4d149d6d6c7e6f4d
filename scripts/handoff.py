#!/usr/bin/env python3
# =============================================================================
# handoff.py: hand-off package, its sign-off record and manifest
# =============================================================================

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys


def fail(message):
    print(f"handoff: {message}")
    print("handoff: FAIL, no package written")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# =============================================================================
# Sign-off run
# =============================================================================

def read_signoff(report_path, name):
    """Summary lines of the run and the reasons it does not cover the package."""
    if not os.path.isfile(report_path):
        return None, [f"no sign-off report at {report_path}"]
    try:
        report = json.load(open(report_path))
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        return None, [f"{report_path} cannot be read: {error}"]
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    lines = [f"report     {report_path}",
             f"written    {written:%Y-%m-%d %H:%M} UTC (file time; the report holds no date)",
             f"version    signoff {report.get('version', 'not given')}",
             f"design     {report.get('name')} (top {report.get('top')})",
             f"verdict    {verdict}",
             f"release    {report.get('release')}",
             f"not run    {', '.join(report.get('not_run', [])) or 'none'}"]
    for check_name, check in checks.items():
        lines.append(f"check      {check_name:12} {check.get('status')}")

    reasons = []
    if verdict != "PASS":
        reasons.append(f"the sign-off verdict is {verdict}, not PASS")
    if report.get("name") != name:
        reasons.append(f"the sign-off report is of {report.get('name')}, not {name}")
    if report.get("not_run"):
        reasons.append(f"sign-off did not run {', '.join(report['not_run'])}")
    # The run covers this package only if it read these very files.
    for path, digest in sorted(inputs.items()):
        if not os.path.isfile(path):
            reasons.append(f"{path}, an input of the sign-off run, is missing")
        elif sha256(path) != digest:
            reasons.append(f"{path} has changed since the sign-off run")
    return lines, reasons


# =============================================================================
# Project checks
# =============================================================================

def read_checks(status_dir, checks, layout):
    """Verdict lines of the project's own checks, and what keeps them from passing."""
    digest = sha256(layout) if os.path.isfile(layout) else None
    lines, problems = [], []
    for check in checks:
        path = os.path.join(status_dir, check)
        try:
            verdict, checked = open(path).read().split()
        except (OSError, ValueError):
            lines.append(f"check      {check:18} not run")
            problems.append(f"project check {check} has no verdict at {path}")
            continue
        if checked != digest:
            lines.append(f"check      {check:18} {verdict}, on another layout")
            problems.append(f"project check {check} ran on another layout than {layout}")
        else:
            lines.append(f"check      {check:18} {verdict}")
            if verdict != "PASS":
                problems.append(f"project check {check} gave {verdict}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", required=True, metavar="SOURCE=NAME")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-record", required=True)
    parser.add_argument("--signoff-name", help="name of the sign-off configuration; default the design")
    parser.add_argument("--layout", required=True, help="final DEF that the project checks ran on")
    parser.add_argument("--check-status", required=True, help="folder of the project checks' verdicts")
    parser.add_argument("--check", action="append", required=True, metavar="NAME")
    parser.add_argument("--unsigned", action="store_true",
                        help="write a package marked not signed off instead of failing")
    args = parser.parse_args()

    # files
    pairs = [entry.rsplit("=", 1) for entry in args.file]
    if any(len(pair) != 2 or not all(pair) for pair in pairs):
        fail(f"a file is not given as SOURCE=NAME: {args.file}")
    args.file = [tuple(pair) for pair in pairs]
    missing = [source for source, _ in args.file if not os.path.isfile(source) or os.path.getsize(source) == 0]
    if missing:
        fail(f"{len(missing)} files are missing or empty: {' '.join(missing)}")
    names = [name for _, name in args.file]
    if len(set(names)) != len(names):
        fail("two files take one name in the package")

    # sign-off
    signoff_name = args.signoff_name or args.design
    summary, reasons = read_signoff(args.signoff_report, signoff_name)
    if not os.path.isfile(args.signoff_record):
        reasons.append(f"no sign-off record at {args.signoff_record}")
        record = []
    else:
        record = [line.rstrip("\n") for line in open(args.signoff_record)
                  if line.startswith(f"{signoff_name},") or line.startswith("name,")]
        if len(record) < 2:
            reasons.append(f"{args.signoff_record} holds no figure of {signoff_name}")
    if reasons and not args.unsigned:
        for reason in reasons:
            print(f"handoff: not signed off: {reason}")
        fail("the package must rest on a passing sign-off of these files "
             "(HANDOFF_UNSIGNED=1 writes one marked not signed off)")

    # A package on a passing sign-off is written even when a project check
    # failed, marked not signed off, and the run then fails.
    check_lines, problems = read_checks(args.check_status, args.check, args.layout)

    # commit
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else f"modified, {len(changes)} paths differ from the commit"

    # package
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    digests = []
    for source, name in args.file:
        shutil.copyfile(source, os.path.join(args.out, name))
        digests.append((sha256(os.path.join(args.out, name)), name))

    record_name = "signoff_record.txt"
    with open(os.path.join(args.out, record_name), "w") as handle:
        handle.write("\n".join((summary or ["no sign-off report"]) + [""] + record) + "\n")
    digests.append((sha256(os.path.join(args.out, record_name)), record_name))

    if reasons:
        status = "NOT SIGNED OFF, dry run"
    elif problems:
        status = "NOT SIGNED OFF, a project check did not pass"
    else:
        status = "signed off"
    verdict = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("verdict")), "none")
    version = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("version")), "none")
    written = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("written")), "none")
    lines = [f"design     {args.design}",
             f"status     {status}",
             f"commit     {commit}",
             f"tree       {tree}",
             f"signoff    {verdict}, {version}, {args.signoff_report}",
             f"written    {written}"]
    lines += [f"reason     {reason}" for reason in reasons + problems]
    lines += [""] + check_lines
    lines += ["", "sha256                                                            file"]
    lines += [f"{digest}  {name}" for digest, name in digests]
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
        handle.write("".join(f"{digest}  {name}\n" for digest, name in digests))

    print("\n".join(lines[:6 + len(reasons) + len(problems)]))
    print(f"handoff: {len(digests)} files in {args.out}, {status}")
    if problems and not args.unsigned:
        sys.exit(1)


if __name__ == "__main__":
    main()
