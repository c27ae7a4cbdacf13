# Khulna-IME repair after the clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Find the leaf buffers of a free-running clock
# A leaf drives clock pins of flip-flops or gates, and reaches the port through tree buffers alone.
proc ime::free_leaves {net} {
    set leaves {}
    set sinks 0
    if {$net eq "NULL"} {
        return $leaves
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* $master]} {
            lappend leaves {*}[ime::free_leaves [[$inst findITerm Y] getNet]]
        } elseif {[regexp {^(SDF|ICG)} $master]} {
            incr sinks
        }
    }
    if {$sinks} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    return $leaves
}

# Hang the macro clock gates on the register tree
# Each gate joins the leaf nearest to it, so that its macro is clocked one gate delay after the flip-flops
# around it.
set leaves [ime::free_leaves [[[ime::block] findBTerm clk] getNet]]
foreach input $::ime::macro_gates {
    lassign [[$input getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $input connect [[$best findITerm Y] getNet]
}
puts "clock: hung [llength $::ime::macro_gates] macro clock gates on [llength $leaves] register leaves"

# Read the constraints again with the tree
# Port delays now count from the mean arrival at the registers, as sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(IME_ROOT)/constraints/ime.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the register clock gates
source [file join $::ime::flow clock_balance.tcl]
ime::balance_clock_gates

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
