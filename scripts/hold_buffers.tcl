# Hold buffers by the pins they serve

set started [clock seconds]
set root [file dirname [file dirname [file normalize [info script]]]]

# Stop on an input that is missing or unreadable
proc fail {what} {
    puts "FAIL hold buffers: $what"
    exit 1
}

# Report progress with the time taken
proc progress {what} {
    puts [format "hold: %4d s  %s" [expr {[clock seconds] - $::started}] $what]
}

# Take the settings
# IME_SPEF names an extracted file, or is "placement" to estimate the wires from placement as the tree stage
# does. IME_MODE picks a sign-off mode (func or shift); without it the SDC leaves test_mode and scan_en free,
# as the flow repairs hold.
foreach name {FLOW_HOME IME_ODB IME_SPEF IME_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner [expr {[info exists ::env(IME_CORNER)] ? $::env(IME_CORNER) : "FF"}]
set odb $::env(IME_ODB)
set spef $::env(IME_SPEF)
set out $::env(IME_OUT)
foreach path [list $odb $root/build/views/fakeregfile_128x64.lib $root/build/views/fakeram7_256x32.lib] {
    if {![file exists $path]} {
        fail "no file at $path"
    }
}
if {$spef ne "placement" && ![file exists $spef]} {
    fail "no parasitics at $spef"
}
file mkdir $out

# Read the kit's cells of the corner, every Vt
# The clock gate's rising arc has a condition on ENA and SE that OpenSTA drops where either is held at 1, so
# a run-time copy of the sequential views drops it, as scripts/clock_targets.tcl does.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$name
    }
    set source $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $out/liberty/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $root/build/views/$view.lib
}

# Read the layout and its parasitics
# A SPEF net that the database does not have (STA-1650) stops the run, because it leaves nets unannotated.
# The placement estimate takes the platform's wire values and clock wires on M5, as flow/clock.tcl sets
# them for the tree stage.
read_db $odb
if {$spef eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    utl::teeStringBegin
    read_spef $spef
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all {STA-1650} $messages]
    if {$unmatched} {
        fail "$unmatched warnings STA-1650 reading $spef"
    }
    set parasitics [file tail $spef]
}

# Constrain with propagated clocks
unset -nocomplain ::env(SIGNOFF_MODE)
set mode flow
if {[info exists ::env(IME_MODE)] && $::env(IME_MODE) ne ""} {
    set mode $::env(IME_MODE)
    set ::env(SIGNOFF_MODE) $mode
}

# Note each clock's hold uncertainty as the SDC sets it
rename set_clock_uncertainty sdc_set_clock_uncertainty
set hold_uncertainty {}
proc set_clock_uncertainty {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-setup" ni $args && [llength $values] == 2} {
        foreach clock [lindex $values 1] {
            dict set ::hold_uncertainty [get_name $clock] [lindex $values 0]
        }
    }
    sdc_set_clock_uncertainty {*}$args
}
set ::clock_tree_built 1
read_sdc $root/constraints/ime.sdc
set_propagated_clock [all_clocks]
foreach clock {clk cfg_clk} {
    if {![dict exists $hold_uncertainty $clock]} {
        fail "the SDC sets no hold uncertainty on $clock"
    }
}
progress "[file tail $odb] at $corner, mode $mode, with $parasitics"

# Sort the instances by master
# Buffers are the BUF and HB cells, inverters the INV and CKINV cells. Every flip-flop of the block is an SDFH.
set block [ord::get_db_block]
set buffers {}
set inverters {}
set flops {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[regexp {^(BUF|HB)} $cell]} {
        dict set buffers [$inst getName] $inst
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
        dict set inverters [$inst getName] $inst
    } elseif {[string match SDFH* $cell]} {
        dict set flops [$inst getName] $inst
    } elseif {[string match ICG* $cell]} {
        dict set gates [$inst getName] $cell
    }
}
progress "[dict size $buffers] buffers, [dict size $inverters] inverters, [dict size $flops] flip-flops,\
    [dict size $gates] clock gates"

