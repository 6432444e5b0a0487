# ==============================================================================
# place.tcl
# Global and detailed placement of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/hitorg/config.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $build/3_pdn.odb

read_sdc $flow(sdc)
source flow/common/layers.tcl
set_dont_use $kit(dont_use)

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port meets a buffer before any logic or partition pin. The buffers of
# the hit ports take the rows under the partitions.
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)

# Setup repair may otherwise remove a port buffer to gain a stage, as it did
# at pkt_ready, and leave the port on logic, or put an inverter ahead of it.
# The buffers and the port nets outside them stay as they are, the clock
# ports' nets aside, which the tree builds on.
set_dont_touch [get_cells {input* output*}]
set port_nets {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend port_nets {*}[get_nets -quiet -of_objects $port]
}
set_dont_touch $port_nets

# The buffers of the south edge's ports start in the rows below the
# partitions, each as near its pin as the rows allow, and stay there through
# global placement in an exclusive region, which keeps all other cells out.
# The port registers then stand north of the partitions, and each port sends
# one wire up its channel. The region goes at the end of this stage, so that
# the clock trees and later repair may still put repeaters in those rows.
set block [ord::get_db_block]
set band_top [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(partition)} continue
    [$inst getBBox] yMin
}]]
set band_rows [lsort -integer -index 1 [lmap row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top} continue
    list $row [$box yMin] [$box xMin] [$box xMax]
}]]
set site_width [[[lindex $band_rows 0 0] getSite] getWidth]

set south_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found || $y >= $band_top} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend south_buffers [list $inst $x]
        }
    }
}

# Each buffer takes the row where it lands nearest its pin, right of the
# buffers already there.
foreach item $band_rows { set row_end([lindex $item 0]) -1 }
foreach item [lsort -integer -index 1 $south_buffers] {
    lassign $item inst x
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_item $band_rows {
        lassign $row_item row y x0 x1
        set left [expr {max($x - $width / 2, $row_end($row) + 1, $x0)}]
        set left [expr {$x0 + (($left - $x0 + $site_width - 1) / $site_width) * $site_width}]
        if {$left + $width > $x1} continue
        if {$best eq "" || abs($left - $x) < abs([lindex $best 1] - $x)} {
            set best [list $row $left $y]
        }
    }
    if {$best eq ""} { error "place: no row below the partitions for [$inst getName]" }
    lassign $best row left y
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set row_end($row) [expr {$left + $width - 1}]
}
puts "place: [llength $south_buffers] port buffers held below the partitions"

proc hold_south_rows {} {
    global block band_top south_buffers region group
    set region [odb::dbRegion_create $block south_ports]
    $region setRegionType EXCLUSIVE
    set core [$block getCoreArea]
    odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
    set group [odb::dbGroup_create $region south_ports]
    foreach item $south_buffers {
        $group addInst [lindex $item 0]
    }
}

