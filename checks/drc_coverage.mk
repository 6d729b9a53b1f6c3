# DRC COVERAGE
# Share of the signal wire that lies in the windows checked by the sign-off DRC draws, the draws given
# as their output folders in the order they were run. DRC_TARGET is a share such as 0.90, and DRC_NETS
# a file of net names whose windows must all be checked.
DRC_DEF ?= $(BUILD)/5_final.def
DRC_DRAWS ?= build/signoff/$(notdir $(BUILD))
DRC_TARGET ?=
DRC_NETS ?=
DRC_REPORT ?= build/checks/drc_coverage/$(notdir $(BUILD)).json

.PHONY: drc-coverage
drc-coverage:
	@mkdir -p $(dir $(DRC_REPORT))
	python3 checks/drc_coverage.py --def $(DRC_DEF) $(DRC_DRAWS) --json $(DRC_REPORT) \
		$(if $(DRC_TARGET),--target $(DRC_TARGET)) $(if $(DRC_NETS),--nets $(DRC_NETS))
