# ==============================================================================
# budget_report.tcl
# Each port group's slack against its budget, at both levels
# ==============================================================================

# FLOW_LEVEL partition: the partition at FLOW_STAGE under its own
# constraints, one line per data port with its group, budget and worst setup
# slack. FLOW_LEVEL top: the top at FLOW_STAGE against the partitions' budget
# views, which ask each crossing for its whole budget; for each group and
# copy the worst slack at the partition pins and the top's side, the budget
# less that slack. The top's table then gives each group's window, from the
# most that the top needs at any copy to the most that the partition allows.
# A port of no group, a pin without slack or a missing input stops the run.

source flow/common/kit.tcl

proc fail {message} {
    puts stderr "budget report: $message"
    exit 2
}
foreach variable {FLOW_LEVEL FLOW_STAGE FLOW_OUT} {
    if {![info exists ::env($variable)]} { fail "no $variable" }
}
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set step  [scan $stage %d]

proc slack_of {object} {
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no setup slack at [get_full_name $object]"
    }
    return $slack
}

# The constraints' own port lists and the budget that each one takes
set groups {
    rst_n            budget_reset
    stall            budget_stall
    hit_inputs       budget_hits
    hit_outputs      budget_hits
    sequence_inputs  budget_sequence_in
    sequence_outputs budget_sequence_out
    road_inputs      budget_road
    bucket_outputs   budget_bucket
    spill_inputs     budget_spill_in
    spill_outputs    budget_spill_out
    mbist_inputs     budget_mbist_in
    mbist_outputs    budget_mbist_out
}

if {$level eq "partition"} {
    source flow/layer_pair/config.tcl
    read_kit slow
    read_db $::env(FLOW_BUILD)/$stage.odb
    set ::sdc_mode $flow(sdc_mode)
    if {$step >= 6} { set ::clock_tree_built 1 }
    read_sdc $flow(sdc)
    source flow/common/layers.tcl
    if {$step >= 7} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
    set out [open $::env(FLOW_OUT) w]
    puts $out "# port group budget slack; layer_pair $stage, slow corner, clk [get_property [get_clocks clk] period] ns"
    set seen {}
    foreach {group budget} $groups {
        if {![info exists ::$budget]} { fail "the constraints set no $budget" }
        set ports [expr {$group in {rst_n stall} ? [get_ports $group] : [set ::$group]}]
        foreach port $ports {
            set name [get_full_name $port]
            lappend seen $name
            puts $out [format "%s %s %.3f %.4f" $name $group [set ::$budget] [slack_of $port]]
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $seen || [regexp {^(clk|VDD|VSS|test_mode|scan_en|scan_in\[|scan_out\[)} $name]} continue
        fail "port $name is in no budget group"
    }
    close $out
    puts "budget report: partition table in $::env(FLOW_OUT)"
    exit 0
}

if {$level ne "top"} { fail "no level $level" }
if {![info exists ::env(FLOW_PARTITION_TABLE)]} { fail "no FLOW_PARTITION_TABLE" }
source flow/hitorg/config.tcl
read_kit slow
read_lef $flow(partition_lef)
read_liberty $flow(partition_lib,slow)
read_db $::env(FLOW_BUILD)/$stage.odb
if {$step >= 6} { set ::clock_tree_built 1 }
read_sdc $flow(sdc)
source flow/common/layers.tcl
if {$step >= 7} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }

set file [open $::env(FLOW_PARTITION_TABLE)]
set part_slack [dict create]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line port group budget slack
    dict set member $port $group
    dict set group_budget $group $budget
    if {![dict exists $part_slack $group] || $slack < [dict get $part_slack $group]} { dict set part_slack $group $slack }
}
close $file

# A pin that the top leaves unconnected (the bucket handshake of all but one
# copy, for one) crosses nothing and is listed as such.
set copies {u_pair0 u_pair1 u_pair2 u_pair3}
set worst [dict create]
set unconnected {}
dict for {port group} $member {
    foreach copy $copies {
        set pin [get_pins $copy/$port]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend unconnected $copy/$port
            continue
        }
        set slack [slack_of $pin]
        if {![dict exists $worst $group,$copy] || $slack < [lindex [dict get $worst $group,$copy] 0]} {
            dict set worst $group,$copy [list $slack $port]
        }
    }
}

set out [open $::env(FLOW_OUT) w]
puts $out "# hitorg $stage against the budget views, slow corner; times in ns"
puts $out "# group, budget, the top's side at u_pair0 to u_pair3 (budget less the worst slack),"
puts $out "# the partition's slack, the window of budgets that both levels meet, and the verdicts"
puts $out [format "%-17s %6s %7s %7s %7s %7s %7s %15s %4s %4s" group budget pair0 pair1 pair2 pair3 part window top part]
set misses 0
foreach {group -} $groups {
    set budget [dict get $group_budget $group]
    set sides {}
    set top_ok ok
    foreach copy $copies {
        if {![dict exists $worst $group,$copy]} { fail "no pin of $group at $copy crosses to the top" }
        lassign [dict get $worst $group,$copy] slack port
        lappend sides [expr {$budget - $slack}]
        if {$slack < 0} { set top_ok MISS; incr misses }
    }
    set partition [dict get $part_slack $group]
    set part_ok [expr {$partition < 0 ? "MISS" : "ok"}]
    if {$partition < 0} { incr misses }
    set low  [tcl::mathfunc::max {*}$sides]
    set high [expr {$budget + $partition}]
    set window [expr {$low <= $high ? [format "%.2f to %.2f" $low $high] : "none"}]
    puts $out [format "%-17s %6.2f %7.2f %7.2f %7.2f %7.2f %7.3f %15s %4s %4s" $group $budget {*}$sides $partition $window $top_ok $part_ok]
}
puts $out "# $misses misses; [llength $unconnected] partition pins unconnected at the top: [lsort -dictionary $unconnected]"
close $out
puts "budget report: top table in $::env(FLOW_OUT), $misses misses"
