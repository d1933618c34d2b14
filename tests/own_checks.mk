# Project checks beside signoff, included by the Makefile

CHECK_DIR ?= $(BUILD_DIR)/checks
CHECK_ODB ?= $(BUILD_DIR)/$(FINAL_STAGE).odb
CHECK_NETLIST ?= $(BUILD_DIR)/$(FINAL_STAGE).v
CHECK_CHAINS ?= $(BUILD_DIR)/4_cts_scan_chains.txt
CHECK_CTS_ODB ?= $(BUILD_DIR)/4_cts.odb
CHECK_SPEF ?=
CHECK_ACTIVITY ?=
CHECK_ACTIVITY_SCOPE ?=
CASE_DIR = $(CHECK_DIR)/cases

CHECK_OPENROAD = $(OPENROAD) -no_splash -threads $(THREADS) -exit
CLOCK_CHECKS := $(foreach mode,func shift,$(foreach corner,SS_EOL TT FF,check_clocks_$(mode)_$(corner)))

.PHONY: own_checks check_scan_shift check_fourstate check_clocks $(CLOCK_CHECKS) check_trunk check_figures check_ir_drop

own_checks: check_scan_shift check_fourstate check_clocks check_trunk check_figures check_ir_drop

check_scan_shift:
	@mkdir -p $(CHECK_DIR)
	tests/scan_shift/run.sh $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan_shift 2>&1 \
		| tee $(CHECK_DIR)/scan_shift.log

check_fourstate:
	@mkdir -p $(CHECK_DIR)
	bash tests/fourstate/run.sh 2>&1 | tee $(CHECK_DIR)/fourstate.log

# One session for each mode and corner
check_clocks: $(CLOCK_CHECKS)

$(CLOCK_CHECKS): check_clocks_%:
	@mkdir -p $(CHECK_DIR)
	GCT_ODB=$(CHECK_ODB) GCT_SPEF=$(CHECK_SPEF) GCT_CHECK_DIR=$(CHECK_DIR) \
	GCT_MODE=$(firstword $(subst _, ,$*)) GCT_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
		$(CHECK_OPENROAD) tests/clock_checks.tcl 2>&1 | tee $(CHECK_DIR)/clocks_$*.log

# The full listing, every piece below M6 included, goes to the log only
check_trunk:
	@mkdir -p $(CHECK_DIR)
	@status=0; $(OPENROAD) -no_splash -python -exit tests/trunk_report.py --pieces $(CHECK_ODB) \
		> $(CHECK_DIR)/trunk_report.log 2>&1 || status=$$?; \
	grep -E '^(Total below M6|FIGURE|trunk_report: (PASS|FAIL [0-9.]+ um and|FAIL .*incomplete|FAIL missing|FAIL cannot))' \
		$(CHECK_DIR)/trunk_report.log || true; \
	echo "check_trunk: exit status $$status, full listing in $(CHECK_DIR)/trunk_report.log"; \
	exit $$status

check_figures:
	@mkdir -p $(CHECK_DIR)
	GCT_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) tests/design_figures.tcl 2>&1 \
		| tee $(CHECK_DIR)/design_figures.log

check_ir_drop:
	@mkdir -p $(CHECK_DIR)
	GCT_ODB=$(CHECK_ODB) GCT_SPEF=$(CHECK_SPEF) GCT_CHECK_DIR=$(CHECK_DIR)/ir_drop \
	GCT_ACTIVITY=$(CHECK_ACTIVITY) GCT_ACTIVITY_SCOPE=$(CHECK_ACTIVITY_SCOPE) \
		$(CHECK_OPENROAD) tests/ir_drop.tcl 2>&1 | tee $(CHECK_DIR)/ir_drop.log

# Bad inputs
# Each case builds its bad input from the current build and passes only when
# the check fails on it for the expected reason. A check that fails for any
# other reason (a missing file, say) fails the case too.
.PHONY: check_cases case_scan_shift case_fourstate case_clocks case_trunk case_figures case_ir_drop

check_cases: case_scan_shift case_fourstate case_clocks case_trunk case_figures case_ir_drop

