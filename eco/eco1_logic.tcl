# Khulna-IME ECO 1 logic

namespace eval eco1 {
    variable flop SDFHx1_ASAP7_75t_L
    variable added {}
    variable q_nets {}
    variable index 0
}

# Look up an instance or net that must exist
# The database keeps the brackets of a flattened name escaped.
proc eco1::escape {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco1::inst {name} {
    set inst [[ime::block] findInst [eco1::escape $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc eco1::net {name} {
    set net [[ime::block] findNet [eco1::escape $name]]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

proc eco1::qn {name} {
    return [[[eco1::inst $name] findITerm QN] getNet]
}

# Name a new cell under a unit
proc eco1::name {unit what} {
    variable index
    incr index
    return "$unit/eco1_${what}_$index"
}

# Add a logic cell with its inputs on nets
# Its output Y drives a new net, named after the cell with _y, which is returned. A net may not take the
# cell's own name, since the netlist would then declare one name twice.
proc eco1::cell {master unit what pins} {
    variable added
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco1: no master $master"
    }
    set name [eco1::name $unit $what]
    set inst [odb::dbInst_create [ime::block] $lib_master $name]
    if {$inst eq "NULL"} {
        error "eco1: could not create $name"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create [ime::block] ${name}_y]
    [$inst findITerm Y] connect $output
    lappend added $inst
    return $output
}

# Add a scan flip-flop
# Its QN drives a new net. Clock, scan enable and scan input are connected with the chains.
proc eco1::flop {name} {
    variable flop
    variable added
    set inst [odb::dbInst_create [ime::block] [[ord::get_db] findMaster $flop] [eco1::escape $name]]
    if {$inst eq "NULL"} {
        error "eco1: could not create $name"
    }
    set unit [lindex [split $name /] 0]
    [$inst findITerm QN] connect [odb::dbNet_create [ime::block] [eco1::name $unit qn]]
    lappend added $inst
    return $inst
}

# Find the net of a flip-flop's true output
# A flip-flop has only QN, so the true value is an inverter's output. An existing inverter on QN serves,
# else one is added.
proc eco1::q_net {flop} {
    variable q_nets
    set name [$flop getName]
    if {[dict exists $q_nets $name]} {
        return [dict get $q_nets $name]
    }
    set qn [[$flop findITerm QN] getNet]
    set net ""
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            break
        }
    }
    if {$net eq ""} {
        set net [eco1::cell INVx1_ASAP7_75t_L [lindex [split $name /] 0] q [list A $qn]]
    }
    dict set q_nets $name $net
    return $net
}

# Map a flip-flop's output nets to another's
# QN maps to QN, and the output of each inverter on QN to the other's true output. The true output is made
# only when a copied cone reads it, so the map holds the flip-flop there.
proc eco1::map_outputs {map source target} {
    set qn [[$source findITerm QN] getNet]
    dict set map [$qn getName] [[$target findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            dict set map [[[$inst findITerm Y] getNet] getName] [list q $target]
        }
    }
    return $map
}

# Give the net that a map entry stands for
proc eco1::mapped {entry} {
    if {[llength $entry] == 2 && [lindex $entry 0] eq "q"} {
        return [eco1::q_net [lindex $entry 1]]
    }
    return $entry
}

# Find the driver of a net
proc eco1::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Walk a net back through buffers
proc eco1::unbuffered {net} {
    set driver [eco1::driver $net]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [eco1::driver $net]
    }
    return $net
}

# Find the private cone of a flip-flop's D input
# A logic cell is private when every load of its output lies in the cone. Nets named in stop are inputs of
# the cone and are not walked through. The walk goes at most depth cells back from D.
proc eco1::private_cone {flop stop depth} {
    set d_pin [$flop findITerm D]
    set cone {}
    set nets [list [$d_pin getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $nets {
            set inst [eco1::driver $net]
            if {[dict exists $stop [$net getName]] || $inst eq "" || ![ime::is_logic $inst]} {
                continue
            }
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }

    # Drop cells with a load outside the cone until none is left
    set changed 1
    while {$changed} {
        set changed 0
        foreach name [dict keys $cone] {
            set output [[[dict get $cone $name] findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[$load isOutputSignal] || $load eq $d_pin || [dict exists $cone [[$load getInst] getName]]} {
                    continue
                }
                dict unset cone $name
                set changed 1
                break
            }
        }
    }
    return $cone
}

# List the nets that enter a cone from outside
proc eco1::cone_inputs {cone} {
    set inputs {}
    dict for {name inst} $cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [eco1::driver [$iterm getNet]]
            if {$driver eq "" || ![dict exists $cone [$driver getName]]} {
                dict set inputs [[$iterm getNet] getName] 1
            }
        }
    }
    return [dict keys $inputs]
}

# Copy a template flip-flop's D cone for a new flip-flop
# map takes the template's own outputs and its data sources to the new register's. Every other input of the
# cone must also enter the cone of another bit of the field, behind buffers or not, so that only controls
# shared by the bits are shared.
proc eco1::copy_cone {template others target map} {
    set cone [eco1::private_cone $template $map 4]
    if {![dict size $cone]} {
        error "eco1: [$template getName] has no private cone at D"
    }
    set other_inputs {}
    foreach other $others {
        if {$other ne $template} {
            foreach input [eco1::cone_inputs [eco1::private_cone $other {} 4]] {
                dict set other_inputs [[eco1::unbuffered [eco1::net $input]] getName] 1
            }
        }
    }
    foreach input [eco1::cone_inputs $cone] {
        if {![dict exists $map $input] && ![dict exists $other_inputs [[eco1::unbuffered [eco1::net $input]] getName]]} {
            error "eco1: input $input of [$template getName]'s cone enters no other bit's cone"
        }
    }

    # Copy the cells with new outputs, then connect their inputs
    set unit [lindex [split [$target getName] /] 0]
    set copies {}
    dict for {name inst} $cone {
        set lib_master [$inst getMaster]
        set copy_name [eco1::name $unit copy]
        set copy [odb::dbInst_create [ime::block] $lib_master $copy_name]
        [$copy findITerm Y] connect [odb::dbNet_create [ime::block] ${copy_name}_y]
        lappend eco1::added $copy
        dict set copies $name $copy
    }
    dict for {name inst} $cone {
        set copy [dict get $copies $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set driver [eco1::driver $net]
            if {[dict exists $map [$net getName]]} {
                [$copy findITerm $pin] connect [eco1::mapped [dict get $map [$net getName]]]
            } elseif {$driver ne "" && [dict exists $copies [$driver getName]]} {
                [$copy findITerm $pin] connect [[[dict get $copies [$driver getName]] findITerm Y] getNet]
            } else {
                [$copy findITerm $pin] connect $net
            }
        }
    }
    set d_driver [eco1::driver [[$template findITerm D] getNet]]
    [$target findITerm D] connect [[[dict get $copies [$d_driver getName]] findITerm Y] getNet]
    return [dict size $cone]
}

# Registers of the patch
set seen [eco1::flop {u_accum/clamp_seen$_SDFF_PP0_}]
set count {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend count [eco1::flop "u_accum/clamp_count\[$bit\]\$_SDFFE_PP0P_"]
}
set hold {}
set copy {}
for {set bit 58} {$bit < 74} {incr bit} {
    lappend hold [eco1::flop "u_cdc/status_hold\[$bit\]\$_DFFE_PP_"]
    lappend copy [eco1::flop "u_cdc/status_copy\[$bit\]\$_SDFFE_PP0P_"]
}
set rst [eco1::net rst]
set cfg_rst [eco1::net cfg_rst]

# Take the compute reset from its buffer tree
# The reset's root net reaches a flip-flop of the accumulator through one gate before the gated clock does,
# which missed hold by 12 ps at FF. The new logic takes the tree net of true polarity that already feeds the
# unit, nearest the accumulator's control, as the unit's own reset logic does.
proc eco1::reset_net {root unit anchor} {
    lassign [$anchor getLocation] ax ay
    set best ""
    set nets [list $root 0]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set inverted [lindex $nets 1]
        set nets [lrange $nets 2 end]
        set feeds 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^INV} $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {[string match "$unit/*" [$inst getName]]} {
                set feeds 1
            }
        }
        set driver [eco1::driver $net]
        if {$inverted || !$feeds || $driver eq ""} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no net of [$root getName]'s tree feeds $unit"
    }
    puts [format "eco1: reset of %s from %s, driven %.1f um from %s" $unit [$best getName] \
        [ime::microns $best_distance] [$anchor getName]]
    return $best
}

