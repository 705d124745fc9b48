# Layout settings of the one-lane derivative svh_one_lane, over those of svh_top

set design svh_one_lane
set lanes 1