# $(call expect_failure,NAME,COMMAND,PATTERN)
define expect_failure
	@mkdir -p $(CASE_DIR)
	@if ( $(2) ) > $(CASE_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed its bad input" >&2; exit 1; \
	elif ! grep -Eq '$(3)' $(CASE_DIR)/$(1).log; then \
		tail -20 $(CASE_DIR)/$(1).log; \
		echo "$(1): the check failed, but not with '$(3)' (see $(CASE_DIR)/$(1).log)" >&2; exit 1; \
	else \
		grep -m 5 -E '$(3)' $(CASE_DIR)/$(1).log; \
		echo "$(1): the check failed on its bad input, as it must"; \
	fi
endef

case_scan_shift:
	@mkdir -p $(CASE_DIR)
	$(PYTHON) tests/cases/scan_chains_swap.py $(CHECK_CHAINS) $(CASE_DIR)/scan_chains_swapped.txt
	$(call expect_failure,scan_shift,tests/scan_shift/run.sh $(CHECK_NETLIST) \
		$(CASE_DIR)/scan_chains_swapped.txt $(CASE_DIR)/scan_shift,MISMATCH chain 3)

case_fourstate:
	$(call expect_failure,fourstate,bash tests/fourstate/run.sh --bad-input,fourstate: FAIL)

# The LVT tree alone stays inside the limits on the rebuilt tree (331.7 ps,
# 42.2 ps at SS_EOL on the release layout), so the case also reads the final
# extraction with the clock nets' resistance and capacitance 1.5 times over.
CASE_SPEF_FROM ?= $(BUILD_DIR)/$(FINAL_STAGE).spef

case_clocks:
	@mkdir -p $(CASE_DIR)
	GCT_ODB=$(CHECK_ODB) GCT_CASE_ODB=$(CASE_DIR)/clock_weak_driver.odb \
		$(CHECK_OPENROAD) tests/cases/clock_weak_driver.tcl
	$(PYTHON) tests/cases/clock_spef_scaled.py $(CASE_SPEF_FROM) $(CASE_DIR)/clock_heavy_wires.spef 1.5
	$(call expect_failure,clocks,GCT_ODB=$(CASE_DIR)/clock_weak_driver.odb GCT_SPEF=$(CASE_DIR)/clock_heavy_wires.spef \
		GCT_CHECK_DIR=$(CASE_DIR) GCT_MODE=func GCT_CORNER=SS_EOL $(CHECK_OPENROAD) tests/clock_checks.tcl,FAIL func SS_EOL clk: [0-9]+ tree pins over 45 ps)

case_trunk:
	@mkdir -p $(CASE_DIR)
	GCT_ODB=$(CHECK_CTS_ODB) GCT_CASE_ODB=$(CASE_DIR)/trunk_default_layers.odb \
		$(CHECK_OPENROAD) tests/cases/trunk_default_layers.tcl
	$(call expect_failure,trunk,$(OPENROAD) -no_splash -python -exit tests/trunk_report.py \
		$(CASE_DIR)/trunk_default_layers.odb,trunk_report: FAIL .* beyond pin access)

case_figures:
	@mkdir -p $(CASE_DIR)
	GCT_ODB=$(CHECK_ODB) GCT_CASE_ODB=$(CASE_DIR)/slvt_swap.odb $(CHECK_OPENROAD) tests/cases/slvt_swap.tcl
	$(call expect_failure,figures,GCT_ODB=$(CASE_DIR)/slvt_swap.odb \
		$(CHECK_OPENROAD) tests/design_figures.tcl,design_figures: FAIL SLVT share)

case_ir_drop:
	@mkdir -p $(CASE_DIR)
	GCT_ODB=$(CHECK_ODB) GCT_CASE_ODB=$(CASE_DIR)/ir_thin_grid.odb $(CHECK_OPENROAD) tests/cases/ir_thin_grid.tcl
	$(call expect_failure,ir_drop,GCT_ODB=$(CASE_DIR)/ir_thin_grid.odb GCT_CHECK_DIR=$(CASE_DIR)/ir_drop \
		$(CHECK_OPENROAD) tests/ir_drop.tcl,ir_drop: FAIL V(DD|SS) drops)
	$(PYTHON) tests/cases/ir_worst_in_band.py $(CASE_DIR)/ir_thin_grid.band $(CASE_DIR)/ir_drop
