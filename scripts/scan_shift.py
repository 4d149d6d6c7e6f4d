#!/usr/bin/env python3
# =============================================================================
# scan_shift.py: chain trace and shift testbench of a netlist
# =============================================================================
"""Trace the scan chains of a flat netlist against the stitching record and
write a testbench that shifts patterns through every chain."""

import argparse
import glob
import os
import random
import re
import sys

CHAIN_COUNT = 8
MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")
FIRST_STAGE = re.compile(r"_sync\.stage1_reg")

# Spare flops wait for a metal-only fix with clock, scan input and scan
# enable tied, so they stand on no chain and scan_en does not reach them.
SPARE_PREFIX = "spare_"
CLOCK_TO_OUTPUT_NS = 0.05
FAULTS = ("open", "swap", "lockup")


class CheckError(Exception):
    """An input that cannot be read or understood."""


class ChainError(Exception):
    """A chain that cannot be followed from scan_out to scan_in."""


def family(master):
    """Cell name without drive strength and flavour (SDFH, DLL, BUF, ...)."""
    match = re.match(r"([A-Z]+[0-9]*?)(?=x\d|xp|$)", FLAVOUR.sub("", master))
    if not match:
        return master
    name = match.group(1)
    if name.startswith("HB"):
        return "BUF"
    # repair may size a data inverter up to the kit's clock inverter
    if name == "CKINVDC":
        return "INV"
    return name


