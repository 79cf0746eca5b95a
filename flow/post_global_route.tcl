# After global routing

# Repair antennas with margin
# The SRAM LEF copies carry a gate area on each input pin; a 30% margin
# keeps nets that detailed routing lengthens under the ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
