CHECKS := $(BUILD)/checks
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_MACROS := fakeram_256x128 fakeregfile_32x46
CHECK_MODELS := models/ICGx1_ASAP7_75t_R.v models/fakeram_256x128.v models/fakeregfile_32x46.v
CELL_MODELS := $(CHECKS)/cells/cells.v
# the release's own design files, where it builds from a copy of the sources
CHECK_DESIGN := $(if $(SOURCES_DIR),$(SOURCES_DIR)/design.json,design.json)

# latest netlist of each level, final first
latest_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/pnr/2_place.v) $(BUILD)/$(1)/synth/synth.v)
CHECK_NETLIST_hn_slice ?= $(call latest_netlist,hn_slice)
CHECK_NETLIST_mastic_hn ?= $(call latest_netlist,mastic_hn)

# SIM_RUN and SIM_GATE_RUN run the simulator on RTL and on netlists. They come
# from tools/tools.mk and end in the option that names the top module.
need_sim = @test -n "$(strip $($(1)))" || { echo "FAIL: $(1) is not set, tools/tools.mk gives it"; exit 1; }

# the log is kept and shown, and the exit code survives without pipefail
run_check = if $(1) >$(2) 2>&1; then cat $(2); else cat $(2); exit 1; fi

SCAN_ARGS = $(CELL_MODELS:%=--models %) $(CHECK_MODELS:%=--models %) --bench tests/scan/scan_shift_tb.sv --sim "$(SIM_GATE_RUN)"
SCAN_ARGS_hn_slice = --top hn_slice
SCAN_ARGS_mastic_hn = --top mastic_hn --top-level --block $(CHECK_NETLIST_hn_slice)
SLVT_ARGS_hn_slice = --top hn_slice
SLVT_ARGS_mastic_hn = --top mastic_hn --block $(CHECK_NETLIST_hn_slice)
BIST_ARGS = $(CELL_MODELS:%=--model %) $(CHECK_MODELS:%=--model %) --sim "$(SIM_GATE_RUN)" --design $(CHECK_DESIGN)
FOURSTATE_ARGS = --sim "$(SIM_RUN)" --design $(CHECK_DESIGN) --top fourstate_tb $(CHECK_MODELS:%=--file %) --file tests/fourstate/fourstate_tb.sv \
    --pass-line "FOURSTATE PASS"
RESET_CROSSING_ARGS = --sim "$(SIM_RUN)" --design $(CHECK_DESIGN) --top reset_crossing_tb --file tests/reset_crossing_tb.sv \
    --pass-line "RESET CROSSING PASS"
GRANT_BYPASS_ARGS = --sim "$(SIM_RUN)" --design $(CHECK_DESIGN) --top grant_bypass_tb --file tests/grant_bypass_tb.sv \
    --pass-line "GRANT BYPASS PASS"

.PHONY: checks check-fourstate check-peak-load check-selftest check-bist-netlist check-bist-netlist-selftest check-reset-crossing \
  check-grant-bypass
.PHONY: check-scan-hn_slice check-scan-mastic_hn check-slvt-hn_slice check-slvt-mastic_hn

CHECK_TARGETS := check-scan-hn_slice check-scan-mastic_hn check-slvt-hn_slice check-slvt-mastic_hn check-fourstate check-peak-load \
  check-bist-netlist check-reset-crossing check-grant-bypass
checks: $(CHECK_TARGETS)

# no bytecode beside the scripts in the checkout
$(CHECK_TARGETS) check-selftest $(CELL_MODELS): export PYTHONDONTWRITEBYTECODE = 1

$(CELL_MODELS): scripts/cell_models.py $(wildcard models/*.v)
	python3 scripts/cell_models.py --kit $(FLOW_PLATFORM)/verilog/stdcell --models models --out $@

# scan shift through every chain
check-scan-hn_slice check-scan-mastic_hn: check-scan-%: $(CELL_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	@mkdir -p $(CHECKS)/scan-$*
	$(call run_check,python3 scripts/scan_chains.py $(CHECK_NETLIST_$*) $(SCAN_ARGS_$*) $(SCAN_ARGS) \
	    --work $(CHECKS)/scan-$*,$(CHECKS)/scan-$*/result.txt)

# the release's own cell and SLVT limits, where it has them
CELL_LIMITS_1.3 := flow/cell_limits_1_3.toml
CELL_LIMITS_1.4 := $(CELL_LIMITS_1.3)
CELL_LIMITS := $(CELL_LIMITS_$(RELEASE))

# SLVT share of cells. The release's own limit holds for the routed layouts;
# on a placement, whose setup repair swaps thresholds that later stages take
# back, only the sign-off limit is checked.
slvt_limits = $(if $(filter %/final/final.v,$(CHECK_NETLIST_$(1))),$(CELL_LIMITS:%=--limits %))
check-slvt-hn_slice check-slvt-mastic_hn: check-slvt-%: $(CELL_LIMITS)
	@mkdir -p $(CHECKS)/slvt-$*
	$(call run_check,python3 scripts/vt_share.py $(CHECK_NETLIST_$*) $(SLVT_ARGS_$*) $(CHECK_MACROS:%=--macro %) \
	    $(call slvt_limits,$*),$(CHECKS)/slvt-$*/result.txt)

