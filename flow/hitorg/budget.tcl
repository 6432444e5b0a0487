# ==============================================================================
# budget.tcl
# Top's share of the partitions' hit port budget
# ==============================================================================

source flow/common/kit.tcl
source flow/hitorg/config.tcl
source flow/hitorg/clocks.tcl
source tools/hitorg_hooks.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $build/9_finish.odb

set ::clock_tree_built 1
set sdc_mode func
read_sdc $flow(sdc)
source flow/common/layers.tcl
read_spef $build/final.spef

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Latest data arrival at a pin for a clk edge, rise or fall
proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set late ""
    foreach {- early value} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
        if {$late eq "" || $value > $late} { set late $value }
    }
    return $late
}

# A hit input runs from its port through the port buffer to the partition
# pin, and hit_ready back the other way. The partition's budget B counts from
# the partition's own mean clock arrival, its pin's arrival plus its inner
# latency, and the specification's 4.3 ns from the register that the top's
# port delays name as reference, the one nearest the top's mean. Across the
# edge:
#   inputs   B >= 4.3 + top delay + (reference - partition mean)
#   outputs  B >= 4.3 + top delay + (partition mean - reference)
set corner slow
set spec 4.3
set top_mean [dict get [dict map {c pins} [::clock_arrival::sinks clk] { ::clock_arrival::mean $pins }] $corner]
set reference [expr {[late_arrival [get_ports {hit_valid[0]}] $corner] - $spec}]
set inside [partition_latency $corner]

# The partition pin that a port's net reaches through buffers, forward from
# an input or back from an output
proc partition_pin {net forward} {
    global flow
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $flow(partition)} { return $iterm }
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            if {$forward && [$iterm isInputSignal]} {
                set next [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            } elseif {!$forward && [$iterm isOutputSignal]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set block [ord::get_db_block]
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match hit_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterm [partition_pin $net [expr {[$bterm getIoType] eq "INPUT"}]]
    if {$iterm eq ""} { error "budget: $name reaches no partition pin through buffers" }
    set pair [[$iterm getInst] getName]
    set pin_name "$pair/[[$iterm getMTerm] getName]"
    set partition_mean [expr {[pin_arrival [get_pins $pair/clk] clk $corner] + $inside}]
    set port_time [late_arrival [get_ports $name] $corner]
    set pin_time  [late_arrival [get_pins $pin_name] $corner]
    if {[$bterm getIoType] eq "INPUT"} {
        set delay  [expr {$pin_time - $port_time}]
        set offset [expr {$reference - $partition_mean}]
    } else {
        set delay  [expr {$port_time - $pin_time}]
        set offset [expr {$partition_mean - $reference}]
    }
    lappend rows [list $name $pin_name $delay $offset [expr {$spec + $delay + $offset}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set rows [lsort -real -decreasing -index 4 $rows]
set worst [lindex $rows 0 4]
set margin 0.2
set recommended [expr {ceil(($worst + $margin) * 10.0) / 10.0}]
set out [open $reports/hit_budget.txt w]
puts $out [format "corner %s: top mean clk arrival %.3f ns, port reference %.3f ns, partition inner latency %.3f ns" \
    $corner $top_mean $reference $inside]
puts $out [format "%-16s %-24s %8s %8s %8s" port "partition pin" delay offset "least B"]
foreach row [lrange $rows 0 9] {
    puts $out [format "%-16s %-24s %8.3f %+8.3f %8.3f" {*}$row]
}
puts $out [format "\nhit ports %d; least budget %.3f ns; with %.1f ns margin the partition's hit budget is %.1f ns," \
    [llength $rows] $worst $margin $recommended]
set available [expr {[get_property [get_clocks clk] period] - 0.25}]
puts $out [format "which leaves the partition %.2f ns of the %.3f ns." [expr {$available - $recommended}] $available]
close $out
