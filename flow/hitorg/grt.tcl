# ==============================================================================
# grt.tcl
# Antenna diodes, global route and repair of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/hitorg/config.tcl
source flow/hitorg/checks.tcl
source flow/hitorg/clocks.tcl
source flow/common/clock_sizing.tcl
source flow/hitorg/congestion.tcl
source tools/hitorg_hooks.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $build/6_cts.odb

set ::clock_tree_built 1
read_sdc $flow(sdc)
source flow/common/layers.tcl
foreach {layer adjustment} $flow(grt_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $kit(dont_use)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Diodes at the partitions
# ------------------------------------------------------------------------------

# Each stands where it is needed and is legalized below: outside the
# partition's edge for an input pin, at the gate for a driven net.
set diode_master [$db findMaster $flow(diode)]
set keep_out [ord::microns_to_dbu $flow(pin_keepout)]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(partition)} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + $keep_out
                                                              : [$box yMin] - $keep_out}]
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                add_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
puts "grt: $diodes diodes at the partitions"
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Congestion is judged before any repair: this route is kept even with
# overflow.
global_route -allow_congestion -congestion_iterations $flow(grt_iterations) \
    -congestion_report_file $reports/7_grt_congestion_first.rpt -guide_file $build/7_grt_first.guide
set first_over [report_congestion $build/7_grt_first.guide $reports/7_grt_congestion_first.rpt \
    $reports/7_grt_regions_first.txt]
estimate_parasitics -global_routing
report_stage 7_grt_before_repair $reports

# ------------------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------------------

# The routed clock wires move the arrivals: the trees are evened out again
# before the data paths are repaired against them.
global_route -start_incremental
even_clock_trees $flow(cts_max_skew)
size_clock_drivers $flow(clock_sizing_limit_routed) $flow(clock_sizing_rounds) global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals $reports/7_grt_clocks_first.txt

global_route -start_incremental
if {[info exists flow(cap_margin_routed)]} {
    repair_design -cap_margin $flow(cap_margin_routed)
} else {
    repair_design
}
repair_timing -setup -setup_margin $flow(setup_margin)
repair_timing -hold -hold_margin $flow(hold_margin_routed)
if {[info exists flow(spare_reach)]} {
    source flow/common/spare_groups.tcl
    top_up_spare_groups $flow(spare_top_up) $reports/7_grt_spares.txt
}
detailed_placement
global_route -end_incremental
global_connect

set violations [check_antennas -report_file $reports/7_grt_antennas.txt]
if {$violations} {
    global_route -start_incremental
    repair_antennas $flow(diode) -ratio_margin $flow(antenna_margin)
    detailed_placement
    global_route -end_incremental
    global_connect
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_supplies
check_hitorg_constraints $reports/7_grt_check_setup.txt

# The last route fails on overflow, where an edge has no free track left.
# Edges over the adjusted capacity that still have free tracks pass, and the
# region report counts them.
global_route -congestion_iterations $flow(grt_iterations) \
    -congestion_report_file $reports/7_grt_congestion.rpt -guide_file $build/7_grt.guide
set over [report_congestion $build/7_grt.guide $reports/7_grt_congestion.rpt $reports/7_grt_regions.txt]
estimate_parasitics -global_routing
report_stage 7_grt $reports
report_clock_skew -digits 3 >> $reports/7_grt.txt
report_clock_arrivals $reports/7_grt_clocks.txt
puts "grt: gcells over the adjusted capacity: $first_over before repair, $over at the end;\
    $violations antenna violations before repair"

write_db  $build/7_grt.odb
write_def $build/7_grt.def
