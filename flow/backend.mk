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

.PHONY: cts route finish eco views reports trunk_report pictures check_views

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

# Timing reports
# One session for each mode and corner, on the parasitics that sign-off
# judged. They exist only after a sign-off run, so the target fails without
# them unless REPORTS_SPEF_DIR names other SPEF files (CORNER.spef).
REPORTS_FROM ?= 6_final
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
TRUNK_FROM ?= 6_final

trunk_report:
	@test -f $(BUILD_DIR)/$(TRUNK_FROM).odb || { echo "trunk_report: FAIL missing $(BUILD_DIR)/$(TRUNK_FROM).odb" >&2; exit 1; }
	@status=0; $(OPENROAD) -no_splash -python -exit tests/trunk_report.py --pieces $(BUILD_DIR)/$(TRUNK_FROM).odb \
		> $(BUILD_DIR)/trunk_report.txt 2>&1 || status=$$?; \
	grep -E '^(Total below M6|trunk_report: (PASS|FAIL [0-9.]+ um and|FAIL .*incomplete))' $(BUILD_DIR)/trunk_report.txt || true; \
	echo "trunk_report: $(BUILD_DIR)/trunk_report.txt (exit status $$status)"; \
	test $$status -le 1

# Layout pictures
# Cells by unit with the macros and the clock trunk, and the trunk alone with
# whatever lies below M6 beyond pin access. Drawn by KLayout's Python.
PICTURES_FROM ?= 6_final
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
