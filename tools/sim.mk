# Gate-level and four-state simulation checks
#
# scan-shift-<level> shifts every scan chain of a level's netlist, and reset-state-<level>
# runs the top from an unknown state through both resets. The Makefile includes this file
# after the level variables.

SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS) --timescale 1ns/1ps
SIM_GATE_OPTIONS := -nospecify
SIM_TIMEOUT_S := 600
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1

# Folder of the simulation testbenches; a patched copy serves an ECO
SIM_TB_DIR ?= tb

# Netlists. The top's is written from SIM_DB_<top>; give SIM_NETLIST_<top> to use another.
SIM_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)/final.v
SIM_DB_$(TOP) ?= $(BUILD)/$(TOP)/place.odb
SIM_NETLIST_$(TOP) ?= $(SIM_DIR)/$(TOP)/netlist.v
SIM_NETLISTS_$(PARTITION) = $(SIM_NETLIST_$(PARTITION))
SIM_NETLISTS_$(TOP) = $(SIM_NETLIST_$(PARTITION)) $(SIM_NETLIST_$(TOP))

# Scan chains of each level, and the chains that apb_clk shifts
SCAN_CHAINS_$(PARTITION) := 4
SCAN_CHAINS_$(TOP) := 12
SCAN_APB_CHAINS_$(TOP) := 11
SCAN_TOP_LEVEL_$(PARTITION) := 0
SCAN_TOP_LEVEL_$(TOP) := 1

