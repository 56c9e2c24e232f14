#!/usr/bin/env python3
"""Count the detailed router's violations by the kind of cell that they sit on.

Usage: drc_cells.py VIOLATIONS.rpt CELLS.txt OUT.txt

VIOLATIONS.rpt is the router's report (-output_drc); CELLS.txt has one placed cell a
line, "MASTER XMIN YMIN XMAX YMAX" in um (flow/route_probe.tcl writes it). A violation
belongs to the cell under the centre of its box, or to no cell where the centre lies
in a gap of the rows or on a macro. For each kind the output gives its cells, its share
of the cell area, its share of the violations, and the ratio of the two, so that a kind
with a ratio well over 1 holds more violations than its area would give it.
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


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.search(master):
            return name
    raise ValueError(master)


def read_cells(path):
    cells = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"drc_cells: {path}:{number}: cannot read {line.strip()!r}")
            master = fields[0]
            box = tuple(float(value) for value in fields[1:])
            cells.append((kind_of(master), box))
    if not cells:
        sys.exit(f"drc_cells: {path} lists no cells")
    return cells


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
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    violations_path, cells_path, out_path = sys.argv[1:]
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
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
