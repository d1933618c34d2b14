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
# then fills and streams that database as 7_eco. ECO_SPEF names a folder of
# sign-off parasitics (SS_EOL.spef, FF.spef) to repair against. Without it
# the round reads the finishing stage's own extraction.
ECO_SPEF ?=
ECO_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/eco.tcl flow/finish.tcl $(BACKEND_COMMON) \
    $(if $(ECO_SPEF),$(ECO_SPEF)/SS_EOL.spef $(ECO_SPEF)/FF.spef)
ECO_OUTPUTS = $(BUILD_DIR)/7_eco_route.odb $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.gds $(BUILD_DIR)/7_eco.rpt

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
	$(call stage,eco,$(BUILD_DIR),$(ECO_INPUTS),$(THREADS) $(ECO_SPEF),$(ECO_OUTPUTS),\
		rm -f $(BUILD_DIR)/7_eco_route.odb && \
		$(if $(ECO_SPEF),GCT_SIGNOFF_SPEF=$(ECO_SPEF)) $(BACKEND_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log && \
		GCT_FINISH_FROM=$(BUILD_DIR)/7_eco_route.odb GCT_FINISH_NAME=7_eco \
		$(BACKEND_RUN) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/eco_finish.log)

views: $(if $(filter 7_eco,$(VIEWS_FROM)),eco,finish)
	$(call stage,views,$(BUILD_DIR),$(VIEWS_INPUTS),$(THREADS) $(VIEWS_FROM),$(VIEWS_OUTPUTS),\
		GCT_VIEWS_FROM=$(VIEWS_FROM) $(BACKEND_RUN) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views.log)
