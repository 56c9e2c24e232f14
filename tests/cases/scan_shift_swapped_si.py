#!/usr/bin/env python3
# Deliberate test bug: the netlist of a database with the scan inputs of two scan flops swapped.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from gate_sim import write_netlist  # noqa: E402

database, target = sys.argv[1], Path(sys.argv[2]).resolve()
target.parent.mkdir(parents=True, exist_ok=True)
write_netlist(database, target, target.parent)
text = target.read_text()
# The scan input of a flop is the B1 pin of its scan multiplexer, an AO22 named after it.
pins = []
for mux in re.finditer(r"AO22x\w+\s+\S*_scan_mux\s*\(.*?\);", text, re.DOTALL):
    pin = re.search(r"\.B1\(([^()]*)\)", mux.group(0))
    if pin:
        pins.append(re.search(re.escape(pin.group(0)), text[mux.start():]).span())
        pins[-1] = (mux.start() + pins[-1][0], mux.start() + pins[-1][1], pin.group(1))
if len(pins) < 2:
    sys.exit(f"no two scan multiplexers in the netlist of {database}")
first, second = pins[0], pins[len(pins) // 2]
target.write_text(text[:first[0]] + f".B1({second[2]})" + text[first[1]:second[0]] + f".B1({first[2]})"
                  + text[second[1]:])
print(f"{target}: scan input nets {first[2]} and {second[2]} swapped")