set rst [eco1::reset_net $rst u_accum [eco1::inst {u_accum/sum_valid$_SDFF_PP0_}]]

# Take the clamp from the saturation selects
# ime::clamp_nets comes from eco/clamp_nets.py: for each element of the accumulate loop, the existing nets
# whose OR is that element's clamp, each with 1 where the net carries the complement. The selects come late
# in the loop, about 100 ps before the flag's setup at SS, so the true ones meet in one OR, the complements in
# AND pairs and a NAND, and an OA21 takes both with the beat's write, all of them SLVT.
set true_terms {}
set complement_terms {}
foreach {element net_name inverted} $::ime::clamp_nets {
    if {$inverted} {
        lappend complement_terms [eco1::net $net_name]
    } else {
        lappend true_terms [eco1::net $net_name]
    }
}
if {[llength $true_terms] < 2 || [llength $true_terms] > 4 || [llength $complement_terms] < 2 || [llength $complement_terms] > 6} {
    error "eco1: clamp nets [llength $true_terms] true and [llength $complement_terms] complemented, not 2 to 4 and 2 to 6"
}
set pins {}
foreach pin {A B C D} net $true_terms {
    if {$net ne ""} {
        lappend pins $pin $net
    }
}
set upper [eco1::cell [dict get {2 OR2x2 3 OR3x2 4 OR4x2} [llength $true_terms]]_ASAP7_75t_SL u_accum clamp $pins]
set pairs {}
for {set index 0} {$index < [llength $complement_terms]} {incr index 2} {
    set pair [lrange $complement_terms $index [expr {$index + 1}]]
    if {[llength $pair] == 2} {
        lappend pairs [eco1::cell AND2x2_ASAP7_75t_SL u_accum clamp [list A [lindex $pair 0] B [lindex $pair 1]]]
    } else {
        lappend pairs [lindex $pair 0]
    }
}
set pins {}
foreach pin {A B C} net $pairs {
    if {$net ne ""} {
        lappend pins $pin $net
    }
}
set lower [eco1::cell [dict get {2 NAND2x1 3 NAND3x1} [llength $pairs]]_ASAP7_75t_SL u_accum clamp $pins]
puts "eco1: clamp of [llength $true_terms] true and [llength $complement_terms] complemented saturation selects"

