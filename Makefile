# accordion-rsp build
#
# Variables that the level fragments and the constraints share:
#   BUILD               build folder; each level writes BUILD/<level>/
#   RTL_FILES           the RTL of both levels
#   SDC_<level>         flow constraints of a level (constraints/<level>/flow.sdc)
#   STAGES_<level>      layout stages of a level, in order; each reads the database of the one before
#   CORE_SIDE_<level>   core side in um for a trial outline; the level's setup.tcl holds the frozen one
#   MACRO_LEFS_<level>  macro abstracts that a level instantiates (MACRO_LIBS_<level> their Liberty)
#   BLACKBOXES_<level>  modules of RTL_FILES that synthesis keeps as instances (hardened blocks)
#   CI_STEPS            targets that `make ci` runs after the partition flow; fragments append to it
# A stage script is flow/<level>/<stage>.tcl. It reads BUILD/<level>/<previous>.odb and writes
# BUILD/<level>/<stage>.odb and <stage>.def. Tool commands are in tools/tools.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD := build
PARTITION := vault_partition
TOP := accordion_rsp
LEVELS := $(PARTITION) $(TOP)

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := L R SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Liberty of each corner, the flop and clock buffer threshold (LVT) first
cell_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
CELL_LIBS_SLOW := $(call cell_libs,SS)
CELL_LIBS_FAST := $(call cell_libs,FF)
CELL_LIBS_TYPICAL := $(call cell_libs,TT)
CORNERS := slow fast typical

# Cells without a scan twin (DFFHQx4, DFFLQx4, the asynchronous flop), the full adder that
# maps slowly, and the small cells that the kit bars for routing
DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*

# RTL and synthesis settings
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_EFFORT ?= medium
PARAMETERS_$(PARTITION) ?=
MACRO_LEFS_$(PARTITION) := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS_$(PARTITION) := $(LIB_DIR)/fakeram_256x128.lib
SDC_$(PARTITION) ?= constraints/$(PARTITION)/flow.sdc
SDC_$(TOP) ?= constraints/$(TOP)/flow.sdc
STAGES_$(PARTITION) := floorplan place clock groute route

# Folders from which the constraints source shared procedures
SDC_INCLUDE_DIRS := /opt/signoff

CI_STEPS :=
CI_FUNCTION_STEPS :=

# Layouts of the kit's cells, and the macros that have none and stay black boxes in the GDS
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := ^fakeram_
PYTHON_EXE ?= python3

export PLATFORM_DIR TECH_LEF CELL_LEFS CELL_LIBS_SLOW CELL_LIBS_FAST CELL_LIBS_TYPICAL DONT_USE THREADS

help:
	@echo "make synth-<level> | floorplan-<level> | place-<level> | views-<level> | picture-<level> | ci"
	@echo "partition: clock-, groute-, route-, finish-, gds-, route-check- and picture-route-$(PARTITION)"
	@echo "levels: $(LEVELS)"

FORCE:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: help FORCE ci ci-flow

# Content stamps
#
# A stamp holds the checksums of a step's inputs and its settings. It is rewritten only when
# they change, so make redoes a step after a change of content, never after a mere touch.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "[$(notdir $(@D))] inputs of $(basename $(@F)) changed"; fi
endef

# Run a stage and keep its log and run time
#   $(1) level, $(2) stage, $(3) command
define run_logged
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2) started"
	@start=$$(date +%s); \
	if $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds s exit $$status" >> $(BUILD)/$(1)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -40 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed after $$seconds s, log $(BUILD)/$(1)/logs/$(2).log"; exit 1; fi; \
	echo "[$(1)] $(2) done in $$seconds s"
endef

# Shared Tcl that every layout stage sources
STAGE_TCL := flow/common/setup.tcl flow/common/scan.tcl flow/common/report.tcl

level_env = BUILD_DIR=$(BUILD)/$(1) LEVEL=$(1) SDC_FILE=$(SDC_$(1)) $(if $(CORE_SIDE_$(1)),CORE_SIDE=$(CORE_SIDE_$(1))) \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))"