def model_name(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*")):
            continue
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def parse(self):
        stream = tokens(self.text)
        for token in stream:
            if token == "module":
                self.name = next(stream)
                break
        else:
            raise CheckError("netlist has no module")
        for token in stream:
            if token == ";":
                break
        for token in stream:
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token, stream)
            elif token == "assign":
                left = self.net(stream, next(stream))
                if next(stream) != "=":
                    raise CheckError(f"assign to {left} is not understood")
                right = self.net(stream, next(stream))
                self.aliases[left] = right
                if next(stream) != ";":
                    raise CheckError(f"assign to {left} is not understood")
            else:
                self.instance(token, stream)
        raise CheckError("netlist module has no end")

    def declaration(self, kind, stream):
        width = None
        names = []
        for token in stream:
            if token == ";":
                break
            if token == "[":
                high = int(next(stream))
                next(stream)
                low = int(next(stream))
                next(stream)
                width = (high, low)
            elif token != ",":
                names.append(token)
        if kind != "wire":
            for name in names:
                self.ports[name] = (kind, width)

    def net(self, stream, token):
        if token == "{":
            raise CheckError("concatenations in connections are not understood")
        if re.match(r"\d+'", token):
            return "constant:" + token
        return token

    def selected(self, stream, token):
        """A net with its bit select, and the token after it."""
        net = self.net(stream, token)
        token = next(stream)
        if token == "[":
            net += "[" + next(stream) + "]"
            next(stream)
            token = next(stream)
        return net, token

    def instance(self, master, stream):
        name = next(stream)
        if next(stream) != "(":
            raise CheckError(f"instance {name} of {master} is not understood")
        pins = {}
        token = next(stream)
        while token != ")":
            if token == ",":
                token = next(stream)
                continue
            if token != ".":
                raise CheckError(f"instance {name}: positional connections are not understood")
            pin = next(stream)
            if next(stream) != "(":
                raise CheckError(f"instance {name} pin {pin} is not understood")
            token = next(stream)
            if token == "{":
                # a bus as a concatenation, most significant bit first
                bits = []
                token = next(stream)
                while token != "}":
                    if token != ",":
                        net, token = self.selected(stream, token)
                        bits.append(net)
                        continue
                    token = next(stream)
                for position, net in enumerate(bits):
                    pins[f"{pin}.{len(bits) - 1 - position}"] = net
                token = next(stream)
            elif token != ")":
                net, token = self.selected(stream, token)
                pins[pin] = net
            if token != ")":
                raise CheckError(f"instance {name} pin {pin} is not understood")
            token = next(stream)
        if next(stream) != ";":
            raise CheckError(f"instance {name} has no end")
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def read_outputs(model_files, extra_models):
    """Output pins of every cell model, from the model sources."""
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.M | re.S):
            names = set()
            for declared in re.findall(r"\boutput\b([^;]*);", body):
                declared = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declared)
                names.update(name for name in re.split(r"[\s,]+", declared) if name)
            for declared in re.findall(r"\boutput\s+(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", body):
                names.add(declared)
            outputs[module] = names
    for path in extra_models:
        with open(path) as handle:
            text = handle.read()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            outputs[module] = set(re.findall(r"\boutput\s+(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    return outputs


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            model = model_name(master)
            if model not in outputs:
                unknown.add(master)
                continue
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin.split(".")[0] in outputs[model]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if unknown:
            raise CheckError(f"no model for {sorted(unknown)[:5]}")
        self.clock_cache = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def clock_source(self, net):
        """Clock port and parity of inversions behind a clock net."""
        start = net
        parity = 0
        path = []
        for _ in range(64):
            if net in self.clock_cache:
                port, rest = self.clock_cache[net]
                parity ^= rest
                break
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                port = net
                break
            if net not in self.driver:
                raise CheckError(f"clock net {net} has no driver")
            instance, _ = self.driver[net]
            kind = family(self.master(instance))
            path.append((net, parity))
            if kind == "ICG":
                net = self.pin_net(instance, "CLK")
            elif kind == "BUF":
                net = self.pin_net(instance, "A")
            elif kind == "INV":
                parity ^= 1
                net = self.pin_net(instance, "A")
            else:
                raise CheckError(f"clock net {net} is driven by {self.master(instance)}")
        else:
            raise CheckError(f"clock net {start} is too deep")
        for seen, parity_here in path:
            self.clock_cache[seen] = (port, parity ^ parity_here)
        return port, parity

    def forward_tree(self, port):
        """Nets reached from a port through buffers, inverters and latches,
        with the parity of inversions and depth of each."""
        tree = {port: (0, 0)}
        frontier = [port]
        while frontier:
            following = []
            for net in frontier:
                parity, depth = tree[net]
                for instance, pin in self.loads.get(net, []):
                    kind = family(self.master(instance))
                    if kind in ("BUF", "INV") and pin == "A":
                        output = self.pin_net(instance, "Y")
                    elif kind == "DLL" and pin == "D":
                        output = self.pin_net(instance, "Q")
                    else:
                        continue
                    if output is not None and output not in tree:
                        tree[output] = (parity ^ (kind == "INV"), depth + 1)
                        following.append(output)
            frontier = following
        return tree


# =============================================================================
# Chains
# =============================================================================

class Element:
    def __init__(self, instance, kind, clock, inversions):
        self.instance = instance
        self.kind = kind
        self.clock = clock
        self.inversions = inversions


def storage_kind(design, instance):
    """flop_rise, flop_fall, latch_low, latch_high or None, with its clock."""
    kind = family(design.master(instance))
    if kind in ("SDFH", "SDFL", "DLL", "DHL"):
        port, parity = design.clock_source(design.pin_net(instance, "CLK"))
        high = kind in ("SDFH", "DHL")
        if parity:
            high = not high
        if kind.startswith("SDF"):
            return ("flop_rise" if high else "flop_fall"), port
        return ("latch_high" if high else "latch_low"), port
    return None, None


def trace_chain(design, index, test_mode_tree):
    """Storage elements and the output gate from scan_in to scan_out."""
    start = design.netlist.resolve(f"scan_in[{index}]")
    net = design.netlist.resolve(f"scan_out[{index}]")
    elements = []
    inversions = 0
    visited = set()
    instance = f"port scan_out[{index}]"
    while net != start:
        if net.startswith("constant:"):
            raise ChainError(f"chain {index}: scan input of {instance} is tied to {net.split(':')[1]}")
        if net not in design.driver:
            raise ChainError(f"chain {index}: net {net} has no driver")
        instance, _ = design.driver[net]
        if instance in visited:
            raise ChainError(f"chain {index}: loop at {instance}")
        visited.add(instance)
        kind = family(design.master(instance))
        if kind == "BUF":
            net = design.pin_net(instance, "A")
        elif kind == "INV":
            inversions += 1
            net = design.pin_net(instance, "A")
        elif kind == "AND2" and not elements:
            inputs = [design.pin_net(instance, pin) for pin in ("A", "B")]
            gated = [net for net in inputs if test_mode_tree.get(net, (1,))[0] == 0]
            chained = [net for net in inputs if net not in test_mode_tree]
            if len(gated) != 1 or len(chained) != 1:
                raise ChainError(f"chain {index}: {instance} is not gated by test_mode")
            elements.append(Element(instance, "gate_and", "test_mode", inversions))
            inversions = 0
            net = chained[0]
        else:
            storage, clock = storage_kind(design, instance)
            if storage is None:
                raise ChainError(f"chain {index}: passes through {instance} ({design.master(instance)})")
            elements.append(Element(instance, storage, clock, inversions))
            inversions = 0
            net = design.pin_net(instance, "SI" if storage.startswith("flop") else "D")
        if net is None:
            raise ChainError(f"chain {index}: {instance} has an open scan input")
    elements.reverse()
    # inversions were counted after each element; move them ahead of it
    shifted = [inversions] + [element.inversions for element in elements]
    for element, count in zip(elements, shifted):
        element.inversions = count
    elements.append(Element(f"scan_out[{index}]", "port", None, shifted[-1]))
    return elements


def read_record(path):
    chains = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                words = line.split()
                if len(words) != 4:
                    raise CheckError(f"{path}:{number}: not understood")
                chain, name, kind, clock = words
                chains.setdefault(int(chain), []).append(
                    Element(re.sub(r"\\(.)", r"\1", name), kind, clock, 0))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} records chains {sorted(chains)}")
    return [chains[index] for index in range(CHAIN_COUNT)]


class Findings:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)
        print(f"scan_shift: ERROR {text}")


