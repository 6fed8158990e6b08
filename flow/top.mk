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

# Stand-alone constraints, one file a level, mode and corner. The port budgets
# of the source constraints count from a register that at_mean_arrival of the
# sign-off installation picks while they are read. Each file here names the
# register that the sign-off run timed against, so it is written from that
# run's own parasitics at the corner and needs the run first.
STANDALONE := $(BUILD)/standalone
STANDALONE_MODES := func shift mbist
STANDALONE_LEVELS := hn_slice mastic_hn
STANDALONE_JOBS ?= 4
STANDALONE_TIMEOUT ?= 1200
STANDALONE_SCRIPTS := flow/load.tcl flow/checks.tcl flow/port_slacks.tcl flow/signoff_liberty.tcl
STANDALONE_SESSIONS := $(foreach level,$(STANDALONE_LEVELS),$(foreach mode,$(STANDALONE_MODES),$(foreach corner,$(VIEW_CORNERS),$(level)/$(mode)_$(corner))))
STANDALONE_SDC := $(STANDALONE_SESSIONS:%=$(STANDALONE)/%.sdc)
CHECK_SDC_OUT ?= $(STANDALONE)
# levels whose check-sdc sessions time the paths to and from their memories
# (flow/memory_slacks.tcl); the top's memories are inside the slice's models
MEMORY_LEVELS := hn_slice
MEMORY_CORNERS := SS FF
MEMORY_SESSIONS = $(filter $(MEMORY_LEVELS:%=%/%),$(STANDALONE_SESSIONS))

sdc_level = $(firstword $(subst /, ,$(1)))
sdc_mode = $(firstword $(subst _, ,$(lastword $(subst /, ,$(1)))))
sdc_corner = $(lastword $(subst _, ,$(1)))
signoff_spef = $(BUILD)/signoff/$(call sdc_level,$(1))/parasitics/$(call sdc_corner,$(1)).spef

define sdc_env
FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_LEVEL=$(call sdc_level,$(1)) \
FLOW_MODE=$(call sdc_mode,$(1)) FLOW_CORNER=$(call sdc_corner,$(1)) \
FLOW_NETLIST=$(BUILD)/$(call sdc_level,$(1))/final/final.v FLOW_SPEF=$(call signoff_spef,$(1)) \
FLOW_DEF=$(BUILD)/$(call sdc_level,$(1))/final/final.def FLOW_SIGNOFF_REPORT=$(BUILD)/signoff/$(call sdc_level,$(1))/report.json \
FLOW_LIBERTY_COPIES=$(BUILD)/signoff/$(call sdc_level,$(1))/liberty \
FLOW_EXTRA_LEF=$(EXTRA_LEF_$(call sdc_level,$(1))) FLOW_EXTRA_LIB=$(EXTRA_LIB_$(call sdc_level,$(1))) PNR_THREADS=1 \
FLOW_MEMORY_PATHS=$(if $(filter $(call sdc_level,$(1)),$(MEMORY_LEVELS)),1,0)
endef

# sdc_session SESSION,SCRIPT,FOLDER,VARIABLES: one session of the open timer.
# It gives the sign-off run's slacks exactly, where the router's timer differs
# by up to 5 ps on the same netlist, parasitics and constraints.
define sdc_session
	@rm -rf $(3) && mkdir -p $(3)
	@start=$$(date +%s); status=0; \
	$(call sdc_env,$(1)) FLOW_OUT=$(3) $(4) timeout $(STANDALONE_TIMEOUT) \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit $(2) > $(3)/session.log 2>&1 || status=$$?; \
	printf 'exit %s\nseconds %s\n' $$status $$(( $$(date +%s) - start )) > $(3)/session.status; \
	grep '^check ' $(3)/session.log | sed 's|^|$(1): |' || true; \
	exit $$status
endef

$(BUILD)/signoff/%.spef $(BUILD)/signoff/%/report.json:
	@echo "FAIL standalone-sdc: $@ is missing; the level's sign-off run writes it"; exit 1

define standalone_rule
$(STANDALONE)/$(1).sdc: $(call signoff_spef,$(1)) $(BUILD)/signoff/$(call sdc_level,$(1))/report.json constraints/$(call sdc_level,$(1))/$(call sdc_mode,$(1)).sdc \
  constraints/$(call sdc_level,$(1))/common.sdc flow/standalone_sdc.tcl $(STANDALONE_SCRIPTS)
	$$(call sdc_session,$(1),flow/standalone_sdc.tcl,$(STANDALONE)/$(call sdc_level,$(1))/write_$(notdir $(1)),\
	  FLOW_SDC=constraints/$(call sdc_level,$(1))/$(call sdc_mode,$(1)).sdc FLOW_STANDALONE=$$@)
endef
$(foreach session,$(STANDALONE_SESSIONS),$(eval $(call standalone_rule,$(session))))

.PHONY: standalone-sdc check-sdc check-sdc-selftest $(STANDALONE_SESSIONS:%=check-sdc-session-%)
standalone-sdc:
	@$(MAKE) --no-print-directory -j$(STANDALONE_JOBS) $(STANDALONE_SDC)
	@echo "standalone-sdc: $(words $(STANDALONE_SDC)) files in $(STANDALONE)"

# Each stand-alone file is timed on the final netlist and the sign-off run's
# parasitics without the sign-off installation's sdc.tcl, and must give the
# sign-off run's slacks.
CHECK_SDC_FILE ?=
$(STANDALONE_SESSIONS:%=check-sdc-session-%): check-sdc-session-%:
	$(call sdc_session,$*,flow/check_sdc.tcl,$(CHECK_SDC_OUT)/$(call sdc_level,$*)/check_$(notdir $*),\
	  FLOW_SDC=$(or $(CHECK_SDC_FILE),$(STANDALONE)/$*.sdc))

