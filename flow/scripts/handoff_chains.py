#!/usr/bin/env python3
import argparse
import os
import re
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import scan_chains  # noqa: E402

TOP_GROUP = scan_chains.TOP_GROUP


def say(text):
    print(f"handoff_chains: {text}", flush=True)


def described(path, failures, label):
    segments = scan_chains.parse_description(path, failures, label)
    if not segments:
        failures.append(f"{label} {path} holds no segment")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("bank_netlist")
    parser.add_argument("top_description")
    parser.add_argument("bank_description")
    parser.add_argument("output")
    args = parser.parse_args()

    # the chains as the netlists wire them, checked against both descriptions
    trace = SimpleNamespace(top=args.top_netlist, bank=args.bank_netlist, top_description=args.top_description,
                            bank_description=args.bank_description, bank_only=False, json=None)
    try:
        for path in (args.top_netlist, args.bank_netlist, args.top_description, args.bank_description):
            if not os.path.isfile(path):
                raise scan_chains.NetlistError(f"missing {path}")
        lines, failures, result = scan_chains.check(trace)
        top = described(args.top_description, failures, "top description")
        bank = described(args.bank_description, failures, "bank description")
    except (scan_chains.NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL {error}")
        return 1
    for line in lines:
        say(line)
    if failures or result is None:
        for text in failures:
            say(f"error: {text}")
        say(f"FAIL {failures[0] if failures else 'no chains traced'}")
        return 1

    chains = result["chains"]
    totals = {"cells": 0, "top": 0, "bank": 0, "latches": 0}
    blocks = []
    for c in range(scan_chains.TOP_CHAINS):
        chain = chains.get(str(c))
        if chain is None:
            failures.append(f"chain {c} was not traced")
            continue
        bank_index, segment_index = c // scan_chains.BANK_SEGMENTS, c % scan_chains.BANK_SEGMENTS
        bank_name = f"u_bank{bank_index}"
        own = [cell for cell in chain["cells"] if len(cell["path"]) == 1]
        inside = [cell for cell in chain["cells"] if len(cell["path"]) == 2]
        if len(own) + len(inside) != len(chain["cells"]):
            failures.append(f"chain {c}: a cell deeper than one bank")

        # chain c runs through the top's segment c, a lockup latch, then segment c%4 of bank c/4
        segment = top.get(c)
        if segment is None:
            failures.append(f"chain {c}: no segment {c} in the top's description")
            continue
        if segment["blocks"] != [(bank_name, segment_index)]:
            failures.append(f"chain {c}: the top's description continues into {segment['blocks']}, "
                            f"not {bank_name} segment {segment_index}")
        if len(segment["latches"]) != 1 or [name for name, _ in segment["latches"]] != chain["latches"]:
            failures.append(f"chain {c}: latches {chain['latches']} traced, {segment['latches']} described")
        if len(own) != segment["count"]:
            failures.append(f"chain {c}: {len(own)} of the top's cells, {segment['count']} in its description")
        bank_segment = bank.get(segment_index)
        if bank_segment is None or len(inside) != bank_segment["count"]:
            failures.append(f"chain {c}: {len(inside)} of {bank_name}'s cells, "
                            f"{bank_segment['count'] if bank_segment else 'none'} in the bank's description")
        if any(cell["path"][0] != bank_name for cell in inside):
            failures.append(f"chain {c}: cells of another bank than {bank_name}")
        groups = [TOP_GROUP, bank_index]
        if chain["groups"] != groups:
            failures.append(f"chain {c}: crosses groups {chain['groups']}, not {groups}")

        # A cell's parity is 1 where it holds the inverse of the bit that
        # entered at scan_in: every SDFHx1 passes its bit on from QN.
        parity = 0
        cells = []
        for cell in chain["cells"]:
            parity ^= cell["before"]
            cells.append((cell, parity))
            parity ^= 1
        parity ^= chain["out_parity"]
        latch, latch_master = segment["latches"][0] if segment["latches"] else ("none", "none")
        blocks.append((c, chain, own, inside, latch, latch_master, groups, parity, cells))
        totals["cells"] += len(chain["cells"])
        totals["top"] += len(own)
        totals["bank"] += len(inside)
        totals["latches"] += len(chain["latches"])

    # totals against the two descriptions
    top_cells = sum(segment["count"] for segment in top.values())
    bank_cells = sum(segment["count"] for segment in bank.values())
    top_latches = sum(len(segment["latches"]) for segment in top.values())
    banks = scan_chains.TOP_CHAINS // scan_chains.BANK_SEGMENTS
    if totals["top"] != top_cells:
        failures.append(f"{totals['top']} of the top's cells on chains, {top_cells} in its description")
    if totals["bank"] != banks * bank_cells:
        failures.append(f"{totals['bank']} bank cells on chains, {banks} x {bank_cells} in the bank's description")
    if totals["latches"] != top_latches or top_latches != scan_chains.TOP_CHAINS:
        failures.append(f"{totals['latches']} lockup latches on chains, {top_latches} in the top's description")
    if failures:
        for text in failures:
            say(f"error: {text}")
        say(f"FAIL {failures[0]}")
        return 1

    with open(args.output, "w") as output:
        output.write("# Scan chains of prf from scan_in[c] to scan_out[c], through the top's segment c, a lockup latch\n")
        output.write("# and segment c%4 of bank c/4. Names are the netlists' instances, a bank's behind its instance.\n")
        output.write("# Shift groups pulse in the order 0 to 3 (banks u_bank0 to u_bank3, shift_clk0 to shift_clk3), then 4\n")
        output.write("# (the top, shift_clk4), 1.6 ns apart in a shift frame. Each 'cell' line gives the cell's group and its\n")
        output.write("# parity, 1 where it holds the inverse of the bit that entered at scan_in. A chain 'inverts' when a\n")
        output.write("# bit leaves at scan_out inverted.\n")
        for c, chain, own, inside, latch, latch_master, groups, parity, cells in blocks:
            output.write(f"chain {c} from scan_in[{c}] to scan_out[{c}] cells {len(chain['cells'])} "
                         f"groups {' '.join(map(str, groups))} inverts {parity}\n")
            output.write(f"  segment top {c} cells {len(own)} group {TOP_GROUP}\n")
            for cell, cell_parity in cells[:len(own)]:
                output.write(f"  cell {cell['name']} group {cell['group']} parity {cell_parity}\n")
            output.write(f"  latch {latch} {latch_master} group {TOP_GROUP}\n")
            output.write(f"  segment {inside[0]['path'][0]} {c % scan_chains.BANK_SEGMENTS} cells {len(inside)} "
                         f"group {groups[1]}\n")
            for cell, cell_parity in cells[len(own):]:
                output.write(f"  cell {cell['name']} group {cell['group']} parity {cell_parity}\n")
            output.write(f"  to scan_out[{c}]\n")
    lengths = [len(block[1]["cells"]) for block in blocks]
    say(f"{len(blocks)} chains of {min(lengths)} to {max(lengths)} cells, {totals['cells']} in all: "
        f"{totals['top']} of the top's ({top_cells} described) and {totals['bank']} in the banks "
        f"({banks} x {bank_cells} described), {totals['latches']} lockup latches ({top_latches} described)")
    say(f"PASS, description in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
