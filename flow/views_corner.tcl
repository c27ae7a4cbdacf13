# Khulna-IME timing model at one corner

source [file join [file dirname [file normalize [info script]]] views.tcl]

set corner [string toupper $::env(IME_CORNER)]
set stem [string tolower $corner]
set spef $ime_views::handoff/ime_$stem.spef
set model $ime_views::handoff/ime_$stem.lib

# Load only this corner
# With both corners in one session, write_timing_model gives the fast view the slow clock-to-output.
puts "handoff: reading the $corner cells and $ime_views::final.odb"
ime_views::read_corner $corner
read_db $ime_views::final.odb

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

# Read the constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell is left out
# here. Port delays, loads and derates are set aside by write_timing_model itself.
rename set_driving_cell ime_views::set_driving_cell
proc set_driving_cell {args} {}
ime_views::read_func_constraints
rename set_driving_cell {}
rename ime_views::set_driving_cell set_driving_cell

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
puts "handoff: wrote $model"
