# ==============================================================================
# floorplan.tcl
# Partition outline, macro rows, ports and scan flops
# ==============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/layer_pair/config.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $flow(threads)

read_kit $flow(corners)
read_verilog $build/1_synth.v
link_design $flow(top)

set block [ord::get_db_block]

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Cells count at their scan twins' size, since the swap below comes before
# placement.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[dict exists $kit(scan_twin) $name]} {
        set master [$db findMaster [dict get $kit(scan_twin) $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
if {[llength $macros] != 4} {
    error "floorplan: expected 4 macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

foreach lib [$db getLibs] {
    set site [$lib findSite $kit(site)]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# The core area A holds the grown cells and the macros at the target
# utilization, A = (cells x growth + macros) / utilization. The top's die
# arithmetic (2:1 die, 20 um margin, 40 um channels, a 250 um strip above the
# partitions) asks for h = w - 230 um, which gives
#
#   w = (230 + sqrt(230^2 + 4 A)) / 2
#
# as long as the macro rows fit: two macros, the gap between them, on either
# side a halo and a channel for the wires between the bands, and a site each
# for the snap to the site grid,
#
#   w >= 2 x (685.49 + 4 + 12 + 0.48) + 80 = 1483.94 um.
#
# Where the cells are too few for that, the width stays at the macro rows
# and the height alone follows the utilization, h = A / w, which also leaves
# a wider strip at the top. At NSS = 168, 313,800 um2 of scan cells x 1.10
# and 602,600 um2 of macros give A = 1.79 mm2; the relation would give
# w = 1457 um, so the rows govern: w = 1484.16 um and h = 1205.82 um. The
# growth of 1.10 is the one measured from synthesis to the routed partition
# (1.095): 6.1 % at placement (port buffers, the scan_en and rst_n trees and
# timed repair), 2.7 % with the clock tree and its repair, and 0.7 % with
# hold buffers and diodes at global route.
set core_needed [expr {($cell_area * $flow(cell_growth) + $macro_area) / $flow(utilization)}]
set deficit     $flow(height_deficit)
set rows_min_width [expr {2 * ($macro_width + $flow(halo_other) + $flow(side_channel) + $site_width) \
    + $flow(macro_gap_x)}]
set core_width  [expr {($deficit + sqrt($deficit * $deficit + 4.0 * $core_needed)) / 2.0}]
set core_width  [expr {max($core_width, $rows_min_width)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_needed / $core_width / $row_height) * $row_height}]

# A speed grade keeps the outline of a reference layout, whatever its cells.
if {[info exists flow(reference_def)]} {
    source flow/common/reference_pins.tcl
    lassign $flow(core_margin) margin_bottom margin_top margin_left margin_right
    lassign [reference_die $flow(reference_def)] - - die_x - - die_y
    set core_width  [expr {$die_x - $margin_left - $margin_right}]
    set core_height [expr {$die_y - $margin_bottom - $margin_top}]
    puts "floorplan: outline of $flow(reference_def), core [format %.2f $core_width] x [format %.2f $core_height] um"
}

set rows_min_height [expr {2 * ($macro_height + $flow(halo_pin_side)) + $flow(macro_gap_y)}]
if {$core_height < $rows_min_height + 2 * $flow(min_band)} {
    error "floorplan: a core of [format %.2f $core_height] um leaves the logic bands under $flow(min_band) um"
}

lassign $flow(core_margin) margin_bottom margin_top margin_left margin_right
set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $kit(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source flow/common/tracks.tcl

set sizing [open $reports/2_floorplan_size.txt w]
puts $sizing [format "%-28s %12.0f um2" "cells as scan, at synthesis" $cell_area]
puts $sizing [format "%-28s %12.2f" "growth to the routed design" $flow(cell_growth)]
puts $sizing [format "%-28s %12.0f um2" "macros" $macro_area]
puts $sizing [format "%-28s %12.2f" "utilization" $flow(utilization)]
puts $sizing [format "%-28s %12.0f um2" "core needed" $core_needed]
puts $sizing [format "%-28s %12.2f um" "least width, macro rows" $rows_min_width]
puts $sizing [format "%-28s %7.2f x %7.2f um" "core" $core_width $core_height]
puts $sizing [format "%-28s %7.2f x %7.2f um" "die" $die_width $die_height]
puts $sizing [format "%-28s %12.1f %%" "utilization at synthesis" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $sizing

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

# Layer 0 (the even layer) has the north band and layer 1 the south band. The
# macros' pins all lie on their bottom edge, so the upper row is flipped (MX,
# that is FS) to face north and the lower row stays upright to face south.
# Macro k = 0 (slots 0 and 1) is west, k = 1 east, with a gap for the wires
# between the bands.
proc snap {value grid} { expr {round($value / $grid) * $grid} }

set rows_width  [expr {2 * $macro_width + $flow(macro_gap_x)}]
set rows_height [expr {2 * $macro_height + $flow(macro_gap_y)}]
set west_x  [snap [expr {$core_lx + ($core_width - $rows_width) / 2.0}] $site_width]
set east_x  [snap [expr {$west_x + $macro_width + $flow(macro_gap_x)}] $site_width]
set lower_y [expr {$core_ly + [snap [expr {($core_height - $rows_height) / 2.0}] $row_height]}]
set upper_y [expr {$lower_y + [snap [expr {$macro_height + $flow(macro_gap_y)}] $row_height]}]

foreach inst $macros {
    set name [$inst getName]
    if {![regexp {u_sram_l([01])_([01])} $name -> layer macro]} {
        error "floorplan: macro $name is not one of u_sram_l<layer>_<macro>"
    }
    set x [expr {$macro == 0 ? $west_x : $east_x}]
    if {$layer == 0} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation MX
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# Rows under the macros and their halo go; the pin side keeps a wider strip
# free of cells so that every pin can be reached.
cut_rows -halo_width_x $flow(halo_other) -halo_width_y $flow(halo_other)

set pin_halo $flow(halo_pin_side)
set rows_lx $core_ux
set rows_ux $core_lx
set rows_ly $core_uy
set rows_uy $core_ly
set gap_lx  $core_lx
set gap_ux  $core_ux
foreach inst $macros {
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        create_blockage -region [list $lx $uy $ux [expr {$uy + $pin_halo}]]
    } else {
        create_blockage -region [list $lx [expr {$ly - $pin_halo}] $ux $ly]
    }
    set rows_lx [expr {min($rows_lx, $lx)}]
    set rows_ux [expr {max($rows_ux, $ux)}]
    set rows_ly [expr {min($rows_ly, $ly - $pin_halo)}]
    set rows_uy [expr {max($rows_uy, $uy + $pin_halo)}]
    if {$lx < $core_lx + $core_width / 2.0} {
        set gap_lx [expr {max($gap_lx, $ux)}]
    } else {
        set gap_ux [expr {min($gap_ux, $lx)}]
    }
}

# The gap between the macros of a row and the strips beside the rows carry
# wires between the bands; soft blockages keep logic out but let buffers in.
create_blockage -soft -region [list $gap_lx $rows_ly $gap_ux $rows_uy]
create_blockage -soft -region [list $core_lx $rows_ly $rows_lx $rows_uy]
create_blockage -soft -region [list $rows_ux $rows_ly $core_ux $rows_uy]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Hits enter from the die's south edge right below the partition. Roads,
# buckets, spill, sequencing, MBIST, scan, reset and clock face the top's logic
# to the north.
# Chain k fills the k-th quarter of the flops from west to east, down the
# quarter's west half and back up its east half, so its scan input stands
# above the west half and its scan output above the east half. These pins are
# fixed; place_pins puts the others.
# A speed grade places every pin where its reference layout has it.
if {[info exists flow(reference_def)]} {
    set placed [place_reference_pins $flow(reference_def)]
    puts "floorplan: $placed pins placed as in $flow(reference_def)"
} else {
    set chains [llength [get_ports {scan_in[*]}]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        foreach port {scan_in scan_out} share {0.25 0.75} {
            set x [snap [expr {$core_lx + ($chain + $share) * $core_width / $chains}] $site_width]
            place_pin -pin_name "$port\[$chain\]" -layer $flow(pin_layer_v) \
                -location [list $x $die_height] -force_to_die_boundary
        }
    }

    constrain_pin_sides $flow(pin_sides)
    place_pins -hor_layers $flow(pin_layer_h) -ver_layers $flow(pin_layer_v) -corner_avoidance 40
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "floorplan: $swapped flops swapped for scan flops"
set counts [open $reports/2_floorplan_scan.txt w]
puts $counts "swapped $swapped"
dict for {master count} [count_scan_flops] { puts $counts [format "%-20s %6d" $master $count] }
close $counts

write_db $build/2_floorplan.odb