# A part may hold the buffers at their sites through global placement, under
# a hard blockage that keeps the other cells out of the rows, and give the
# rows to the region after it. Left free, global placement can draw a port's
# buffer and register along the rows, far from the pin.
set die [$block getDieArea]
set core [$block getCoreArea]
set hold_buffers [expr {[info exists flow(hold_south_buffers)] && $flow(hold_south_buffers)}]
if {$hold_buffers} {
    foreach item $south_buffers {
        [lindex $item 0] setPlacementStatus FIRM
    }
    set band_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_top]
} else {
    hold_south_rows
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -routability_driven \
    -density $flow(place_density) -random_seed $flow(place_seed)

# The blockage then turns soft, so that the spare groups serve the whole of
# those rows, where the tree and later repair put buffers.
if {$hold_buffers} {
    $band_blockage setSoft
    foreach item $south_buffers {
        [lindex $item 0] setPlacementStatus PLACED
    }
    hold_south_rows
}

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# Setup is repaired here already, since the runs across the die decide whether
# the floorplan can close: it also takes out most of the buffer chains that
# the timed placement strings along the long nets.
estimate_parasitics -placement
repair_design

# A speed grade places its spare groups among the placed logic, fixed, ahead
# of legalization, and keeps cells out of the rows that no group can serve.
# A part may legalize first, where the timed placement and its repair leave
# cells outside the rows.
if {[info exists flow(spare_reach)]} {
    source flow/common/spare_groups.tcl
    if {[info exists flow(spare_legal)] && $flow(spare_legal)} {
        detailed_placement
    }
    place_grade_spares $flow(spare_reach) $flow(spare_step) cells $reports/4_place_spares.txt
}

detailed_placement
repair_timing -setup
if {[info exists flow(spare_reach)]} {
    top_up_spare_groups $flow(spare_top_up) $reports/4_place_spares.txt
}
detailed_placement
improve_placement -random_seed $flow(place_seed)
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
check_constraints $reports/4_place_check_setup.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_place $reports
report_checks -scenes slow -path_delay max -group_path_count 10 -format end \
    > $reports/4_place_slow.txt
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 >> $reports/4_place_slow.txt

foreach inst [$group getInsts] {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
if {$hold_buffers} {
    odb::dbBlockage_destroy $band_blockage
}

write_db      $build/4_place.odb
write_def     $build/4_place.def
write_verilog $build/4_place.v

global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt \
    -guide_file $build/4_place.guide

# ------------------------------------------------------------------------------
# Strip above u_pair2 and u_pair3
# ------------------------------------------------------------------------------

# Two figures for the strip, which must leave 40% of its Metal3 and Metal5
# tracks free: the nets that pass north-south cuts through it (at the west
# edge of u_pair2 and the middle of u_pair3), and the length of global routes
# on each horizontal layer inside it, over the track length that it offers.
set block [ord::get_db_block]
set pairs [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(partition)} continue
    set inst
}]]
set die          [$block getDieArea]
set strip_west   [expr {([$die xMin] + [$die xMax]) / 2}]
set strip_east   [$die xMax]
set strip_bottom [[[lindex $pairs 2] getBBox] yMax]
set strip_top    [expr {([$die yMin] + [$die yMax]) / 2}]
set pitch        [ord::microns_to_dbu 0.42]
set tracks       [expr {($strip_top - $strip_bottom) / $pitch}]

set strip_report [open $reports/4_place_strip.txt w]
puts $strip_report [format "strip %.2f to %.2f um north, %.2f to %.2f um east, %d tracks a layer" \
    [ord::dbu_to_microns $strip_bottom] [ord::dbu_to_microns $strip_top] \
    [ord::dbu_to_microns $strip_west] [ord::dbu_to_microns $strip_east] $tracks]

set cuts [list [[[lindex $pairs 2] getBBox] xMin] \
    [expr {([[[lindex $pairs 3] getBBox] xMin] + [[[lindex $pairs 3] getBBox] xMax]) / 2}]]
foreach cut $cuts {
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set sides {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend sides [expr {$x < $cut}] }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend sides [expr {$x < $cut}] }
        }
        if {0 in $sides && 1 in $sides} { incr crossing }
    }
    puts $strip_report [format "cut at %8.2f um   nets %4d   of the Metal3 and Metal5 tracks %5.1f %%" \
        [ord::dbu_to_microns $cut] $crossing [expr {50.0 * $crossing / $tracks}]]
}

# A guide of one gcell's height on a horizontal layer is one wire along it.
array set length {Metal3 0 Metal5 0}
set guides [open $build/4_place.guide]
while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {![info exists length($layer)] || $y0 < $strip_bottom || $y1 > $strip_top} continue
    if {$x1 - $x0 <= $y1 - $y0} continue
    set clipped [expr {min($x1, $strip_east) - max($x0, $strip_west)}]
    if {$clipped > 0} { set length($layer) [expr {$length($layer) + $clipped}] }
}
close $guides
foreach layer {Metal3 Metal5} {
    puts $strip_report [format "global routes on %-7s %5.1f %% of the strip's track length" $layer \
        [expr {100.0 * $length($layer) / ($tracks * double($strip_east - $strip_west))}]]
}
close $strip_report
