# Top clock tree hook

# Read the constraints again now that the tree is built, so that port delays count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Free the delay cells for hold repair. The platform bars them with every other *xp* cell.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
