# Register enables become clock gates ahead of flop mapping. The stock script calls
# dfflibmap once, and 'yosys -import' keeps a procedure that already has the name.
proc dfflibmap { args } {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