# Synthesis
$(BUILD)/%/synth.md5: $(RTL_FILES) FORCE
	@test -f "$(SDC_$*)" || { echo "[$*] no constraints at '$(SDC_$*)'"; exit 1; }
	$(call stamp,$(RTL_FILES) $(SDC_$*) tools/synth.tcl $(MACRO_LIBS_$*),$(SYNTH_EFFORT) $(PARAMETERS_$*) $(BLACKBOXES_$*) $(DONT_USE) $(CELL_LIBS_SLOW))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call run_logged,$*,synth,$(call level_env,$*) SYNTH_TOP=$* SYNTH_OUT_DIR=$(BUILD)/$* \
		SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIRS="$(SDC_INCLUDE_DIRS)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_PARAMETERS="$(PARAMETERS_$*)" \
		SYNTH_CELL_LIBS="$(CELL_LIBS_SLOW)" SYNTH_MACRO_LIBS="$(MACRO_LIBS_$*)" \
		SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_RUN))
	@test -s $@
	@grep -h "^ *\(cells\|area\|slack\)" $(BUILD)/$*/reports/synth_results.txt || true

# Layout stages
#
# Each stage's stamp covers the database before it, the level's scripts, the shared Tcl and
# the constraints.
define stage_rules
$(BUILD)/$(1)/$(2).md5: $(BUILD)/$(1)/$(3) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(3) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $$(STAGE_TCL) $$(SDC_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)),$$(DONT_USE) $$(CORE_SIDE_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).md5
	$$(call run_logged,$(1),$(2),$$(call level_env,$(1)) $$(PNR_RUN) flow/$(1)/$(2).tcl)
	@test -s $$@

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# Views for the top
#
# The abstract and one timing model per corner, each corner in a session of its own. The
# models take the level's views SDC (constraints/<level>/views.sdc), or else the flow SDC
# without driving cells, whose delay would be counted into every arc.
VIEWS_FROM_$(PARTITION) ?= final
views_sdc = $(or $(wildcard constraints/$(1)/views.sdc),$(BUILD)/$(1)/views.sdc)
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)

$(BUILD)/%/views.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v "^[[:space:]]*set_driving_cell" $(SDC_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

define make_views
	$(call run_logged,$(1),views_lef,$(call level_env,$(1)) VIEW=lef VIEWS_FROM=$(VIEWS_FROM_$(1)) $(PNR_RUN) flow/common/views.tcl)
	$(foreach corner,$(CORNERS),$(call run_logged,$(1),views_$(corner),$(call level_env,$(1)) VIEW=timing CORNER=$(corner) VIEWS_FROM=$(VIEWS_FROM_$(1)) SDC_FILE=$(call views_sdc,$(1)) $(PNR_RUN) flow/common/views.tcl)
	)
	@ls -l $(BUILD)/$(1)/views
endef

# Picture of the placed layout
doc/images/%_place.png: $(BUILD)/%/place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,$*,picture,$(call level_env,$*) PICTURE_DEF=$(BUILD)/$*/place.def PICTURE=$@ $(VIEWER_RUN) flow/common/picture.tcl)
	@size=$$(stat -c %s $@); echo "[$*] picture $@, $$size bytes"; \
	if [ $$size -gt 300000 ]; then echo "[$*] the picture is over 300 kB: raise PICTURE_RESOLUTION"; exit 1; fi

# Chain the stages of a level: the first reads the netlist, each later one the stage before
define level_rules
$(foreach index,$(shell seq 1 $(words $(STAGES_$(1)))),$(eval $(call stage_rules,$(1),$(word $(index),$(STAGES_$(1))),$(if $(filter 1,$(index)),synth.v,$(word $(shell expr $(index) - 1),$(STAGES_$(1))).odb))))
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/views/views.md5: $(BUILD)/$(1)/$(VIEWS_FROM_$(1)).odb $(call views_sdc,$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/$(VIEWS_FROM_$(1)).odb $(call views_sdc,$(1)) flow/common/views.tcl flow/common/setup.tcl,$(CORNERS))

$(BUILD)/$(1)/views/views.done: $(BUILD)/$(1)/views/views.md5
	$$(call make_views,$(1))
	@touch $$@

$(call view_files,$(1)): $(BUILD)/$(1)/views/views.done
	@test -s $$@

views-$(1): $(call view_files,$(1))
picture-$(1): doc/images/$(1)_place.png
.PHONY: synth-$(1) views-$(1) picture-$(1)
endef

$(eval $(call level_rules,$(PARTITION)))

# Finish of the partition
#
# The final database, DEF and netlist, the extracted wires and the timing at both corners.
PARTITION_BUILD := $(BUILD)/$(PARTITION)

$(PARTITION_BUILD)/final.md5: $(PARTITION_BUILD)/route.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/route.odb flow/$(PARTITION)/finish.tcl flow/$(PARTITION)/setup.tcl $(STAGE_TCL) $(SDC_$(PARTITION)) $(MACRO_LEFS_$(PARTITION)) $(MACRO_LIBS_$(PARTITION)),$(DONT_USE))

