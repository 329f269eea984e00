# ASAP7 views and cell choices

# The flow scripts' platform, where the machine does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO := fakeram7_256x34

# Slow corner, every Vt flavour but SRAM, macro last
VT_FLAVOURS := LVT RVT SLVT
SLOW_CELL_LIBS := $(foreach vt,$(VT_FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
FAST_CELL_LIBS := $(filter-out %_250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*))))
MACRO_LIB := $(LIB_DIR)/$(MACRO).lib
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO).lef

# Simulation models of the sequential cells that the RTL instantiates
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLOW_LIBS := $(SLOW_CELL_LIBS) $(MACRO_LIB)
FAST_LIBS := $(FAST_CELL_LIBS) $(MACRO_LIB)

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after the
# floorplan, so synthesis maps to DFFHQN and DFFLQN only. The platform's own bars
# (fractional and xp sizes) hold as well.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS
