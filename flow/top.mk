# Clock tree, routing and finishing of the top, after its placement. This file
# is included after flow/flow.mk, whose digest, stage_env and slice rules it uses.

FINAL_mastic_hn := $(BUILD)/mastic_hn/final
TOP_SCRIPTS := $(FLOW_SCRIPTS) flow/backend.tcl
TOP_VIEWS := $(SLICE_VIEWS)/hn_slice_SS.lib $(SLICE_VIEWS)/hn_slice_FF.lib
TOP_SDC := $(wildcard $(dir $(SDC_mastic_hn))*.sdc)

$(mastic_hn_PNR)/3_cts.digest: $(mastic_hn_PNR)/2_place.done $(TOP_VIEWS) FORCE
	$(call digest,$(mastic_hn_PNR)/2_place.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top_3_cts.tcl $(wildcard flow/mastic_hn/*.tcl))

$(mastic_hn_PNR)/3_cts.done: $(mastic_hn_PNR)/3_cts.digest
	@rm -f $@
	$(call stage_env,mastic_hn) $(PNR) -exit flow/top_3_cts.tcl 2>&1 | tee $(mastic_hn_PNR)/3_cts.log
	@touch $@

$(mastic_hn_PNR)/4_route.digest: $(mastic_hn_PNR)/3_cts.done FORCE
	$(call digest,$(mastic_hn_PNR)/3_cts.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top_4_route.tcl $(wildcard flow/mastic_hn/*.tcl))

$(mastic_hn_PNR)/4_route.done: $(mastic_hn_PNR)/4_route.digest
	@rm -f $@
	$(call stage_env,mastic_hn) $(PNR) -exit flow/top_4_route.tcl 2>&1 | tee $(mastic_hn_PNR)/4_route.log
	@touch $@

$(FINAL_mastic_hn)/final.digest: $(mastic_hn_PNR)/4_route.done FORCE
	$(call digest,$(mastic_hn_PNR)/4_route.odb $(TOP_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top_5_finish.tcl $(wildcard flow/mastic_hn/*.tcl))

$(FINAL_mastic_hn)/final.done: $(FINAL_mastic_hn)/final.digest
	@rm -f $@
	$(call stage_env,mastic_hn) FLOW_FINAL=$(FINAL_mastic_hn) $(PNR) -exit flow/top_5_finish.tcl 2>&1 | tee $(FINAL_mastic_hn)/final.log
	@touch $@

$(FINAL_mastic_hn)/final.def $(FINAL_mastic_hn)/final.odb $(FINAL_mastic_hn)/final.v $(FINAL_mastic_hn)/final.spef: $(FINAL_mastic_hn)/final.done
	@test -f $@

# The slice's own GDS fills its abstract. The memories inside it have no
# layout and stay black boxes.
$(FINAL_mastic_hn)/final.gds: $(FINAL_mastic_hn)/final.def $(FINAL_hn_slice)/final.gds scripts/merge_top_gds.py
	$(PYTHON_EXE) scripts/merge_top_gds.py mastic_hn $< $@.part --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEF) $(SLICE_VIEWS)/hn_slice.lef --gds $(STREAM_GDS) \
	  --block hn_slice=$(FINAL_hn_slice)/final.gds --empty 'fake(ram|regfile)_.*'
	mv $@.part $@

.PHONY: cts-mastic_hn route-mastic_hn final-mastic_hn gds-mastic_hn
cts-mastic_hn: $(mastic_hn_PNR)/3_cts.done
route-mastic_hn: $(mastic_hn_PNR)/4_route.done
final-mastic_hn: $(FINAL_mastic_hn)/final.done
gds-mastic_hn: $(FINAL_mastic_hn)/final.gds

# Hand-off to chip integration: the block's layout, netlist, parasitics and
# constraints, and the slice's abstract, timing views and layout, with a
# checksum of each file
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(FINAL_mastic_hn)/final.gds $(FINAL_mastic_hn)/final.v $(FINAL_mastic_hn)/final.spef \
  $(FINAL_hn_slice)/final.gds $(FINAL_hn_slice)/final.v $(FINAL_hn_slice)/final.spef \
  $(SLICE_VIEWS)/hn_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hn_slice_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(TOP_SDC)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/mastic_hn/sdc $(HANDOFF)/hn_slice
	cp $(FINAL_mastic_hn)/final.gds $(HANDOFF)/mastic_hn/mastic_hn.gds
	cp $(FINAL_mastic_hn)/final.v $(HANDOFF)/mastic_hn/mastic_hn.v
	cp $(FINAL_mastic_hn)/final.spef $(HANDOFF)/mastic_hn/mastic_hn.spef
	cp $(TOP_SDC) $(HANDOFF)/mastic_hn/sdc/
	cp $(FINAL_hn_slice)/final.gds $(HANDOFF)/hn_slice/hn_slice.gds
	cp $(FINAL_hn_slice)/final.v $(HANDOFF)/hn_slice/hn_slice.v
	cp $(FINAL_hn_slice)/final.spef $(HANDOFF)/hn_slice/hn_slice.spef
	cp $(SLICE_VIEWS)/hn_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hn_slice_$(corner).lib) $(HANDOFF)/hn_slice/
	cd $(HANDOFF) && find . -type f ! -name "MANIFEST*" | sort | xargs sha256sum > MANIFEST.part && mv MANIFEST.part MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
