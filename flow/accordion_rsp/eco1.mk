# Change order 1 on release 1.0: the lost-credit counter, as an ECO on the released top
#
# The patches in eco/ change a copy of the RTL and the testbench in build/accordion_rsp_eco1/src.
# The released top's final database is the start, and the partition stays that of release 1.0.

ECO1 := $(TOP)_eco1
ECO1_BUILD := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/credit_lost_bench.patch eco/credit_lost_rtl.patch
ECO1_BASE_FILES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.v))

# Copy the sources and apply the patches
$(ECO1_BUILD)/src.md5: $(ECO1_BASE_FILES) $(ECO1_PATCHES) FORCE
	$(call stamp,$(ECO1_BASE_FILES) $(ECO1_PATCHES),)

$(ECO1_SRC)/applied.txt: $(ECO1_BUILD)/src.md5
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		echo "[$(ECO1)] applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO1_PATCHES) > $@

sources-$(ECO1): $(ECO1_SRC)/applied.txt
.PHONY: sources-$(ECO1)

# Synthesize the patched top with the settings of release 1.0
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.v))

$(ECO1_BUILD)/synth.md5: $(ECO1_SRC)/applied.txt $(MACRO_LIBS_$(TOP)) FORCE
	$(call stamp,$(ECO1_SRC)/applied.txt $(ECO1_RTL) $(SDC_$(TOP)) tools/synth.tcl $(MACRO_LIBS_$(TOP)),$(SYNTH_EFFORT) $(BLACKBOXES_$(TOP)) $(DONT_USE) $(CELL_LIBS_SLOW))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.md5
	$(call run_logged,$(ECO1),synth,$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(ECO1_BUILD) \
		SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SDC_$(TOP)) SYNTH_SDC_DIRS="$(SDC_INCLUDE_DIRS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_PARAMETERS="" \
		SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(TOP))" \
		SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@test -s $@

synth-$(ECO1): $(ECO1_BUILD)/synth.v
.PHONY: synth-$(ECO1)

# Find the cones that the patch changes, against the released netlists
ECO1_CONES_INPUTS := $(TOP_BUILD)/synth.v $(ECO1_BUILD)/synth.v $(TOP_BUILD)/final.v flow/$(TOP)/eco_cones.py

$(ECO1_BUILD)/cones.tcl: $(ECO1_CONES_INPUTS) $(MACRO_LEFS_$(TOP))
	@mkdir -p $(ECO1_BUILD)/reports
	python3 flow/$(TOP)/eco_cones.py --released-synth $(TOP_BUILD)/synth.v --patched-synth $(ECO1_BUILD)/synth.v \
		--released-netlist $(TOP_BUILD)/final.v --lef $(CELL_LEFS) $(MACRO_LEFS_$(TOP)) --liberty $(CELL_LIBS_SLOW) --scan-exclude '*sync*' \
		--plan $@ --report $(ECO1_BUILD)/reports/cones.txt \
		--frozen $(ECO1_BUILD)/frozen.toml --frozen-start $(TOP_BUILD)/final.def

cones-$(ECO1): $(ECO1_BUILD)/cones.tcl
.PHONY: cones-$(ECO1)

# Edit the released top's final database: the ECO's final database, DEF, netlist and wires
$(ECO1_BUILD)/final.md5: $(ECO1_BUILD)/cones.tcl $(TOP_BUILD)/final.odb FORCE
	$(call stamp,$(ECO1_BUILD)/cones.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef flow/$(TOP)/eco_cones.tcl $(TOP_STAGE_INPUTS),$(DONT_USE))

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.md5
	$(call run_logged,$(ECO1),eco,$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) ECO_START=$(TOP_BUILD)/final.odb \
		ECO_START_SPEF=$(TOP_BUILD)/final.spef ECO_PLAN=$(ECO1_BUILD)/cones.tcl ECO_FILL_PREFIX=ECO1_FILL_ $(PNR_RUN) flow/$(TOP)/eco_cones.tcl)
	@test -s $@
	@cat $(ECO1_BUILD)/reports/final_timing.txt

$(ECO1_BUILD)/frozen.toml: $(ECO1_BUILD)/cones.tcl
	@test -s $@

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef: $(ECO1_BUILD)/final.odb
	@test -s $@

# GDS of the ECO top, merged with the partition of release 1.0
$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.def $(PARTITION_BUILD)/final.gds flow/common/gds.py
	$(call run_logged,$(ECO1),gds,$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) GDS_DEF=$(ECO1_BUILD)/final.def GDS_OUT=$@ \
		GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS=$(PARTITION_BUILD)/final.gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/common/gds.py)
	@test -s $@
	@ls -l $@

eco-$(ECO1): $(ECO1_BUILD)/final.odb
gds-$(ECO1): $(ECO1_BUILD)/final.gds
.PHONY: eco-$(ECO1) gds-$(ECO1)

# Equivalence of the ECO's final netlist with the patched RTL that it was synthesized from, under
# the top's settings
equiv-final-$(ECO1): $(ECO1_BUILD)/final.v FORCE
	$(call equiv_run,$(ECO1),$(TOP),$(ECO1_BUILD),$<)

