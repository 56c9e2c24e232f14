#!/usr/bin/env python3
# Deliberate test bug: a copy of the RTL in which port 6's unit gate is always enabled.
from rtl_copy import edited_copy

enable = "  assign port_enable = gate_reset || port_busy || port_event;\n"
copy = edited_copy("idle_gates_port_open", "rtl/sb_stream_port.sv", enable,
                   enable.replace(";\n", " || (PORT == 6);\n"), "the enable of the port gate")
print(f"{copy}: rtl/sb_stream_port.sv with port 6's gate enable tied high")
