#!/usr/bin/env python3
# One chain of a copy of the top netlist runs the wrong way across the
# hierarchy: scan_in[c], the bank's segment, the top's segment, the lockup
# latch, scan_out[c]. The top pulses after the bank that now feeds it.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "checks"))
import scan_chains  # noqa: E402

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
BUS_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]")
buses = set()


# a port bit stays a bit select, any other name with brackets is one escaped name
def escaped(name):
    bit = BUS_BIT.fullmatch(name)
    if SIMPLE.fullmatch(name) or (bit and bit.group(1) in buses):
        return name
    return f"\\{name} "


def statement(text, instance):
    match = re.search(r"^ \S+ " + re.escape(escaped(instance)) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"instance {instance} not found")
    return match.start(), text.index(");\n", match.start()) + 3


def set_pin(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*)\)", f".{pin}({escaped(net)})", text[start:end])
    if count != 1:
        sys.exit(f"pin {pin} of {instance} found {count} times")
    return text[:start] + body + text[end:]


def set_bus_bit(text, instance, pin, bit, net):
    start, end = statement(text, instance)
    body = text[start:end]
    match = re.search(r"\." + re.escape(pin) + r"\(\{(.*?)\}\)", body, re.S)
    if not match:
        sys.exit(f"bus pin {pin} of {instance} not found")
    items = [item.strip() for item in match.group(1).split(",")]
    items[len(items) - 1 - bit] = escaped(net).strip()
    body = body[:match.start(1)] + " " + " , ".join(items) + " " + body[match.end(1):]
    return text[:start] + body + text[end:]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: scan_crossing_reversed.py TOP_NETLIST BANK_NETLIST OUT_NETLIST [CHAIN]")
    top_path, bank_path, out_path = sys.argv[1:4]
    chain = int(sys.argv[4]) if len(sys.argv) == 5 else 5

    directions = scan_chains.read_lef_directions(scan_chains.lef_files())
    bank = scan_chains.Parser(bank_path).modules()["prf_bank"]
    top = scan_chains.Level(scan_chains.Parser(top_path).modules()["prf"], directions, {"prf_bank": bank})
    buses.update(top.module.ranges)
    failures = []
    starts = {f"scan_in[{c}]" for c in range(scan_chains.TOP_CHAINS)}
    traced = scan_chains.trace_segment(top, f"scan_out[{chain}]", starts, failures, f"chain {chain}")
    if traced is None:
        sys.exit(f"chain {chain} cannot be traced: {failures}")
    nodes = traced["nodes"]
    kinds = [node["type"] for node in nodes]
    if kinds.count("block") != 1 or kinds[0] != "cell" or kinds[-1] != "block":
        sys.exit(f"chain {chain} is not a top segment followed by one bank segment")
    first = nodes[0]["name"]
    block = nodes[-1]
    segment = block["segment"]

    into_top = top.pins[first]["SI"]
    into_bank = top.pins[block["name"]][f"scan_in[{segment}]"]
    out_of_bank = top.pins[block["name"]][f"scan_out[{segment}]"]
    turned = f"scan_reversed_{chain}"

    text = open(top_path).read()
    text = set_pin(text, first, "SI", turned)
    text = set_bus_bit(text, block["name"], "scan_in", segment, into_top)
    text = set_bus_bit(text, block["name"], "scan_out", segment, turned)
    declaration = text.index("\n wire ")
    text = text[:declaration] + f"\n wire {turned};" + text[declaration:]
    end = text.rindex("endmodule")
    text = text[:end] + f" assign {escaped(out_of_bank)} = {escaped(into_bank)};\n" + text[end:]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"chain {chain}: scan_in[{chain}] now feeds {block['name']} segment {segment}, whose scan_out drives "
          f"{first}; the lockup latch now drives scan_out[{chain}]")


if __name__ == "__main__":
    main()
