# HEADER CHECK REVISION
# The revision's RTL, model, testbench and specification are the frozen files with the patches of eco/header/
# applied, in build/header/. The frozen files stay as they are, so that make still rebuilds the released
# layouts from them.
HEADER := build/header
HEADER_PATCHES = $(sort $(wildcard eco/header/*.patch))
HEADER_CASES := header_between header_inside
HEADER_INPUTS = $(RTL) $(sort $(wildcard model/*.py)) tb/saimaa_demod_tb.sv doc/interface.rst \
	$(sort $(wildcard tests/cases/*/*)) $(HEADER_PATCHES) eco/header.mk

# The revision's RTL, for its synthesis
HEADER_RTL = $(sort $(patsubst rtl/%,$(HEADER)/rtl/%,$(RTL)) $(HEADER)/rtl/header_check.v)

.PHONY: header-sources header-model header-bench-unrevised

# The stamp is written into BUILD, which is the revision's folder here.
$(HEADER)/sources.sum: BUILD := $(HEADER)
$(HEADER)/sources.sum: FORCE
	$(call stamp,sources,$(HEADER_INPUTS),)

# A patch must apply as it stands: no fuzz, and a hunk that fails, or that looks applied already, fails the
# target. The case folder is the frozen one with the new cases added.
$(HEADER)/sources.txt: $(HEADER)/sources.sum
	rm -rf $(HEADER)/rtl $(HEADER)/model $(HEADER)/tb $(HEADER)/doc $(HEADER)/tests $@
	mkdir -p $(HEADER)/rtl $(HEADER)/model $(HEADER)/tb $(HEADER)/doc $(HEADER)/tests
	cp $(RTL) $(HEADER)/rtl/
	cp model/*.py $(HEADER)/model/
	cp tb/saimaa_demod_tb.sv $(HEADER)/tb/
	cp doc/interface.rst $(HEADER)/doc/
	cp -r tests/cases $(HEADER)/tests/
	for file in $(HEADER_PATCHES); do \
		patch -p1 -d $(HEADER) --fuzz=0 --forward --no-backup-if-mismatch --reject-file=- < $$file || exit 1; \
	done > $(HEADER)/patch.log
	python3 $(HEADER)/model/generate.py --output $(HEADER)/tests/cases $(HEADER_CASES) > $(HEADER)/generate.log
	cd $(HEADER) && find rtl model tb doc tests -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum > sources.txt
header-sources: $(HEADER)/sources.txt

header-model: header-sources
	python3 $(HEADER)/model/test_model.py

# GATE-LEVEL BENCH OF THE NEW CASES
# make header-bench-unrevised NETLIST=FILE runs each new case with the patched testbench on a netlist and
# fails when one does not pass: the simulator must end well and the bench's last verdict be BENCH PASS. On a
# netlist of the design before the revision, header_inside must fail. HEADER_SEED picks the random start of
# the cells' states. The kit models only the RVT cells, so the LVT and SLVT cells are copies under their
# names, without the state tables, which the RVT files define once.
NETLIST ?=
HEADER_SEED ?= 1
HEADER_GATES := $(HEADER)/gates
HEADER_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

header-bench-unrevised: header-sources
	@[ -n "$(NETLIST)" ] && [ -r "$(NETLIST)" ] || { echo "FAIL header-bench - cannot run: no netlist '$(NETLIST)'"; exit 1; }
	rm -rf $(HEADER_GATES)
	mkdir -p $(HEADER_GATES)
	for vt in L SL; do \
		for model in $(HEADER_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
			awk '/^[ \t]*primitive/ { skip = 1 } !skip { print } /^[ \t]*endprimitive/ { skip = 0 }' $$model; \
		done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(HEADER_GATES)/cells_$$vt.v; \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(HEADER_CELL_MODELS)/empty.v > $(HEADER_GATES)/physical_$$vt.v; \
	done
	printf '%s\n' $(HEADER_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(HEADER_CELL_MODELS)/empty.v $(HEADER_GATES)/*_L.v \
		$(HEADER_GATES)/*_SL.v rtl/macros/*.v $(NETLIST) $(HEADER)/tb/saimaa_demod_tb.sv > $(HEADER_GATES)/files.f
	@failed=0; \
	for case in $(HEADER_CASES); do \
		log=$(HEADER_GATES)/$$case.log; \
		tools/simulate_netlist.sh $(HEADER_GATES)/files.f saimaa_demod_tb $(HEADER_SEED) +test=$$case \
			+cases=$(HEADER)/tests/cases > $$log 2>&1; status=$$?; \
		verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			echo "PASS $$case"; \
		else \
			echo "FAIL $$case: $${verdict:-no verdict}, exit $$status, see $$log"; \
			grep '^ERROR' $$log | head -n 5 | sed 's/^/    /'; \
			failed=1; \
		fi; \
	done; \
	[ $$failed -eq 0 ]
