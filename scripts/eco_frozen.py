#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py: frozen table of an ECO from its removed fill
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
        sys.exit(f"eco_frozen: {path} has no components")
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
                sys.exit(f"eco_frozen: {args.removed} line {number}: unreadable '{line.rstrip()}'")
            name, added = words
            if name not in cells:
                sys.exit(f"eco_frozen: {name} is not in {args.start}")
            if not FILL.match(cells[name]):
                sys.exit(f"eco_frozen: {name} is a {cells[name]}, not fill")
            removed.append((name, added))
    if not removed:
        sys.exit(f"eco_frozen: {args.removed} lists no removed cell")

    lines = [
        "# " + "=" * 77,
        "# skipper_dcp_lp_eco2.frozen.toml: frozen table of functional ECO 2",
        "# " + "=" * 77,
        "",
        "# Written by scripts/eco_frozen.py (make GRADE=lpeco2 eco2_frozen) from the",
        "# fill cells that the ECO removed, each under the added cell named beside it.",
        "",
        "[frozen]",
        f'start  = "{args.start}"',
        'keep   = ["placement", "pins", "pin_order", "outline"]',
        "except = [",
    ]
    for name, added in sorted(removed):
        lines.append(f'  "{name}",  # fill under {added.replace(chr(92), "")}')
    lines += [
        "]",
        'reason = "functional ECO 2 keeps the placement, pins, pin order and outline of release 2.1; '
        'it removes only fill under the cells that it adds"',
        "",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"eco_frozen: {len(removed)} removed fill cells written to {args.out}")


if __name__ == "__main__":
    main()
