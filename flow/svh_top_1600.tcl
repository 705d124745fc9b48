# Layout settings of the 1.6 GHz speed grade svh_top_1600, over those of svh_top
# The speed grade keeps svh_top's outline, pins, pin order and macros; core_clk's period comes from the level's
# copy of the constraints (CORE_PERIOD in its level.mk).

set design svh_top_1600
set lanes 2
set wrapper_instance u_block
