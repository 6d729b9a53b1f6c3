.DEFAULT_GOAL := all
include tools/tools.mk
include tools/equiv.mk
include checks/drc_coverage.mk

DESIGN := saimaa_demod
# SPEED GRADES
# GRADE=base is the 900 MHz design, which the flight stepping is an ECO of; GRADE=fast is the 1 GHz grade
# of the same RTL and outline, with its own constraints, settings (flow/fast.tcl), build and configuration.
# OUTLINES
# GRADE=compact is the compact outline of release 3.0: the base's synthesized netlist and constraints in
# a smaller floorplan, with settings of its own (flow/compact.tcl), and a flight stepping of its own.
# DERIVATIVES
# GRADE=wide is the wide-macro derivative of release 4.0: its own RTL (designs/saimaa_demod_wide.json, four
# 256x128 deinterleaver macros), synthesized on its own and laid out in the compact outline with settings of
# its own on top of the compact's (flow/wide.tcl), and a flight stepping of its own.
GRADE ?= base
ifeq ($(GRADE),base)
BUILD := build/$(DESIGN)
CONFIG := signoff/$(DESIGN).toml
SDC_PREFIX :=
GRADE_INPUTS :=
else ifeq ($(GRADE),compact)
BUILD := build/$(DESIGN)_$(GRADE)
CONFIG := signoff/$(DESIGN)_$(GRADE).toml
SDC_PREFIX :=
GRADE_INPUTS := flow/$(GRADE).tcl
else ifeq ($(GRADE),wide)
BUILD := build/$(DESIGN)_$(GRADE)
CONFIG := signoff/$(DESIGN)_$(GRADE).toml
SDC_PREFIX :=
GRADE_INPUTS := flow/compact.tcl flow/$(GRADE).tcl
else
BUILD := build/$(DESIGN)_$(GRADE)
CONFIG := signoff/$(DESIGN)_$(GRADE).toml
SDC_PREFIX := $(GRADE)_
GRADE_INPUTS := flow/$(GRADE).tcl
endif
BASE := build/$(DESIGN)
# The netlist that the floorplan reads: the compact takes the base's.
SYNTH_BUILD := $(if $(filter compact,$(GRADE)),$(BASE),$(BUILD))
FLIGHT := $(BUILD)_flight
# The pin plan that the floorplan places the pins by (fixed_pins in the settings).
PIN_PLAN := $(if $(filter compact wide,$(GRADE)),flow/pins_compact.lef,flow/pins.lef)
FAST := build/$(DESIGN)_fast
COMPACT := build/$(DESIGN)_compact
WIDE := build/$(DESIGN)_wide
# The level's design description and SRAM macros: the derivative's own, or the released levels'.
DESIGN_JSON := $(if $(filter wide,$(GRADE)),designs/$(DESIGN)_wide.json,design.json)
SRAMS := $(if $(filter wide,$(GRADE)),fakeram_256x128,fakeram_256x64) fakeram7_128x64 fakeram7_64x28
OUT_SUFFIX := $(if $(filter-out base,$(GRADE)),_$(GRADE))
THREADS ?= 8
KLAYOUT ?= klayout
OPENROAD ?= openroad
SIGNOFF ?= signoff

export RESULTS_DIR := $(BUILD)
export THREADS
export FLOW_GRADE := $(GRADE)