# Register a clamp of a written beat
# The beat writes a set when sum_valid and a bit of sum_write are high, and the registers give QN.
set no_write [eco1::cell AND4x1_ASAP7_75t_L u_accum seen [list \
    A [eco1::qn "u_accum/sum_write\[0\]\$_SDFF_PN0_"] B [eco1::qn "u_accum/sum_write\[1\]\$_SDFF_PN0_"] \
    C [eco1::qn "u_accum/sum_write\[2\]\$_SDFF_PN0_"] D [eco1::qn "u_accum/sum_write\[3\]\$_SDFF_PN0_"]]]
set write [eco1::cell NOR3x1_ASAP7_75t_L u_accum seen [list A [eco1::qn {u_accum/sum_valid$_SDFF_PP0_}] B $no_write C $rst]]
[$seen findITerm D] connect [eco1::cell OA21x2_ASAP7_75t_SL u_accum seen [list A1 $upper A2 $lower B $write]]

# Keep the unit's clock running until the clamp is counted
set gate [eco1::inst u_accum/u_clock_gate/u_cell]
set enable [[$gate findITerm ENA] getNet]
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect [eco1::cell OR2x2_ASAP7_75t_L u_accum enable [list A $enable B [eco1::q_net $seen]]]

# Count clamped beats up to all ones
# The carry runs inverted, high where a bit below stops it, so that each carry is an OR of the count's QN.
# It looks ahead by groups of four: a group's carry ORs the first carry with the zero terms of the groups
# below, and a bit's carry ORs its group's carry with the QN of the bits below it in the group. The zero
# terms also give the hold at all ones.
set count_qn [lmap flop $count {[$flop findITerm QN] getNet}]
set zero_terms {}
foreach start {0 4 8 12} {
    lappend zero_terms [eco1::cell OR4x1_ASAP7_75t_L u_accum count [list \
        A [lindex $count_qn $start] B [lindex $count_qn [expr {$start + 1}]] \
        C [lindex $count_qn [expr {$start + 2}]] D [lindex $count_qn [expr {$start + 3}]]]]
}
set any_zero [eco1::cell OR4x1_ASAP7_75t_L u_accum count [list A [lindex $zero_terms 0] B [lindex $zero_terms 1] \
    C [lindex $zero_terms 2] D [lindex $zero_terms 3]]]
set first [eco1::cell NAND2x1_ASAP7_75t_L u_accum count [list A [eco1::q_net $seen] B $any_zero]]
set group_carry [list $first \
    [eco1::cell OR2x2_ASAP7_75t_L u_accum count [list A $first B [lindex $zero_terms 0]]] \
    [eco1::cell OR3x1_ASAP7_75t_L u_accum count [list A $first B [lindex $zero_terms 0] C [lindex $zero_terms 1]]] \
    [eco1::cell OR4x1_ASAP7_75t_L u_accum count [list A $first B [lindex $zero_terms 0] C [lindex $zero_terms 1] \
        D [lindex $zero_terms 2]]]]
