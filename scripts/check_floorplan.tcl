# Floorplan and scan targets on the placed database

read_db $::env(IME_PLACED_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join $::ime::flow scan.tcl]

set passed 0
set failed 0

# Record one result
proc result {ok what} {
    if {$ok} {
        incr ::passed
        puts "PASS $what"
    } else {
        incr ::failed
        puts "FAIL $what"
    }
}

set block [ime::block]
lassign [ime::core] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_width [ime::microns [$die dx]]
set die_height [ime::microns [$die dy]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# Tell whether a net reaches another through buffers
# Buffers include the delay cells (HB) that hold repair puts on the scan paths of a routed database.
proc reaches {net target} {
    if {$net eq $target} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            if {[reaches [[$inst findITerm Y] getNet] $target]} {
                return 1
            }
        }
    }
    return 0
}

# Check the 3:2 die
result [expr {abs($die_width / $die_height - 1.5) < 1e-3}] [format "die is 3:2 (%.3f x %.3f um)" $die_width $die_height]

# Check the utilization
# The placed design still has the synthesized cells with scan and port buffers, so it stays near the 56%
# that set the outline. A drift past 3 points means the outline needs deriving again (make outline).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ime::microns [$master getWidth]] * [ime::microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - 56) <= 3}] [format "utilization %.1f%% within 3 points of 56%%" $utilization]

# Check the macros against the plan
# Every macro stands flush with the north edge, with its clock and control pins turned to the channel mouth.
set plan {
    fakeregfile_128x64 u_ce_nbr0 R180 west
    fakeregfile_128x64 u_ce_nbr1 MX west
    fakeregfile_128x64 u_ce_srv R180 west
    fakeregfile_128x64 u_fs_b0_lo R180 east
    fakeregfile_128x64 u_fs_b0_hi MX east
    fakeregfile_128x64 u_fs_b1_lo R180 east
    fakeregfile_128x64 u_fs_b1_hi MX east
    fakeram7_256x32 u_rpt_ram MX edge
}
set middle [expr {0.5 * ($core_left + $core_right)}]
set macro_boxes {}
foreach {master path orient side} $plan {
    set inst [ime::macro $master $path]
    lassign [ime::box $inst] left bottom right top
    lappend macro_boxes [list $left $bottom $right $top]
    result [expr {[$inst getOrient] eq $orient}] "$path is $orient ([$inst getOrient])"
    result [expr {$top <= $core_top && $core_top - $top < 0.05}] [format "%s is flush with the north edge (%.3f of %.3f um)" $path $top $core_top]
    switch $side {
        west { set ok [expr {$right <= $middle}] }
        east { set ok [expr {$left >= $middle}] }
        edge { set ok [expr {$core_right - $right < 0.5}] }
    }
    result $ok [format "%s stands %s (%.1f to %.1f um)" $path [expr {$side eq "edge" ? "at the east edge" : "in the $side half"}] $left $right]
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$path is fixed ([$inst getPlacementStatus])"
}

# Check that the macros are legal
# Each lies inside the core, on the placement grid, and clear of every other macro.
set site_width [ime::microns [[lindex [$block getRows] 0] getSpacing]]
set overlaps 0
for {set first 0} {$first < [llength $macro_boxes]} {incr first} {
    lassign [lindex $macro_boxes $first] left bottom right top
    for {set second [expr {$first + 1}]} {$second < [llength $macro_boxes]} {incr second} {
        lassign [lindex $macro_boxes $second] other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            incr overlaps
        }
    }
    set inside [expr {$left >= $core_left - 1e-6 && $right <= $core_right + 1e-6 && $bottom >= $core_bottom - 1e-6 && $top <= $core_top + 1e-6}]
    set on_grid [expr {abs(($left - $core_left) / $site_width - round(($left - $core_left) / $site_width)) < 1e-3}]
    result [expr {$inside && $on_grid}] [format "macro %d lies inside the core on the %.3f um site grid (%.3f, %.3f)" $first $site_width $left $bottom]
}
result [expr {$overlaps == 0}] "no two macros overlap ($overlaps)"

# Check the supply connections
# Every power and ground pin of every instance, macros and taps included, is on the VDD or VSS net.
set loose {}
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [[$inst getITerm $mterm] getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[$mterm getName]"
        }
    }
}
result [expr {[llength $loose] == 0}] "every supply pin is on VDD or VSS ([llength $loose] [lrange $loose 0 2])"

