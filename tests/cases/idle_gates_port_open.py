#!/usr/bin/env python3
# Deliberate test bug: a copy of the RTL in which port 6's unit gate is always enabled.
import json
import shutil
import sys
from pathlib import Path

repo = Path(__file__).resolve().parents[2]
copy = Path(sys.argv[1] if len(sys.argv) > 1 else repo / "build" / "checks" / "idle_gates_port_open")
if copy.exists():
    shutil.rmtree(copy)
design = json.loads((repo / "design.json").read_text())
for name in ["design.json", *design["files"]]:
    (copy / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(repo / name, copy / name)
shutil.copytree(repo / "sim", copy / "sim")

target = copy / "rtl" / "sb_stream_port.sv"
text = target.read_text()
enable = "  assign port_enable = gate_reset || port_busy || port_event;\n"
if text.count(enable) != 1:
    sys.exit(f"the enable of the port gate was not found in {target}")
target.write_text(text.replace(enable, enable.replace(";\n", " || (PORT == 6);\n")))
print(f"{copy}: rtl/sb_stream_port.sv with port 6's gate enable tied high")
