# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Shift holds test_mode high, which opens the axil_clk gate.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, which opens every other clock gate and selects the chains.
set_case_analysis 1 [get_ports scan_en]

source constraints/sylvanite_sb_common.sdc

# PORT BUDGETS
# With every gate open the register block runs on clk itself.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock $core_clock
source constraints/sylvanite_sb_ports.sdc
