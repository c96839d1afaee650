# Equivalence of the layout netlists with the RTL
#
# equiv-<level> proves the netlist of the level's last stage whose database descends from its
# synthesis netlist. EQUIV_NETLIST=FILE proves that netlist in its place.

EQUIV_DIR = $(BUILD)/equiv
EQUIV_BUDGET_S := 540
EQUIV_NETLIST ?=

# Clocks of each level, all of them
EQUIV_CLOCKS_vault_partition := clk
EQUIV_CLOCKS_accordion_rsp := clk apb_clk

# Hold scan off, take the scan outputs off both sides, and tie the scan inputs of hardened
# blocks low in the netlist copy, as the RTL does
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVE_PORTS := scan_out
EQUIV_TIE_BOX_PINS := scan_in

# Libraries of the proof: the slow cells, and the macros that are not black boxes
equiv_libs = $(CELL_LIBS_SLOW) $(foreach lib,$(MACRO_LIBS_$(1)),$(if $(filter $(addsuffix _%,$(BLACKBOXES_$(1))),$(notdir $(lib))),,$(lib)))

# Prove one netlist: $(1) name of the run, $(2) level whose settings apply, $(3) folder of its
# synthesis, $(4) netlist or empty for the last stage's
define equiv_run
	@test -n "$(STAGES_$(2))" || { echo "[$(1)] no layout stages for $(2)"; exit 1; }
	@test -n "$(EQUIV_CLOCKS_$(2))" || { echo "[$(1)] list the clocks of $(2) in EQUIV_CLOCKS_$(2)"; exit 1; }
	@mkdir -p $(EQUIV_DIR)/$(1)
	@echo "[$(1)] equiv started"
	@start=$$(date +%s); \
	if $(call level_env,$(2)) EQUIV_LEVEL=$(2) EQUIV_LEVEL_DIR=$(3) EQUIV_DIR=$(EQUIV_DIR)/$(1) \
		EQUIV_STAGES="$(STAGES_$(2))" EQUIV_RTL="$(RTL_FILES)" EQUIV_BLACKBOXES="$(BLACKBOXES_$(2))" \
		EQUIV_LIBS="$(call equiv_libs,$(2))" EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(2))" \
		EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
		EQUIV_TIE_BOX_PINS="$(if $(BLACKBOXES_$(2)),$(EQUIV_TIE_BOX_PINS))" EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
		EQUIV_NETLIST="$(4)" EQUIV_PNR_RUN="$(PNR_RUN)" \
		tools/equiv.sh 2>&1 | tee $(EQUIV_DIR)/$(1)/equiv.log; then status=0; else status=1; fi; \
	echo "[$(1)] equiv $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s, log $(EQUIV_DIR)/$(1)/equiv.log"; \
	exit $$status
endef

equiv-%: FORCE
	$(call equiv_run,$*,$*,$(BUILD)/$*,$(EQUIV_NETLIST))

