# Pin spans of a final database

set odb $::env(IME_ODB)
if {![file exists $odb]} {
    puts "FAIL pin spans: no database at $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "pin spans: %s, die %.2f x %.2f um" [file tail $odb] \
    [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]

# Gather each group's pins by edge
# A group is the port name up to its first underscore, and clk, cfg_clk and the resets stand alone.
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$name in {clk cfg_clk rst_n cfg_rst_n scan_en test_mode}} {
        set group $name
    } else {
        regexp {^([a-z]+_)} $name group
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        puts "FAIL pin spans: $name has no pin shape"
        exit 1
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $unit}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]
    set layer [[$box getTechLayer] getName]
    if {$x <= 0.5} {
        set edge west
    } elseif {$x >= [$die dx] / double($unit) - 0.5} {
        set edge east
    } elseif {$y <= 0.5} {
        set edge south
    } else {
        set edge north
    }
    dict lappend groups "$group $edge $layer" [expr {$edge in {west east} ? $y : $x}]
}

# Report each group's span along its edge
foreach key [lsort [dict keys $groups]] {
    lassign $key group edge layer
    set places [dict get $groups $key]
    puts [format "REPORT %-10s %-5s %s %4d pins, %s from %.2f to %.2f um" $group $edge $layer [llength $places] \
        [expr {$edge in {west east} ? "y" : "x"}] [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
