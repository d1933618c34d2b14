# Back-end stages: clock tree, routing, finishing, ECO and hand-off views
# Included by the top Makefile. Run alone as make -f flow/backend.mk, it
# reads the top Makefile for its settings and stage runner.

ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

BACKEND_LIBS = $(DERIVED_LIBS)
BACKEND_COMMON = flow/common.tcl $(SDC_FILES) $(BACKEND_LIBS)
BACKEND_RUN = $(OPENROAD) -no_splash -threads $(THREADS) -exit

CTS_INPUTS = $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/scan_chains.txt flow/cts.tcl flow/trunk_procs.tcl flow/scan_reorder.tcl $(BACKEND_COMMON)
CTS_OUTPUTS = $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/4_cts.rpt $(BUILD_DIR)/4_cts_scan_chains.txt

ROUTE_INPUTS = $(BUILD_DIR)/4_cts.odb flow/route.tcl flow/trunk_procs.tcl flow/trunk_wiring.tcl flow/rc_calibration.tcl $(BACKEND_COMMON)
ROUTE_OUTPUTS = $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route_drc.rpt

FINISH_INPUTS = $(BUILD_DIR)/5_route.odb flow/finish.tcl flow/slew_vt.tcl $(BACKEND_COMMON)
FINISH_OUTPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v \
    $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png $(BUILD_DIR)/6_final.rpt $(BUILD_DIR)/6_final.spef

# The ECO routes its repairs into 7_eco_route.odb, and the finishing script
# then fills and streams that database as 7_eco. ECO_SPEF names a folder of
# sign-off parasitics (SS_EOL.spef, FF.spef) to repair against. Without it
# the round reads the finishing stage's own extraction.
ECO_SPEF ?=
ECO_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/eco.tcl flow/trunk_procs.tcl flow/slew_vt.tcl flow/finish.tcl $(BACKEND_COMMON) \
    $(if $(ECO_SPEF),$(ECO_SPEF)/SS_EOL.spef $(ECO_SPEF)/FF.spef)
ECO_OUTPUTS = $(BUILD_DIR)/7_eco_route.odb $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/7_eco.rpt

# Views come from the final database, or from the ECO round's with
# VIEWS_FROM=7_eco. VIEWS_DEPS= builds them from a database already in
# BUILD_DIR without checking the stages before it.
VIEWS_FROM ?= $(FINAL_STAGE)
VIEWS_DEPS ?= $(if $(filter 7_eco,$(VIEWS_FROM)),eco,finish)
VIEWS_INPUTS = $(BUILD_DIR)/$(VIEWS_FROM).odb $(BUILD_DIR)/$(VIEWS_FROM).gds flow/views.tcl flow/views_model.tcl $(BACKEND_COMMON)
VIEWS_OUTPUTS = $(addprefix $(BUILD_DIR)/views/$(DESIGN),.gds .lef .v _pg.v _SS_EOL.lib _TT.lib _FF.lib _SS_EOL_early.lib _TT_early.lib _FF_early.lib \
    _SS_EOL.spef _TT.spef _FF.spef _func.sdc _shift.sdc _func_TT.sdc _shift_TT.sdc _func_FF.sdc _shift_FF.sdc) \
    $(BUILD_DIR)/views/manifest.txt

.PHONY: cts route finish eco views reports trunk_report pictures check_views

