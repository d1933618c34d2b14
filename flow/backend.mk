# Back-end stages: clock tree, routing, finishing, ECO and hand-off views
# Included by the top Makefile. Run alone as make -f flow/backend.mk, it
# reads the top Makefile for its settings and stage runner.

ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

BACKEND_LIBS = $(DERIVED_LIBS)
BACKEND_COMMON = flow/common.tcl $(SDC_FILES) $(BACKEND_LIBS)
BACKEND_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit

CTS_INPUTS = $(BUILD_DIR)/3_place.odb flow/cts.tcl $(BACKEND_COMMON)
CTS_OUTPUTS = $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.rpt

ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb flow/route.tcl $(BACKEND_COMMON)
ROUTE_OUTPUTS = $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route_drc.rpt

FINISH_INPUTS = $(BUILD_DIR)/5_route.odb flow/finish.tcl $(BACKEND_COMMON)
FINISH_OUTPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v \
    $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png $(BUILD_DIR)/6_final.rpt $(BUILD_DIR)/6_final.spef

# The ECO routes its repairs into 7_eco_route.odb, and the finishing script
# then fills and streams that database as 7_eco.
ECO_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/eco.tcl flow/finish.tcl $(BACKEND_COMMON)
ECO_OUTPUTS = $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/7_eco.rpt

# Views come from the final database, or from the ECO round's with VIEWS_FROM=7_eco
VIEWS_FROM ?= 6_final
VIEWS_INPUTS = $(BUILD_DIR)/$(VIEWS_FROM).odb flow/views.tcl $(BACKEND_COMMON)
VIEWS_OUTPUTS = $(BUILD_DIR)/views/$(DESIGN).lef $(BUILD_DIR)/views/$(DESIGN).v \
    $(BUILD_DIR)/views/$(DESIGN).sdc $(BUILD_DIR)/views/$(DESIGN)_SS_EOL.lib \
    $(BUILD_DIR)/views/$(DESIGN)_TT.lib $(BUILD_DIR)/views/$(DESIGN)_FF.lib \
    $(BUILD_DIR)/views/$(DESIGN)_SS_EOL.spef $(BUILD_DIR)/views/$(DESIGN)_TT.spef \
    $(BUILD_DIR)/views/$(DESIGN)_FF.spef

.PHONY: cts route finish eco views

