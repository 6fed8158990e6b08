include = ["signoff/hn_slice.limits.toml", "signoff/hn_slice.feeds.toml"]
design = "designs/hn_slice.json"
patience = 2

# Release 1.4 at the functional workload, for power alone. Layout, sources and
# macros are those of hn_slice_1_4.toml, whose run judges the goals.

[files]
synth = "build/hn_slice/synth/synth.v"
def = "build/hn_slice/final/final.def"
gds = "build/hn_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hn_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hn_slice/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/macros/fakeregfile_32x46.lib", typical = "build/macros/fakeregfile_32x46.lib", fast = "build/macros/fakeregfile_32x46.lib" }
model = ["models/fakeregfile_32x46.v"]

# budgets of the slice's own ports, from the top's boundary paths
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan chains are stitched in layout; functional comparison holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# The memories keep the peak load's power for an access every cycle, whatever
# the workload, so releases are compared on power_mw less their 34 mW.
[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 1.0
