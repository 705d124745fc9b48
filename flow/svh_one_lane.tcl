# Layout settings of the one-lane derivative svh_one_lane, over those of svh_top

set design svh_one_lane
set lanes 1
set wrapper_instance u_block

# Floorplan
# The bank row's four columns keep the block's pitch of 28.141 um in the east part of the core. The statistics
# memories stand upright in the west part, facing each other across the statistics unit and the solver.
set bank_row_west 66.771
# Each M9 strap pair must lie either well inside a statistics memory or at least 3 um clear of it. One that stood
# 0.7 um east of a memory drew the memory's M8 straps out to it, and their vias clashed with the rails' via stacks
# under the pair (160 cut spacing and short violations on V8). The west memory stands 1 um from the core's edge,
# the width of its keep-out, so that no sliver of row is left beside it.
set statistics_centre 28.72
set statistics_gap 22.0

# Pins frozen at release 1.3, from the derivative's first complete layout
set pin_table flow/svh_one_lane_pins.csv

# Spare cells at the block's density of groups: 48 groups on 31,608 um2 of core give 31 on 20,143 um2
set spare_groups 31

# Timing repair
# The views time a port from the registers' mean clock arrival with the early and late derates on it, which left
# the reset pin 1.1 ps short of its hold budget at FF in shift and capture after a repair to 5 ps in the flow's
# own timing. Shift-mode repair therefore aims at 12 ps.
set shift_hold_margin 12
