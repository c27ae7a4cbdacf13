# Leakage by threshold voltage

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Stop on an input that is missing
proc missing {what} {
    puts "FAIL leakage: $what"
    exit 1
}

# Check the inputs
# Sign-off reads power at TT, the typical corner, since [power] in signoff/ime.toml names none. Setup is read
# at SS with sign-off's extraction of the same database. IME_ACTIVITY is optional: sign-off's activity of the
# same database (activity/activity.tcl in its output folder). Without it the state-dependent leakage is
# weighted by the default input activity, which read release 1.0's standard cells a fifth lower than the
# workload did.
foreach name {IME_FINAL_ODB IME_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        missing "$name is not set"
    }
}
set odb $::env(IME_FINAL_ODB)
set spef $::env(IME_SPEF)
set activity [expr {[info exists ::env(IME_ACTIVITY)] ? $::env(IME_ACTIVITY) : ""}]
foreach path [concat $odb $spef $activity] {
    if {![file exists $path]} {
        missing "no file at $path"
    }
}
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    if {![file exists $root/build/views/$view.lib]} {
        missing "no macro view at $root/build/views/$view.lib (make views)"
    }
}

# Read the kit's cells at TT and SS
# The clock gate's rising arc has a condition on ENA and SE that OpenSTA drops where either is held at 1, so
# a run-time copy of the sequential views drops it, as scripts/path_classes.tcl does.
set scratch $root/build/leakage
file mkdir $scratch
define_corners TT SS
foreach corner {TT SS} {
    foreach vt {RVT LVT SLVT} {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $kit/asap7sc7p5t_$name
        }
        set source $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set file [open $source]
        set text [read $file]
        close $file
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set copy $scratch/[file tail $source]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        read_liberty -corner $corner $copy
    }
    foreach view {fakeregfile_128x64 fakeram7_256x32} {
        read_liberty -corner $corner $root/build/views/$view.lib
    }
}

# Read the layout, the SS parasitics and the functional constraints
read_db $odb
read_spef -corner SS $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/ime.sdc
set_propagated_clock [all_clocks]
if {$activity ne ""} {
    namespace eval ::so {}
    source $activity
}
puts "leakage: [file tail $odb], TT leakage, SS setup with [file tail $spef], activity [expr {$activity eq "" ? "default" : [file tail $activity]}]"

# Sum leakage by Vt and bin the SLVT cells by slack
# Pin slack is the worse of the two corners. TT has no parasitics and is faster on every arc, so it can only
# be the worse where a path has more than a period of slack, and each bin is that of SS.
set bins {{below 20 ps} 20 {20 to 50 ps} 50 {50 to 100 ps} 100 {above 100 ps} inf}
set tt [sta::find_scene TT]
set flavors {SL SLVT L LVT R RVT}
foreach {suffix vt} $flavors {
    dict set count $vt 0
    dict set leakage $vt 0.0
}
dict set count macro 0
dict set leakage macro 0.0
foreach {bin limit} $bins {
    dict set slvt_bins $bin 0
}
dict set slvt_bins untimed 0
set physical 0
set worst_slvt ""
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        incr physical
        continue
    }
    set power [sta::instance_power $inst $tt]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> suffix]} {
        set vt [dict get $flavors $suffix]
    } elseif {$cell in {fakeregfile_128x64 fakeram7_256x32}} {
        set vt macro
    } else {
        missing "cell $cell of [get_full_name $inst] has no known Vt"
    }
    dict incr count $vt
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
    if {$vt ne "SLVT"} {
        continue
    }
    set slack inf
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < 1e20 && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$slack eq "inf"} {
        dict incr slvt_bins untimed
        continue
    }
    if {$worst_slvt eq "" || $slack < $worst_slvt} {
        set worst_slvt $slack
    }
    foreach {bin limit} $bins {
        if {$limit eq "inf" || $slack < $limit} {
            dict incr slvt_bins $bin
            break
        }
    }
}

# Report the sums
set cells [expr {[dict get $count SLVT] + [dict get $count LVT] + [dict get $count RVT]}]
if {!$cells} {
    missing "no standard cell in $odb"
}
set cell_leakage [expr {[dict get $leakage SLVT] + [dict get $leakage LVT] + [dict get $leakage RVT]}]
foreach vt {SLVT LVT RVT} {
    puts [format "REPORT leakage %s %d cells (%.1f%% of standard cells) %.4f mW (%.1f%% of standard-cell leakage)" \
        $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $cells}] \
        [expr {1e3 * [dict get $leakage $vt]}] [expr {100.0 * [dict get $leakage $vt] / $cell_leakage}]]
}
puts [format "REPORT leakage standard cells %d %.4f mW, macros %d %.4f mW, total %.4f mW (%d fill, tap and decap cells left out)" \
    $cells [expr {1e3 * $cell_leakage}] [dict get $count macro] [expr {1e3 * [dict get $leakage macro]}] \
    [expr {1e3 * ($cell_leakage + [dict get $leakage macro])}] $physical]
foreach {bin number} $slvt_bins {
    puts [format "REPORT SLVT setup slack at SS %s: %d cells" $bin $number]
}
if {$worst_slvt ne ""} {
    puts [format "REPORT SLVT worst setup slack at SS %.1f ps" $worst_slvt]
}