# Cell models
#
# The kit has Verilog for its RVT cells only. The LVT and SLVT models are copies made in the
# build folder with the suffix changed and the primitives left out, which the RVT files define.
# The banks take the project's model; the kit's own writes the OR of old and new data.
SIM_KIT_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SIM_THRESHOLD_MODELS := $(foreach vt,L SL,$(patsubst %.v,$(SIM_DIR)/cells/%_$(vt).v,$(notdir $(SIM_KIT_MODELS))))
SIM_CELL_MODELS = $(SIM_KIT_MODELS) $(SIM_THRESHOLD_MODELS)
SIM_MACRO_MODELS := tb/models/fakeram_256x128_model.v
SIM_RTL_MODELS := $(sort $(wildcard tb/models/*.v))

define sim_threshold_rule
$(SIM_DIR)/cells/%_$(1).v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $$(@D)
	@awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$< | \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' > $$@
endef
$(eval $(call sim_threshold_rule,L))
$(eval $(call sim_threshold_rule,SL))

sim-models: $(SIM_THRESHOLD_MODELS)
	@test -n "$(SIM_KIT_MODELS)" || { echo "[sim] no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@echo "[sim] cell models: $(words $(SIM_KIT_MODELS)) of the kit, $(words $(SIM_THRESHOLD_MODELS)) made for LVT and SLVT"
.PHONY: sim-models

# Netlist of the top's database. The content stamps of the Makefile redo a step whenever the
# files that it reads change, or other files are named in their place.
$(SIM_DIR)/$(TOP)/netlist.md5: FORCE
	@test -s "$(SIM_DB_$(TOP))" || { echo "[sim] no database $(SIM_DB_$(TOP))"; exit 1; }
	$(call stamp,$(SIM_DB_$(TOP)) tb/write_netlist.tcl)

$(SIM_DIR)/$(TOP)/netlist.v: $(SIM_DIR)/$(TOP)/netlist.md5
	@mkdir -p $(@D)
	@SIM_DB=$(SIM_DB_$(TOP)) SIM_NETLIST=$@ $(PNR_RUN) tb/write_netlist.tcl > $(SIM_DIR)/$(TOP)/netlist.log 2>&1 || \
		{ tail -20 $(SIM_DIR)/$(TOP)/netlist.log; exit 1; }
	@grep "^netlist:" $(SIM_DIR)/$(TOP)/netlist.log

# Run one simulation with a time limit and keep its log
#   $(1) name of the run, $(2) arguments, $(3) the line that a passing run prints
define sim_check
	@mkdir -p $(SIM_DIR)/logs
	@echo "[sim] $(1) started"
	@start=$$(date +%s); \
	if timeout $(SIM_TIMEOUT_S) $(SIM_RUN) $(2) 2>&1 | grep -v "names an instance and a net" | tee $(SIM_DIR)/logs/$(1).log; \
		then status=0; else status=$$?; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q "^$(3)$$" $(SIM_DIR)/logs/$(1).log; then \
		echo "[sim] $(1) failed after $$seconds s (exit $$status), log $(SIM_DIR)/logs/$(1).log"; exit 1; fi; \
	echo "[sim] $(1) passed in $$seconds s"
endef

# Scan shift of one level
define scan_rules
$(SIM_DIR)/$(1)/chains.md5: $(SIM_NETLISTS_$(1)) FORCE
	@for netlist in $(SIM_NETLISTS_$(1)); do test -s $$$$netlist || { echo "[sim] no netlist $$$$netlist"; exit 1; }; done
	$$(call stamp,$(SIM_NETLISTS_$(1)) tb/scan_chains.py $(SIM_MACRO_MODELS),$(SCAN_CHAINS_$(1)) $(SCAN_APB_CHAINS_$(1)))

$(SIM_DIR)/$(1)/chains.txt: $(SIM_DIR)/$(1)/chains.md5 $(SIM_THRESHOLD_MODELS)
	@$(PYTHON_EXE) tb/scan_chains.py --top $(1) --chains $(SCAN_CHAINS_$(1)) --clocks "clk apb_clk" \
		$(foreach chain,$(SCAN_APB_CHAINS_$(1)),--clock $(chain)=apb_clk) \
		$(foreach netlist,$(SIM_NETLISTS_$(1)),--netlist $(netlist)) \
		$(foreach model,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS),--cells $(model)) --out $$@

scan-shift-$(1): sim-models $(SIM_DIR)/$(1)/chains.txt
	$$(call sim_check,scan_shift_$(1),$$(SIM_GATE_OPTIONS) $$(addprefix -v ,$$(SIM_CELL_MODELS)) $$(SIM_MACRO_MODELS) \
		$$(SIM_NETLISTS_$(1)) $(SIM_TB_DIR)/scan_shift_tb.sv --top scan_shift_tb -G TOP_LEVEL=$(SCAN_TOP_LEVEL_$(1)) \
		+chains=$(SIM_DIR)/$(1)/chains.txt +seed=$$(SIM_SEED),SCAN SHIFT PASS)
.PHONY: scan-shift-$(1)
endef
$(eval $(call scan_rules,$(PARTITION)))
$(eval $(call scan_rules,$(TOP)))

# Reset from an unknown state, with rst_n released first and then with apb_rst_n released first
RESET_main_first := +reset_cycles=48 +apb_reset_cycles=5
RESET_apb_first := +reset_cycles=80 +apb_reset_cycles=4

sim_reset_gate = $(call sim_check,reset_state_$(TOP)_$(1),$(SIM_GATE_OPTIONS) $(addprefix -v ,$(SIM_CELL_MODELS)) \
	$(SIM_MACRO_MODELS) $(SIM_NETLISTS_$(TOP)) $(SIM_TB_DIR)/reset_state_tb.sv --top reset_state_tb $(RESET_$(1)),RESET STATE PASS)
sim_reset_rtl = $(call sim_check,reset_state_rtl_$(1),$(RTL_FILES) $(SIM_RTL_MODELS) $(SIM_TB_DIR)/reset_state_tb.sv \
	--top reset_state_tb $(RESET_$(1)),RESET STATE PASS)

reset-state-$(TOP): sim-models $(SIM_NETLISTS_$(TOP))
	@for netlist in $(SIM_NETLISTS_$(TOP)); do test -s $$netlist || { echo "[sim] no netlist $$netlist"; exit 1; }; done
	$(call sim_reset_gate,main_first)
	$(call sim_reset_gate,apb_first)

reset-state-rtl:
	$(call sim_reset_rtl,main_first)
	$(call sim_reset_rtl,apb_first)

# Split capture of clk's reset state on the RTL (release 1.2). The control runs the same testbench on
# RTL that samples the reset state unsynchronised, and passes only when the testbench fails there.
reset-split:
	$(call sim_check,reset_split,$(RTL_FILES) $(SIM_RTL_MODELS) $(SIM_TB_DIR)/reset_split_tb.sv \
		--top reset_split_tb --seed $(SIM_SEED),BENCH PASS)

reset-split-control:
	@mkdir -p $(SIM_DIR)/logs
	@echo "[sim] reset_split_control started"
	@timeout $(SIM_TIMEOUT_S) $(SIM_RUN) $(RTL_FILES) $(SIM_RTL_MODELS) $(SIM_TB_DIR)/reset_split_tb.sv \
		--top reset_split_tb --seed $(SIM_SEED) > $(SIM_DIR)/logs/reset_split_control.log 2>&1; \
	status=$$?; grep -E "^(BENCH|case)" $(SIM_DIR)/logs/reset_split_control.log; \
	if [ $$status -eq 1 ] && [ "$$(grep '^BENCH' $(SIM_DIR)/logs/reset_split_control.log | tail -1)" = "BENCH FAIL" ]; then \
		echo "[sim] reset_split_control passed: the testbench fails on this RTL (exit $$status)"; \
	else echo "[sim] reset_split_control failed: exit $$status, the testbench did not fail, log $(SIM_DIR)/logs/reset_split_control.log"; exit 1; fi

# The testbench's reset_handshake run (release 1.3) on earlier RTL, where it must fail. The testbench
# ends a failing run normally, so exit 0 or 1 with its fail line passes, and a crash or time-out fails.
reset-handshake-control:
	@mkdir -p $(SIM_DIR)/logs
	@echo "[sim] reset_handshake_control started"
	@timeout $(SIM_TIMEOUT_S) $(SIM_RUN) $(SIM_TB_DIR)/accordion_model.sv $(RTL_FILES) $(SIM_RTL_MODELS) \
		$(SIM_TB_DIR)/accordion_tb.sv --top accordion_tb +test=reset_handshake > $(SIM_DIR)/logs/reset_handshake_control.log 2>&1; \
	status=$$?; grep -E "^(BENCH|.*rounds failed)" $(SIM_DIR)/logs/reset_handshake_control.log; \
	if [ $$status -le 1 ] && [ "$$(grep '^BENCH' $(SIM_DIR)/logs/reset_handshake_control.log | tail -1)" = "BENCH FAIL" ]; then \
		echo "[sim] reset_handshake_control passed: the testbench fails on this RTL (exit $$status)"; \
	else echo "[sim] reset_handshake_control failed: exit $$status, the testbench did not fail, log $(SIM_DIR)/logs/reset_handshake_control.log"; exit 1; fi

sim-checks: scan-shift-$(PARTITION) scan-shift-$(TOP) reset-state-$(TOP) reset-state-rtl
.PHONY: reset-state-$(TOP) reset-state-rtl sim-checks reset-split reset-split-control reset-handshake-control
