#!/usr/bin/env python3
# =============================================================================
# equiv_netlist.py: layout netlist copy for the equivalence job
# =============================================================================

import argparse
import collections
import fnmatch
import gzip
import re
import sys

# =============================================================================
# Lexing
# =============================================================================

TOKEN = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|;|[^\\/;]+|/', re.S)
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg',
            'assign', 'supply0', 'supply1', 'tri', 'parameter', 'localparam'}

INSTANCE = re.compile(r'\s*(' + IDENTIFIER + r')\s+(?:#\s*\(.*?\)\s*)?(' + IDENTIFIER
                      + r')\s*\((.*)\)\s*$', re.S)
MODULE = re.compile(r'(\s*(?:endmodule\b)?\s*)module\s+(' + IDENTIFIER + r')\s*(?:\((.*)\))?\s*$', re.S)
DECLARATION = re.compile(r'(\s*)(output|wire)\s+((?:wire\s+|reg\s+)?)(\[[^\]]*\]\s*)?(.*)$', re.S)
CONNECTED_PIN = re.compile(r'\.\s*' + IDENTIFIER + r'\s*\(\s*[^)\s]')


# statements with their ';' and comments
def statements(text):
    pieces = []
    current = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        current.append(token)
        if token == ';':
            pieces.append(''.join(current))
            current = []
    pieces.append(''.join(current))
    return pieces


# a statement without comments and ';'
def code_of(statement):
    kept = [token for token in TOKEN.findall(statement)
            if not token.startswith('//') and not token.startswith('/*')]
    code = ''.join(kept)
    return code[:-1] if code.endswith(';') else code


def split_names(text):
    return [name.strip() for name in text.split(',') if name.strip()]


def has_connection(pins):
    if CONNECTED_PIN.search(pins):
        return True
    return bool(pins.strip()) and '.' not in pins


# =============================================================================
# Liberty cells
# =============================================================================