def check_rules(design, traced, findings):
    """Order, lockup, synchronizer and balance rules on the traced chains."""
    for index, elements in enumerate(traced):
        if elements is None:
            continue
        storage = [element for element in elements if element.kind not in ("gate_and", "port")]
        flops = [element for element in storage if element.kind.startswith("flop")]
        if flops and flops[0].kind == "flop_fall" and not storage[0].kind.startswith("latch"):
            findings.error(f"chain {index}: falling-edge head {flops[0].instance} has no latch ahead")
        previous = None
        latch = None
        for element in storage:
            if element.kind.startswith("latch"):
                latch = element
                continue
            if previous is not None:
                if previous.clock != element.clock:
                    wanted = "latch_low" if previous.kind == "flop_rise" else "latch_high"
                    if latch is None or latch.kind != wanted or latch.clock != previous.clock:
                        findings.error(f"chain {index}: {previous.instance} ({previous.clock}) to "
                                       f"{element.instance} ({element.clock}) has no lockup latch")
                elif previous.kind == "flop_rise" and element.kind == "flop_fall":
                    findings.error(f"chain {index}: falling-edge {element.instance} follows "
                                   f"rising-edge {previous.instance}")
                if FIRST_STAGE.search(previous.instance):
                    partner = FIRST_STAGE.sub("_sync.stage2_reg", previous.instance, count=1)
                    if element.instance.split("$")[0] != partner.split("$")[0]:
                        findings.error(f"chain {index}: first stage {previous.instance} feeds "
                                       f"{element.instance}, not its second stage")
            previous = element
            latch = None
        if previous is not None and FIRST_STAGE.search(previous.instance):
            findings.error(f"chain {index}: ends on first stage {previous.instance}")
    lengths = [None if elements is None else sum(element.kind.startswith("flop") for element in elements)
               for elements in traced]
    known = [length for length in lengths if length is not None]
    if known and max(known) - min(known) > 1:
        findings.error(f"chain lengths {min(known)} to {max(known)} flops differ by more than one")
    on_chains = [element.instance for elements in traced if elements is not None for element in elements
                 if element.kind.startswith("flop")]
    scan_flops = [name for name, (master, _) in design.netlist.instances.items()
                  if family(master) in ("SDFH", "SDFL") and not name.startswith(SPARE_PREFIX)]
    if len(set(on_chains)) != len(on_chains):
        findings.error("a scan flop stands on two chains")
    missing = set(scan_flops) - set(on_chains)
    if missing:
        findings.error(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return lengths


def check_scan_enable(design, max_fanout, findings):
    tree = design.forward_tree(design.netlist.resolve("scan_en"))
    sinks = 0
    spares = 0
    for name, (master, _) in design.netlist.instances.items():
        if name.startswith(SPARE_PREFIX) and family(master) in ("SDFH", "SDFL"):
            spares += 1
            continue
        if family(master) in ("SDFH", "SDFL", "ICG"):
            sinks += 1
            net = design.pin_net(name, "SE")
            if net not in tree:
                findings.error(f"scan_en does not reach {name}/SE")
            elif tree[net][0]:
                findings.error(f"scan_en reaches {name}/SE inverted")
    if spares:
        print(f"scan_shift: {spares} spare flops ({SPARE_PREFIX}*) skipped, since they are on no chain "
              f"and their clock, scan input and scan enable are tied until a fix uses them")
    fanouts = {net: len(design.loads.get(net, [])) for net in tree}
    worst = max(fanouts, key=fanouts.get)
    depth = max(depth for _, depth in tree.values())
    print(f"scan_shift: scan_en tree {len(tree)} nets, {depth} levels, {sinks} enable pins, "
          f"largest fanout {fanouts[worst]} on {worst} (limit {max_fanout})")
    for net, fanout in sorted(fanouts.items()):
        if fanout > max_fanout:
            findings.error(f"scan_en net {net} drives {fanout} pins, over {max_fanout}")


def compare_record(traced, recorded, findings):
    for index, (found, wanted) in enumerate(zip(traced, recorded)):
        if found is None:
            continue
        found = [element for element in found if element.kind != "port"]
        names = [element.instance for element in found]
        expected = [element.instance for element in wanted]
        if names == expected:
            for element, record in zip(found, wanted):
                if element.kind != record.kind:
                    findings.error(f"chain {index}: {element.instance} is {element.kind}, "
                                   f"recorded as {record.kind}")
            continue
        position = next((number for number, (left, right) in enumerate(zip(names, expected))
                         if left != right), min(len(names), len(expected)))
        findings.error(f"chain {index} differs from the record at element {position}: "
                       f"{names[position] if position < len(names) else 'end'} in the netlist, "
                       f"{expected[position] if position < len(expected) else 'end'} recorded")


# =============================================================================
# Expected values
# =============================================================================

def delays(elements):
    """Cycles of delay from scan_in to each element, read in the low and the
    high clock phase, and the parity of inversions up to its output."""
    low = high = 0
    parity = 0
    result = []
    for element in elements:
        if element.kind == "flop_rise":
            low = high = low + 1
        elif element.kind == "flop_fall":
            low, high = high, high + 1
        elif element.kind == "latch_low":
            high = low + 1
        elif element.kind == "latch_high":
            low = high
        parity ^= element.inversions & 1
        if element.kind.startswith("flop"):
            parity ^= 1
        result.append((low, parity))
    return result


def expected_bit(stream, cycle, delay, parity):
    index = cycle - delay
    if index < 0:
        return "x"
    return str(stream[index] ^ parity)


# =============================================================================
# Faults
# =============================================================================

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def net_reference(net):
    """A net as a connection, where a bus bit keeps its select."""
    if net.startswith("constant:"):
        return net.split(":", 1)[1]
    return net if re.fullmatch(r"[A-Za-z_][\w$]*\[\d+\]", net) else verilog_name(net)


def rewire(text, instance, pin, net):
    pattern = re.compile(r"(^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"cannot find instance {instance} to rewire")
    body, count = re.subn(r"\." + pin + r"\(([^()]*)\)", "." + pin + "(" + net + ")", match.group(2))
    if count != 1:
        raise CheckError(f"cannot find pin {pin} of {instance}")
    return text[:match.start(2)] + body + text[match.end(2):]


def plant_fault(text, design, traced, kind):
    """A broken copy: one scan input left open, two flops exchanged, or the
    lockup latch taken out."""
    def connection(instance, pin):
        return net_reference(design.netlist.instances[instance][1][pin])

    if kind == "lockup":
        for elements in filter(None, traced):
            for number, element in enumerate(elements):
                if element.kind.startswith("latch") and number > 0 and \
                        elements[number - 1].kind.startswith("flop"):
                    following = elements[number + 1].instance
                    print(f"scan_shift: fault: {element.instance} bypassed into {following}/SI")
                    return rewire(text, following, "SI", connection(element.instance, "D"))
        raise CheckError("no lockup latch to take out")
    if traced[1] is None:
        raise CheckError("chain 1 cannot be traced to plant a fault in")
    elements = [element for element in traced[1] if element.kind.startswith("flop")]
    middle = len(elements) // 2
    first, second, third = elements[middle:middle + 3]
    if kind == "open":
        print(f"scan_shift: fault: {second.instance}/SI tied low")
        return rewire(text, second.instance, "SI", "1'b0")
    print(f"scan_shift: fault: {first.instance} and {second.instance} exchanged on chain 1")
    before = connection(first.instance, "SI")
    text = rewire(text, second.instance, "SI", before)
    text = rewire(text, first.instance, "SI", connection(second.instance, "QN"))
    return rewire(text, third.instance, "SI", connection(first.instance, "QN"))


# =============================================================================
# Testbench
# =============================================================================

def write_testbench(path, netlist, recorded, cycles, peeks, cell_pins):
    fixed = {"clk": "clk", "pclk": "pclk", "scan_in": "scan_in", "scan_out": "scan_out",
             "scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    lines = []
    add = lines.append
    add("// " + "=" * 77)
    add("// scan_shift_tb.sv: shift through every scan chain")
    add("// " + "=" * 77)
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add("  // pclk against clk, as the two clock trees may place it")
    add("  parameter int PCLK_OFFSET_PS = 0;")
    add("  parameter int ERROR_LIMIT    = 40;")
    add("")
    add(f"  localparam int CHAINS = {CHAIN_COUNT};")
    add(f"  localparam int CYCLES = {cycles};")
    add(f"  localparam int PEEKS  = {len(peeks)};")
    add("  localparam real CLK_DELAY  = PCLK_OFFSET_PS < 0 ? -PCLK_OFFSET_PS / 1000.0 : 0.0;")
    add("  localparam real PCLK_DELAY = PCLK_OFFSET_PS > 0 ?  PCLK_OFFSET_PS / 1000.0 : 0.0;")
    add("")
    add("  // " + "-" * 75)
    add("  // Clocks and ports")
    add("  // " + "-" * 75)
    add("")
    add("  logic tester_clock = 1'b0;")
    add("  logic clk          = 1'b0;")
    add("  logic pclk         = 1'b0;")
    add(f"  logic [{CHAIN_COUNT - 1}:0] scan_in = '0;")
    add(f"  wire  [{CHAIN_COUNT - 1}:0] scan_out;")
    add("")
    add("  always #5.0 tester_clock = ~tester_clock;")
    add("  always @(tester_clock) clk  <= #(CLK_DELAY)  tester_clock;")
    add("  always @(tester_clock) pclk <= #(PCLK_DELAY) tester_clock;")
    add("")
    connections = []
    for name, (direction, width) in netlist.ports.items():
        if name in fixed:
            connections.append(f"    .{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    add(f"  {netlist.name} dut (")
    add(",\n".join(connections))
    add("  );")
    add("")
    add("  initial $sdf_annotate(\"cells.sdf\", dut);")
    add("")
    add("  // " + "-" * 75)
    add("  // Scan cells in chain order")
    add("  // " + "-" * 75)
    add("")
    for index, elements in enumerate(recorded):
        cells = [element for element in elements if element.kind not in ("gate_and", "port")]
        add(f"  wire [0:{len(cells) - 1}] cells_{index} = {{")
        add(",\n".join(f"    dut.{verilog_name(element.instance)}.{cell_pins[element.kind]}"
                       for element in cells))
        add("  };")
        add(f"  string names_{index} [0:{len(cells) - 1}] = '{{")
        add(",\n".join(f"    \"{element.instance}\"" for element in cells))
        add("  };")
        add(f"  logic [0:{len(cells) - 1}] peek_{index} [0:PEEKS-1];")
        add("")
    add("  logic [CHAINS-1:0] stimulus [0:CYCLES-1];")
    add("  logic [CHAINS-1:0] expected [0:CYCLES-1];")
    add("  int peek_cycle [0:PEEKS-1];")
    add("  int errors;")
    add("  int compared;")
    add("  int cells_checked;")
    add("")
    add("  task automatic fail(input string text);")
    add("    errors++;")
    add("    if (errors <= ERROR_LIMIT) begin")
    add("      $error(\"%s\", text);")
    add("    end")
    add("    if (errors == ERROR_LIMIT) begin")
    add("      $fatal(1, \"SCAN SHIFT FAIL: %0d mismatches, run stopped\", errors);")
    add("    end")
    add("  endtask")
    add("")
    add("  task automatic check_cells(input int peek, input int cycle);")
    for index, elements in enumerate(recorded):
        count = len([element for element in elements if element.kind not in ("gate_and", "port")])
        add(f"    for (int position = 0; position < {count}; position++) begin")
        add(f"      if (peek_{index}[peek][position] !== 1'bx) begin")
        add("        cells_checked++;")
        add(f"        if (cells_{index}[position] !== peek_{index}[peek][position]) begin")
        add(f"          fail($sformatf(\"cycle %0d chain {index} cell %0d (%s) holds %b, expected %b\",")
        add(f"                         cycle, position, names_{index}[position], cells_{index}[position], "
            f"peek_{index}[peek][position]));")
        add("        end")
        add("      end")
        add("    end")
    add("  endtask")
    add("")
    add("  // " + "-" * 75)
    add("  // Shift")
    add("  // " + "-" * 75)
    add("")
    add("  // scan_in changes 1 ns after the rising edge, and scan_out and the")
    add("  // cells are read 1 ns before the next one, with every clock low")
    add("  initial begin")
    add("    $readmemb(\"stimulus.mem\", stimulus);")
    add("    $readmemb(\"expected.mem\", expected);")
    add("    $readmemh(\"peek_cycles.mem\", peek_cycle);")
    for index in range(CHAIN_COUNT):
        add(f"    $readmemb(\"peek_{index}.mem\", peek_{index});")
    add("    errors = 0;")
    add("    compared = 0;")
    add("    cells_checked = 0;")
    add("    #6.0;")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    add("      scan_in = stimulus[cycle];")
    add("      #8.0;")
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (expected[cycle][chain] !== 1'bx) begin")
    add("          compared++;")
    add("          if (scan_out[chain] !== expected[cycle][chain]) begin")
    add("            fail($sformatf(\"cycle %0d scan_out[%0d] is %b, expected %b\",")
    add("                           cycle, chain, scan_out[chain], expected[cycle][chain]));")
    add("          end")
    add("        end")
    add("      end")
    add("      for (int peek = 0; peek < PEEKS; peek++) begin")
    add("        if (peek_cycle[peek] == cycle) begin")
    add("          check_cells(peek, cycle);")
    add("        end")
    add("      end")
    add("      #2.0;")
    add("    end")
    add("    if (errors == 0 && compared > 0 && cells_checked > 0) begin")
    add("      $display(\"SCAN SHIFT PASS: %0d cycles, %0d scan_out bits and %0d cell states compared, "
        "pclk offset %0d ps\",")
    add("               CYCLES, compared, cells_checked, PCLK_OFFSET_PS);")
    add("    end else begin")
    add("      $error(\"SCAN SHIFT FAIL: %0d mismatches, %0d scan_out bits and %0d cell states compared\",")
    add("             errors, compared, cells_checked);")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_sdf(path, masters):
    """Clock-to-output delays on the sequential cells, so that no register
    samples a neighbour that was clocked in the same time step."""
    arcs = {"SDFH": [("(posedge CLK)", "QN")], "SDFL": [("(negedge CLK)", "QN")],
            "DLL": [("D", "Q"), ("(negedge CLK)", "Q")], "DHL": [("D", "Q"), ("(posedge CLK)", "Q")],
            "DFFASRHQN": [("(posedge CLK)", "QN")]}
    delay = f"({CLOCK_TO_OUTPUT_NS}) ({CLOCK_TO_OUTPUT_NS})"
    lines = ["(DELAYFILE", " (SDFVERSION \"3.0\")", " (DESIGN \"scan_shift\")", " (TIMESCALE 1ns)"]
    for master in sorted(masters):
        for source, sink in arcs.get(family(master), []):
            lines.append(f" (CELL (CELLTYPE \"{master}\") (INSTANCE *)")
            lines.append(f"  (DELAY (ABSOLUTE (IOPATH {source} {sink} {delay}))))")
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitching record")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--sdc", required=True, help="constraints that set the scan_en fanout limit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS)
    arguments = parser.parse_args()

    findings = Findings()
    try:
        model_files = []
        for group in MODEL_GROUPS:
            found = sorted(glob.glob(os.path.join(arguments.models, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
            if len(found) != 1:
                raise CheckError(f"{len(found)} models of group {group} in {arguments.models}")
            model_files += found
        filler_models = os.path.join(arguments.models, "empty.v")
        outputs = read_outputs(model_files + [filler_models], arguments.macro_model)
        with open(arguments.sdc) as handle:
            limit = re.search(r"^\s*set_max_fanout\s+(\d+)", handle.read(), re.M)
        if not limit:
            raise CheckError(f"{arguments.sdc} sets no max fanout")

        netlist = Netlist(arguments.netlist)
        design = Design(netlist, outputs)
        for port in ("scan_en", "test_mode", "clk", "pclk") + \
                tuple(f"scan_{side}[{index}]" for side in ("in", "out") for index in range(CHAIN_COUNT)):
            if port.split("[")[0] not in netlist.ports:
                raise CheckError(f"netlist has no port {port}")
        test_mode_tree = design.forward_tree(netlist.resolve("test_mode"))

        traced = []
        for index in range(CHAIN_COUNT):
            try:
                traced.append(trace_chain(design, index, test_mode_tree))
            except ChainError as error:
                findings.error(str(error))
                traced.append(None)
        recorded = read_record(arguments.chains)
        lengths = check_rules(design, traced, findings)
        compare_record(traced, recorded, findings)
        check_scan_enable(design, int(limit.group(1)), findings)
        for index, elements in enumerate(traced):
            if elements is None:
                continue
            latches = sum(element.kind.startswith("latch") for element in elements)
            clocks = []
            for element in elements:
                if element.kind.startswith("flop") and (not clocks or clocks[-1] != element.clock):
                    clocks.append(element.clock)
            print(f"scan_shift: chain {index}: {lengths[index]} flops, {latches} latches, "
                  f"clocks {' then '.join(clocks)}")

        # expected values from the record, parities from the traced path
        for index, wanted in enumerate(recorded):
            wanted.append(Element(f"scan_out[{index}]", "port", None, 0))
        for found, wanted in zip(traced, recorded):
            by_name = {element.instance: element for element in found or []}
            for element in wanted:
                if element.instance in by_name:
                    element.inversions = by_name[element.instance].inversions
        timing = [delays(elements) for elements in recorded]
        depth = max(chain[-1][0] for chain in timing)
        load = depth + 1
        cycles = 2 * load
        peeks = [load - 1, load, load + 1, cycles - 1]
        generator = random.Random(arguments.seed)
        streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]

        os.makedirs(arguments.out, exist_ok=True)
        out = arguments.out
        with open(os.path.join(out, "stimulus.mem"), "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[index][cycle]) for index in reversed(range(CHAIN_COUNT))) + "\n")
        with open(os.path.join(out, "expected.mem"), "w") as handle:
            for cycle in range(cycles):
                bits = [expected_bit(streams[index], cycle, *timing[index][-1])
                        for index in reversed(range(CHAIN_COUNT))]
                handle.write("".join(bits) + "\n")
        with open(os.path.join(out, "peek_cycles.mem"), "w") as handle:
            handle.write("\n".join(f"{cycle:x}" for cycle in peeks) + "\n")
        for index, elements in enumerate(recorded):
            cells = [number for number, element in enumerate(elements)
                     if element.kind not in ("gate_and", "port")]
            with open(os.path.join(out, f"peek_{index}.mem"), "w") as handle:
                for cycle in peeks:
                    handle.write("".join(expected_bit(streams[index], cycle, *timing[index][number])
                                         for number in cells) + "\n")

        text = netlist.text
        if arguments.fault:
            text = plant_fault(text, design, traced, arguments.fault)
        text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:L|SL)(\s)", r"\1_ASAP7_75t_R\2", text, flags=re.M)
        with open(os.path.join(out, "netlist.v"), "w") as handle:
            handle.write(text)
        masters = {model_name(master) for master, _ in netlist.instances.values()}
        write_sdf(os.path.join(out, "cells.sdf"), masters)
        cell_pins = {"flop_rise": "QN", "flop_fall": "QN", "latch_low": "Q", "latch_high": "Q"}
        write_testbench(os.path.join(out, "scan_shift_tb.sv"), netlist, recorded, cycles, peeks, cell_pins)
        with open(os.path.join(out, "files.f"), "w") as handle:
            for path in model_files + [filler_models] + arguments.macro_model:
                handle.write(os.path.abspath(path) + "\n")
            handle.write("netlist.v\nscan_shift_tb.sv\n")
        print(f"scan_shift: testbench of {cycles} cycles in {out}, "
              f"shift depth {depth}, peeks at cycles {', '.join(map(str, peeks))}")
    except CheckError as error:
        print(f"scan_shift: cannot check: {error}", file=sys.stderr)
        return 2
    except StopIteration:
        print("scan_shift: cannot check: netlist ends early", file=sys.stderr)
        return 2
    if findings.errors:
        print(f"scan_shift: {len(findings.errors)} static check(s) failed")
        return 1
    print("scan_shift: chains trace as recorded, static checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
