# Gemlik-CT flow settings by stage

# Design
DESIGN := gemlik_ct
CLOCK_PERIOD ?= 1120
SDC_FUNC := constraints/$(DESIGN)_func.sdc
SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(DESIGN)_common.sdc

# Libraries
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_INPUTS = flow/lib/eol_liberty.py flow/lib/sram_views.py $(KIT_LIB_DIR)/fakeram_256x128.lib \
    $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_*_nldm_2*.lib*) \
        $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
LIB_OUTPUTS = $(LIB_DIR)/SS_EOL/asap7sc7p5t_*_LVT_SS_*_EOL.lib $(LIB_DIR)/SS_EOL/asap7sc7p5t_*_SLVT_SS_*_EOL.lib \
    $(LIB_DIR)/SS_EOL/fakeram_256x128_SS_EOL.lib $(LIB_DIR)/TT/fakeram_256x128_TT.lib \
    $(LIB_DIR)/FF/fakeram_256x128_FF.lib
DERIVED_LIBS = $(sort $(wildcard $(LIB_DIR)/*/*.lib))

# Synthesis
FIFO_DEPTH ?= 8
RTL_DIR ?= rtl
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ABC_DRIVER ?= BUFx4_ASAP7_75t_L
ABC_LOAD_FF ?= 4.0
SYNTH_INPUTS = flow/synth.tcl $(sort $(wildcard $(RTL_DIR)/*.sv)) \
    $(sort $(wildcard $(LIB_DIR)/SS_EOL/*_LVT_*.lib)) $(LIB_DIR)/SS_EOL/fakeram_256x128_SS_EOL.lib
SYNTH_SETTINGS = $(FIFO_DEPTH) $(CLOCK_PERIOD) $(SYNTH_DONT_USE) $(ABC_DRIVER) $(ABC_LOAD_FF) \
    $(shell $(YOSYS) -V)
SYNTH_OUTPUTS = $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/synth_cells.rpt $(BUILD_DIR)/synth_stat.rpt

# Floorplan
# flow/pnr.mk may add the scan stage ahead of it and override these
FLOORPLAN_DEPS ?= synth
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_scan.odb $(SDC_FILES) flow/common.tcl flow/floorplan.tcl $(DERIVED_LIBS)
FLOORPLAN_OUTPUTS = $(BUILD_DIR)/2_floorplan.odb

# Placement
PLACE_DEPS ?= floorplan
PLACE_INPUTS = $(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) flow/common.tcl flow/place.tcl $(DERIVED_LIBS)
PLACE_OUTPUTS = $(BUILD_DIR)/3_place.odb

# Clock trunk
# TRUNK_FIRST=1 wires the trunk on M6 and M7 ahead of every other net and
# holds it through the detailed route (runs/trunk_access.rst, Fifth attempt).
# That layout still breaks the M5 minimum area and corner spacing, so the
# release flow routes the trunk with the other nets under rewritten guides.
TRUNK_FIRST ?= 0
