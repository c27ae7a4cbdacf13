# Khulna-IME SLVT to LVT swap

# Find a cell's worst setup slack over some pins
# A pin without a constrained path reads a huge slack, which is returned as it is.
proc ime::worst_setup {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# List the pins that a swap can slow
# These are the cell's outputs and the drivers of its inputs, whose delay follows the input capacitance.
proc ime::swap_watch {inst} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        }
    }
    return $pins
}

# Swap a batch and undo what misses the margin
# Each watched pin must keep the margin, or its slack from before the batch where that was lower. An undone
# swap can have slowed another cell of the batch, so the check runs again until nothing is undone.
proc ime::swap_batch {batch margin} {
    set watch {}
    foreach entry $batch {
        lassign $entry slack cell twin original
        foreach pin [ime::swap_watch $cell] {
            dict set watch [get_full_name $pin] [ime::worst_setup $pin]
        }
    }
    foreach entry $batch {
        lassign $entry slack cell twin original
        replace_cell $cell $twin
    }
    set kept $batch
    set undone {}
    while {1} {
        set failed {}
        set passed {}
        foreach entry $kept {
            lassign $entry slack cell twin original
            set ok 1
            foreach pin [ime::swap_watch $cell] {
                set floor [expr {min($margin, [dict get $watch [get_full_name $pin]]) - 0.001}]
                if {[ime::worst_setup $pin] < $floor} {
                    set ok 0
                    break
                }
            }
            if {$ok} {
                lappend passed $entry
            } else {
                lappend failed $entry
            }
        }
        if {![llength $failed]} {
            break
        }
        foreach entry $failed {
            lassign $entry slack cell twin original
            replace_cell $cell $original
        }
        lappend undone {*}$failed
        set kept $passed
    }
    return [list $kept $undone]
}

# Count the standard cells by Vt
proc ime::vt_counts {} {
    set counts {SLVT 0 LVT 0 RVT 0}
    foreach inst [[ime::block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
            continue
        }
        switch -regexp -- $master {
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            {_ASAP7_75t_L$} { dict incr counts LVT }
            {_ASAP7_75t_R$} { dict incr counts RVT }
        }
    }
    return $counts
}

# Report the counts with the worst setup slack
# After some thousand swaps the incremental worst slack went stale (-727 ps, where the paths read 8.3 ps),
# so delays are found again from scratch before it is read.
proc ime::report_vt {label} {
    sta::delays_invalid
    set counts [ime::vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "eco: Vt %s: SLVT %d (%.1f%%), LVT %d, RVT %d, worst setup %.2f ps" $label \
        [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}] \
        [dict get $counts LVT] [dict get $counts RVT] [sta::worst_slack -max]]
}

# Pick the SLVT cells that may swap
# Clock-tree cells, the dummy loads of the tree and clock gates stay as they are, since their delay sets the
# skew. So do the buffers at the ports, whose delay counts against the port budgets and the skew at the port
# registers. A cell must read the margin before it is tried.
ime::report_vt "before the swap"
# A swapped path keeps 12 ps more than the round's setup margin, because hold slack moved by up to 9.7 ps
# between this session and sign-off in release 1.0's round.
set margin [expr {$::ime::setup_margin + 12.0}]
set candidates {}
set left_out {clock 0 gate 0 port 0 fixed 0 twin 0 slack 0}
foreach inst [[ime::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    set cell [sta::find_instance [$inst getName]]
    set twin ${stem}L
    if {[string match ICG* $master]} {
        dict incr left_out gate
        continue
    }
    if {[$inst isDoNotTouch] || [$inst isFixed]} {
        dict incr left_out fixed
        continue
    }
    if {[get_lib_cells -quiet */$twin] eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
        dict incr left_out twin
        continue
    }
    set clock 0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            set clock 1
            break
        }
    }
    if {$clock} {
        dict incr left_out clock
        continue
    }
    set port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getBTermCount]} {
            set port 1
            break
        }
    }
    if {$port} {
        dict incr left_out port
        continue
    }
    set slack [ime::worst_setup [get_pins -of_objects $cell -filter "direction == output"]]
    if {$slack < $margin} {
        dict incr left_out slack
        continue
    }
    lappend candidates [list $slack $cell $twin $master [$inst getName]]
}
puts "eco: [llength $candidates] SLVT cells to try, left out: [join [lmap {reason count} $left_out {format "%d %s" $count $reason}] ", "]"

# Swap from the most slack down
# Batches shrink as the slack nears the margin, where swaps on one path add up. A batch undoes every cell on a
# path that misses, so undone cells are tried again at the end, twenty at a time.
set start [clock seconds]
set candidates [lsort -real -decreasing -index 0 $candidates]
set ::ime::vt_swapped {}
set retry {}
set index 0
while {$index < [llength $candidates]} {
    set slack [lindex $candidates $index 0]
    set size [expr {$slack > 200 ? 2000 : ($slack > 80 ? 500 : 100)}]
    set batch [lrange $candidates $index [expr {$index + $size - 1}]]
    incr index $size
    lassign [ime::swap_batch $batch $margin] kept undone
    lappend ::ime::vt_swapped {*}[lmap entry $kept {lindex $entry 4}]
    lappend retry {*}$undone
    puts [format "eco: Vt batch from %s ps, %d tried, %d kept" \
        [expr {$slack < 1e20 ? [format %.1f $slack] : "unconstrained"}] [llength $batch] [llength $kept]]
}
set first [llength $::ime::vt_swapped]
set retry [lsort -real -decreasing -index 0 $retry]
set undone_total 0
for {set index 0} {$index < [llength $retry]} {incr index 20} {
    lassign [ime::swap_batch [lrange $retry $index [expr {$index + 19}]] $margin] kept undone
    lappend ::ime::vt_swapped {*}[lmap entry $kept {lindex $entry 4}]
    incr undone_total [llength $undone]
}
puts [format "eco: swapped %d SLVT cells to LVT (%d in the first pass, %d on retry), %d kept SLVT for the margin, in %d s" \
    [llength $::ime::vt_swapped] $first [expr {[llength $::ime::vt_swapped] - $first}] $undone_total \
    [expr {[clock seconds] - $start}]]
ime::report_vt "after the swap"
