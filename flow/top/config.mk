# ORFS synthesis of the engine top, with the lanes as hardened blocks
export DESIGN_NAME = rdec_top
export DESIGN_NICKNAME = rdec_top
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = flow/sdc/rdec_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Lanes, by their abstract and timing view
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_LIB)

# Map at the slow corner, RVT first with LVT and SLVT for the critical paths
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) gave ripple chains of half adders on the counters, 1.2 ns at SS,
# so adders are left to ABC's own mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