cts: place
	$(call stage,cts,$(BUILD_DIR),$(CTS_INPUTS),$(THREADS),$(CTS_OUTPUTS),\
		$(BACKEND_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log)

route: cts
	$(call stage,route,$(BUILD_DIR),$(ROUTE_INPUTS),$(THREADS),$(ROUTE_OUTPUTS),\
		$(BACKEND_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log)

finish: route
	$(call stage,finish,$(BUILD_DIR),$(FINISH_INPUTS),$(THREADS),$(FINISH_OUTPUTS),\
		$(BACKEND_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/finish.log)

eco: finish
	$(call stage,eco,$(BUILD_DIR),$(ECO_INPUTS),$(THREADS),$(ECO_OUTPUTS),\
		$(BACKEND_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log && \
		GCT_FINISH_FROM=$(BUILD_DIR)/7_eco_route.odb GCT_FINISH_NAME=7_eco \
		$(BACKEND_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/eco_finish.log)

views: $(if $(filter 7_eco,$(VIEWS_FROM)),eco,finish)
	$(call stage,views,$(BUILD_DIR),$(VIEWS_INPUTS),$(THREADS) $(VIEWS_FROM),$(VIEWS_OUTPUTS),\
		GCT_VIEWS_FROM=$(VIEWS_FROM) $(BACKEND_RUN) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views.log)

# Power from the workload
# The bench's workload run, built with tracing and a dump module bound in,
# dumps the RTL over its measured window. activity_saif.py puts the register and port toggles onto
# the netlist's register pins, and OpenSTA propagates them through the logic.
# Each corner is a session of its own. The drop is then solved with the same
# activity by the project's own IR check.
POWER_FROM ?= 6_final
VERILATOR ?= verilator
POWER_CORNERS ?= TT SS_EOL
POWER_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
POWER_DIR = $(BUILD_DIR)/power
ACTIVITY_DIR = $(BUILD_DIR)/activity
ACTIVITY_SAIF = $(ACTIVITY_DIR)/workload.saif
ACTIVITY_SCOPE = gemlik_ct_tb/dut
ACTIVITY_SOURCES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
    print(" ".join(d["files"] + d["bench"]["files"]))')
ACTIVITY_INPUTS = $(ACTIVITY_SOURCES) tests/scan_shift/clock_gates.v sim/fakeram_256x128.sv sim/gct_activity_dump.sv \
    tests/cases/keys.hex flow/activity_saif.py $(BUILD_DIR)/$(POWER_FROM).v
ACTIVITY_VERILATOR = $(VERILATOR) --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --build-jobs $(THREADS) \
    --Mdir $(ACTIVITY_DIR)/obj --top-module gemlik_ct_tb -o bench

.PHONY: activity power $(foreach corner,$(POWER_CORNERS),power_$(corner)) power_ir_drop

# The VCD covers the window and the run's tail, and is removed once read
activity:
	$(call stage,activity,$(ACTIVITY_DIR),$(ACTIVITY_INPUTS),$(POWER_FROM),$(ACTIVITY_SAIF),\
		$(ACTIVITY_VERILATOR) tests/scan_shift/clock_gates.v sim/fakeram_256x128.sv $(ACTIVITY_SOURCES) sim/gct_activity_dump.sv \
			> $(ACTIVITY_DIR)/build.log 2>&1 && \
		$(ACTIVITY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=1.12 \
			+activity=$(ACTIVITY_DIR)/workload.vcd 2>&1 | tee $(ACTIVITY_DIR)/bench.log && \
		grep -q '^BENCH PASS' $(ACTIVITY_DIR)/bench.log && \
		$(PYTHON) flow/activity_saif.py --vcd $(ACTIVITY_DIR)/workload.vcd --bench-log $(ACTIVITY_DIR)/bench.log \
			--netlist $(BUILD_DIR)/$(POWER_FROM).v --out $(ACTIVITY_SAIF) 2>&1 | tee $(ACTIVITY_DIR)/saif.log && \
		rm -f $(ACTIVITY_DIR)/workload.vcd)

power: $(foreach corner,$(POWER_CORNERS),power_$(corner)) power_ir_drop

# Sign-off's extraction of the corner when there is one, else the flow's SPEF
$(foreach corner,$(POWER_CORNERS),power_$(corner)): power_%: activity
	@mkdir -p $(POWER_DIR)
	spef=$(POWER_SPEF_DIR)/$*.spef; [ -f $$spef ] || spef=$(BUILD_DIR)/$(POWER_FROM).spef; \
	GCT_POWER_CORNER=$* GCT_POWER_ODB=$(BUILD_DIR)/$(POWER_FROM).odb GCT_POWER_SPEF=$$spef \
	GCT_POWER_ACTIVITY=$(ACTIVITY_SAIF) GCT_POWER_SCOPE=$(ACTIVITY_SCOPE) GCT_POWER_DIR=$(POWER_DIR) \
		$(BACKEND_RUN) flow/power.tcl 2>&1 | tee $(POWER_DIR)/power_$*.log

power_ir_drop: activity
	spef=$(POWER_SPEF_DIR)/SS_EOL.spef; [ -f $$spef ] || spef=$(BUILD_DIR)/$(POWER_FROM).spef; \
	$(MAKE) --no-print-directory check_ir_drop CHECK_ODB=$(BUILD_DIR)/$(POWER_FROM).odb CHECK_SPEF=$$spef \
		CHECK_ACTIVITY=$(ACTIVITY_SAIF) CHECK_ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) CHECK_DIR=$(POWER_DIR)