# Find the hold buffers
# repair_timing names each hold buffer hold<N> under the hierarchy of the pin it serves, in the flow and in
# the ECO round alike. An HB cell counts too, whatever its name. Other buffers of the resizer (place<N>,
# input<N>, output<N>) and the clock tree's are counted apart and left out.
set hold {}
set by_name {}
set by_master {}
set named_not_buffer 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set leaf [lindex [split $name /] end]
    set named [regexp {^hold\d+$} $leaf]
    if {$named && ![dict exists $buffers $name]} {
        incr named_not_buffer
        continue
    }
    if {[dict exists $buffers $name]} {
        regsub -all {\d+} $leaf {<N>} stem
        dict incr by_name [expr {$named ? "hold<N>" : [string match HB* $cell] ? "HB, other name" : "$stem (not hold)"}]
    }
    if {$named || [string match HB* $cell]} {
        dict set hold $name $cell
        dict incr by_master $cell
    }
}
if {$named_not_buffer} {
    fail "$named_not_buffer instances named hold<N> are no buffers"
}
puts "hold: buffers by name"
foreach key [lsort [dict keys $by_name]] {
    puts [format "  %-28s %6d" $key [dict get $by_name $key]]
}
puts "hold: [dict size $hold] hold buffers, by master"
foreach key [lsort [dict keys $by_master]] {
    puts [format "  %-28s %6d" $key [dict get $by_master $key]]
}
if {![dict size $hold]} {
    fail "no hold buffer in [file tail $odb]"
}

# Name the driver of a net
# Returns the driving instance and pin, the input port's name with an empty pin, or nothing.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] ""]
        }
    }
    return {}
}

# Name the kind of an end pin
proc end_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    set cell [$master getName]
    if {[string match SDFH* $cell] && $pin in {SI D SE}} {
        return $pin
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return logic
}

# Follow a buffer forward to its end pins
# Passes through buffers only, and keeps each buffer's ends.
set ends {}
proc ends_of {inst} {
    set name [$inst getName]
    if {[dict exists $::ends $name]} {
        return [dict get $::ends $name]
    }
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[dict exists $::buffers [$load getName]]} {
                lappend found {*}[ends_of $load]
            } else {
                lappend found [list [end_kind $iterm] [$load getName] [[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] ""]
            }
        }
    }
    dict set ::ends $name $found
    return $found
}

