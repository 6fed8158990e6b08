# mastic-hn: rtl to placed layout, bench and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
LEVELS := hn_slice mastic_hn

# The checkout builds release 1.4 from the mainline sources. The builds of
# earlier releases run at the commits that the README names.
RELEASE := 1.4
CONFIG_SUFFIX_1.4 := _1_4
SIGNOFF_CONFIG_SUFFIX := $(CONFIG_SUFFIX_$(RELEASE))
export FLOW_RELEASE := $(RELEASE)

.PHONY: all ci lock bench early signoff model clean
all: place-hn_slice

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include scripts/ir.mk
include models/murphi/model.mk
include scripts/outline.mk
include scripts/flat.mk

# Memory views for sign-off without the kit's energy tables, since the
# specification's memory power is added to each instance
MACRO_VIEWS := $(BUILD)/macros/fakeram_256x128.lib $(BUILD)/macros/fakeregfile_32x46.lib
$(BUILD)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_views.py $< $@.part
	mv $@.part $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# sign-off command, one output folder per call
lock:
	signoff lock

bench-%: $(MACRO_VIEWS) $(RELEASE_SOURCES)
	signoff run signoff/$*$(SIGNOFF_CONFIG_SUFFIX).toml --only lock,design,bench --out $(BUILD)/signoff/bench-$*

mutants-%: $(MACRO_VIEWS) $(RELEASE_SOURCES)
	signoff run signoff/$*$(SIGNOFF_CONFIG_SUFFIX).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants-$*

early-hn_slice: $(BUILD)/hn_slice/pnr/2_place.def $(MACRO_VIEWS)
	signoff run signoff/hn_slice$(SIGNOFF_CONFIG_SUFFIX).toml --early $(word 1,$^) --out $(BUILD)/signoff/early-hn_slice

early-mastic_hn: $(BUILD)/mastic_hn/synth/synth.v $(MACRO_VIEWS)
	signoff run signoff/mastic_hn$(SIGNOFF_CONFIG_SUFFIX).toml --early $(word 1,$^) --out $(BUILD)/signoff/early-mastic_hn

bench: bench-hn_slice bench-mastic_hn
early: early-hn_slice early-mastic_hn

# the test command of the readme
ci:
	scripts/ci_steps.sh

# Whole sign-off of both levels of a release, outside ci, then the project's
# own checks and the hand-off, which takes the checks' results. Each step runs
# even after another has failed. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv in place of comparing them. make signoff builds and signs off
# release 1.4.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-hn_slice signoff-mastic_hn check-sdc checks activity flat-timing flat-boundary check-ir \
  check-outline cell-counts
.PHONY: signoff-hn_slice signoff-mastic_hn signoff-release
signoff-release: gds-hn_slice views-hn_slice gds-mastic_hn $(MACRO_VIEWS)
	status=0; $(MAKE) --no-print-directory -k $(SIGNOFF_STEPS) || status=1; \
	$(MAKE) --no-print-directory handoff-build || status=1; exit $$status

ifeq ($(RELEASE),1.4)
.PHONY: handoff
signoff: signoff-release
handoff: handoff-build
endif

signoff-hn_slice signoff-mastic_hn: signoff-%: $(MACRO_VIEWS) $(RELEASE_SOURCES)
	signoff run signoff/$*$(SIGNOFF_CONFIG_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# Power at the functional workload, each level into its own folder, the slice
# first: the top counts every slice copy with the slice's workload run. That
# run must include lvs, which puts the slice's GDS among its inputs. Without it
# the top passes over the report and its power passes with nothing for the
# copies, so the top's report must carry the note of the slice's power.
WORKLOAD_FLAGS ?= -j 4
.PHONY: power-workload power-workload-hn_slice power-workload-mastic_hn
power-workload:
	$(MAKE) --no-print-directory power-workload-hn_slice
	$(MAKE) --no-print-directory power-workload-mastic_hn

power-workload-hn_slice: $(MACRO_VIEWS) $(RELEASE_SOURCES)
	signoff run signoff/hn_slice$(SIGNOFF_CONFIG_SUFFIX)_workload.toml --only lock,power,lvs $(WORKLOAD_FLAGS) \
	  --out $(BUILD)/signoff/hn_slice-workload

power-workload-mastic_hn: $(MACRO_VIEWS) $(RELEASE_SOURCES)
	signoff run signoff/mastic_hn$(SIGNOFF_CONFIG_SUFFIX)_workload.toml --only lock,power $(WORKLOAD_FLAGS) \
	  -D slice_run=$(BUILD)/signoff/hn_slice-workload --out $(BUILD)/signoff/mastic_hn-workload
	grep -q 'each hn_slice counts with' $(BUILD)/signoff/mastic_hn-workload/report.json

# cells of both levels by stage and by what the layout flow added, held to the
# release's limits where it has them (CELL_LIMITS, scripts/checks.mk)
CELL_CLASSES_1.4 := $(foreach level,$(LEVELS),$(CHECKS)/classes/$(level).csv)
CELL_CLASSES ?= $(CELL_CLASSES_$(RELEASE))
.PHONY: cell-counts cell-counts-selftest check-slvt-selftest cell-classes
cell-counts: $(CELL_LIMITS) $(CELL_CLASSES)
	PYTHONDONTWRITEBYTECODE=1 python3 scripts/cell_counts.py --build $(BUILD) $(if $(ECO_BASE),--placed-build $(ECO_BASE)) \
	  $(CELL_LIMITS:%=--limits %) $(CELL_CLASSES:%=--classes %) --out $(BUILD)/cell_counts.txt

# each added cell of a routed level with the class of endpoint that it serves
cell-classes: $(CELL_CLASSES_1.4)

$(CHECKS)/classes/%.csv: $(BUILD)/%/final/final.done scripts/buffer_causes.tcl scripts/buffer_classes.tcl
	@rm -rf $(@D)/$* && mkdir -p $(@D)/$*
	$(call stage_env,$*) FLOW_OUT=$(@D)/$* CAUSES_LAYOUT=$(BUILD)/$*/final/final.odb \
	  CAUSES_SPEF=$(BUILD)/$*/final/final.spef CAUSES_CSV=$@.part CAUSES_DETAIL=$(@D)/$*/detail.csv \
	  $(PNR) -exit scripts/buffer_causes.tcl > $(@D)/$*/causes.log 2>&1 || { tail -20 $(@D)/$*/causes.log; exit 1; }
	mv $@.part $@

# the count must fail on release 1.1's routed layouts against 1.3's limits (the build of
# release 1.1 at the commit that the README names), and
# on damaged layouts and limits
CELL_SELFTEST_BUILD ?= $(BUILD)/r1_1
CELL_SELFTEST_PLACED ?= $(BUILD)/r1_0
cell-counts-selftest: $(CELL_LIMITS_1.3)
	scripts/cell_counts_selftest.sh $(BUILD)/checks/cell-counts-selftest $(CELL_SELFTEST_BUILD) $(CELL_SELFTEST_PLACED) \
	  $(CELL_LIMITS_1.3)

# the SLVT check must fail on a share over 1.3's limit; SLVT_SELFTEST_NETLISTS,
# release 1.1's slice and top netlists, adds the top's own share as a real case
SLVT_SELFTEST_NETLISTS ?=
check-slvt-selftest: $(CELL_LIMITS_1.3)
	scripts/vt_share_selftest.sh $(BUILD)/checks/slvt-selftest $(CELL_LIMITS_1.3) $(SLVT_SELFTEST_NETLISTS)

clean:
	rm -rf $(BUILD)/*
