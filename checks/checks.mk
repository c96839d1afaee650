# Checks of the targets that the sign-off command does not measure
#
# They run on what the levels have written and build nothing. Any input may be pointed elsewhere
# from the command line, such as FLAT_TOP_NETLIST for a top that is not finished. The targets that
# run several checks go on after a failure, so that every figure is reported, and fail at the end.

CHECKS_DIR ?= $(BUILD)/$(TOP)/checks
CHECK_LINES := grep -E "^(PASS|FAIL|INFO|Error|flat timing|clock report|cell mix)"

# Flat timing, one session for each corner and mode
FLAT_TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
FLAT_TOP_SPEF ?= $(BUILD)/$(TOP)/final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/final.v
FLAT_PARTITION_SPEF ?= $(BUILD)/$(PARTITION)/final.spef
FLAT_BUDGET_SDC ?= $(wildcard constraints/$(PARTITION)/*.sdc)
FLAT_RUNS := slow-func slow-shift fast-func fast-shift

flat_env = FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	FLAT_MACRO_LEFS="$(MACRO_LEFS_$(PARTITION))" FLAT_MACRO_LIBS="$(MACRO_LIBS_$(PARTITION))" \
	FLAT_BUDGET_SDC="$(FLAT_BUDGET_SDC)" FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/$(TOP)/$(2).sdc \
	FLAT_SUMMARY=$(CHECKS_DIR)/flat_timing_$(1)_$(2).txt

# Run one session: $(1) corner-mode
flat_run = { mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/flat_timing_$(subst -,_,$(1)).txt && \
	echo "[check] flat timing $(1)" && \
	$(call flat_env,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1)))) $(PNR_RUN) checks/flat_timing.tcl 2>&1 \
	| tee $(CHECKS_DIR)/flat_timing_$(subst -,_,$(1)).log | $(CHECK_LINES); }

flat-timing-%: FORCE
	@$(call flat_run,$*)

flat_all = $(foreach run,$(FLAT_RUNS),$(call flat_run,$(run)) || status=1;)

flat-timing: FORCE
	@status=0; $(flat_all) exit $$status

# Cell mix of each level's final database, and of the assembled block
CELL_MIX_ODB_$(PARTITION) ?= $(BUILD)/$(PARTITION)/final.odb
CELL_MIX_ODB_$(TOP) ?= $(BUILD)/$(TOP)/final.odb

# Count one level: $(1) level, $(2) more settings
cell_mix_run = { mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/cell_mix_$(1).txt && echo "[check] cell mix $(1)" && \
	CELL_MIX_LEVEL=$(1) CELL_MIX_ODB=$(CELL_MIX_ODB_$(1)) CELL_MIX_SUMMARY=$(CHECKS_DIR)/cell_mix_$(1).txt $(2) \
	$(PNR_RUN) checks/cell_mix.tcl 2>&1 | tee $(CHECKS_DIR)/cell_mix_$(1).log | $(CHECK_LINES); }

# The top adds the partition's figures once for each of its instances, for the assembled block
cell_mix_top = $(call cell_mix_run,$(TOP),CELL_MIX_PARTITION=$(PARTITION) CELL_MIX_PARTITION_SUMMARY=$(CHECKS_DIR)/cell_mix_$(PARTITION).txt)

cell-mix-$(PARTITION): FORCE
	@$(call cell_mix_run,$(PARTITION))

cell-mix-$(TOP): FORCE
	@$(cell_mix_top)

cell_mix_all = $(call cell_mix_run,$(PARTITION)) || status=1; $(cell_mix_top) || status=1;

cell-mix: FORCE
	@status=0; $(cell_mix_all) exit $$status

# Clock report of each placement, one session for each corner, joined into one file
CLOCK_TOP_DEF ?= $(BUILD)/$(TOP)/final.def
CLOCK_PARTITION_DEF ?= $(BUILD)/$(PARTITION)/final.def
CLOCK_REPORT := $(CHECKS_DIR)/clock_report.txt

# Run one corner: $(1) corner
clock_run = { mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/clock_report_$(1).txt && echo "[check] clock report $(1)" && \
	$(call flat_env,$(1),func) FLAT_SUMMARY=$(CHECKS_DIR)/clock_report_$(1)_summary.txt \
	CLOCK_REPORT=$(CHECKS_DIR)/clock_report_$(1).txt CLOCK_TOP_DEF=$(CLOCK_TOP_DEF) CLOCK_PARTITION_DEF=$(CLOCK_PARTITION_DEF) \
	$(PNR_RUN) checks/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report_$(1).log | $(CHECK_LINES); }

clock-report: FORCE
	@rm -f $(CLOCK_REPORT); status=0; \
	$(call clock_run,slow) || status=1; $(call clock_run,fast) || status=1; \
	if [ -s $(CHECKS_DIR)/clock_report_slow.txt ] && [ -s $(CHECKS_DIR)/clock_report_fast.txt ]; then \
		cat $(CHECKS_DIR)/clock_report_slow.txt $(CHECKS_DIR)/clock_report_fast.txt > $(CLOCK_REPORT); \
		echo "[check] clock report $(CLOCK_REPORT)"; \
	fi; exit $$status

# Every check of this fragment
target-checks: FORCE
	@status=0; $(flat_all) $(cell_mix_all) \
	if [ $$status -ne 0 ]; then echo "target checks: FAIL, summaries in $(CHECKS_DIR)"; fi; exit $$status

.PHONY: flat-timing clock-report cell-mix target-checks cell-mix-$(PARTITION) cell-mix-$(TOP)

# Hold buffers of the top by path class, one session for each corner
HOLD_ODB ?= $(BUILD)/$(TOP)/final.odb
HOLD_SPEF ?= $(BUILD)/$(TOP)/final.spef
HOLD_SDC ?= constraints/$(TOP)/func.sdc
HOLD_PARTITION_VIEWS ?= $(PARTITION_VIEWS)
HOLD_PARTITION_SUMMARY ?= $(wildcard $(CHECKS_DIR)/cell_mix_$(PARTITION).txt)
HOLD_DIR ?= $(CHECKS_DIR)
HOLD_LINES := grep -E "^(PASS|FAIL|INFO|Error|hold buffers)"

# Run one session: $(1) corner
hold_run = { mkdir -p $(HOLD_DIR) && rm -f $(HOLD_DIR)/hold_buffers_$(1).txt && echo "[check] hold buffers $(1)" && \
	HOLD_CORNER=$(1) HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) \
	HOLD_PARTITION_VIEWS=$(HOLD_PARTITION_VIEWS) HOLD_PARTITION_SUMMARY=$(HOLD_PARTITION_SUMMARY) \
	HOLD_SUMMARY=$(HOLD_DIR)/hold_buffers_$(1).txt $(PNR_RUN) checks/hold_buffers.tcl 2>&1 \
	| tee $(HOLD_DIR)/hold_buffers_$(1).log | $(HOLD_LINES); }

hold-buffers: FORCE
	@status=0; $(call hold_run,fast) || status=1; $(call hold_run,slow) || status=1; exit $$status

.PHONY: hold-buffers
