# Antenna repair on the global routes

# Add diodes with a margin
# The detailed route runs longer than its guides, so the ratios keep 30 percent in hand.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
