# Release 1.1 added the peak occupancy field to the slice by ECO on the routed
# 1.0 slice, and its patch is folded into the mainline sources. Release 1.0
# builds in its own folder from a copy of the sources with the patch taken back
# out, and 1.1 in another from 1.0's layouts and the ECO stage, through a second
# make with ECO_BASE set.

ECO_PATCH := eco/release_1_1.patch

ifeq ($(ECO_BASE),)

ifeq ($(RELEASE),1.2)
R1_0_DIR := $(BUILD)/r1_0
ECO_DIR := $(BUILD)/r1_1
r1_0_make = $(MAKE) --no-print-directory RELEASE=1.0 BUILD=$(R1_0_DIR)
eco_make = $(MAKE) --no-print-directory RELEASE=1.1 ECO_BASE=$(R1_0_DIR) BUILD=$(ECO_DIR)

.PHONY: source-1.0 layouts-1.0 signoff-1.0 handoff-1.0 eco-synth eco-layouts eco-equiv eco-picture signoff-1.1 handoff-1.1
.PHONY: $(foreach level,$(LEVELS),signoff-1.0-$(level) signoff-1.1-$(level))
source-1.0:
	$(r1_0_make) source-1.0

layouts-1.0:
	$(r1_0_make) gds-hn_slice views-hn_slice gds-mastic_hn macro-views

signoff-1.0:
	$(r1_0_make) signoff-release

handoff-1.0:
	$(r1_0_make) handoff-build

$(foreach level,$(LEVELS),signoff-1.0-$(level)): signoff-1.0-%: layouts-1.0
	$(r1_0_make) signoff-$*

# the reference netlist of the slice in 1.1's build, against the mainline RTL
eco-synth:
	$(eco_make) synth-hn_slice

eco-equiv:
	$(eco_make) equiv-hn_slice EQ_NETLIST=

eco-layouts: layouts-1.0
	$(eco_make) layouts-1.1

eco-picture:
	$(eco_make) picture-eco

signoff-1.1: eco-layouts
	status=0; $(eco_make) -k $(SIGNOFF_STEPS) check-top-kept || status=1; \
	$(eco_make) handoff-build || status=1; exit $$status

handoff-1.1:
	$(eco_make) handoff-build

.PHONY: power-workload-1.1
power-workload-1.1:
	$(eco_make) power-workload

.PHONY: check-top-kept check-top-kept-selftest
check-top-kept check-top-kept-selftest:
	$(eco_make) $@

$(foreach level,$(LEVELS),signoff-1.1-$(level)): signoff-1.1-%: eco-layouts
	$(eco_make) signoff-$*
endif

# Release 1.0's sources: a copy of the mainline's with the patch taken back
# out, and the design files pointing into the copy
ifeq ($(RELEASE),1.0)
.PHONY: source-1.0
source-1.0: $(RELEASE_SOURCES)

$(RELEASE_SOURCES): $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/*.rst) design.json designs/hn_slice.json
	rm -rf $(SOURCES_DIR) && mkdir -p $(SOURCES_DIR)
	cp -r rtl tb design.json designs $(SOURCES_DIR)/
	patch -R -p1 -s -d $(SOURCES_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i 's#"\(rtl\|tb\)/#"$(SOURCES_DIR)/\1/#' $(SOURCES_DIR)/design.json $(SOURCES_DIR)/designs/hn_slice.json
	touch $@

$(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/files.f): $(RELEASE_SOURCES)
endif

else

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

# with the reference netlist of the mainline slice, which sign-off compares
.PHONY: layouts-1.1
layouts-1.1: $(FINAL_hn_slice)/final.gds $(SLICE_VIEWS)/hn_slice.lef $(FINAL_mastic_hn)/final.gds \
  $(BUILD)/hn_slice/synth/synth.v $(BUILD)/mastic_hn/synth/synth.v $(MACRO_VIEWS)

endif