cts: place
	$(call stage,cts,$(BUILD_DIR),$(CTS_INPUTS),$(THREADS) $(TRUNK_FIRST),$(CTS_OUTPUTS),\
		$(BACKEND_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log)

route: cts
	$(call stage,route,$(BUILD_DIR),$(ROUTE_INPUTS),$(THREADS) $(TRUNK_FIRST),$(ROUTE_OUTPUTS),\
		$(BACKEND_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log)

finish: route
	$(call stage,finish,$(BUILD_DIR),$(FINISH_INPUTS),$(THREADS),$(FINISH_OUTPUTS),\
		$(BACKEND_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/finish.log)

eco: finish
	$(call stage,eco,$(BUILD_DIR),$(ECO_INPUTS),$(THREADS) $(TRUNK_FIRST) $(ECO_SPEF),$(ECO_OUTPUTS),\
		rm -f $(BUILD_DIR)/7_eco_route.odb && \
		$(if $(ECO_SPEF),GCT_SIGNOFF_SPEF=$(ECO_SPEF)) $(BACKEND_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log && \
		GCT_FINISH_FROM=$(BUILD_DIR)/7_eco_route.odb GCT_FINISH_NAME=7_eco \
		$(BACKEND_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/eco_finish.log)

views: $(VIEWS_DEPS)
	$(call stage,views,$(BUILD_DIR),$(VIEWS_INPUTS),$(THREADS) $(VIEWS_FROM),$(VIEWS_OUTPUTS),\
		GCT_VIEWS_FROM=$(VIEWS_FROM) $(BACKEND_RUN) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views.log)

# Timing reports
# One session for each mode and corner, on the parasitics that sign-off
# judged. They exist only after a sign-off run, so the target fails without
# them unless REPORTS_SPEF_DIR names other SPEF files (CORNER.spef).
REPORTS_FROM ?= $(FINAL_STAGE)
REPORTS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
REPORTS_DIR ?= $(BUILD_DIR)/reports
REPORT_RUNS := func_SS_EOL shift_SS_EOL func_FF shift_FF
REPORT_TARGETS := $(addprefix report_,$(REPORT_RUNS))

.PHONY: $(REPORT_TARGETS)

reports: $(REPORT_TARGETS)
	@{ echo "Timing excerpts of $(BUILD_DIR)/$(REPORTS_FROM).odb with $(REPORTS_SPEF_DIR)/CORNER.spef," \
		"written by 'make reports REPORTS_FROM=$(REPORTS_FROM)' (flow/reports.tcl) at commit $$(git rev-parse --short HEAD)."; \
		echo "Slack in ps. Full reports in $(REPORTS_DIR)/MODE_CORNER."; echo; \
		for run in $(REPORT_RUNS); do cat $(REPORTS_DIR)/$$run/summary.txt; echo; done; \
		for run in $(REPORT_RUNS); do cat $(REPORTS_DIR)/$$run/excerpt.txt; echo; done; \
	} > $(REPORTS_DIR)/timing_excerpt.txt
	@echo "reports: excerpt in $(REPORTS_DIR)/timing_excerpt.txt"

$(REPORT_TARGETS): report_%:
	@test -f $(BUILD_DIR)/$(REPORTS_FROM).odb || { echo "reports: FAIL missing $(BUILD_DIR)/$(REPORTS_FROM).odb" >&2; exit 1; }
	@corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	test -f $(REPORTS_SPEF_DIR)/$$corner.spef || { echo "reports: FAIL no sign-off parasitics" \
		"$(REPORTS_SPEF_DIR)/$$corner.spef; run sign-off first or give REPORTS_SPEF_DIR" >&2; exit 1; }
	@mkdir -p $(REPORTS_DIR)/$*
	GCT_REPORT_ODB=$(BUILD_DIR)/$(REPORTS_FROM).odb GCT_REPORT_MODE=$(firstword $(subst _, ,$*)) \
	GCT_REPORT_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	GCT_REPORT_SPEF=$(REPORTS_SPEF_DIR)/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).spef \
	GCT_REPORT_DIR=$(REPORTS_DIR)/$* $(BACKEND_RUN) flow/reports.tcl 2>&1 | tee $(REPORTS_DIR)/$*/reports.log

# Clock trunk report
# Lists every net from the clk port to the inputs of the leaf drivers, and
# fails only where the listing could not be completed. The own check
# check_trunk fails on any wire below M6 beyond pin access as well.
TRUNK_FROM ?= $(FINAL_STAGE)

trunk_report:
	@test -f $(BUILD_DIR)/$(TRUNK_FROM).odb || { echo "trunk_report: FAIL missing $(BUILD_DIR)/$(TRUNK_FROM).odb" >&2; exit 1; }
	@status=0; $(OPENROAD) -no_splash -python -exit tests/trunk_report.py --pieces $(BUILD_DIR)/$(TRUNK_FROM).odb \
		> $(BUILD_DIR)/trunk_report.txt 2>&1 || status=$$?; \
	grep -E '^(Total below M6|trunk_report: (PASS|FAIL [0-9.]+ um and|FAIL .*incomplete))' $(BUILD_DIR)/trunk_report.txt || true; \
	echo "trunk_report: $(BUILD_DIR)/trunk_report.txt (exit status $$status)"; \
	test $$status -le 1
	@report=$(BUILD_DIR)/trunk_report.txt; \
	worst=$$(grep -E '^ +[0-9]+ ' $$report | sort -k12 -gr | awk "NR == 1" | awk '{print $$2}'); \
	{ echo "Excerpt of the clock trunk report of $(BUILD_DIR)/$(TRUNK_FROM).odb, written by" \
		"'make trunk_report TRUNK_FROM=$(TRUNK_FROM)' (tests/trunk_report.py) at commit $$(git rev-parse --short HEAD)."; \
		echo "The full listing is $$report."; echo; \
		sed -n '/^Trunk nets are/,/^level/p' $$report; \
		grep -E '^ +[0-6] ' $$report; echo; \
		echo "Nets with the most wire below M6 beyond pin access:"; \
		grep -E '^ +[0-9]+ ' $$report | sort -k12 -gr | sed -n 1,12p; echo; \
		echo "Pieces of $$worst:"; \
		awk -v net="$$worst" '$$2 == net {show = 1; next} /^ +[0-9]+ / {show = 0} show' $$report; echo; \
		grep -E '^(Total below M6|FIGURE)' $$report; grep -E '^trunk_report: (PASS|FAIL [0-9.]+ um and)' $$report; \
	} > $(BUILD_DIR)/trunk_report_excerpt.txt

# Layout pictures
# Cells by unit with the macros and the clock trunk, and the trunk alone with
# whatever lies below M6 beyond pin access. Drawn by KLayout's Python.
PICTURES_FROM ?= $(FINAL_STAGE)
PICTURES_DIR ?= $(BUILD_DIR)/pictures
PYTHON_EXE ?=

pictures:
	@test -f $(BUILD_DIR)/$(PICTURES_FROM).odb || { echo "pictures: FAIL missing $(BUILD_DIR)/$(PICTURES_FROM).odb" >&2; exit 1; }
	@test -n "$(PYTHON_EXE)" || { echo "pictures: FAIL PYTHON_EXE (KLayout's Python) is not set" >&2; exit 1; }
	@mkdir -p $(PICTURES_DIR) $(BUILD_DIR)/pictures
	$(OPENROAD) -no_splash -python -exit flow/picture_shapes.py $(BUILD_DIR)/$(PICTURES_FROM).odb \
		$(BUILD_DIR)/pictures/shapes.json 2>&1 | tee $(BUILD_DIR)/pictures/shapes.log
	$(PYTHON_EXE) flow/pictures.py $(BUILD_DIR)/pictures/shapes.json $(PICTURES_DIR)/layout_units.png \
		$(PICTURES_DIR)/clock_trunk.png

# View read-back
# Each view is read as an integrator would: LEF and each timing model in
# OpenROAD through a wrapper, the GDS in KLayout, netlists, SPEF and SDC in
# OpenSTA. tests/check_views.py then compares them and the model's port
# timing with the flat timing.
CHECK_VIEWS_FROM ?= $(BUILD_DIR)/views
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_SS_EOL_LIBS = $(sort $(wildcard $(LIB_DIR)/SS_EOL/*.lib))
VIEWS_FF_LIBS = $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_LVT_FF_nldm_2*.lib* $(KIT_LIB_DIR)/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*)) \
    $(LIB_DIR)/FF/fakeram_256x128_FF.lib
VIEWS_MODEL_CHECKS := $(addprefix check_views_model_,SS_EOL TT FF)
VIEWS_FLAT_CHECKS := check_views_flat_func_SS_EOL check_views_flat_shift_SS_EOL check_views_flat_func_FF \
    check_views_flat_ports_SS_EOL check_views_flat_ports_FF check_views_flat_pg
VIEWS_RUN = GCT_VIEWS_DIR=$(CHECK_VIEWS_FROM) GCT_CHECK_DIR=$(VIEWS_CHECK_DIR)

.PHONY: check_views_gds $(VIEWS_MODEL_CHECKS) $(VIEWS_FLAT_CHECKS)

check_views: check_views_gds $(VIEWS_MODEL_CHECKS) $(VIEWS_FLAT_CHECKS)
	$(PYTHON) tests/check_views.py $(CHECK_VIEWS_FROM) $(VIEWS_CHECK_DIR) $(BUILD_DIR)/reports \
		| tee $(VIEWS_CHECK_DIR)/summary.txt

# The comparison alone, on the sessions that check_views ran. make signoff
# runs it again once make reports has written the timing that the views'
# flat read-back is compared with.
.PHONY: check_views_compare
check_views_compare:
	@test -f $(VIEWS_CHECK_DIR)/summary.txt || { echo "check_views_compare: FAIL run check_views first" >&2; exit 1; }
	$(PYTHON) tests/check_views.py $(CHECK_VIEWS_FROM) $(VIEWS_CHECK_DIR) $(BUILD_DIR)/reports \
		| tee $(VIEWS_CHECK_DIR)/summary.txt

check_views_gds:
	@test -n "$(PYTHON_EXE)" || { echo "check_views: FAIL PYTHON_EXE (KLayout's Python) is not set" >&2; exit 1; }
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(PYTHON_EXE) tests/check_views_gds.py $(CHECK_VIEWS_FROM) $(VIEWS_CHECK_DIR)/gds.txt

$(VIEWS_MODEL_CHECKS): check_views_model_%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_RUN) GCT_CORNER=$* $(OPENROAD) -no_splash -threads 1 -exit tests/check_views_model.tcl \
		2>&1 | tee $(VIEWS_CHECK_DIR)/model_$*.log

# OpenSTA sessions: label, corner, SDC
check_views_flat_func_SS_EOL: VIEWS_FLAT = func_SS_EOL SS_EOL $(CHECK_VIEWS_FROM)/gemlik_ct_func.sdc
check_views_flat_shift_SS_EOL: VIEWS_FLAT = shift_SS_EOL SS_EOL $(CHECK_VIEWS_FROM)/gemlik_ct_shift.sdc
check_views_flat_func_FF: VIEWS_FLAT = func_FF FF $(CHECK_VIEWS_FROM)/gemlik_ct_func_FF.sdc
check_views_flat_ports_SS_EOL: VIEWS_FLAT = ports_SS_EOL SS_EOL tests/cases/views_ports.sdc
check_views_flat_ports_FF: VIEWS_FLAT = ports_FF FF tests/cases/views_ports.sdc
check_views_flat_pg: VIEWS_FLAT = pg FF none

$(VIEWS_FLAT_CHECKS):
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_RUN) GCT_LABEL=$(word 1,$(VIEWS_FLAT)) GCT_CORNER=$(word 2,$(VIEWS_FLAT)) GCT_SDC=$(word 3,$(VIEWS_FLAT)) \
	GCT_LIBS="$(if $(filter FF,$(word 2,$(VIEWS_FLAT))),$(VIEWS_FF_LIBS),$(VIEWS_SS_EOL_LIBS))" \
		sta -no_init -exit tests/check_views_flat.tcl 2>&1 | tee $(VIEWS_CHECK_DIR)/$(word 1,$(VIEWS_FLAT)).log

# Bad input for the model comparison
# write_timing_model's own models, without derates and with one late table
# for each output, stand in for both the late and the early view. The
# comparison must find them optimistic. Run after check_views, whose flat
# sessions it reuses.
VIEWS_CASE_DIR = $(CHECK_DIR)/cases/views

.PHONY: case_views
case_views:
	@rm -rf $(VIEWS_CASE_DIR) && mkdir -p $(VIEWS_CASE_DIR)/views
	cp -r $(VIEWS_CHECK_DIR) $(VIEWS_CASE_DIR)/checks
	for file in $(CHECK_VIEWS_FROM)/*; do ln -s $$(realpath $$file) $(VIEWS_CASE_DIR)/views/; done
	for corner in SS_EOL TT FF; do \
		rm $(VIEWS_CASE_DIR)/views/$(DESIGN)_$$corner.lib $(VIEWS_CASE_DIR)/views/$(DESIGN)_$${corner}_early.lib && \
		cp $(CHECK_VIEWS_FROM)/model_raw/$(DESIGN)_$$corner.lib $(VIEWS_CASE_DIR)/views/$(DESIGN)_$$corner.lib && \
		cp $(CHECK_VIEWS_FROM)/model_raw/$(DESIGN)_$$corner.lib $(VIEWS_CASE_DIR)/views/$(DESIGN)_$${corner}_early.lib || exit 1; \
	done
	for corner in SS_EOL TT FF; do \
		GCT_VIEWS_DIR=$(VIEWS_CASE_DIR)/views GCT_CHECK_DIR=$(VIEWS_CASE_DIR)/checks GCT_CORNER=$$corner \
			$(OPENROAD) -no_splash -threads 1 -exit tests/check_views_model.tcl > $(VIEWS_CASE_DIR)/model_$$corner.log 2>&1 || exit 1; \
	done
	$(call expect_failure,views,$(PYTHON) tests/check_views.py $(VIEWS_CASE_DIR)/views $(VIEWS_CASE_DIR)/checks $(BUILD_DIR)/reports,\
		FAIL (SS_EOL|FF) [^ ]+ hold: the model is [0-9.]+ ps optimistic)

# Power from the workload
# The bench's workload run, built with tracing and a dump module bound in,
# dumps the RTL over its measured window. activity_saif.py puts the register and port toggles onto
# the netlist's register pins, and OpenSTA propagates them through the logic.
# Each corner is a session of its own. The drop is then solved with the same
# activity by the project's own IR check.
POWER_FROM ?= $(FINAL_STAGE)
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
