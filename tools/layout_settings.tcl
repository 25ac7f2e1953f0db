# REPAIR
# High effort and a higher price on period take repair past the point where
# the default stops, which judges area dearer than the last picoseconds.
set_effort high
set_opt_config -area_per_period 20
