# Khulna-IME clock gate balance

# The tree builder balances each gated branch against the free registers only coarsely, and a whole gate's
# registers then arrive early or late together. After the tree is built, each register clock gate of clk whose
# registers arrive on average more than ime::balance_limit ps from the free registers' mean is moved: an early
# gate gets a buffer ahead of its clock input, and a late one takes its clock from one tree level higher.
# The macro clock gates are not on the tree yet. Each is hung afterwards on the tree net near it that puts its
# macro pins nearest ime::macro_offset after the registers' mean.

namespace eval ime {
    variable balance_limit 6.0
    variable balance_buffer BUFx2_ASAP7_75t_L
}

# List the register clock pins below a net, through buffers and inverters
proc ime::register_pins {net} {
    set pins {}
    if {$net eq "NULL"} {
        return $pins
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend pins {*}[ime::register_pins [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master]} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

# Average the late rising arrival at a list of pins in ps
proc ime::mean_arrival {pins} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Find the free registers and the register clock gates of clk
proc ime::clock_groups {} {
    set free {}
    set gates {}
    set nets [list [[[ime::block] findBTerm clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master]} {
                lappend free "[$inst getName]/CLK"
            } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
                set pins [ime::register_pins [[$inst findITerm GCLK] getNet]]
                if {[llength $pins]} {
                    lappend gates [list $inst $pins]
                }
            }
        }
    }
    return [list $free $gates]
}

# Balance each gate once
proc ime::balance_clock_gates {} {
    estimate_parasitics -placement
    lassign [ime::clock_groups] free gates
    set reference [ime::mean_arrival $free]
    puts [format "clock: %d free registers arrive at %.1f ps on average" [llength $free] $reference]
    set buffer_master [[ord::get_db] findMaster $::ime::balance_buffer]
    set count 0
    foreach gate $gates {
        lassign $gate inst pins
        set clock_pin [$inst findITerm CLK]
        set offset [expr {[ime::mean_arrival $pins] - $reference}]
        set action "kept"

        # Delay an early gate by buffers ahead of it, as many as bring it nearer
        if {$offset < -$::ime::balance_limit} {
            set added 0
            while {$offset < -$::ime::balance_limit && $added < 4} {
                set name "[$inst getName]_balance_$added"
                set buffer [odb::dbInst_create [ime::block] $buffer_master $name]
                set net [odb::dbNet_create [ime::block] "${name}_net"]
                set source [$clock_pin getNet]
                $clock_pin disconnect
                [$buffer findITerm A] connect $source
                [$buffer findITerm Y] connect $net
                $clock_pin connect $net
                lassign [$inst getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                estimate_parasitics -placement
                set next [expr {[ime::mean_arrival $pins] - $reference}]
                if {abs($next) >= abs($offset)} {
                    $clock_pin disconnect
                    $clock_pin connect $source
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    estimate_parasitics -placement
                    break
                }
                set offset $next
                incr added
            }
            if {$added} {
                set action "delayed by $added buffers"
            }
        }

        # Clock a late gate from one level higher, if that brings it nearer
        if {$offset > $::ime::balance_limit} {
            set source [$clock_pin getNet]
            set driver ""
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                $clock_pin disconnect
                $clock_pin connect [[$driver findITerm A] getNet]
                estimate_parasitics -placement
                set next [expr {[ime::mean_arrival $pins] - $reference}]
                if {abs($next) < abs($offset)} {
                    set offset $next
                    set action "moved one level up"
                } else {
                    $clock_pin disconnect
                    $clock_pin connect $source
                    estimate_parasitics -placement
                }
            }
        }
        if {$action ne "kept"} {
            incr count
        }
        puts [format "clock: %-28s %5d registers, %+6.1f ps from the free registers, %s" \
            [$inst getName] [llength $pins] $offset $action]
    }
    puts "clock: balanced $count of [llength $gates] register clock gates"
}