# Router violations and negative slack of the ECO, against the open items
$(ECO1_BUILD)/route_check.txt: $(ECO1_BUILD)/final.odb checks/route_check.py signoff/pending FORCE
	python3 checks/route_check.py --level $(ECO1) --reports $(ECO1_BUILD)/reports --stage final --pending signoff/pending | tee $@

route-check-$(ECO1): $(ECO1_BUILD)/route_check.txt
.PHONY: route-check-$(ECO1)

# Sign-off checks of the ECO top: the function checks on the patched sources, and the early
# checks and the floorplan and scan check on its layout
function-$(ECO1): $(ECO1_SRC)/applied.txt

early-$(ECO1): $(ECO1_BUILD)/final.def FORCE
	@echo "[signoff] $(ECO1) early checks on $<"
	signoff run signoff/$(ECO1).toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(ECO1)-early

floorplan-check-$(ECO1): $(ECO1_BUILD)/final.def FORCE
	@echo "[check] floorplan and scan of $(ECO1)"
	$(call level_env,$(TOP)) LEVEL=$(TOP) DEF=$< $(VIEWER_RUN) checks/floorplan_check.tcl

.PHONY: early-$(ECO1) floorplan-check-$(ECO1)

# Release 1.2's sources contain change order 1's, so continuous integration runs the function
# checks of the release 1.2 top in place of these; make function-accordion_rsp_eco1 still runs them.
CI_STEPS += route-check-$(ECO1) equiv-final-$(ECO1) early-$(ECO1) floorplan-check-$(ECO1)

# Checks of the assembled block with the ECO top, and its netlist's simulations on the patched RTL
ECO1_CHECK_SETTINGS = CHECKS_DIR=$(ECO1_BUILD)/checks FLAT_TOP_NETLIST=$(ECO1_BUILD)/final.v \
	FLAT_TOP_SPEF=$(ECO1_BUILD)/final.spef CELL_MIX_ODB_$(TOP)=$(ECO1_BUILD)/final.odb \
	CLOCK_TOP_DEF=$(ECO1_BUILD)/final.def HOLD_ODB=$(ECO1_BUILD)/final.odb HOLD_SPEF=$(ECO1_BUILD)/final.spef

target-checks-$(ECO1): $(ECO1_BUILD)/final.odb
	@$(MAKE) --no-print-directory target-checks $(ECO1_CHECK_SETTINGS)

sim-checks-$(ECO1): $(ECO1_BUILD)/final.odb $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory sim-checks SIM_DB_$(TOP)=$(ECO1_BUILD)/final.odb SIM_DIR=$(ECO1_BUILD)/sim \
		RTL_FILES="$(ECO1_RTL)" SIM_TB_DIR=$(ECO1_SRC)/tb

clock-report-$(ECO1): $(ECO1_BUILD)/final.odb
	@$(MAKE) --no-print-directory clock-report $(ECO1_CHECK_SETTINGS)

.PHONY: target-checks-$(ECO1) sim-checks-$(ECO1) clock-report-$(ECO1)

# Views of the ECO top for the hand-off of release 1.1, each corner in a session of its own
$(ECO1_BUILD)/views/views.md5: $(ECO1_BUILD)/final.odb $(call views_sdc,$(TOP)) FORCE
	$(call stamp,$(ECO1_BUILD)/final.odb $(call views_sdc,$(TOP)) flow/common/views.tcl flow/common/setup.tcl,$(CORNERS))

define eco1_views
	$(call run_logged,$(ECO1),views_lef,$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) VIEW=lef VIEWS_FROM=final $(PNR_RUN) flow/common/views.tcl)
	$(foreach corner,$(CORNERS),$(call run_logged,$(ECO1),views_$(corner),$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) VIEW=timing CORNER=$(corner) VIEWS_FROM=final SDC_FILE=$(call views_sdc,$(TOP)) $(PNR_RUN) flow/common/views.tcl)
	)
endef

$(ECO1_BUILD)/views/views.done: $(ECO1_BUILD)/views/views.md5
	$(eco1_views)
	@touch $@

$(call view_files_in,$(TOP),$(ECO1_BUILD)): $(ECO1_BUILD)/views/views.done
	@test -s $@

views-$(ECO1): $(call view_files_in,$(TOP),$(ECO1_BUILD))

# Pin order of the ECO top, which must be that of release 1.0
$(ECO1_BUILD)/pin_order.csv: $(ECO1_BUILD)/final.odb $(TOP_BUILD)/pin_order.csv flow/$(TOP)/pin_order.tcl
	$(call run_logged,$(ECO1),pin_order,$(call level_env,$(TOP)) BUILD_DIR=$(ECO1_BUILD) PIN_ORDER=$@.new $(PNR_RUN) flow/$(TOP)/pin_order.tcl)
	@cmp -s $@.new $(TOP_BUILD)/pin_order.csv || { echo "[$(ECO1)] the pin order differs from release 1.0's"; exit 1; }
	@mv $@.new $@
	@echo "[$(ECO1)] the pin order equals release 1.0's"

pin-order-$(ECO1): $(ECO1_BUILD)/pin_order.csv
.PHONY: views-$(ECO1) pin-order-$(ECO1)
