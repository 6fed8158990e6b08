# static IR drop of both levels at 1.25 times peak-load power, after checks.mk

IR := $(BUILD)/ir
IR_LAYOUT := $(IR)/layout
IR_SCALE := 1.25
IR_SUPPLY := 0.7
IR_CORNER := TT
# macro power by the specification, accessed every cycle, mW
IR_MACRO_MW := fakeram_256x128 4.0 fakeregfile_32x46 1.0
IR_FEEDS := signoff/hn_slice.feeds.toml
IR_LIMITS := --slice-limits signoff/hn_slice.limits.toml --top-limits signoff/mastic_hn.limits.toml
# a source or load covers the crossing of a 0.544 um M7 strap with an M6 pin
IR_FEED_SIZE := 0.544
IR_BUMP_POINTS := 5
IR_COPIES := $(foreach index,0 1 2 3 4 5 6 7,u_slice$(index))
IR_SCOPE := mastic_hn_tb/dut
IR_CYCLES := 400
IR_CELLS := $(IR)/cells/cells.v

# Routed layouts are copied before use, because they can be rebuilt during a
# run. They are never prerequisites here, so that no layout stage is started.
IR_COPY := hn_slice/final/final.odb hn_slice/final/final.spef hn_slice/final/final.v \
  mastic_hn/final/final.odb mastic_hn/final/final.spef mastic_hn/final/final.v mastic_hn/final/final.def \
  hn_slice/views/hn_slice.lef hn_slice/views/hn_slice_$(IR_CORNER).lib

# ir_run LEVEL OUT: the IR script of one level on the copied layout
define ir_run
$(call stage_env,$(1)) FLOW_OUT=$(2) FLOW_SDC=constraints/$(1)/mbist.sdc \
  FLOW_EXTRA_LEF=$(if $(filter mastic_hn,$(1)),$(IR_LAYOUT)/hn_slice/views/hn_slice.lef) \
  FLOW_EXTRA_LIB=$(if $(filter mastic_hn,$(1)),$(IR_LAYOUT)/hn_slice/views/hn_slice_@CORNER@.lib) \
  FLOW_IR_DB=$(IR_LAYOUT)/$(1)/final/final.odb FLOW_IR_SPEF=$(IR_LAYOUT)/$(1)/final/final.spef \
  FLOW_IR_VCD=$(IR)/activity/mbist.vcd FLOW_IR_SCOPE=$(IR_SCOPE) FLOW_IR_CORNER=$(IR_CORNER) \
  FLOW_IR_SCALE=$(IR_SCALE) FLOW_IR_SUPPLY=$(IR_SUPPLY) FLOW_IR_MACRO_MW='$(IR_MACRO_MW)' \
  FLOW_IR_COPIES='$(IR_COPIES)' FLOW_IR_SOURCES=$(2) FLOW_IR_FEEDS=$(IR)/hn_slice/feeds \
  FLOW_IR_FEED_SIZE=$(IR_FEED_SIZE) FLOW_IR_BUMP_POINTS=$(IR_BUMP_POINTS) FLOW_IR_HOOK=$(PNR_IR_HOOK)
endef

.PHONY: check-ir check-ir-selftest
check-ir check-ir-selftest $(IR_CELLS) $(IR)/peak/mbist/window.txt $(IR)/activity/mbist.vcd $(IR)/hn_slice/ir.log: \
  export PYTHONDONTWRITEBYTECODE = 1

$(IR_LAYOUT)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(IR_COPY:%=$(BUILD)/%); do \
	  test -s $$file || { echo "FAIL ir: $$file is missing"; exit 1; }; \
	done
	@cd $(BUILD) && sha256sum $(IR_COPY) > $(abspath $@).new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  for file in $(IR_COPY); do \
	    mkdir -p $(IR_LAYOUT)/$$(dirname $$file) && cp -p $(BUILD)/$$file $(IR_LAYOUT)/$$file; \
	  done; \
	  cd $(IR_LAYOUT) && sha256sum -c --quiet $(abspath $@).new && mv $(abspath $@).new $(abspath $@); fi

