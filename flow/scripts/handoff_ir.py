#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

SUPPLY_V = 0.7
HEADERS = (
    ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"],
    ["instance", "terminal", "layer", "x_um", "y_um", "voltage_v"],
)
WORKLOADS = {"func": "functional peak", "shift": "full shift"}

# 5 x 7 glyphs, one row of five pixels a number, top row first
GLYPHS = {
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c", "A": "0e 11 11 1f 11 11 11", "B": "1e 11 11 1e 11 11 1e",
    "C": "0e 11 10 10 10 11 0e", "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f",
    "F": "1f 10 10 1e 10 10 10", "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11",
    "I": "0e 04 04 04 04 04 0e", "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1f", "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0e 11 11 11 11 11 0e", "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d",
    "R": "1e 11 11 1e 14 12 11", "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0e", "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a",
    "X": "11 11 0a 04 0a 11 11", "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    ".": "00 00 00 00 00 0c 0c", "%": "18 19 02 04 08 13 03", "-": "00 00 00 1f 00 00 00",
    ",": "00 00 00 00 0c 04 08", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ":": "00 0c 0c 00 0c 0c 00", "/": "00 01 02 04 08 10 00", " ": "00 00 00 00 00 00 00",
}

# viridis, from dark (no drop) to yellow (the map's worst)
COLOURS = [(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
           (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)]
EMPTY = (236, 236, 236)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


class MapError(Exception):
    pass


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(COLOURS) - 1)
    low = min(int(share), len(COLOURS) - 2)
    part = share - low
    return tuple(round(a + part * (b - a)) for a, b in zip(COLOURS[low], COLOURS[low + 1]))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            self.rows[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    def text(self, x, y, words, scale=2):
        for char in words.upper():
            rows = GLYPHS.get(char)
            if rows is None:
                raise MapError(f"no glyph for '{char}'")
            for row, bits in enumerate(rows.split()):
                value = int(bits, 16)
                for column in range(5):
                    if value & (0x10 >> column):
                        self.box(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                 y + (row + 1) * scale, BLACK)
            x += 6 * scale

    def save(self, path):
        raw = bytearray()
        previous = None
        for row in self.rows:
            # a row like the one above is stored as its difference, all zeros
            if row == previous:
                raw += b"\x02" + bytes(len(row))
            else:
                raw += b"\x00" + row
            previous = row

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
            stream.write(chunk(b"IEND", b""))


def outline(lef):
    with open(lef) as stream:
        for line in stream:
            match = re.match(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise MapError(f"{lef} gives no SIZE")


def read_drops(path, net, factor):
    """each node's drop in volts at 1.25 times the power, and the worst node"""
    nodes = []
    worst = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header not in HEADERS:
            raise MapError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise MapError(f"{path} line {number} not understood: {','.join(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise MapError(f"{path} line {number} not understood: {','.join(row)}")
            drop = factor * (SUPPLY_V - volts if net == "VDD" else volts)
            nodes.append((x, y, drop))
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[1], x, y)
    if not nodes:
        raise MapError(f"{path} holds no node")
    return nodes, worst


def draw(path, titles, bins, bin_um, size, top_mv):
    width_um, height_um = size
    scale = max(1, round(1000 / width_um)) if width_um > 200 else round(600 / width_um)
    margin = 12
    map_width = math.ceil(width_um * scale)
    map_height = math.ceil(height_um * scale)
    picture = Picture(map_width + 2 * margin, map_height + 112)
    for line, title in enumerate(titles):
        picture.text(margin, 8 + 20 * line, title)
    top = 52
    picture.box(margin - 1, top - 1, margin + map_width + 1, top + map_height + 1, BLACK)
    picture.box(margin, top, margin + map_width, top + map_height, EMPTY)
    for (column, row), drop in bins.items():
        x0 = margin + round(column * bin_um * scale)
        x1 = margin + min(map_width, round((column + 1) * bin_um * scale))
        # rows count from the south edge, pixels from the top
        y1 = top + map_height - round(row * bin_um * scale)
        y0 = top + map_height - min(map_height, round((row + 1) * bin_um * scale))
        # A macro's or bank's supply pins are one node each. Alone among
        # empty bins they get a framed square, so that they can be seen.
        alone = not any((column + dx, row + dy) in bins for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy)
        if alone:
            x_mid, y_mid = (x0 + x1) // 2, (y0 + y1) // 2
            picture.box(x_mid - 7, y_mid - 7, x_mid + 8, y_mid + 8, BLACK)
            x0, y0, x1, y1 = x_mid - 5, y_mid - 5, x_mid + 6, y_mid + 6
        picture.box(x0, y0, x1, y1, colour(drop / top_mv if top_mv > 0 else 0.0))
    bar = top + map_height + 14
    bar_width = min(map_width, 400)
    for x in range(bar_width):
        picture.box(margin + x, bar, margin + x + 1, bar + 14, colour(x / (bar_width - 1)))
    picture.text(margin, bar + 22, "0 MV")
    label = f"{top_mv:.2f} MV"
    picture.text(margin + bar_width - 12 * len(label), bar + 22, label)
    picture.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEVEL:LEF for the outline")
    parser.add_argument("--limit", action="append", required=True, help="LEVEL:PERCENT at 1.25 times the power")
    parser.add_argument("--report", action="append", default=[], help="LEVEL:REPORT of the sign-off run the functional maps come from")
    parser.add_argument("--bin", action="append", required=True, help="LEVEL:UM")
    # FACTOR scales a table's drop to 1.25 times the workload's power. The
    # grid is linear, so the drop scales with the power.
    parser.add_argument("--map", action="append", required=True, help="LEVEL:WORKLOAD:NET:FACTOR:VOLTAGES")
    args = parser.parse_args()

    def pairs(items, kind=str):
        found = {}
        for item in items:
            level, _, value = item.partition(":")
            if not value:
                raise MapError(f"'{item}' is not LEVEL:VALUE")
            found[level] = kind(value)
        return found

    try:
        lefs = pairs(args.lef)
        limits = pairs(args.limit, float)
        reports = pairs(args.report)
        bins_um = pairs(args.bin, float)
        os.makedirs(args.out, exist_ok=True)
        summary = []
        over = []
        worst_at_one = {}
        for spec in args.map:
            fields = spec.split(":", 4)
            if len(fields) != 5:
                raise MapError(f"'{spec}' is not LEVEL:WORKLOAD:NET:FACTOR:VOLTAGES")
            level, workload, net, factor, voltages = fields
            if workload not in WORKLOADS or net not in ("VDD", "VSS"):
                raise MapError(f"'{spec}': unknown workload or net")
            for table, name in ((lefs, "LEF"), (limits, "limit"), (bins_um, "bin")):
                if level not in table:
                    raise MapError(f"no {name} for {level}")
            nodes, worst = read_drops(voltages, net, float(factor))
            if workload == "func":
                worst_at_one[(level, net)] = worst[0] / float(factor)

            bin_um = bins_um[level]
            bins = {}
            counts = {}
            for x, y, drop in nodes:
                key = (int(x // bin_um), int(y // bin_um))
                bins[key] = max(bins.get(key, 0.0), 1e3 * drop)
                counts[key] = counts.get(key, 0) + 1
            stem = os.path.join(args.out, f"{level}_{workload}_{net.lower()}")
            with open(stem + ".csv", "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["x_um", "y_um", "bin_um", "worst_drop_mv", "nodes"])
                for key in sorted(bins, key=lambda item: (item[1], item[0])):
                    writer.writerow([f"{key[0] * bin_um:.2f}", f"{key[1] * bin_um:.2f}", f"{bin_um:g}",
                                     f"{bins[key]:.4f}", counts[key]])

            drop_mv = 1e3 * worst[0]
            pct = 100 * worst[0] / SUPPLY_V
            titles = [f"{level.replace('_', ' ')} {net}, {WORKLOADS[workload]} at 1.25 x power",
                      f"worst {drop_mv:.2f} mV, {pct:.3f}% of {SUPPLY_V} V"]
            draw(stem + ".png", titles, bins, bin_um, outline(lefs[level]), drop_mv)
            verdict = "within" if pct <= limits[level] else "OVER"
            if verdict == "OVER":
                over.append(f"{level} {workload} {net} {pct:.3f}% over the share of {limits[level]}%")
            line = (f"{level:8s} {workload:5s} {net}  {drop_mv:6.2f} mV  {pct:6.3f}%  {verdict} the share of "
                    f"{limits[level]}%  worst at {worst[1]}/{worst[2]} ({worst[3]:.2f}, {worst[4]:.2f}) um, "
                    f"{len(nodes)} nodes")
            summary.append(line)
            print(f"handoff_ir: {line}")

        # the functional tables must be the sign-off run's own
        for level, report in reports.items():
            with open(report) as stream:
                figures = json.load(stream).get("figures", {})
            if "ir_drop_mv" not in figures:
                raise MapError(f"{report} has no ir_drop_mv")
            ours = [value for (name, net), value in worst_at_one.items() if name == level]
            if len(ours) != 2:
                raise MapError(f"{level}: {len(ours)} functional maps, two expected")
            if abs(1e3 * max(ours) - figures["ir_drop_mv"]) > 0.01:
                raise MapError(f"{level}: the tables give {1e3 * max(ours):.3f} mV at 1.0 times the power, "
                               f"{report} {figures['ir_drop_mv']:.3f} mV")
            summary.append(f"{level}: functional tables agree with {os.path.basename(report)}, "
                           f"{figures['ir_drop_mv']:.3f} mV at 1.0 times {figures.get('power_mw', 0):.2f} mW")

        with open(os.path.join(args.out, "summary.txt"), "w") as stream:
            stream.write(f"Static drop at 1.25 times the power of each workload, of {SUPPLY_V} V\n")
            stream.write("\n".join(summary) + "\n")
    except (OSError, ValueError, MapError) as error:
        print(f"handoff_ir: FAIL {error}")
        return 1
    if over:
        print(f"handoff_ir: FAIL {'; '.join(over)}")
        return 1
    print("handoff_ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