# Class a string by its end pins
# A string with ends of several kinds takes the first kind of this list.
set class_order {SI D SE gate macro port logic}
array set class_title {
    SI    "flip-flop SI"
    D     "flip-flop D"
    SE    "flip-flop SE"
    gate  "clock gate enable"
    macro "macro input"
    port  "output port"
    logic "logic only"
    none  "no end pin"
}
proc class_of {found} {
    set kinds [lsort -unique [lmap end $found { lindex $end 0 }]]
    foreach kind $::class_order {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return none
}

# Group the hold buffers into strings
# A string's root is the hold buffer that no other hold buffer feeds through buffers, found by walking back
# from each hold buffer through buffers.
set string_of {}
dict for {name cell} $hold {
    set inst [dict get $buffers $name]
    set top $inst
    while {1} {
        set net [[$inst findITerm A] getNet]
        set from [expr {$net eq "NULL" ? {} : [driver $net]}]
        lassign $from previous pin
        if {$pin eq "Y" && [dict exists $buffers [$previous getName]]} {
            set inst $previous
            if {[dict exists $hold [$inst getName]]} {
                set top $inst
            }
            continue
        }
        break
    }
    dict lappend string_of [$top getName] $name
}

# Count strings and buffers by class
set string_count {}
set buffer_count {}
set end_pins {}
dict for {top members} $string_of {
    set found [ends_of [dict get $buffers $top]]
    set class [class_of $found]
    dict incr string_count $class
    dict incr buffer_count $class [llength $members]
    foreach end $found {
        dict incr end_pins [lindex $end 0]
    }
}
puts "hold: [dict size $string_of] strings, each in the first class of its ends:\
    SI > D > SE > clock gate > macro > port > logic"
puts [format "  %-20s %8s %8s %10s" class strings buffers "end pins"]
foreach class [concat $class_order none] {
    if {![dict exists $string_count $class]} {
        continue
    }
    puts [format "  %-20s %8d %8d %10d" $class_title($class) [dict get $string_count $class] \
        [dict get $buffer_count $class] [expr {[dict exists $end_pins $class] ? [dict get $end_pins $class] : 0}]]
}
set mixed 0
dict for {top members} $string_of {
    if {[llength [lsort -unique [lmap end [ends_of [dict get $buffers $top]] { lindex $end 0 }]]] > 1} {
        incr mixed
    }
}
puts "hold: $mixed strings end on pins of more than one kind"

# Walk a clock pin's net back to its gate or port
# Clock buffers and inverters are passed. The first clock gate met, or the clock port, is the root.
set clock_root {}
proc clock_root_of {net} {
    set start [$net getName]
    if {[dict exists $::clock_root $start]} {
        return [dict get $::clock_root $start]
    }
    while {1} {
        lassign [driver $net] inst pin
        if {$inst eq ""} {
            fail "clock net [$net getName] has no driver"
        }
        if {$pin eq ""} {
            set found $inst
            break
        }
        set name [$inst getName]
        if {[dict exists $::gates $name]} {
            set found $name
            break
        }
        if {![dict exists $::buffers $name] && ![dict exists $::inverters $name]} {
            fail "clock net [$net getName] is driven by [[$inst getMaster] getName] $name"
        }
        set net [[$inst findITerm A] getNet]
    }
    dict set ::clock_root $start $found
    return $found
}

# Find each flip-flop's leaf net and clock root
set leaf_of {}
set root_of {}
set root_masters {}
dict for {name inst} $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "$name has no clock net"
    }
    dict set leaf_of $name [$net getName]
    set found [clock_root_of $net]
    dict set root_of $name $found
    dict incr root_masters [expr {[dict exists $gates $found] ? [dict get $gates $found] : "port $found"}]
}
set leaves [lsort -unique [dict values $leaf_of]]
puts "hold: [dict size $flops] flip-flops on [llength $leaves] leaf nets, by clock root: $root_masters"

# Count the leaf nets by driver
set drivers {}
foreach leaf $leaves {
    lassign [driver [$block findNet $leaf]] inst pin
    dict incr drivers [expr {$pin eq "" ? "port" : [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]}]
}
puts "hold: leaf nets by driver: $drivers"

# Walk each scan input back to the flip-flop that drives it
# Buffers and inverters are passed, and the hold buffers on the way are counted. A scan input fed from a
# scan_in port heads its chain and is no step.
set steps {}
set heads 0
set others {}
dict for {capture inst} $flops {
    set net [[$inst findITerm SI] getNet]
    set count 0
    set inverted 0
    while {1} {
        set from [expr {$net eq "NULL" ? {} : [driver $net]}]
        lassign $from previous pin
        if {$pin eq "Y"} {
            set name [$previous getName]
            if {[dict exists $hold $name]} {
                incr count
            }
            if {[dict exists $inverters $name]} {
                incr inverted
            }
            if {[dict exists $buffers $name] || [dict exists $inverters $name]} {
                set net [[$previous findITerm A] getNet]
                continue
            }
        }
        break
    }
    if {$pin eq "QN" && [dict exists $flops [$previous getName]]} {
        lappend steps [list [$previous getName] $capture $count $inverted]
    } elseif {[llength $from] && $pin eq "" && [string match scan_in* $previous]} {
        incr heads
    } else {
        lappend others $capture
    }
}
puts "hold: [llength $steps] Q-to-SI steps, $heads chain heads, [llength $others] scan inputs driven otherwise"
if {[llength $others]} {
    fail "scan inputs not driven from a flip-flop or scan_in: [lrange $others 0 4]"
}

