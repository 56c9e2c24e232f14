#!/usr/bin/env python3
"""Count the detailed router's violations by the kind of cell that they sit on.

Usage: drc_cells.py VIOLATIONS.rpt CELLS.txt OUT.txt [MACROS.txt]

VIOLATIONS.rpt is the router's report (-output_drc); CELLS.txt has one placed cell a
line, "MASTER XMIN YMIN XMAX YMAX" in um, and MACROS.txt one macro a line, "NAME XMIN
YMIN XMAX YMAX" (flow/route_probe.tcl writes both). A violation
belongs to the cell under the centre of its box, or to no cell where the centre lies
in a gap of the rows or on a macro. For each kind the output gives its cells, its share
of the cell area, its share of the violations, and the ratio of the two, so that a kind
with a ratio well over 1 holds more violations than its area would give it.

With MACROS.txt, a second table counts the violations in square windows of DENSITY_BIN
um by the windows' cell density, the cell area over the window's area off the macros,
for the windows that macros cover by less than a tenth.
"""
import re
import sys
from collections import Counter, defaultdict

# Cell kinds, first match wins.
KINDS = [
    ("scan flop (SDFH)", re.compile(r"^SDFH")),
    ("other flop or latch", re.compile(r"^(DFF|DHL|DLL|SDF)")),
    ("clock gate (ICG)", re.compile(r"^ICG")),
    ("delay cell (HB*xp67)", re.compile(r"^HB\dxp67")),
    ("buffer", re.compile(r"^BUF")),
    ("inverter", re.compile(r"^INV")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE")),
    ("logic", re.compile(r".")),
]
BIN = 2.0  # um, the side of the search grid
DENSITY_BIN = 5.0  # um, the side of a density window


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.search(master):
            return name
    raise ValueError(master)


# "NAME XMIN YMIN XMAX YMAX" a line, in um.
def read_boxes(path):
    boxes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_cells: {path}:{number}: cannot read {line.strip()!r}")
            boxes.append((fields[0], tuple(float(value) for value in fields[1:])))
    return boxes


def read_cells(path):
    cells = [(kind_of(master), box) for master, box in read_boxes(path)]
    if not cells:
        sys.exit(f"drc_cells: {path} lists no cells")
    return cells


def read_macros(path):
    return [box for _, box in read_boxes(path)]


# Violations by the cell density of their window. A window's area off the macros is
# sampled on a 5 x 5 grid of points.
def density_table(cells, violations, macros):
    side = DENSITY_BIN
    area = Counter()
    for _, (x0, y0, x1, y1) in cells:
        area[(int((x0 + x1) / 2 // side), int((y0 + y1) / 2 // side))] += (x1 - x0) * (y1 - y0)
    found = Counter((int(x // side), int(y // side)) for _, _, x, y in violations)
    right = max(box[2] for _, box in cells)
    top = max(box[3] for _, box in cells)
    rows = defaultdict(lambda: [0, 0])
    for gx in range(int(right // side) + 1):
        for gy in range(int(top // side) + 1):
            points = [(gx * side + (a + 0.5) * side / 5, gy * side + (b + 0.5) * side / 5)
                      for a in range(5) for b in range(5)]
            off = sum(1 for x, y in points
                      if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros))
            if off < 23:
                continue
            density = area[(gx, gy)] / (off / 25 * side * side)
            row = rows[min(int(density * 10), 9)]
            row[0] += 1
            row[1] += found[(gx, gy)]
    lines = ["", f"by the cell density of {side:g} um windows off the macros",
             f"{'density':10} {'windows':>8} {'violations':>10} {'per window':>10}"]
    for band in sorted(rows):
        windows, count = rows[band]
        lines.append(f"{band / 10:.1f} - {(band + 1) / 10:.1f}  {windows:8d} {count:10d} {count / windows:10.1f}")
    return lines


def read_violations(path):
    text = open(path).read()
    blocks = text.split("violation type:")[1:]
    violations = []
    for block in blocks:
        kind = block.split("\n", 1)[0].strip()
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not match:
            sys.exit(f"drc_cells: a violation in {path} has no box: {block[:120]!r}")
        x0, y0, x1, y1 = (float(match.group(i)) for i in range(1, 5))
        violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
    if "violation type:" not in text and text.strip():
        sys.exit(f"drc_cells: {path} holds text but no violation")
    return violations


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    violations_path, cells_path, out_path = sys.argv[1:4]
    cells = read_cells(cells_path)
    violations = read_violations(violations_path)

    grid = defaultdict(list)
    area = Counter()
    count = Counter()
    for index, (kind, (x0, y0, x1, y1)) in enumerate(cells):
        area[kind] += (x1 - x0) * (y1 - y0)
        count[kind] += 1
        for gx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for gy in range(int(y0 // BIN), int(y1 // BIN) + 1):
                grid[(gx, gy)].append(index)

    placed = Counter()
    by_layer = defaultdict(Counter)
    for violation_kind, layer, x, y in violations:
        owner = "no cell"
        for index in grid.get((int(x // BIN), int(y // BIN)), []):
            kind, (x0, y0, x1, y1) = cells[index]
            if x0 <= x < x1 and y0 <= y < y1:
                owner = kind
                break
        placed[owner] += 1
        by_layer[owner][f"{violation_kind} {layer}"] += 1

    total_area = sum(area.values())
    total = len(violations)
    lines = [f"{total} violations, {len(cells)} cells, {total_area:.1f} um2 of cell area",
             f"{'kind':24} {'cells':>7} {'area %':>7} {'violations':>10} {'viol. %':>8} {'ratio':>6}"]
    for name, _ in KINDS + [("no cell", None)]:
        share_area = 100.0 * area[name] / total_area if name in area else 0.0
        share = 100.0 * placed[name] / total if total else 0.0
        ratio = f"{share / share_area:6.2f}" if share_area else "     -"
        lines.append(f"{name:24} {count[name]:7d} {share_area:7.2f} {placed[name]:10d} {share:8.2f} {ratio}")
    lines.append("")
    for name in sorted(by_layer, key=lambda k: -placed[k]):
        top = ", ".join(f"{key} {value}" for key, value in by_layer[name].most_common(4))
        lines.append(f"{name}: {top}")
    if len(sys.argv) == 5:
        lines += density_table(cells, violations, read_macros(sys.argv[4]))
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