$(IR_CELLS): scripts/cell_models.py $(wildcard models/*.v)
	python3 scripts/cell_models.py --kit $(FLOW_PLATFORM)/verilog/stdcell --models models --out $@

# the BIST window of the RTL run
$(IR)/peak/mbist/window.txt: scripts/peak_load.py scripts/run_bench.py $(CHECK_DESIGN) $(wildcard rtl/*.sv tb/*.sv) \
  $(CHECK_MODELS) $(RELEASE_SOURCES)
	$(call need_sim,SIM_RUN)
	@mkdir -p $(IR)/peak
	$(call run_check,python3 scripts/peak_load.py --sim "$(SIM_RUN)" --design $(CHECK_DESIGN) $(CHECK_MODELS:%=--model %) --run +test=mbist \
	    --work $(IR)/peak,$(IR)/peak/result.txt)

# activity of the routed netlists over part of that window
$(IR)/activity/mbist.vcd: $(IR_LAYOUT)/layout.sha256 $(IR)/peak/mbist/window.txt $(IR_CELLS) scripts/ir_activity.py \
  scripts/netlist.py $(wildcard tb/*.sv) $(CHECK_MODELS)
	$(call need_sim,SIM_GATE_RUN)
	@mkdir -p $(@D)
	$(call run_check,python3 scripts/ir_activity.py --sim "$(SIM_GATE_RUN)" --design $(CHECK_DESIGN) \
	    --model $(IR_CELLS) $(CHECK_MODELS:%=--model %) \
	    --slice-netlist $(IR_LAYOUT)/hn_slice/final/final.v --top-netlist $(IR_LAYOUT)/mastic_hn/final/final.v \
	    --window $(IR)/peak/mbist/window.txt --cycles $(IR_CYCLES) --work $(@D),$(@D)/result.txt)

# every slice copy fed at its crossings, then the current of each crossing
$(IR)/hn_slice/ir.log: $(IR)/activity/mbist.vcd $(IR_FEEDS) flow/ir.tcl flow/load.tcl scripts/ir_drop.py \
  constraints/hn_slice/mbist.sdc $(PNR_IR_HOOK)
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/ir_drop.py sources $(IR_FEEDS) --out $(@D) --size $(IR_FEED_SIZE) --supply $(IR_SUPPLY)
	$(call ir_run,hn_slice,$(@D)) $(PNR) -exit flow/ir.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	python3 scripts/ir_drop.py feeds $(IR_FEEDS) --log $@.part --out $(@D)/feeds --size $(IR_FEED_SIZE) \
	    --supply $(IR_SUPPLY)
	mv $@.part $@

# the top, from its bumps to the slices' crossings
$(IR)/mastic_hn/ir.log: $(IR)/hn_slice/ir.log flow/ir.tcl flow/load.tcl constraints/mastic_hn/mbist.sdc $(PNR_IR_HOOK)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call ir_run,mastic_hn,$(@D)) $(PNR) -exit flow/ir.tcl > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

check-ir: $(IR)/mastic_hn/ir.log
	$(call run_check,python3 scripts/ir_drop.py report --feeds $(IR_FEEDS) --slice-log $(IR)/hn_slice/ir.log \
	    --top-log $(IR)/mastic_hn/ir.log $(IR_LIMITS) --scale $(IR_SCALE) --supply $(IR_SUPPLY) --maps $(IR)/maps \
	    --top-def $(IR_LAYOUT)/mastic_hn/final/final.def,\
	    $(IR)/result.txt)

# the check must fail on a starved slice, on ten times the power, and where it cannot run
check-ir-selftest: $(IR)/mastic_hn/ir.log
	IR=$(IR) FEEDS=$(IR_FEEDS) LIMITS='$(IR_LIMITS)' SCALE=$(IR_SCALE) SUPPLY=$(IR_SUPPLY) FEED_SIZE=$(IR_FEED_SIZE) \
	    MACRO_MW='$(IR_MACRO_MW)' PNR='$(PNR)' SLICE_ENV="$(call ir_run,hn_slice,\$$OUT)" \
	    TOP_ENV="$(call ir_run,mastic_hn,\$$OUT)" scripts/ir_selftest.sh
