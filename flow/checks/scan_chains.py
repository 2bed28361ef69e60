#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import sys
from collections import defaultdict

EXCLUDED = ["u_shift_clock_gen/*"]
TOP_CHAINS = 16
BANK_SEGMENTS = 4
BALANCE_LIMIT = 1.05
SYNC_FIRST_STAGE = "*sync*stage1*"
GROUPS = 5
TOP_GROUP = 4

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("p", other)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value[1:] if value[0].lower() in "bhdo" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = list("".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits))
    elif base == "o":
        bits = list("".join(f"{int(d, 8):03b}" if d not in "xXzZ" else d * 3 for d in digits))
    else:
        bits = list(f"{int(digits):b}")
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' at token {self.position}")
        return text

    def identifier(self):
        kind, text = self.take()
        if kind != "id":
            raise NetlistError(f"{self.path}: expected a name, found '{text}' at token {self.position}")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "num":
            raise NetlistError(f"{self.path}: expected a number, found '{text}' at token {self.position}")
        return int(text)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def expression(self, module):
        kind, text = self.peek()
        if text == ")":
            return []
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "num":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.expect("module")
            module = Module(self.identifier())
            if self.peek()[1] == "(":
                self.take()
                while self.peek()[1] != ")":
                    self.take()
                self.take()
            self.expect(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            kind, text = self.peek()
            if text is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                return
            if text in ("input", "output", "inout", "wire"):
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                width = self.range()
                while True:
                    name = self.identifier()
                    if width:
                        module.ranges[name] = width
                    if text != "wire":
                        msb, lsb = width if width else (None, None)
                        if width:
                            step = -1 if msb >= lsb else 1
                            bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                        else:
                            bits = [name]
                        module.ports[name] = (text, bits)
                        module.port_order.append(name)
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.expect(";")
            elif text == "assign":
                self.take()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                master = self.identifier()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {master} are not supported")
                name = self.identifier()
                self.expect("(")
                pins = []
                while self.peek()[1] != ")":
                    self.expect(".")
                    pin = self.identifier()
                    self.expect("(")
                    bits = self.expression(module)
                    self.expect(")")
                    pins.append((pin, bits))
                    if self.peek()[1] == ",":
                        self.take()
                self.take()
                self.expect(";")
                if name in module.instances:
                    raise NetlistError(f"{self.path}: instance {name} appears twice")
                module.instances[name] = (master, pins)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def kind_of(master, blocks):
    if master in blocks:
        return "block"
    if master.startswith("SDF"):
        return "scan"
    if master.startswith("DFF") or master.startswith("ASYNC_DFF"):
        return "flop"
    if master.startswith("DHL") or master.startswith("DLL"):
        return "latch"
    if master.startswith("BUF") or master.startswith("HB"):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("ICG"):
        return "clock_gate"
    return "other"


class Level:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.pins = {}
        self.masters = {}
        self.driver = {}
        self.assigned = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        for name, (master, connections) in module.instances.items():
            self.masters[name] = master
            pins = {}
            if master in blocks:
                block = blocks[master]
                pin_directions = {}
                for port, (direction, bits) in block.ports.items():
                    for bit in bits:
                        pin_directions[bit] = direction.upper()
                port_bits = {port: bits for port, (direction, bits) in block.ports.items()}
            elif master in directions:
                pin_directions = directions[master]
                port_bits = {}
            else:
                raise NetlistError(f"no LEF or module for {master} (instance {name})")
            for pin, bits in connections:
                if pin in port_bits:
                    names = port_bits[pin]
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}: pin {pin} has {len(names)} bits, {len(bits)} connected")
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{i}]" for i in reversed(range(len(bits)))]
                for pin_bit, net in zip(names, bits):
                    pins[pin_bit] = net
                    direction = pin_directions.get(pin_bit, pin_directions.get(pin))
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin_bit}")
                        self.driver[net] = ("pin", name, pin_bit)
            self.pins[name] = pins
        for left, right in module.assigns:
            self.assigned[left] = right

    def kind(self, instance):
        return kind_of(self.masters[instance], self.blocks)

    def back(self, net, through_clock_gates=False):
        # the cell output or port behind a net's buffers and inverters
        parity = 0
        buffers = 0
        gates = 0
        seen = set()
        while True:
            if net in seen:
                return {"kind": "loop", "net": net, "parity": parity, "buffers": buffers}
            seen.add(net)
            if net.startswith("1'b"):
                return {"kind": "constant", "net": net, "parity": parity, "buffers": buffers}
            if net in self.assigned:
                net = self.assigned[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return {"kind": "undriven", "net": net, "parity": parity, "buffers": buffers}
            if driver[0] == "port":
                return {"kind": "port", "port": driver[1], "net": net, "parity": parity, "buffers": buffers}
            instance, pin = driver[1], driver[2]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                buffers += 1
                net = self.pins[instance].get("A")
                if net is None:
                    return {"kind": "undriven", "net": f"{instance}/A", "parity": parity, "buffers": buffers}
                continue
            if through_clock_gates and kind == "clock_gate" and pin == "GCLK":
                gates += 1
                net = self.pins[instance].get("CLK")
                if net is None:
                    return {"kind": "undriven", "net": f"{instance}/CLK", "parity": parity, "buffers": buffers}
                continue
            return {"kind": "pin", "instance": instance, "pin": pin, "net": net, "parity": parity, "buffers": buffers,
                    "gates": gates}

    def storage(self):
        return sorted(name for name in self.masters if self.kind(name) in ("scan", "flop", "latch"))


def describe(source):
    if source["kind"] == "pin":
        return f"pin {source['instance']}/{source['pin']}"
    if source["kind"] == "port":
        return f"port {source['port']}"
    return f"{source['kind']} net {source['net']}"


def trace_segment(level, sink, start_ports, failures, label):
    # Nodes come back in shift order: scan cells, latches and (at the top)
    # bank segments, each with the inversion of the wires in front of it.
    backwards = []
    net = sink
    seen = set()
    buffers = 0
    while True:
        source = level.back(net)
        buffers += source["buffers"]
        if source["kind"] == "port":
            if source["port"] not in start_ports:
                failures.append(f"{label} starts at port {source['port']}")
                return None
            start = source["port"]
            break
        if source["kind"] != "pin":
            failures.append(f"{label} reaches {describe(source)}")
            return None
        instance, pin = source["instance"], source["pin"]
        kind = level.kind(instance)
        key = (instance, pin)
        if key in seen:
            failures.append(f"{label} loops at {instance}")
            return None
        seen.add(key)
        if kind == "scan" and pin == "QN":
            backwards.append({"type": "cell", "name": instance, "after": source["parity"]})
            net = level.pins[instance].get("SI")
        elif kind == "latch" and pin == "Q":
            backwards.append({"type": "latch", "name": instance, "after": source["parity"]})
            net = level.pins[instance].get("D")
        elif kind == "block" and pin.startswith("scan_out["):
            index = int(pin[len("scan_out["):-1])
            backwards.append({"type": "block", "name": instance, "segment": index, "after": source["parity"]})
            net = level.pins[instance].get(f"scan_in[{index}]")
        else:
            failures.append(f"{label} reaches {instance} ({level.masters[instance]}) at pin {pin}")
            return None
        if net is None:
            failures.append(f"{label}: the scan input of {instance} is not connected")
            return None
    nodes = list(reversed(backwards))
    # inversion in front of each node
    befores = [source["parity"]] + [node["after"] for node in nodes[:-1]]
    out_parity = nodes[-1]["after"] if nodes else source["parity"]
    for node, before in zip(nodes, befores):
        node["before"] = before
        del node["after"]
    return {"start": start, "nodes": nodes, "out_parity": out_parity, "buffers": buffers}


def clock_group(level, net, roots):
    source = level.back(net, through_clock_gates=True)
    if source["kind"] == "port":
        return ("port", source["port"], source["parity"])
    if source["kind"] != "pin":
        return ("none", describe(source), source["parity"])
    mux = source["instance"]
    if mux in roots:
        group, text = roots[mux]
        return (group, text, source["parity"])
    test_input = level.pins[mux].get("B1")
    group = None
    text = f"{mux} ({level.masters[mux]})"
    if test_input is not None:
        gate = level.back(test_input)
        if gate["kind"] == "pin":
            match = re.search(r"u_shift_gate(\d+)/", gate["instance"])
            if match and level.kind(gate["instance"]) == "clock_gate":
                group = int(match.group(1))
                text = f"{mux} from {gate['instance']}"
    roots[mux] = (group if group is not None else "none", text)
    return (roots[mux][0], text, source["parity"])


def parse_description(path, failures, label):
    segments = {}
    current = None
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "segment":
                match = re.fullmatch(r"segment (\d+) from (\S+) cells (\d+)", line.strip())
                if not match:
                    failures.append(f"{label} line {number} not understood: {line.strip()}")
                    continue
                current = {"start": match.group(2), "count": int(match.group(3)), "cells": [], "latches": [],
                           "blocks": [], "end": None}
                segments[int(match.group(1))] = current
            elif current is None:
                failures.append(f"{label} line {number} comes before any segment")
            elif words[0] == "cell" and len(words) == 2:
                # the database escapes brackets in names, the netlist does not
                current["cells"].append(words[1].replace("\\", ""))
            elif words[0] == "latch" and len(words) >= 3:
                current["latches"].append((words[1], words[2]))
            elif words[0] == "bank" and len(words) == 4 and words[2] == "segment":
                current["blocks"].append((words[1], int(words[3])))
            elif words[0] == "to" and len(words) == 2:
                current["end"] = words[1]
            else:
                failures.append(f"{label} line {number} not understood: {line.strip()}")
    return segments


def compare_description(described, traced, level, failures, label):
    differences = []
    if sorted(described) != sorted(traced):
        differences.append(f"segments {sorted(described)} in the description, {sorted(traced)} traced")
    for index in sorted(set(described) & set(traced)):
        want = described[index]
        have = traced[index]
        cells = [node["name"] for node in have["nodes"] if node["type"] == "cell"]
        latches = [(node["name"], level.masters[node["name"]]) for node in have["nodes"] if node["type"] == "latch"]
        blocks = [(node["name"], node["segment"]) for node in have["nodes"] if node["type"] == "block"]
        order = [node["type"] for node in have["nodes"]]
        if want["start"] != have["start"]:
            differences.append(f"segment {index} starts at {want['start']} in the description, {have['start']} traced")
        if want["end"] != have["end"]:
            differences.append(f"segment {index} ends at {want['end']} in the description, {have['end']} traced")
        if want["count"] != len(want["cells"]):
            differences.append(f"segment {index} gives {want['count']} cells and lists {len(want['cells'])}")
        if want["cells"] != cells:
            if len(want["cells"]) != len(cells):
                differences.append(f"segment {index} has {len(want['cells'])} cells in the description, {len(cells)} traced")
            else:
                position = next(i for i, (a, b) in enumerate(zip(want["cells"], cells)) if a != b)
                differences.append(f"segment {index} cell {position + 1} is {want['cells'][position]} in the description, "
                                   f"{cells[position]} traced")
        if want["latches"] != latches:
            differences.append(f"segment {index} latches {want['latches']} in the description, {latches} traced")
        if want["blocks"] != blocks:
            differences.append(f"segment {index} banks {want['blocks']} in the description, {blocks} traced")
        # the description lists the segment's own cells, then its latch and bank
        expected_order = ["cell"] * len(want["cells"]) + ["latch"] * len(want["latches"]) + ["block"] * len(want["blocks"])
        if not differences and order != expected_order:
            differences.append(f"segment {index}: latch or bank not after the segment's cells")
    for text in differences[:5]:
        failures.append(f"{label}: {text}")
    if len(differences) > 5:
        failures.append(f"{label}: {len(differences) - 5} more differences")
    return not differences


def lef_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(platform, name) for name in ("fakeregfile_64x64.lef", "fakeram7_64x256.lef")]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise NetlistError(f"missing {' '.join(missing)}")
    return files


