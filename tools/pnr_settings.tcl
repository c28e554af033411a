# Setup repair stopped early in run Q, judging the target out of reach
# (RSZ-9960, RSZ-9933), with 694 ends missing and room for 63% more cell area.
# It is told that area is cheap here and to close every end within reach.
# Until run Z these were given as the make variables PNR_CLOSE_REACHABLE and
# PNR_AREA_PER_PERIOD, which the stock flow does not pass on: report_opt_config
# on run Z's placement showed -close_reachable 0 and -area_per_period unset.
# set_opt_config keeps them in the database from the floorplan on.
set_opt_config -close_reachable 1 -area_per_period 10
report_opt_config
