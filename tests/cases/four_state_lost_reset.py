#!/usr/bin/env python3
# Deliberate test bug: a copy of the RTL in which axil_bvalid loses its reset.
import json
import shutil
import sys
from pathlib import Path

repo = Path(__file__).resolve().parents[2]
copy = Path(sys.argv[1] if len(sys.argv) > 1 else repo / "build" / "checks" / "four_state_bad")
if copy.exists():
    shutil.rmtree(copy)
design = json.loads((repo / "design.json").read_text())
for name in ["design.json", *design["files"]]:
    (copy / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(repo / name, copy / name)
shutil.copytree(repo / "sim", copy / "sim")

target = copy / "rtl" / "sb_axil_regs.sv"
text = target.read_text()
reset = "    if (axil_reset) begin\n      axil_bvalid <= 1'b0;\n"
if text.count(reset) != 1:
    sys.exit(f"the reset of axil_bvalid was not found in {target}")
target.write_text(text.replace(reset, "    if (axil_reset) begin\n"))
print(f"{copy}: rtl/sb_axil_regs.sv without the reset of axil_bvalid")
