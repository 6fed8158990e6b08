# Flat timing of the routed top with every slice copy in place, one layout
# tool session a mode and corner. Included after tools/tools.mk, which gives
# PNR and PNR_THREADS.

FLAT := $(BUILD)/flat
FLAT_OUT ?= $(FLAT)
FLAT_INPUTS ?= $(FLAT)/inputs
FLAT_MODES := func shift mbist
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 1200
FLAT_SDC ?=

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

define flat_env
FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_LEVEL=mastic_hn FLOW_OUT=$(FLAT_OUT)/$(1) \
FLOW_MODE=$(call flat_mode,$(1)) FLOW_CORNER=$(call flat_corner,$(1)) \
FLOW_SDC=$(or $(FLAT_SDC),$(STANDALONE)/mastic_hn/$(1).sdc) \
FLOW_NETLIST=$(FLAT_INPUTS)/mastic_hn/final.v FLOW_SPEF=$(FLAT_INPUTS)/mastic_hn/final.spef \
FLOW_BLOCK=hn_slice FLOW_BLOCK_NETLIST=$(FLAT_INPUTS)/hn_slice/final.v FLOW_BLOCK_SPEF=$(FLAT_INPUTS)/hn_slice/final.spef \
FLOW_EXTRA_LEF= FLOW_EXTRA_LIB= PNR_THREADS=$(PNR_THREADS)
endef

define boundary_env
FLOW_DIR=flow FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_LEVEL=mastic_hn FLOW_OUT=$(FLAT_OUT)/models/$(1) \
FLOW_MODE=$(call flat_mode,$(1)) FLOW_CORNER=$(call flat_corner,$(1)) \
FLOW_SDC=$(or $(FLAT_SDC),$(STANDALONE)/mastic_hn/$(1).sdc) \
FLOW_NETLIST=$(FLAT_INPUTS)/mastic_hn/final.v FLOW_SPEF=$(FLAT_INPUTS)/mastic_hn/final.spef \
FLOW_BLOCK=hn_slice FLOW_EXTRA_LEF=$(EXTRA_LEF_mastic_hn) FLOW_EXTRA_LIB=$(EXTRA_LIB_mastic_hn) PNR_THREADS=$(PNR_THREADS)
endef

.PHONY: flat-timing flat-inputs flat-timing-selftest flat-boundary flat-boundary-selftest $(FLAT_SESSIONS:%=flat-session-%) $(FLAT_SESSIONS:%=boundary-session-%)

# The routed results can be rebuilt at any time, so the sessions read copies.
# In release 1.1's build the top is 1.0's layout, kept whole.
FLAT_KEPT_TOP := $(if $(ECO_BASE),$(ECO_BASE)/mastic_hn/final)
flat-inputs:
	@scripts/flat_inputs.sh $(BUILD) $(FLAT)/inputs $(FLAT_KEPT_TOP)

# must refuse a kept top that differs from the layout it keeps, and a slice
# whose views were made from other parasitics
.PHONY: flat-inputs-selftest
flat-inputs-selftest:
	scripts/flat_inputs_selftest.sh $(FLAT)/inputs_selftest $(BUILD) $(FLAT_KEPT_TOP)

$(FLAT_SESSIONS:%=flat-session-%): flat-session-%:
	@rm -rf $(FLAT_OUT)/$* && mkdir -p $(FLAT_OUT)/$*
	@start=$$(date +%s); status=0; \
	$(call flat_env,$*) timeout $(FLAT_TIMEOUT) $(PNR) -exit flow/flat_timing.tcl > $(FLAT_OUT)/$*/session.log 2>&1 || status=$$?; \
	printf 'exit %s\nseconds %s\n' $$status $$(( $$(date +%s) - start )) > $(FLAT_OUT)/$*/session.status; \
	grep '^check ' $(FLAT_OUT)/$*/session.log | sed 's/^/$*: /' || true; \
	exit $$status

# The port budgets count from the registers of the top's sign-off run, which
# its stand-alone constraints name. Flat, at_mean_arrival of the source
# constraints would pick among the slice flops too.
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(STANDALONE)/mastic_hn/$(session).sdc)

# The top with the slice's timing views, in the same timer and parasitics as
# the flat run. After flat-timing, each pin of every copy is compared with the
# flat run of the same mode and corner.
$(FLAT_SESSIONS:%=boundary-session-%): boundary-session-%:
	@rm -rf $(FLAT_OUT)/models/$* && mkdir -p $(FLAT_OUT)/models/$*
	@start=$$(date +%s); status=0; \
	$(call boundary_env,$*) timeout $(FLAT_TIMEOUT) $(PNR) -exit flow/boundary_models.tcl > $(FLAT_OUT)/models/$*/session.log 2>&1 || status=$$?; \
	printf 'exit %s\nseconds %s\n' $$status $$(( $$(date +%s) - start )) > $(FLAT_OUT)/models/$*/session.status; \
	grep '^check ' $(FLAT_OUT)/models/$*/session.log | sed 's/^/models $*: /' || true; \
	exit $$status

flat-boundary: flat-inputs $(foreach session,$(FLAT_SESSIONS),$(STANDALONE)/mastic_hn/$(session).sdc)
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=boundary-session-%) || status=$$?; \
	python3 scripts/boundary_compare.py $(FLAT_OUT) $(FLAT_SESSIONS) --out $(FLAT_OUT)/boundary.txt || status=1; \
	exit $$status

# every session runs, then the table judges them all; the memory paths table
# of the whole block follows it in the summary
flat-timing: flat-inputs
	@rm -f $(FLAT_OUT)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-session-%) || status=$$?; \
	python3 scripts/flat_summary.py $(FLAT_OUT) $(FLAT_SESSIONS) --out $(FLAT_OUT)/summary.txt || status=1; \
	python3 scripts/memory_paths.py $(FLAT_SESSIONS:%=$(FLAT_OUT)/%/memories.tsv) --levels flat --corners $(FLAT_CORNERS) \
	  --out $(FLAT_OUT)/summary.txt --append || status=1; \
	exit $$status

# must refuse a cut clock period, missing inputs, a session out of time and damaged outputs
flat-timing-selftest: flat-inputs
	scripts/flat_selftest.sh $(FLAT)/selftest "$(MAKE) --no-print-directory flat-session-func_SS"

# must refuse an optimistic view, a pin timed only flat and an unfinished session
flat-boundary-selftest:
	scripts/boundary_selftest.sh $(FLAT)/boundary_selftest
