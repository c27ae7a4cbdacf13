# Khulna-IME timing models at one corner

source [file join [file dirname [file normalize [info script]]] views.tcl]

set corner [string toupper $::env(IME_CORNER)]
set stem [string tolower $corner]
set spef $ime_views::handoff/ime_$stem.spef
set model $ime_views::handoff/ime_$stem.lib
set early_model $ime_views::handoff/ime_${stem}_min.lib

# Load only this corner
# With both corners in one session, write_timing_model gives the fast view the slow clock-to-output.
puts "handoff: reading the $corner cells and $ime_views::final.odb"
ime_views::read_corner $corner
read_db $ime_views::final.odb
set block [ord::get_db_block]

# Extract the parasitics
# The kit has one set of extraction rules, so the SS and FF files hold the same parasitics.
puts "handoff: extracting the $corner parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $ime_views::kit/rcx_patterns.rules
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "handoff: nothing extracted from $ime_views::final.odb, which must be routed"
}
read_spef $spef
puts "handoff: wrote $spef"

# Read the constraints
# The global cell derate is noted on the way, because the top puts it on the model's own delays.
set derate {}
rename set_timing_derate ime_views::set_timing_derate
proc set_timing_derate {args} {
    if {[llength $args] == 3 && [lindex $args 2] eq "-cell_delay"} {
        dict set ::derate [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    ime_views::set_timing_derate {*}$args
}
ime_views::read_func_constraints
rename set_timing_derate {}
rename ime_views::set_timing_derate set_timing_derate
if {![dict exists $derate early] || ![dict exists $derate late]} {
    error "handoff: the constraints set no global early and late cell derate"
}

# Measure every input check flat
# write_timing_model leaves out the derates and times each path from an ideal edge at its pin, so each check
# is measured here with the constraints' drivers, loads and derates. It is the delay from the input port to
# the register, less the clock's delay to it, plus the register's own setup or hold.
puts "handoff: measuring the $corner input checks flat"

# Silence the period search between the clocks
# clk and cfg_clk are asynchronous, and every search from an input that reaches both says they share no period.
suppress_message STA 1010
set sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend sources [get_full_name $source]
    }
}
set flat_checks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources} {
        continue
    }
    foreach rise_fall {rise fall} {
        foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max -group_path_count 1 \
                         -endpoint_path_count 1] {
            if {![$end is_check] || [$end is_path_delay]} {
                continue
            }
            set clock [get_name [$end target_clk]]
            set data [expr {[sta::time_sta_ui [$end data_arrival_time]]
                            - [sta::time_sta_ui [[[$end path] start_path] arrival]]}]
            set latency [sta::time_sta_ui [$end target_clk_delay]]
            set margin [sta::time_sta_ui [$end margin]]
            if {[$end min_max] eq "max"} {
                set check [list setup [expr {$data - $latency + $margin}]]
            } else {
                set check [list hold [expr {$latency - $data + $margin}]]
            }
            dict set flat_checks $name $clock [lindex $check 0] $rise_fall [lindex $check 1]
        }
    }
}
puts "handoff: measured the checks of [dict size $flat_checks] inputs"

# Measure each output's clock-to-output delay flat
set flat_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rise_fall {rise fall} {
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $side]
            if {$path ne "NULL" && $path ne ""} {
                dict set flat_outputs $name $side $rise_fall [sta::time_sta_ui [$path arrival]]
            }
        }
    }
}
puts "handoff: measured the clock-to-output delays of [dict size $flat_outputs] outputs"

# Write the model
puts "handoff: writing the $corner timing model"
write_timing_model -library_name ime_$stem -cell_name ime $model

