# Khulna-IME ECO repair

# Escape the brackets of a name for get_pins and get_nets
proc ime::escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Find the nets whose loads miss the slew limit
# repair_design times with estimated wires, and on the routed block they read no slew miss where sign-off's
# extraction reads about a hundred, all on nets of 90 loads or more. So the misses come from this session's
# SPEF timing.
proc ime::slew_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -of_objects [get_pins [ime::escape $pin_name]]]
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

# Split a net into two halves behind buffers
# The loads are divided at the median of their wider spread, and each half gets a buffer at its centre.
proc ime::split_net {name index} {
    set net [[ime::block] findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set dbu [[ime::block] getDefUnits]
    set part 0
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [ime::escape $name]] \
            -load_pins [get_pins [lmap load $group {ime::escape [lindex $load 0]}]] \
            -location [list $x $y] \
            -buffer_name eco_slew_${index}_$part -net_name eco_slew_${index}_$part
        incr part
    }
    puts [format "eco: split %s, %d loads, in two halves" $name [llength $loads]]
}

# Split every net with a slew miss
set index 0
foreach name [ime::slew_nets] {
    ime::split_net $name $index
    incr index
}
puts "eco: split $index nets for slew"

# Repair slew, capacitance and fanout
# The slew margin keeps the repaired nets clear of the limit once the new wires are extracted.
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold
# The margins cover the gap between this session's timing and sign-off's after the reroute.
repair_timing -setup -setup_margin 8 -repair_tns 100
repair_timing -hold -hold_margin 8
report_worst_slack -max
report_worst_slack -min