# every session runs, then the table judges them all; the memory paths table
# follows it in the summary
check-sdc: standalone-sdc
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(STANDALONE_JOBS) $(STANDALONE_SESSIONS:%=check-sdc-session-%) || status=$$?; \
	python3 scripts/sdc_summary.py $(STANDALONE) $(BUILD)/signoff $(STANDALONE_SESSIONS) --checks $(CHECK_SDC_OUT) --out $(CHECK_SDC_OUT)/summary.txt || status=1; \
	python3 scripts/memory_paths.py $(foreach session,$(MEMORY_SESSIONS),$(CHECK_SDC_OUT)/$(call sdc_level,$(session))/check_$(notdir $(session))/memories.tsv) \
	  --levels $(MEMORY_LEVELS) --corners $(MEMORY_CORNERS) --out $(CHECK_SDC_OUT)/summary.txt --append || status=1; \
	exit $$status

# the memory paths table must refuse a missing file, an unparsed line and a missing corner or level
.PHONY: memory-paths-selftest
memory-paths-selftest:
	PYTHONDONTWRITEBYTECODE=1 scripts/memory_paths_selftest.sh $(BUILD)/memory-paths-selftest

# must refuse a file with one port reference removed and one that sources sdc.tcl
check-sdc-selftest: $(STANDALONE)/mastic_hn/func_SS.sdc
	scripts/sdc_selftest.sh $(STANDALONE) $(BUILD)/signoff "$(MAKE) --no-print-directory check-sdc-session-mastic_hn/func_SS"

# Hand-off to chip integration: the block's layout, netlist, parasitics and
# constraints, stand-alone and as sourced, the slice's abstract, timing views,
# layout and constraints, the IR maps and the peak-load activity, with a
# checksum of each file
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(FINAL_mastic_hn)/final.gds $(FINAL_mastic_hn)/final.v $(FINAL_mastic_hn)/final.spef \
  $(FINAL_hn_slice)/final.gds $(FINAL_hn_slice)/final.v $(FINAL_hn_slice)/final.spef \
  $(SLICE_VIEWS)/hn_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hn_slice_$(corner).lib)

# IR maps and tables at 1.25 times the peak, and the activity of both peak-load
# candidates on the final netlists, from make check-ir and make activity
HANDOFF_IR = $(IR)/result.txt $(foreach level,hn_slice mastic_hn flat,$(foreach net,VDD VSS,$(IR)/maps/$(level)_$(net).png)) \
  $(foreach net,VDD VSS,$(IR)/maps/flat_$(net).drop.csv $(IR)/mastic_hn/top_$(net).voltage.csv \
  $(foreach copy,0 1 2 3 4 5 6 7,$(IR)/hn_slice/u_slice$(copy)_$(net).voltage.csv))
HANDOFF_ACTIVITY = $(ACTIVITY)/mbist/mbist.vcd $(ACTIVITY)/storm/storm.vcd $(ACTIVITY)/summary.txt

.PHONY: handoff-build
handoff-build: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(TOP_SDC) $(STANDALONE_SDC)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/mastic_hn/sdc/source $(HANDOFF)/hn_slice/sdc/source
	cp $(FINAL_mastic_hn)/final.gds $(HANDOFF)/mastic_hn/mastic_hn.gds
	cp $(FINAL_mastic_hn)/final.v $(HANDOFF)/mastic_hn/mastic_hn.v
	cp $(FINAL_mastic_hn)/final.spef $(HANDOFF)/mastic_hn/mastic_hn.spef
	cp $(filter $(STANDALONE)/mastic_hn/%,$(STANDALONE_SDC)) $(HANDOFF)/mastic_hn/sdc/
	cp $(TOP_SDC) $(HANDOFF)/mastic_hn/sdc/source/
	cp $(FINAL_hn_slice)/final.gds $(HANDOFF)/hn_slice/hn_slice.gds
	cp $(FINAL_hn_slice)/final.v $(HANDOFF)/hn_slice/hn_slice.v
	cp $(FINAL_hn_slice)/final.spef $(HANDOFF)/hn_slice/hn_slice.spef
	cp $(SLICE_VIEWS)/hn_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/hn_slice_$(corner).lib) $(HANDOFF)/hn_slice/
	cp $(filter $(STANDALONE)/hn_slice/%,$(STANDALONE_SDC)) $(HANDOFF)/hn_slice/sdc/
	cp $(wildcard $(dir $(SDC_hn_slice))*.sdc) $(HANDOFF)/hn_slice/sdc/source/
	@for file in $(HANDOFF_IR) $(HANDOFF_ACTIVITY); do \
	  test -s $$file || { echo "FAIL handoff: $$file is missing; make check-ir and make activity write it"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/ir/hn_slice $(HANDOFF)/activity
	cp $(IR)/maps/*.png $(IR)/maps/flat_*.drop.csv $(IR)/result.txt $(HANDOFF)/ir/
	cp $(IR)/hn_slice/u_slice*_V*.voltage.csv $(HANDOFF)/ir/hn_slice/
	for net in VDD VSS; do cp $(IR)/mastic_hn/top_$$net.voltage.csv $(HANDOFF)/ir/mastic_hn_$$net.voltage.csv; done
	cp $(HANDOFF_ACTIVITY) $(HANDOFF)/activity/
	cd $(HANDOFF) && find . -type f ! -name "MANIFEST*" | sort | xargs sha256sum > MANIFEST.part && mv MANIFEST.part MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
