# Release 1.3 on release 1.2: the register handshakes shut after each reset of clk's logic until
# the APB logic answers, as a cone ECO on release 1.2's top
#
# The patches of release 1.2 and then the handshake patches in eco/ change a copy of the RTL and
# the testbench in build/accordion_rsp_eco3/src. Release 1.2's final database is the start, and
# the partition stays that of release 1.0. Release 1.2's top was edited by hand after synthesis, so
# the cones are compared with its routed netlist itself rather than with a synthesis.

ECO3 := $(TOP)_eco3
ECO3_BUILD := $(BUILD)/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/handshake_reset_rtl.patch eco/handshake_reset_bench.patch

# Copy the sources and apply the patches in order
$(ECO3_BUILD)/src.md5: $(ECO1_BASE_FILES) $(ECO3_PATCHES) FORCE
	$(call stamp,$(ECO1_BASE_FILES) $(ECO3_PATCHES),)

$(ECO3_SRC)/applied.txt: $(ECO3_BUILD)/src.md5
	@rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	@cp -r rtl tb $(ECO3_SRC)/
	@for patch in $(ECO3_PATCHES); do \
		echo "[$(ECO3)] applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO3_PATCHES) > $@

sources-$(ECO3): $(ECO3_SRC)/applied.txt
.PHONY: sources-$(ECO3)

