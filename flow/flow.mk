# layout flow, included after tools/tools.mk, which gives PNR and PNR_THREADS

FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_SCRIPTS := flow/load.tcl flow/scan.tcl flow/checks.tcl $(PNR_STAGE_HOOK_FILES)
OPENROAD ?= openroad
CONVERT ?= convert

NETLIST_hn_slice ?= $(BUILD)/hn_slice/synth/synth.v
NETLIST_mastic_hn ?= $(BUILD)/mastic_hn/synth/synth.v
SDC_hn_slice ?= constraints/hn_slice/func.sdc
SDC_mastic_hn ?= constraints/mastic_hn/func.sdc
SLICE_VIEWS := $(BUILD)/hn_slice/views
VIEW_CORNERS := SS TT FF
EXTRA_LEF_hn_slice :=
EXTRA_LIB_hn_slice :=
EXTRA_LEF_mastic_hn := $(SLICE_VIEWS)/hn_slice.lef
EXTRA_LIB_mastic_hn := $(SLICE_VIEWS)/hn_slice_@CORNER@.lib

# A stage is redone when the digest of its inputs changes. The digest file is
# rewritten only then, so make sees a new date only for new content.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage_env
FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1)/pnr \
FLOW_NETLIST=$(NETLIST_$(1)) FLOW_SDC=$(SDC_$(1)) PNR_THREADS=$(PNR_THREADS) \
FLOW_EXTRA_LEF=$(EXTRA_LEF_$(1)) FLOW_EXTRA_LIB=$(EXTRA_LIB_$(1)) FLOW_STAGE_HOOK=$(PNR_STAGE_HOOK)
endef

define level_rules
$(1)_PNR := $(BUILD)/$(1)/pnr

