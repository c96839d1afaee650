# Tool commands

# Pin the thread count so that every run repeats
THREADS := 4

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Place and route, which runs the layout scripts of flow/
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# The tool's own layout commands, which the flow's setup sources
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Pictures and views that the open tools make from DEF
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Versions that the flow was set up with
TOOL_VERSIONS := gatesyn:0.19.0 laypnr:0.25.0 poppy:2026-12-14 eqcheck:0.14.0

# Report the installed versions
tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version 2>&1 | head -1; done
.PHONY: tool-versions

# Equivalence of the netlists with the RTL
include tools/equiv.mk

# Equivalence of RTL mutants with the RTL
include tools/equiv_mutants.mk
