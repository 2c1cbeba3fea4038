# Top global placement hook

# Stitch the top's scan chains by location.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Give scan_en a balanced tree from its port buffer to every scan flop, clock gate and
# slice pin. The flow's constraints cut the pin, so repair buffered its net for slew
# alone, as a chain that took 4.7 ns at SS across the spine (layout 16), against the
# 1.6 ns that the switch mode leaves column 0 for the trees of both levels. Repair may
# still add repeaters on the tree's long nets.
source $::env(SCAN_SCRIPTS_DIR)/enable_tree.tcl
enable_tree::build scan_en scan_en_tree BUFx6f_ASAP7_75t_L 12 BUFx12f_ASAP7_75t_L 8 80
