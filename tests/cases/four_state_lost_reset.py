#!/usr/bin/env python3
# Deliberate test bug: a copy of the RTL in which axil_bvalid loses its reset.
from rtl_copy import edited_copy

reset = "    if (axil_reset) begin\n      axil_bvalid <= 1'b0;\n"
copy = edited_copy("four_state_bad", "rtl/sb_axil_regs.sv", reset, "    if (axil_reset) begin\n",
                   "the reset of axil_bvalid")
print(f"{copy}: rtl/sb_axil_regs.sv without the reset of axil_bvalid")
