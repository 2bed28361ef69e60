import json
import re
import sys
from collections import Counter, defaultdict

MACRO_CLOCKS = {"fakeregfile_64x64": ("rclk", "wclk"), "fakeram7_64x256": ("clk",)}
KIT_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
KIT_LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(f"clock_gating: {text}")


def plain(name):
    return name.replace("$flatten\\", "").lstrip("\\")


# The name of a register is the net that its Q drives in its own scope, with
# the indices of generate blocks folded, so that the entry array reads as one.
def register_name(cell, bit, bit_names):
    name = plain(cell)
    if "$" in name:
        scope = name[:name.index("$")]
    else:
        scope = name.rpartition(".")[0] + "." if "." in name else ""
    names = [net for net in bit_names.get(bit, []) if not net.startswith("$")]
    local = [net for net in names if net.startswith(scope) and "." not in net[len(scope):]]
    chosen = min(local or names or [name], key=len)
    path, _, leaf = chosen.rpartition(".")
    return (re.sub(r"\[\d+\]", "[*]", path) + "." if path else "") + leaf


def count_level(path):
    with open(path) as file:
        modules = json.load(file)["modules"]
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, one expected")
    level, module = next(iter(modules.items()))

    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            bit_names[bit].append(name)
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            for bit in port["bits"]:
                drivers[bit] = f"port {name}"
    gclk = {}
    gates = {}
    for name, cell in module["cells"].items():
        if GATE.match(cell["type"]):
            gates[name] = "inserted" if cell["hide_name"] else "rtl"
            gclk[cell["connections"]["GCLK"][0]] = name
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = f"{plain(name)} ({cell['type']})"

    def clock_name(bit):
        names = [net for net in bit_names.get(bit, []) if not net.startswith("$")]
        return min(names, key=lambda net: (net.count("."), len(net))) if names else drivers.get(bit, str(bit))

    figures = Counter()
    enabled = Counter()
    free_clocks = Counter()
    gate_loads = Counter()
    pins = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        pins_of = cell["connections"]
        if kind.startswith("$mem"):
            raise ValueError(f"{plain(name)} is a memory ({kind}), which the check does not count")
        if kind in MACRO_CLOCKS:
            for pin in MACRO_CLOCKS[kind]:
                bit = pins_of[pin][0]
                pins.append((f"{plain(name)}/{pin}", gclk.get(bit), drivers.get(bit, clock_name(bit))))
                if bit in gclk:
                    gate_loads[gclk[bit]] += 1
            continue
        if kind.startswith("$") and ("latch" in kind.lower() or kind.startswith("$_SR_")) or KIT_LATCH.match(kind):
            figures["latch"] += len(pins_of.get("Q", [None]))
            continue
        if kind.startswith("$") and "dff" in kind.lower():
            clock = pins_of["CLK"] if "CLK" in pins_of else pins_of["C"]
            enable = "EN" in pins_of or "E" in pins_of
        elif KIT_FLOP.match(kind):
            clock = pins_of["CLK"]
            enable = False
        else:
            continue
        bits = len(pins_of["Q"]) if "Q" in pins_of else 1
        figures["registers"] += bits
        if enable:
            figures["enabled"] += bits
            enabled[register_name(name, pins_of["Q"][0], bit_names)] += bits
        elif clock[0] in gclk:
            gate = gclk[clock[0]]
            figures[f"gated {gates[gate]}"] += bits
            gate_loads[gate] += 1
        else:
            figures["free"] += bits
            free_clocks[clock_name(clock[0])] += bits

    figures["rtl gates"] = sum(1 for kind in gates.values() if kind == "rtl")
    figures["inserted gates"] = sum(1 for kind in gates.values() if kind == "inserted")
    figures["idle gates"] = sum(1 for gate in gates if gate not in gate_loads)
    return level, figures, enabled, free_clocks, sorted(pins)


def report(path, gates):
    level, figures, enabled, free_clocks, pins = count_level(path)
    gated = figures["gated rtl"] + figures["gated inserted"]
    on_gate = sum(1 for _, gate, _ in pins if gate)
    say(f"{level}, gates {'from RTL and synthesis' if gates == 'synth' else 'from RTL only'}")
    rows = [
        ("clock gates in RTL", f"{figures['rtl gates']:,}"),
        ("clock gates inserted", f"{figures['inserted gates']:,}"),
        ("gates with no register or macro load", f"{figures['idle gates']:,}"),
        ("register bits", f"{figures['registers']:,}"),
        ("behind an RTL gate", f"{figures['gated rtl']:,}"),
        ("behind an inserted gate", f"{figures['gated inserted']:,}"),
        ("under an enable, ungated", f"{figures['enabled']:,}"),
        ("on a free clock", f"{figures['free']:,} ("
         + ", ".join(f"{name} {bits:,}" for name, bits in free_clocks.most_common()) + ")"),
        ("macro clock pins on a gate", f"{on_gate} of {len(pins)}"),
    ]
    if figures["latch"]:
        rows.append(("latch bits, not counted", f"{figures['latch']:,}"))
    for label, value in rows:
        say(f"  {label:38}{value}")
    for name, bits in sorted(enabled.items(), key=lambda item: (-item[1], item[0])):
        say(f"  enable {name} {bits}")
    for pin, gate, driver in pins:
        say(f"  macro {pin} {'gate ' + plain(gate) if gate else 'not gated, driven by ' + driver}")

    problems = []
    if figures["registers"] == 0:
        problems.append(f"no register found in {level}")
    if not pins:
        problems.append(f"no macro clock pin found in {level}")
    if figures["enabled"]:
        problems.append(f"{figures['enabled']:,} register bits under an enable in {level}")
    problems += [f"{pin} not on a gate" for pin, gate, _ in pins if not gate]
    return level, figures["registers"], gated, on_gate, len(pins), problems


def main():
    gates = sys.argv[1]
    results = []
    for path in sys.argv[2:]:
        try:
            results.append(report(path, gates))
        except (OSError, ValueError, KeyError, IndexError) as error:
            say(f"FAIL could not count {path}: {error}")
            return 1
    problems = [problem for result in results for problem in result[5]]
    summary = ", ".join(f"{level} {gated:,} of {registers:,} register bits behind a gate and "
                        f"{on_gate} of {pins} macro clock pins"
                        for level, registers, gated, on_gate, pins, _ in results)
    if problems:
        say(f"FAIL ({'; '.join(problems)})")
        return 1
    say(f"PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
