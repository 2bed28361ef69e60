#!/usr/bin/env python3
import json
import os
import re
import sys

GROUPS = 5
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MACRO_WORDS = {"fakeregfile_64x64": (64, 64, "rdata_out"), "fakeram7_64x256": (64, 256, "rd_out")}


def reference(path):
    parts = [part if SIMPLE.fullmatch(part) else f"\\{part} " for part in path]
    return "dut." + ".".join(parts)


def random_word(bits):
    return "{" + ", ".join(["$random(seed)"] * ((bits + 31) // 32)) + "}"


# OpenROAD may write a net under the name of an instance (the clock tree's
# delay buffers), which Verilog forbids in one scope. Such nets get a suffix in
# a copy of the netlist.
def legal_copy(path, out):
    text = open(path).read()
    instances = set(re.findall(r"^ \S+ (\\\S+ |\S+) \(", text, re.M))
    nets = set(re.findall(r"^ wire (\\\S+ |\S+);", text, re.M))
    clashes = sorted(instances & nets)
    if not clashes:
        return path, 0
    names = sorted((name.strip() for name in clashes), key=len, reverse=True)
    pattern = "|".join(re.escape(name) for name in names)
    text = re.sub(r"(?<=[\s(,{])(" + pattern + r")(?=[\s),;}])", lambda m: m.group(1) + "_net", text)
    text = re.sub(r"^( \S+ )(" + pattern + r")_net(?=\s*\()", lambda m: m.group(1) + m.group(2), text, flags=re.M)
    copy = os.path.join(out, os.path.basename(path))
    with open(copy, "w") as netlist:
        netlist.write(text)
    return copy, len(clashes)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--legal":
        for path in sys.argv[2:4]:
            copy, count = legal_copy(path, sys.argv[4])
            print(f"{copy} {count}")
        return
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift_peeks.py CHAINS_JSON OUT_FOLDER | --legal TOP_NETLIST BANK_NETLIST OUT_FOLDER")
    chains_file, out = sys.argv[1:]
    design = json.load(open(chains_file))
    chains = [design["chains"][key] for key in sorted(design["chains"], key=int)]
    if [int(key) for key in sorted(design["chains"], key=int)] != list(range(len(chains))):
        sys.exit("chains are not numbered 0 to N-1")
    lengths = [len(chain["cells"]) for chain in chains]
    if not chains or min(lengths) < 2:
        sys.exit("no chains, or a chain of fewer than two cells")
    missing = [group for group in range(GROUPS) if str(group) not in design["monitors"]]
    if missing:
        sys.exit(f"no clock to watch for groups {missing}")

    with open(os.path.join(out, "scan_shift_sizes.svh"), "w") as sizes:
        sizes.write(f"localparam int CHAINS = {len(chains)};\n")
        sizes.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        sizes.write(f"localparam int MIN_LENGTH = {min(lengths)};\n")
        sizes.write(f"localparam int TOTAL_CELLS = {sum(lengths)};\n")

    lines = []
    lines.append("string cell_names [TOTAL_CELLS];")
    lines.append("int chain_first [CHAINS];")
    lines.append("")
    for group in range(GROUPS):
        path = design["monitors"][str(group)]
        lines.append(f"assign group_clock[{group}] = {reference(path)};")
    lines.append("")

    lines.append("function automatic string cell_name(int chain, int position);")
    lines.append("  return cell_names[chain_first[chain] + position];")
    lines.append("endfunction")
    lines.append("")

    lines.append("task automatic setup_chains();")
    first = 0
    for index, chain in enumerate(chains):
        inversion = "".join(str(cell["before"]) for cell in reversed(chain["cells"]))
        lines.append(f"  length[{index}] = {lengths[index]};")
        lines.append(f"  chain_first[{index}] = {first};")
        lines.append(f"  inversion[{index}] = '0;")
        lines.append(f"  inversion[{index}][{lengths[index] - 1}:0] = {lengths[index]}'b{inversion};")
        lines.append(f"  out_inversion[{index}] = 1'b{chain['out_parity']};")
        for cell in chain["cells"]:
            lines.append(f"  cell_names[{first}] = \"{cell['name']}\";")
            first += 1
    lines.append("endtask")
    lines.append("")

    for task, pin, target in (("read_state", "QN", "state"), ("read_data", "D", "data"), ("read_clocks", "CLK", "pulsed")):
        lines.append(f"task automatic {task}();")
        for index, chain in enumerate(chains):
            for position, cell in enumerate(chain["cells"]):
                lines.append(f"  {target}[{index}][{position}] = {reference(cell['path'] + [pin])};")
        lines.append("endtask")
        lines.append("")

    lines.append("task automatic fill_macros();")
    for entry in design["macros"]:
        *path, master = entry
        if master not in MACRO_WORDS:
            sys.exit(f"no memory layout for macro {master}")
        words, bits, output = MACRO_WORDS[master]
        lines.append(f"  for (int word = 0; word < {words}; word++)")
        lines.append(f"    {reference(path + ['mem'])}[word] = {random_word(bits)};")
        lines.append(f"  {reference(path + [output])} = {random_word(bits)};")
    lines.append("endtask")

    with open(os.path.join(out, "scan_shift_peeks.svh"), "w") as peeks:
        peeks.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
