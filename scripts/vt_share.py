#!/usr/bin/env python3
# =============================================================================
# vt_share.py: threshold flavour mix of a netlist
# =============================================================================
"""Count the cells of a Verilog netlist by ASAP7 threshold flavour and hold
the SLVT share to its limit. Exit status 0 only if the netlist was read in
full and the share is within the limit."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
FLAVOUR_ORDER = ["LVT", "RVT", "SLVT", "SRAM"]
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")

# taps, fillers and decaps carry no logic, so they would only dilute the share
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0",
                "supply1", "assign", "parameter", "localparam", "defparam"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$",
                      re.S)


class CheckError(Exception):
    """A netlist that cannot be read or understood."""


# =============================================================================
# Reader
# =============================================================================

# escaped names may hold '/' and ';', so they are taken whole before comments
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|/\*|;|[^\\;/]+|/", re.S)


def split_statements(text):
    statements = []
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//"):
            continue
        if token.startswith("/*"):
            if not token.endswith("*/") or len(token) < 4:
                raise CheckError("unterminated block comment")
            current.append(" ")
        elif token == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(token)
    rest = "".join(current).strip()
    if rest:
        statements.append(rest)
    return statements


def read_netlist(path):
    """Return {module: {master: count}} and the modules in file order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    modules = {}
    order = []
    current = None
    for statement in split_statements(text):
        # endmodule carries no semicolon, so it heads the next statement
        while re.match(r"endmodule\b", statement):
            if current is None:
                raise CheckError("endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue

        words = statement.split()
        if words[0] == "module":
            if current is not None:
                raise CheckError(f"module {words[1]} inside module {current}")
            current = re.match(r"module\s+(" + IDENTIFIER + ")", statement).group(1)
            modules[current] = {}
            order.append(current)
            continue
        if current is None:
            raise CheckError(f"statement outside a module: {statement[:80]}")
        if words[0] in DECLARATIONS:
            continue

        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"unparsed statement in {current}: {statement[:80]}")
        master = match.group(1)
        modules[current][master] = modules[current].get(master, 0) + 1

    if current is not None:
        raise CheckError(f"module {current} has no endmodule")
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules, order


# =============================================================================
# Counting
# =============================================================================

def flatten(modules, top, multiplier, totals, stack=()):
    if top in stack:
        raise CheckError(f"module {top} instantiates itself")
    for master, count in modules[top].items():
        if master in modules:
            flatten(modules, master, multiplier * count, totals, stack + (top,))
        else:
            totals[master] = totals.get(master, 0) + multiplier * count


def classify(totals, macros):
    flavours = dict.fromkeys(FLAVOUR_ORDER, 0)
    excluded = {}
    unknown = []
    for master, count in sorted(totals.items()):
        match = CELL_NAME.match(master)
        if master in macros:
            excluded[master] = count
        elif match and master.startswith(PHYSICAL_PREFIXES):
            excluded[master] = count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        else:
            unknown.append(master)
    if unknown:
        raise CheckError("cells of no known flavour: " + ", ".join(unknown[:10]))
    return flavours, excluded


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--macro", action="append", default=[],
                        help="master left out of the count (repeatable)")
    parser.add_argument("--max-percent", type=float, required=True,
                        help="largest allowed SLVT share of the cells")
    args = parser.parse_args()

    try:
        modules, order = read_netlist(args.netlist)
        if args.top:
            if args.top not in modules:
                raise CheckError(f"top module {args.top} not in the netlist")
            top = args.top
        else:
            used = {master for cells in modules.values() for master in cells}
            tops = [name for name in order if name not in used]
            if len(tops) != 1:
                raise CheckError(f"{len(tops)} top modules ({', '.join(tops)}), give --top")
            top = tops[0]

        totals = {}
        flatten(modules, top, 1, totals)
        flavours, excluded = classify(totals, set(args.macro))
        cells = sum(flavours.values())
        if cells == 0:
            raise CheckError("no standard cells counted")
    except CheckError as error:
        print(f"vt_share: FAIL, cannot count: {error}")
        return 2

    print(f"vt_share: {args.netlist} (top {top})")
    print(f"  {'Flavour':<8} {'Cells':>8} {'Share':>7}")
    for flavour in FLAVOUR_ORDER:
        print(f"  {flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:>6.1f}%")
    print(f"  {'total':<8} {cells:>8}")
    for master, count in excluded.items():
        print(f"  not counted: {count} x {master}")

    share = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.2f}% of {cells} cells, limit {args.max_percent:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
