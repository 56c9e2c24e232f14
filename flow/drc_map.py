#!/usr/bin/env python3
"""Picture of a detailed-route violation report: violations per 2 um bin over the die."""
import re
import struct
import sys
import zlib

BIN = 2.0


def read_report(path):
    points = []
    for line in open(path):
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return points


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                     + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) != 5:
        sys.exit('usage: drc_map.py REPORT MACROS DIE_WIDTHxHEIGHT OUTPUT.png')
    report, macro_file, die, output = sys.argv[1:]
    die_width, die_height = (float(value) for value in die.split('x'))
    points = read_report(report)
    if not points:
        sys.exit(f'{report}: no violations with a bounding box')
    columns, rows = int(die_width / BIN) + 1, int(die_height / BIN) + 1
    counts = [0] * (columns * rows)
    for x, y in points:
        counts[min(rows - 1, int(y / BIN)) * columns + min(columns - 1, int(x / BIN))] += 1

    # Violations from dark blue (none) through red to yellow (12 or more in a bin).
    scale = 3
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            level = min(1.0, counts[row * columns + column] / 12.0)
            colour = (int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)), 60 if level == 0 else 0)
            for dy in range(scale):
                for dx in range(scale):
                    offset = ((height - 1 - (row * scale + dy)) * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(colour)

    # Macro outlines in white.
    for line in open(macro_file):
        x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
        left, right = int(x0 / BIN * scale), min(width - 1, int(x1 / BIN * scale))
        bottom, top = int(y0 / BIN * scale), min(height - 1, int(y1 / BIN * scale))
        for x in range(left, right + 1):
            for y in (bottom, top):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b'\xff\xff\xff'
        for y in range(bottom, top + 1):
            for x in (left, right):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b'\xff\xff\xff'
    write_png(output, width, height, pixels)
    print(f'{output}: {len(points)} violations, at most {max(counts)} in a {BIN:g} um bin')


main()
