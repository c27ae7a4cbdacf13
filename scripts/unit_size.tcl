#!/usr/bin/env tclsh
# Size by unit from the synthesis statistics

proc fail {message} {
    puts stderr "unit_size: $message"
    exit 1
}

proc progress {message} {
    puts stderr "unit_size: $message"
}

# Check the arguments
# The first stat also gives the table of cell kinds.
if {[llength $argv] == 0} {
    fail "usage: unit_size.tcl STAT \[STAT ...\]"
}

# Units by instance path
# The reset synchronizers count with the crossings, and a lane index matches any lane.
set unit_patterns {
    {^ime$}                               glue
    {^ime\.u_re_in(\.|$)}                 input
    {^ime\.u_gold(\.|$)}                  sequences
    {^ime\.u_ce_buf(\.|$)}                estimates
    {^ime\.g_lane\[\d+\]\.u_residual(\.|$)} residual
    {^ime\.g_lane\[\d+\]\.u_cov_lane(\.|$)} covariance
    {^ime\.u_accum(\.|$)}                 accumulate
    {^ime\.u_filter(\.|$)}                filter
    {^ime\.u_sinr(\.|$)}                  sinr
    {^ime\.u_report(\.|$)}                report
    {^ime\.u_regs(\.|$)}                  registers
    {^ime\.u_cdc(\.|$)}                   crossings
    {^ime\.u_(cfg_)?reset_sync$}          crossings
}

set units {input sequences estimates residual covariance accumulate filter sinr report registers crossings glue}

array set unit_title {
    input      "Input"
    sequences  "Sequences"
    estimates  "Estimates"
    residual   "Residual"
    covariance "Covariance lanes"
    accumulate "Accumulate"
    filter     "Filter"
    sinr       "SINR"
    report     "Report"
    registers  "Registers"
    crossings  "Crossings"
    glue       "Top-level glue"
}

array set unit_modules {
    input      "``ime_re_in``"
    sequences  "``ime_gold``"
    estimates  "``ime_ce_buf``"
    residual   "``ime_residual``"
    covariance "``ime_cov_lane``"
    accumulate "``ime_accum``"
    filter     "``ime_filter``"
    sinr       "``ime_sinr``"
    report     "``ime_report``"
    registers  "``ime_regs``"
    crossings  "``ime_cdc``, ``ime_sync``, ``ime_reset_sync``"
    glue       "``ime``"
}

# Cell kinds by master name
set kind_patterns {
    {^(fakeregfile|fakeram)}     macro
    {^ICG}                       gate
    {^(DFF|SDF|ASYNC_DFF)}       flop
    {^(XOR|XNOR|MAJ|FA|HA)}      adder
    {^(AOI?|OAI?|MUX)\d}         andor
    {^(N?AND|N?OR)\d}            simple
    {^(BUF|INV|HB)}              buffer
    {^TIE}                       tie
}

set kinds {flop adder andor simple buffer gate tie}

proc unit_of {path} {
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $path]} {
            return $unit
        }
    }
    fail "instance $path belongs to no unit"
}

proc kind_of {master} {
    foreach {pattern kind} $::kind_patterns {
        if {[regexp $pattern $master]} {
            return $kind
        }
    }
    fail "cell $master is of no known kind"
}

# Name a run by the folder above reports/
proc run_name {path} {
    set parts [file split [file normalize $path]]
    set index [lsearch -exact $parts reports]
    if {$index < 1} {
        return [file tail $path]
    }
    return [lindex $parts [expr {$index - 1}]]
}

# Read one stat into per-unit sums
# The stat must come from a hierarchical synthesis (SYNTH_HIERARCHICAL), in which every instance has a module
# of its own, named after its instance path.
# Each module section gives its local cells, and their sum must equal the section's own count. The units
# together must give the hierarchy's total count and the top module's area.
proc read_stat {path slot} {
    upvar #0 sums_$slot sums
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel

    foreach unit $::units {
        foreach field {cells area macros macro_area} {
            set sums($unit,$field) 0
        }
        foreach kind $::kinds {
            set sums($unit,$kind) 0
        }
    }
    set sums(lanes) 0
    set modules 0
    set module ""
    set section ""
    set total_cells ""
    set total_area ""

    foreach line $lines {

        # Start a module section or the hierarchy summary
        if {[regexp {^=== (.+) ===$} $line -> name]} {
            if {$module ne "" && $local_area eq ""} {
                fail "module $module has no area line in $path"
            }
            if {$name eq "design hierarchy"} {
                set section hierarchy
                set module ""
                continue
            }
            if {![regexp {^[^$]+\$(.+)$} $name -> instance]} {
                if {[string match {*$*} $name]} {
                    fail "module name $name carries no instance path"
                }
                set instance $name
            }
            set module $name
            set unit [unit_of $instance]
            set local_count ""
            set local_area ""
            set counted 0
            set section module
            incr modules
            if {[regexp {^ime\.g_lane\[(\d+)\]\.u_cov_lane$} $instance -> lane]} {
                incr sums(lanes)
            }
            continue
        }

        if {$section eq "module"} {

            # Take the local count, then every cell line below it
            if {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> count]} {
                set local_count $count
                continue
            }
            if {$local_count ne "" && [regexp {^\s*(\d+)\s+([0-9.eE+]+)\s+(\S+)$} $line -> count area master]} {
                set kind [kind_of $master]
                incr counted $count
                if {$kind eq "macro"} {
                    incr sums($unit,macros) $count
                    set sums($unit,macro_area) [expr {$sums($unit,macro_area) + $area}]
                } else {
                    incr sums($unit,cells) $count
                    incr sums($unit,$kind) $count
                }
                continue
            }

            # Close the section on its exact area
            if {[regexp {^\s*Chip area for module '\\(\S+)': ([0-9.]+)$} $line -> name area]} {
                if {$name ne $module} {
                    fail "area line of $name inside section $module"
                }
                if {$local_count eq "" || $counted != $local_count} {
                    fail "module $module lists $counted cells against a count of '$local_count'"
                }
                set local_area $area
                set sums($unit,area) [expr {$sums($unit,area) + $area}]
                set module ""
                set section ""
            }
            continue
        }

        # Take the totals of the hierarchy
        if {$section eq "hierarchy"} {
            if {$total_cells eq "" && [regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> count]} {
                set total_cells $count
            }
            if {[regexp {^\s*Chip area for top module '\\ime': ([0-9.]+)$} $line -> area]} {
                set total_area $area
            }
        }
    }

    # Check the sums against the totals
    if {$modules == 0} {
        fail "no module sections in $path"
    }
    if {$section eq "module"} {
        fail "module $module has no area line in $path"
    }
    if {$total_cells eq "" || $total_area eq ""} {
        fail "no design hierarchy totals in $path"
    }
    set cells 0
    set area 0.0
    foreach unit $::units {
        incr cells [expr {$sums($unit,cells) + $sums($unit,macros)}]
        set area [expr {$area + $sums($unit,area)}]
    }
    if {$cells != $total_cells} {
        fail "units sum to $cells cells, the hierarchy to $total_cells in $path"
    }
    if {abs($area - $total_area) > 0.01} {
        fail "units sum to $area um2, the top module to $total_area in $path"
    }
    if {$sums(lanes) == 0} {
        fail "no covariance lane in $path"
    }
    set sums(total_cells) $total_cells
    set sums(total_area) $total_area
    progress "$path: $modules modules, $total_cells cells, covariance lanes $sums(lanes)"
}

