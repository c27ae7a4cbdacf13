# Khulna-IME ECO 1

namespace eval eco1 {}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IME_ECO1_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(IME_ROOT) flow scan.tcl]
source $::env(IME_ECO1_CLAMP)

# Read sign-off's parasitics of release 1.1
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(IME_ECO1_SPEF_DIR) $corner.spef]
}
set ::clock_tree_built 1
read_sdc $::env(IME_ROOT)/constraints/ime.sdc

# Report the worst paths
proc eco1::report {label} {
    sta::delays_invalid
    puts [format "eco1: %s: setup %.2f ps, hold %.2f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Report the accumulate loop's slack
# The loop runs from the accumulators and the lane sums back to the accumulators.
proc eco1::loop_slack {label} {
    set path [find_timing_paths -from [get_cells -quiet {u_accum/accumulator*}] -to [get_cells -quiet {u_accum/accumulator*}] \
        -path_delay max -group_path_count 1]
    if {[llength $path] != 1} {
        error "eco1: found [llength $path] accumulate loop paths"
    }
    puts [format "eco1: accumulate loop %s: %.2f ps to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
eco1::report "release 1.1"
eco1::loop_slack "release 1.1"

# Note the cells before the change
# Fill cells leave before the change and come back after the route, so they are not counted.
set before {}
foreach inst [[ime::block] getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }
}

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Make the logic change
source [file join $::env(IME_ROOT) eco eco1_logic.tcl]

# Set new cells near what they connect to
# Flip-flops start on their template or on the accumulator's control flip-flops, and logic cells move to the
# mean place of their placed neighbours a few times over. Nets of more than 16 pins pull nothing.
proc eco1::neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

set anchor [eco1::inst {u_accum/sum_valid$_SDFF_PP0_}]
foreach inst $eco1::added {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[regexp {status_(hold|copy)\[(\d+)\]} $name -> kind bit]} {
        set template [eco1::inst [string map [list "\[$bit\]" "\[[expr {$bit - 16}]\]"] $name]]
        $inst setLocation {*}[$template getLocation]
    } else {
        $inst setLocation {*}[$anchor getLocation]
    }
    $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $eco1::added {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [eco1::neighbours $inst] {
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}

# Legalize only the new cells
foreach inst [[ime::block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[ime::block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Stitch the new flip-flops into their gate's chain
# Each group goes in ahead of a flip-flop of the same clock gate, nearest first, so that no group ends a chain.
proc eco1::stitch {group anchor} {
    set si [$anchor findITerm SI]
    set net [$si getNet]
    set driver [eco1::driver $net]
    lassign [expr {$driver ne "" ? [$driver getLocation] : [$anchor getLocation]}] x y
    set left $group
    set order {}
    while {[llength $left]} {
        set best ""
        foreach inst $left {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend order $best
        set left [lsearch -all -inline -not -exact $left $best]
        lassign [$best getLocation] x y
    }
    set se [[$anchor findITerm SE] getNet]
    foreach inst $order {
        [$inst findITerm SE] connect $se
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $si disconnect
    $si connect $net
    puts "eco1: stitched [llength $order] flip-flops ahead of [$anchor getName], from [[lindex $order 0] getName]"
}

# Hang each new flip-flop on the nearest leaf of its gate
# The leaves are the nets below the gate's output that drive flip-flops and no tree buffer. The tree's dummy
# loads drive nothing and are passed over.
proc eco1::leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set buffers 0
        set flops 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    incr buffers
                }
            } elseif {[string match SDFH* $master]} {
                incr flops
            }
        }
        if {!$buffers && $flops} {
            lappend leaves [list $net [eco1::driver $net]]
        }
    }
    return $leaves
}

proc eco1::clock {group gate} {
    set root [[[eco1::inst $gate] findITerm GCLK] getNet]
    set leaves [eco1::leaves $root]
    foreach inst $group {
        lassign [$inst getLocation] x y
        set best ""
        foreach entry $leaves {
            lassign $entry net driver
            lassign [$driver getLocation] dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        [$inst findITerm CLK] connect $best
        puts [format "eco1: %s on leaf %s, %.1f um from its driver" [$inst getName] [$best getName] [ime::microns $best_distance]]
    }
}

set accumulator_group [concat [list $seen] $count]
eco1::stitch $accumulator_group $anchor
eco1::clock $accumulator_group u_accum/u_clock_gate/u_cell
eco1::stitch $hold [eco1::inst {u_cdc/status_hold[42]$_DFFE_PP_}]
eco1::clock $hold u_cdc/u_status_gate/u_cell
eco1::stitch $copy [eco1::inst {u_cdc/status_copy[42]$_SDFFE_PP0P_}]
eco1::clock $copy u_cdc/u_status_copy_gate/u_cell
eco1::report "after the change"
eco1::loop_slack "after the change"
write_db $::env(IME_ECO1_OUT_DIR)/5_1_eco1_change.odb

# Split the repeater nets of paths under the setup margin
# Release 1.1's worst setup path went through a 61-load repeater net, whose wire to one load grew from 3.6 to
# 22.1 ps when the round routed the block again. A repeater net of more than 40 loads on such a path gets a
# copy of its driver, beside it on the same input, for the half of its loads around the path's pin.
set ::ime::setup_margin 8.0
proc eco1::split_repeater {driver pin} {
    set net [[$driver findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set moved [expr {[lsearch -index 0 $first $pin] >= 0 ? $first : [lrange $sorted $half end]}]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
    set name [eco1::name [lindex [split [$driver getName] /] 0] repeater]
    set copy [odb::dbInst_create [ime::block] [$driver getMaster] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create [ime::block] ${name}_y]
    [$copy findITerm Y] connect $output
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend eco1::added $copy
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    puts [format "eco1: split %s, %d loads, %d to a copy of %s at %.1f %.1f um" [$net getName] [llength $loads] \
        [llength $moved] [$driver getName] [ime::microns $x] [ime::microns $y]]
}

set split {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $::ime::setup_margin] {
    foreach point [get_property $path points] {
        set pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$pin eq "NULL" || ![$pin isInputSignal]} {
            continue
        }
        set net [$pin getNet]
        set driver [eco1::driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [dict exists $split [$net getName]]} {
            continue
        }
        if {[llength [$net getITerms]] > 41} {
            dict set split [$net getName] 1
            eco1::split_repeater $driver $pin
        }
    }
}
eco1::report "after splitting [dict size $split] repeater nets"

# Repair slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold, functional paths first
# The margins are release 1.1's round: 8 ps of setup, 15 ps of functional hold and the shift paths' own.
repair_timing -setup -setup_margin $::ime::setup_margin -repair_tns 100
set shift_pins [get_pins -hierarchical */SI]
if {[llength $shift_pins] != [llength [ime::instances_of SDFH*]]} {
    error "found [llength $shift_pins] scan inputs for [llength [ime::instances_of SDFH*]] scan flip-flops"
}
set_false_path -hold -to $shift_pins
repair_timing -hold -hold_margin 15
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -hold_margin $::ime::shift_eco_hold_margin
eco1::report "after repair"
eco1::loop_slack "after repair"

# Legalize what changed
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
write_db $::env(IME_ECO1_OUT_DIR)/5_2_eco1_repair.odb

# Count the change
set counts {added 0 removed 0 resized 0 moved 0}
set changed_insts {}
foreach inst [[ime::block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr counts added
        lappend changed_insts $inst
    } elseif {[lindex [dict get $before $name] 0] ne [$inst getMaster]} {
        dict incr counts resized
        lappend changed_insts $inst
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        dict incr counts moved
        lappend changed_insts $inst
    }
}
foreach name [dict keys $before] {
    if {[[ime::block] findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
puts "eco1: cells [join [lmap {what number} $counts {format "%s %d" $what $number}] ", "]"

# Route the changed nets
# Each net on a new, resized or moved cell loses its wires, and the global router routes it again.
set rerouted {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [dict values $rerouted] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: routing [dict size $rerouted] nets again"
global_route -end_incremental

# Route in detail
# The router keeps the wires of unchanged nets. Where it stops on a pin without an access point (DRT-1231,
# seen in release 1.1's round on a net that the round had not touched), every signal net loses its wires and
# the block is routed in detail from the global routes.
if {[catch {detailed_route -output_drc $::env(IME_ECO1_OUT_DIR)/5_route.drc.rpt} message]} {
    puts "eco1: the incremental detailed route stopped: $message"
    set destroyed 0
    foreach net [[ime::block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco1: routing all $destroyed signal nets again in detail"
    detailed_route -output_drc $::env(IME_ECO1_OUT_DIR)/5_route.drc.rpt
}

# Fill, connect the supplies and keep the routed database
# OpenRCX orders every net's wires in place when it extracts. That drops the router's patch rectangles and
# joins stubs into paths, which a trial's sign-off failed in routing (14,392 M2 minimum-area misses), DRC and
# LVS. So the database is written here, and the session's extraction only times it.
filler_placement $::env(FILL_CELLS)
global_connect
set routed $::env(IME_ECO1_OUT_DIR)/5_3_eco1_route.odb
write_db $routed

# Time the routed block with a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(IME_ECO1_OUT_DIR)/eco1.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(IME_ECO1_OUT_DIR)/eco1.spef
}
eco1::report "after the route"
eco1::loop_slack "after the route"

# Mend setup on the routed block by Vt alone
# Logic cells on paths under the setup margin take their SLVT twins, which have their outline and pins, so the
# swap keeps every wire. Flip-flops and clock gates keep their Vt, since their clock-to-output sets hold. A miss
# that is left, or any hold miss, would need new buffers and another route, so it stops the stage.
set eco1::swaps {}
proc eco1::speed_up {margin} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(.*_ASAP7_75t_)[LR]$} $master -> stem] && ![regexp {^(ICG|SDFH)} $master] \
                && [[ord::get_db] findMaster ${stem}SL] ne "NULL"} {
                replace_cell $cell ${stem}SL
                lappend eco1::swaps [[sta::sta_to_db_inst $cell] getName] ${stem}SL
                incr swapped
            }
        }
    }
    return $swapped
}

for {set pass 0} {$pass < 4 && [sta::worst_slack -max] < $::ime::setup_margin} {incr pass} {
    puts "eco1: swapped [eco1::speed_up $::ime::setup_margin] cells to SLVT on paths under the setup margin"
    eco1::report "after the swap"
}
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    error "eco1: the routed block misses timing in this session"
}

# Write the routed database with the swaps
# The swaps go to the copy kept before the extraction, cell by cell, and change no wire.
set final [odb::dbDatabase_create]
odb::read_db $final $routed
set final_block [[$final getChip] getBlock]
foreach {name master} $eco1::swaps {
    set inst [$final_block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$final findMaster $master]]} {
        error "eco1: could not swap $name to $master in the routed database"
    }
}
puts "eco1: wrote the routed database with [expr {[llength $eco1::swaps] / 2}] swaps"
odb::write_db $final $::env(IME_ECO1_OUT_DIR)/5_route.odb
