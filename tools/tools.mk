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

# SPARE-CELL CONE
# Words: top, netlist, sources. Only the spare groups' gates are used.
CONE_SYNTH_SCRIPT := tools/cone_synth.tcl
CONE_SYNTH_RUN = $(SYNTH_TOOL) $(CONE_SYNTH_SCRIPT) $(1) $(2) $(3)
