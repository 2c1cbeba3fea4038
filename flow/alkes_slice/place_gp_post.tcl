# Slice global placement hook

# Give the scan enable a balanced tree, whose root buffer is also the port's input buffer.
# Every mode but switch holds scan_en by case analysis, so buffer_ports and repair skip its
# net, and the 4,200 scan flop loads would stay on one net. Repair buffering of the free net
# made a chain of 30 buffers (1.1 ns at SS), against the 1.1 ns that the switch mode leaves
# the slice.
source $::env(SCAN_SCRIPTS_DIR)/enable_tree.tcl
enable_tree::build scan_en scan_en_tree BUFx6f_ASAP7_75t_L 16 BUFx12f_ASAP7_75t_L 10 100
