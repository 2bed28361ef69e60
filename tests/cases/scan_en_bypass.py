#!/usr/bin/env python3
# usage: tests/cases/scan_en_bypass.py TOP_NETLIST OUT [BANK]
# Connects the scan_en pin of bank BANK (default 1) to the block's scan_en
# input in a copy of the top netlist, past the generator's internal scan
# enable, so the bank's cells take whatever the pin shows at their pulse.
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_en_bypass.py TOP_NETLIST OUT [BANK]")
    top_path, out_path = sys.argv[1:3]
    bank = int(sys.argv[3]) if len(sys.argv) == 4 else 1
    text = open(top_path).read()

    if not re.search(r"^ input scan_en;", text, re.M):
        sys.exit("the top netlist has no scan_en input")
    instance = re.search(rf"^ prf_bank u_bank{bank} \(", text, re.M)
    if not instance:
        sys.exit(f"no prf_bank instance u_bank{bank}")
    end = text.index(");\n", instance.start())
    pin = re.compile(r"\.scan_en\((\\\S+ |[^()]*)\)").search(text, instance.start(), end)
    if not pin:
        sys.exit(f"scan_en of u_bank{bank} is not connected")
    text = text[:pin.start()] + ".scan_en(scan_en)" + text[pin.end():]
    with open(out_path, "w") as out:
        out.write(text)
    print(f"scan_en of u_bank{bank} now on the scan_en input, was {pin.group(1).strip()}")


if __name__ == "__main__":
    main()
