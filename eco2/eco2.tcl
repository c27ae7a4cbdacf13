# Khulna-IME ECO 2

namespace eval eco2 {}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IME_ECO2_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(IME_ROOT) flow scan.tcl]

# Read sign-off's parasitics of release 1.2
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(IME_ECO2_SPEF_DIR) $corner.spef]
}
set ::clock_tree_built 1
read_sdc $::env(IME_ROOT)/constraints/ime.sdc

# Report the worst paths and the ready flip-flop's input
proc eco2::report {label} {
    sta::delays_invalid
    puts [format "eco2: %s: setup %.2f ps, hold %.2f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Read each path before the next search, which frees the paths of the one before
proc eco2::pin_slack {pin label} {
    set result {}
    set text {}
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            error "eco2: no timed $check path to $pin"
        }
        set slack [get_property $path slack]
        lappend result $slack
        lappend text [format "%s %.2f ps from %s" $check $slack [get_full_name [get_property $path startpoint]]]
    }
    puts "eco2: $label: $pin [join $text {, }]"
    return $result
}

# Look up an instance that must exist
# The database keeps the brackets of a flattened name escaped.
proc eco2::inst {name} {
    set inst [[ime::block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        error "eco2: $name is a [[$inst getMaster] getName], not a scan flip-flop"
    }
    return $inst
}

set ready [eco2::inst {u_re_in/re_ready$_SDFF_PP0_}]
set valid [eco2::inst {u_cdc/cmd_valid$_SDFF_PP0_}]
set release [eco2::inst {u_cdc/cmd_release$_SDFFE_PP0P_}]
set state [eco2::inst {u_ce_buf/state\[1\]$_SDFF_PP0_}]

# Trace a gate input back through buffers and inverters to a flip-flop's QN
# The result is the flip-flop and whether the input carries its true value.
proc eco2::source_of {net} {
    set inverted 1
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $driver [expr {!$inverted}]]
        } elseif {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Find the release term of the buffer control
# Synthesis gives the releasing flip-flop's next state a NAND3 of the true values of cmd_valid, cmd_release and
# state[1], found here among the loads of cmd_release.
set release_term ""
foreach qn_load [[[$release findITerm QN] getNet] getITerms] {
    set inverter [$qn_load getInst]
    if {![$qn_load isInputSignal] || ![string match INV* [[$inverter getMaster] getName]]} {
        continue
    }
    foreach load [[[$inverter findITerm Y] getNet] getITerms] {
        set nand [$load getInst]
        if {![$load isInputSignal] || ![string match NAND3* [[$nand getMaster] getName]]} {
            continue
        }
        set sources {}
        foreach pin {A B C} {
            lappend sources [eco2::source_of [[$nand findITerm $pin] getNet]]
        }
        set wanted [list [list $valid 1] [list $state 1] [list $release 1]]
        if {[lsort $sources] eq [lsort $wanted]} {
            set release_term [[$nand findITerm Y] getNet]
        }
    }
}
if {$release_term eq ""} {
    error "eco2: no NAND3 of cmd_valid, cmd_release and state\[1\] among the loads of cmd_release"
}
set ready_d {u_re_in/re_ready$_SDFF_PP0_/D}
eco2::report "release 1.2"
lassign [eco2::pin_slack $ready_d "release 1.2"] setup_before hold_before

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Make the logic change
# The patch adds !release_request to the ready flip-flop's next state. Where the old next state is 1, the buffer
# is READY with neither ending nor releasing set, so release_request is cmd_valid && cmd_release, and the NAND3
# above is its complement. The new next state is the AND2 of the old one and that term. The gate goes on the
# ready flip-flop's place and is legalized beside it, so that only the release term's net grows, along the
# buffer control's row to the west port.
set d_iterm [$ready findITerm D]
set old_d [$d_iterm getNet]
set gate [odb::dbInst_create [ime::block] [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] u_re_in/eco2_release_hold]
if {$gate eq "NULL"} {
    error "eco2: could not create the gate"
}
[$gate findITerm A] connect $old_d
[$gate findITerm B] connect $release_term
set new_d [odb::dbNet_create [ime::block] u_re_in/eco2_release_hold_y]
[$gate findITerm Y] connect $new_d
$d_iterm disconnect
$d_iterm connect $new_d
puts "eco2: [$gate getName] drives the D of [$ready getName] from [$old_d getName] and [$release_term getName]"

$gate setLocation {*}[$ready getLocation]
$gate setPlacementStatus PLACED
foreach inst [[ime::block] getInsts] {
    if {$inst ne $gate} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [[ime::block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
lassign [$gate getLocation] x y
puts [format "eco2: %s at %.2f %.2f um" [$gate getName] [ime::microns $x] [ime::microns $y]]

# Time the change
# The new net has no parasitics until the route, and the others keep sign-off's. The input keeps the ECO round's
# margins of 8 ps of setup and 15 ps of hold, or its slack of release 1.2 where that is less. A Vt with more
# speed is taken for setup, and the stage stops on a miss, since a repair would touch paths that the patch does
# not.
set setup_margin [expr {min(8.0, $setup_before)}]
set hold_margin [expr {min(15.0, $hold_before)}]
eco2::report "after the change"
lassign [eco2::pin_slack $ready_d "after the change"] setup_slack hold_slack
if {$setup_slack < $setup_margin} {
    $gate swapMaster [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL]
    lassign [eco2::pin_slack $ready_d "with an SLVT gate"] setup_slack hold_slack
}
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin} {
    error [format "eco2: the ready flip-flop's input misses %.2f ps of setup or %.2f ps of hold" $setup_margin $hold_margin]
}
write_db $::env(IME_ECO2_OUT_DIR)/5_1_eco2_change.odb

# Route the gate's nets
# They lose their wires and are routed again, globally in the incremental window and then in detail. Where the
# detailed router stops on a pin without an access point (DRT-1231), every signal net loses its wires and the
# block is routed in detail from the global routes.
set rerouted {}
foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend rerouted $net
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco2: routing [llength $rerouted] nets again: [join [lmap net $rerouted {$net getName}] {, }]"
global_route -end_incremental

# End the detailed route after its third pass
# Release 1.2's wires hold 62 places where a clock net is closer to a supply strap or a neighbour than its
# non-default rule asks, which sign-off's rules (the LEF's spacing) accept. From its fourth pass the router rewires
# clock root, trunk and unit nets to clear them, which moved release 1.2's worst paths by up to 0.004 ps in two
# runs. Any violation left that is not such a spacing stops the stage below.
set drc_report $::env(IME_ECO2_OUT_DIR)/5_route.drc.rpt
if {[catch {detailed_route -droute_end_iter 2 -output_drc $drc_report} message]} {
    puts "eco2: the incremental detailed route stopped: $message"
    foreach net [[ime::block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco2: routing every signal net again in detail"
    detailed_route -output_drc $drc_report
}

# Check the violations that the route leaves
set stream [open $drc_report]
set left 0
set kind ""
while {[gets $stream line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> kind]} {
        continue
    }
    if {![regexp {srcs: (.*)$} $line -> sources]} {
        continue
    }
    incr left
    set clock_rule 0
    foreach source [split [string trim $sources] " "] {
        set net [[ime::block] findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            set clock_rule 1
        }
    }
    if {$kind ne "Metal Spacing" || !$clock_rule} {
        close $stream
        error "eco2: the route leaves a violation other than a clock net's rule spacing: $kind, $sources"
    }
}
close $stream
puts "eco2: $left violations left, each the spacing of a clock net's non-default rule"

# Fill, connect the supplies and keep the routed database
# OpenRCX orders every net's wires in place when it extracts, which drops the router's patch rectangles, so the
# database is written here and the session's extraction only times it.
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(IME_ECO2_OUT_DIR)/5_route.odb

# Time the routed block with a new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(IME_ECO2_OUT_DIR)/eco2.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(IME_ECO2_OUT_DIR)/eco2.spef
}
eco2::report "after the route"
lassign [eco2::pin_slack $ready_d "after the route"] setup_slack hold_slack
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    error "eco2: the routed block misses timing in this session"
}