# List the tree nets of clk below the port, each with the buffer or inverter that drives it
proc ime::tree_nets {} {
    set found {}
    set nets [list [[[ime::block] findBTerm clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend found [list $output $inst]
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

# Mean offset of a gate's macro clock pins from a reference in ps
proc ime::macro_offset {gate reference} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {![llength $pins]} {
        error "clock: [$gate getName] drives no macro clock pin"
    }
    return [expr {[ime::mean_arrival $pins] - $reference}]
}

# Hang each macro clock gate on the nearby tree net that places its macro best
# The nearest ime::macro_tries nets of the ungated tree are tried one by one with placement parasitics. With
# most registers behind unit gates, the ungated tree is sparse, and its leaves put a macro 57 to 76 ps after
# the registers' mean where its upper nets put it 17 to 26 ps after. So where no net comes within
# ime::macro_tolerance of the aim, the gate hangs on the latest net that is still early and takes delay buffers
# ahead of its clock input, one at a time while each brings it nearer.
proc ime::hang_macro_gates {inputs} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    lassign [ime::clock_groups] free gates
    set registers $free
    foreach gate $gates {
        lappend registers {*}[lindex $gate 1]
    }
    set reference [ime::mean_arrival $registers]
    puts [format "clock: %d registers arrive at %.1f ps on average" [llength $registers] $reference]
    set tree [ime::tree_nets]
    set aim $::ime::macro_offset
    set buffer_master [[ord::get_db] findMaster $::ime::macro_buffer]
    foreach input $inputs {
        set gate [$input getInst]
        lassign [$gate getLocation] x y

        # Gather the nearest tree nets
        set nearby {}
        foreach entry $tree {
            lassign $entry candidate driver
            lassign [$driver getLocation] bx by
            lappend nearby [list $candidate [expr {abs($bx - $x) + abs($by - $y)}]]
        }
        set nearby [lrange [lsort -integer -index 1 $nearby] 0 [expr {$::ime::macro_tries - 1}]]

        # Try each net
        set tried {}
        foreach entry $nearby {
            set candidate [lindex $entry 0]
            $input connect $candidate
            estimate_parasitics -placement
            lappend tried [list $candidate [ime::macro_offset $gate $reference]]
            $input disconnect
        }

        # Take the nearest to the aim
        set best_miss ""
        foreach entry $tried {
            lassign $entry candidate value
            set miss [expr {abs($value - $aim)}]
            if {$best_miss eq "" || $miss < $best_miss} {
                set net $candidate
                set offset $value
                set best_miss $miss
            }
        }

        # Fall back to the latest early net
        if {$best_miss > $::ime::macro_tolerance} {
            set latest ""
            foreach entry $tried {
                lassign $entry candidate value
                if {$value < $aim && ($latest eq "" || $value > $latest)} {
                    set net $candidate
                    set offset $value
                    set latest $value
                }
            }
        }
        $input connect $net

        # Delay an early gate by buffers ahead of its clock input
        set added 0
        while {$offset < $aim - $::ime::macro_tolerance && $added < 4} {
            set name "[$gate getName]_delay_$added"
            set buffer [odb::dbInst_create [ime::block] $buffer_master $name]
            set delayed [odb::dbNet_create [ime::block] "${name}_net"]
            set source [$input getNet]
            $input disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $delayed
            $input connect $delayed
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set next [ime::macro_offset $gate $reference]
            if {abs($next - $aim) >= abs($offset - $aim)} {
                $input disconnect
                $input connect $source
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $delayed
                estimate_parasitics -placement
                break
            }
            set offset $next
            incr added
        }
        puts [format "clock: %-40s on %-24s %+6.1f ps from the registers' mean, %d delay buffers, of %d nets" \
            [$gate getName] [$net getName] $offset $added [llength $nearby]]
    }
    estimate_parasitics -placement
    puts "clock: hung [llength $inputs] macro clock gates on the tree"
}
