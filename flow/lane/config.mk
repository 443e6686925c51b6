# ORFS synthesis of the decode lane
export DESIGN_NAME = rdec_lane
export DESIGN_NICKNAME = rdec_lane
export PLATFORM = asap7

export VERILOG_FILES = $(LANE_VERILOG)
export SDC_FILE = flow/sdc/rdec_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Kit macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Map at the slow corner, RVT first with LVT and SLVT for the critical paths
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The stock adder map (FAx1, HAxp5) and ABC's generic pass ahead of mapping gave slow
# arithmetic at this size, so adders are left to ABC's own mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
