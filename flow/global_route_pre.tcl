# Khulna-IME global route, before repair

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Set the scan inputs aside for hold repair
# Repair after global routing applies the flow's hold margin to every path. The shift paths were repaired to
# their own margin after the tree, and the ECO round repairs them again on the extracted wires, so they are left
# out here. global_route_post.tcl takes the exception off before the constraints are written.
set ::ime::scan_inputs [get_pins -hierarchical */SI]
if {[llength $::ime::scan_inputs] != [llength [ime::instances_of SDFH*]]} {
    error "found [llength $::ime::scan_inputs] scan inputs for [llength [ime::instances_of SDFH*]] scan flip-flops"
}
set_false_path -hold -to $::ime::scan_inputs