def liberty_cells(paths):
    cells = set()
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            cells.update(pattern.findall(handle.read()))
    return cells


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('-o', '--output', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--transparent-latch', action='append', default=[])
    parser.add_argument('--tie-low', action='append', default=[], metavar='INSTANCE/PIN')
    args = parser.parse_args()
    ties = {}
    for entry in args.tie_low:
        instance_name, _, pin = entry.rpartition('/')
        if not instance_name or not pin:
            sys.exit(f'equiv_netlist: --tie-low {entry} is not INSTANCE/PIN')
        ties.setdefault(instance_name, set()).add(pin)
    ties_found = set()

    known = liberty_cells(args.lib)
    if not known:
        sys.exit('equiv_netlist: no cells read from the Liberty files')

    with open(args.netlist) as handle:
        pieces = statements(handle.read())

    codes = [code_of(piece) for piece in pieces]
    defined = {match.group(2) for match in map(MODULE.match, codes) if match}
    if args.top not in defined:
        sys.exit(f'equiv_netlist: no module {args.top} in {args.netlist}')
    known |= defined

    # top module's own wire declarations
    module = None
    top_wires = set()
    for code in codes:
        header = MODULE.match(code)
        if header:
            module = header.group(2)
            continue
        declaration = DECLARATION.match(code)
        if module == args.top and declaration and declaration.group(2) == 'wire':
            top_wires.update(split_names(declaration.group(5)))

    output = []
    removed = collections.Counter()
    unknown = collections.Counter()
    ports_found = set()
    latches_found = set()
    module = None

    for piece, code in zip(pieces, codes):
        header = MODULE.match(code)
        if header:
            module = header.group(2)
            if module == args.top and args.remove_port:
                ports = header.group(3)
                if ports is None or re.search(r'\b(input|output|inout)\b', ports):
                    sys.exit('equiv_netlist: the top module needs a plain port list')
                names = split_names(ports)
                kept = [name for name in names if name not in args.remove_port]
                ports_found.update(set(names) - set(kept))
                comments = [token for token in TOKEN.findall(piece)
                            if token.startswith('//') or token.startswith('/*')]
                piece = (''.join(comment + '\n' for comment in comments)
                         + header.group(1) + f'module {module} ('
                         + ',\n    '.join(kept) + ');')
            output.append(piece)
            continue

        # scan outputs become internal nets
        declaration = DECLARATION.match(code)
        if declaration and declaration.group(2) == 'output' and module == args.top:
            indent, _, kind, width, names = declaration.groups()
            names = split_names(names)
            moved = [name for name in names if name in args.remove_port]
            if moved:
                width = (width or '').strip()
                width = width + ' ' if width else ''
                kept = [name for name in names if name not in args.remove_port]
                text = ''
                if kept:
                    text += f'{indent}output {kind}{width}{", ".join(kept)};'
                for name in moved:
                    if name not in top_wires:
                        text += f'{indent}wire {width}{name};'
                output.append(text)
                continue
            output.append(piece)
            continue

        # The scan_en tree's latches take the held enable on every low clock
        # phase, so from the first one on each equals its D. The job starts
        # from any state, so each is given as a buffer from D to Q.
        instance = INSTANCE.match(code)
        if instance and any(fnmatch.fnmatchcase(instance.group(2), pattern)
                            for pattern in args.transparent_latch):
            pins = dict(re.findall(r'\.\s*(\w+)\s*\(\s*(' + IDENTIFIER + r')\s*\)', instance.group(3)))
            if set(pins) != {'CLK', 'D', 'Q'} or not instance.group(1).startswith('DLL'):
                sys.exit(f'equiv_netlist: {instance.group(2)} is not a latch with CLK, D and Q')
            output.append(f'\n BUFx4_ASAP7_75t_R {instance.group(2)} (.A({pins["D"]}), .Y({pins["Q"]}));')
            latches_found.add(instance.group(2))
            continue

        # pins held low for a comparison that leaves a change out
        if instance and instance.group(2) in ties:
            for pin in ties[instance.group(2)]:
                tied, count = re.subn(r'(\.\s*' + pin + r'\s*\(\s*)' + IDENTIFIER + r'(\s*\))',
                                      lambda match: match.group(1) + "1'b0" + match.group(2), piece)
                if count != 1:
                    sys.exit(f'equiv_netlist: {instance.group(2)} has no connected pin {pin}')
                piece = tied
                ties_found.add(f'{instance.group(2)}/{pin}')

        # physical-only cells
        if instance and instance.group(1) not in KEYWORDS:
            master = instance.group(1)
            if master not in known:
                if has_connection(instance.group(3)):
                    unknown[master] += 1
                else:
                    removed[master] += 1
                    continue
        output.append(piece)

    # -------------------------------------------------------------------------
    # Outcome
    # -------------------------------------------------------------------------
    status = 0
    for master, count in sorted(unknown.items()):
        print(f'equiv_netlist: ERROR {count} connected instances of {master}, '
              'which no Liberty file defines', file=sys.stderr)
        status = 1
    for port in args.remove_port:
        if port not in ports_found:
            print(f'equiv_netlist: ERROR no port {port} on {args.top}', file=sys.stderr)
            status = 1
    for entry in args.tie_low:
        if entry not in ties_found:
            print(f'equiv_netlist: ERROR no instance pin {entry} to tie low', file=sys.stderr)
            status = 1
    for pattern in args.transparent_latch:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in latches_found):
            print(f'equiv_netlist: ERROR no latch matches {pattern}', file=sys.stderr)
            status = 1
    if status:
        sys.exit(status)

    with open(args.output, 'w') as handle:
        handle.write(''.join(output))
    for master, count in sorted(removed.items()):
        print(f'equiv_netlist: removed {count:6d} {master} (no pins connected)')
    for port in args.remove_port:
        print(f'equiv_netlist: port {port} made internal')
    for name in sorted(latches_found):
        print(f'equiv_netlist: latch {name} taken as transparent')
    for entry in sorted(ties_found):
        print(f'equiv_netlist: pin {entry} tied low')


if __name__ == '__main__':
    main()
