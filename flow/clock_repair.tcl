# Khulna-IME repair after the clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Read the constraints again with the tree
# Port delays now count from the mean arrival at the registers, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(IME_ROOT)/constraints/ime.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the register clock gates
source [file join $::ime::flow clock_balance.tcl]
ime::balance_clock_gates

# Hang the macro clock gates on the tree
ime::hang_macro_gates $::ime::macro_gates

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