def check(args):
    failures = []
    lines = []
    directions = read_lef_directions(lef_files())

    bank_modules = Parser(args.bank).modules()
    if "prf_bank" not in bank_modules:
        raise NetlistError(f"{args.bank} has no module prf_bank")
    blocks = {"prf_bank": bank_modules["prf_bank"]}
    bank = Level(bank_modules["prf_bank"], directions, {})

    # bank segments
    bank_starts = {f"scan_in[{k}]" for k in range(BANK_SEGMENTS)}
    segments = {}
    for k in range(BANK_SEGMENTS):
        label = f"bank segment {k}"
        segment = trace_segment(bank, f"scan_out[{k}]", bank_starts, failures, label)
        if segment is None:
            continue
        segment["end"] = f"scan_out[{k}]"
        if segment["start"] != f"scan_in[{k}]":
            failures.append(f"{label} runs from {segment['start']} to scan_out[{k}]")
        for node in segment["nodes"]:
            if node["type"] != "cell":
                failures.append(f"{label} holds {node['type']} {node['name']}")
        segments[k] = segment

    bank_clock_roots = defaultdict(int)
    for name in bank.storage():
        clock = bank.pins[name].get("CLK")
        source = bank.back(clock, through_clock_gates=True) if clock else {"kind": "undriven", "net": "CLK"}
        if source["kind"] == "port" and source["port"] == "clk" and source["parity"] == 0:
            bank_clock_roots["clk"] += 1
        else:
            bank_clock_roots[describe(source) + (" inverted" if source.get("parity") else "")] += 1
    for root, count in sorted(bank_clock_roots.items()):
        if root != "clk":
            failures.append(f"bank: {count} storage cells clocked from {root}, not port clk")

    bank_on = defaultdict(list)
    for k, segment in segments.items():
        for node in segment["nodes"]:
            bank_on[node["name"]].append(k)
    bank_storage = bank.storage()
    off = [name for name in bank_storage if name not in bank_on]
    twice = [name for name in bank_storage if len(bank_on.get(name, [])) > 1]
    if off:
        failures.append(f"bank: {len(off)} storage cells on no segment, first {off[0]}")
    if twice:
        failures.append(f"bank: {len(twice)} storage cells on more than one segment, first {twice[0]}")
    bank_lengths = [len(segments[k]["nodes"]) for k in sorted(segments)]
    bank_cells = sum(bank_lengths)
    bank_buffers = sum(segment["buffers"] for segment in segments.values())
    lines.append(f"bank: {len(segments)} of {BANK_SEGMENTS} segments traced, {bank_cells} scan cells of "
                 f"{len(bank_storage)} storage cells, segment lengths {' '.join(map(str, bank_lengths))}, "
                 f"{len(off)} cells off chain, {bank_buffers} buffers on chain wires, "
                 f"{bank_clock_roots.get('clk', 0)} cells clocked from port clk")

    agrees = []
    if args.bank_description:
        described = parse_description(args.bank_description, failures, "bank description")
        agrees.append(compare_description(described, segments, bank, failures, "bank description"))
        if agrees[-1]:
            lines.append(f"bank: description {args.bank_description} agrees ({len(described)} segments)")

    if args.bank_only:
        return lines, failures, None

    top_modules = Parser(args.top).modules()
    if "prf" not in top_modules:
        raise NetlistError(f"{args.top} has no module prf")
    top = Level(top_modules["prf"], directions, blocks)
    bank_instances = sorted(name for name, master in top.masters.items() if master == "prf_bank")

    # top chains
    top_starts = {f"scan_in[{c}]" for c in range(TOP_CHAINS)}
    chains = {}
    for c in range(TOP_CHAINS):
        label = f"chain {c}"
        if f"scan_out[{c}]" not in top.module.ports.get("scan_out", ("", []))[1]:
            failures.append(f"{label}: no port scan_out[{c}]")
            continue
        chain = trace_segment(top, f"scan_out[{c}]", top_starts, failures, label)
        if chain is None:
            continue
        chain["end"] = f"scan_out[{c}]"
        if chain["start"] != f"scan_in[{c}]":
            failures.append(f"{label} runs from {chain['start']} to scan_out[{c}]")
        chains[c] = chain

    # clock groups
    roots = {}
    group_of = {}
    for name in top.storage() + bank_instances:
        pin = "clk" if name in bank_instances else "CLK"
        clock = top.pins[name].get(pin)
        if clock is None:
            group_of[name] = ("none", "no clock", 0)
        else:
            group_of[name] = clock_group(top, clock, roots)
    for instance in bank_instances:
        group, text, parity = group_of[instance]
        match = re.fullmatch(r"u_bank(\d+)", instance)
        if group == "none" or parity:
            failures.append(f"{instance} has no shift group ({text}{', inverted' if parity else ''})")
        elif not match or int(match.group(1)) != group:
            failures.append(f"{instance} is clocked by group {group} ({text})")

    # storage cells on chains
    on_chain = defaultdict(list)
    segment_use = defaultdict(list)
    for c, chain in chains.items():
        for node in chain["nodes"]:
            if node["type"] == "block":
                segment_use[(node["name"], node["segment"])].append(c)
            else:
                on_chain[node["name"]].append(c)
    top_storage = top.storage()
    excluded = [name for name in top_storage if any(fnmatch.fnmatchcase(name, p) for p in EXCLUDED)]
    considered = [name for name in top_storage if name not in excluded]
    top_off = [name for name in considered if name not in on_chain]
    top_twice = [name for name in considered if len(on_chain.get(name, [])) > 1]
    excluded_on = [name for name in excluded if name in on_chain]
    if top_off:
        failures.append(f"top: {len(top_off)} storage cells on no chain, first {top_off[0]}")
    if top_twice:
        failures.append(f"top: {len(top_twice)} storage cells on more than one chain, first {top_twice[0]}")
    if excluded_on:
        failures.append(f"top: {len(excluded_on)} cells of {EXCLUDED[0]} on a chain, first {excluded_on[0]}")
    unused = [(b, k) for b in bank_instances for k in range(BANK_SEGMENTS) if (b, k) not in segment_use]
    reused = [(b, k) for (b, k), users in segment_use.items() if len(users) > 1]
    if unused:
        failures.append(f"top: {len(unused)} bank segments on no chain, first {unused[0][0]} segment {unused[0][1]}")
    if reused:
        failures.append(f"top: {len(reused)} bank segments on more than one chain, first {reused[0][0]} segment {reused[0][1]}")
    if len(bank_instances) != TOP_CHAINS // BANK_SEGMENTS:
        failures.append(f"top: {len(bank_instances)} instances of prf_bank, {TOP_CHAINS // BANK_SEGMENTS} expected")

    # chains in full
    full = {}
    crossings = 0
    latch_count = 0
    for c, chain in chains.items():
        label = f"chain {c}"
        items = []
        for node in chain["nodes"]:
            if node["type"] == "block":
                group, text, parity = group_of[node["name"]]
                segment = segments.get(node["segment"])
                if segment is None:
                    failures.append(f"{label} runs through bank segment {node['segment']}, which was not traced")
                    items = None
                    break
                for position, cell in enumerate(segment["nodes"]):
                    before = cell["before"] ^ (node["before"] if position == 0 else 0)
                    items.append({"type": "cell", "name": f"{node['name']}/{cell['name']}", "path": [node["name"], cell["name"]],
                                  "group": group, "before": before, "segment_end": position == len(segment["nodes"]) - 1})
                # the bank's own wiring from its last cell to its scan_out pin
                pending = segment["out_parity"]
                items.append({"type": "join", "before": pending})
            else:
                group, text, parity = group_of.get(node["name"], ("none", "", 0))
                if parity:
                    failures.append(f"{label}: {node['name']} has an inverted clock ({text})")
                items.append({"type": node["type"], "name": node["name"], "path": [node["name"]], "group": group,
                              "before": node["before"], "master": top.masters[node["name"]]})
        if items is None:
            continue
        # fold joins into the next item's parity
        folded = []
        carry = 0
        for item in items:
            if item["type"] == "join":
                carry ^= item["before"]
                continue
            item["before"] ^= carry
            carry = 0
            folded.append(item)
        out_parity = chain["out_parity"] ^ carry
        cells = [item for item in folded if item["type"] == "cell"]
        for item in cells:
            if item["group"] == "none":
                failures.append(f"{label}: {item['name']} has no shift group")
        # segment ends: before a latch or a bank, and the chain's end
        for position, item in enumerate(folded):
            nxt = folded[position + 1] if position + 1 < len(folded) else None
            ends_segment = item.get("segment_end") or nxt is None or nxt["type"] == "latch"
            if item["type"] == "cell" and ends_segment and fnmatch.fnmatchcase(item["path"][-1], SYNC_FIRST_STAGE):
                failures.append(f"{label}: a segment ends on the synchronizer stage {item['name']}")
        # crossings
        previous = None
        between = []
        groups = []
        for item in folded:
            if item["type"] == "latch":
                between.append(item)
                latch_count += 1
                continue
            if item["group"] not in groups:
                groups.append(item["group"])
            if previous is not None:
                if previous["group"] != item["group"]:
                    crossings += 1
                    sender, receiver = previous["group"], item["group"]
                    if not between:
                        failures.append(f"{label}: no lockup latch from group {sender} ({previous['name']}) "
                                        f"to group {receiver} ({item['name']})")
                    for latch in between:
                        if latch["group"] != sender:
                            failures.append(f"{label}: lockup latch {latch['name']} is on group {latch['group']}, "
                                            f"not on the sending group {sender}")
                        if not latch["master"].startswith("DLL"):
                            failures.append(f"{label}: lockup latch {latch['name']} is a {latch['master']}, "
                                            f"not transparent while its clock is low")
                    if isinstance(sender, int) and isinstance(receiver, int) and sender < receiver:
                        failures.append(f"{label}: crosses from group {sender} to group {receiver}, "
                                        f"which pulses later in the shift frame")
                elif between:
                    failures.append(f"{label}: latch {between[0]['name']} between two cells of group {item['group']}")
            previous = item
            between = []
        if between:
            failures.append(f"{label}: latch {between[0]['name']} after the last scan cell")
        if len(groups) < 2:
            failures.append(f"{label} stays in group {groups[0] if groups else 'none'}")
        full[c] = {"cells": cells, "out_parity": out_parity, "groups": groups,
                   "latches": [item["name"] for item in folded if item["type"] == "latch"]}

    lengths = {c: len(chain["cells"]) for c, chain in full.items()}
    top_cells = sum(1 for name in considered if name in on_chain and top.kind(name) == "scan")
    top_latches = sum(1 for name in considered if name in on_chain and top.kind(name) == "latch")
    top_buffers = sum(chain["buffers"] for chain in chains.values())
    lines.append(f"top: {len(chains)} of {TOP_CHAINS} chains traced, {top_cells} scan cells and {top_latches} latches "
                 f"of {len(considered)} storage cells on chains, {len(top_off)} off chain, {len(excluded)} left out "
                 f"({' '.join(EXCLUDED)}), {top_buffers} buffers on chain wires")
    lines.append(f"top: {len(bank_instances)} banks, {len(segment_use)} bank segments on chains, "
                 + ", ".join(f"{b} on group {group_of[b][0]}" for b in bank_instances))
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        balance = (longest / shortest - 1) * 100 if shortest else float("inf")
        lines.append(f"chains: {len(lengths)} chains, length {shortest} to {longest} scan cells, "
                     f"{sum(lengths.values())} in all, balance {balance:.2f}% (limit {(BALANCE_LIMIT - 1) * 100:.0f}%)")
        if not shortest or longest > BALANCE_LIMIT * shortest:
            failures.append(f"chain lengths {shortest} to {longest} differ by more than {(BALANCE_LIMIT - 1) * 100:.0f}%")
    lines.append(f"chains: {crossings} crossings between groups, {latch_count} lockup latches")
    if len(chains) < TOP_CHAINS and not any("chain" in f for f in failures):
        failures.append(f"only {len(chains)} chains traced")

    if args.top_description:
        described = parse_description(args.top_description, failures, "top description")
        agrees.append(compare_description(described, chains, top, failures, "top description"))
        if agrees[-1]:
            lines.append(f"top: description {args.top_description} agrees ({len(described)} chains)")

    # clocks for the simulation to watch, a top cell's behind no clock gate
    monitors = {}
    for instance in bank_instances:
        monitors[str(group_of[instance][0])] = [instance, "clk"]
    for name in top.storage():
        if top.kind(name) == "scan" and name in on_chain and group_of[name][0] == TOP_GROUP:
            if top.back(top.pins[name]["CLK"], through_clock_gates=True).get("gates") == 0:
                monitors[str(TOP_GROUP)] = [name, "CLK"]
                break
    macros = [[name, top.masters[name]] for name in sorted(top.masters) if top.kind(name) == "other"
              and top.masters[name].startswith("fakeram")]
    for instance in bank_instances:
        macros += [[instance, name, bank.masters[name]] for name in sorted(bank.masters)
                   if bank.masters[name].startswith("fakeregfile")]
    result = {
        "chains": {str(c): chain for c, chain in full.items()},
        "monitors": monitors,
        "macros": macros,
        "descriptions": "none" if not agrees else "agree" if all(agrees) else "differ",
    }
    return lines, failures, result


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of prf and prf_bank netlists")
    parser.add_argument("top", nargs="?")
    parser.add_argument("bank")
    parser.add_argument("--top-description")
    parser.add_argument("--bank-description")
    parser.add_argument("--bank-only", action="store_true")
    parser.add_argument("--json", help="chain order for the shift simulation")
    args = parser.parse_args()
    try:
        for path in [args.bank] + ([] if args.bank_only else [args.top]) + \
                [p for p in (args.top_description, args.bank_description) if p]:
            if not path or not os.path.isfile(path):
                raise NetlistError(f"missing {path}")
        lines, failures, result = check(args)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"chains: FAIL {error}")
        return 1
    for line in lines:
        print(f"chains: {line}" if not line.startswith("chains:") else line)
    for text in failures:
        print(f"chains: error: {text}")
    if args.json and result is not None:
        with open(args.json, "w") as output:
            json.dump(result, output)
    if failures:
        print(f"chains: FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