# Find a pin in the timer
proc timer_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "the timer has no pin $name"
    }
    return $pin
}

# Read a finite time in ps, or nothing
proc finite {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return $value
    }
    return ""
}

# Time the hold check of every scan input
# The path ends are read out before any other timing query, which would free them.
set check_pins {}
foreach step $steps {
    lappend check_pins [timer_pin "[lindex $step 1]/SI"]
}
set checks {}
foreach end [find_timing_paths -path_delay min -to $check_pins -group_path_count [llength $check_pins] \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
        fail "no capture clock at [get_full_name [$end pin]]"
    }
    dict set checks [get_full_name [$end pin]] [list [get_full_name [get_property $end startpoint]] [get_name $clock] \
        [expr {1e12 * [$end slack]}] [expr {1e12 * [$end margin]}] [expr {1e12 * [$end data_arrival_time]}] \
        [expr {1e12 * [$end data_required_time]}]]
}
progress "hold checks timed at [dict size $checks] scan inputs"

# Split each check into its terms
# The skew is the late rising arrival at the capture clock pin less that at the launch clock pin. The check
# skew is what the hold check sees: the capture clock late, less common-path pessimism, against the launch
# clock early. With the data delay from the launch clock pin to the scan input, the slack is the data delay
# less the hold time, the clock's hold uncertainty and the check skew.
set rows {}
set relation {}
foreach step $steps check_pin $check_pins {
    lassign $step launch capture count inverted
    set name [get_full_name $check_pin]
    if {![dict exists $checks $name]} {
        fail "no hold check at $name"
    }
    lassign [dict get $checks $name] start clock slack hold_time arrival required
    if {$start ne [get_full_name [timer_pin "$launch/QN"]]} {
        fail "the hold check at $name starts at $start, not at the flip-flop before it"
    }
    set launch_early [finite [get_property [timer_pin "$launch/CLK"] arrival_min_rise]]
    set launch_late [finite [get_property [timer_pin "$launch/CLK"] arrival_max_rise]]
    set capture_late [finite [get_property [timer_pin "$capture/CLK"] arrival_max_rise]]
    if {$launch_early eq "" || $launch_late eq "" || $capture_late eq ""} {
        fail "no clock arrival at $launch or $capture"
    }
    set skew [expr {$capture_late - $launch_late}]
    set check_skew [expr {$required - $hold_time - [dict get $hold_uncertainty $clock] - $launch_early}]
    set pessimism [expr {$capture_late - $launch_early - $check_skew}]
    if {$pessimism < -0.5} {
        fail [format "the check at %s reads %.1f ps of common-path pessimism" $name $pessimism]
    }
    set delay [expr {$arrival - $launch_early}]
    set same_gate [expr {[dict get $root_of $launch] eq [dict get $root_of $capture]}]
    set same_leaf [expr {[dict get $leaf_of $launch] eq [dict get $leaf_of $capture]}]
    lappend rows [list $launch $capture $count $inverted $same_gate $same_leaf $skew $slack $check_skew $delay $hold_time \
        [dict get $hold_uncertainty $clock]]
    dict set relation $capture [expr {$same_leaf ? "same leaf" : $same_gate ? "same gate" : "other gate"}]
}
progress "clock arrivals read at [llength $rows] steps"

# Write the steps
set file [open $out/steps.csv w]
puts $file [join {launch capture launch_root capture_root launch_leaf capture_leaf same_gate same_leaf hold_buffers
    inverters skew_ps check_skew_ps data_delay_ps hold_time_ps hold_slack_ps} ,]