# Give the model the die's area and supply pins
# write_timing_model counts only the instances, so a parent would see 14,003 um2 for a 24,776 um2 footprint,
# and it writes VDD and VSS as signal inputs, which a parent's synthesis would try to drive.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
set file [open $model]
set text [read $file]
close $file
set edits {
    {(cell \("ime"\) \{\s*area : )[0-9.eE+-]+} {\1@AREA@}
    {(\n(\s*)nom_voltage\s*: ([0-9.]+);)} {\1@NL@\2voltage_map (VDD, \3);@NL@\2voltage_map (VSS, 0.0);}
    {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}
        {pg_pin("VDD") {@NL@      voltage_name : VDD;@NL@      pg_type : primary_power;@NL@    }}
    {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}
        {pg_pin("VSS") {@NL@      voltage_name : VSS;@NL@      pg_type : primary_ground;@NL@    }}
}
foreach {pattern replacement} $edits {
    if {[regsub $pattern $text [string map [list @AREA@ $die_area @NL@ \n] $replacement] text] != 1} {
        error "handoff: $model does not match $pattern once"
    }
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "handoff: area $die_area um2 and supply pins VDD and VSS in $model"

# Check the model's ports
# write_timing_model leaves the model loaded as library ime_ss or ime_ff, so it is checked as written.
set cell [get_lib_cells ime_$stem/ime]
set ports {}
foreach port [get_lib_pins ime_$stem/ime/*] {
    dict set ports [get_name $port] 1
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "handoff: $model lacks ports [lrange $missing 0 9]"
}

# Count the arcs of each clock
foreach clock {clk cfg_clk} {
    set checks 0
    set outputs 0
    foreach set [$cell timing_arc_sets] {
        set from [$set from]
        if {$from eq "NULL" || [$from name] ne $clock} {
            continue
        }
        switch -glob -- [$set role] {
            setup - hold { incr checks }
            "Reg Clk to Q" { incr outputs }
        }
    }
    if {$checks == 0 || $outputs == 0} {
        error "handoff: $model has $checks setup and hold arcs and $outputs output arcs on $clock"
    }
    puts "handoff: $clock has $checks setup and hold arcs and $outputs output arcs"
}

# Index the model's tables
# Each entry holds the pin, its related clock, the timing type, the table, the line of its values, the
# values and the load axis.
set lines [split $text \n]
set tables {}
set capacitance {}
set pin ""
set number 0
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        set related ""
    }
    if {$line eq "    \}"} {
        set pin ""
    }
    if {[regexp {^\s+timing\(\) \{$} $line]} {
        set related ""
        set type ""
    }
    if {$pin ne "" && ![dict exists $capacitance $pin]
        && [regexp {^\s+capacitance : ([0-9.]+);$} $line -> value]} {
        dict set capacitance $pin [list $number $value]
    }
    regexp {related_pin : "([^"]+)";} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s+(\w+)\(\w+\) \{$} $line -> table
    regexp {index_1\("([^"]+)"\);} $line -> axis
    if {[regexp {^\s+values\("([^"]+)"\);$} $line -> values]} {
        lappend tables [list $pin $related $type $table $number [split [string map {" " ""} $values] ,] \
                            [expr {$table in {cell_rise cell_fall} ? [split [string map {" " ""} $axis] ,] : {}}]]
    }
    incr number
}

# Take the outside load off each input pin
# write_timing_model counts the load that the constraints put outside each input port into the pin's
# capacitance, which made the clock pin 10 fF heavy.
set late_lines $lines
dict for {pin entry} $capacitance {
    lassign $entry number value
    if {[[$block findBTerm $pin] getIoType] ne "INPUT" || $value == 0} {
        continue
    }
    set outside [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
    if {$value - $outside <= 0} {
        error "handoff: the model's $pin has $value fF, no more than the $outside fF outside"
    }
    set line [lindex $late_lines $number]
    regsub {[0-9.]+;$} $line [format %.4f [expr {$value - $outside}]]\; line
    lset late_lines $number $line
}

# Lump every input net
# The top drives each input pin as one lumped capacitance, and the driver's delay into it is the part of
# each arc that the top adds itself. With -subtract_pin_load the driver sees the written capacitance, which
# is the pin's own and the outside load together, as at the top.
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [dict exists $capacitance $name]} {
        set_load -subtract_pin_load [lindex [dict get $capacitance $name] 1] [get_nets [$net getName]]
    }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc driven {pin rise_fall side} {
    set port_vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set start [sta::vertex_worst_arrival_path_rf $port_vertex $rise_fall $side]
    set net [[[ord::get_db_block] findBTerm $pin] getNet]
    set found ""
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$load vertices] 0] $rise_fall $side]
        set delay [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$start arrival]]}]
        if {$found eq "" || ($side eq "max" ? $delay > $found : $delay < $found)} {
            set found $delay
        }
    }
    return $found
}

# Fit each table to the flat figures
# The top derates the model's clock-to-output delays like any cell's, so each table is the flat delay from
# the clock pin divided by that derate, moved to match at the top's load. Inputs bounded only by
# set_max_delay (the resets) keep the values written.
set early_lines $late_lines
set kept {}
foreach entry $tables {
    lassign $entry pin clock type table number values axis
    set rise_fall [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
    set check [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
    if {$check ne "" && ![dict exists $flat_checks $pin $clock $check $rise_fall]} {
        lappend kept $pin
        continue
    } elseif {$check eq "setup"} {
        set value [expr {[dict get $flat_checks $pin $clock setup $rise_fall] - [driven $pin $rise_fall max]
                         + [driven $clock rise min]}]
        set late_values [list $value]
        set early_values [list $value]
    } elseif {$check eq "hold"} {
        set value [expr {[dict get $flat_checks $pin $clock hold $rise_fall] + [driven $pin $rise_fall min]
                         - [driven $clock rise max]}]
        set late_values [list $value]
        set early_values [list $value]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set side [expr {$type eq "min_clock_tree_path" ? "min" : "max"}]
        set late_values [list [expr {[lindex $values 0] - [driven $pin $rise_fall $side]}]]
        set early_values $late_values
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set clocks [lsort -unique [lmap other $tables {
            expr {[lindex $other 0] eq $pin && [lindex $other 2] eq "rising_edge" ? [lindex $other 1] : [continue]}
        }]]
        if {[llength $clocks] != 1 || ![dict exists $flat_outputs $pin max $rise_fall]} {
            error "handoff: output $pin has arcs from the clocks '$clocks' or no flat arrival"
        }
        set outside [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e15}]
        set load [expr {[lindex [dict get $capacitance $pin] 1] + $outside}]
        set right 1
        while {$right < [llength $axis] - 1 && [lindex $axis $right] < $load} {
            incr right
        }
        set left [expr {$right - 1}]
        set weight [expr {($load - [lindex $axis $left]) / ([lindex $axis $right] - [lindex $axis $left])}]
        set at_load [expr {[lindex $values $left] + $weight * ([lindex $values $right] - [lindex $values $left])}]
        set factors [list [dict get $derate late] [dict get $derate early]]
        foreach side {max min} variable {late_values early_values} factor $factors {
            set delay [expr {[dict get $flat_outputs $pin $side $rise_fall] - [driven $clock rise $side]}]
            set target [expr {$delay / $factor}]
            set $variable [lmap old $values {expr {$old + $target - $at_load}}]
        }
    } else {
        continue
    }
    foreach variable {late_lines early_lines} new [list $late_values $early_values] {
        set line [lindex [set $variable] $number]
        regsub {values\("[^"]+"\)} $line "values(\"[join [lmap value $new {format %.5f $value}] ,]\")" line
        lset $variable $number $line
    }
}
puts "handoff: [llength [lsort -unique $kept]] inputs without a flat check keep the written values\
      ([lsort -unique $kept])"

# Write the late and early models
# A top reads the late model with read_liberty -max and the early one with read_liberty -min, because one
# clock-to-output table cannot serve setup and hold at once. Both hold the same arcs and check values.
set header [string map [list "(ime_$stem)" "(ime_${stem}_min)"] [lindex $early_lines 0]]
set early_lines [lreplace $early_lines 0 0 $header]
foreach path [list $model $early_model] text_lines [list $late_lines $early_lines] {
    set file [open $path w]
    puts -nonewline $file [join $text_lines \n]
    close $file
}
read_liberty $early_model
if {[llength [get_lib_cells -quiet ime_${stem}_min/ime]] != 1} {
    error "handoff: $early_model does not hold cell ime"
}
puts "handoff: wrote $model and $early_model"
