#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
GROUP = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\)\s*\{\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]+)"\)\s*;')
VALUES = re.compile(r'^\s*values\("([^"]+)"\)\s*;')
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def at_load(index, values, load):
    # linear along the load axis, and past its ends along the nearest pair
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def read_view(path, load):
    """(port, check, clock) to {edge: value} from a Liberty view"""
    arcs = {}
    pin = related = kind = edge = index = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                related = kind = None
                continue
            if re.match(r"^\s*timing\(\)\s*\{", line):
                related = kind = None
                continue
            match = RELATED.match(line)
            if match:
                related = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                kind = KINDS.get(match.group(1))
                continue
            match = GROUP.match(line)
            if match:
                edge = EDGES[match.group(1)]
                index = None
                continue
            match = INDEX.match(line)
            if match and edge:
                index = numbers(match.group(1))
                continue
            match = VALUES.match(line)
            if match and edge:
                if kind and related and pin:
                    values = numbers(match.group(1))
                    if kind == "clock_to_output":
                        if index is None or len(index) != len(values):
                            raise ViewError(f"{path} line {number}: {pin} has no load table")
                        value = at_load(index, values, load)
                    elif len(values) != 1:
                        raise ViewError(f"{path} line {number}: {pin} has a {kind} table, not a scalar")
                    else:
                        value = values[0]
                    arcs.setdefault((pin, kind, related), {})[edge] = value
                edge = None
    if not arcs:
        raise ViewError(f"{path} holds no setup, hold or clock-to-output arc")
    return arcs


def read_timing(path):
    timing = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "check", "clock", "rise", "fall"]:
            raise ViewError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            words = line.split("\t")
            if len(words) != 5:
                raise ViewError(f"{path} line {number} not understood: {line.strip()}")
            port, check, clock, rise, fall = (word.strip() for word in words)
            edges = {edge: float(value) for edge, value in (("rise", rise), ("fall", fall)) if value != "-"}
            if edges:
                timing[(port, check, clock)] = edges
    if not timing:
        raise ViewError(f"{path} holds no timed port")
    return timing


# arcs that the view and the block's timing need not share
NOT_COMPARED = [
    ("rst_n", "asynchronous reset, bound by set_max_delay -ignore_clock_latency, which the view reads as a setup time"),
    ("test_rst_n", "asynchronous reset of the generator, bound like rst_n"),
    ("scan_in*", "in func the SDC makes the paths from clk to every SI pin and bank scan input false, and the "
                 "view times its inputs from an arrival without a clock, which keeps them"),
]


def reason(port):
    for pattern, text in NOT_COMPARED:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern, text
    return None, None


def compare(corner, view, timing, limits, failures):
    rows = {}
    left_out = set()
    for key in sorted(set(view) | set(timing)):
        port, check, clock = key
        pattern, _ = reason(port)
        if pattern:
            left_out.add(pattern)
            continue
        if key not in view:
            failures.append(f"{corner}: the block times {check} of {port} against {clock}, the view does not")
            continue
        if key not in timing:
            failures.append(f"{corner}: the view has {check} of {port} against {clock}, the block's timing does not")
            continue
        for edge in ("rise", "fall"):
            if (edge in view[key]) != (edge in timing[key]):
                failures.append(f"{corner}: {check} of {port} {edge} is in only one of the view and the block's timing")
                continue
            if edge not in view[key]:
                continue
            block, model = timing[key][edge], view[key][edge]
            difference = block - model
            if check == "clock_to_output":
                allowed_early = limits["clock_to_output_pct"] / 100 * abs(block)
                allowed_late = limits["setup_hold_ps"]
                passed = -allowed_late <= difference <= allowed_early
            else:
                passed = abs(difference) <= limits["setup_hold_ps"]
            row = rows.setdefault(check, {"arcs": 0, "worst": None, "failed": 0})
            row["arcs"] += 1
            if not passed:
                row["failed"] += 1
                failures.append(f"{corner}: {check} of {port} {edge} is {block:.1f} ps in the block, {model:.1f} ps in the view")
            # clock-to-output is held to a share of the block's figure, so its worst is the largest share
            weight = abs(difference) / max(abs(block), 1.0) if check == "clock_to_output" else abs(difference)
            if row["worst"] is None or weight > row["worst"][3]:
                row["worst"] = (difference, block, f"{port} {edge}", weight)
    return rows, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--load", type=float, required=True, help="the SDC's output load in fF")
    parser.add_argument("--setup-hold-ps", type=float, required=True)
    parser.add_argument("--clock-to-output-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("corners", nargs="+", help="CORNER:VIEW:TIMING")
    args = parser.parse_args()
    limits = {"setup_hold_ps": args.setup_hold_ps, "clock_to_output_pct": args.clock_to_output_pct}

    lines = []
    failures = []
    left_out = set()
    try:
        for spec in args.corners:
            fields = spec.split(":")
            if len(fields) != 3:
                raise ViewError(f"'{spec}' is not CORNER:VIEW:TIMING")
            corner, view_path, timing_path = fields
            view = read_view(view_path, args.load)
            timing = read_timing(timing_path)
            rows, missed = compare(corner, view, timing, limits, failures)
            left_out |= missed
            for check in ("setup", "hold", "clock_to_output"):
                row = rows.get(check)
                if row is None:
                    failures.append(f"{corner}: no {check} arc compared")
                    continue
                difference, block, where, _ = row["worst"]
                share = f" ({100 * difference / block:+.1f}%)" if check == "clock_to_output" and block else ""
                lines.append(f"{corner:6s}  {check:15s}  {row['arcs']:5d}  {difference:+8.1f}{share:9s}  "
                             f"{where:24s}  {row['failed']:5d}")
    except (OSError, ValueError, ViewError) as error:
        print(f"view_check: FAIL {error}")
        return 1

    with open(args.report, "w") as report:
        report.write(f"Liberty views of {args.level} against the routed block's own timing\n\n")
        report.write("The block is timed on its final database and SPEF with the SDC of the views, without derates,\n"
                     "uncertainty or input loads, as the views are written, and with each input from an edge at the\n"
                     f"pin. The views' clock-to-output is read at the SDC's {args.load:g} fF. Differences are the block's\n"
                     f"figure less the view's, in ps. Setup and hold pass within {args.setup_hold_ps:g} ps, clock-to-output\n"
                     f"from {args.setup_hold_ps:g} ps later to {args.clock_to_output_pct:g}% of the block's own figure earlier.\n\n")
        report.write(f"{'corner':6s}  {'check':15s}  {'arcs':>5s}  {'worst':>8s}{'':9s}  {'at':24s}  {'over':>5s}\n")
        report.write("\n".join(lines) + "\n\n")
        for pattern, text in NOT_COMPARED:
            if pattern in left_out:
                report.write(f"not compared: {pattern}, {text}\n")
        for text in failures:
            report.write(f"error: {text}\n")
        verdict = f"FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else "") \
            if failures else "PASS"
        report.write(f"view_check: {verdict}\n")
    print("\n".join(f"view_check: {line}" for line in lines))
    print(f"view_check: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