proc group {number} {
    set text [format %.0f $number]
    while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

proc row {cells} {
    puts "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
        puts "     - $cell"
    }
}

proc table_start {} {
    puts ".. list-table::"
    puts "   :header-rows: 1"
    puts ""
}

# Read every stat
set slots {}
set names {}
foreach path $argv {
    set slot [llength $slots]
    read_stat $path $slot
    lappend slots $slot
    lappend names [run_name $path]
}

# Print the units
# A unit with macros gets a second row that counts them, as Yosys does.
table_start
set header {Unit Instances}
foreach slot $slots name $names {
    upvar #0 sums_$slot sums
    lappend header "Cells, ``$name`` ($sums(lanes) lane[expr {$sums(lanes) > 1 ? "s" : ""}])" "Area (um2), ``$name``"
}
row $header
foreach unit $units {
    upvar #0 sums_0 first
    set instances $unit_modules($unit)
    if {$unit in {residual covariance}} {
        append instances ", one per lane"
    }
    set cells [list $unit_title($unit) $instances]
    foreach slot $slots {
        upvar #0 sums_$slot sums
        lappend cells [group $sums($unit,cells)] [group [expr {$sums($unit,area) - $sums($unit,macro_area)}]]
    }
    row $cells
    if {$first($unit,macros) > 0} {
        set cells [list "$unit_title($unit) with macros" "and its $first($unit,macros) macro[expr {$first($unit,macros) > 1 ? "s" : ""}]"]
        foreach slot $slots {
            upvar #0 sums_$slot sums
            lappend cells [group [expr {$sums($unit,cells) + $sums($unit,macros)}]] [group $sums($unit,area)]
        }
        row $cells
    }
}
set cells [list "Total" "standard cells"]
foreach slot $slots {
    upvar #0 sums_$slot sums
    set macros 0
    set macro_area 0.0
    foreach unit $units {
        incr macros $sums($unit,macros)
        set macro_area [expr {$macro_area + $sums($unit,macro_area)}]
    }
    lappend cells [group [expr {$sums(total_cells) - $macros}]] [group [expr {$sums(total_area) - $macro_area}]]
}
row $cells
set cells [list "Total with macros" "as Yosys counts"]
foreach slot $slots {
    upvar #0 sums_$slot sums
    lappend cells [group $sums(total_cells)] [group $sums(total_area)]
}
row $cells
puts ""

# Print the budget's groups in standard cells
# The budget names input, accumulate, filter, report and registers in its rest, and no other unit.
table_start
set header {Group Budget}
foreach slot $slots name $names {
    lappend header "``$name``"
}
row $header
set budget_groups {
    "Covariance lanes"                               16000 {covariance}
    "SINR stage"                                     11000 {sinr}
    "Sequence tables"                                3000  {sequences}
    "Input, accumulate, filter, report, registers"   20000 {input accumulate filter report registers}
    "Residual, estimates, crossings, glue"           0     {residual estimates crossings glue}
}
foreach {title budget members} $budget_groups {
    set cells [list $title [expr {$budget > 0 ? [group $budget] : "not budgeted"}]]
    foreach slot $slots {
        upvar #0 sums_$slot sums
        set count 0
        foreach unit $members {
            incr count $sums($unit,cells)
        }
        lappend cells [group $count]
    }
    row $cells
}
puts ""

# Print the cell kinds of the first stat
table_start
row [list "Unit, ``[lindex $names 0]``" Flip-flops "XOR, XNOR, MAJ" "AO, OA, AOI, OAI" "AND, OR, NAND, NOR" "Buffers, inverters" "Clock gates" "Ties"]
upvar #0 sums_0 first
foreach unit $units {
    set cells [list $unit_title($unit)]
    foreach kind $kinds {
        lappend cells [group $first($unit,$kind)]
    }
    row $cells
}
set cells [list "Total"]
foreach kind $kinds {
    set count 0
    foreach unit $units {
        incr count $first($unit,$kind)
    }
    lappend cells [group $count]
}
row $cells
