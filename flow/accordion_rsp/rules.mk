# Top level: layout stages, pin order and picture

STAGES_$(TOP) := floorplan pins place clock groute route

# The partition's abstract and slow timing view. PARTITION_VIEWS may point at other views
# for a trial of the floorplan.
PARTITION_VIEWS ?= $(BUILD)/$(PARTITION)/views
MACRO_LEFS_$(TOP) := $(PARTITION_VIEWS)/$(PARTITION).lef
MACRO_LIBS_$(TOP) := $(PARTITION_VIEWS)/$(PARTITION)_slow.lib
BLACKBOXES_$(TOP) := $(PARTITION)

$(BUILD)/$(TOP)/synth.md5: $(MACRO_LIBS_$(TOP))
$(BUILD)/$(TOP)/floorplan.md5: $(MACRO_LEFS_$(TOP))

VIEWS_FROM_$(TOP) := final

$(eval $(call level_rules,$(TOP)))

# Pin order of the finished top, the hand-off for the die's switch column
$(BUILD)/$(TOP)/pin_order.csv: $(BUILD)/$(TOP)/final.odb flow/$(TOP)/pin_order.tcl
	$(call run_logged,$(TOP),pin_order,$(call level_env,$(TOP)) PIN_ORDER=$@ $(PNR_RUN) flow/$(TOP)/pin_order.tcl)
	@grep "^pin order:" $(BUILD)/$(TOP)/logs/pin_order.log

pin-order-$(TOP): $(BUILD)/$(TOP)/pin_order.csv
.PHONY: pin-order-$(TOP)

# Picture of the placed top. Cells under a pixel are not drawn, so the picture is drawn large
# and scaled down.
doc/images/$(TOP)_place.png: $(BUILD)/$(TOP)/place.odb flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(TOP),picture,$(call level_env,$(TOP)) PICTURE_DEF=$(BUILD)/$(TOP)/place.def \
		PICTURE=$(BUILD)/$(TOP)/place_large.png PICTURE_WIDTH=3000 $(VIEWER_RUN) flow/$(TOP)/picture.tcl)
	convert $(BUILD)/$(TOP)/place_large.png -resize 800x -colors 64 $@
	@size=$$(stat -c %s $@); echo "[$(TOP)] picture $@, $$size bytes"; \
	if [ $$size -gt 300000 ]; then echo "[$(TOP)] the picture is over 300 kB"; exit 1; fi

# Finish of the top: the final database, DEF, netlist and extracted wires
TOP_BUILD := $(BUILD)/$(TOP)
TOP_STAGE_INPUTS := flow/$(TOP)/setup.tcl flow/$(TOP)/corners.tcl $(STAGE_TCL) $(SDC_$(TOP)) $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_$(TOP))

$(TOP_BUILD)/final.md5: $(TOP_BUILD)/route.odb FORCE
	$(call stamp,$(TOP_BUILD)/route.odb flow/$(TOP)/finish.tcl $(TOP_STAGE_INPUTS),$(DONT_USE))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.md5
	$(call run_logged,$(TOP),finish,$(call level_env,$(TOP)) $(PNR_RUN) flow/$(TOP)/finish.tcl)
	@test -s $@
	@cat $(TOP_BUILD)/reports/final_timing.txt

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	@test -s $@

# GDS of the top, merged with the partition's GDS
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(PARTITION_BUILD)/final.gds flow/common/gds.py
	$(call run_logged,$(TOP),gds,$(call level_env,$(TOP)) GDS_DEF=$(TOP_BUILD)/final.def GDS_OUT=$@ \
		GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS=$(PARTITION_BUILD)/final.gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
		$(PYTHON_EXE) flow/common/gds.py)
	@test -s $@
	@ls -l $@

# Router violations and negative slack of the last stage, against the open items
$(TOP_BUILD)/route_check.txt: $(TOP_BUILD)/final.odb checks/route_check.py signoff/pending FORCE
	python3 checks/route_check.py --level $(TOP) --reports $(TOP_BUILD)/reports --stage final --pending signoff/pending | tee $@

# Picture of the routed top: the partitions, the top's cells coloured by unit and the M7 wires,
# small for the README and full size beside it. PICTURE_ROUTE_DEF and PICTURE_ROUTE may name
# another routed top and its picture. The README shows release 1.3, the third ECO top.
PICTURE_ROUTE_DEF ?= $(BUILD)/$(TOP)_eco3/final.def
PICTURE_ROUTE ?= doc/images/$(TOP)_route.png
PICTURE_ROUTE_LEVEL = $(notdir $(patsubst %/,%,$(dir $(PICTURE_ROUTE_DEF))))

