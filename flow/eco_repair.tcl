# Khulna-IME ECO repair

# Escape the brackets of a name for get_pins and get_nets
proc ime::escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Move far registers off the clock trunks
# The tree builder hung one ungated register (u_cdc/copy_req) on a trunk net whose driver stands 87 um away,
# and sign-off read 72 ps of clock slew at its pin at TT against 60. Each register on a net that also drives
# tree buffers, and more than ime::trunk_reach um from that net's driver, moves to the nearest leaf net of
# registers below the same root (the clock port or a clock gate's output), and both nets are routed again.
set ::ime::trunk_reach 40.0

# Walk a clock net up to its root, the net that the port or a clock gate drives
proc ime::clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# List the leaf nets of registers below a root, each with its driver
proc ime::leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers 0
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match SDF* [[$inst getMaster] getName]]} {
                incr registers
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                incr buffers
            }
        }
        if {!$buffers && $registers && $net ne $root} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves [list $net [$iterm getInst]]
                }
            }
        }
    }
    return $leaves
}

set moved 0
set reach [ime::dbu $::ime::trunk_reach]
foreach inst [[ime::block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver ""
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set trunk 1
        }
    }
    if {!$trunk || $driver eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
        continue
    }

    # Take the nearest leaf of the same root
    set best ""
    foreach entry [ime::leaf_nets [ime::clock_root $net]] {
        lassign $entry leaf leaf_driver
        lassign [$leaf_driver getLocation] lx ly
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf net below the root of [$net getName] for [$inst getName]"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    foreach changed [list $net $best] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    puts [format "eco: moved %s from trunk %s, %.1f um away, to leaf %s, %.1f um away" [$inst getName] \
        [$net getName] [ime::microns [expr {abs($x - $dx) + abs($y - $dy)}]] [$best getName] [ime::microns $best_distance]]
    incr moved
}
puts "eco: moved $moved registers off the clock trunks"

# Find the nets whose loads miss the slew limit
# repair_design times with estimated wires, and on the routed block they read no slew miss where sign-off's
# extraction reads about a hundred, all on nets of 90 loads or more. So the misses come from this session's
# SPEF timing.
proc ime::slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -of_objects [get_pins [ime::escape $pin_name]]]
            dict set nets [get_full_name $net] $net
        }
    }
    return [dict values $nets]
}

# Split a net into two halves behind buffers
# The loads are divided at the median of their wider spread, and each half gets a buffer at its centre.
proc ime::split_net {sta_net index} {
    set name [[sta::sta_to_db_net $sta_net] getName]
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input && is_hierarchical == 0"] {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        lappend loads [list $pin $x $y]
    }
    if {[llength $loads] < 2} {
        puts "eco: left $name with [llength $loads] load to repair_design"
        return
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set dbu [[ime::block] getDefUnits]
    set part 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
        set pins [lmap load $group {lindex $load 0}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $sta_net -load_pins $pins \
            -location [list $x $y] \
            -buffer_name eco_slew_${index}_$part -net_name eco_slew_${index}_$part
        incr part
    }
    puts [format "eco: split %s, %d loads, in two halves" $name [llength $loads]]
}

# Split every net with a slew miss
set index 0
foreach net [ime::slew_nets] {
    ime::split_net $net $index
    incr index
}
puts "eco: split $index nets for slew"

# Repair slew, capacitance and fanout
# The slew margin keeps the repaired nets clear of the limit once the new wires are extracted.
repair_design -slew_margin 10 -cap_margin 10

# Set the setup margin
# The margins cover the gap between this session's timing and sign-off's after the reroute. Moving a register
# off a clock trunk reroutes the trunk, which this session still times with its old wires, and in the
# release's first try a macro input that this session held at 8 ps or more came out 0.14 ps short. So functional
# hold keeps the flow's 15 ps, and the shift paths get the margin that setup.tcl gives with its reason.
set ::ime::setup_margin 8.0

# Repair setup
repair_timing -setup -setup_margin $::ime::setup_margin -repair_tns 100

# Repair hold, functional paths first
set shift_pins [get_pins -hierarchical */SI]
if {[llength $shift_pins] != [llength [ime::instances_of SDFH*]]} {
    error "found [llength $shift_pins] scan inputs for [llength [ime::instances_of SDFH*]] scan flip-flops"
}
set_false_path -hold -to $shift_pins
repair_timing -hold -hold_margin 15
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -hold_margin $::ime::shift_eco_hold_margin
report_worst_slack -max
report_worst_slack -min
