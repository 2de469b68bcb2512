# Setup repair on the legal placement, ahead of the clock tree

# Each stage's session starts without the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
