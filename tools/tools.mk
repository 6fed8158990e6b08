# tool commands for the rest of the build
SYNTH = gatesyn
PNR = laypnr
# layouts repeat exactly only at one thread count; every recorded layout was built at 8
PNR_THREADS = 8
SIM = poppy
EQCHECK = eqcheck

# pending-table depth of the slice; empty keeps the RTL default
PT_DEPTH ?=

SYNTH_PARAMETERS_hn_slice = $(if $(PT_DEPTH),PT_DEPTH=$(PT_DEPTH))
SYNTH_BLACKBOX_mastic_hn = hn_slice

.PHONY: synth-hn_slice synth-mastic_hn eqcheck-hn_slice eqcheck-mastic_hn equiv-hn_slice equiv-mastic_hn tools-versions
.NOTINTERMEDIATE: $(BUILD)/%/synth/files.f $(BUILD)/%/synth/inputs.sha256
FORCE:

synth-hn_slice synth-mastic_hn: synth-%: $(BUILD)/%/synth/synth.v
	@grep -h "^cells\|^slvt\|^flops" $(BUILD)/$*/synth/summary.txt

# a stage is redone when the content of its inputs changes, not their dates. Each stamp
# below is rewritten only when its new content differs, and the outputs depend on it.
update_stamp = if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/%/synth/files.f: FORCE
	@mkdir -p $(@D)
	@tools/sources.sh $* $(SOURCES_DIR) > $@.new
	@$(update_stamp)

$(BUILD)/%/synth/inputs.sha256: $(BUILD)/%/synth/files.f FORCE
	@{ $(SYNTH) --version | head -1; \
	   echo "$(SYNTH_PARAMETERS_$*) $(SYNTH_BLACKBOX_$*)"; \
	   sha256sum $$(cat $<) tools/synth.tcl tools/summary.sh constraints/$*/*.sdc; } > $@.new
	@$(update_stamp)

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth/inputs.sha256
	rm -rf $(@D)/stages $@.part
	flock $(@D)/synth.lock $(SYNTH) tools/synth.tcl top $* files $(@D)/files.f sdc constraints/$*/func.sdc out $(@D) \
	    blackbox '$(SYNTH_BLACKBOX_$*)' parameters '$(SYNTH_PARAMETERS_$*)' > $(@D)/synth.log 2>&1
	tools/summary.sh $(@D)/cells.rpt > $(@D)/summary.txt
	mv $@.part $@

# equivalence of the latest netlist of a level (placed if there is one) with its RTL
eqcheck-hn_slice eqcheck-mastic_hn: eqcheck-%: $(BUILD)/%/synth/synth.v
	tools/eqcheck.sh $* $(BUILD) $(EQ_NETLIST)

# the same under the name that files outside this folder use
equiv-hn_slice equiv-mastic_hn: equiv-%: eqcheck-%

tools-versions:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do printf '%s: ' $$tool; $$tool --version 2>&1 | head -1; done

# simulator command lines for the project's own checks (scripts/checks.mk)
SIM_RUN = $(SIM) sim --threads 4 --seed 1 --top
SIM_GATE_RUN = $(SIM) sim --threads 4 --seed 1 -nospecify --top

# hook of the IR check (flow/ir.tcl): activity of the dump's nets on their pins
PNR_IR_HOOK = tools/ir_activity.tcl

# hook of the slice's finishing stage (flow/5_finish.tcl): the router's wiring check
PNR_WIRING_HOOK = tools/wiring_check.tcl

# hook of each layout stage of a release, after the design is loaded: the
# router's own repair options
PNR_STAGE_HOOK_1.2 = tools/repair_1_2.tcl
PNR_STAGE_HOOK_1.3 = tools/repair_1_3.tcl
PNR_STAGE_HOOK_FILES_1.3 = tools/repair_1_2.tcl tools/repair_1_3.tcl
PNR_STAGE_HOOK_1.4 = $(PNR_STAGE_HOOK_1.3)
PNR_STAGE_HOOK_FILES_1.4 = $(PNR_STAGE_HOOK_FILES_1.3)
PNR_STAGE_HOOK = $(PNR_STAGE_HOOK_$(RELEASE))
PNR_STAGE_HOOK_FILES = $(or $(PNR_STAGE_HOOK_FILES_$(RELEASE)),$(PNR_STAGE_HOOK))

# one bench run on the RTL outside sign-off: make sim-bench TEST=workload [PT_DEPTH=24]
# [SIM_PLUSARGS=+name=value ...].
# Sign-off lets the bench override no parameter, so PT_DEPTH reaches the eight
# slice copies through defparams in a second top written into the build folder.
TEST ?= workload
SIM_BENCH = $(BUILD)/sim-bench/$(TEST)$(if $(PT_DEPTH),-depth$(PT_DEPTH))

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_BENCH)
	@{ tools/sources.sh mastic_hn; ls models/*.v; \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'; } > $(SIM_BENCH)/files.f
	@$(if $(PT_DEPTH),{ echo "module pt_depth_trial;"; \
	   for slice in 0 1 2 3 4 5 6 7; do echo "  defparam mastic_hn_tb.dut.u_slice$$slice.PT_DEPTH = $(PT_DEPTH);"; done; \
	   echo "endmodule"; } > $(SIM_BENCH)/depth.sv,true)
	$(SIM) sim --threads 4 --seed 1 --top mastic_hn_tb $(if $(PT_DEPTH),--top pt_depth_trial $(SIM_BENCH)/depth.sv) \
	    -f $(SIM_BENCH)/files.f +test=$(TEST) $(SIM_PLUSARGS) > $(SIM_BENCH)/sim.log 2>&1 || { tail -20 $(SIM_BENCH)/sim.log; exit 1; }
	@grep -h "^workload:\|^FIGURE\|^BENCH" $(SIM_BENCH)/sim.log
	@grep -q "^BENCH PASS" $(SIM_BENCH)/sim.log && ! grep -q "BENCH FAIL" $(SIM_BENCH)/sim.log
