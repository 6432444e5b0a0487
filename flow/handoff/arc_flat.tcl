# ==============================================================================
# arc_flat.tcl
# Flat timing of sampled boundary paths of hitorg
# ==============================================================================

# Run in sta at the slow corner on the top's and the partition's netlists and
# SPEF. ARC_PLAN lists the sampled ports
# (port, direction, clock), and ARC_OUT gets, for each port and data edge, the
# setup margin of an input or the clock-to-output delay of an output, from
# the clock port, with no input slew, no external load and no uncertainty,
# under the sign-off's on-chip variation.

source flow/common/kit.tcl

set partitions {u_pair0 u_pair1 u_pair2 u_pair3}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $kit(cell_lib,slow)
read_liberty $kit(sram_lib,slow)
read_verilog $::env(ARC_PARTITION_NETLIST)
read_verilog $::env(ARC_TOP_NETLIST)
link_design hitorg

# One corner and one set of parasitics, the top's first. A set named with
# -name is annotated but left out of the delays by this timer, so none is
# named here.
read_spef $::env(ARC_TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(ARC_PARTITION_SPEF)
}
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Constraints of the functional mode for the view
# ------------------------------------------------------------------------------

# clk at the period of the top's design file, which the make include passes
if {![info exists ::env(ARC_PERIOD)] || ![string is double -strict $::env(ARC_PERIOD)]} {
    error "arc flat: ARC_PERIOD gives no clk period"
}
create_clock -name clk  -period $::env(ARC_PERIOD) [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]
create_clock -name tck  -period 100.0 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_pins {u_tap_controller.test_mode_q*/Q}]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation as the sign-off applies it, without uncertainty
set late_derate 1.05
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  $late_derate -cell_delay
set_timing_derate -late  $late_derate -net_delay

set channel [open $::env(ARC_PLAN)]
set plan {}
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] port direction clock
    lappend plan $port $direction $clock
    if {$direction eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}
close $channel

# ------------------------------------------------------------------------------
# Sampled paths
# ------------------------------------------------------------------------------

# Input: data delay from the port less the capture clock's latency plus the
# setup time, the largest over the registers of that clock. Output: data
# arrival at the port less the time of the launching clock edge.
set channel [open $::env(ARC_OUT) w]
puts $channel "derate\tlate\t$late_derate\t"
foreach {port direction clock} $plan {
    foreach edge {rise fall} {
        set value ""
        set worst ""
        if {$direction eq "input"} {
            set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock || ![$end is_check]} continue
                set start [[$end path] start_path]
                set margin [expr {[$end data_arrival_time] - [$start arrival] - [$end target_clk_delay] + [$end margin]}]
                if {$value eq "" || $margin > $value} {
                    set value $margin
                    set worst [get_full_name [$end pin]]
                }
            }
        } else {
            set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                          -group_path_count 100 -endpoint_path_count 10]
            foreach end $ends {
                # The path's tag names the launching clock and its edge.
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> from mark] || $from ne $clock} continue
                set launch [[sta::find_clock $from] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set delay [expr {[$end data_arrival_time] - $launch}]
                if {$value eq "" || $delay > $value} {
                    set value $delay
                    set worst [get_full_name [get_property $end startpoint]]
                }
            }
        }
        if {$value eq ""} {
            puts $channel [join [list $port $edge none {}] \t]
        } else {
            puts $channel [join [list $port $edge [format %.6f [expr {1e9 * $value}]] $worst] \t]
        }
    }
}
close $channel
puts "arc flat: [expr {[llength $plan] / 3}] ports written to $::env(ARC_OUT)"
