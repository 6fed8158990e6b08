# Release 1.1 adds the peak occupancy field to the slice by ECO on the routed
# 1.0 slice. 1.0's RTL and scripts stay as they are, so the base build still
# makes 1.0's databases. The release's own build folder holds the patched
# sources, their reference synthesis and the ECO'd layouts, and the project's
# checks run there through a second make with ECO_BASE set.

ECO_PATCH := eco/release_1_1.patch
ECO_CONFIG_SUFFIX := _1_1

ifeq ($(ECO_BASE),)

ECO_DIR := $(BUILD)/r1_1
eco_make = $(MAKE) --no-print-directory ECO_BASE=$(BUILD) BUILD=$(ECO_DIR)

.PHONY: eco-source eco-synth eco-layouts eco-equiv eco-picture $(foreach level,$(LEVELS),bench-1.1-$(level) mutants-1.1-$(level) signoff-1.1-$(level))
# with the memories' views of the release build, which the bench and mutant
# runs of both levels would otherwise each write at once
eco-source:
	$(eco_make) source-1.1 macro-views

eco-synth:
	$(eco_make) synth-hn_slice

# the reference netlist of the patched slice against the patched RTL
eco-equiv:
	$(eco_make) equiv-hn_slice EQ_NETLIST=

eco-layouts: gds-hn_slice views-hn_slice gds-mastic_hn
	$(eco_make) layouts-1.1

eco-picture:
	$(eco_make) picture-eco

.PHONY: check-top-kept check-top-kept-selftest
check-top-kept check-top-kept-selftest:
	$(eco_make) $@

$(foreach level,$(LEVELS),bench-1.1-$(level)): bench-1.1-%:
	$(eco_make) bench-$*

$(foreach level,$(LEVELS),mutants-1.1-$(level)): mutants-1.1-%:
	$(eco_make) mutants-$*

$(foreach level,$(LEVELS),signoff-1.1-$(level)): signoff-1.1-%: eco-layouts
	$(eco_make) signoff-$*

# the hand-off of release 1.1, and of 1.0 from the base build
.PHONY: handoff handoff-1.0
handoff:
	$(eco_make) handoff-build

handoff-1.0: handoff-build

else

SOURCES_DIR := $(BUILD)/src
SIGNOFF_CONFIG_SUFFIX := $(ECO_CONFIG_SUFFIX)

# patched sources, with the design files pointing into the copy
.PHONY: source-1.1 layouts-1.1
source-1.1: $(SOURCES_DIR)/patched

$(SOURCES_DIR)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) design.json designs/hn_slice.json
	rm -rf $(SOURCES_DIR) && mkdir -p $(SOURCES_DIR)
	cp -r rtl tb design.json designs $(SOURCES_DIR)/
	patch -p1 -s -d $(SOURCES_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's#"\(rtl\|tb\)/#"$(SOURCES_DIR)/\1/#' $(SOURCES_DIR)/design.json $(SOURCES_DIR)/designs/hn_slice.json
	touch $@

$(BUILD)/hn_slice/synth/files.f: $(SOURCES_DIR)/patched
ECO_SOURCES := $(SOURCES_DIR)/patched

# The top's layout is 1.0's, kept whole. Its netlist holds the slice as a
# black box, and the patch changes nothing outside the slice.
$(BUILD)/mastic_hn/synth/synth.v: $(ECO_BASE)/mastic_hn/synth/synth.v
	@mkdir -p $(@D)
	cp $(ECO_BASE)/mastic_hn/synth/summary.txt $(@D)/
	cp $< $@

$(FINAL_mastic_hn)/final.done: $(ECO_BASE)/mastic_hn/final/final.done
	@mkdir -p $(@D)
	cp $(foreach file,def odb v spef figures,$(ECO_BASE)/mastic_hn/final/final.$(file)) $(@D)/
	touch $@

# the slice's ECO on its routed 1.0 database
ECO_SCRIPTS := $(BACKEND_SCRIPTS) flow/6_eco.tcl $(wildcard flow/hn_slice/*.tcl) $(wildcard $(dir $(SDC_hn_slice))*.sdc)
$(FINAL_hn_slice)/final.digest: $(ECO_BASE)/hn_slice/final/final.done FORCE
	$(call digest,$(ECO_BASE)/hn_slice/final/final.odb $(ECO_BASE)/hn_slice/final/final.spef $(ECO_SCRIPTS) $(PNR_WIRING_HOOK))

$(FINAL_hn_slice)/final.done: $(FINAL_hn_slice)/final.digest
	@rm -f $@
	$(call stage_env,hn_slice) FLOW_BASE=$(ECO_BASE)/hn_slice/final FLOW_FINAL=$(FINAL_hn_slice) \
	  FLOW_WIRING_HOOK=$(PNR_WIRING_HOOK) $(PNR) -exit flow/6_eco.tcl 2>&1 | tee $(FINAL_hn_slice)/eco.log
	@touch $@

$(foreach file,def odb v spef,$(FINAL_hn_slice)/final.$(file)): $(FINAL_hn_slice)/final.done
	@test -f $@

$(foreach file,def odb v spef,$(FINAL_mastic_hn)/final.$(file)): $(FINAL_mastic_hn)/final.done
	@test -f $@

# The top's layout is 1.0's, kept whole: its DEF, netlist and parasitics
# must equal the base build's to the byte.
.PHONY: check-top-kept check-top-kept-selftest
check-top-kept:
	scripts/check_kept.sh $(ECO_BASE)/mastic_hn/final $(FINAL_mastic_hn) final.def final.v final.spef

check-top-kept-selftest:
	scripts/kept_selftest.sh $(BUILD)/kept-selftest $(ECO_BASE)/mastic_hn/final final.def

# the slice around the ECO, its new cells highlighted
.PHONY: picture-eco
picture-eco: $(FINAL_hn_slice)/final.def scripts/picture.tcl
	@mkdir -p doc/images
	$(call stage_env,hn_slice) FLOW_DEF=$< FLOW_IMAGE=doc/images/hn_slice_eco.png FLOW_PICTURE_MARK='eco_* u_regs.occupancy_peak*' \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -exit scripts/picture.tcl
	$(CONVERT) doc/images/hn_slice_eco.png -colors 64 doc/images/hn_slice_eco.png

# with the reference netlist of the patched slice, which sign-off compares
layouts-1.1: $(FINAL_hn_slice)/final.gds $(SLICE_VIEWS)/hn_slice.lef $(FINAL_mastic_hn)/final.gds \
  $(BUILD)/hn_slice/synth/synth.v $(BUILD)/mastic_hn/synth/synth.v $(MACRO_VIEWS)

endif
