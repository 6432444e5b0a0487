# ==============================================================================
# flat_timing.tcl
# Flat timing of hitorg with its four partitions
# ==============================================================================

# Run in sta with FLAT_MODE set to one sign-off mode and FLAT_CORNER to slow
# or fast. Each session holds one corner, because with several corners loaded
# the clock latencies of one leak into the others. The parasitics are each
# level's sign-off extraction of that corner (FLAT_TOP_SPEF_SLOW and so on),
# and the netlists come from FLAT_TOP_NETLIST and FLAT_PARTITION_NETLIST.
# The report goes to FLAT_OUT/MODE_CORNER.txt, and the session exits 1 on any
# negative slack or on a loaded net without parasitics. FLAT_CLK_PERIOD is the
# clk period of the top's design file, which the constraints get as
# CLK_PERIOD; a mode that does not create clk at that period (40 ns in scan
# shift) stops the session.

source flow/common/kit.tcl

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out_dir    $::env(FLAT_OUT)
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}
file mkdir $out_dir
set run    ${mode}_$corner
set report $out_dir/$run.txt

proc fail {message} {
    puts stderr "flat timing: $message"
    exit 2
}

if {$corner ni {slow fast}} { fail "no corner $corner" }
set top_spef       FLAT_TOP_SPEF_[string toupper $corner]
set partition_spef FLAT_PARTITION_SPEF_[string toupper $corner]
foreach variable [list FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST $top_spef $partition_spef] {
    if {![info exists ::env($variable)]} { fail "no $variable" }
    if {![file readable $::env($variable)]} { fail "no readable $variable $::env($variable)" }
}
set top_spef       $::env($top_spef)
set partition_spef $::env($partition_spef)
if {![info exists ::env(FLAT_CLK_PERIOD)] || ![string is double -strict $::env(FLAT_CLK_PERIOD)]} {
    fail "no clk period in FLAT_CLK_PERIOD"
}

# The constraints set clk_period and period in the global scope, where they
# are read, so the expected period has a name of its own.
set expected_period [expr {$mode eq "scan_shift" ? 40.0 : $::env(FLAT_CLK_PERIOD)}]
set expected_source [expr {$mode eq "scan_shift" ? "the shift period" : "the design file's period"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/hitorg.sdc"}]

sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 1}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $kit(cell_lib,$corner)
read_liberty $kit(sram_lib,$corner)

# The partition is linked as its own netlist, not as its timing view.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design hitorg

# Every SPEF goes into the default parasitics, which the timing uses. A read
# with -name makes a set that no scene uses, so its nets would be timed with
# pin capacitance alone.
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# The port budgets follow the mean clock arrival, which the constraints
# measure on the annotated wires, so they are read after the SPEF.
set ::env(SIGNOFF_MODE) $mode
set ::env(CLK_PERIOD) $::env(FLAT_CLK_PERIOD)
set ::clock_tree_built 1
read_sdc $sdc

# clk at the design file's period
set created [get_clocks -quiet clk]
set created_period [expr {[llength $created] ? [get_property $created period] : "none"}]
if {![string is double -strict $created_period] || abs($created_period - $expected_period) > 1e-4} {
    fail "$sdc creates clk at $created_period ns in mode $mode, $expected_source is $expected_period ns"
}
puts "flat timing: clk at $created_period ns in mode $mode, $expected_source"

# A test can add constraints of its own after the design's.
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

set channel [open $report w]
puts $channel "mode $mode, $corner corner"
puts $channel "top SPEF       $top_spef"
puts $channel "partition SPEF $partition_spef"
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    puts $channel "added SDC      $::env(FLAT_EXTRA_SDC)"
}
puts $channel ""

