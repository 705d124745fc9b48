# Layout settings of the 1.6 GHz speed grade svh_top_1600, over those of svh_top
# The speed grade keeps svh_top's outline, pins, pin order and macros; core_clk's period comes from the level's
# copy of the constraints (CORE_PERIOD in its level.mk).

set design svh_top_1600
set lanes 2
set wrapper_instance u_block

# Timing repair
# The views time the reset pin from the registers' mean clock arrival with the early and late derates on it, and a
# shift-mode repair to 5 ps left it 1.0 ps short of its hold budget at FF in shift and capture. Shift-mode repair
# therefore aims at 12 ps, as on svh_one_lane.
set shift_hold_margin 12