# no unknown control output after reset
check-fourstate:
	$(call need_sim,SIM_RUN)
	@mkdir -p $(CHECKS)/fourstate
	$(call run_check,python3 scripts/run_bench.py $(FOURSTATE_ARGS) --work $(CHECKS)/fourstate,$(CHECKS)/fourstate/result.txt)

# each reset at every phase of the other clock and of its own, the flops that see it
# change in that cycle taking their old or new value one by one, then an access
check-reset-crossing:
	$(call need_sim,SIM_RUN)
	@mkdir -p $(CHECKS)/reset-crossing
	$(call run_check,python3 scripts/run_bench.py $(RESET_CROSSING_ARGS) --work $(CHECKS)/reset-crossing,$(CHECKS)/reset-crossing/result.txt)

# the grant picker against a bypass request at every credit that it could use
check-grant-bypass:
	$(call need_sim,SIM_RUN)
	@mkdir -p $(CHECKS)/grant-bypass
	$(call run_check,python3 scripts/run_bench.py $(GRANT_BYPASS_ARGS) --work $(CHECKS)/grant-bypass,$(CHECKS)/grant-bypass/result.txt)

# macro power of the two candidate workloads
check-peak-load:
	$(call need_sim,SIM_RUN)
	@mkdir -p $(CHECKS)/peak
	$(call run_check,python3 scripts/peak_load.py --sim "$(SIM_RUN)" --design $(CHECK_DESIGN) $(CHECK_MODELS:%=--model %) \
	    --run +test=storm --run +test=mbist --work $(CHECKS)/peak,$(CHECKS)/peak/result.txt)

# memory BIST and grant latency on the top's netlist with every slice copy's netlist
check-bist-netlist: $(CELL_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	@mkdir -p $(CHECKS)/bist-netlist
	$(call run_check,python3 scripts/bist_netlist.py $(BIST_ARGS) --top-netlist $(CHECK_NETLIST_mastic_hn) \
	    --block $(CHECK_NETLIST_hn_slice) --work $(CHECKS)/bist-netlist,$(CHECKS)/bist-netlist/result.txt)

# the BIST check must fail on a broken memory pin in one slice copy
check-bist-netlist-selftest: $(CELL_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	CHECKS=$(CHECKS)/bist-selftest SLICE_NETLIST=$(CHECK_NETLIST_hn_slice) TOP_NETLIST=$(CHECK_NETLIST_mastic_hn) \
	    BIST_ARGS='$(BIST_ARGS)' scripts/bist_selftest.sh

# Activity of the routed top and slices over each peak-load candidate's window,
# for hand-off. The storm's window is its busiest SNP cycles, since the window
# of its macro peak opens in the read phase before SNP is saturated. Each snoop
# has one answer, so the two RSP-in lanes carry one flit a cycle between them.
ACTIVITY := $(CHECKS)/activity
ACTIVITY_WINDOWS ?= mbist=$(CHECKS)/peak/mbist/window.txt storm=lane:snp
.PHONY: activity activity-selftest
activity activity-selftest check-bist-netlist-selftest: export PYTHONDONTWRITEBYTECODE = 1

activity: check-peak-load $(CELL_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	@mkdir -p $(ACTIVITY)
	$(call run_check,python3 scripts/activity.py $(BIST_ARGS) --slice-netlist $(CHECK_NETLIST_hn_slice) \
	    --top-netlist $(CHECK_NETLIST_mastic_hn) $(ACTIVITY_WINDOWS:%=--window %) --work $(ACTIVITY),$(ACTIVITY)/result.txt)

# activity must fail on a run that leaves the lanes idle, and where it cannot run
activity-selftest: $(CELL_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	WORK=$(ACTIVITY)-selftest SLICE_NETLIST=$(CHECK_NETLIST_hn_slice) TOP_NETLIST=$(CHECK_NETLIST_mastic_hn) \
	    ACTIVITY_ARGS='$(BIST_ARGS)' scripts/activity_selftest.sh

# every check above must fail on its bad input
check-selftest: $(CELL_MODELS)
	$(call need_sim,SIM_RUN)
	$(call need_sim,SIM_GATE_RUN)
	CHECKS=$(CHECKS)/selftest SLICE_NETLIST=$(CHECK_NETLIST_hn_slice) TOP_NETLIST=$(CHECK_NETLIST_mastic_hn) SIM_RUN="$(SIM_RUN)" \
	    SCAN_ARGS='$(SCAN_ARGS)' FOURSTATE_ARGS='$(FOURSTATE_ARGS)' MACRO_MODELS='$(CHECK_MODELS)' \
	    RESET_CROSSING_ARGS='$(RESET_CROSSING_ARGS)' GRANT_BYPASS_ARGS='$(GRANT_BYPASS_ARGS)' scripts/checks_selftest.sh
