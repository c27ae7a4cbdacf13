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

# Route in detail, and again where the router finds a pin without access point
# The router can stop on DRT-1231 at a pin of a cell that the round left alone. The nets of that cell are then
# routed again from the global routes, at most twice.
proc ime::route_detail {report} {
    for {set round 1} {$round <= 3} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $round == 3} {
            error "eco: detailed route round $round failed: $message"
        }
        global_route -start_incremental
        foreach {line pin} $pins {
            set inst [[ime::block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: no cell for pin $pin"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "eco: detailed route round $round found no access point at $pin, routing its cell's nets again"
        }
        global_route -end_incremental
    }
}

# Reroute the nets whose pins changed or moved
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
set unrouted 0
foreach net [[ime::block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted signal nets without wires go to the detailed router"
ime::route_detail $::env(IME_ECO_OUT).drc.rpt

# Swap SLVT cells with slack to LVT on the routed block
# A Vt twin has the same outline and pins, so a swapped cell keeps its wires. With wires kept across every Vt
# change of the round, the router stopped on DRT-1231 at an unchanged flip-flop, and the full route that the
# retry then needed ended with 191 violations, so only these last swaps keep their wires.
source [file join $::ime::flow eco_vt.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(IME_ECO_OUT)
