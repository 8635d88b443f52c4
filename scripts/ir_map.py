#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# Static IR drop map of one supply net
# =============================================================================

import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import tomllib
import zlib

import numpy

# -----------------------------------------------------------------------------
# Font
# -----------------------------------------------------------------------------

# 5 x 7 glyphs, one row a byte with the left column in bit 4.
GLYPHS = {
    " ": "00 00 00 00 00 00 00", "!": "04 04 04 04 00 00 04", '"': "0a 0a 0a 00 00 00 00",
    "#": "0a 0a 1f 0a 1f 0a 0a", "$": "04 0f 14 0e 05 1e 04", "%": "18 19 02 04 08 13 03",
    "&": "0c 12 14 08 15 12 0d", "'": "0c 04 08 00 00 00 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "*": "00 04 15 0e 15 04 00", "+": "00 04 04 1f 04 04 00",
    ",": "00 00 00 00 0c 04 08", "-": "00 00 00 1f 00 00 00", ".": "00 00 00 00 00 0c 0c",
    "/": "00 01 02 04 08 10 00", "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e",
    "2": "0e 11 01 02 04 08 1f", "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02",
    "5": "1f 10 1e 01 01 11 0e", "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08",
    "8": "0e 11 11 0e 11 11 0e", "9": "0e 11 11 0f 01 02 0c", ":": "00 0c 0c 00 0c 0c 00",
    ";": "00 0c 0c 00 0c 04 08", "<": "02 04 08 10 08 04 02", "=": "00 00 1f 00 1f 00 00",
    ">": "08 04 02 01 02 04 08", "?": "0e 11 01 02 04 00 04", "@": "0e 11 01 0d 15 15 0e",
    "A": "0e 11 11 11 1f 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f", "[": "0e 08 08 08 08 08 0e",
    "\\": "00 10 08 04 02 01 00", "]": "0e 02 02 02 02 02 0e", "^": "04 0a 11 00 00 00 00",
    "_": "00 00 00 00 00 00 1f", "`": "08 04 02 00 00 00 00", "a": "00 00 0e 01 0f 11 0f",
    "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e", "d": "01 01 0d 13 11 11 0f",
    "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08", "g": "00 0f 11 11 0f 01 0e",
    "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e", "j": "02 00 06 02 02 12 0c",
    "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e", "m": "00 00 1a 15 15 11 11",
    "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e", "p": "00 00 1e 11 1e 10 10",
    "q": "00 00 0d 13 0f 01 01", "r": "00 00 16 19 10 10 10", "s": "00 00 0e 10 0e 01 1e",
    "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d", "v": "00 00 11 11 11 0a 04",
    "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11", "y": "00 00 11 11 0f 01 0e",
    "z": "00 00 1f 02 04 08 1f", "{": "02 04 04 08 04 04 02", "|": "04 04 04 04 04 04 04",
    "}": "08 04 04 02 04 04 08", "~": "00 00 08 15 02 00 00",
}

TEXT_SCALE = 2
TEXT_ADVANCE = 6 * TEXT_SCALE
TEXT_HEIGHT = 7 * TEXT_SCALE


def draw_text(image, left, top, text, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        rows = [int(value, 16) for value in GLYPHS.get(character, GLYPHS["?"]).split()]
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * TEXT_SCALE
                    x = left + index * TEXT_ADVANCE + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = colour


# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------

RAMP = numpy.array([(48, 18, 59), (70, 134, 251), (27, 229, 181), (164, 252, 60),
                    (251, 185, 56), (227, 68, 10), (122, 4, 3)], dtype=float)
OVER_LIMIT = (255, 0, 255)
EMPTY = (205, 205, 205)
WHITE = (255, 255, 255)


def ramp(shares):
    """Colours for shares of the limit between 0 and 1."""
    position = numpy.clip(shares, 0.0, 1.0) * (len(RAMP) - 1)
    lower = numpy.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - lower)[..., None]
    return (RAMP[lower] * (1 - weight) + RAMP[lower + 1] * weight).astype(numpy.uint8)


# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------

def write_png(path, image, caption):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Description\x00" + caption.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def netlist_instances(path):
    """Instance names of a flat Verilog netlist, without escapes."""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    return names


def die_size(path):
    """Width and height in um from the DIEAREA of a DEF."""
    units = 1000.0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                return (max(numbers[0::2]) - min(numbers[0::2])) / units, \
                       (max(numbers[1::2]) - min(numbers[1::2])) / units
    sys.exit(f"ir_map: {path} has no DIEAREA")


