# mastic-hn: rtl to placed layout, bench and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
LEVELS := hn_slice mastic_hn

.PHONY: all ci lock bench early signoff model clean
all: place-hn_slice

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include scripts/checks.mk
include models/murphi/model.mk

# sign-off command, one output folder per call
lock:
	signoff lock

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/bench-$*

mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants-$*

early-hn_slice: $(BUILD)/hn_slice/pnr/2_place.def
	signoff run signoff/hn_slice.toml --early $< --out $(BUILD)/signoff/early-hn_slice

early-mastic_hn: $(BUILD)/mastic_hn/synth/synth.v
	signoff run signoff/mastic_hn.toml --early $< --out $(BUILD)/signoff/early-mastic_hn

bench: bench-hn_slice bench-mastic_hn
early: early-hn_slice early-mastic_hn

# the test command of the readme
ci:
	scripts/ci_steps.sh

# whole sign-off of every level, outside ci
signoff: gds-hn_slice views-hn_slice gds-mastic_hn checks
	signoff run signoff/hn_slice.toml --out $(BUILD)/signoff/hn_slice
	signoff run signoff/mastic_hn.toml --out $(BUILD)/signoff/mastic_hn

clean:
	rm -rf $(BUILD)/*