$(PARTITION_BUILD)/final.odb: $(PARTITION_BUILD)/final.md5
	$(call run_logged,$(PARTITION),finish,$(call level_env,$(PARTITION)) $(PNR_RUN) flow/$(PARTITION)/finish.tcl)
	@test -s $@
	@cat $(PARTITION_BUILD)/reports/final_timing.txt

$(PARTITION_BUILD)/final.def $(PARTITION_BUILD)/final.v $(PARTITION_BUILD)/final.spef: $(PARTITION_BUILD)/final.odb
	@test -s $@

# GDS of the partition, the routed DEF merged with the cells' layouts
$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.def flow/common/gds.py
	$(call run_logged,$(PARTITION),gds,$(call level_env,$(PARTITION)) GDS_DEF=$(PARTITION_BUILD)/final.def GDS_OUT=$@ \
		GDS_CELLS="$(CELL_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(PYTHON_EXE) flow/common/gds.py)
	@test -s $@
	@ls -l $@

# Router violations and negative slack of the last stage, against the open items
$(PARTITION_BUILD)/route_check.txt: $(PARTITION_BUILD)/final.odb checks/route_check.py signoff/pending FORCE
	python3 checks/route_check.py --level $(PARTITION) --reports $(PARTITION_BUILD)/reports --stage final --pending signoff/pending | tee $@

# Picture of the routed partition
doc/images/$(PARTITION)_route.png: $(PARTITION_BUILD)/final.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_logged,$(PARTITION),picture_route,$(call level_env,$(PARTITION)) PICTURE_DEF=$(PARTITION_BUILD)/final.def PICTURE=$@ $(VIEWER_RUN) flow/common/picture.tcl)
	@size=$$(stat -c %s $@); echo "[$(PARTITION)] picture $@, $$size bytes"; \
	if [ $$size -gt 300000 ]; then echo "[$(PARTITION)] the picture is over 300 kB: raise PICTURE_RESOLUTION"; exit 1; fi

finish-$(PARTITION): $(PARTITION_BUILD)/final.odb
gds-$(PARTITION): $(PARTITION_BUILD)/final.gds
route-check-$(PARTITION): $(PARTITION_BUILD)/route_check.txt
picture-route-$(PARTITION): doc/images/$(PARTITION)_route.png
.PHONY: finish-$(PARTITION) gds-$(PARTITION) route-check-$(PARTITION) picture-route-$(PARTITION)

# Continuous integration: the partition through detailed routing and its check, its GDS and
# views, then the steps that fragments add. The function checks need no layout, so they run
# beside the flows, each configuration's at once, and their logs follow the flows' at the end.
ci-flow: route-check-$(PARTITION) gds-$(PARTITION) views-$(PARTITION)

CI_FUNCTION_LOG = $(BUILD)/ci-function.log

ci:
	@mkdir -p $(BUILD) && rm -f $(CI_FUNCTION_LOG).status
	@( for step in $(CI_FUNCTION_STEPS); do \
		( $(MAKE) --no-print-directory $$step > $(BUILD)/$$step.log 2>&1; echo $$? > $(BUILD)/$$step.status ) & \
	done; wait; status=0; \
	for step in $(CI_FUNCTION_STEPS); do cat $(BUILD)/$$step.log; [ "$$(cat $(BUILD)/$$step.status)" = 0 ] || status=1; done; \
		echo $$status > $(CI_FUNCTION_LOG).status ) > $(CI_FUNCTION_LOG) 2>&1 & \
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	if [ $$status -eq 0 ]; then \
		for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || { status=1; break; }; done; \
	fi; \
	wait; \
	echo "ci: function checks, run beside the flows"; cat $(CI_FUNCTION_LOG); \
	if [ "$$(cat $(CI_FUNCTION_LOG).status 2>/dev/null)" != 0 ]; then echo "ci: function checks failed"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "ci: done"; else echo "ci: failed"; fi; \
	exit $$status

# Level fragments
-include $(wildcard flow/$(TOP)/rules.mk)

# Protocol models, run outside continuous integration
include model/Makefile.model
# Equivalence of each level's final netlist, the last that the flow writes
equiv-final-%: $(BUILD)/%/final.v
	@$(MAKE) --no-print-directory equiv-$* EQUIV_NETLIST=$<

CI_STEPS += equiv-final-$(PARTITION) equiv-final-$(TOP)
include signoff/signoff.mk

# Gate-level simulation checks and the checks of the assembled block
include tools/sim.mk
include checks/checks.mk
include flow/$(TOP)/eco1.mk
include flow/$(TOP)/eco2.mk
include flow/$(TOP)/eco3.mk
