# Khulna-IME scan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Find or make the net of a port
proc ime::port_net {name} {
    set bterm [[ime::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ime::block] $name]
        $bterm connect $net
    }
    return $net
}

# Swap every DFFHQN for the SDFH of its drive
# ASAP7 has no scan twin of DFFHQx4, which synthesis leaves out. SDFH keeps D, CLK and QN, and adds SE and SI.
# SE joins scan_en now, so that placement sees its load, and SI waits for stitching after global placement.
proc ime::swap_scan_flops {} {
    set block [ime::block]
    set enable [ime::port_net scan_en]
    set swapped 0
    foreach inst [ime::instances_of DFFHQNx*] {
        regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]

        # Note the connections
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        # Replace the instance under its own name
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flip-flops to SDFH"
    return $swapped
}

# Find the clock port behind a clock pin
# Walks back through buffers, inverters and clock gates to a port. With gate set, the walk stops at the first
# clock gate and gives its name instead.
proc ime::clock_root {iterm {gate 0}} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {$gate && [string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Tell a plain logic cell from registers, gates, ties and macros
proc ime::is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]}]
}

# Find the flip-flops and ports behind a net
# Walks back through logic cells, at most depth of them.
proc ime::sources {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found [list flop $inst]
        } elseif {$depth > 0 && [ime::is_logic $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[ime::sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Find the flip-flops that a net reaches at D
# Walks forward through logic cells, at most depth of them. A load of another kind counts as "other".
proc ime::loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {$pin eq "D"} {
                lappend found $inst
            } elseif {$pin ne "SI"} {
                lappend found other
            }
        } elseif {$depth > 0 && [ime::is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[ime::loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        } else {
            lappend found other
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found other
    }
    return [lsort -unique $found]
}

# Give the location of a unit, its first flip-flop, in dbu
proc ime::unit_location {unit} {
    return [[lindex $unit 0] getLocation]
}

# Give the centre of a list of units in dbu
proc ime::centre {units} {
    set sum_x 0
    set sum_y 0
    foreach unit $units {
        lassign [ime::unit_location $unit] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $units]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Order items by nearest neighbour from a start point
# Each item is a list of its location and its payload.
proc ime::nearest_path {items start} {
    set order {}
    lassign $start x y
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            lassign [lindex $item 0] item_x item_y
            set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 1]
        lassign [lindex $item 0] x y
    }
    return $order
}

# Order units by clock group from a start point
# Units are grouped by the first key, and inside that by the second. Groups follow each other by nearest
# centre, and units inside a group by nearest location, so that neighbours on a chain share a clock branch.
proc ime::order_by_clock {units keys start} {
    set groups {}
    foreach unit $units {
        dict lappend groups [lindex [dict get $keys [[lindex $unit 0] getName]] 0] $unit
    }
    set items {}
    dict for {key members} $groups {
        lappend items [list [ime::centre $members] $members]
    }
    set order {}
    set point $start
    foreach members [ime::nearest_path $items $point] {
        set subgroups {}
        foreach unit $members {
            dict lappend subgroups [lindex [dict get $keys [[lindex $unit 0] getName]] 1] $unit
        }
        set subitems {}
        dict for {key subunits} $subgroups {
            lappend subitems [list [ime::centre $subunits] $subunits]
        }
        foreach subunits [ime::nearest_path $subitems $point] {
            set unit_items [lmap unit $subunits { list [ime::unit_location $unit] $unit }]
            foreach unit [ime::nearest_path $unit_items $point] {
                lappend order $unit
                set point [ime::unit_location $unit]
            }
        }
    }
    return $order
}

# Key each flip-flop by its clock gate and its clock net
proc ime::clock_keys {insts} {
    set keys {}
    foreach inst $insts {
        set clock_pin [$inst findITerm CLK]
        dict set keys [$inst getName] [list [ime::clock_root $clock_pin 1] [[$clock_pin getNet] getName]]
    }
    return $keys
}

# Find the synchronizer first stages
# A first stage samples a reset port or a flip-flop of the other clock, through its own reset logic at most,
# and feeds one flip-flop of its own clock and nothing else. Returns each first stage with its second.
proc ime::synchronizer_stages {domains} {
    set domain_of {}
    dict for {domain insts} $domains {
        foreach inst $insts {
            dict set domain_of [$inst getName] $domain
        }
    }
    set second_of {}
    dict for {domain insts} $domains {
        foreach inst $insts {
            set foreign 0
            foreach source [ime::sources [[$inst findITerm D] getNet] 2] {
                lassign $source kind what
                if {$kind eq "port" && $what in {rst_n cfg_rst_n}} {
                    set foreign 1
                }
                if {$kind eq "flop" && [dict get $domain_of [$what getName]] ne $domain} {
                    set foreign 1
                }
            }
            if {!$foreign} {
                continue
            }
            set loads [ime::loads [[$inst findITerm QN] getNet] 2]
            if {[llength $loads] != 1 || [lindex $loads 0] eq "other"} {
                continue
            }
            set second [lindex $loads 0]
            if {[dict get $domain_of [$second getName]] ne $domain} {
                continue
            }
            dict set second_of [$inst getName] $second
        }
    }
    return $second_of
}

# Group the flip-flops by clock domain
proc ime::scan_domains {} {
    set domains {clk {} cfg_clk {}}
    foreach inst [ime::instances_of SDFH*] {
        set root [ime::clock_root [$inst findITerm CLK]]
        if {![dict exists $domains $root]} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        dict lappend domains $root $inst
    }
    return $domains
}

# Tell whether a flip-flop samples a reset port or the other clock
proc ime::samples_other_clock {inst domain} {
    foreach source [ime::sources [[$inst findITerm D] getNet] 2] {
        lassign $source kind what
        if {$kind eq "port" && $what in {rst_n cfg_rst_n}} {
            return 1
        }
        if {$kind eq "flop" && [ime::clock_root [$what findITerm CLK]] ne $domain} {
            return 1
        }
    }
    return 0
}

# Flatten a chain's units, ending on one that samples its own clock
# A register that samples the other clock or a reset port, such as a bus register of a handshake, is moved
# away from the end, since a chain that ends on it fails the floorplan check as if it ended on a synchronizer.
proc ime::end_chain {units domain} {
    for {set index [expr {[llength $units] - 1}]} {$index >= 0} {incr index -1} {
        if {![ime::samples_other_clock [lindex $units $index end] $domain]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: no flip-flop of $domain can end a chain"
    }
    set last [lindex $units $index]
    return [concat {*}[lreplace $units $index $index] {*}$last]
}

# Stitch the scan chains by clock group
# Chains never mix clocks. Each clock's flip-flops are ordered gate by gate, nearest first, from its westmost
# scan_in pin, and the order is cut into chains of equal length. A synchronizer's first stage is followed by
# its own second stage, which its output feeds and nothing else, so no chain ends on a first stage. A step
# from one gate's group to the next is left to hold repair rather than a lock-up latch, because the groups
# share one tree and the next group starts beside the last one.
proc ime::stitch_scan_chains {} {
    variable clk_chains
    variable cfg_clk_chains
    set block [ime::block]
    set domains [ime::scan_domains]
    set second_of [ime::synchronizer_stages $domains]
    puts "scan: [dict size $second_of] synchronizer first stages"
    set is_second {}
    foreach second [dict values $second_of] {
        dict set is_second [$second getName] 1
    }

    set chains {}
    foreach {domain indexes} [list clk $clk_chains cfg_clk $cfg_clk_chains] {
        set units {}
        foreach inst [dict get $domains $domain] {
            if {[dict exists $is_second [$inst getName]]} {
                continue
            }
            if {[dict exists $second_of [$inst getName]]} {
                lappend units [list $inst [dict get $second_of [$inst getName]]]
            } else {
                lappend units [list $inst]
            }
        }

        # Take the chain ports in west-to-east order of their scan_in pins
        set ports {}
        foreach index $indexes {
            set bterm [$block findBTerm "scan_in\[$index\]"]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend ports [list [$box xMin] [$box yMin] $index]
        }
        set ports [lsort -integer -index 0 $ports]

        # Order by clock gate and cut into chains
        set keys [ime::clock_keys [dict get $domains $domain]]
        foreach name [dict keys $keys] {
            dict set keys $name [list [lindex [dict get $keys $name] 0] [lindex [dict get $keys $name] 0]]
        }
        set order [ime::order_by_clock $units $keys [lrange [lindex $ports 0] 0 1]]
        set total [llength [dict get $domains $domain]]
        set count [llength $ports]
        set k 0
        set chain_units {}
        set length 0
        foreach unit $order {
            lappend chain_units $unit
            incr length [llength $unit]
            if {$length >= ($k + 1) * $total / $count - $k * $total / $count && $k < $count - 1} {
                dict set chains [lindex $ports $k 2] [ime::end_chain $chain_units $domain]
                set chain_units {}
                set length 0
                incr k
            }
        }
        dict set chains [lindex $ports $k 2] [ime::end_chain $chain_units $domain]
    }

    # Connect each chain from scan_in to scan_out
    foreach index [lsort -integer [dict keys $chains]] {
        set order [dict get $chains $index]
        set net [ime::scan_input "scan_in\[$index\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        ime::drive_port "scan_out\[$index\]" $net
        puts "scan: chain $index has [llength $order] flip-flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}

# Find the scan flip-flop that a net reaches at SI, through buffers
proc ime::next_on_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master]} {
            set found [ime::next_on_chain [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Remove the buffers that drove the old scan wires and drive nothing now
# Only buffers behind the given nets are taken, since the tree's dummy loads drive nothing too.
proc ime::remove_unloaded_buffers {nets} {
    set removed 0
    set names [lmap net $nets { $net getName }]
    foreach name [lsort -unique $names] {
        set net [[ime::block] findNet $name]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            set driver [[lindex [$net getITerms] 0] getInst]
            if {![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $input
        }
    }
    return $removed
}

# Stitch each chain again by clock leaf after the tree
# The chain keeps its flip-flops, its first and its last, and the rest is ordered gate by gate and leaf by
# leaf, so that neighbours share a leaf buffer wherever the tree allows. Buffers that placement put on the
# old scan wires and that drive nothing afterwards are removed.
proc ime::restitch_scan_chains {} {
    set block [ime::block]
    set domains [ime::scan_domains]
    set second_of [ime::synchronizer_stages $domains]
    set is_second {}
    foreach second [dict values $second_of] {
        dict set is_second [$second getName] 1
    }
    set steps_before 0
    set steps_after 0
    set old_nets {}
    foreach index {0 1 2 3 4 5 6 7} {

        # Follow the chain as stitched
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set chain {}
        set inst [ime::next_on_chain [$bterm getNet]]
        set head_net ""
        while {$inst ne ""} {
            if {$head_net eq ""} {
                set head_net [[$inst findITerm SI] getNet]
            }
            lappend chain $inst
            set inst [ime::next_on_chain [[$inst findITerm QN] getNet]]
        }
        if {[llength $chain] < 3} {
            error "scan: chain $index has [llength $chain] flip-flops after the tree"
        }

        # Make units and order the middle by gate and leaf from the first unit
        set units {}
        foreach inst $chain {
            if {[dict exists $is_second [$inst getName]]} {
                continue
            }
            if {[dict exists $second_of [$inst getName]]} {
                lappend units [list $inst [dict get $second_of [$inst getName]]]
            } else {
                lappend units [list $inst]
            }
        }
        set keys [ime::clock_keys $chain]
        set first [lindex $units 0]
        set last [lindex $units end]
        set order [list $first {*}[ime::order_by_clock [lrange $units 1 end-1] $keys [ime::unit_location $first]] $last]
        set flat [concat {*}$order]
        if {[llength $flat] != [llength $chain]} {
            error "scan: chain $index has [llength $chain] flip-flops but the new order [llength $flat]"
        }

        # Count the steps between leaves before and after
        foreach {list counter} [list $chain steps_before $flat steps_after] {
            set previous ""
            foreach inst $list {
                set leaf [lindex [dict get $keys [$inst getName]] 1]
                if {$previous ne "" && $leaf ne $previous} {
                    incr $counter
                }
                set previous $leaf
            }
        }

        # Connect the new order
        foreach inst $chain {
            lappend old_nets [[$inst findITerm SI] getNet]
            [$inst findITerm SI] disconnect
        }
        set net $head_net
        foreach inst $flat {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        puts "scan: chain $index has [llength $flat] flip-flops, from [[lindex $flat 0] getName] to [[lindex $flat end] getName]"
    }
    puts "scan: steps between clock leaves went from $steps_before to $steps_after"
    puts "scan: removed [ime::remove_unloaded_buffers $old_nets] buffers left without loads"
}

# Add a port buffer beside a port's pin
# Every port that switches has a buffer of its own, as the flow gives the functional ports.
proc ime::port_buffer {port input output} {
    set block [ime::block]
    set name "[string map {[ _ ] {}} $port]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    if {$pin ne ""} {
        set box [$pin getBBox]
        $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
        $buffer setPlacementStatus PLACED
    }
    return $buffer
}

# Drive a scan input from its port through a buffer
proc ime::scan_input {port} {
    set net [odb::dbNet_create [ime::block] "[string map {[ _ ] {}} $port]_buffered"]
    ime::port_buffer $port [ime::port_net $port] $net
    return $net
}

# Drive an output port from a net
# The RTL ties scan_out low. The tie cell goes, and the port buffer, if the flow added one, stays.
proc ime::drive_port {port net} {
    set out [ime::port_net $port]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input connect $net
        ime::remove_ties $tied
        return
    }
    if {$driver ne ""} {
        $driver disconnect
        ime::remove_ties $out
    }
    ime::port_buffer $port $net $out
}

# Remove tie cells left without loads
proc ime::remove_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