$$($(1)_PNR)/1_floorplan.digest: $$(NETLIST_$(1)) $$(SDC_$(1)) $$(EXTRA_LEF_$(1)) $$(subst @CORNER@,SS,$$(EXTRA_LIB_$(1))) FORCE
	$$(call digest,$$(NETLIST_$(1)) $$(wildcard $$(dir $$(SDC_$(1)))*.sdc) $$(EXTRA_LEF_$(1)) $$(subst @CORNER@,SS,$$(EXTRA_LIB_$(1))) \
	  $(FLOW_SCRIPTS) flow/1_floorplan.tcl $$(wildcard flow/$(1)/*.tcl))

$$($(1)_PNR)/1_floorplan.done: $$($(1)_PNR)/1_floorplan.digest
	@rm -f $$@
	$(call stage_env,$(1)) $$(PNR) -exit flow/1_floorplan.tcl 2>&1 | tee $$($(1)_PNR)/1_floorplan.log
	@touch $$@

$$($(1)_PNR)/2_place.digest: $$($(1)_PNR)/1_floorplan.done FORCE
	$$(call digest,$$($(1)_PNR)/1_floorplan.odb $$(wildcard $$(dir $$(SDC_$(1)))*.sdc) $$(subst @CORNER@,SS,$$(EXTRA_LIB_$(1))) \
	  $(FLOW_SCRIPTS) flow/2_place.tcl $$(wildcard flow/$(1)/*.tcl))

$$($(1)_PNR)/2_place.done: $$($(1)_PNR)/2_place.digest
	@rm -f $$@
	$(call stage_env,$(1)) $$(PNR) -exit flow/2_place.tcl 2>&1 | tee $$($(1)_PNR)/2_place.log
	@touch $$@

$$($(1)_PNR)/2_place.def $$($(1)_PNR)/2_place.v $$($(1)_PNR)/2_place.odb: $$($(1)_PNR)/2_place.done
	@test -f $$@

.PHONY: place-$(1) check-floorplan-$(1) picture-$(1)
place-$(1): $$($(1)_PNR)/2_place.done

check-floorplan-$(1): $$($(1)_PNR)/2_place.done
	$(call stage_env,$(1)) FLOW_DEF=$$($(1)_PNR)/2_place.def $$(PNR) -exit scripts/check_floorplan.tcl

picture-$(1): doc/images/$(1)_place.png

doc/images/$(1)_place.png: $$($(1)_PNR)/2_place.done scripts/picture.tcl
	@mkdir -p $$(@D)
	$(call stage_env,$(1)) FLOW_DEF=$$($(1)_PNR)/2_place.def FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/picture.tcl
	$(CONVERT) $$@ -colors 16 $$@

# the routed layout, from the final DEF
picture-route-$(1): $(BUILD)/$(1)/final/final.def scripts/picture.tcl
	@mkdir -p doc/images
	$(call stage_env,$(1)) FLOW_DEF=$$< FLOW_IMAGE=doc/images/$(1)_route.png FLOW_PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/picture.tcl
	$(CONVERT) doc/images/$(1)_route.png -colors 64 doc/images/$(1)_route.png
endef

# A release's ECO build (eco/eco.mk) takes its layouts from the base build,
# so the stages are defined only in a base build.
ifeq ($(ECO_BASE),)
$(foreach level,hn_slice mastic_hn,$(eval $(call level_rules,$(level))))
endif

# Clock tree, routing and finishing of each level, after its placement. The
# top's stages also take the slice's timing views at both corners.
BACKEND_SCRIPTS := $(FLOW_SCRIPTS) flow/backend.tcl

define backend_rules
FINAL_$(1) := $(BUILD)/$(1)/final
$(1)_VIEWS := $(foreach corner,SS FF,$(subst @CORNER@,$(corner),$(EXTRA_LIB_$(1))))
$(1)_BACKEND := $$($(1)_VIEWS) $$(wildcard $$(dir $$(SDC_$(1)))*.sdc) $(BACKEND_SCRIPTS)

$$($(1)_PNR)/3_cts.digest: $$($(1)_PNR)/2_place.done $$($(1)_VIEWS) FORCE
	$$(call digest,$$($(1)_PNR)/2_place.odb $$($(1)_BACKEND) flow/3_cts.tcl $$(wildcard flow/$(1)/*.tcl))

$$($(1)_PNR)/3_cts.done: $$($(1)_PNR)/3_cts.digest
	@rm -f $$@
	$(call stage_env,$(1)) $$(PNR) -exit flow/3_cts.tcl 2>&1 | tee $$($(1)_PNR)/3_cts.log
	@touch $$@

$$($(1)_PNR)/4_route.digest: $$($(1)_PNR)/3_cts.done FORCE
	$$(call digest,$$($(1)_PNR)/3_cts.odb $$($(1)_BACKEND) flow/4_route.tcl $$(wildcard flow/$(1)/*.tcl))

$$($(1)_PNR)/4_route.done: $$($(1)_PNR)/4_route.digest
	@rm -f $$@
	$(call stage_env,$(1)) $$(PNR) -exit flow/4_route.tcl 2>&1 | tee $$($(1)_PNR)/4_route.log
	@touch $$@

$$(FINAL_$(1))/final.digest: $$($(1)_PNR)/4_route.done FORCE
	$$(call digest,$$($(1)_PNR)/4_route.odb $$($(1)_BACKEND) flow/5_finish.tcl $$(wildcard flow/$(1)/*.tcl) $(PNR_WIRING_HOOK))

$$(FINAL_$(1))/final.done: $$(FINAL_$(1))/final.digest
	@rm -f $$@
	$(call stage_env,$(1)) FLOW_FINAL=$$(FINAL_$(1)) FLOW_WIRING_HOOK=$(PNR_WIRING_HOOK) $$(PNR) -exit flow/5_finish.tcl 2>&1 | tee $$(FINAL_$(1))/final.log
	@touch $$@

$$(FINAL_$(1))/final.def $$(FINAL_$(1))/final.odb $$(FINAL_$(1))/final.v $$(FINAL_$(1))/final.spef: $$(FINAL_$(1))/final.done
	@test -f $$@

.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): $$($(1)_PNR)/3_cts.done
route-$(1): $$($(1)_PNR)/4_route.done
final-$(1): $$(FINAL_$(1))/final.done
endef

ifeq ($(ECO_BASE),)
$(foreach level,hn_slice mastic_hn,$(eval $(call backend_rules,$(level))))
else
FINAL_hn_slice := $(BUILD)/hn_slice/final
FINAL_mastic_hn := $(BUILD)/mastic_hn/final
endif

# Cells and the final DEF merged into one stream. The memories have no layout
# and stay black boxes.
PYTHON_EXE ?= python3
STREAM_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_PLATFORM)/lef/fakeram_256x128.lef $(FLOW_PLATFORM)/lef/fakeregfile_32x46.lef
STREAM_GDS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_hn_slice)/final.gds: $(FINAL_hn_slice)/final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py hn_slice $< $@.part --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEF) --gds $(STREAM_GDS) --empty 'fake(ram|regfile)_.*'
	mv $@.part $@

.PHONY: picture-route-hn_slice picture-route-mastic_hn
.PHONY: gds-hn_slice
gds-hn_slice: $(FINAL_hn_slice)/final.gds

# Slice views for the top from the routed slice, one session a corner. The
# driving cell of the inputs would be counted into every arc, so the views see
# constraints without it. The arcs as written lump the top's net at each
# output pin, which made them up to 2.7 ps optimistic against flat timing
# (runs/flat_timing_2.rst), so every delay arc is widened by the margin both
# ways and every setup and hold constraint raised by it.
VIEW_MARGIN_PS := 5
$(SLICE_VIEWS)/views.digest: $(FINAL_hn_slice)/final.done FORCE
	@mkdir -p $(@D) && echo "margin $(VIEW_MARGIN_PS)" > $(@D)/margin.txt
	$(call digest,$(FINAL_hn_slice)/final.odb $(FINAL_hn_slice)/final.spef $(wildcard $(dir $(SDC_hn_slice))*.sdc) flow/load.tcl flow/views.tcl \
	  scripts/view_margin.py $(@D)/margin.txt)

$(SLICE_VIEWS)/hn_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hn_slice_$(corner).lib) &: $(SLICE_VIEWS)/views.digest
	for sdc in $(dir $(SDC_hn_slice))*.sdc; do grep -v set_driving_cell $$sdc > $(SLICE_VIEWS)/$$(basename $$sdc); done
	for corner in $(VIEW_CORNERS); do \
	  $(call stage_env,hn_slice) FLOW_CORNER=$$corner FLOW_VIEWS=$(SLICE_VIEWS) FLOW_SDC=$(SLICE_VIEWS)/$(notdir $(SDC_hn_slice)) \
	    FLOW_VIEW_DB=$(FINAL_hn_slice)/final.odb FLOW_VIEW_SPEF=$(FINAL_hn_slice)/final.spef \
	    $(PNR) -exit flow/views.tcl 2>&1 | tee $(SLICE_VIEWS)/views_$$corner.log; \
	  python3 scripts/view_margin.py $(SLICE_VIEWS)/hn_slice_$${corner}_arcs.lib $(SLICE_VIEWS)/hn_slice_$$corner.lib \
	    --margin $(VIEW_MARGIN_PS) || exit 1; \
	done

.PHONY: views-hn_slice check-floorplan-selftest FORCE
views-hn_slice: $(SLICE_VIEWS)/hn_slice.lef

# the floorplan check must refuse a layout with one pin moved and one macro flipped
check-floorplan-selftest: $(hn_slice_PNR)/2_place.done
	tests/floorplan_selftest.sh $(hn_slice_PNR)/selftest $(hn_slice_PNR)/2_place.def \
	  "$(call stage_env,hn_slice) $(PNR) -exit scripts/check_floorplan.tcl"

FORCE:

# The slice's IR feed points, where the top's M7 straps (10.8 um pitch, VSS at
# 2.0 um and VDD at 7.4 um from the slice's west edge) cross its M6 pins. The
# output is committed and regenerated whenever the slice's grid or height change.
.PHONY: slice-feeds
slice-feeds: $(FINAL_hn_slice)/final.def
	python3 scripts/slice_feeds.py $< signoff/hn_slice.feeds.toml --pitch 10.8 --vdd-offset 7.4 --vss-offset 2.0
