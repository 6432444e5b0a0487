# ==============================================================================
# pdn.tcl
# Power grid and supply taps of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/hitorg/config.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# Cells, the spill store (VDD!, VDDARRAY!, VSS!) and the partitions
foreach pattern $kit(power_pins) {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $kit(ground_pins) {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

set partitions [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(partition)} continue
    set inst
}]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# TopMetal1 pairs: the pitch nearest to the setting that divides the partition
# pitch, and the first pair 1 um inside the rows of the first channel (the
# offset names a strap's centre line)
set partition_pitch [ord::dbu_to_microns [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]]
set tm1_pitch [expr {round(100.0 * $partition_pitch / round($partition_pitch / $flow(tm1_pitch))) / 100.0}]
set channel_rows [expr {[ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMax]] + $flow(macro_halo) + 1.0}]
set channel_rows [expr {$channel_rows + $flow(tm1_width) / 2}]
set tm1_offset [expr {fmod($channel_rows - $core_x, $tm1_pitch)}]
puts [format "pdn: TopMetal1 pairs every %.2f um from %.2f um" $tm1_pitch [expr {$core_x + $tm1_offset}]]

# The partitions own TopMetal1 over their area. An obstruction, down to the die
# edge so that no stub is left under a partition, keeps the top's straps off it
# while the grid is built and is removed afterwards. A part with band straps
# keeps the stubs, which join the rows under the partitions to the straps.
set band_straps [info exists flow(band_strap_width)]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set keep_out [lmap inst $partitions {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $tm1 [$box xMin] [expr {$band_straps ? [$box yMin] : 0}] \
        [$box xMax] [$box yMax]
}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width $flow(rail_width) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $flow(tm1_width) -spacing $flow(tm1_gap) \
    -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $flow(tm2_width) -pitch $flow(tm2_pitch) \
    -offset $flow(tm2_offset) -extend_to_boundary

# The rows under the partitions are fed only from the channels' TopMetal1 along
# their Metal1 rails, 1,560 um at u_pair0. A part may lay a narrow TopMetal2
# pair over those rows, on the TopMetal1 stubs below the partitions.
if {$band_straps} {
    set core_y      [ord::dbu_to_microns [[$block getCoreArea] yMin]]
    set band_centre [expr {($core_y + [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMin]]) / 2}]
    set band_offset [expr {$band_centre - ($flow(band_strap_width) + $flow(band_strap_gap)) / 2 - $core_y}]
    add_pdn_stripe -grid top -layer TopMetal2 -width $flow(band_strap_width) -spacing $flow(band_strap_gap) \
        -pitch [ord::dbu_to_microns [[$block getDieArea] dy]] -offset $band_offset
    puts [format "pdn: TopMetal2 pair of %.2f um over the rows under the partitions, centred at %.2f um" \
        $flow(band_strap_width) $band_centre]
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition brings its own TopMetal1 grid; TopMetal2 joins it where the
# two cross.
define_pdn_grid -name partitions -macro -cells $flow(partition) -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Spill store
# ------------------------------------------------------------------------------

# The store's supply pins run north to south on Metal4. Metal5 straps cross
# them and meet the top's TopMetal1.
define_pdn_grid -name store -macro -cells $kit(sram) -grid_over_boundary
add_pdn_stripe -grid store -layer Metal5 -width $flow(store_m5_width) -pitch $flow(store_m5_pitch) \
    -offset [expr {$flow(store_m5_pitch) / 2}]
add_pdn_connect -grid store -layers {Metal4 Metal5}
add_pdn_connect -grid store -layers {Metal5 TopMetal1}

pdngen -dont_add_pins
foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

# Three VDD and three VSS taps on the TopMetal2 straps nearest the south edge,
# and three of each on those nearest the north edge west of the notch. They are
# the grid's only pins, so the supply enters where the package feeds it.
set tm2        [[ord::get_db_tech] findLayer TopMetal2]
set die        [$block getDieArea]
set notch_x    [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_length [ord::microns_to_dbu $flow(tap_length)]
set tap_pitch  [ord::microns_to_dbu 4.0]
set tap_count  0
set taps       [open $reports/3_pdn_taps.txt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set south {}
    set north {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
            if {$band_straps && [ord::dbu_to_microns [$box dy]] < $flow(tm2_width)} continue
            if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
            if {[$box xMax] <= $notch_x && ($north eq "" || [$box yMax] > [$north yMax])} { set north $box }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach strap [list $south $north] width [list [$die xMax] $notch_x] {
        foreach share {0.1667 0.5 0.8333} {
            # A multiple of 4 um keeps the pin on the manufacturing grid.
            set x [expr {round($share * $width / $tap_pitch) * $tap_pitch}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tm2 [expr {$x - $tap_length / 2}] [$strap yMin] \
                [expr {$x + $tap_length / 2}] [$strap yMax]
            $pin setPlacementStatus FIRM
            puts $taps [format "%-4s TopMetal2 %9.2f %9.2f" $net_name [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns [expr {([$strap yMin] + [$strap yMax]) / 2}]]]
            incr tap_count
        }
    }
}
close $taps
if {$tap_count != 12} {
    error "pdn: $tap_count supply taps, not 12"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# TM2.bR: TopMetal2 lines of which one is wider than 5 um keep 5 um apart
# where they run side by side for over 50 um.
set lines {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $tm2} { lappend lines $box }
        }
    }
}
set wide     [ord::microns_to_dbu 5.0]
set run      [ord::microns_to_dbu 50.0]
set narrowest {}
foreach one $lines {
    foreach other $lines {
        if {$one eq $other || [$one yMax] > [$other yMin]} continue
        if {min([$one dy], [$one dx]) <= $wide && min([$other dy], [$other dx]) <= $wide} continue
        if {min([$one xMax], [$other xMax]) - max([$one xMin], [$other xMin]) <= $run} continue
        set gap [expr {[$other yMin] - [$one yMax]}]
        if {$narrowest eq "" || $gap < $narrowest} { set narrowest $gap }
    }
}
puts [format "pdn: narrowest TopMetal2 gap beside a wide line %.2f um" [ord::dbu_to_microns $narrowest]]
if {$narrowest < $wide} {
    error "pdn: TopMetal2 lines [ord::dbu_to_microns $narrowest] um apart break TM2.bR"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $build/3_pdn.odb
write_def $build/3_pdn.def
