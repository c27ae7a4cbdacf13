# Khulna-IME timing models against flat timing

set root [file dirname [file dirname [file normalize [info script]]]]

# Allow the model 5 ps more slack than flat timing, half the hold uncertainty, so that a top closed on it keeps half that margin
set tolerance 5.0

proc stop {text} {
    puts "FAIL $::corner $::view: $text"
    exit 1
}

# Take the inputs
set corner ""
set view ""
foreach name {IME_VIEW IME_CORNER IME_HANDOFF IME_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set (scripts/model_check.sh sets it)"
    }
}
set view $::env(IME_VIEW)
set corner $::env(IME_CORNER)
set handoff $::env(IME_HANDOFF)
set out $::env(IME_OUT)
set stem [string tolower $corner]
if {$view ni {flat model} || $corner ni {SS FF}} {
    stop "view must be flat or model and corner SS or FF"
}
set sdc $handoff/ime_func.sdc
set results $out/flat_$stem.tcl
set needed [list $sdc]
if {$view eq "flat"} {
    if {![info exists ::env(IME_NETLIST)]} {
        stop "IME_NETLIST is not set"
    }
    set netlist $::env(IME_NETLIST)
    set spef $handoff/ime_$stem.spef
    lappend needed $netlist $spef
} else {
    set model $handoff/ime_$stem.lib
    set early_model $handoff/ime_${stem}_min.lib
    lappend needed $model $early_model $results
}
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    lappend needed $root/build/views/$macro.lib
}
foreach path $needed {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
file mkdir $out
puts "model_check: $corner $view timing from $handoff"

# Read the kit cells of this corner and the macro views
# These are the files that the hand-off session reads when it writes the model.
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {L R SL} {
    foreach group [list AO_${flavor}VT_${corner}_nldm_211120.lib.gz INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
                       OA_${flavor}VT_${corner}_nldm_211120.lib.gz SEQ_${flavor}VT_${corner}_nldm_220123.lib \
                       SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$group
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
    read_liberty $root/build/views/$macro.lib
}

# Group the ports by interface, direction and clock
# Every budgeted port has a -max and a -min delay on one clock. The reset ports and test pins have none, and
# the crossings between clk and cfg_clk are bounds that ignore clock latency, which a model's arcs contain,
# so none of them is compared here.
set file [open $sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(max|min) -add_delay}
append pattern { -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set groups {}
set references {}
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} {
        continue
    }
    if {![regexp $pattern $line -> direction delay clock side reference port]} {
        stop "cannot parse this line of $sdc: [string range $line 0 160]"
    }
    set key [list [lindex [split $port _] 0] [expr {$direction eq "input" ? "in" : "out"}] $clock]
    if {![dict exists $groups $key] || $port ni [dict get $groups $key]} {
        dict lappend groups $key $port
    }
    dict set references $reference 1
    lappend delays [list $line $direction $delay $side $reference]
}
if {![dict size $groups]} {
    stop "$sdc has no port delays"
}
puts "model_check: [dict size $groups] port groups and [dict size $references] reference pins in $sdc"

# Find the worst slack of a group, empty without a path
# The path ends are read at once, because the next find_timing_paths frees them.
proc worst {key side} {
    lassign $key prefix direction clock
    set ports [get_ports [dict get $::groups $key]]
    if {$direction eq "in"} {
        set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
    }
    set slack ""
    foreach end $ends {
        set value [get_property $end slack]
        if {![string is double -strict $value]} {
            stop "slack '$value' of [join $key] is not a number"
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Time the final netlist with its parasitics
if {$view eq "flat"} {
    puts "model_check: $corner flat: reading $netlist and $spef"
    read_verilog $netlist
    link_design ime
    read_spef $spef
    source $sdc

    set file [open $results.part w]
    dict for {key ports} $groups {
        set setup [worst $key max]
        set hold [worst $key min]
        set shown [lmap slack [list $setup $hold] {expr {$slack eq "" ? "none" : $slack}}]
        puts "model_check: $corner flat [join $key] setup [lindex $shown 0] hold [lindex $shown 1]"
        puts $file [list dict set flat $key [list $setup $hold]]
    }

    # Record the clock arrival at each reference pin
    # OpenSTA counts a port delay from the late arrival at its pin for setup and from the early one for hold,
    # at inputs and outputs alike.
    foreach name [dict keys $references] {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set arrivals {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                stop "no clock arrives at $name"
            }
            lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
        puts "model_check: $corner flat reference $name early [lindex $arrivals 0] late [lindex $arrivals 1]"
        puts $file [list dict set arrival $name $arrivals]
    }
    close $file
    file rename -force $results.part $results
    puts "REPORT $corner flat [dict size $groups] groups"
    exit 0
}

# Take the flat figures of this corner
set flat {}
set arrival {}
source $results
# Read the late model for setup and the early one for hold, as a top does
puts "model_check: $corner model: reading $model and $early_model"
read_liberty -max $model
read_liberty -min $early_model

# Wrap the model in a netlist of its own
set cell [get_lib_cells ime_$stem/ime]
set wrapper $out/ime_model_$stem.v
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
        continue
    }
    set name [$port bus_name]
    set range ""
    if {[$port is_bus]} {
        regexp {^(\w+)(\[\d+:\d+\])$} $name -> name range
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
}
$ports finish
set file [open $wrapper w]
puts $file "module ime_model ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  ime u_ime ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ime_model

# Move the port delays onto the clock ports
# The model has no inner pins, so each delay that counts from a reference pin is counted from the clock's
# source instead, with that pin's flat arrival added to an input delay or taken from an output delay.
set edits {}
foreach item $delays {
    lassign $item line direction delay side reference
    if {![dict exists $arrival $reference]} {
        stop "$results has no arrival at $reference"
    }
    lassign [dict get $arrival $reference] early late
    set shift [expr {$side eq "max" ? $late : $early}]
    if {$direction eq "output"} {
        set shift [expr {-$shift}]
    }
    regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} moved
    regsub {^(set_\w+_delay) \S+} $moved "\\1 [format %.4f [expr {$delay + $shift}]]" moved
    dict set edits $line $moved
}
set lines {}
foreach line [split $text \n] {
    if {[dict exists $edits $line]} {
        lappend lines [dict get $edits $line]
    } elseif {[regexp {^current_design } $line]} {
        continue
    } elseif {[regexp {get_(pins|cells|nets) } $line]} {
        stop "$sdc names an inner object that the model lacks: [string range $line 0 160]"
    } else {
        lappend lines $line
    }
}
set moved $out/ime_model_$stem.sdc
set file [open $moved w]
puts $file [join $lines \n]
close $file
source $moved

# Compare each group with flat timing
set failures {}
set rows {}
dict for {key ports} $groups {
    if {![dict exists $flat $key]} {
        stop "$results has no figures for [join $key]"
    }
    lassign [dict get $flat $key] flat_setup flat_hold
    set model_setup [worst $key max]
    set model_hold [worst $key min]
    set label "[lindex $key 0]_ [lindex $key 1]"
    set row [list $label [lindex $key 2] [llength $ports]]
    foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
        if {$model_slack eq "" || $flat_slack eq ""} {
            lappend row [expr {$model_slack eq "" ? "none" : [format %.1f $model_slack]}] \
                [expr {$flat_slack eq "" ? "none" : [format %.1f $flat_slack]}] -
            set view_name [expr {$model_slack eq "" ? "model" : "flat netlist"}]
            lappend failures "$label [lindex $key 2] $check has no path in the $view_name"
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        lappend row [format %.1f $model_slack] [format %.1f $flat_slack] [format %+.1f $difference]
        if {$difference > $tolerance} {
            lappend failures [format "%s %s %s: the model reads %.1f ps, %.1f ps more than flat timing" $label \
                                  [lindex $key 2] $check $model_slack $difference]
        }
    }
    lappend rows $row
}

# Print the table
set format "  %-10s %-8s %5s %12s %11s %6s %11s %10s %6s"
puts "model_check: $corner slack in ps, model minus flat, tolerance $tolerance ps"
puts [format $format Group Clock Ports "Model setup" "Flat setup" Diff "Model hold" "Flat hold" Diff]
foreach row $rows {
    puts [format $format {*}$row]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $corner $failure"
    }
} else {
    puts "PASS $corner every group within $tolerance ps of flat timing"
}
puts "REPORT $corner model [llength $rows] groups"
exit [expr {[llength $failures] ? 1 : 0}]