# Setup and hold, in ns
set failed 0
set figures {}
foreach side {max min} {
    set worst [expr {1e9 * [sta::worst_slack_cmd $side]}]
    set total [expr {1e9 * [sta::total_negative_slack_cmd $side]}]
    if {$worst < 0} { set failed 1 }
    lappend figures $worst $total
}
puts $channel [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $channel [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner {*}$figures]
puts $channel ""

# In shift scan_en is timed against the scan ports' 18 ns, counted like
# every budget from the registers' mean clock arrival. Its setup slack gives
# how long before the next rising edge the tester must change it.
if {$mode eq "scan_shift"} {
    set scan_budget 18.0
    set shift_period [get_property [get_clocks clk] period]
    foreach side {max min} {
        set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1]
        if {![llength $ends]} { fail "no timed path from scan_en in scan shift" }
        set slack($side) [get_property [lindex $ends 0] slack]
        set end($side) [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
    set settle [expr {$shift_period - $scan_budget - $slack(max)}]
    puts $channel [format "scan_en setup slack %.3f ns at %s" $slack(max) $end(max)]
    puts $channel [format "scan_en hold slack %.3f ns at %s" $slack(min) $end(min)]
    puts $channel [format "scan_en settling time %.3f ns before the next rising edge" $settle]
    puts $channel ""
    puts [format "flat timing: scan_en settles %.3f ns before the next edge (setup slack %.3f ns, hold slack %.3f ns)" \
        $settle $slack(max) $slack(min)]
}
close $channel

# ------------------------------------------------------------------------------
# Paths across the partition edges
# ------------------------------------------------------------------------------

# Worst setup and hold into and out of each partition, then the worst of all
# in full
set channel [open $report a]
puts $channel [format "%-8s %-4s %12s %12s" partition edge "setup" "hold"]
close $channel
set crossing_pins {}
foreach instance $partitions {
    set inputs  [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    lappend crossing_pins {*}$inputs {*}$outputs
    foreach edge {in out} pins [list $inputs $outputs] {
        set slacks {}
        foreach side {max min} {
            set path [lindex [find_timing_paths -through $pins -path_delay $side -sort_by_slack] 0]
            lappend slacks [expr {$path eq "" ? "-" : [format %.3f [expr {1e9 * [$path slack]}]]}]
        }
        set channel [open $report a]
        puts $channel [format "%-8s %-4s %12s %12s" $instance $edge {*}$slacks]
        close $channel
    }
}

foreach side {max min} title {setup hold} {
    set channel [open $report a]
    puts $channel "\nWorst $title paths across a partition edge"
    close $channel
    report_checks -through $crossing_pins -path_delay $side -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $report
    report_checks -through $crossing_pins -path_delay $side -fields {slew cap fanout} \
        -digits 3 >> $report
}

# ------------------------------------------------------------------------------
# Worst paths of the whole design
# ------------------------------------------------------------------------------

set channel [open $report a]
puts $channel "\nWorst endpoints of the whole design"
close $channel
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

set channel [open $report a]
puts $channel "\nParasitics"
close $channel
report_parasitic_annotation >> $report
report_parasitic_annotation -report_unannotated > $out_dir/${run}_unannotated.txt

# A driver without parasitics counts only where its net has a load, such as
# an unused input port; any other would time an open wire.
set channel [open $out_dir/${run}_unannotated.txt]
set loaded {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
        set count -1
    } else {
        set net [get_nets -quiet $name]
        set count 0
    }
    if {![llength $net]} {
        lappend loaded $name
        continue
    }
    incr count [llength [get_pins -quiet -of_objects $net]]
    if {$count > 0} { lappend loaded $name }
}
close $channel
set channel [open $report a]
puts $channel "\nUnannotated drivers with loads: [llength $loaded] [lrange $loaded 0 9]"
close $channel
if {[llength $loaded]} { set failed 1 }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set verdict [expr {$failed ? "FAIL" : "PASS"}]
set line [format "%s flat timing %-12s %-4s setup %7.3f  hold %7.3f ns" $verdict $mode $corner \
    [lindex $figures 0] [lindex $figures 2]]
set channel [open $report a]
puts $channel "\n$line"
close $channel
puts $line
exit $failed
