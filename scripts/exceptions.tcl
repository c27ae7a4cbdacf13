# Timing exception coverage in one mode

# Take the mode and the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set failed 0
set mode ""

# Record one result
proc result {ok what} {
    if {!$ok} {
        incr ::failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $::mode $what"
}

# Stop on an input that cannot be read
proc missing {what} {
    puts "FAIL $::mode: $what"
    exit 1
}

foreach name {IME_MODE IME_ODB IME_OUT IME_SYNCHRONIZERS IME_QUALIFIED IME_RESET_PORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        missing "$name is not set (scripts/exceptions.sh sets it from signoff/ime.toml)"
    }
}
set mode $::env(IME_MODE)
set odb $::env(IME_ODB)
set here $::env(IME_OUT)
set sdc [expr {[info exists ::env(IME_SDC)] ? $::env(IME_SDC) : "$root/constraints/ime.sdc"}]
set synchronizers [string map {. /} $::env(IME_SYNCHRONIZERS)]
set qualified [string map {. /} $::env(IME_QUALIFIED)]
set reset_ports $::env(IME_RESET_PORTS)
foreach path [list $odb $sdc] {
    if {![file readable $path]} {
        missing "cannot read $path"
    }
}
file mkdir $here
puts "exceptions: mode $mode, database $odb, constraints $sdc"

# Read the kit's slow Liberty, every Vt
# Coverage depends on the netlist and the constraints, not on delays, so one corner serves. The clock gate's
# rising arc has a condition on ENA and SE, and OpenSTA drops it where either is held at 1, which leaves every
# gated register unclocked in shift. A run-time copy of the sequential views drops the condition, as
# sign-off's timer does.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $here/$mode/liberty
foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $kit/asap7sc7p5t_$name
    }
    set source $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
        missing "no clock-gate arc to mend in [file tail $source]"
    }
    set copy $here/$mode/liberty/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}

# Read the macro views that sign-off reads
foreach view {fakeregfile_128x64 fakeram7_256x32} {
    set path $root/build/views/$view.lib
    if {![file exists $path]} {
        missing "no macro view at $path (make views)"
    }
    read_liberty $path
}

# Read the layout
read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
puts "exceptions: [llength [$block getInsts]] instances, [dict size $registers] registers, [llength $macros] macros"

# Note every exception as the SDC sets it
# Each command is noted with its line and the comment above it. False paths are held back until every
# exception has been enumerated, because a path that they remove can no longer be found.
set exceptions {}
set held {}
set file [open $sdc]
set sdc_lines [split [read $file] "\n"]
close $file