# Check the keep-outs
# Rows stop a halo short of every macro, and each pin channel has a soft blockage that only buffers,
# inverters and delay cells from repair may enter.
set near {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [ime::microns [$box xMin]]
    set y1 [ime::microns [$box yMin]]
    set x2 [ime::microns [$box xMax]]
    set y2 [ime::microns [$box yMax]]
    foreach macro $macro_boxes {
        lassign $macro left bottom right top
        set gap 0.01
        if {$x1 < $right + $::ime::halo - $gap && $x2 > $left - $::ime::halo + $gap && $y1 < $top + $::ime::halo - $gap && $y2 > $bottom - $::ime::halo + $gap} {
            lappend near [$row getName]
        }
    }
}
result [expr {[llength $near] == 0}] "no row within a macro halo ([llength $near])"
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend channels [list [ime::microns [$box xMin]] [ime::microns [$box yMin]] [ime::microns [$box xMax]] [ime::microns [$box yMax]]]
    }
}
result [expr {[llength $channels] == 5}] "five pin channels have soft blockages ([llength $channels])"
set in_channel {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
    }
    lassign [ime::box $inst] left bottom right top
    set x [expr {0.5 * ($left + $right)}]
    set y [expr {0.5 * ($bottom + $top)}]
    foreach box $channels {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            lappend in_channel [$inst getName]
        }
    }
}
result [expr {[llength $in_channel] == 0}] "no logic cell in a pin channel ([llength $in_channel] [lrange $in_channel 0 2])"

# Check the pin sides
set sides {re_* left ce_* top rpt_* right cfg_* bottom clk bottom rst_n bottom test_mode bottom scan_* bottom}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides {
        if {$side eq "" && [string match $pattern $name]} {
            set side $edge
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [$pin getBBox]
    switch $side {
        left { set ok [expr {[$box xMin] == [$die xMin]}] }
        right { set ok [expr {[$box xMax] == [$die xMax]}] }
        top { set ok [expr {[$box yMax] == [$die yMax]}] }
        bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend wrong "$name not on the $side edge"
    }
    foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > 7} {
            lappend wrong "$name above M7"
        }
    }
    incr counted
}
result [expr {[llength $wrong] == 0}] "$counted pins on their edges and layers [lrange $wrong 0 4]"

# Check the routing layers of the flow
# Signals stay on M2 to M7, and M8 and M9 carry only the supplies.
set settings [read [open [file join $::ime::flow config.mk]]]
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $settings -> lowest
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $settings -> highest
result [expr {$lowest eq "M2" && $highest eq "M7"}] "flow routes signals on $lowest to $highest"
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
                dict set strap_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
result [expr {[lsort [dict keys $strap_layers]] eq {M1 M2 M7 M8 M9}}] "supply rails and straps on [lsort [dict keys $strap_layers]]"

# Check the scan chains
# Every flip-flop is a scan flip-flop on one of eight chains from scan_in to scan_out of its index. A chain
# holds one clock, chain 7 the configuration clock, and ends on no synchronizer first stage. On a routed
# database the chain runs through hold buffers and delay cells as well.
proc chain_next {net seen} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $seen [$inst getName]]} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [chain_next [[$inst findITerm Y] getNet] $seen]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}


# Read the chains from another database where one is named
# An ECO changes the chains of a routed database, whose other checks belong to the placed one.
set chain_block $block
if {[info exists ::env(IME_CHAINS_ODB)]} {
    set chain_db [odb::dbDatabase_create]
    odb::read_db $chain_db $::env(IME_CHAINS_ODB)
    set chain_block [[$chain_db getChip] getBlock]
    puts "chains of $::env(IME_CHAINS_ODB)"
}
proc chain_flops {block master} {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $master [[$inst getMaster] getName]]} {
            incr found
        }
    }
    return $found
}

set plain [chain_flops $chain_block DFFHQN*]
result [expr {$plain == 0}] "no flip-flop without scan ($plain)"
set on_chain 0
foreach index {0 1 2 3 4 5 6 7} {
    set net [[$chain_block findBTerm "scan_in\[$index\]"] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    result $buffered "scan_in\[$index\] has a port buffer"
    set clocks {}
    set length 0
    set last ""
    set seen {}
    while {$net ne "NULL"} {
        set next [chain_next $net $seen]
        if {$next eq ""} {
            break
        }
        dict set seen [$next getName] 1
        dict set clocks [ime::clock_root [$next findITerm CLK]] 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set out [[$chain_block findBTerm "scan_out\[$index\]"] getNet]
    set ends [expr {$last ne "" && [reaches $net $out]}]
    set clock [expr {$index == 7 ? "cfg_clk" : "clk"}]
    result [expr {$length > 0 && $ends}] "chain $index runs from scan_in to scan_out through $length flip-flops"
    result [expr {[dict keys $clocks] eq [list $clock]}] "chain $index holds only $clock ([dict keys $clocks])"
    if {$last ne ""} {
        set first_stage 0
        foreach source [ime::sources [[$last findITerm D] getNet] 2] {
            lassign $source kind what
            if {$kind eq "port" && $what in {rst_n cfg_rst_n}} {
                set first_stage 1
            }
            if {$kind eq "flop" && [ime::clock_root [$what findITerm CLK]] ne $clock} {
                set first_stage 1
            }
        }
        result [expr {!$first_stage}] "chain $index ends on [$last getName], no synchronizer first stage"
    }
    incr on_chain $length
}
set scan [chain_flops $chain_block SDFH*]
result [expr {$on_chain == $scan}] "all $scan scan flip-flops are on a chain ($on_chain)"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
