# setup repair under ideal clocks
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
