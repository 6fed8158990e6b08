# placement
# Timing-driven placement kept 2,924 buffers (+4.5% of area) that setup did
# not need at the end (runs/recovery_1.rst); placement now leaves the netlist
# alone and the repairs after it buffer what still fails.
set place_options {-keep_resize_below_overflow 0}

# clock tree
# With BUFx12f alone every leaf was that size, though 300 of the 431 leaves
# drive fewer than 24 registers and the slew at the registers stood at 32 ps
# against 75. The tree sizes each buffer by its load from these.
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# every scan link that missed hold hopped between two clock leaves
set scan_after_tree 1
set scan_leaf_band_um 20

# repair after the tree
# hold is repaired once placement is improved
set hold_after_legalizing 1

# repair on routes
# With only the ends under the margin padded, detailed routing and extraction
# took about 8 ps off the hold slack that the flow left, and larger margins
# before routing padded 70 more register ends. Hold is mended on extracted
# wires after routing instead, to 3 ps.
set routed_hold_margin 3