# The released levels' RTL is every file in rtl/; the derivative's is its design description's file list.
ifeq ($(GRADE),wide)
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SRAM_MACROS := $(SRAMS)
else
RTL := $(sort $(wildcard rtl/*.v))
endif
FLOW_SDC := constraints/$(SDC_PREFIX)flow.sdc
FUNC_SDC := constraints/$(SDC_PREFIX)func.sdc
SDC := $(FLOW_SDC) constraints/clocks.sdc constraints/interface.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(GRADE_INPUTS)

.PHONY: all synth floorplan place cts route finish gds views signoff early pictures clean FORCE
.PHONY: equiv check-floorplan check-selftest check-grade xprop ci ci-signoff ci-model ci-early
all: gds

# CONTENT STAMPS
# A stage's stamp holds the sums of its inputs and is rewritten only when one of them changes, so a
# stage runs again when its inputs' content changes, not their dates.
define stamp
	@mkdir -p $(BUILD)
	@{ sha256sum $(2); echo "$(3)"; } > $(BUILD)/$(1).sum.new
	@if cmp -s $(BUILD)/$(1).sum.new $(BUILD)/$(1).sum; then rm $(BUILD)/$(1).sum.new; \
	 else mv $(BUILD)/$(1).sum.new $(BUILD)/$(1).sum; fi
endef

$(BUILD)/synth.sum: FORCE
	$(call stamp,synth,$(RTL) $(SDC) $(SYNTH_SCRIPT),$(SYNTH_VERSION)$(if $(SRAM_MACROS), $(SRAM_MACROS)))
$(BUILD)/floorplan.sum: $(SYNTH_BUILD)/synth.v FORCE
	$(call stamp,floorplan,$< flow/floorplan.tcl $(PIN_PLAN) $(FLOW_COMMON) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/place.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,place,$< flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/cts.sum: $(BUILD)/2_place.odb FORCE
	$(call stamp,cts,$< flow/cts.tcl $(FLOW_COMMON) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/route.sum: $(BUILD)/3_cts.odb FORCE
	$(call stamp,route,$< flow/route.tcl $(FLOW_COMMON) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/finish.sum: $(BUILD)/4_route.odb FORCE
	$(call stamp,finish,$< flow/finish.tcl $(FLOW_COMMON) $(SDC),$(LAYOUT_VERSION))
$(BUILD)/gds.sum: $(BUILD)/5_final.def FORCE
	$(call stamp,gds,$< flow/stream_gds.py,)

# SYNTHESIS
$(BUILD)/synth.v: $(BUILD)/synth.sum
	$(call SYNTH_RUN,$(DESIGN),$@,$(BUILD),$(FLOW_SDC),$(RTL)) > $(BUILD)/synth.log 2>&1
synth: $(SYNTH_BUILD)/synth.v
ifneq ($(SYNTH_BUILD),$(BUILD))
$(SYNTH_BUILD)/synth.v: FORCE
	$(MAKE) --no-print-directory GRADE=base synth
endif

# LAYOUT
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.sum
	NETLIST=$(SYNTH_BUILD)/synth.v $(call LAYOUT_RUN,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1
$(BUILD)/2_place.odb: $(BUILD)/place.sum
	$(call LAYOUT_RUN,flow/place.tcl) > $(BUILD)/place.log 2>&1
$(BUILD)/3_cts.odb: $(BUILD)/cts.sum
	$(call LAYOUT_RUN,flow/cts.tcl) > $(BUILD)/cts.log 2>&1
$(BUILD)/4_route.odb: $(BUILD)/route.sum
	$(call LAYOUT_RUN,flow/route.tcl) > $(BUILD)/route.log 2>&1
$(BUILD)/5_final.odb $(BUILD)/5_final.def &: $(BUILD)/finish.sum
	$(call LAYOUT_RUN,flow/finish.tcl) > $(BUILD)/finish.log 2>&1
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
finish: $(BUILD)/5_final.odb

# GDS
# The technology file is copied with absolute LEF paths, because KLayout counts them from the DEF's folder.
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAMS),$(PLATFORM)/lef/$(macro).lef)
$(BUILD)/$(DESIGN).gds: $(BUILD)/gds.sum
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)#' \
		$(PLATFORM)/KLayout/asap7.lyt > $(BUILD)/asap7.lyt
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd tech=$(BUILD)/asap7.lyt -rd def_file=$(BUILD)/5_final.def \
		-rd top=$(DESIGN) -rd "cell_gds=$(CELL_GDS)" -rd out=$@ -rd "allow_empty=fake.*" > $(BUILD)/gds.log 2>&1
gds: $(BUILD)/$(DESIGN).gds

# HAND-OFF VIEWS
# Each stepping's and grade's set: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and an SDC
# for each mode. Every LEF, Liberty and SDC is written in a session of its own (flow/views.tcl), the
# sessions of a set side by side. Words: build folder, stepping or grade.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_INPUTS := flow/views.tcl tools/view_stamp.tcl constraints/$(SDC_PREFIX)views.sdc $(FUNC_SDC) constraints/shift.sdc \
	constraints/flight.sdc $(SDC) $(FLOW_COMMON)
define write_views
	@mkdir -p $(1)/views
	@pids=""; \
	for corner in $(VIEW_CORNERS); do \
		RESULTS_DIR=$(1) VIEW_STEPPING=$(2) VIEW_CORNER=$$corner VIEW_MODE= \
			$(call LAYOUT_RUN,flow/views.tcl) > $(1)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for mode in $(VIEW_MODES); do \
		RESULTS_DIR=$(1) VIEW_STEPPING=$(2) VIEW_CORNER=ss VIEW_MODE=$$mode \
			$(call LAYOUT_RUN,flow/views.tcl) > $(1)/views_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "a view session failed; see $(1)/views_*.log"; exit 1; fi
	cp $(1)/5_final.v $(1)/views/$(DESIGN).v
	cp $(1)/5_final.spef $(1)/views/$(DESIGN).spef
	cp $(1)/$(DESIGN).gds $(1)/views/$(DESIGN).gds
endef

$(BUILD)/views.sum: $(BUILD)/5_final.odb FORCE
	$(call stamp,views,$< $(BUILD)/5_final.spef $(VIEW_INPUTS),$(LAYOUT_VERSION))
$(BUILD)/flight_views.sum: $(FLIGHT)/5_final.odb FORCE
	$(call stamp,flight_views,$< $(FLIGHT)/5_final.spef $(VIEW_INPUTS),$(LAYOUT_VERSION))

$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views.sum $(BUILD)/$(DESIGN).gds
	$(call write_views,$(BUILD),$(GRADE))
$(FLIGHT)/views/$(DESIGN).lef: $(BUILD)/flight_views.sum $(FLIGHT)/$(DESIGN).gds
	$(call write_views,$(FLIGHT),$(FLIGHT_STEPPING))
.PHONY: own-views base-views flight-views fast-views compact-views compact-flight-views wide-views wide-flight-views
.PHONY: update-views
own-views: $(BUILD)/views/$(DESIGN).lef
base-views:
	$(MAKE) --no-print-directory GRADE=base own-views
fast-views:
	$(MAKE) --no-print-directory GRADE=fast own-views
compact-views:
	$(MAKE) --no-print-directory GRADE=compact own-views
compact-flight-views:
	$(MAKE) --no-print-directory GRADE=compact flight-views
wide-views:
	$(MAKE) --no-print-directory GRADE=wide own-views
wide-flight-views:
	$(MAKE) --no-print-directory GRADE=wide flight-views
flight-views: $(FLIGHT)/views/$(DESIGN).lef
ifeq ($(GRADE),base)
views: base-views flight-views fast-views compact-views compact-flight-views wide-views wide-flight-views
else
views: own-views
endif

# The LEF abstracts, Liberty models and mode SDCs of the steppings and the grade are committed under
# views/, and the sign-off command's rebuilt check compares them with the ones just built. This copies the
# built ones there.
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
update-views: views
	@mkdir -p views/base views/flight views/fast views/compact views/compact_flight views/wide views/wide_flight
	cp $(addprefix build/$(DESIGN)/views/,$(COMMITTED_VIEWS)) views/base/
	cp $(addprefix build/$(DESIGN)_flight/views/,$(COMMITTED_VIEWS)) views/flight/
	cp $(addprefix $(FAST)/views/,$(COMMITTED_VIEWS)) views/fast/
	cp $(addprefix $(COMPACT)/views/,$(COMMITTED_VIEWS)) views/compact/
	cp $(addprefix $(COMPACT)_flight/views/,$(COMMITTED_VIEWS)) views/compact_flight/
	cp $(addprefix $(WIDE)/views/,$(COMMITTED_VIEWS)) views/wide/
	cp $(addprefix $(WIDE)_flight/views/,$(COMMITTED_VIEWS)) views/wide_flight/

# PATH CLASSES
# The worst setup path of each class of the plan on the routed layout, at SS: $(BUILD)/5_final.classes.rpt,
# and the worst hold path of the hold classes at FF: $(BUILD)/5_final.hold_classes.rpt.
# CLASS_SDC=FILE times it against another mode file, into 5_final.classes.NAME.rpt.
.PHONY: path-classes
path-classes: $(BUILD)/5_final.odb
	CLASS_SDC=$(CLASS_SDC) $(call LAYOUT_RUN,flow/path_classes.tcl) > $(BUILD)/path_classes.log 2>&1
	CLASS_SDC=$(CLASS_SDC) CLASS_CORNER=ff $(call LAYOUT_RUN,flow/path_classes.tcl) > $(BUILD)/path_classes_ff.log 2>&1
# The placed design's, with ideal clocks and estimated wires, into $(BUILD)/2_place.classes.rpt.
.PHONY: placed-classes
placed-classes: $(BUILD)/2_place.odb
	CLASS_STAGE=2_place $(call LAYOUT_RUN,flow/path_classes.tcl) > $(BUILD)/placed_classes.log 2>&1

# PICTURES
pictures:
	for stage in 2_place 5_final; do \
		if [ -f $(BUILD)/$$stage.def ]; then \
			QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$$stage.def PICTURE_PNG=$(BUILD)/$$stage.png \
				$(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/picture_$$stage.log 2>&1 || exit 1; \
		fi; \
	done
	# The README's small picture of the routed layout, 0.4 um a pixel.
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/5_final.def PICTURE_PNG=doc/layout$(OUT_SUFFIX).png PICTURE_RESOLUTION=0.4 \
		$(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/picture_readme.log 2>&1

# FLIGHT STEPPING
# The ECO works on the base's (or the compact's) routed database and writes the same file names into a
# folder of its own.
FLIGHT_STEPPING := $(if $(filter compact wide,$(GRADE)),$(GRADE)_flight,flight)
FLIGHT_INPUTS := $(BUILD)/5_final.spef eco/flight.tcl tools/layout_options.tcl constraints/flight.sdc \
	$(FLOW_COMMON) $(SDC)
.PHONY: flight flight-gds flight-signoff

$(BUILD)/flight.sum: $(BUILD)/5_final.odb FORCE
	$(call stamp,flight,$< $(FLIGHT_INPUTS),$(LAYOUT_VERSION))
$(BUILD)/flight_gds.sum: $(FLIGHT)/5_final.def FORCE
	$(call stamp,flight_gds,$< flow/stream_gds.py,)

$(FLIGHT)/5_final.odb $(FLIGHT)/5_final.def &: $(BUILD)/flight.sum
	@mkdir -p $(FLIGHT)
	RESULTS_DIR=$(FLIGHT) BASE_RESULTS=$(BUILD) $(call LAYOUT_RUN,eco/flight.tcl) > $(FLIGHT)/flight.log 2>&1
flight: $(FLIGHT)/5_final.odb

$(FLIGHT)/$(DESIGN).gds: $(BUILD)/flight_gds.sum
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)#' \
		$(PLATFORM)/KLayout/asap7.lyt > $(FLIGHT)/asap7.lyt
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd tech=$(FLIGHT)/asap7.lyt -rd def_file=$(FLIGHT)/5_final.def \
		-rd top=$(DESIGN) -rd "cell_gds=$(CELL_GDS)" -rd out=$@ -rd "allow_empty=fake.*" > $(FLIGHT)/gds.log 2>&1
flight-gds: $(FLIGHT)/$(DESIGN).gds

# SIGN-OFF
# The seven levels (base, flight stepping, 1 GHz grade, compact and its flight stepping, wide derivative and
# its flight stepping) are judged even when one fails, and any failure fails the target. The views come first, because the rebuilt check compares the
# committed ones with them.
# RELEASE=1 applies the sign-off command's release bars, under which no item may stay open.
# RECORD=1 writes each level's main figures into runs/signoff.csv, which is then committed. It is a run of
# its own: a release compares the figures with that record, and the sign-off command refuses both at once.
ifeq ($(filter 1,$(RELEASE))$(filter 1,$(RECORD)),11)
$(error RELEASE=1 compares with the record that RECORD=1 writes; record in a run of its own first)
endif
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS)$(if $(filter 1,$(RELEASE)), --release)$(if $(filter 1,$(RECORD)), --record)
signoff: views
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS); base=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_flight.toml $(SIGNOFF_FLAGS); flight=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_fast.toml $(SIGNOFF_FLAGS); fast=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_compact.toml $(SIGNOFF_FLAGS); compact=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_compact_flight.toml $(SIGNOFF_FLAGS); compact_flight=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_wide.toml $(SIGNOFF_FLAGS); wide=$$?; \
	$(SIGNOFF) run signoff/$(DESIGN)_wide_flight.toml $(SIGNOFF_FLAGS); wide_flight=$$?; \
	$(MAKE) --no-print-directory GRADE=base checks; own=$$?; \
	$(MAKE) --no-print-directory GRADE=base checks CHECK_BUILD=$(BASE)_flight; own_flight=$$?; \
	$(MAKE) --no-print-directory GRADE=fast checks; own_fast=$$?; \
	$(MAKE) --no-print-directory GRADE=compact checks; own_compact=$$?; \
	$(MAKE) --no-print-directory GRADE=compact checks CHECK_BUILD=$(COMPACT)_flight; own_compact_flight=$$?; \
	$(MAKE) --no-print-directory GRADE=wide checks; own_wide=$$?; \
	$(MAKE) --no-print-directory GRADE=wide checks CHECK_BUILD=$(WIDE)_flight; own_wide_flight=$$?; \
	$(MAKE) --no-print-directory xprop; xprop=$$?; \
	$(MAKE) --no-print-directory capture-assertions; capture=$$?; \
	$(MAKE) --no-print-directory xprop-wide; xprop_wide=$$?; \
	$(MAKE) --no-print-directory capture-assertions-wide; capture_wide=$$?; \
	for status in $$base $$flight $$fast $$compact $$compact_flight $$wide $$wide_flight $$own $$own_flight \
		$$own_fast $$own_compact $$own_compact_flight $$own_wide $$own_wide_flight $$xprop $$capture $$xprop_wide \
		$$capture_wide; do \
		[ $$status -eq 0 ] || exit 1; done
# The flight stepping of the base, or of the compact or the wide derivative with GRADE=compact or GRADE=wide.
FLIGHT_CONFIG := signoff/$(DESIGN)$(OUT_SUFFIX)_flight.toml
flight-signoff: flight-views
	$(SIGNOFF) run $(FLIGHT_CONFIG) $(SIGNOFF_FLAGS)
# One grade alone: make grade-signoff GRADE=fast.
grade-signoff: own-views
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS)
early: place
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/2_place.def

# EQUIVALENCE
# The placed netlist, with its scan flops and chains, against the RTL.
equiv: place
	$(call EQUIV_RUN,$(DESIGN),$(BUILD)/2_place.v,$(BUILD)/stages,$(BUILD)/equiv,$(RTL))

# OWN CHECKS
CHECK_LEFS := $(foreach lef,$(STREAM_LEFS),--lef $(lef))
# The level's settings: the flow's, with its grade's or outline's on top.
CHECK_SETTINGS := $(foreach file,flow/settings.tcl $(GRADE_INPUTS),--settings $(file))
check-floorplan: place
	python3 checks/floorplan.py --def $(BUILD)/1_floorplan.def $(CHECK_LEFS) $(CHECK_SETTINGS) --no-scan
	python3 checks/floorplan.py --def $(BUILD)/2_place.def $(CHECK_LEFS) $(CHECK_SETTINGS)
# The compact's placed design against its own settings, and against the base's alone, where it must fail:
# the check takes each level's figures from that level's settings.
.PHONY: check-compact-floorplan
check-compact-floorplan:
	$(MAKE) --no-print-directory GRADE=compact check-floorplan
	@if python3 checks/floorplan.py --def $(COMPACT)/2_place.def $(CHECK_LEFS) --settings flow/settings.tcl \
		> $(COMPACT)/floorplan_as_base.log 2>&1; then \
		echo "FAIL the compact's placed design passed when held to the base's settings"; exit 1; fi; \
	grep -q "^FAIL floorplan .*die, utilization" $(COMPACT)/floorplan_as_base.log || \
		{ echo "FAIL held to the base's settings, the check did not fail on die and utilization:"; \
		  tail -n 1 $(COMPACT)/floorplan_as_base.log; exit 1; }; \
	echo "held to the base's settings the compact fails as it must: $$(tail -n 1 $(COMPACT)/floorplan_as_base.log)"
# The wide derivative's placed design against its own settings, and against the compact's, where it must
# fail: the compact's settings count eight 256x64 banks and give the 256x128 no channel.
WIDE_CHECK_LEFS := $(foreach lef,$(filter-out %/fakeram_256x64.lef %/fakeram_256x128.lef,$(STREAM_LEFS)) \
	$(PLATFORM)/lef/fakeram_256x128.lef,--lef $(lef))
.PHONY: check-wide-floorplan
check-wide-floorplan:
	$(MAKE) --no-print-directory GRADE=wide check-floorplan
	@if python3 checks/floorplan.py --def $(WIDE)/2_place.def $(WIDE_CHECK_LEFS) --settings flow/settings.tcl \
		--settings flow/compact.tcl > $(WIDE)/floorplan_as_compact.log 2>&1; then \
		echo "FAIL the wide derivative's placed design passed when held to the compact's settings"; exit 1; fi; \
	grep -q "^FAIL floorplan .*macro count, pin channel, macro positions" $(WIDE)/floorplan_as_compact.log || \
		{ echo "FAIL held to the compact's settings, the check did not fail on the macros:"; \
		  tail -n 1 $(WIDE)/floorplan_as_compact.log; exit 1; }; \
	echo "held to the compact's settings the wide derivative fails as it must: $$(tail -n 1 $(WIDE)/floorplan_as_compact.log)"
check-selftest:
	checks/selftest.sh
# The grade's design description is the base's with the grade's periods.
check-grade:
	python3 checks/grade_design.py --base design.json --grade designs/$(DESIGN)_fast.json \
		--limits signoff/$(DESIGN)_fast.limits.toml
xprop:
	checks/xprop.sh --work build/checks/xprop
# The wide derivative's RTL, from its design description.
.PHONY: xprop-wide
xprop-wide:
	checks/xprop.sh --design designs/$(DESIGN)_wide.json --work build/checks/xprop_wide
# Each capture of SRAM read data, moved one cycle later, must fail its assertion.
.PHONY: capture-assertions
capture-assertions:
	checks/capture_assertions.sh --work build/checks/capture
# On the wide derivative's RTL: the low half captured a cycle late, merges moved ahead of their partners'
# writes, and the wide read captured a cycle late.
.PHONY: capture-assertions-wide
capture-assertions-wide:
	checks/capture_assertions.sh --design designs/$(DESIGN)_wide.json --mutants checks/capture_mutants_wide.txt \
		--work build/checks/capture_wide

# FINISHED-LAYOUT CHECKS
# The targets that the sign-off command does not measure, on a finished layout with its grade's
# constraints: make checks, make checks CHECK_BUILD=build/saimaa_demod_flight, or make checks GRADE=fast.
# The grade's pins must also stand as in the base's committed abstract.
CHECK_BUILD ?= $(BUILD)
CHECK_PINS := $(if $(SDC_PREFIX),--pins-as views/base/$(DESIGN).lef)
# A revision's layout may use spares (make checks CHECK_SPARES=--spares-in-use).
CHECK_SPARES :=
CHECK_LIBS := --lib '$(PLATFORM)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*' \
	$(foreach macro,$(SRAMS),--lib $(PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_TIMING = --def $(CHECK_BUILD)/5_final.def $(CHECK_LEFS) $(CHECK_LIBS) --spef $(CHECK_BUILD)/5_final.spef \
	--sdc $(FUNC_SDC)
CHECK_MODELS := $(foreach model,$(wildcard rtl/macros/*.v),--model $(model))
.PHONY: checks
checks:
	@failed=0; \
	python3 checks/floorplan.py --def $(CHECK_BUILD)/5_final.def $(CHECK_LEFS) $(CHECK_SETTINGS) \
		$(CHECK_SPARES) || failed=1; \
	checks/insertion_delay.tcl $(CHECK_TIMING) || failed=1; \
	checks/clock_transition.tcl $(CHECK_TIMING) || failed=1; \
	python3 checks/vt_share.py $(CHECK_BUILD)/5_final.v || failed=1; \
	python3 checks/hold_buffers.py --def $(CHECK_BUILD)/5_final.def $(CHECK_LEFS) || failed=1; \
	checks/scan_shift.sh --netlist $(CHECK_BUILD)/5_final.v $(CHECK_LEFS) $(CHECK_MODELS) \
		--work $(CHECK_BUILD)/scan_shift || failed=1; \
	python3 checks/views.py --views $(CHECK_BUILD)/views $(CHECK_PINS) $(CHECK_SETTINGS) || failed=1; \
	[ $$failed -eq 0 ]

# CI
# Every item runs whatever the others gave, so that one run shows all failures. Items that need the
# placed design count as failed without it, rather than start the flow again. The 1 GHz grade is taken
# through global placement, its equivalence proof and its early sign-off too, and the compact through
# global placement, its floorplan check and its early sign-off. The wide derivative, whose RTL differs, has
# its own sign-off checks of the RTL, synthesis, global placement, equivalence proof, floorplan check, early
# sign-off, four-state check and capture assertions.
# The items run in four lanes side by side, each lane in its order, because one after another they took
# about 30 minutes. The items that need a level's placed design share its lane, and the compact follows the
# base because it places the base's netlist.
CI_LOGS := build/ci
SIGNOFF_JOBS ?= 8
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
CI_LANES := rtl wide_rtl base fast_wide
CI_LANE_rtl := ci-signoff ci-model check-grade xprop capture-assertions check-selftest
CI_LANE_wide_rtl := wide-ci-signoff xprop-wide capture-assertions-wide
CI_LANE_base := place equiv ci-early check-floorplan compact-place check-compact-floorplan compact-early
CI_LANE_fast_wide := fast-place fast-equiv fast-early wide-synth wide-place wide-equiv check-wide-floorplan \
	wide-early
CI_ITEMS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_AFTER_PLACE := equiv ci-early check-floorplan
CI_AFTER_FAST_PLACE := fast-equiv fast-early
CI_AFTER_COMPACT_PLACE := check-compact-floorplan compact-early
CI_AFTER_WIDE_SYNTH := wide-place wide-equiv check-wide-floorplan wide-early

ci-signoff:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff/ci_checks
ci-model:
	python3 model/test_model.py
ci-early: place
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/2_place.def --out build/signoff/ci_early$(OUT_SUFFIX)
.PHONY: fast-place fast-equiv fast-early
fast-place:
	$(MAKE) --no-print-directory GRADE=fast place
fast-equiv:
	$(MAKE) --no-print-directory GRADE=fast equiv
fast-early:
	$(MAKE) --no-print-directory GRADE=fast ci-early
.PHONY: compact-place compact-early
compact-place:
	$(MAKE) --no-print-directory GRADE=compact place
compact-early:
	$(MAKE) --no-print-directory GRADE=compact ci-early
.PHONY: wide-ci-signoff wide-synth wide-place wide-equiv wide-early
wide-ci-signoff:
	$(SIGNOFF) run signoff/$(DESIGN)_wide.toml -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) \
		--out build/signoff/ci_checks_wide
wide-synth:
	$(MAKE) --no-print-directory GRADE=wide synth
wide-place:
	$(MAKE) --no-print-directory GRADE=wide place
wide-equiv:
	$(MAKE) --no-print-directory GRADE=wide equiv
wide-early:
	$(MAKE) --no-print-directory GRADE=wide ci-early

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.result
	@start=$$(date +%s); pids=""; \
	$(foreach lane,$(CI_LANES),$(MAKE) --no-print-directory ci-lane CI_LANE_ITEMS="$(CI_LANE_$(lane))" \
		> $(CI_LOGS)/lane_$(lane).log 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid; done; \
	passed=0; failed=0; \
	for item in $(CI_ITEMS); do \
		if [ ! -s $(CI_LOGS)/$$item.result ]; then \
			printf "FAIL  %-24s no result, see $(CI_LOGS)/lane_*.log\n" $$item > $(CI_LOGS)/$$item.result; fi; \
		cat $(CI_LOGS)/$$item.result; \
		if head -n 1 $(CI_LOGS)/$$item.result | grep -q "^PASS"; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); fi; \
	done; \
	echo "all items in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# One lane: its items one after another, each with its time and, on a failure, the end of its log.
.PHONY: ci-lane
ci-lane:
	@placed=1; fast_placed=1; compact_placed=1; wide_placed=1; \
	for item in $(CI_LANE_ITEMS); do \
		log=$(CI_LOGS)/$$item.log; \
		result=$(CI_LOGS)/$$item.result; \
		start=$$(date +%s); \
		if [ $$placed -eq 0 ] && echo " $(CI_AFTER_PLACE) " | grep -q " $$item "; then \
			echo "not run, because the flow stopped before placement" > $$log; status=1; \
		elif [ $$fast_placed -eq 0 ] && echo " $(CI_AFTER_FAST_PLACE) " | grep -q " $$item "; then \
			echo "not run, because the grade's flow stopped before placement" > $$log; status=1; \
		elif [ $$compact_placed -eq 0 ] && echo " $(CI_AFTER_COMPACT_PLACE) " | grep -q " $$item "; then \
			echo "not run, because the compact's flow stopped before placement" > $$log; status=1; \
		elif [ $$wide_placed -eq 0 ] && echo " $(CI_AFTER_WIDE_SYNTH) " | grep -q " $$item "; then \
			echo "not run, because the derivative's flow stopped before placement" > $$log; status=1; \
		else \
			$(MAKE) --no-print-directory $$item > $$log 2>&1; status=$$?; \
		fi; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -eq 0 ]; then \
			printf "PASS  %-24s %5d s\n" $$item $$seconds > $$result; \
		else \
			if [ $$item = place ]; then placed=0; log=$$(ls -t $(BUILD)/*.log | head -n 1); fi; \
			if [ $$item = fast-place ]; then fast_placed=0; log=$$(ls -t $(FAST)/*.log | head -n 1); fi; \
			if [ $$item = compact-place ]; then compact_placed=0; log=$$(ls -t $(COMPACT)/*.log | head -n 1); fi; \
			if [ $$item = wide-synth ] || [ $$item = wide-place ]; then \
				wide_placed=0; log=$$(ls -t $(WIDE)/*.log | head -n 1); fi; \
			{ printf "FAIL  %-24s %5d s  %s\n" $$item $$seconds $$log; \
			  tail -n 15 $$log | sed 's/^/      /'; } > $$result; \
		fi; \
	done

# The run log stays, because the run records are written from it.
clean:
	rm -rf $(filter-out $(BUILD)/runs.txt,$(wildcard $(BUILD)/*))
