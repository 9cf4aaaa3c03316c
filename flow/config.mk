# ORFS design configuration for rem
# REM_ROOT, REM_PLATFORM_DIR and REM_RTL_FILES come from the top-level Makefile.

# Design
export DESIGN_NAME = rem_top
export DESIGN_NICKNAME = rem
export PLATFORM = asap7
export PLATFORM_DIR = $(REM_PLATFORM_DIR)
export VERILOG_FILES = $(REM_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(REM_ROOT)/constraints/rem_flow.sdc

# Libraries
# LVT is the main flavour and gives the flops and clock buffers; SLVT is
# allowed for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners for the stages after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and ABC's own pass inside synth give slow adders on
# this kit, so both are off.
export SYNTH_SCRIPT = $(REM_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1
