include = "signoff/mastic_hn.limits.toml"
design = "design.json"
patience = 4

# Release 1.4 at the functional workload, for power alone. Layout, sources and
# views are those of mastic_hn_1_4.toml, and every slice copy counts with the
# power of the slice's own workload run.

# The slice's run must include lvs, which puts the slice's GDS among its
# inputs. A report without it is passed over, and the top's power then passes
# with nothing for the slice copies (15.6 mW in place of 330 mW).
[vars]
slice_run = "build/signoff/hn_slice-workload"

[files]
synth = "build/mastic_hn/synth/synth.v"
def = "build/mastic_hn/final/final.def"
gds = "build/mastic_hn/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mastic_hn/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mastic_hn/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mastic_hn/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/macros/fakeregfile_32x46.lib", typical = "build/macros/fakeregfile_32x46.lib", fast = "build/macros/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "hn_slice"
lef = "build/hn_slice/views/hn_slice.lef"
gds = "build/hn_slice/final/final.gds"
report = "$slice_run/report.json"
lib = { slow = "build/hn_slice/views/hn_slice_SS.lib", typical = "build/hn_slice/views/hn_slice_TT.lib", fast = "build/hn_slice/views/hn_slice_FF.lib" }

# the register-port clock takes the core clock's uncertainty
[[timing.clock]]
name = "reg_clk"
uncertainty_ns = [0.008, 0.040]

# test, status and interrupt pins on the west edge, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# a register-port reset at every clk cycle of a write of OCCUPANCY (EC-4)
[[extra_bench]]
top = "ec4_reg_reset_tb"
files = ["tb/hn_tb_pkg.sv", "tests/ec4_reg_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=hold", "+test=drop"]

# the top's own chains are stitched in layout; functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

[power]
workload = "test=workload"

# reserved bits of the RSP-out flit are zero by the interface
[[allow]]
what = "constant_output"
names = ["rspout_flit[27]", "rspout_flit[28]", "rspout_flit[29]", "rspout_flit[30]", "rspout_flit[31]", "rspout_flit[32]", "rspout_flit[33]", "rspout_flit[34]", "rspout_flit[35]", "rspout_flit[36]", "rspout_flit[37]", "rspout_flit[38]", "rspout_flit[39]"]
reason = "reserved bits 39:27 of the RSP-out flit, driven zero as the interface defines them"

# register bridge handshake, each level through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_ack", "u_bridge.core_busy", "u_bridge.transfer"]
reason = "four-phase request and acknowledge of the register bridge, and the core half's busy level"

# request fields held by the reg_clk half until the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_addr"]
reason = "held stable from before the request rises until the acknowledge returns; the core half loads them on the synchronized request"

# read data held by the core half until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
reason = "held stable while the acknowledge is high; the reg_clk half loads it on the synchronized acknowledge"

# both resets are synchronized in every domain they reach
[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset.u_reg_in_core_sync.first_stage", "u_reset.u_reg_sync.first_stage", "u_reset.u_reg_sync.second_stage"]
reason = "the register-port reset, synchronized into clk and reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_in_reg_sync.first_stage", "u_reset.u_core_sync.first_stage", "u_reset.u_core_sync.second_stage"]
reason = "the core reset, synchronized into clk and reg_clk"

# each domain's synchronized reset into the other domain, as a level
[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.second_stage", "u_reset.u_reg_sync.second_stage"]
reason = "each half of the register bridge takes the other domain's synchronized reset through a plain two-flop synchronizer, so that its assertion and its release are both sampled once"

# behind the synchronizers' asynchronous clear
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_pipe_n"]
reason = "the core reset's asynchronous assertion reaches the first flop of the reset pipeline through the synchronizer's clear; the epoch and the slices' resets take it from the pipeline's second flop, so a metastable first sample settles a cycle before any use"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
to = ["u_bridge.port_state", "u_bridge.reg_ack", "u_bridge.req_q", "u_bridge.transfer"]
reason = "the register-port reset reaches the reg_clk half of the bridge only as that half's reset, through its synchronizer's asynchronous clear and through the scan bypass that test_mode holds off; every flop it reaches is reset by it, it is held for many cycles and released synchronously, so a flop that takes the assertion a cycle later only enters its reset value a cycle later"
