# The top's GDS and the hand-off. This file is included after flow/flow.mk,
# whose stage rules build the top's final layout.

TOP_SDC := $(wildcard $(dir $(SDC_mastic_hn))*.sdc)

# The slice's own GDS fills its abstract. The memories inside it have no
# layout and stay black boxes.
$(FINAL_mastic_hn)/final.gds: $(FINAL_mastic_hn)/final.def $(FINAL_hn_slice)/final.gds scripts/merge_top_gds.py
	$(PYTHON_EXE) scripts/merge_top_gds.py mastic_hn $< $@.part --lyt $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEF) $(SLICE_VIEWS)/hn_slice.lef --gds $(STREAM_GDS) \
	  --block hn_slice=$(FINAL_hn_slice)/final.gds --empty 'fake(ram|regfile)_.*'
	mv $@.part $@

.PHONY: gds-mastic_hn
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
