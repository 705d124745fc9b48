# Repair settings of the router's own optimizer
# The optimizer weighs area against slack and stops where a step costs more area than it gains; after routing the
# few ps that are left are worth the area, so it works at high effort with a higher area allowance.
set_opt_config -effort high -area_per_period 20
