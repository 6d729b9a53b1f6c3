# SYNTHESIS
SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# Words: top, netlist, report folder, threads, constraints, sources.
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(THREADS) $(4) $(5)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# LAYOUT
LAYOUT_TOOL ?= laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit $(1)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version)
