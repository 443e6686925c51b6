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

# Map at the slow corner, RVT only to start
export CORNER = WC
export ASAP7_USE_VT = RVT

export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 0