foreach row $rows {
    lassign $row launch capture count inverted same_gate same_leaf skew slack check_skew delay hold_time
    puts $file [join [list [string map {\\ ""} $launch] [string map {\\ ""} $capture] \
        [string map {\\ ""} [dict get $root_of $launch]] [string map {\\ ""} [dict get $root_of $capture]] \
        [string map {\\ ""} [dict get $leaf_of $launch]] [string map {\\ ""} [dict get $leaf_of $capture]] \
        $same_gate $same_leaf $count $inverted [format %.2f $skew] [format %.2f $check_skew] [format %.2f $delay] \
        [format %.2f $hold_time] [format %.2f $slack]] ,]
}
close $file

# Add up a list
proc sum {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return $total
}

# Average one field of a group of rows
proc mean {rows index} {
    if {![llength $rows]} {
        return 0.0
    }
    return [expr {[sum [lmap row $rows { lindex $row $index }]] / [llength $rows]}]
}

# Summarize the steps by gate and leaf
# The need is the data delay at which the check has no slack: hold time, uncertainty and check skew. The
# flow repairs to 15 ps above it.
puts "hold: Q-to-SI steps by clock root (unit gate or clock port) and leaf net, times in ps"
puts [format "  %-6s %-6s %9s %9s %8s %8s %8s %8s %8s %8s %8s %8s" gate leaf buffered plain hold buffers skew \
    "check" need "delay" "delay" "min"]
puts [format "  %-6s %-6s %9s %9s %8s %8s %8s %8s %8s %8s %8s %8s" "" "" "" "" buffers "a step" "mean" "skew" "mean" \
    plain buffered slack]
foreach same_gate {1 0} {
    foreach same_leaf {1 0} {
        set group [lsearch -all -inline -index 4 -integer [lsearch -all -inline -index 5 -integer $rows $same_leaf] $same_gate]
        set buffered [lsearch -all -inline -index 2 -integer -not $group 0]
        set plain [lsearch -all -inline -index 2 -integer $group 0]
        set label [list [expr {$same_gate ? "same" : "other"}] [expr {$same_leaf ? "same" : "other"}]]
        if {![llength $group]} {
            puts [format "  %-6s %-6s %9d %9d" {*}$label 0 0]
            continue
        }
        set needs [lmap row $group { expr {[lindex $row 10] + [lindex $row 11] + [lindex $row 8]} }]
        puts [format "  %-6s %-6s %9d %9d %8d %8.2f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" {*}$label \
            [llength $buffered] [llength $plain] [expr {int([sum [lmap row $group { lindex $row 2 }]])}] \
            [mean $group 2] [mean $group 6] [mean $group 8] \
            [expr {[sum $needs] / [llength $needs]}] [mean $plain 9] [mean $buffered 9] \
            [tcl::mathfunc::min {*}[lmap row $group { lindex $row 7 }]]]
    }
}
set buffered [lsearch -all -inline -index 2 -integer -not $rows 0]
set on_steps [sum [lmap row $buffered { lindex $row 2 }]]
puts [format "hold: %d of %d steps buffered, %d hold buffers on them, %.2f per buffered step, %.2f per step" \
    [llength $buffered] [llength $rows] [expr {int($on_steps)}] [expr {$on_steps / max(1, [llength $buffered])}] \
    [expr {$on_steps / [llength $rows]}]]
set inverted [llength [lsearch -all -inline -index 3 -integer -not $rows 0]]
puts "hold: $inverted steps pass an inverter"

