#!/usr/bin/env python3
"""Give a timing view's input setup times a slew index, and its pins limits.

write_timing_model writes scalar setup and hold times. The view named first
is rewritten in place: each setup_rising group of an input pin gets a table
over the slews of the views that follow (one view per slew, written with that
slew at the first cells behind the inputs), every input but the clock gets
the last slew as its max_transition, and every output gets max_capacitance.
"""

import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{\s*$')
SETUP = re.compile(r'^\s*timing_type : setup_rising;\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
VALUE = re.compile(r'^\s*values\("([-0-9.eE+]+)"\);\s*$')
BUS = re.compile(r'^\s*bus\("[^"]+"\) \{\s*$')
DIRECTION = re.compile(r'^(\s*)direction : (input|output);\s*$')
TEMPLATE = "setup_input_slew"


def setup_times(path):
    """(pin, rise or fall) to the scalar setup time of one view"""
    times = {}
    pin = None
    in_setup = False
    kind = None
    with open(path) as view:
        for line in view:
            match = PIN.match(line)
            if match:
                pin = match.group(2)
                in_setup = False
                continue
            if "timing()" in line:
                in_setup = False
            if SETUP.match(line):
                in_setup = True
                continue
            match = CONSTRAINT.match(line)
            if match and in_setup:
                kind = match.group(2)
                continue
            match = VALUE.match(line)
            if match and in_setup and kind:
                key = (pin, kind)
                if key in times:
                    sys.exit(f"view_slews: {path}: two setup times for {pin} {kind}")
                times[key] = float(match.group(1))
                kind = None
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("slew_views", nargs="+", help="slew in ps, then its view, for each slew")
    parser.add_argument("--max-capacitance", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    if len(args.slew_views) % 2:
        sys.exit("view_slews: a slew without its view")

    slews = [float(value) for value in args.slew_views[0::2]]
    if slews != sorted(set(slews)):
        sys.exit("view_slews: slews must rise")
    tables = [setup_times(path) for path in args.slew_views[1::2]]
    base = setup_times(args.view)
    if not base:
        sys.exit(f"view_slews: {args.view} has no setup times")
    for path, times in zip(args.slew_views[1::2], tables):
        if set(times) != set(base):
            sys.exit(f"view_slews: {path} does not time the same pins as {args.view}")

    index = ", ".join(f"{slew:g}" for slew in slews)
    lines = open(args.view).read().splitlines()
    out = []
    pin = None
    in_setup = False
    limits = {"input": 0, "output": 0}
    rewritten = 0
    line_iter = iter(lines)
    for line in line_iter:
        match = PIN.match(line)
        if match:
            pin = match.group(2)
            in_setup = False
        if BUS.match(line):
            pin = None
        if "timing()" in line:
            in_setup = False
        if SETUP.match(line):
            in_setup = True

        if line.strip().startswith("lu_table_template(template_1)") and not any(TEMPLATE in text for text in out):
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{index}");')
            out.append("  }")

        match = DIRECTION.match(line)
        if match and pin is not None:
            out.append(line)
            if match.group(2) == "input" and pin != args.clock:
                out.append(f"{match.group(1)}max_transition : {slews[-1]:g};")
                limits["input"] += 1
            elif match.group(2) == "output":
                out.append(f"{match.group(1)}max_capacitance : {args.max_capacitance:g};")
                limits["output"] += 1
            continue

        match = CONSTRAINT.match(line)
        if match and in_setup:
            indent, kind = match.groups()
            value_line = next(line_iter)
            close_line = next(line_iter)
            if not VALUE.match(value_line) or close_line.strip() != "}":
                sys.exit(f"view_slews: unexpected setup group at {pin}")
            values = ", ".join(f"{times[(pin, kind)]:.5f}" for times in tables)
            out.append(f"{indent}{kind}_constraint({TEMPLATE}) {{")
            out.append(f'{indent}  values("{values}");')
            out.append(close_line)
            rewritten += 1
            continue
        out.append(line)

    if rewritten != len(base) or not any(TEMPLATE in text for text in out):
        sys.exit(f"view_slews: rewrote {rewritten} of {len(base)} setup times")
    with open(args.view, "w") as view:
        view.write("\n".join(out) + "\n")
    print(f"view_slews: {args.view}: {rewritten} setup tables over {index} ps, "
          f"{limits['input']} input and {limits['output']} output limits")


if __name__ == "__main__":
    main()