for {set bit 0} {$bit < 16} {incr bit} {
    set group [expr {$bit / 4}]
    set base [expr {4 * $group}]
    set below [lrange $count_qn $base [expr {$bit - 1}]]
    set carry [lindex $group_carry $group]
    if {[llength $below]} {
        set pins [list A $carry]
        foreach pin {B C D} net $below {
            if {$net ne ""} {
                lappend pins $pin $net
            }
        }
        set carry [eco1::cell [dict get {1 OR2x2 2 OR3x1 3 OR4x1} [llength $below]]_ASAP7_75t_L u_accum count $pins]
    }
    set same [eco1::cell XNOR2x1_ASAP7_75t_L u_accum count [list A [lindex $count_qn $bit] B $carry]]
    [[lindex $count $bit] findITerm D] connect [eco1::cell NOR2x1_ASAP7_75t_L u_accum count [list A $rst B $same]]
}

# Hold the count for the status copy
# Each new bit copies the cone of the ERRORS[15:0] bit at the same place, with the count's bit as its data.
set hold_templates {}
set copy_templates {}
for {set bit 42} {$bit < 58} {incr bit} {
    lappend hold_templates [eco1::inst "u_cdc/status_hold\[$bit\]\$_DFFE_PP_"]
    lappend copy_templates [eco1::inst "u_cdc/status_copy\[$bit\]\$_SDFFE_PP0P_"]
}
set cells 0
for {set bit 0} {$bit < 16} {incr bit} {
    set template [eco1::inst "u_cdc/status_hold\[[expr {42 + $bit}]\]\$_DFFE_PP_"]
    set target [lindex $hold $bit]
    set map [eco1::map_outputs {} $template $target]
    set map [eco1::map_outputs $map [eco1::inst "u_re_in/error_count\[$bit\]\$_SDFFE_PP0P_"] [lindex $count $bit]]
    incr cells [eco1::copy_cone $template $hold_templates $target $map]
}
puts "eco1: copied $cells cells for the status hold bits"

# Copy the held count to the configuration side
set cells 0
for {set bit 0} {$bit < 16} {incr bit} {
    set template [eco1::inst "u_cdc/status_copy\[[expr {42 + $bit}]\]\$_SDFFE_PP0P_"]
    set target [lindex $copy $bit]
    set map [eco1::map_outputs {} $template $target]
    set map [eco1::map_outputs $map [eco1::inst "u_cdc/status_hold\[[expr {42 + $bit}]\]\$_DFFE_PP_"] [lindex $hold $bit]]
    incr cells [eco1::copy_cone $template $copy_templates $target $map]
}
puts "eco1: copied $cells cells for the status copy bits"

# Read the count in ERRORS[31:16]
# A read of address 003 loads read data when the request is new and not acknowledged, outside reset. The
# old read data there is zero, so each bit ORs the count in.
set address [lmap bit {0 1 2 3 4 5 6 7 8 9} {eco1::qn "u_regs/port_address\[$bit\]\$_DFF_P_"}]
set low [eco1::cell NOR2x1_ASAP7_75t_L u_regs read [list A [lindex $address 0] B [lindex $address 1]]]
set middle [eco1::cell AND4x1_ASAP7_75t_L u_regs read [list A [lindex $address 2] B [lindex $address 3] \
    C [lindex $address 4] D [lindex $address 5]]]
set high [eco1::cell AND4x1_ASAP7_75t_L u_regs read [list A [lindex $address 6] B [lindex $address 7] \
    C [lindex $address 8] D [lindex $address 9]]]
set request [eco1::cell NOR2x1_ASAP7_75t_L u_regs read [list A [eco1::qn {u_regs/port_request$_SDFF_PP0_}] B $cfg_rst]]
set access [eco1::cell AND4x1_ASAP7_75t_L u_regs read [list A $request B [eco1::qn {u_regs/cfg_ack$_SDFFE_PP0P_}] \
    C [eco1::qn {u_regs/port_write$_DFF_P_}] D $low]]
set no_read [eco1::cell NAND3x1_ASAP7_75t_L u_regs read [list A $access B $middle C $high]]
for {set bit 0} {$bit < 16} {incr bit} {
    set data [eco1::inst "u_regs/cfg_rdata\[[expr {16 + $bit}]\]\$_SDFFE_PP0P_"]
    set old [[$data findITerm D] getNet]
    set term [eco1::cell NOR2x1_ASAP7_75t_L u_regs read [list A [[[lindex $copy $bit] findITerm QN] getNet] B $no_read]]
    [$data findITerm D] disconnect
    [$data findITerm D] connect [eco1::cell OR2x2_ASAP7_75t_L u_regs read [list A $old B $term]]
}
# Check that every new cell drives something
foreach inst $eco1::added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
            error "eco1: [$inst getName] drives no load"
        }
    }
}
puts "eco1: added [llength $eco1::added] cells, [llength [lsearch -all -glob [lmap inst $eco1::added {[$inst getMaster] getName}] SDFH*]] of them flip-flops"
