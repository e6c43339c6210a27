# Setup repair on the legal placement

# Repair setup under ideal clocks, so that the high-fanout scan enable and resets get real trees
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_wns
report_tns