$(PICTURE_ROUTE): $(PICTURE_ROUTE_DEF) flow/$(TOP)/picture_route.py
	@mkdir -p $(@D)
	$(call run_logged,$(PICTURE_ROUTE_LEVEL),picture_route,$(call level_env,$(TOP)) PICTURE_DEF=$(PICTURE_ROUTE_DEF) \
		PICTURE=$@ PICTURE_LARGE=$(@:.png=_large.png) $(PYTHON_EXE) flow/$(TOP)/picture_route.py)
	@small=$$(stat -c %s $@); large=$$(stat -c %s $(@:.png=_large.png)); \
	echo "[$(PICTURE_ROUTE_LEVEL)] picture $@, $$small bytes, full size $$large bytes"; \
	if [ $$small -gt 300000 ]; then echo "[$(PICTURE_ROUTE_LEVEL)] the picture is over 300 kB"; exit 1; fi; \
	if [ $$large -gt 2000000 ]; then echo "[$(PICTURE_ROUTE_LEVEL)] the full-size picture is over 2 MB"; exit 1; fi

finish-$(TOP): $(TOP_BUILD)/final.odb
gds-$(TOP): $(TOP_BUILD)/final.gds
route-check-$(TOP): $(TOP_BUILD)/route_check.txt
picture-route-$(TOP): $(PICTURE_ROUTE)
.PHONY: finish-$(TOP) gds-$(TOP) route-check-$(TOP) picture-route-$(TOP)

CI_STEPS += route-check-$(TOP) gds-$(TOP) pin-order-$(TOP)

# Hand-off to chip integration
#
# Each level hands off its GDS (the top's with the partitions merged in), abstract, Liberty of each
# corner, netlists without and with the physical cells, extracted wires of each sign-off corner,
# constraints and budget table of each mode, and the read-back of its views. The top adds the pin
# order and the clock report of each placement from the flat extracted block. The clock report may
# fail a partition's pin budget and the views are still handed off, but it must have been written
# for both corners.
HANDOFF := $(BUILD)/handoff

# The top's hand-off is that of release 1.3, the third ECO top. The partition's stays that of
# release 1.0. HANDOFF_TOP_BUILD=$(BUILD)/$(TOP)_eco2 with HANDOFF_CHECK_SETTINGS='$(ECO2_CHECK_SETTINGS)'
# hands off release 1.2, the same with eco1 and ECO1 release 1.1, and HANDOFF_TOP_BUILD=$(BUILD)/$(TOP)
# with empty HANDOFF_CHECK_SETTINGS release 1.0.
HANDOFF_TOP_BUILD ?= $(BUILD)/$(TOP)_eco3
HANDOFF_CHECK_SETTINGS ?= $(ECO3_CHECK_SETTINGS)
HANDOFF_CLOCK_REPORT = $(if $(HANDOFF_CHECK_SETTINGS),$(HANDOFF_TOP_BUILD)/checks/clock_report.txt,$(CLOCK_REPORT))
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

define handoff_rules
# Copy the layout, the views and the constraints
$(HANDOFF)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(patsubst $(2)/views/%,$(HANDOFF)/$(1)/%,$(call view_files_in,$(1),$(2))): $(HANDOFF)/$(1)/%: $(2)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(mode).sdc): $(HANDOFF)/$(1)/%.sdc: constraints/$(1)/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Write the netlist without the physical cells from the final database. It must equal the final
# netlist, which the equivalence check proves.
$(HANDOFF)/$(1)/$(1).v: $(2)/final.odb $(2)/final.v flow/common/netlist.tcl
	@mkdir -p $$(@D)
	$$(call run_logged,$(1),handoff_netlist,$$(call level_env,$(1)) BUILD_DIR=$(2) NETLIST_STAGE=final NETLIST=$$@ $$(PNR_RUN) flow/common/netlist.tcl)
	@cmp -s $$@ $(2)/final.v || { rm -f $$@; echo "[$(1)] the netlist of final.odb differs from final.v"; exit 1; }
	@echo "[$(1)] $$@ equals final.v"

