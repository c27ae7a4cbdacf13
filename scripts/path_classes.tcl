# Worst paths by class at one corner

# Take the corner and the check
# Setup is read at SS and hold at FF, as the run record of the release compares them.
set corner $::env(IME_CORNER)
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Stop on an input that is missing
proc missing {what} {
    puts "FAIL paths $::corner: $what"
    exit 1
}

# Read the kit's cells and the macro views
# The clock gate's rising arc has a condition on ENA and SE that OpenSTA drops where either is held at 1, so
# a run-time copy of the sequential views drops it, as scripts/clock_targets.tcl does.
set scratch $root/build/paths/$corner
file mkdir $scratch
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
    set copy $scratch/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    set path $root/build/views/$view.lib
    if {![file exists $path]} {
        missing "no macro view at $path (make views)"
    }
    read_liberty $path
}

# Read the layout, its parasitics and the functional constraints
set odb $::env(IME_FINAL_ODB)
set spef $::env(IME_SPEF)
foreach path [list $odb $spef] {
    if {![file exists $path]} {
        missing "no file at $path"
    }
}
read_db $odb
read_spef $spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/ime.sdc
set_propagated_clock [all_clocks]
puts "paths: $corner $delay, [file tail $odb] with [file tail $spef]"

# Sort a path into its class
# The first rule that matches wins: crossings, then ports, then the filter-state loop through the two-port
# macros, other macro reads and writes, the accumulate loop, the SINR pipeline, and the rest by endpoint unit.
proc class_of {start end start_clock end_clock} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[get_property $start is_port] ? $start_name : ""}]
    set end_port [expr {[get_property $end is_port] ? $end_name : ""}]
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return "crossing $start_clock to $end_clock"
    }
    if {$start_port ne ""} {
        regexp {^([a-z]+_)} $start_port prefix
        return "port ${prefix} in"
    }
    if {$end_port ne ""} {
        regexp {^([a-z]+_)} $end_port prefix
        return "port ${prefix} out"
    }
    if {[string match u_filter/u_fs_* $start_name] || [string match u_filter/u_fs_* $end_name]} {
        return "filter state through the macros"
    }
    set macro {^u_[a-z_]+/u_(ce_[a-z0-9]+|rpt_ram)/u_macro/}
    if {[regexp $macro $start_name]} {
        return "macro read"
    }
    if {[regexp $macro $end_name]} {
        return "macro write"
    }
    set start_unit [lindex [split $start_name /] 0]
    set end_unit [lindex [split $end_name /] 0]
    if {$start_unit eq "u_accum" && $end_unit eq "u_accum"} {
        return "accumulate loop"
    }
    if {$start_unit eq "u_sinr" && $end_unit eq "u_sinr"} {
        return "SINR pipeline"
    }
    return "other, ending in $end_unit"
}

# Find the worst path of every endpoint
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $paths]} {
    missing "no timed path"
}
puts "paths: $corner [llength $paths] endpoints timed"

# Keep the worst of each class
set worst {}
set unparsed 0
foreach path $paths {
    if {$path eq "NULL" || [catch {get_property $path startpoint} start] || $start eq "NULL"} {
        incr unparsed
        continue
    }
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        continue
    }
    set class [class_of $start $end $start_clock $end_clock]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
}

# Stop on a path that could not be read
if {$unparsed} {
    missing "$unparsed paths without a startpoint"
}

# Report each class with the head of its worst path
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts [format "REPORT %s %s | %s | %d endpoints | slack %.1f ps | from %s | to %s" \
        $corner $delay $class [dict get $count $class] $slack [get_full_name $start] [get_full_name $end]]
}
foreach class [lsort [dict keys $worst]] {
    lassign [dict get $worst $class] slack start end
    puts "paths: $corner $class"
    report_checks -path_delay $delay -from $start -to $end -format full -digits 1 -fields {fanout}
}
