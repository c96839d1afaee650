# Equivalence of RTL mutants with the RTL
#
# equiv-mutant-<name> proves tests/cases/mutants/<name>.patch against the RTL from reset, at
# the ports of the level that begins the name. equiv-mutants runs every one of them.
# Where eqcheck gave no answer, a shadow proof stands in: the open prover runs the patched
# module beside the RTL's, on the same inputs, and shows that what leaves it never differs.

MUTANT_CASES := tests/cases/mutants
MUTANT_NAMES = $(basename $(notdir $(wildcard $(MUTANT_CASES)/*.patch)))
MUTANT_DIR = $(BUILD)/equiv-mutants
MUTANT_BUDGET_S := 1500

# The top keeps the partition of vault 3 whole and boxes the other seven
MUTANT_KEEP_accordion_rsp := u_vault3
MUTANT_BOX_accordion_rsp = $(BLACKBOXES_accordion_rsp)

# The ECO top of release 1.1 is the top on the sources that make sources-accordion_rsp_eco1 patches
MUTANT_TOP_accordion_rsp_eco1 := accordion_rsp
MUTANT_RTL_accordion_rsp_eco1 = $(ECO1_RTL)
MUTANT_KEEP_accordion_rsp_eco1 := u_vault3
MUTANT_BOX_accordion_rsp_eco1 = $(BLACKBOXES_accordion_rsp)

# Clocks and resets of each level. Every clock ticks through the reset.
MUTANT_CLOCKS_vault_partition := clk
MUTANT_CLOCKS_accordion_rsp := clk apb_clk
MUTANT_CLOCKS_accordion_rsp_eco1 := clk apb_clk
MUTANT_RESETS_vault_partition := rst_n
MUTANT_RESETS_accordion_rsp := rst_n apb_rst_n
MUTANT_RESETS_accordion_rsp_eco1 := rst_n apb_rst_n
MUTANT_RESET_CYCLES := 6

# A register that no reset sets may power up in any state that serves, as in the testbench,
# which starts every register at random
MUTANT_UNSET_REGISTERS := chosen_after_reset

# Mutants that must change a port, so that the check is seen to fail on them
MUTANT_EXPECT_accordion_rsp-ready := different
MUTANT_EXPECT_accordion_rsp_eco1-ready := different
MUTANT_EXPECT_accordion_rsp-22-held := different
MUTANT_EXPECT_vault_partition-7-fourth := different

# Shadow proofs, each a list of checkers that must all pass, of which a later one may take
# what an earlier one proves. The top's shows that the landing's lanes agree from the sixth
# edge on and that the merge and the sealer are then held in reset for three more edges, and
# its lemma that these forget any earlier state in three edges of reset. The partition's runs
# seven in order: every closing response holds a beat; the drain dequeues no more than the
# queue holds and queues only closing responses; so the queue's first two entries hold a beat;
# so a read with a follow packet has a lead of at least one beat and its tail; given that, the
# mutant's assembly writes the same columns as the RTL's; the lanes read only FLITs written
# since the reset; and given both, a second buffer on the mutant's columns drives the same ports.
MUTANT_SHADOW_accordion_rsp-22 := tb/formal/landing_shadow.sv tb/formal/reset_window.sv
MUTANT_SHADOW_accordion_rsp-22-held := tb/formal/landing_shadow.sv
MUTANT_SHADOW_vault_partition-7 := tb/formal/response_lemma.sv tb/formal/dequeue_lemma.sv \
	tb/formal/queue_lemma.sv tb/formal/drain_lemma.sv tb/formal/assembly_shadow.sv \
	tb/formal/window_lemma.sv tb/formal/buffer_shadow.sv
MUTANT_SHADOW_vault_partition-7-fourth := tb/formal/assembly_shadow.sv
equiv-mutant-accordion_rsp-22: equiv-lemma-merge_stage
equiv-mutant-accordion_rsp_eco1-ready equiv-mutant-accordion_rsp_eco1-s2-28: sources-accordion_rsp_eco1

# Wires that each checker cuts to take any value
SHADOW_CUTS_landing_shadow := lane_grant u_vault3.column_flit u_vault3.column_enable u_vault3.column_row
SHADOW_CUTS_response_lemma := head_valid head_tag head_index head_last release_onehot bank_write_go
SHADOW_CUTS_dequeue_lemma := queue_occupancy queue_first_slot queue_first_beats queue_second_slot \
	queue_second_beats complete_valid complete_slot complete_beats pop_count tags flags crcs
SHADOW_CUTS_queue_lemma := queue_enqueue queue_dequeue complete_beats complete_slot
SHADOW_CUTS_drain_lemma := complete_valid complete_slot complete_beats queue_occupancy queue_first_slot \
	queue_first_beats queue_second_slot queue_second_beats pop_count tags flags crcs
SHADOW_READ_CUTS := bank_data read_enable lead_valid lead_first lead_end lead_count lead_bank \
	lead_header lead_crc follow_valid follow_end follow_count follow_bank follow_header follow_crc
SHADOW_CUTS_assembly_shadow := $(SHADOW_READ_CUTS) u_flit_assembly.lead_crc_advanced \
	u_flit_assembly.follow_crc_advanced u_shadow.u_mutant.lead_crc_advanced \
	u_shadow.u_mutant.follow_crc_advanced
SHADOW_CUTS_window_lemma := $(SHADOW_READ_CUTS)
SHADOW_CUTS_buffer_shadow := column_flit u_buffer_shadow.mutant_column_flit u_flit_assembly.place_enable \
	u_flit_assembly.place_row u_flit_assembly.place_tail
export SHADOW_CUTS_landing_shadow SHADOW_CUTS_response_lemma SHADOW_CUTS_dequeue_lemma SHADOW_CUTS_queue_lemma \
	SHADOW_CUTS_drain_lemma SHADOW_CUTS_assembly_shadow SHADOW_CUTS_window_lemma SHADOW_CUTS_buffer_shadow

# Engines other than ABC's PDR, with the depth of k-induction, which closes these four in
# minutes where PDR was still adding frames. A trace that must pass the reset needs a deeper
# search than four steps, so the mutant that must differ runs the assembly's step with PDR.
SHADOW_ENGINE_queue_lemma := smtbmc yices
SHADOW_DEPTH_queue_lemma := 20
SHADOW_ENGINE_assembly_shadow := smtbmc yices
SHADOW_DEPTH_assembly_shadow := 4
SHADOW_ENGINE_window_lemma := smtbmc yices
SHADOW_DEPTH_window_lemma := 20
SHADOW_ENGINE_buffer_shadow := smtbmc yices
SHADOW_DEPTH_buffer_shadow := 4
equiv-mutant-vault_partition-7-fourth: SHADOW_ENGINE_assembly_shadow := abc pdr
equiv-mutant-vault_partition-7-fourth: SHADOW_DEPTH_assembly_shadow :=
export SHADOW_ENGINE_queue_lemma SHADOW_DEPTH_queue_lemma SHADOW_ENGINE_assembly_shadow \
	SHADOW_DEPTH_assembly_shadow SHADOW_ENGINE_window_lemma SHADOW_DEPTH_window_lemma \
	SHADOW_ENGINE_buffer_shadow SHADOW_DEPTH_buffer_shadow

mutant_level = $(firstword $(subst -, ,$(1)))
mutant_top = $(or $(MUTANT_TOP_$(call mutant_level,$(1))),$(call mutant_level,$(1)))
mutant_rtl = $(if $(filter undefined,$(origin MUTANT_RTL_$(call mutant_level,$(1)))),$(RTL_FILES),$(MUTANT_RTL_$(call mutant_level,$(1))))
mutant_libs = $(CELL_LIBS_SLOW) $(MACRO_LIBS_$(PARTITION))

equiv-mutant-%: FORCE
	@test -s $(MUTANT_CASES)/$*.patch || { echo "[$*] no patch $(MUTANT_CASES)/$*.patch"; exit 1; }
	@test -n "$(MUTANT_CLOCKS_$(call mutant_level,$*))" || { echo "[$*] no level $(call mutant_level,$*)"; exit 1; }
	@test -n "$(call mutant_rtl,$*)" || { echo "[$*] no RTL of $(call mutant_level,$*), see make sources-$(call mutant_level,$*)"; exit 1; }
	@mkdir -p $(MUTANT_DIR)/$*
	@echo "[$*] mutant equivalence started"
	@start=$$(date +%s); \
	if MUTANT_NAME=$* MUTANT_LEVEL=$(call mutant_top,$*) MUTANT_PATCH=$(MUTANT_CASES)/$*.patch \
		MUTANT_DIR=$(MUTANT_DIR)/$* MUTANT_RTL="$(call mutant_rtl,$*)" MUTANT_LIBS="$(mutant_libs)" \
		MUTANT_BOX="$(MUTANT_BOX_$(call mutant_level,$*))" MUTANT_KEEP="$(MUTANT_KEEP_$(call mutant_level,$*))" \
		MUTANT_CLOCKS="$(MUTANT_CLOCKS_$(call mutant_level,$*))" MUTANT_RESETS="$(MUTANT_RESETS_$(call mutant_level,$*))" \
		MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) MUTANT_UNSET_REGISTERS=$(MUTANT_UNSET_REGISTERS) \
		MUTANT_CONSTANTS="$(EQUIV_CONSTANTS)" MUTANT_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
		MUTANT_EXPECT=$(or $(MUTANT_EXPECT_$*),equivalent) MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) \
		MUTANT_SHADOW="$(MUTANT_SHADOW_$*)" \
		$(if $(MUTANT_SHADOW_$*),tb/formal/shadow_mutant.sh,tools/equiv_mutant.sh) 2>&1 | tee $(MUTANT_DIR)/$*.log; then status=0; else status=1; fi; \
	echo "[$*] mutant equivalence $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s, log $(MUTANT_DIR)/$*.log"; \
	exit $$status

# Lemmas: a wrapper of tb/formal/ against itself, from any two power-ups after its reset
LEMMA_RESET_CYCLES_merge_stage := 3
LEMMA_RTL_merge_stage := tb/formal/merge_stage.v rtl/frame_packer.v rtl/tail_sealer.v rtl/clock_gate.v

equiv-lemma-%: FORCE
	@test -n "$(LEMMA_RTL_$*)" || { echo "[lemma-$*] no lemma $*"; exit 1; }
	@mkdir -p $(MUTANT_DIR)/lemma-$*
	@echo "[lemma-$*] lemma started"
	@start=$$(date +%s); \
	if MUTANT_NAME=lemma-$* MUTANT_LEVEL=$* MUTANT_PATCH= MUTANT_DIR=$(MUTANT_DIR)/lemma-$* \
		MUTANT_RTL="$(LEMMA_RTL_$*)" MUTANT_LIBS="$(mutant_libs)" MUTANT_BOX= MUTANT_KEEP= \
		MUTANT_CLOCKS=clk MUTANT_RESETS=rst_n MUTANT_RESET_CYCLES=$(LEMMA_RESET_CYCLES_$*) \
		MUTANT_UNSET_REGISTERS=unseen MUTANT_CONSTANTS="scan_en=0" MUTANT_REMOVE_PORTS= \
		MUTANT_EXPECT=equivalent MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) \
		tools/equiv_mutant.sh 2>&1 | tee $(MUTANT_DIR)/lemma-$*.log; then status=0; else status=1; fi; \
	echo "[lemma-$*] lemma $$([ $$status -eq 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s, log $(MUTANT_DIR)/lemma-$*.log"; \
	exit $$status

equiv-mutants: FORCE
	@status=0; for name in $(MUTANT_NAMES); do $(MAKE) --no-print-directory equiv-mutant-$$name || status=1; done; exit $$status
.PHONY: equiv-mutants
