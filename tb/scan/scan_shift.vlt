// Scan shift bench settings

`verilator_config

// Build the slice once for its eight instances in the top.
no_inline -module "alkes_slice"
