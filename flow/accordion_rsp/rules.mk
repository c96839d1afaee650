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

# Picture of the routed top
doc/images/$(TOP)_route.png: $(TOP_BUILD)/final.def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(TOP),picture_route,$(call level_env,$(TOP)) PICTURE_DEF=$(TOP_BUILD)/final.def \
		PICTURE=$(TOP_BUILD)/route_large.png PICTURE_WIDTH=3000 $(VIEWER_RUN) flow/$(TOP)/picture.tcl)
	convert $(TOP_BUILD)/route_large.png -resize 800x -colors 64 $@
	@size=$$(stat -c %s $@); echo "[$(TOP)] picture $@, $$size bytes"; \
	if [ $$size -gt 300000 ]; then echo "[$(TOP)] the picture is over 300 kB"; exit 1; fi

finish-$(TOP): $(TOP_BUILD)/final.odb
gds-$(TOP): $(TOP_BUILD)/final.gds
route-check-$(TOP): $(TOP_BUILD)/route_check.txt
picture-route-$(TOP): doc/images/$(TOP)_route.png
.PHONY: finish-$(TOP) gds-$(TOP) route-check-$(TOP) picture-route-$(TOP)

CI_STEPS += route-check-$(TOP) gds-$(TOP) pin-order-$(TOP)

# Hand-off to chip integration: GDS, abstract, Liberty of each corner, routed netlist, extracted
# wires and constraints of both levels, the pin order, and the clock report of each placement
# from the flat timing of the assembled block. The flat timing may fail a target and the views
# are still handed off, but its report must have been written.
HANDOFF := $(BUILD)/handoff

handoff: gds-$(PARTITION) views-$(PARTITION) gds-$(TOP) views-$(TOP) pin-order-$(TOP)
	-@$(MAKE) --no-print-directory flat-timing-slow-func
	@test -s $(CHECKS_DIR)/flat_timing_slow_func.txt || { echo "[handoff] no clock report"; exit 1; }
	@for level in $(PARTITION) $(TOP); do \
		mkdir -p $(HANDOFF)/$$level && \
		cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(BUILD)/$$level/final.spef $(BUILD)/$$level/views/*.lef \
			$(BUILD)/$$level/views/*.lib constraints/$$level/func.sdc constraints/$$level/shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(TOP_BUILD)/pin_order.csv $(CHECKS_DIR)/flat_timing_slow_func.txt $(HANDOFF)/$(TOP)/
	@ls -l $(HANDOFF)/*
.PHONY: handoff