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

def read_signoff(report_path, design):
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
    for name, check in checks.items():
        lines.append(f"check      {name:12} {check.get('status')}")

    reasons = []
    if verdict != "PASS":
        reasons.append(f"the sign-off verdict is {verdict}, not PASS")
    if report.get("name") != design:
        reasons.append(f"the sign-off report is of {report.get('name')}, not {design}")
    if report.get("not_run"):
        reasons.append(f"sign-off did not run {', '.join(report['not_run'])}")
    # The run covers this package only if it read these very files.
    for path, digest in sorted(inputs.items()):
        if not os.path.isfile(path):
            reasons.append(f"{path}, an input of the sign-off run, is missing")
        elif sha256(path) != digest:
            reasons.append(f"{path} has changed since the sign-off run")
    return lines, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", action="append", required=True, metavar="SOURCE=NAME")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-record", required=True)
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
    summary, reasons = read_signoff(args.signoff_report, args.design)
    if not os.path.isfile(args.signoff_record):
        reasons.append(f"no sign-off record at {args.signoff_record}")
        record = []
    else:
        record = [line.rstrip("\n") for line in open(args.signoff_record)
                  if line.startswith(f"{args.design},") or line.startswith("name,")]
        if len(record) < 2:
            reasons.append(f"{args.signoff_record} holds no figure of {args.design}")
    if reasons and not args.unsigned:
        for reason in reasons:
            print(f"handoff: not signed off: {reason}")
        fail("the package must rest on a passing sign-off of these files "
             "(HANDOFF_UNSIGNED=1 writes one marked not signed off)")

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

    status = "signed off" if not reasons else "NOT SIGNED OFF, dry run"
    verdict = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("verdict")), "none")
    version = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("version")), "none")
    written = next((line.split(None, 1)[1] for line in summary or [] if line.startswith("written")), "none")
    lines = [f"design     {args.design}",
             f"status     {status}",
             f"commit     {commit}",
             f"tree       {tree}",
             f"signoff    {verdict}, {version}, {args.signoff_report}",
             f"written    {written}"]
    lines += [f"reason     {reason}" for reason in reasons]
    lines += ["", "sha256                                                            file"]
    lines += [f"{digest}  {name}" for digest, name in digests]
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "SHA256SUMS"), "w") as handle:
        handle.write("".join(f"{digest}  {name}\n" for digest, name in digests))

    print("\n".join(lines[:6 + len(reasons)]))
    print(f"handoff: {len(digests)} files in {args.out}, {status}")


if __name__ == "__main__":
    main()
