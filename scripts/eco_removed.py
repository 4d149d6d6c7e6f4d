#!/usr/bin/env python3
# =============================================================================
# eco_removed.py: record of the fill that an ECO removed
# =============================================================================

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def start_cells(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"eco_removed: {path} has no components")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="start cell and added cell, one pair a line")
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = start_cells(args.start)
    removed = []
    with open(args.removed) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"eco_removed: {args.removed} line {number}: unreadable '{line.rstrip()}'")
            name, added = words
            if name not in cells:
                sys.exit(f"eco_removed: {name} is not in {args.start}")
            if not FILL.match(cells[name]):
                sys.exit(f"eco_removed: {name} is a {cells[name]}, not fill")
            removed.append((name, added))
    if not removed:
        sys.exit(f"eco_removed: {args.removed} lists no removed cell")

    lines = [
        "# Fill cells of release 2.1's final layout that functional ECO 2 removed,",
        "# each because the added cell named beside it was placed over it. Written by",
        "# scripts/eco_removed.py (make GRADE=lpeco2 eco2_removed) from the ECO's list.",
        "# fill_cell added_cell",
    ]
    for name, added in sorted(removed):
        lines.append(f"{name} {added.replace(chr(92), '')}")
    lines.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"eco_removed: {len(removed)} removed fill cells listed in {args.out}")


if __name__ == "__main__":
    main()
