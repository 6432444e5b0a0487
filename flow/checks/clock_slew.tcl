# ==============================================================================
# clock_slew.tcl
# Slew at every pin of the clock trees
# ==============================================================================

# Run in the layout tool with SLEW_LEVEL, SLEW_CORNER and SLEW_MODE set, and the netlist,
# SPEF and report named in SLEW_NETLIST, SLEW_SPEF and SLEW_REPORT (see
# clock_slew.mk). The session exits 1 when a pin is over SLEW_LIMIT in ns.
# SLEW_CLK_PERIOD is the clk period of the level's design file, which the
# constraints get as CLK_PERIOD; a mode that does not create clk at that
# period (40 ns in scan shift) stops the session.

source flow/common/kit.tcl

set level  $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode   $::env(SLEW_MODE)
set limit  $::env(SLEW_LIMIT)
set report $::env(SLEW_REPORT)

foreach file [list $::env(SLEW_NETLIST) $::env(SLEW_SPEF)] {
    if {![file readable $file]} {
        puts stderr "clock slew: no readable $file"
        exit 2
    }
}
if {![info exists ::env(SLEW_CLK_PERIOD)] || ![string is double -strict $::env(SLEW_CLK_PERIOD)]} {
    puts stderr "clock slew: no clk period in SLEW_CLK_PERIOD"
    exit 2
}

# The constraints set clk_period and period in the global scope, where they
# are read, so the expected period has a name of its own.
set expected_period [expr {$mode eq "scan_shift" ? 40.0 : $::env(SLEW_CLK_PERIOD)}]
set expected_source [expr {$mode eq "scan_shift" ? "the shift period" : "the design file's period"}]

# ------------------------------------------------------------------------------
# Design, one corner a session
# ------------------------------------------------------------------------------

read_liberty $kit(cell_lib,$corner)
read_liberty $kit(sram_lib,$corner)
if {$level eq "hitorg"} {
    read_liberty $::env(SLEW_PARTITION_LIB)
}
read_verilog $::env(SLEW_NETLIST)
link_design $level
read_spef $::env(SLEW_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::env(CLK_PERIOD) $::env(SLEW_CLK_PERIOD)
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# clk at the design file's period
set created [get_clocks -quiet clk]
set created_period [expr {[llength $created] ? [get_property $created period] : "none"}]
if {![string is double -strict $created_period] || abs($created_period - $expected_period) > 1e-4} {
    puts stderr "clock slew: constraints/$level.sdc creates clk at $created_period ns in mode $mode,\
        $expected_source is $expected_period ns"
    exit 2
}
puts "clock slew: clk at $created_period ns in mode $mode, $expected_source"

# ------------------------------------------------------------------------------
# Clock network pins
# ------------------------------------------------------------------------------

# Every pin that a clock port reaches through buffers, inverters and gates:
# the tree cells' inputs and outputs and the clock pins of flops, latches,
# SRAMs and partitions. Pins left with no slew in this mode are counted apart.
set rows {}
set unannotated 0
foreach clock_port [get_ports -quiet {clk pclk tck}] {
    set clock_name [get_full_name $clock_port]
    foreach pin [get_fanout -from $clock_port] {
        if {[get_property $pin is_port]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} {
            incr unannotated
            continue
        }
        set cell [get_cells -of_objects $pin]
        lappend rows [list $slew [get_full_name $pin] [get_property $cell ref_name] $clock_name]
    }
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} { incr over }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "level $level, corner $corner, mode $mode, limit [format %.3f $limit] ns"
puts $channel "SPEF $::env(SLEW_SPEF)"
puts $channel [format "%d pins, %d over the limit, %d without a slew" [llength $rows] $over $unannotated]
puts $channel ""
puts $channel [format "%-8s %-6s %-24s %s" "slew ns" clock cell pin]
foreach row [lrange $rows 0 19] {
    lassign $row slew pin cell clock_port
    puts $channel [format "%8.3f %-6s %-24s %s" $slew $clock_port $cell $pin]
}
close $channel

if {[llength $rows] == 0} {
    puts "FAIL clock slew $level $corner $mode: no clock pin found"
    exit 1
}
set worst [lindex $rows 0]
if {$over > 0} {
    puts [format "FAIL clock slew %s %s %s: %d pins over %.3f ns, worst %.3f ns at %s" \
        $level $corner $mode $over $limit [lindex $worst 0] [lindex $worst 1]]
    exit 1
}
puts [format "PASS clock slew %s %s %s: worst %.3f ns at %s, %d pins" \
    $level $corner $mode [lindex $worst 0] [lindex $worst 1] [llength $rows]]
