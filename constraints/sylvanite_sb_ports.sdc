# CORE PORTS
set_input_delay {*}$core_clock -max 500 [get_ports core*_req_valid]
set_input_delay {*}$core_clock -min 0 [get_ports core*_req_valid]
set_output_delay {*}$core_clock -max 500 [get_ports {core*_req_ready core*_rsp_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {core*_req_ready core*_rsp_*}]

# L2 REQUEST AND FILL
set_input_delay {*}$core_clock -max 445 [get_ports {l2_credit l2_fill_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {l2_credit l2_fill_*}]
set_output_delay {*}$core_clock -max 445 [get_ports {l2_link_ready l2_req_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {l2_link_ready l2_req_*}]

# SNOOP
set_input_delay {*}$core_clock -max 555 [get_ports {snp_valid snp_addr* snp_id*}]
set_input_delay {*}$core_clock -min 0 [get_ports {snp_valid snp_addr* snp_id*}]
set_output_delay {*}$core_clock -max 555 [get_ports {snp_ready snp_ack_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {snp_ready snp_ack_*}]

# AXI4-LITE
# axil_clk_en is sampled on clk, every other AXI4-Lite port on axil_clk.
set_input_delay {*}$core_clock -max 780 [get_ports axil_clk_en]
set_input_delay {*}$core_clock -min 0 [get_ports axil_clk_en]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb*
  axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
  axil_rvalid axil_rdata* axil_rresp*}]
set_input_delay {*}$axil_clock -max 780 $axil_inputs
set_input_delay {*}$axil_clock -min 0 $axil_inputs
set_output_delay {*}$axil_clock -max 780 $axil_outputs
set_output_delay {*}$axil_clock -min 0 $axil_outputs

# SCAN PORTS
set_input_delay {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# RESETS
# The resets are asynchronous. Each gets a clock for check_setup, and the bound below
# replaces the setup check that the clock would imply.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axil_clock 0 [get_ports axil_rst_n]
# rst_n is asynchronous to clk and enters the core domain through a two-flop
# synchronizer. The bound keeps its wire to the first stage short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# Its synchronizer settles any hold race, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
# axil_rst_n is asynchronous to axil_clk and enters the register block through its own
# two-flop synchronizer. The bound keeps its wire to the first stage short.
set_max_delay 1111 -ignore_clock_latency -from [get_ports axil_rst_n]
# Its synchronizer settles any hold race, so no hold check applies.
set_false_path -hold -from [get_ports axil_rst_n]
