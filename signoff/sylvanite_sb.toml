include = "signoff/sylvanite_sb.limits.toml"
design = "design.json"

# A flat block of about 100,000 cells: every tool gets three times its stock time-out.
patience = 3

[files]
synth = "build/flow/feco/1_synth.v"
odb = "build/flow/eco2/final.odb"
gds = "build/flow/eco2/final.gds"

# Power is taken over the workload run's steady window, between the two figures that the
# run prints.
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
sdc = ["constraints/sylvanite_sb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sylvanite_sb_shift.sdc"]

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

# A held-open unit gate changes no output and no register, so only the idle-gate check
# sees it.
[[fault]]
patch = "tests/faults/idle_gates_l2_open.patch"
command = "make check-idle-gates"
says = "FAIL idle_gates: unit gates open in the idle window: L2 unit"

# A register block that raises arready while a read response waits answers every read of a
# master that waits for each response. The bench's port monitor and its reads shown early
# in the regs run must catch it.
[[fault]]
patch = "tests/faults/axil_read_ready_or.patch"
fails = "bench:run/test=regs"
