# ==============================================================================
# path_classes.tcl
# Worst setup path of each class of paths, at one stage of one level
# ==============================================================================

# FLOW_LEVEL (layer_pair or hitorg) at FLOW_STAGE, slow corner: for each
# class, named by its start and end points, the worst slack and its path's
# ends, into FLOW_OUT. A class that matches no path is reported as such.

source flow/common/kit.tcl

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set step  [scan $stage %d]

if {$level eq "layer_pair"} {
    source flow/layer_pair/config.tcl
    read_kit slow
    read_db $::env(FLOW_BUILD)/$stage.odb
    set ::sdc_mode $flow(sdc_mode)
} else {
    source flow/hitorg/config.tcl
    read_kit slow
    read_lef $flow(partition_lef)
    read_liberty $flow(partition_lib,slow)
    read_db $::env(FLOW_BUILD)/$stage.odb
}
if {$step >= 6} { set ::clock_tree_built 1 }
read_sdc $flow(sdc)
source flow/common/layers.tcl
if {$step >= 7} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }

# class  {from cells}  {to pins}
if {$level eq "layer_pair"} {
    set classes {
        "count update loop"      {*}                               {*u_state.g_page*.g_entry*.count_q*/D}
        "valid bits and clear"   {*}                               {*u_state.g_page*.g_entry*.valid_q*/D}
        "count read, 256 to 1"   {*}                               {*u_state.old_*_q*/D *u_state.road_*_q*/D}
        "SRAM read to capture"   {*u_sram_l*}                      {*capture_q*/D}
        "into the SRAMs"         {*}                               {*u_sram_l*/*}
        "reset recovery"         {*}                               {*/RESET_B}
        "to the partition ports" {*}                               {*}
        "any path"               {}                                {}
    }
} else {
    set classes {
        "buckets to E5"          {u_pair*}                         {*e5_data_q*/D *e5_valid_q*/D}
        "E5 to the packet stage" {*e5_data_q* *e5_valid_q*}        {*}
        "packet stage to pkt_*"  {*}                               {pkt_*}
        "roads to the partitions" {*u_road_intake*}                {u_pair*/road_*}
        "stall to the partitions" {*stall_q*}                      {u_pair*/stall}
        "reset to the partitions" {*}                              {u_pair*/rst_n}
        "spill store read"       {*u_spill_arbiter.u_store*}       {*}
        "MBIST to the partitions" {*u_mbist_controller*}           {u_pair*/mbist_*}
        "any path"               {}                                {}
    }
}

# The worst of the paths that find_timing_paths gives, one a path group
proc worst {paths} {
    set found ""
    foreach path $paths {
        if {$found eq "" || [$path slack] < [$found slack]} { set found $path }
    }
    return $found
}

set out [open $::env(FLOW_OUT) w]
puts $out "# $level $stage, slow corner: worst setup slack of each class (ns)"
foreach {class from to} $classes {
    set args [list -path_delay max -group_path_count 1]
    if {$from eq "" && $to eq ""} {
        set path [worst [find_timing_paths {*}$args]]
        puts $out [format "%-26s %7.3f  %s -> %s" $class [expr {1e9 * [$path slack]}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        continue
    }
    if {$from ne "*"} {
        set cells [get_cells -quiet $from]
        if {![llength $cells]} { puts $out [format "%-26s no start point matches %s" $class $from]; continue }
        lappend args -from $cells
    }
    if {$to ne "*"} {
        set pins [concat [get_pins -quiet $to] [get_ports -quiet $to]]
        if {![llength $pins]} { puts $out [format "%-26s no end point matches %s" $class $to]; continue }
        lappend args -to $pins
    } elseif {$level eq "layer_pair" && $from eq "*"} {
        lappend args -to [all_outputs]
    }
    set path [worst [find_timing_paths {*}$args]]
    if {$path eq ""} { puts $out [format "%-26s no timed path" $class]; continue }
    puts $out [format "%-26s %7.3f  %s -> %s" $class [expr {1e9 * [$path slack]}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