# Synthesize the patched top with the settings of release 1.0
ECO3_RTL = $(sort $(wildcard $(ECO3_SRC)/rtl/*.v))

$(ECO3_BUILD)/synth.md5: $(ECO3_SRC)/applied.txt $(MACRO_LIBS_$(TOP)) FORCE
	$(call stamp,$(ECO3_SRC)/applied.txt $(ECO3_RTL) $(SDC_$(TOP)) tools/synth.tcl $(MACRO_LIBS_$(TOP)),$(SYNTH_EFFORT) $(BLACKBOXES_$(TOP)) $(DONT_USE) $(CELL_LIBS_SLOW))

$(ECO3_BUILD)/synth.v: $(ECO3_BUILD)/synth.md5
	$(call run_logged,$(ECO3),synth,$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(ECO3_BUILD) \
		SYNTH_RTL="$(ECO3_RTL)" SYNTH_SDC=$(SDC_$(TOP)) SYNTH_SDC_DIRS="$(SDC_INCLUDE_DIRS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" SYNTH_PARAMETERS="" \
		SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(TOP))" \
		SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@test -s $@

synth-$(ECO3): $(ECO3_BUILD)/synth.v
.PHONY: synth-$(ECO3)

# Find the cones that the patch changes, against release 1.2's routed netlist
$(ECO3_BUILD)/cones.tcl: $(ECO3_BUILD)/synth.v $(ECO2_BUILD)/final.v flow/$(TOP)/eco_cones.py $(MACRO_LEFS_$(TOP))
	@mkdir -p $(ECO3_BUILD)/reports
	python3 flow/$(TOP)/eco_cones.py --released-is-layout --released-synth $(ECO2_BUILD)/final.v \
		--patched-synth $(ECO3_BUILD)/synth.v --released-netlist $(ECO2_BUILD)/final.v \
		--lef $(CELL_LEFS) $(MACRO_LEFS_$(TOP)) --liberty $(CELL_LIBS_SLOW) --scan-exclude '*sync*' --prefix eco3_ \
		--plan $@ --report $(ECO3_BUILD)/reports/cones.txt \
		--frozen $(ECO3_BUILD)/frozen.toml --frozen-start $(ECO2_BUILD)/final.def \
		--frozen-reason "release 1.3 is an ECO on the routed top of release 1.2. The cells excepted are those that the changed registers' released input cones leave without a load, and the ECO removes them"

cones-$(ECO3): $(ECO3_BUILD)/cones.tcl
.PHONY: cones-$(ECO3)

# Edit release 1.2's final database: the ECO's final database, DEF, netlist and wires
$(ECO3_BUILD)/final.md5: $(ECO3_BUILD)/cones.tcl $(ECO2_BUILD)/final.odb FORCE
	$(call stamp,$(ECO3_BUILD)/cones.tcl $(ECO2_BUILD)/final.odb $(ECO2_BUILD)/final.spef flow/$(TOP)/eco_cones.tcl $(TOP_STAGE_INPUTS),$(DONT_USE))

$(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/final.md5
	$(call run_logged,$(ECO3),eco,$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) ECO_START=$(ECO2_BUILD)/final.odb \
		ECO_START_SPEF=$(ECO2_BUILD)/final.spef ECO_PLAN=$(ECO3_BUILD)/cones.tcl ECO_FILL_PREFIX=ECO3_FILL_ $(PNR_RUN) flow/$(TOP)/eco_cones.tcl)
	@test -s $@
	@cat $(ECO3_BUILD)/reports/final_timing.txt

$(ECO3_BUILD)/frozen.toml: $(ECO3_BUILD)/cones.tcl
	@test -s $@

$(ECO3_BUILD)/final.def $(ECO3_BUILD)/final.v $(ECO3_BUILD)/final.spef: $(ECO3_BUILD)/final.odb
	@test -s $@

# GDS of the ECO top, merged with the partition of release 1.0
$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/final.def $(PARTITION_BUILD)/final.gds flow/common/gds.py
	$(call run_logged,$(ECO3),gds,$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) GDS_DEF=$(ECO3_BUILD)/final.def GDS_OUT=$@ \
		GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS=$(PARTITION_BUILD)/final.gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/common/gds.py)
	@test -s $@
	@ls -l $@

eco-$(ECO3): $(ECO3_BUILD)/final.odb
gds-$(ECO3): $(ECO3_BUILD)/final.gds
.PHONY: eco-$(ECO3) gds-$(ECO3)

# Equivalence of the ECO's final netlist with the patched RTL
equiv-final-$(ECO3): $(ECO3_BUILD)/final.v FORCE
	$(call equiv_run,$(ECO3),$(TOP),$(ECO3_BUILD),$<)

# Router violations and negative slack of the ECO, against the open items
$(ECO3_BUILD)/route_check.txt: $(ECO3_BUILD)/final.odb checks/route_check.py signoff/pending FORCE
	python3 checks/route_check.py --level $(ECO3) --reports $(ECO3_BUILD)/reports --stage final --pending signoff/pending | tee $@

route-check-$(ECO3): $(ECO3_BUILD)/route_check.txt
.PHONY: route-check-$(ECO3)

# Sign-off function checks on the patched sources, early checks and the floorplan and scan check
# on the layout
function-$(ECO3): $(ECO3_SRC)/applied.txt

early-$(ECO3): $(ECO3_BUILD)/final.def FORCE
	@echo "[signoff] $(ECO3) early checks on $<"
	signoff run signoff/$(ECO3).toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(ECO3)-early

floorplan-check-$(ECO3): $(ECO3_BUILD)/final.def FORCE
	@echo "[check] floorplan and scan of $(ECO3)"
	$(call level_env,$(TOP)) LEVEL=$(TOP) DEF=$< $(VIEWER_RUN) checks/floorplan_check.tcl

.PHONY: early-$(ECO3) floorplan-check-$(ECO3)

CI_STEPS += route-check-$(ECO3) equiv-final-$(ECO3) early-$(ECO3) floorplan-check-$(ECO3)

# Checks of the assembled block with the ECO top, and its netlist's simulations on the patched RTL
ECO3_CHECK_SETTINGS = CHECKS_DIR=$(ECO3_BUILD)/checks FLAT_TOP_NETLIST=$(ECO3_BUILD)/final.v \
	FLAT_TOP_SPEF=$(ECO3_BUILD)/final.spef CELL_MIX_ODB_$(TOP)=$(ECO3_BUILD)/final.odb \
	CLOCK_TOP_DEF=$(ECO3_BUILD)/final.def HOLD_ODB=$(ECO3_BUILD)/final.odb HOLD_SPEF=$(ECO3_BUILD)/final.spef

target-checks-$(ECO3): $(ECO3_BUILD)/final.odb
	@$(MAKE) --no-print-directory target-checks $(ECO3_CHECK_SETTINGS)

sim-checks-$(ECO3): $(ECO3_BUILD)/final.odb $(ECO3_SRC)/applied.txt
	@$(MAKE) --no-print-directory sim-checks reset-split SIM_DB_$(TOP)=$(ECO3_BUILD)/final.odb SIM_DIR=$(ECO3_BUILD)/sim \
		RTL_FILES="$(ECO3_RTL)" SIM_TB_DIR=$(ECO3_SRC)/tb

# The split capture of clk's reset state on the RTL of release 1.3
reset-split-$(ECO3): $(ECO3_SRC)/applied.txt
	@$(MAKE) --no-print-directory reset-split SIM_DIR=$(ECO3_BUILD)/sim RTL_FILES="$(ECO3_RTL)" SIM_TB_DIR=$(ECO3_SRC)/tb

# The testbench's reset_handshake run on the RTL of release 1.2, where it must fail
reset-handshake-control-$(ECO3): $(ECO3_SRC)/applied.txt $(ECO2_SRC)/applied.txt
	@$(MAKE) --no-print-directory reset-handshake-control SIM_DIR=$(ECO3_BUILD)/sim-control RTL_FILES="$(ECO2_RTL)" SIM_TB_DIR=$(ECO3_SRC)/tb

# Continuous integration runs these one after the other in one step, since they share the patched
# sources, and a copy made by two make runs at once breaks
ci-function-$(ECO3): $(ECO3_SRC)/applied.txt $(ECO2_SRC)/applied.txt $(ECO1_SRC)/applied.txt
	@$(MAKE) --no-print-directory function-$(ECO3)
	@$(MAKE) --no-print-directory reset-split-$(ECO3)
	@$(MAKE) --no-print-directory reset-split-control-$(ECO2)
	@$(MAKE) --no-print-directory reset-handshake-control-$(ECO3)

CI_FUNCTION_STEPS += ci-function-$(ECO3)

clock-report-$(ECO3): $(ECO3_BUILD)/final.odb
	@$(MAKE) --no-print-directory clock-report $(ECO3_CHECK_SETTINGS)

.PHONY: target-checks-$(ECO3) sim-checks-$(ECO3) clock-report-$(ECO3) reset-split-$(ECO3) reset-handshake-control-$(ECO3) ci-function-$(ECO3)

# Views of the ECO top for the hand-off, each corner in a session of its own
$(ECO3_BUILD)/views/views.md5: $(ECO3_BUILD)/final.odb $(call views_sdc,$(TOP)) FORCE
	$(call stamp,$(ECO3_BUILD)/final.odb $(call views_sdc,$(TOP)) flow/common/views.tcl flow/common/setup.tcl,$(CORNERS))

define eco3_views
	$(call run_logged,$(ECO3),views_lef,$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) VIEW=lef VIEWS_FROM=final $(PNR_RUN) flow/common/views.tcl)
	$(foreach corner,$(CORNERS),$(call run_logged,$(ECO3),views_$(corner),$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) VIEW=timing CORNER=$(corner) VIEWS_FROM=final SDC_FILE=$(call views_sdc,$(TOP)) $(PNR_RUN) flow/common/views.tcl)
	)
endef

$(ECO3_BUILD)/views/views.done: $(ECO3_BUILD)/views/views.md5
	$(eco3_views)
	@touch $@

$(call view_files_in,$(TOP),$(ECO3_BUILD)): $(ECO3_BUILD)/views/views.done
	@test -s $@

views-$(ECO3): $(call view_files_in,$(TOP),$(ECO3_BUILD))

# Pin order of the ECO top, which must be that of release 1.0
$(ECO3_BUILD)/pin_order.csv: $(ECO3_BUILD)/final.odb $(TOP_BUILD)/pin_order.csv flow/$(TOP)/pin_order.tcl
	$(call run_logged,$(ECO3),pin_order,$(call level_env,$(TOP)) BUILD_DIR=$(ECO3_BUILD) PIN_ORDER=$@.new $(PNR_RUN) flow/$(TOP)/pin_order.tcl)
	@cmp -s $@.new $(TOP_BUILD)/pin_order.csv || { echo "[$(ECO3)] the pin order differs from release 1.0's"; exit 1; }
	@mv $@.new $@
	@echo "[$(ECO3)] the pin order equals release 1.0's"

pin-order-$(ECO3): $(ECO3_BUILD)/pin_order.csv
.PHONY: views-$(ECO3) pin-order-$(ECO3)
