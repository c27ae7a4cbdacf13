# Clock arrival spread of the compute tree

# Read the slow corner and the macro views
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $kit/asap7sc7p5t_$name
    }
}
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    set path $root/build/views/$view.lib
    if {![file exists $path]} {
        puts "FAIL clock spread: no macro view at $path (make views)"
        exit 1
    }
    read_liberty $path
}

# Read the database and its parasitics
# With no SPEF named, the wires are estimated from placement on M5, as the tree was built.
set odb $::env(IME_ODB)
if {![file exists $odb]} {
    puts "FAIL clock spread: no database at $odb"
    exit 1
}
read_db $odb
source $root/flow/setup.tcl
if {[info exists ::env(IME_SPEF)] && $::env(IME_SPEF) ne ""} {
    read_spef $::env(IME_SPEF)
    set parasitics [file tail $::env(IME_SPEF)]
} else {
    set_wire_rc -signal -layer M3
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/ime.sdc
set_propagated_clock [all_clocks]
puts "clock spread: [file tail $odb] at SS with $parasitics"

# Walk a clock pin back to the port
# Counts the clock gates and buffers or inverters on the way and notes the first gate met.
proc trace {iterm} {
    set gates 0
    set buffers 0
    set gate ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            incr buffers
            set net [[$inst findITerm A] getNet]
        } else {
            return [list -1 -1 "$master [$inst getName]"]
        }
    }
    return [list $gates $buffers $gate]
}

# Gather every sink of clk
set sinks {}
foreach inst [[ime::block] getInsts] {
    set master [$inst getMaster]
    set macro [$master isBlock]
    if {!$macro && ![string match SDF* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {CLK clk rclk wclk}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {$pin eq "" || "clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL clock spread: no arrival at [$inst getName]/$name"
            exit 1
        }
        lassign [trace $iterm] gates buffers gate
        if {$gates < 0} {
            puts "FAIL clock spread: [$inst getName]/$name is clocked through $gate"
            exit 1
        }
        lassign [$inst getLocation] x y
        lappend sinks [list [expr {$macro ? "macro" : "register"}] $arrival $gates $buffers \
            [ime::microns $x] [ime::microns $y] [$inst getName] $gate]
    }
}
if {[llength $sinks] == 0} {
    puts "FAIL clock spread: no sink of clk"
    exit 1
}

# Add up a list
proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

# Summarize a group of sinks
proc summary {label group} {
    set arrivals [lmap sink $group { lindex $sink 1 }]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}]
    puts [format "  %-34s %6d sinks  min %6.1f  max %6.1f  mean %6.1f  spread %6.1f ps" \
        $label [llength $group] $low $high $mean [expr {$high - $low}]]
}

# Report by kind, gate levels and buffer levels
set registers [lsearch -all -inline -index 0 $sinks register]
set macros [lsearch -all -inline -index 0 $sinks macro]
puts "clock spread: all sinks"
summary "registers" $registers
if {[llength $macros]} {
    summary "macro clock pins" $macros
}
puts "clock spread: registers by clock gates on the path"
foreach gates [lsort -integer -unique [lmap sink $registers { lindex $sink 2 }]] {
    summary "$gates gates" [lsearch -all -inline -index 2 -integer $registers $gates]
}
puts "clock spread: registers by buffers and inverters on the path"
foreach buffers [lsort -integer -unique [lmap sink $registers { lindex $sink 3 }]] {
    summary "$buffers buffers" [lsearch -all -inline -index 3 -integer $registers $buffers]
}

# Report by region of the die
# The die is cut into a 3 x 3 grid, west to east and south to north.
lassign [ime::core] left bottom right top
puts "clock spread: registers by region, south row first"
foreach row {0 1 2} {
    foreach column {0 1 2} {
        set group {}
        foreach sink $registers {
            set x [lindex $sink 4]
            set y [lindex $sink 5]
            if {min(2, int(3 * ($x - $left) / ($right - $left))) == $column
                    && min(2, int(3 * ($y - $bottom) / ($top - $bottom))) == $row} {
                lappend group $sink
            }
        }
        if {[llength $group]} {
            summary "row $row column $column" $group
        }
    }
}

# Report by clock gate
puts "clock spread: registers behind each clock gate, by mean arrival"
set gated {}
foreach sink $registers {
    set gate [lindex $sink 7]
    if {$gate eq ""} {
        set gate "(no gate)"
    }
    dict lappend gated $gate $sink
}
set rows {}
dict for {gate group} $gated {
    set arrivals [lmap sink $group { lindex $sink 1 }]
    lappend rows [list $gate [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}] $group]
}
foreach row [lsort -real -index 1 $rows] {
    summary [lindex $row 0] [lindex $row 2]
}

# List the earliest and latest registers
set ordered [lsort -real -index 1 $registers]
puts "clock spread: earliest registers"
foreach sink [lrange $ordered 0 4] {
    puts [format "  %6.1f ps  %d gates  %d buffers  at %6.1f %6.1f  %s" {*}[lrange $sink 1 6]]
}
puts "clock spread: latest registers"
foreach sink [lrange $ordered end-4 end] {
    puts [format "  %6.1f ps  %d gates  %d buffers  at %6.1f %6.1f  %s" {*}[lrange $sink 1 6]]
}
