# placement
# The tree clocks the top's registers as late as the slices' own flops, about
# 190 ps after a slice's clock pin (the views' clock tree path at SS is 190 to
# 227 ps). With ideal clocks placement saw that much more time on every path
# from a top register into a slice, so it times the top's registers at that
# latency.
set placement_register_latency 190
# The scan flops have only an inverted output, and each epoch bit reaches the
# eight slices through one inverter. Placed 328 um east of its register, it
# sent the west leg's epoch pins 188 ps past the period after the tree. The
# inverters are placed beside their registers.
set inverters_beside_registers {u_reset.epoch*}
