#!/usr/bin/env tclsh
# Hold slack drift from the tree stage to the final layout

proc fail {what} {
    puts "FAIL hold drift: $what"
    exit 1
}

# Check the arguments
# Each file is the endpoints.csv that scripts/hold_buffers.tcl writes, the first from the tree-stage database
# with placement parasitics and the second from the final one with extracted parasitics.
if {[llength $argv] != 2} {
    puts "usage: tclsh hold_drift.tcl TREE_ENDPOINTS FINAL_ENDPOINTS"
    exit 2
}

# Read an endpoints file
proc endpoints {path} {
    if {![file exists $path]} {
        fail "no file at $path"
    }
    set file [open $path]
    set header [gets $file]
    if {$header ne "endpoint,class,step,hold_slack_ps,hold_buffers"} {
        fail "$path does not start with the endpoint header"
    }
    set found {}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
            fail "cannot read line '$line' of $path"
        }
        lassign $fields name class step slack buffers
        dict set found $name [list $class $step $slack [split $buffers ";"]]
    }
    close $file
    if {![dict size $found]} {
        fail "no endpoint in $path"
    }
    puts "drift: [dict size $found] endpoints in $path"
    return $found
}
lassign $argv tree_path final_path
set tree [endpoints $tree_path]
set final [endpoints $final_path]

# Pair the endpoints
# An endpoint whose buffer string holds a hold buffer that the tree stage did not have was repaired again
# after the tree stage, which lifts its final slack.
set groups {}
set unpaired 0
dict for {name entry} $final {
    if {![dict exists $tree $name]} {
        incr unpaired
        continue
    }
    lassign $entry class step slack buffers
    lassign [dict get $tree $name] tree_class tree_step tree_slack tree_buffers
    set added 0
    foreach buffer $buffers {
        if {$buffer ni $tree_buffers} {
            set added 1
        }
    }
    set row [list [expr {$slack - $tree_slack}] $tree_slack $slack $added]
    dict lappend groups $class $row
    if {$class eq "SI"} {
        dict lappend groups [expr {$step eq "same leaf" ? "SI same leaf" : $step eq "" ? "SI chain head" : "SI cross leaf"}] $row
        if {$step eq "other gate"} {
            dict lappend groups "SI other gate" $row
        }
    }
}
set missing [expr {[dict size $tree] - ([dict size $final] - $unpaired)}]
puts "drift: $unpaired final endpoints not at the tree stage, $missing tree-stage endpoints not in the final layout"

# Take a nearest-rank percentile of a sorted list
proc percentile {values fraction} {
    set index [expr {max(0, int(ceil($fraction * [llength $values])) - 1)}]
    return [lindex $values $index]
}

# Name the classes
array set title {
    SI               "flip-flop SI"
    "SI same leaf"   "  same leaf"
    "SI cross leaf"  "  cross leaf"
    "SI other gate"  "    other gate"
    "SI chain head"  "  chain head"
    D                "flip-flop D"
    SE               "flip-flop SE"
    gate             "clock gate enable"
    macro            "macro input"
    port             "output port"
}

# Print the drift of each class
# The drift is the final slack less the tree-stage slack of the same endpoint, in ps.
set order {SI "SI same leaf" "SI cross leaf" "SI other gate" "SI chain head" D SE gate macro port}
# Endpoints near the margin are those under 30 ps at the tree stage, where the flow's 15 ps decides.
foreach subset {all unrepaired near} heading {"all endpoints" "endpoints with no hold buffer added after the tree stage"
        "endpoints with no hold buffer added after the tree stage, under 30 ps at the tree stage"} {
    puts "drift: final less tree-stage hold slack, ps, $heading"
    puts [format "  %-18s %9s %9s %10s %10s %9s %9s %9s" class endpoints "buffered" "tree min" "final min" "min" "1%" median]
    puts [format "  %-18s %9s %9s %10s %10s %9s %9s %9s" "" "" "later" "slack" "slack" "drift" "drift" "drift"]
    foreach class $order {
        if {![dict exists $groups $class]} {
            continue
        }
        set rows [dict get $groups $class]
        if {$subset ne "all"} {
            set rows [lsearch -all -inline -index 3 -integer $rows 0]
        }
        if {$subset eq "near"} {
            set rows [lmap row $rows { expr {[lindex $row 1] < 30.0 ? $row : [continue]} }]
        }
        set repaired [llength [lsearch -all -index 3 -integer $rows 1]]
        if {![llength $rows]} {
            continue
        }
        set drift [lsort -real [lmap row $rows { lindex $row 0 }]]
        set count [llength $drift]
        set middle [expr {$count % 2 ? [lindex $drift [expr {$count / 2}]] \
            : ([lindex $drift [expr {$count / 2 - 1}]] + [lindex $drift [expr {$count / 2}]]) / 2.0}]
        puts [format "  %-18s %9d %9d %10.1f %10.1f %9.1f %9.1f %9.1f" $title($class) $count $repaired \
            [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]] \
            [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]] \
            [lindex $drift 0] [percentile $drift 0.01] $middle]
    }
}