def read_voltages(path):
    """Instance, x and y in um, and voltage of each pin row."""
    names, points = [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            row = {key.strip(): value for key, value in row.items()}
            names.append(row["Instance"].replace("\\", ""))
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: {path} holds no pin voltages")
    return names, numpy.array(points)


def file_digest(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def check_layout(report_path, def_path, start_def):
    with open(report_path) as stream:
        inputs = json.load(stream).get("inputs", {})
    # The run of an ECO with its frozen check also records the layout that
    # the ECO started from.
    recorded = [digest for name, digest in inputs.items() if name.endswith(".def")]
    if start_def and len(recorded) > 1 and file_digest(start_def) in recorded:
        recorded.remove(file_digest(start_def))
    if file_digest(def_path) not in recorded:
        sys.exit(f"ir_map: the sign-off run of {report_path} read another layout than {def_path}")
    if len(recorded) != 1:
        sys.exit(f"ir_map: {report_path} records {len(recorded)} DEF files, expected one")


# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of a supply net as a PNG map.")
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the drop analysis")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="net voltage without drop, V")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage that percentages refer to, V")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--netlist", help="netlist whose instances count for the worst drop")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the die size")
    parser.add_argument("--workload", required=True, help="workload name for the title")
    parser.add_argument("--estimate", action="store_true", help="mark the map as an estimate")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run that wrote the voltages")
    parser.add_argument("--start-def", help="DEF of the layout that an ECO started from, recorded in the same run")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size, um")
    parser.add_argument("--scale", type=int, default=5, help="pixels per bin")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Drop files of a sign-off run count only for the layout that the run read.
    if arguments.signoff_report:
        check_layout(arguments.signoff_report, arguments.def_file, arguments.start_def)

    with open(arguments.limits, "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    limit_volts = limit_pct / 100 * arguments.supply

    names, points = read_voltages(arguments.voltages)
    drops = numpy.abs(points[:, 2] - arguments.nominal)

    # Fill, tap and decap cells carry no logic and are drawn but not counted.
    counted = numpy.ones(len(names), dtype=bool)
    if arguments.netlist:
        instances = netlist_instances(arguments.netlist)
        counted = numpy.array([name in instances for name in names])
        if not counted.any():
            sys.exit(f"ir_map: no instance of {arguments.voltages} is in {arguments.netlist}")
    worst_index = int(numpy.argmax(numpy.where(counted, drops, -1.0)))
    worst = drops[worst_index]
    worst_pct = 100 * worst / arguments.supply

    kind = "estimate" if arguments.estimate else "sign-off"
    verdict = "over" if worst > limit_volts else "within"
    figure = (f"{arguments.net} {arguments.workload}: worst drop {worst * 1e3:.2f} mV "
              f"({worst_pct:.2f}% of {arguments.supply:.2f} V), {verdict} the limit of "
              f"{limit_volts * 1e3:.1f} mV ({limit_pct:g}%), {kind}")

    # Worst drop in each bin
    die_width, die_height = die_size(arguments.def_file)
    columns = int(numpy.ceil(die_width / arguments.bin))
    rows = int(numpy.ceil(die_height / arguments.bin))
    column = numpy.clip((points[:, 0] / arguments.bin).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] / arguments.bin).astype(int), 0, rows - 1)
    grid = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(grid, (row, column), drops)

    cells = ramp(grid / limit_volts)
    cells[grid > limit_volts] = OVER_LIMIT
    cells[grid < 0] = EMPTY
    cells = cells[::-1].repeat(arguments.scale, axis=0).repeat(arguments.scale, axis=1)

    # Page: title, map and colour bar
    title = (f"mxu {arguments.net}, {arguments.workload} workload, static drop"
             f"{' (estimate)' if arguments.estimate else ''}")
    place = f"worst {worst * 1e3:.2f} mV ({worst_pct:.2f}%) at {names[worst_index]}"
    margin = 16
    map_height, map_width, _ = cells.shape
    text_width = TEXT_ADVANCE * max(len(title), len(place))
    width = max(map_width, text_width) + 2 * margin
    map_top = margin + 2 * (TEXT_HEIGHT + 8)
    bar_top = map_top + map_height + 14
    height = bar_top + 14 + 10 + TEXT_HEIGHT + margin
    image = numpy.full((height, width, 3), WHITE, dtype=numpy.uint8)

    draw_text(image, margin, margin, title)
    draw_text(image, margin, margin + TEXT_HEIGHT + 8, place)

    image[map_top - 1:map_top + map_height + 1, margin - 1:margin + map_width + 1] = (0, 0, 0)
    image[map_top:map_top + map_height, margin:margin + map_width] = cells

    bar_width = map_width // 2
    shares = numpy.linspace(0.0, 1.0, bar_width)
    image[bar_top:bar_top + 14, margin:margin + bar_width] = ramp(shares)[None, :, :]
    image[bar_top - 4:bar_top + 18, margin + bar_width - 1:margin + bar_width + 1] = (0, 0, 0)
    label_top = bar_top + 14 + 10
    draw_text(image, margin, label_top, "0 mV")
    limit_label = f"limit {limit_volts * 1e3:.1f} mV"
    draw_text(image, margin + bar_width - TEXT_ADVANCE * len(limit_label), label_top, limit_label)

    legend = margin + bar_width + 24
    image[bar_top:bar_top + 14, legend:legend + 14] = OVER_LIMIT
    draw_text(image, legend + 20, bar_top, "over the limit")
    legend += 20 + TEXT_ADVANCE * 16
    image[bar_top:bar_top + 14, legend:legend + 14] = EMPTY
    draw_text(image, legend + 20, bar_top, "no cell pin")
    draw_text(image, margin + bar_width + 24, label_top,
              f"die {die_width:.1f} x {die_height:.1f} um, {arguments.bin:g} um bins")

    write_png(arguments.output, image, figure)
    print(figure)


if __name__ == "__main__":
    main()
