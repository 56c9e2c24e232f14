include = "signoff/sylvanite_sb.limits.toml"
name = "sylvanite_sb-b0"
design = "design.json"

# A flat block of about 100,000 cells: every tool gets three times its stock time-out.
patience = 3

[files]
synth = "build/flow/feco/1_synth.v"
odb = "build/flow/b0/final.odb"
gds = "build/flow/b0/final.gds"

# B0 is a timing ECO on the A0 routed database. The clock tree, the pins, the outline
# and the power grid above the signal layers (V7 to M9) stay as they are. Macros and
# taps are held by checks/b0_disturbance.tcl, since freezing placement here would hold
# every standard cell too.
[frozen]
start = "build/flow/eco2/final.odb"
keep = ["clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sylvanite_sb_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sylvanite_sb_b0_shift.sdc"]

# B0 TARGETS
# Hold uncertainty of 10 ps on every clock in both modes. The locked limits keep the
# 150 ps design slew limit, and the B0 SDC holds data nets to 100 ps, which electrical
# judges.
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.033]

# The specification's limits give no budget to the scan ports in functional mode, or to
# any port in shift mode. The SDC gives them the budgets below.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# AXI4-Lite: every register is a 32-bit word, and the block answers only OKAY or SLVERR.
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the responses are OKAY (00) and SLVERR (10) only, so the low bit of BRESP and RRESP is always 0"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets come from outside and are synchronized for assertion and release in their own domains"
