# Khulna-IME repair after the clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $::ime::flow scan.tcl]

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

# Stitch the chains again by clock leaf
ime::restitch_scan_chains
estimate_parasitics -placement

# Repair setup, then hold by class at both corners
# Functional paths get the flow's hold margin first, with the scan inputs set aside, and the shift paths get
# their own margin after. Both margins are set in setup.tcl with their reasons. The RVT hold buffers (HB1 to
# HB4), which the platform's dont-use list bars with every *xp* cell, are freed for hold repair only, because
# one of them gives the delay of two or three BUFx2 and release 1.0 took 7,692 hold buffers.
repair_timing_helper -setup
set scan_inputs [get_pins -hierarchical */SI]
if {[llength $scan_inputs] != [llength [ime::instances_of SDFH*]]} {
    error "found [llength $scan_inputs] scan inputs for [llength [ime::instances_of SDFH*]] scan flip-flops"
}
set_false_path -hold -to $scan_inputs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::ime::shift_hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
