# Heather-AQM stepping-B ECO constraints

# Read the stepping-B functional mode
# Scan controls stay free as in the flow, so that shift paths keep their
# hold repair.
source $::env(HEATHER_ROOT)/constraints/heather_aqm_b_func.sdc

# Read the crossings
source $::env(HEATHER_ROOT)/constraints/heather_aqm_crossings.sdc