# Write the netlist with the taps, fill, decaps and supply pins
$(HANDOFF)/$(1)/$(1)_physical.v: $(2)/final.odb flow/common/handoff_netlist.tcl
	@mkdir -p $$(@D)
	$$(call run_logged,$(1),handoff_physical,$$(call level_env,$(1)) BUILD_DIR=$(2) NETLIST=$$@ $$(PNR_RUN) flow/common/handoff_netlist.tcl)
	@grep "^netlist:" $(BUILD)/$(1)/logs/handoff_physical.log

# Extract the wires for each corner of the sign-off
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(2)/final.odb flow/common/handoff_spef.tcl
	@mkdir -p $(HANDOFF)/$(1)
	$$(call run_logged,$(1),handoff_spef,$$(call level_env,$(1)) BUILD_DIR=$(2) SPEF_DIR=$(HANDOFF)/$(1) SPEF_CORNERS="$(HANDOFF_CORNERS)" $$(PNR_RUN) flow/common/handoff_spef.tcl)
	@grep "^spef:" $(BUILD)/$(1)/logs/handoff_spef.log

# Tabulate the budgets of the modes, for the documents too
$(HANDOFF)/$(1)/budgets.csv doc/budgets_$(1).rst &: $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc) flow/common/handoff_budgets.tcl
	@mkdir -p $(HANDOFF)/$(1)
	BUDGET_LEVEL=$(1) BUDGET_SDC="$(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc)" BUDGET_CSV=$(HANDOFF)/$(1)/budgets.csv \
		BUDGET_DOC=doc/budgets_$(1).rst tclsh flow/common/handoff_budgets.tcl

# Read back the views handed off, each corner's Liberty in a session of its own with the abstract
# and a wrapper of one instance, then check the order of the corners
$(HANDOFF)/$(1)/readback.txt: $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
		$(HANDOFF)/$(1)/budgets.csv flow/common/handoff_readback.tcl flow/common/handoff_corners.tcl
	@mkdir -p $(BUILD)/$(1)/readback
	$(foreach corner,$(HANDOFF_CORNERS),$$(call run_logged,$(1),readback_$(corner),READBACK_LEVEL=$(1) READBACK_CORNER=$(corner) \
		READBACK_LEF=$(HANDOFF)/$(1)/$(1).lef READBACK_LIB=$(HANDOFF)/$(1)/$(1)_$(corner).lib READBACK_BUDGETS=$(HANDOFF)/$(1)/budgets.csv \
		READBACK_WRAPPER=$(BUILD)/$(1)/readback/$(1)_readback.v READBACK_SUMMARY=$(BUILD)/$(1)/readback/$(corner).txt \
		$$(VIEWER_RUN) flow/common/handoff_readback.tcl)
	)
	@if grep -H "WARNING\|^Warning" $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/logs/readback_$(corner).log); then \
		echo "[$(1)] the read-back of the views gave warnings"; exit 1; fi
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/readback/$(corner).txt) > $$@.new
	@READBACK_CORNERS="$(HANDOFF_CORNERS)" READBACK_SUMMARY=$(BUILD)/$(1)/readback/%c.txt tclsh flow/common/handoff_corners.tcl | tee -a $$@.new
	@mv $$@.new $$@

handoff-$(1): $(HANDOFF)/$(1)/$(1).gds $(patsubst $(2)/views/%,$(HANDOFF)/$(1)/%,$(call view_files_in,$(1),$(2))) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(mode).sdc) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) $(HANDOFF)/$(1)/budgets.csv $(HANDOFF)/$(1)/readback.txt
.PHONY: handoff-$(1)
endef

view_files_in = $(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(2)/views/$(1)_$(corner).lib)

$(eval $(call handoff_rules,$(PARTITION),$(BUILD)/$(PARTITION)))
$(eval $(call handoff_rules,$(TOP),$(HANDOFF_TOP_BUILD)))

handoff-readback: $(HANDOFF)/$(PARTITION)/readback.txt $(HANDOFF)/$(TOP)/readback.txt

handoff: handoff-$(PARTITION) handoff-$(TOP) $(HANDOFF_TOP_BUILD)/pin_order.csv
	-@$(MAKE) --no-print-directory clock-report $(HANDOFF_CHECK_SETTINGS)
	@test -s $(HANDOFF_CLOCK_REPORT) || { echo "[handoff] no clock report"; exit 1; }
	cp $(HANDOFF_TOP_BUILD)/pin_order.csv $(HANDOFF_CLOCK_REPORT) $(HANDOFF)/$(TOP)/
	@ls -l $(HANDOFF)/*
.PHONY: handoff handoff-readback
