# Khulna-IME flow setup

# ORFS sources each hook inside a procedure, so everything shared lives in namespace ime.
namespace eval ime {
    variable flow [file dirname [file normalize [info script]]]
    variable root [file dirname $flow]

    # Macro kinds
    variable regfile fakeregfile_128x64
    variable ram fakeram7_256x32

    # Floorplan margins in um
    # Routes leave the macro pins on M4 and climb to M5 to M7, which pass over the macros, so a pin channel
    # needs room for pin access and hold buffers, not for every route. Its rows, between the two halos, are
    # one M9 pitch wide, so that straps of both supplies cross them.
    variable halo 1.08
    variable channel 8.64

    # Macro clock gates
    # The specification puts every macro clock pin 30 to 80 ps after the registers' mean at SS. With gates
    # like these on the nearest register leaves, the tree stage's estimate read 47 to 52 ps and sign-off's
    # extraction of run main_eco 39 to 61 ps, so the tree aims each gate at the middle of the window.
    variable macro_gate_master ICGx5_ASAP7_75t_L
    variable macro_offset 55.0
    variable macro_tries 4
    variable macro_tolerance 8.0
    variable macro_buffer BUFx4_ASAP7_75t_L

    # Hold margins of the shift paths in ps
    # A scan input is repaired to shift_hold_margin after the tree and to shift_eco_hold_margin in the ECO
    # round, where functional paths keep the flow's 15 ps. The specification's Sizes and margins gives the
    # reasons and the runs that measured them.
    variable shift_hold_margin 5.0
    variable shift_eco_hold_margin 10.0

    # Scan chains per clock
    variable clk_chains {0 1 2 3 4 5 6}
    variable cfg_clk_chains {7}
}

# Give M8 and M9 a resistance
# The platform leaves both without one, which stops the flow's grid analysis (PSM-0021). The values are
# those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

proc ime::block {} {
    return [ord::get_db_block]
}

proc ime::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc ime::dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Snap down to a grid in um
proc ime::snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find instances of a master
proc ime::instances_of {master} {
    set found {}
    foreach inst [[ime::block] getInsts] {
        if {[string match $master [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Find the one instance of a master under a path
proc ime::macro {master path} {
    set found {}
    foreach inst [ime::instances_of $master] {
        if {[string match "*${path}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $path, found [llength $found]"
    }
    return [lindex $found 0]
}

# Core box in um
proc ime::core {} {
    set box [[ime::block] getCoreArea]
    return [list [ime::microns [$box xMin]] [ime::microns [$box yMin]] [ime::microns [$box xMax]] [ime::microns [$box yMax]]]
}

# Instance box in um
proc ime::box {inst} {
    set box [$inst getBBox]
    return [list [ime::microns [$box xMin]] [ime::microns [$box yMin]] [ime::microns [$box xMax]] [ime::microns [$box yMax]]]
}

# Site and row sizes in um
proc ime::site {} {
    set site [[lindex [[ime::block] getRows] 0] getSite]
    return [list [ime::microns [$site getWidth]] [ime::microns [$site getHeight]]]
}
