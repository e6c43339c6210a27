# After global routing

# Repair antennas with a 30% margin on the ratio, so that the detailed routes, which run longer than
# the global ones, still pass
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
