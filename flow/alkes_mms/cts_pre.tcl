# Top clock tree pre-hook

# Place the trunk's repeaters. The tree builder then skips the trunk nets of one load,
# builds small trees at the nodes and below the root muxes, and balances the latency of
# every branch, clock gates' included, against the slices' own insertion.
source [file join [file dirname [info script]] clock_trunk.tcl]
