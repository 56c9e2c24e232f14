# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]

# The register block runs on every second clk edge. Its clock is the output of the gate
# that axil_clk_en opens, declared on the gate's pin because no divider register exists.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_reset/u_axil_gate/u_icg/GCLK]

# MODE
# Functional operation holds both test inputs low: every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/sylvanite_sb_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]
source constraints/sylvanite_sb_ports.sdc
