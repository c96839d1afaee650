# Sign-off checks that continuous integration runs

SIGNOFF_OUT := $(BUILD)/signoff-ci
SIGNOFF_JOBS := 10

# Function checks of each level, on the sources alone
SIGNOFF_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# Compare the project's copies of the locked limits with the lock
signoff-lock:
	@echo "[signoff] lock"
	signoff lock

# Testbench and mutants of one level
function-%: FORCE
	@echo "[signoff] $* function checks: $(SIGNOFF_FUNCTION_CHECKS)"
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*-function

# Constraints and taps of a placed level
early-%: $(BUILD)/%/place.def FORCE
	@echo "[signoff] $* early checks on $<"
	signoff run signoff/$*.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*-early

# Floorplan and scan targets of a placed level
floorplan-check-%: $(BUILD)/%/place.def FORCE
	@echo "[check] floorplan and scan of $*"
	$(call level_env,$*) LEVEL=$* DEF=$< $(VIEWER_RUN) checks/floorplan_check.tcl

# Whole sign-off: every level built to GDS, the partition first, then the top of release 1.0 and
# the ECO tops of releases 1.1, 1.2 and 1.3, then the project's own checks of the block assembled
# with the last one and of its netlists. Each part runs even when one before it failed,
# and the target fails at the end. SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_RUN_OUT := $(BUILD)/signoff
SIGNOFF_RECORD ?=
SIGNOFF_CONFIGS ?= $(PARTITION) $(TOP) $(TOP)_eco1 $(TOP)_eco2 $(TOP)_eco3

signoff: gds-$(PARTITION) views-$(PARTITION) gds-$(TOP) gds-$(TOP)_eco1 sources-$(TOP)_eco1 gds-$(TOP)_eco2 sources-$(TOP)_eco2 \
	gds-$(TOP)_eco3 sources-$(TOP)_eco3
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "[signoff] $$config"; \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUN_OUT)/$$config $(SIGNOFF_RECORD) || status=1; \
	done; \
	$(MAKE) --no-print-directory target-checks-$(TOP)_eco3 || status=1; \
	$(MAKE) --no-print-directory sim-checks-$(TOP)_eco3 || status=1; \
	exit $$status

.PHONY: signoff-lock signoff

CI_STEPS += signoff-lock early-$(PARTITION) early-$(TOP) floorplan-check-$(PARTITION) floorplan-check-$(TOP)
CI_FUNCTION_STEPS += function-$(PARTITION) function-$(TOP)
