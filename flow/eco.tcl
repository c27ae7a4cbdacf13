# Khulna-IME ECO round

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IME_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(IME_ROOT) flow setup.tcl]

# Read sign-off's parasitics
# The flow's own estimate of a routed database differs from sign-off's extraction by more than an ECO's
# margin, so the round times with sign-off's SPEF of each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(IME_ECO_SPEF_DIR) $corner.spef]
}
set ::clock_tree_built 1
read_sdc $::env(IME_ROOT)/constraints/ime.sdc
report_worst_slack -max
report_worst_slack -min

# Note the nets and cells before the edits
set before {}
foreach inst [[ime::block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Apply the edits, then legalize only what they changed
# Unchanged cells are locked around detailed placement, so that only new and resized cells move.
source $::env(IME_ECO_EDITS)
foreach inst [[ime::block] getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [$inst getMaster]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[ime::block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Close the global routing window
# The nets whose pins changed or moved lose their wires first, so that the global router routes them again.
foreach inst [[ime::block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental

# Route every signal net in detail from the global routes
# An incremental detailed route stopped on DRT-1231 at u_accum/accumulator[1][5]/SI, a pin that the round left
# alone. The old wire of its net ends on the pin's M2 stub 2 nm across the edge of a routing window that holds
# none of the pin's access points. A retry that routed the cell's nets again stood at 10,203 violations at 80%
# of its first pass. A full route from the round's global routes starts from the router's own access points.
set destroyed 0
foreach net [[ime::block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: routing all $destroyed signal nets again in detail"
detailed_route -output_drc $::env(IME_ECO_OUT).drc.rpt

# Swap SLVT cells with slack to LVT on the routed block
# A Vt twin has the same outline and pins, so a swapped cell keeps its wires and needs no route.
source [file join $::ime::flow eco_vt.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(IME_ECO_OUT)
