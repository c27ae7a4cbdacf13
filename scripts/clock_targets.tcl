# Clock insertion, skew and slew at one corner and mode

# Take the corner and mode
set mode $::env(IME_MODE)
set corner $::env(IME_CORNER)
set here $::env(IME_OUT)
set root [file dirname [file dirname [file normalize [info script]]]]
set tag "$mode $corner"
set failed 0

# Record one result
proc result {ok what} {
    if {!$ok} {
        incr ::failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
}

# Stop on an input that is missing
proc missing {what} {
    foreach clock {clk cfg_clk} {
        puts "FAIL $clock $::tag: $what"
    }
    exit 1
}

# Read the kit's Liberty of the corner, every Vt
# The clock gate's rising arc has a condition on ENA and SE, and OpenSTA drops it where either is held at 1,
# which leaves every gated register unclocked in shift. A run-time copy of the sequential views drops the
# condition, as sign-off's timer does.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $here/liberty
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$name
    }
    set source $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set copy $here/liberty/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    puts "clocks: $tag, [file tail $source] with $mended clock-gate arcs mended"
}

# Read the macro views that sign-off reads
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    set path $root/build/views/$view.lib
    if {![file exists $path]} {
        missing "no macro view at $path (make views)"
    }
    read_liberty $path
}

# Read the layout and its parasitics
set odb $::env(IME_FINAL_ODB)
set spef $::env(IME_SPEF)
if {![file exists $odb]} {
    missing "no final database at $odb"
}
if {![file exists $spef]} {
    missing "no parasitics at $spef"
}
read_db $odb
read_spef $spef
puts "clocks: $tag, [file tail $odb] with [file tail $spef]"

# Note every clock-path slew limit that the SDC sets
rename set_max_transition sdc_set_max_transition
set slew_limits {}
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set objects [lindex $args end]
        set value [lindex [lsearch -all -inline -not -glob [lrange $args 0 end-1] -*] 0]
        foreach clock $objects {
            if {[catch {get_name $clock} name]} {
                set name $clock
            }
            dict set ::slew_limits $name $value
        }
    }
    sdc_set_max_transition {*}$args
}

# Constrain the mode with propagated clocks
# IME_SDC names another file to read in place of the project's SDC, such as a copy with a limit added.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[info exists ::env(IME_SDC)]} {
    read_sdc $::env(IME_SDC)
} else {
    read_sdc $root/constraints/ime.sdc
}
set_propagated_clock [all_clocks]

# Find the macro clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
        }
    }
}

# Summarize latencies in ps
proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# Measure insertion and skew of each clock
# Latency is the late arrival of the rising edge at each sink, with the SDC's derates, from the clock port.
# Skew is the spread of those arrivals over all sinks, registers and macros together.
foreach clock {clk cfg_clk} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        if {$pin ni $macro_pins} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set macros {}
    foreach pin $macro_pins {
        if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
            lappend macros [get_property $pin arrival_max_rise]
        }
    }
    set sinks [concat $registers $macros]
    set unclocked [llength [lsearch -all -not -regexp $sinks {^-?[0-9.e+-]+$}]]
    if {[llength $registers] == 0 || $unclocked > 0} {
        result 0 "$clock $tag: [llength $registers] register clock pins, $unclocked sinks without an arrival"
        continue
    }
    lassign [summary $registers] low high mean
    puts [format "REPORT %s %s insertion at %d register clock pins: min %.1f, max %.1f, mean %.1f ps" $clock $tag [llength $registers] $low $high $mean]
    if {[llength $macros]} {
        lassign [summary $macros] low high mean
        puts [format "REPORT %s %s insertion at %d macro clock pins: min %.1f, max %.1f, mean %.1f ps" $clock $tag [llength $macros] $low $high $mean]
    }
    lassign [summary $sinks] low high mean
    puts [format "REPORT %s %s skew %.1f ps over %d sinks (arrivals %.1f to %.1f ps)" $clock $tag [expr {$high - $low}] [llength $sinks] $low $high]

    # Hold the compute tree to its targets at SS
    if {$clock ne "clk" || $corner ne "SS"} {
        continue
    }
    lassign [summary $registers] low high register_mean
    set skew [expr {$high - $low}]
    result [expr {$skew <= 50.0}] [format "%s %s register skew %.1f ps, target at most 50 ps" $clock $tag $skew]
    if {[llength $macros] == 0} {
        result 0 "$clock $tag: no macro clock pin found"
        continue
    }
    lassign [summary $macros] low high
    set early [expr {$low - $register_mean}]
    set late [expr {$high - $register_mean}]
    result [expr {$early >= 30.0 && $late <= 80.0}] [format "%s %s macro clock pins %.1f to %.1f ps after the registers' mean, target 30 to 80 ps" $clock $tag $early $late]
    result [expr {$high - $low <= 30.0}] [format "%s %s macro clock pin spread %.1f ps, target at most 30 ps" $clock $tag [expr {$high - $low}]]
}

# Read the slew at every pin of the clock tree
# Every pin on a clock net counts: buffer, inverter and gate inputs and outputs, register and macro clock
# pins. The worst of rise and fall at the late corner is taken.
set worst {}
set over {}
set counted {}
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set slew [get_property $pin slew_max]
        foreach clock [get_property $pin clocks] {
            set clock [get_name $clock]
            dict incr counted $clock
            if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
                dict set worst $clock [list $slew $name]
            }
            if {[dict exists $slew_limits $clock] && $slew > [dict get $slew_limits $clock]} {
                dict incr over $clock
            }
        }
    }
}
foreach clock {clk cfg_clk} {
    if {![dict exists $worst $clock]} {
        result 0 "$clock $tag: no clock-tree pin found"
        continue
    }
    lassign [dict get $worst $clock] slew name
    set pins [dict get $counted $clock]
    if {[dict exists $slew_limits $clock]} {
        set limit [dict get $slew_limits $clock]
        set count [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
        result [expr {$count == 0}] [format "%s %s clock-tree slew %.1f ps at %s, limit %s ps from the SDC (%d of %d pins over)" $clock $tag $slew $name $limit $count $pins]
    } else {
        puts [format "REPORT %s %s clock-tree slew %.1f ps at %s, worst of %d pins (the SDC sets no -clock_path limit)" $clock $tag $slew $name $pins]
    }
}

exit [expr {$failed > 0}]