# Print the skew histograms
# One counts the steps by skew and one by check skew, each split by leaf.
foreach index {6 8} title {"skew (capture less launch, late arrivals)"
        "check skew (capture late less pessimism, less launch early)"} {
    puts "hold: Q-to-SI steps by $title, 10 ps bins"
    puts [format "  %-16s %10s %10s %10s %10s %9s %9s" "ps" "same leaf" "same leaf" "other leaf" "other leaf" buffers min]
    puts [format "  %-16s %10s %10s %10s %10s %9s %9s" "" buffered plain buffered plain "a step" slack]
    set bins {}
    foreach row $rows {
        dict lappend bins [expr {int(floor([lindex $row $index] / 10.0))}] $row
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        set group [dict get $bins $bin]
        set counts {}
        foreach same_leaf {1 0} {
            set part [lsearch -all -inline -index 5 -integer $group $same_leaf]
            lappend counts [llength [lsearch -all -inline -index 2 -integer -not $part 0]] \
                [llength [lsearch -all -inline -index 2 -integer $part 0]]
        }
        puts [format "  %5d to %5d    %10d %10d %10d %10d %9.2f %9.1f" [expr {10 * $bin}] [expr {10 * $bin + 10}] \
            {*}$counts [mean $group 2] [tcl::mathfunc::min {*}[lmap row $group { lindex $row 7 }]]]
    }
}

# Read the hold slack of every hold endpoint
# Endpoints are the flip-flops' D, SI and SE pins, the clock gates' enables, the macros' inputs and the
# output ports. A pin with no hold check has no finite slack and is left out. Each keeps the hold buffers
# on the buffer string into it, so that runs can be compared.
proc near_hold {net} {
    set names {}
    while {$net ne "NULL"} {
        lassign [driver $net] inst pin
        if {$pin ne "Y" || ![dict exists $::buffers [$inst getName]]} {
            break
        }
        if {[dict exists $::hold [$inst getName]]} {
            lappend names [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return $names
}
set endpoints {}
set unchecked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set macro [$master isBlock]
    if {!$macro && ![string match SDFH* $cell] && ![string match ICG* $cell]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $cell] && $pin ni {D SI SE}} {
            continue
        }
        if {[string match ICG* $cell] && $pin ni {ENA SE}} {
            continue
        }
        set name "[$inst getName]/$pin"
        set timer [timer_pin $name]
        if {$macro && [get_property $timer is_clock]} {
            continue
        }
        set slack [finite [get_property $timer slack_min]]
        if {$slack eq ""} {
            incr unchecked
            continue
        }
        set kind [end_kind $iterm]
        set step ""
        if {$kind eq "SI" && [dict exists $relation [$inst getName]]} {
            set step [dict get $relation [$inst getName]]
        }
        lappend endpoints [list $name $kind $step $slack [near_hold [$iterm getNet]]]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set slack [finite [get_property [get_ports [$bterm getName]] slack_min]]
    if {$slack eq ""} {
        incr unchecked
        continue
    }
    lappend endpoints [list [$bterm getName] port "" $slack [near_hold [$bterm getNet]]]
}
progress "hold slack read at [llength $endpoints] endpoints, $unchecked pins without a hold check"

# Write the endpoints
set file [open $out/endpoints.csv w]
puts $file "endpoint,class,step,hold_slack_ps,hold_buffers"
foreach endpoint $endpoints {
    lassign $endpoint name kind step slack names
    puts $file [join [list [string map {\\ ""} $name] $kind $step [format %.2f $slack] \
        [string map {\\ ""} [join $names ";"]]] ,]
}
close $file

# Summarize the endpoints by class
puts "hold: endpoints by class"
puts [format "  %-20s %9s %11s %11s %13s" class endpoints "min slack" "mean slack" "hold buffers"]
foreach class $class_order {
    set group [lsearch -all -inline -index 1 $endpoints $class]
    if {![llength $group]} {
        continue
    }
    set slacks [lmap endpoint $group { lindex $endpoint 3 }]
    puts [format "  %-20s %9d %11.1f %11.1f %13d" $class_title($class) [llength $group] \
        [tcl::mathfunc::min {*}$slacks] [expr {[sum $slacks] / [llength $slacks]}] \
        [llength [lsort -unique [concat {*}[lmap endpoint $group { lindex $endpoint 4 }]]]]]
}
progress "wrote $out/steps.csv and $out/endpoints.csv"
