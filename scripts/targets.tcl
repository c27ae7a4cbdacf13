# Area, outline and Vt targets

set failed 0

# Record one result
proc result {ok what} {
    if {!$ok} {
        incr ::failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
}

# Tell fill, tap and decap cells from standard cells
# These are the kit's physical cells (FILLER*, FILLERxp5*, TAPCELL*, DECAPx*), which the flow adds and which
# carry no logic, so neither the Vt share nor the utilization counts them.
proc physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

# Read a database of its own
proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Sum the cell and macro areas of a block
# Returns standard-cell area, macro area and core area in um2, and the number of standard cells.
proc areas {block} {
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![physical $master]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    return [list $cells $macros [expr {double([$core dx]) * [$core dy] / $unit / $unit}] $count]
}

# Check the starting utilization on the floorplan
# Every standard cell of the netlist counts, placed or not, with the scan flip-flops already swapped in,
# as when the outline was derived. The outline grows the die two rows at a time, about one point of
# utilization a step, so a figure more than a point from 56% means the netlist has moved since.
set floorplan $::env(IME_FLOORPLAN_ODB)
if {![file exists $floorplan]} {
    result 0 "starting utilization: no floorplan database at $floorplan"
} else {
    lassign [areas [load $floorplan]] cells macros core count
    set start [expr {100 * ($cells + $macros) / $core}]
    result [expr {abs($start - 56) <= 1}] [format "starting utilization %.1f%% within 1 point of 56%% (%.0f um2 of %d cells, %.0f um2 of macros, %.0f um2 of core, %s)" \
        $start $cells $count $macros $core [file tail $floorplan]]
}

# Read the final database
set final $::env(IME_FINAL_ODB)
if {![file exists $final]} {
    result 0 "Vt share: no final database at $final"
    result 0 "final utilization: no final database at $final"
    result 0 "die aspect: no final database at $final"
    exit 1
}
set block [load $final]
set unit [$block getDbUnitsPerMicron]
puts "targets: [file tail $final]"

# Count the SLVT share of standard cells
set total 0
set slvt 0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[physical $master]} {
        dict incr left_out [regsub {x?[0-9p]*_ASAP7_75t_\w+$} [$master getName] {}]
        continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set excluded [join [lmap {kind count} $left_out { format "%d %s" $count $kind }] ", "]
set share [expr {$total ? 100.0 * $slvt / $total : 100.0}]
result [expr {$total > 0 && $share <= 35}] [format "SLVT share %.1f%% of standard cells, at most 35%% (%d of %d; fill, tap and decap cells left out: %s)" \
    $share $slvt $total [expr {$excluded eq "" ? "none" : $excluded}]]

# Count the hold buffers
# The resizer names every hold buffer hold<N>, at the top or inside a module's hierarchy, in the tree stage,
# at global route and in the ECO round alike.
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
        dict incr hold_buffers [[$inst getMaster] getName]
    }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_buffers]]
set hold_kinds [join [lmap {master count} $hold_buffers { format "%d %s" $count $master }] ", "]
result [expr {$hold_count <= 2000}] [format "hold buffers %d, at most 2000 (%s)" $hold_count \
    [expr {$hold_kinds eq "" ? "none" : $hold_kinds}]]

# Report the final utilization
# The specification sets the starting figure only. The final one shows what repair and the clock tree added.
lassign [areas $block] cells macros core count
set end [expr {100 * ($cells + $macros) / $core}]
puts [format "REPORT final utilization %.1f%% (%.0f um2 of %d cells, %.0f um2 of macros; no limit)" $end $cells $count $macros]

# Check the 3:2 die
set die [$block getDieArea]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
result [expr {abs($width / $height - 1.5) < 1e-3}] [format "die aspect %.4f, 3:2 (%.3f x %.3f um)" [expr {$width / $height}] $width $height]

exit [expr {$failed > 0}]
