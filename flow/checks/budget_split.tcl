# ==============================================================================
# budget_split.tcl
# Setup slack at each partition port, alone and across the edge
# ==============================================================================

# Run in sta at the slow corner in func mode, with SPLIT_LEVEL set to
# partition or flat, SPLIT_CLK_PERIOD to the design file's period and
# SPLIT_OUT to the table to write.
#   partition  the partition's netlist and sign-off SPEF (SPLIT_PARTITION_*)
#              under its own constraints: one line per data port with its
#              group, budget and worst setup slack
#   flat       the top's netlist with the partition's in place of its view,
#              each level's sign-off SPEF (SPLIT_TOP_*), under the top's
#              constraints: one line per pin of each partition instance
# A missing input, a port of no group or a port without slack stops the run.

source flow/common/kit.tcl

proc fail {message} {
    puts stderr "budget split: $message"
    exit 2
}

foreach variable {SPLIT_LEVEL SPLIT_CLK_PERIOD SPLIT_OUT SPLIT_PARTITION_NETLIST SPLIT_PARTITION_SPEF} {
    if {![info exists ::env($variable)]} { fail "no $variable" }
}
set level $::env(SPLIT_LEVEL)
if {$level ni {partition flat}} { fail "no level $level" }
set inputs [list $::env(SPLIT_PARTITION_NETLIST) $::env(SPLIT_PARTITION_SPEF)]
if {$level eq "flat"} {
    foreach variable {SPLIT_TOP_NETLIST SPLIT_TOP_SPEF} {
        if {![info exists ::env($variable)]} { fail "no $variable" }
        lappend inputs $::env($variable)
    }
}
foreach file $inputs {
    if {![file readable $file]} { fail "no readable $file" }
}

read_liberty $kit(cell_lib,slow)
read_liberty $kit(sram_lib,slow)
read_verilog $::env(SPLIT_PARTITION_NETLIST)
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
if {$level eq "partition"} {
    link_design layer_pair
    read_spef $::env(SPLIT_PARTITION_SPEF)
    set sdc constraints/layer_pair.sdc
} else {
    read_verilog $::env(SPLIT_TOP_NETLIST)
    link_design hitorg
    read_spef $::env(SPLIT_TOP_SPEF)
    foreach instance $partitions {
        read_spef -path $instance $::env(SPLIT_PARTITION_SPEF)
    }
    set sdc constraints/hitorg.sdc
}
set ::env(SIGNOFF_MODE) func
set ::env(CLK_PERIOD) $::env(SPLIT_CLK_PERIOD)
set ::clock_tree_built 1
read_sdc $sdc
set created [get_property [get_clocks clk] period]
if {abs($created - $::env(SPLIT_CLK_PERIOD)) > 1e-4} {
    fail "$sdc creates clk at $created ns, the design file gives $::env(SPLIT_CLK_PERIOD) ns"
}

proc slack_of {object} {
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no setup slack at [get_full_name $object]"
    }
    return $slack
}

set out [open $::env(SPLIT_OUT) w]
puts $out "# [expr {$level eq "partition" ? "port group budget slack" : "pin slack"}]; clk $created ns, slow corner, func"
if {$level eq "partition"} {
    # The groups are the constraints' own port lists, with their budgets.
    set groups {
        hit_inputs       budget_hits          hit_outputs      budget_hits
        sequence_inputs  budget_top_registers sequence_outputs budget_to_top
        road_inputs      budget_top_registers bucket_outputs   budget_to_top
        spill_inputs     budget_top_registers spill_outputs    budget_to_top
        mbist_inputs     budget_top_registers mbist_outputs    budget_to_top
    }
    set seen {}
    foreach {group budget} $groups {
        if {![info exists ::$group] || ![info exists ::$budget]} { fail "$sdc sets no $group or $budget" }
        foreach port [set ::$group] {
            set name [get_full_name $port]
            lappend seen $name
            puts $out [format "%s %s %.3f %.6f" $name $group [set ::$budget] [slack_of $port]]
        }
    }
    foreach {name budget} {rst_n budget_reset stall budget_stall} {
        lappend seen $name
        puts $out [format "%s %s %.3f %.6f" $name $name [set ::$budget] [slack_of [get_ports $name]]]
    }
    # Every data port is in one group; the clock, the test inputs held by
    # case analysis and the scan ports have budgets of their own.
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $seen || [regexp {^(clk|test_mode|scan_en|scan_in\[|scan_out\[)} $name]} continue
        fail "port $name is in no budget group"
    }
} else {
    foreach instance $partitions {
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            if {[regexp {/(clk|test_mode|scan_en|scan_in\[.*\]|scan_out\[.*\])$} $name]} continue
            # A hierarchical pin has no slack of its own: the worst path
            # through it gives it, and a pin that no timed path crosses has none.
            set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
            if {$path eq ""} continue
            puts $out [format "%s %.6f" $name [expr {1e9 * [$path slack]}]]
        }
    }
}
close $out
puts "budget split: $level table in $::env(SPLIT_OUT)"
