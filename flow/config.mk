export DESIGN_NAME     = sylvanite_sb
export DESIGN_NICKNAME = sylvanite_sb
export PLATFORM        = asap7

export VERILOG_FILES      = $(FLOW_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = NUM_DESC $(NUM_DESC)
export SDC_FILE           = constraints/sylvanite_sb_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# LIBRARIES
# LVT gives the flops and clock buffers. RVT stays loaded for the axil_clk gate and the
# port drivers that the SDC names.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow carry chains at
# this size, so both are off and the Liberty mapping sees the plain gates.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIER_SEPARATOR   = /
export SYNTH_SCRIPT           = flow/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1

# Smallest register group with a clock gate of its own.
export CLOCK_GATE_MIN_FLOPS = 4
