# EQUIVALENCE
EQUIV_TOOL ?= eqcheck
EQUIV_SCRIPT := tools/equiv.sh
# Words: top, netlist, synthesis stages, work folder, sources.
EQUIV_RUN = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(THREADS) $(5)
