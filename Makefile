# Gemlik-CT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/gemlik_ct
LIB_DIR ?= build/lib
PYTHON ?= /usr/bin/python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

include flow/settings.mk

# The database that sign-off, the views, the reports and the own checks
# judge: the ECO round's, which repairs only what the finished layout still
# misses and otherwise keeps it as it is. FINAL_STAGE=6_final judges the
# finishing stage's database instead.
FINAL_STAGE ?= 7_eco
-include flow/pnr.mk
-include flow/backend.mk
include tests/own_checks.mk

export FLOW_HOME
export GCT_BUILD_DIR := $(BUILD_DIR)
export GCT_LIB_DIR := $(LIB_DIR)
export GCT_RTL_DIR := $(RTL_DIR)
export FLOW_THREADS := $(THREADS)
export GCT_TRUNK_FIRST := $(TRUNK_FIRST)
export GCT_SDC_FUNC := $(SDC_FUNC)
export GCT_SDC_SHIFT := $(SDC_SHIFT)
export FIFO_DEPTH CLOCK_PERIOD SYNTH_DONT_USE ABC_DRIVER ABC_LOAD_FF
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

# Stage runner
# A stage reruns only when the md5 over the contents of its inputs and its settings differs
# from the one stored after its last successful run, or when an output is missing. File
# dates play no part. Inputs edited while the stage runs leave no stamp.
#   $(call stage,NAME,STAMP FOLDER,INPUTS,SETTINGS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(2)
	@for input in $(3); do [ -f "$$input" ] || { echo "$(1): missing input $$input" >&2; exit 1; }; done
	@digest() { { md5sum $(3); echo '$(4)'; } | md5sum | cut -d' ' -f1; }; \
	before=$$(digest); \
	if [ "$$before" = "$$(cat $(2)/$(1).md5 2>/dev/null)" ] && ls $(5) >/dev/null 2>&1; then \
		echo "$(1): inputs unchanged ($$before), nothing to do"; \
	else \
		rm -f $(2)/$(1).md5; \
		echo "$(1): running"; \
		( $(6) ) || { echo "$(1): failed" >&2; exit 1; }; \
		if [ "$$(digest)" = "$$before" ]; then echo "$$before" > $(2)/$(1).md5; \
		else echo "$(1): inputs changed during the run, so it will run again next time" >&2; fi; \
	fi
endef

.PHONY: libs synth floorplan place bench clean

libs:
	$(call stage,libs,$(LIB_DIR),$(LIB_INPUTS),$(shell $(PYTHON) --version),$(LIB_OUTPUTS),\
		$(PYTHON) flow/lib/eol_liberty.py --kit $(KIT_LIB_DIR) --out $(LIB_DIR)/SS_EOL && \
		$(PYTHON) flow/lib/sram_views.py --kit $(KIT_LIB_DIR) --out $(LIB_DIR) | tee $(LIB_DIR)/sram_views.log)

synth: libs
	$(call stage,synth,$(BUILD_DIR),$(SYNTH_INPUTS),$(SYNTH_SETTINGS),$(SYNTH_OUTPUTS),\
		mkdir -p $(BUILD_DIR) && $(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl && \
		cat $(BUILD_DIR)/synth_cells.rpt)

floorplan: $(FLOORPLAN_DEPS)
	$(call stage,floorplan,$(BUILD_DIR),$(FLOORPLAN_INPUTS),$(THREADS),$(FLOORPLAN_OUTPUTS),\
		$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log)

place: $(PLACE_DEPS)
	$(call stage,place,$(BUILD_DIR),$(PLACE_INPUTS),$(THREADS),$(PLACE_OUTPUTS),\
		$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log)

# The bench always runs: signoff empties its --out folder first
bench:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only design,bench -j $(THREADS) --out build/signoff_bench

# Buffers of a layout by origin (BUFFERS_FROM, default the final database)
BUFFERS_FROM ?= $(FINAL_STAGE)
.PHONY: buffer_report
buffer_report:
	$(OPENROAD) -no_splash -python -exit tests/buffer_origins.py $(BUILD_DIR)/$(BUFFERS_FROM).odb \
		| tee $(BUILD_DIR)/$(BUFFERS_FROM)_buffers.rpt

# Repair buffer trees of the same layout by load count, span and driver
.PHONY: buffer_trees
buffer_trees:
	$(OPENROAD) -no_splash -python -exit tests/buffer_trees.py $(BUILD_DIR)/$(BUFFERS_FROM).odb \
		| tee $(BUILD_DIR)/$(BUFFERS_FROM)_buffer_trees.rpt

clean:
	rm -rf $(BUILD_DIR) $(LIB_DIR) build/signoff_bench

# Full sign-off: the rebuilt layout, the hand-off views, the signoff
# command, the project's own checks and their bad inputs. The own checks run
# beside the signoff command, and the timing reports and power after it,
# since they read its parasitics. The view read-back's comparison runs again
# once the timing reports exist, which its flat timing is compared with, and
# the layout pictures come last. Every part runs even when another fails; the
# recipe's shell stops at a failing command, so the signoff command's status
# is written by both branches of its list. SIGNOFF_ARGS=--record writes the figures
# to runs/signoff.csv.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(if $(filter 7_eco,$(FINAL_STAGE)),eco,finish) views
	@mkdir -p build/signoff
	@status=0; \
	( $(SIGNOFF) run signoff/$(DESIGN).toml -D stage=$(FINAL_STAGE) -j $(THREADS) --out build/signoff/$(DESIGN) \
		$(SIGNOFF_ARGS) > build/signoff/$(DESIGN).log 2>&1 && echo 0 > build/signoff/$(DESIGN).status \
		|| echo $$? > build/signoff/$(DESIGN).status ) & \
	command=$$!; \
	$(MAKE) --no-print-directory -k own_checks || status=1; \
	$(MAKE) --no-print-directory -k check_cases || status=1; \
	$(MAKE) --no-print-directory -k check_views || status=1; \
	$(MAKE) --no-print-directory -k case_views || status=1; \
	$(MAKE) --no-print-directory buffer_report || status=1; \
	wait $$command || true; cat build/signoff/$(DESIGN).log; \
	[ "$$(cat build/signoff/$(DESIGN).status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory -k reports || status=1; \
	$(MAKE) --no-print-directory check_views_compare || status=1; \
	$(MAKE) --no-print-directory -k power || status=1; \
	$(MAKE) --no-print-directory pictures || status=1; \
	echo "signoff: command and own checks done, status $$status"; \
	exit $$status
