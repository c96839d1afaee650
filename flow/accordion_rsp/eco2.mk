# Release 1.2 on release 1.1: clk's reset state synchronised on apb_clk, as an ECO on the ECO top
#
# The patches of change order 1 and then the status patches in eco/ change a copy of the RTL and
# the testbench in build/accordion_rsp_eco2/src. Release 1.1's final database is the start, and
# the partition stays that of release 1.0.

ECO2 := $(TOP)_eco2
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/status_sync_rtl.patch eco/status_sync_bench.patch

# Copy the sources and apply the patches in order
$(ECO2_BUILD)/src.md5: $(ECO1_BASE_FILES) $(ECO2_PATCHES) FORCE
	$(call stamp,$(ECO1_BASE_FILES) $(ECO2_PATCHES),)

$(ECO2_SRC)/applied.txt: $(ECO2_BUILD)/src.md5
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
		echo "[$(ECO2)] applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO2_PATCHES) > $@

sources-$(ECO2): $(ECO2_SRC)/applied.txt
.PHONY: sources-$(ECO2)

# Synthesize the patched top with the settings of release 1.0, for the proofs of the ECO
ECO2_RTL = $(sort $(wildcard $(ECO2_SRC)/rtl/*.v))

$(ECO2_BUILD)/synth.md5: $(ECO2_SRC)/applied.txt $(MACRO_LIBS_$(TOP)) FORCE
	$(call stamp,$(ECO2_SRC)/applied.txt $(ECO2_RTL) $(SDC_$(TOP)) tools/synth.tcl $(MACRO_LIBS_$(TOP)),$(SYNTH_EFFORT) $(BLACKBOXES_$(TOP)) $(DONT_USE) $(CELL_LIBS_SLOW))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.md5
	$(call run_logged,$(ECO2),synth,$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(ECO2_BUILD) \
		SYNTH_RTL="$(ECO2_RTL)" SYNTH_SDC=$(SDC_$(TOP)) SYNTH_SDC_DIRS="$(SDC_INCLUDE_DIRS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_PARAMETERS="" \
		SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(TOP))" \
		SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@test -s $@

synth-$(ECO2): $(ECO2_BUILD)/synth.v
.PHONY: synth-$(ECO2)

# Edit release 1.1's final database: the ECO's final database, DEF, netlist and wires
$(ECO2_BUILD)/final.md5: $(ECO1_BUILD)/final.odb $(ECO2_BUILD)/synth.v FORCE
	$(call stamp,$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.spef $(ECO2_BUILD)/synth.v flow/$(TOP)/eco2.tcl $(TOP_STAGE_INPUTS),$(DONT_USE))

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.md5
	$(call run_logged,$(ECO2),eco,$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) ECO_START=$(ECO1_BUILD)/final.odb \
		ECO_START_SPEF=$(ECO1_BUILD)/final.spef ECO_SYNTH=$(ECO2_BUILD)/synth.v $(PNR_RUN) flow/$(TOP)/eco2.tcl)
	@test -s $@
	@cat $(ECO2_BUILD)/reports/final_timing.txt

$(ECO2_BUILD)/final.def $(ECO2_BUILD)/final.v $(ECO2_BUILD)/final.spef: $(ECO2_BUILD)/final.odb
	@test -s $@

# GDS of the ECO top, merged with the partition of release 1.0
$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/final.def $(PARTITION_BUILD)/final.gds flow/common/gds.py
	$(call run_logged,$(ECO2),gds,$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) GDS_DEF=$(ECO2_BUILD)/final.def GDS_OUT=$@ \
		GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS=$(PARTITION_BUILD)/final.gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/common/gds.py)
	@test -s $@
	@ls -l $@

eco-$(ECO2): $(ECO2_BUILD)/final.odb
gds-$(ECO2): $(ECO2_BUILD)/final.gds
.PHONY: eco-$(ECO2) gds-$(ECO2)

# Equivalence of the ECO's final netlist with the patched RTL that it was synthesized from
equiv-final-$(ECO2): $(ECO2_BUILD)/final.v FORCE
	$(call equiv_run,$(ECO2),$(TOP),$(ECO2_BUILD),$<)

# Router violations and negative slack of the ECO, against the open items
$(ECO2_BUILD)/route_check.txt: $(ECO2_BUILD)/final.odb checks/route_check.py signoff/pending FORCE
	python3 checks/route_check.py --level $(ECO2) --reports $(ECO2_BUILD)/reports --stage final --pending signoff/pending | tee $@

route-check-$(ECO2): $(ECO2_BUILD)/route_check.txt
.PHONY: route-check-$(ECO2)

# Sign-off function checks on the patched sources, early checks and the floorplan and scan check
# on the layout
function-$(ECO2): $(ECO2_SRC)/applied.txt

early-$(ECO2): $(ECO2_BUILD)/final.def FORCE
	@echo "[signoff] $(ECO2) early checks on $<"
	signoff run signoff/$(ECO2).toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(ECO2)-early

floorplan-check-$(ECO2): $(ECO2_BUILD)/final.def FORCE
	@echo "[check] floorplan and scan of $(ECO2)"
	$(call level_env,$(TOP)) LEVEL=$(TOP) DEF=$< $(VIEWER_RUN) checks/floorplan_check.tcl

.PHONY: early-$(ECO2) floorplan-check-$(ECO2)

CI_STEPS += route-check-$(ECO2) equiv-final-$(ECO2) early-$(ECO2) floorplan-check-$(ECO2)

# Checks of the assembled block with the ECO top, and its netlist's simulations on the patched RTL
ECO2_CHECK_SETTINGS = CHECKS_DIR=$(ECO2_BUILD)/checks FLAT_TOP_NETLIST=$(ECO2_BUILD)/final.v \
	FLAT_TOP_SPEF=$(ECO2_BUILD)/final.spef CELL_MIX_ODB_$(TOP)=$(ECO2_BUILD)/final.odb \
	CLOCK_TOP_DEF=$(ECO2_BUILD)/final.def HOLD_ODB=$(ECO2_BUILD)/final.odb HOLD_SPEF=$(ECO2_BUILD)/final.spef

target-checks-$(ECO2): $(ECO2_BUILD)/final.odb
	@$(MAKE) --no-print-directory target-checks $(ECO2_CHECK_SETTINGS)

sim-checks-$(ECO2): $(ECO2_BUILD)/final.odb $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory sim-checks reset-split SIM_DB_$(TOP)=$(ECO2_BUILD)/final.odb SIM_DIR=$(ECO2_BUILD)/sim \
		RTL_FILES="$(ECO2_RTL)" SIM_TB_DIR=$(ECO2_SRC)/tb

# The split capture of clk's reset state on the RTL of release 1.2, and on that of release 1.1, where
# the testbench must fail
reset-split-$(ECO2): $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory reset-split SIM_DIR=$(ECO2_BUILD)/sim RTL_FILES="$(ECO2_RTL)" SIM_TB_DIR=$(ECO2_SRC)/tb

reset-split-control-$(ECO2): $(ECO2_SRC)/applied.txt $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory reset-split-control SIM_DIR=$(ECO2_BUILD)/sim-control RTL_FILES="$(ECO1_RTL)" SIM_TB_DIR=$(ECO2_SRC)/tb

# Continuous integration runs these one after the other in one step, since they share the patched
# sources, and a copy made by two make runs at once breaks
ci-function-$(ECO2): $(ECO2_SRC)/applied.txt $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory function-$(ECO2)
	@$(MAKE) --no-print-directory reset-split-$(ECO2)
	@$(MAKE) --no-print-directory reset-split-control-$(ECO2)

# Release 1.3's sources contain release 1.2's, so continuous integration runs the function checks
# of the release 1.3 top in place of these; make ci-function-accordion_rsp_eco2 still runs them.

clock-report-$(ECO2): $(ECO2_BUILD)/final.odb
	@$(MAKE) --no-print-directory clock-report $(ECO2_CHECK_SETTINGS)

.PHONY: target-checks-$(ECO2) sim-checks-$(ECO2) clock-report-$(ECO2) reset-split-$(ECO2) reset-split-control-$(ECO2) ci-function-$(ECO2)

# Views of the ECO top for the hand-off, each corner in a session of its own
$(ECO2_BUILD)/views/views.md5: $(ECO2_BUILD)/final.odb $(call views_sdc,$(TOP)) FORCE
	$(call stamp,$(ECO2_BUILD)/final.odb $(call views_sdc,$(TOP)) flow/common/views.tcl flow/common/setup.tcl,$(CORNERS))

define eco2_views
	$(call run_logged,$(ECO2),views_lef,$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) VIEW=lef VIEWS_FROM=final $(PNR_RUN) flow/common/views.tcl)
	$(foreach corner,$(CORNERS),$(call run_logged,$(ECO2),views_$(corner),$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) VIEW=timing CORNER=$(corner) VIEWS_FROM=final SDC_FILE=$(call views_sdc,$(TOP)) $(PNR_RUN) flow/common/views.tcl)
	)
endef

$(ECO2_BUILD)/views/views.done: $(ECO2_BUILD)/views/views.md5
	$(eco2_views)
	@touch $@

$(call view_files_in,$(TOP),$(ECO2_BUILD)): $(ECO2_BUILD)/views/views.done
	@test -s $@

views-$(ECO2): $(call view_files_in,$(TOP),$(ECO2_BUILD))

# Pin order of the ECO top, which must be that of release 1.0
$(ECO2_BUILD)/pin_order.csv: $(ECO2_BUILD)/final.odb $(TOP_BUILD)/pin_order.csv flow/$(TOP)/pin_order.tcl
	$(call run_logged,$(ECO2),pin_order,$(call level_env,$(TOP)) BUILD_DIR=$(ECO2_BUILD) PIN_ORDER=$@.new $(PNR_RUN) flow/$(TOP)/pin_order.tcl)
	@cmp -s $@.new $(TOP_BUILD)/pin_order.csv || { echo "[$(ECO2)] the pin order differs from release 1.0's"; exit 1; }
	@mv $@.new $@
	@echo "[$(ECO2)] the pin order equals release 1.0's"

pin-order-$(ECO2): $(ECO2_BUILD)/pin_order.csv
.PHONY: views-$(ECO2) pin-order-$(ECO2)
