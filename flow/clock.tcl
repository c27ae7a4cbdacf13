# Khulna-IME clock tree plan

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and M5, where the trunks run, has 19.
set_wire_rc -clock -layer M5

# Put a cell in the channel beside a macro pin, offset further out in dbu
proc ime::beside_pin {cell macro iterm offset} {
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$cell getMaster] getHeight] / 2}]
    set gap [expr {[ime::dbu $::ime::halo] + $offset}]
    if {[$macro getOrient] eq "R180"} {
        set x [expr {[[$macro getBBox] xMax] + $gap}]
    } else {
        set x [expr {[[$macro getBBox] xMin] - $gap - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# Take the macro clock gates off the tree and size them for their pins
# The tree builder puts whatever clocks an SRAM on a macro tree of its own and pads it with delay buffers,
# which clocked the SRAMs 200 ps after the flip-flops that write them. Each macro clock comes from its own
# clock gate, so the gate's clock input leaves the net here and joins the register tree once that is built,
# at the point that gives the macro its place in the window after the registers. A macro clock pin loads
# 25 fF, on which the wrappers' ICGx1 gave 310 ps of slew at SS, so the gate becomes an ICGx5 (about 49 ps)
# and is placed beside the pin in the channel.
set ::ime::macro_gates {}
set gate_master [[ord::get_db] findMaster $::ime::macro_gate_master]
foreach inst [concat [ime::instances_of $::ime::regfile] [ime::instances_of $::ime::ram]] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set gate [$driver getInst]
            if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
                continue
            }
            $gate swapMaster $gate_master
            ime::beside_pin $gate $inst $iterm 0

            # Free the gate's clock input
            set input [$gate findITerm CLK]
            lappend ::ime::macro_gates $input
            $input disconnect
        }
    }
}
puts "clock: took [llength $::ime::macro_gates] macro clock gates off the tree as $::ime::macro_gate_master"