proc note_exception {command arguments} {
    set text ""
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame cmd] && [string match "$command *" [dict get $frame cmd]]} {
            set text [string trim [lindex [split [dict get $frame cmd] "\n"] 0]]
            break
        }
    }
    set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : [llength $::sdc_lines]}]
    while {$line > 0 && [string trim [lindex $::sdc_lines [expr {$line - 1}]]] ne $text} {
        incr line -1
    }
    if {$line == 0} {
        missing "cannot find '$text' in the constraints"
    }
    set comment {}
    set above [expr {$line - 2}]
    while {$above >= 0 && [regexp {^[^#\s]} [string trim [lindex $::sdc_lines $above]]]} {
        incr above -1
    }
    while {$above >= 0 && [string match "#*" [string trim [lindex $::sdc_lines $above]]]} {
        set comment [linsert $comment 0 [string trim [string range [string trim [lindex $::sdc_lines $above]] 1 end]]]
        incr above -1
    }
    set after [string trim [lindex $::sdc_lines $line]]
    if {$comment eq "" && [string match "#*" $after]} {
        set comment [list [string trim [string range $after 1 end]]]
    }
    if {$comment eq ""} {
        set comment [list none]
    }
    set comment [join [concat [list "[lindex $comment 0]."] [lrange $comment 1 end]] " "]
    set entry [dict create command $command arguments $arguments text $text line $line comment $comment]
    lappend ::exceptions $entry
    return [expr {[llength $::exceptions] - 1}]
}

# Call a command with a list of arguments
# OpenSTA reads the text of the calling command as a list, which {*} breaks, so the call is built as a list.
proc forward {command arguments} {
    eval [linsert $arguments 0 $command]
}

rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
    note_exception set_max_delay $args
    forward sdc_set_max_delay $args
}

rename set_false_path sdc_set_false_path
proc set_false_path {args} {
    lappend ::held [note_exception set_false_path $args]
}

# Refuse the exceptions that this script does not enumerate
foreach command {set_multicycle_path set_min_delay set_clock_groups set_disable_timing set_data_check} {
    if {[info commands $command] eq ""} {
        continue
    }
    rename $command sdc_$command
    proc $command {args} "
        note_exception $command \$args
        forward sdc_$command \$args
    "
}

# Constrain the mode
set ::env(SIGNOFF_MODE) $mode
if {[catch {read_sdc $sdc} message]} {
    missing "read_sdc stopped: $message"
}
set_propagated_clock [all_clocks]
puts "exceptions: [llength $exceptions] exceptions in $mode"

# Name the register group of an instance
# A bus register keeps its bus name without the bit and the synthesis suffix.
proc group_of {name} {
    set name [string map {\\ ""} $name]
    regsub {\$.*$} $name "" name
    regsub {\[[0-9]+\]$} $name "" name
    return $name
}

# Name the kind of an endpoint
proc kind_of {path_end pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set inst [get_full_name [$pin instance]]
    if {$inst in $::macros} {
        return "macro pin"
    }
    set checked [expr {![$path_end is_path_delay] || [$path_end is_gated_clock]}]
    set name [get_property $pin lib_pin_name]
    if {$name eq "ENA" || [$path_end is_gated_clock]} {
        return [expr {$checked ? "clock-gate enable" : "clock-gate enable, no check"}]
    }
    if {[dict exists $::registers $inst]} {
        switch -regexp -- $name {
            {^D$} { return "D" }
            {^SI$} { return "SI" }
            {^SE$} { return "SE" }
            {^(RESET|SET|CLR|PRE)} { return "async reset" }
        }
        return "register pin $name"
    }
    return [expr {$checked ? "gate input" : "gate input, no check"}]
}

# Name the startpoint of a path
proc start_of {path_end} {
    set pin [get_property $path_end startpoint]
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    return [list register [group_of [get_full_name [$pin instance]]]]
}

# Find where a path leaves its buffers
# Pins are listed from the endpoint back, and the flow's buffers carry no logic.
proc first_gate {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    foreach pin [lrange $pins 1 end] {
        set inst [$pin instance]
        if {[$pin is_top_level_port] || $inst eq "NULL"} {
            continue
        }
        set cell [$inst liberty_cell]
        if {$cell ne "NULL" && [$cell is_buffer]} {
            continue
        }
        return [get_full_name $inst]
    }
    return ""
}

# Turn an exception into path filters
proc filters_of {arguments} {
    set filters {}
    set sides {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
                lappend filters $word [lindex $arguments [incr i]]
            }
            -setup {
                lappend sides max
            }
            -hold {
                lappend sides min
            }
            -comment {
                incr i
            }
        }
    }
    return [list $filters $sides]
}

# Enumerate the paths that an exception matches
# Every distinct path to each endpoint is kept, up to a cap, so that each startpoint of a covered endpoint is
# seen. An endpoint at the cap fails, since its startpoints are then not all known.
set path_cap 200
proc covered {filters side} {
    set found {}
    set paths [forward find_timing_paths [concat $filters -path_delay $side -group_path_count 100000000 \
                   -endpoint_path_count $::path_cap -unique_paths_to_endpoint]]
    foreach path_end $paths {
        set pin [get_property $path_end endpoint]
        set name [get_full_name $pin]
        if {![dict exists $found $name]} {
            dict set found $name [dict create name $name kind [kind_of $path_end $pin] paths 0 routes {} \
                instance [expr {[$pin is_top_level_port] ? $name : [get_full_name [$pin instance]]}]]
        }
        dict with found $name {
            incr paths
            lappend routes [list {*}[start_of $path_end] [first_gate $path_end]]
        }
    }
    return $found
}

# Decide what one endpoint of an exception is
# A crossing ends on the first stage of a synchronizer whose source is a listed handshake register, or on a
# register that loads a listed held bus. A reset ends on the first stage of its synchronizer or on the input
# of the test_mode bypass that case analysis holds off, and in shift on whatever the bypass drives.
proc role_of {endpoint} {
    set kind [dict get $endpoint kind]
    set group [group_of [dict get $endpoint instance]]
    set roles {}
    foreach route [lsort -unique [dict get $endpoint routes]] {
        lassign $route start_kind start_name gate
        if {$start_kind eq "port" && $start_name in $::reset_ports} {
            if {![string match "*reset_sync/*" $gate]} {
                lappend roles [list bad "[dict get $endpoint name] from $start_name, first through $gate and not a reset synchronizer"]
            } elseif {[string match "*reset_sync/first" $group] && $kind eq "D"} {
                lappend roles [list ok "reset synchronizer [file dirname $group]"]
            } elseif {[string match "*reset_sync/*" $group] && $kind eq "gate input, no check"} {
                lappend roles [list ok "reset bypass gate in [file dirname $group], held off"]
            } elseif {$::mode eq "shift"} {
                lappend roles [list ok "reset bypass to [lindex [split $group /] 0]"]
            } else {
                lappend roles [list bad "reset bypass to $group outside shift"]
            }
        } elseif {$start_kind eq "register" && $start_name in $::synchronizers} {
            if {[string match "*_sync/first" $group] && ![string match "*reset_sync*" $group] && $kind eq "D"} {
                lappend roles [list ok "synchronizer [file dirname $group] from $start_name"]
            } else {
                lappend roles [list bad "$group from handshake register $start_name, not a synchronizer"]
            }
        } elseif {$start_kind eq "register" && $start_name in $::qualified} {
            if {$kind eq "D" && $group ni $::qualified} {
                lappend roles [list ok "held bus $group from $start_name"]
            } else {
                lappend roles [list bad "$group from held bus $start_name"]
            }
        } else {
            lappend roles [list bad "$group from $start_kind $start_name"]
        }
    }
    return [lsort -unique $roles]
}

