#!/usr/bin/env python3
# Deliberate test bug: the netlist of a database with the SI pins of two scan flops swapped.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from gate_sim import write_netlist  # noqa: E402

database, target = sys.argv[1], Path(sys.argv[2]).resolve()
target.parent.mkdir(parents=True, exist_ok=True)
write_netlist(database, target, target.parent)
text = target.read_text()
pins = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if len(pins) < 2:
    sys.exit(f"no two SI pins in the netlist of {database}")
first, second = pins[0], pins[len(pins) // 2]
target.write_text(text[:first.start()] + second.group(0) + text[first.end():second.start()] + first.group(0)
                  + text[second.end():])
print(f"{target}: SI nets {first.group(1)} and {second.group(1)} swapped")
