OUTLINE := $(BUILD)/outline
OUTLINE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OUTLINE_ABSTRACT ?= $(BUILD)/hn_slice/views/hn_slice.lef
OUTLINE_NETLIST_hn_slice ?= $(BUILD)/hn_slice/synth/synth.v
OUTLINE_NETLIST_mastic_hn ?= $(BUILD)/mastic_hn/synth/synth.v

# newest placed or final layout of each level, and the smallest one for the self-test
OUTLINE_STAGES := final/final pnr/4_route pnr/3_cts pnr/2_place
newest_def = $(firstword $(shell ls -t $(wildcard $(foreach stage,$(OUTLINE_STAGES),$(BUILD)/$(1)/$(stage).def)) /dev/null))
first_def = $(firstword $(wildcard $(foreach stage,pnr/2_place $(OUTLINE_STAGES),$(BUILD)/$(1)/$(stage).def)))
layout_def = $(or $(filter-out /dev/null,$(call $(2),$(1))),$(BUILD)/$(1)/no_layout.def)
OUTLINE_DEF_hn_slice ?= $(call layout_def,hn_slice,newest_def)
OUTLINE_DEF_mastic_hn ?= $(call layout_def,mastic_hn,newest_def)
OUTLINE_SELFTEST_DEF_hn_slice ?= $(call layout_def,hn_slice,first_def)
OUTLINE_SELFTEST_DEF_mastic_hn ?= $(call layout_def,mastic_hn,first_def)

OUTLINE_VIEWS = --platform $(OUTLINE_PLATFORM) --slice-abstract $(OUTLINE_ABSTRACT)
OUTLINE_LAYOUT = $(OUTLINE_VIEWS) --slice-def $(OUTLINE_DEF_hn_slice) --top-def $(OUTLINE_DEF_mastic_hn)

.PHONY: outline check-outline check-outline-selftest
outline check-outline check-outline-selftest: export PYTHONDONTWRITEBYTECODE = 1

# The outline is set at RTL freeze from the content of the L then (specification,
# Area and floorplan: make outline on the netlists of commit 0f8c9a3), and later
# releases keep it.
OUTLINE_FROZEN_CONTENT ?= 129122

# outline of both levels at the starting utilization, against the layout in use
outline:
	@mkdir -p $(OUTLINE)
	python3 scripts/outline.py derive $(OUTLINE_LAYOUT) \
	    --slice-netlist $(OUTLINE_NETLIST_hn_slice) --top-netlist $(OUTLINE_NETLIST_mastic_hn) \
	    --slice-settings flow/hn_slice/settings.tcl --top-settings flow/mastic_hn/settings.tcl --out $(OUTLINE) \
	    $(if $(OUTLINE_FROZEN_CONTENT),--frozen-content $(OUTLINE_FROZEN_CONTENT))

check-outline: outline
	python3 scripts/outline.py check $(OUTLINE_LAYOUT) --derived $(OUTLINE)/outline.json \
	    | tee $(OUTLINE)/check.txt

check-outline-selftest: outline
	tests/outline_selftest.sh $(OUTLINE)/selftest $(OUTLINE)/outline.json \
	    $(OUTLINE_SELFTEST_DEF_hn_slice) $(OUTLINE_SELFTEST_DEF_mastic_hn) \
	    "python3 scripts/outline.py check $(OUTLINE_VIEWS)"