# Enumerate every exception in this mode
# Each exception covers the endpoints of the paths that its -from, -through and -to select, on the sides it
# names. Held false paths are enumerated before they are set, and set afterwards.
set coverage {}
foreach index [lsearch -all [lmap entry $exceptions { dict get $entry command }] set_*] {
    set entry [lindex $exceptions $index]
    set command [dict get $entry command]
    lassign [filters_of [dict get $entry arguments]] filters sides
    if {$command ni {set_max_delay set_false_path}} {
        result 0 "line [dict get $entry line] $command is not enumerated by this script: [dict get $entry text]"
        continue
    }
    if {$command eq "set_max_delay"} {
        set sides max
    } elseif {$sides eq ""} {
        set sides {max min}
    }
    foreach side $sides {
        set started [clock milliseconds]
        set found [covered $filters $side]
        dict set coverage $index $side $found
        puts [format "exceptions: line %d %s, %s paths, %d endpoints (%.1f s)" [dict get $entry line] $command \
                  $side [dict size $found] [expr {([clock milliseconds] - $started) / 1000.0}]]
    }
}

# Set the held false paths
foreach index $held {
    forward sdc_set_false_path [dict get [lindex $exceptions $index] arguments]
}

# Report each exception
set detail [open $here/$mode.endpoints.txt w]
puts $detail "# mode $mode, database $odb, constraints $sdc"
set excepted {}
dict for {index sides} $coverage {
    set entry [lindex $exceptions $index]
    set line [dict get $entry line]
    set text [dict get $entry text]
    puts ""
    puts "exception $mode line $line: $text"
    puts "  comment: [dict get $entry comment]"
    dict for {side found} $sides {
        set tally {}
        set wrong {}
        set capped 0
        set most 0
        dict for {name endpoint} $found {
            dict set excepted $name 1
            set most [expr {max($most, [dict get $endpoint paths])}]
            if {[dict get $endpoint paths] >= $path_cap} {
                incr capped
            }
            foreach role [role_of $endpoint] {
                lassign $role verdict label
                if {$verdict eq "bad" && ![dict exists $wrong $name]} {
                    dict set wrong $name "$name ($label)"
                }
                dict incr tally [list $verdict $label [dict get $endpoint kind]]
                puts $detail "line $line $side $verdict [dict get $endpoint kind] $name: $label"
            }
        }

        # Print the table of this side
        puts "  $side paths: [dict size $found] endpoints, at most $most distinct paths to one"
        foreach key [lsort [dict keys $tally]] {
            lassign $key verdict label kind
            puts [format "    %-4s %6d  %-22s %s" [expr {$verdict eq "bad" ? "BAD" : ""}] [dict get $tally $key] $kind $label]
        }

        # Judge the exception
        set what "line $line $side ($text): [dict size $found] endpoints"
        if {[dict size $found] == 0} {
            result 1 "$what, it matches no path in this mode"
        } elseif {[dict size $wrong]} {
            result 0 "$what, [dict size $wrong] outside what its comment names, first [lindex [dict values $wrong] 0]"
        } elseif {$capped} {
            result 0 "$what, $capped of them have $path_cap paths or more, so not every startpoint is known"
        } else {
            result 1 "$what, all of them what its comment names"
        }

        # Confirm that a false path now removes what it matched
        if {[dict get $entry command] eq "set_false_path"} {
            lassign [filters_of [dict get $entry arguments]] filters
            set left [llength [forward find_timing_paths [concat $filters -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]]]
            result [expr {$left == 0}] "line $line $side: $left paths still timed once the false path is set"
        }
    }
}
close $detail

# Count the timed endpoints
set timed [dict create max {} min {} all {}]
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        dict set timed $side $name 1
        dict set timed all $name 1
    }
}
puts ""
foreach side {max min} {
    if {[dict size [dict get $timed $side]] == 0} {
        result 0 "no endpoint is timed on $side paths"
    }
}
puts [format "REPORT %s timed endpoints: %d setup, %d hold, %d in all; %d of them under an exception" $mode \
          [dict size [dict get $timed max]] [dict size [dict get $timed min]] [dict size [dict get $timed all]] [dict size $excepted]]
puts "exceptions: endpoints listed in $here/$mode.endpoints.txt"

exit [expr {$failed > 0}]
