#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")


class LefError(Exception):
    pass


def netlist_ports(path, module):
    """every port bit of the module, from its declarations"""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (word.strip().lstrip("\\") for word in names.split(",")):
                    if msb is None:
                        ports[name] = direction
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(wire|assign|[A-Za-z_\\]\S*\s+\S+\s*\()", line):
                break
            elif re.match(r"^\s*endmodule", line):
                break
    if not ports:
        raise LefError(f"{path} declares no port of module {module}")
    return ports


def lef_macro(path, name):
    macro = None
    pins = {}
    pin = None
    layer = None
    obstructions = set()
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": None, "size": None}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not in_obs:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": {}}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer:
                if in_obs:
                    obstructions.add(layer)
                elif pin:
                    shapes = pins[pin]["shapes"]
                    shapes[layer] = shapes.get(layer, 0) + 1
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
                layer = None
    if macro is None or macro["name"] != name:
        raise LefError(f"{path} holds no macro {name}")
    return macro, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top-layer", required=True, help="the highest routing layer, which must be obstructed")
    args = parser.parse_args()

    failures = []
    try:
        macro, pins, obstructions = lef_macro(args.lef, args.macro)
        ports = netlist_ports(args.netlist, args.macro)
    except (OSError, ValueError, IndexError, LefError) as error:
        print(f"lef_check: FAIL {error}")
        return 1

    if macro["class"] != "BLOCK":
        failures.append(f"class {macro['class']}, not BLOCK")
    if not macro["size"] or min(macro["size"]) <= 0:
        failures.append("no outline")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name, direction in sorted(ports.items()):
        pin = signals.get(name)
        if pin is None:
            failures.append(f"port {name} has no pin")
        elif pin["direction"] != direction.upper():
            failures.append(f"pin {name} is {pin['direction']}, the netlist's port {direction}")
        elif not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
    for name in sorted(set(signals) - set(ports)):
        failures.append(f"pin {name} is no port of the netlist")

    # supply pins, on the layer that the chip's grid joins
    supplies = {}
    for use, net in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = pins.get(net)
        if pin is None:
            failures.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            failures.append(f"pin {net} is USE {pin['use']}, not {use}")
        shapes = pin["shapes"].get(args.supply_layer, 0)
        if shapes == 0:
            failures.append(f"pin {net} has no shape on {args.supply_layer}")
        supplies[net] = shapes
    if args.top_layer not in obstructions:
        failures.append(f"no obstruction on {args.top_layer}")

    for text in failures:
        print(f"lef_check: error: {text}")
    width, height = macro["size"] or (0, 0)
    print(f"lef_check: {args.macro} {width:g} x {height:g} um, {len(signals)} signal pins for {len(ports)} ports, "
          + ", ".join(f"{net} {count} shapes on {args.supply_layer}" for net, count in supplies.items())
          + f", obstructions on {len(obstructions)} layers")
    if failures:
        print(f"lef_check: FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print("lef_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
