include = ["signoff/hn_slice.limits.toml", "signoff/hn_slice.feeds.toml"]
design = "designs/hn_slice.json"
patience = 2

# Release 1.1: the peak occupancy field, added by ECO on the routed 1.0 slice,
# with the mainline sources.

[files]
synth = "build/r1_1/hn_slice/synth/synth.v"
def = "build/r1_1/hn_slice/final/final.def"
gds = "build/r1_1/hn_slice/final/final.gds"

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
lib = { slow = "build/r1_1/macros/fakeram_256x128.lib", typical = "build/r1_1/macros/fakeram_256x128.lib", fast = "build/r1_1/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/r1_1/macros/fakeregfile_32x46.lib", typical = "build/r1_1/macros/fakeregfile_32x46.lib", fast = "build/r1_1/macros/fakeregfile_32x46.lib" }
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

# IR at the peak load, BIST on every macro, with the specification's macro power
# for an access every cycle; the feed points are in hn_slice.feeds.toml
[power]
workload = "test=mbist"
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 1.0

# The ECO only adds cells. It takes the fill out and puts it back around the
# new cells, and the frozen check leaves fill cells out of its comparison: an
# exception for FILLER_* matched no change, so none is listed.
[frozen]
start = "build/r1_0/hn_slice/final/final.def"
keep = ["placement", "pins", "pin_order", "outline"]

# Targets of the ECO, set before its first run. The logic as drawn in
# flow/6_eco.tcl is 63 cells: six peak flops, the address decode (11), the
# comparator (13), the peak select (6), restart and reset (14), the read
# path into the ring's data flops (12) and a delay cell on the scan hop out
# of the peak flops. Up to 27 buffers are allowed on top for the repair of
# the new nets, which run 300 um from the ring's input pins to the register
# node, so at most 90 cells are added.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 90
