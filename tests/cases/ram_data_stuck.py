#!/usr/bin/env python3
# usage: tests/cases/ram_data_stuck.py TOP_NETLIST OUT [BIT]
# Ties bit BIT (default 17) of the write data of context macro 0 low in a copy
# of the top netlist, a stuck-at fault that March C- finds in u_ctx_ram0.
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: ram_data_stuck.py TOP_NETLIST OUT [BIT]")
    top_path, out_path = sys.argv[1:3]
    bit = int(sys.argv[3]) if len(sys.argv) == 4 else 17
    text = open(top_path).read()

    macro = re.search(r"^ fakeram7_64x256 \\\S*u_ctx_ram0\S* +\(", text, re.M)
    if not macro:
        sys.exit("no fakeram7_64x256 instance of u_ctx_ram0")
    end = text.index(");\n", macro.start())
    bus = re.compile(r"\.wd_in\(\{(.*?)\}\)", re.S).search(text, macro.start(), end)
    if not bus:
        sys.exit("wd_in of u_ctx_ram0 is not connected as a concatenation")
    items = bus.group(1).split(",")
    if len(items) != 256:
        sys.exit(f"wd_in of u_ctx_ram0 has {len(items)} bits, 256 expected")
    position = 255 - bit
    net = items[position].strip()
    items[position] = re.sub(r"\S.*\S|\S", "1'b0", items[position], count=1)
    text = text[:bus.start(1)] + ",".join(items) + text[bus.end(1):]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"wd_in[{bit}] of u_ctx_ram0 tied low, was {net}")


if __name__ == "__main__":
    main()
