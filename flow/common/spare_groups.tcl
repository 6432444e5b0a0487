# ==============================================================================
# spare_groups.tcl
# Spare cell groups placed ahead of the logic
# ==============================================================================

# Release 1.2's group: the cells, in the order that the rows of a group take
# them, and the tie cell whose output holds every input low.
set spare(cells) {
    dff0   sg13g2_sdfrbpq_1
    mux    sg13g2_mux2_1
    buf2_0 sg13g2_buf_2
    nand0  sg13g2_nand2_1
    dff1   sg13g2_sdfrbpq_1
    xor    sg13g2_xor2_1
    buf2_1 sg13g2_buf_2
    nor0   sg13g2_nor2_1
    buf4   sg13g2_buf_4
    a21oi  sg13g2_a21oi_1
    o21ai  sg13g2_o21ai_1
    nand1  sg13g2_nand2_1
    nor1   sg13g2_nor2_1
    inv0   sg13g2_inv_2
    inv1   sg13g2_inv_2
    tielo  sg13g2_tielo
    tiehi  sg13g2_tiehi
    diode0 sg13g2_antennanp
    diode1 sg13g2_antennanp
}
set spare(rows)  {{dff0 mux buf2_0 nand0} {dff1 xor buf2_1 nor0}
                  {buf4 a21oi o21ai nand1 nor1 inv0 inv1 tielo tiehi diode0 diode1}}
set spare(width) 26.0

# ------------------------------------------------------------------------------
# Free room
# ------------------------------------------------------------------------------

# Row pieces as {lx ly ux uy orient} in dbu, by height, and the boxes that a
# group must keep clear of: macros with their halo, hard blockages, fixed
# cells and the groups placed so far. Placed cells make way when the stage
# legalizes.
proc spare_rows {} {
    set pieces {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    set rows [dict create]
    foreach piece [lsort -integer -index 1 $pieces] {
        dict lappend rows [lindex $piece 1] $piece
    }
    return $rows
}

proc spare_obstacles {halo} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc boxes_overlap {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}
}

# The lower left corner of a free window of three rows and the group's width
# nearest to (x, y), all in dbu, or an empty list. The window lies within one
# row piece in each of its rows and on the site grid. Rows are a dict of row
# pieces by their lower edge.
proc spare_window {x y rows obstacles site} {
    global spare
    set width [ord::microns_to_dbu $spare(width)]
    set best {}
    set best_distance inf
    dict for {ly pieces} $rows {
        foreach piece $pieces {
            lassign $piece lx - ux uy
            set height [expr {$uy - $ly}]
            set distance_y [expr {abs($ly + 1.5 * $height - $y)}]
            if {$distance_y >= $best_distance} break
            set start [expr {round(($x - $width / 2.0 - $lx) / double($site)) * $site + $lx}]
            set start [expr {min(max($start, $lx), $lx + ($ux - $width - $lx) / $site * $site)}]
            if {$start < $lx} continue
            set window [list $start $ly [expr {$start + $width}] [expr {$ly + 3 * $height}]]
            set fits 1
            foreach level {1 2} {
                set above [expr {$ly + $level * $height}]
                set found 0
                if {[dict exists $rows $above]} {
                    foreach other [dict get $rows $above] {
                        if {[lindex $other 0] <= $start && [lindex $other 2] >= $start + $width} { set found 1; break }
                    }
                }
                if {!$found} { set fits 0; break }
            }
            if {!$fits} continue
            foreach obstacle $obstacles {
                if {[boxes_overlap $window $obstacle]} { set fits 0; break }
            }
            if {!$fits} continue
            set distance [expr {abs($start + $width / 2.0 - $x) + $distance_y}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $ly]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# One group
# ------------------------------------------------------------------------------

# The cells in three abutting rows from the window's corner, FIRM so that no
# placement step moves them, each input on the group's tie net, and every
# cell and the tie net dont_touch, so that repair neither sizes, buffers nor
# removes them. Returns the group's box in dbu.
proc place_spare_group {number corner rows} {
    global spare
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $corner x0 y0
    set pieces [dict get $rows $y0]
    set height [expr {[lindex $pieces 0 3] - [lindex $pieces 0 1]}]
    set masters [dict create {*}$spare(cells)]
    set net [odb::dbNet_create $block spare_g${number}_lo]
    set cells {}
    set level 0
    foreach names $spare(rows) {
        set y [expr {$y0 + $level * $height}]
        set orient R0
        foreach piece [dict get $rows $y] {
            if {[lindex $piece 0] <= $x0 && [lindex $piece 2] > $x0} { set orient [lindex $piece 4] }
        }
        set x $x0
        foreach name $names {
            set master [$db findMaster [dict get $masters $name]]
            set inst [odb::dbInst_create $block $master spare_g${number}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [$master getWidth]}]
            lappend cells $inst
        }
        incr level
    }
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$master getName] eq "sg13g2_tielo" && [$mterm getName] eq "L_LO"} {
                $iterm connect $net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    $net setDoNotTouch 1
    return [list $x0 $y0 [expr {$x0 + [ord::microns_to_dbu $spare(width)]}] [expr {$y0 + 3 * $height}]]
}

proc box_centre {box} {
    lassign $box lx ly ux uy
    list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]
}

# ------------------------------------------------------------------------------
# Groups over the rows
# ------------------------------------------------------------------------------

# Points to serve in dbu: with serve "rows" every row sampled step um apart;
# with "cells" the placed cells and the pins of macros and partitions binned
# step um apart, and the rows under soft blockages, where repair may still put
# buffers.
proc spare_points {rows obstacles step_dbu serve} {
    set block [ord::get_db_block]
    set points {}
    set areas {}
    if {$serve eq "cells"} {
        set bins [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} continue
            if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2 / $step_dbu * $step_dbu + $step_dbu / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2 / $step_dbu * $step_dbu + $step_dbu / 2}]
            dict set bins [list $x $y [expr {$x - $step_dbu / 2}] [expr {$x + $step_dbu / 2}]] 1
        }

        # The pins of macros and partitions, where the clock tree, diodes and
        # repeaters come later
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                lassign [$iterm getAvgXY] found px py
                if {!$found} continue
                set x [expr {$px / $step_dbu * $step_dbu + $step_dbu / 2}]
                set y [expr {$py / $step_dbu * $step_dbu + $step_dbu / 2}]
                dict set bins [list $x $y [expr {$x - $step_dbu / 2}] [expr {$x + $step_dbu / 2}]] 1
            }
        }
        set points [dict keys $bins]
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} continue
            set box [$blockage getBBox]
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {![llength $areas]} { return $points }
    }
    set last_y -inf
    dict for {ly pieces} $rows {
        if {$ly - $last_y < $step_dbu} continue
        set last_y $ly
        foreach piece $pieces {
            lassign $piece lx - ux uy
            set y [expr {($ly + $uy) / 2}]
            for {set x [expr {$lx + $step_dbu / 2}]} {$x < $ux} {incr x $step_dbu} {
                set spot [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
                set span [list [expr {$x - $step_dbu / 2}] [expr {$x + $step_dbu < $ux ? $x + $step_dbu / 2 : $ux}]]
                if {[llength $areas]} {
                    set inside 0
                    foreach area $areas {
                        if {[boxes_overlap $spot $area]} { set inside 1; break }
                    }
                    if {!$inside} continue
                }
                set inside 1
                foreach obstacle $obstacles {
                    if {[boxes_overlap $spot $obstacle]} { set inside 0; break }
                }
                if {$inside} { lappend points [list $x $y {*}$span] }
            }
        }
    }
    return $points
}

proc window_box {corner rows} {
    global spare
    lassign $corner x y
    set piece [lindex [dict get $rows $y] 0]
    list $x $y [expr {$x + [ord::microns_to_dbu $spare(width)]}] [expr {$y + 3 * ([lindex $piece 3] - [lindex $piece 1])}]
}

# Windows for one lattice phase: a diamond lattice of the reach, each point
# moved to its nearest free window, then a window at each point still out of
# reach, nearest to it. Returns the windows, the worst served distance and
# the points that no free window serves.
proc plan_spare_groups {points rows obstacles reach_dbu phase_x phase_y site_width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set windows {}
    set centres {}
    set lattice_row 0
    for {set y [expr {[$core yMin] + $phase_y}]} {$y < [$core yMax] + $reach_dbu} {incr y $reach_dbu} {
        set offset [expr {$lattice_row % 2 ? $reach_dbu : 0}]
        for {set x [expr {[$core xMin] + $phase_x + $offset - 2 * $reach_dbu}]} {$x < [$core xMax] + $reach_dbu} {incr x [expr {2 * $reach_dbu}]} {
            set near 0
            foreach point $points {
                if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $reach_dbu} { set near 1; break }
            }
            if {!$near} continue
            set corner [spare_window $x $y $rows $obstacles $site_width]
            if {![llength $corner]} continue
            set box [window_box $corner $rows]
            lappend windows $corner
            lappend centres [box_centre $box]
            lappend obstacles $box
        }
        incr lattice_row
    }

    set nearest {}
    foreach point $points {
        lassign $point x y
        set best inf
        foreach centre $centres {
            set best [expr {min($best, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
        }
        lappend nearest $best
    }
    set index 0
    foreach point $points {
        if {[lindex $nearest $index] <= $reach_dbu} { incr index; continue }
        set corner [spare_window [lindex $point 0] [lindex $point 1] $rows $obstacles $site_width]
        if {![llength $corner]} { incr index; continue }
        set box [window_box $corner $rows]
        set centre [box_centre $box]
        if {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]) > $reach_dbu} {
            incr index
            continue
        }
        lappend windows $corner
        lappend obstacles $box
        set updated {}
        foreach other $points distance $nearest {
            lappend updated [expr {min($distance, abs([lindex $centre 0] - [lindex $other 0]) + abs([lindex $centre 1] - [lindex $other 1]))}]
        }
        set nearest $updated
        incr index
    }

    # Groups whose every point another group also serves go, later ones first.
    set centres [lmap corner $windows { box_centre [window_box $corner $rows] }]
    set counts [lmap point $points {
        set count 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]) <= $reach_dbu} { incr count }
        }
        set count
    }]
    for {set group [expr {[llength $windows] - 1}]} {$group >= 0} {incr group -1} {
        set centre [lindex $centres $group]
        set needed 0
        foreach point $points count $counts {
            if {$count == 1 && abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]) <= $reach_dbu} {
                set needed 1
                break
            }
        }
        if {$needed} continue
        set counts [lmap point $points count $counts {
            expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]) <= $reach_dbu ? $count - 1 : $count}
        }]
        set windows [lreplace $windows $group $group]
        set centres [lreplace $centres $group $group]
    }
    set nearest [lmap point $points {
        set best inf
        foreach centre $centres {
            set best [expr {min($best, abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]))}]
        }
        set best
    }]

    set worst 0
    set left_out {}
    foreach point $points distance $nearest {
        if {$distance <= $reach_dbu} {
            set worst [expr {max($worst, $distance)}]
        } else {
            lappend left_out $point
        }
    }
    return [list $windows $worst $left_out]
}

# Every point should come within reach um (Manhattan, to a group's centre)
# of a group. Of several lattice phases the one with the fewest groups, then
# the fewest points left out, is placed. Returns the group count, the worst
# served distance in um and the points left out as {x y} in dbu.
proc place_spare_groups {reach step serve} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows      [spare_rows]
    set obstacles [spare_obstacles 0]
    set reach_dbu [ord::microns_to_dbu $reach]
    set points    [spare_points $rows $obstacles [ord::microns_to_dbu $step] $serve]
    if {![llength $points]} { error "spares: no point to serve" }

    set best {}
    foreach share_x {0.0 0.25 0.5 0.75 1.0 1.25 1.5 1.75} {
        foreach share_y {0.0 0.25 0.5 0.75} {
            set plan [plan_spare_groups $points $rows $obstacles $reach_dbu \
                [expr {round($share_x * $reach_dbu)}] [expr {round($share_y * $reach_dbu)}] $site_width]
            set key [list [llength [lindex $plan 0]] [llength [lindex $plan 2]]]
            puts "spares: phase $share_x $share_y of the reach, [lindex $key 0] groups, [lindex $key 1] points left out"
            if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] || \
                    ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                set best [list $key $plan]
            }
        }
    }
    lassign [lindex $best 1] windows worst left_out
    set number 0
    foreach corner $windows {
        place_spare_group [incr number] $corner $rows
    }
    return [list $number [ord::dbu_to_microns [expr {round($worst)}]] $left_out]
}

# ------------------------------------------------------------------------------
# Stage entry
# ------------------------------------------------------------------------------

# The groups, a hard placement blockage over each sample point that none
# serves, and a report of both.
proc place_grade_spares {reach step serve report} {
    set start [clock seconds]
    lassign [place_spare_groups $reach $step $serve] groups worst left_out
    set half [expr {$step / 2.0}]
    set core [[ord::get_db_block] getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] \
        core_lx core_ly core_ux core_uy
    foreach point $left_out {
        lassign [lmap value $point { ord::dbu_to_microns $value }] x y x0 x1
        create_blockage -region [list [expr {max($x0, $core_lx)}] [expr {max($y - $half, $core_ly)}] \
            [expr {min($x1, $core_ux)}] [expr {min($y + $half, $core_uy)}]]
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g* [$inst getName]]} { incr cells }
    }
    set out [open $report w]
    puts $out [format "%-32s %10d" "spare groups" $groups]
    puts $out [format "%-32s %10d" "spare cells" $cells]
    puts $out [format "%-32s %10.1f um" "reach" $reach]
    puts $out [format "%-32s %10.1f um" "worst distance to a served point" $worst]
    puts $out [format "%-32s %10d" "points no group serves" [llength $left_out]]
    foreach point $left_out {
        puts $out [format "  blocked %10.2f %10.2f um" {*}[lmap value [lrange $point 0 1] { ord::dbu_to_microns $value }]]
    }
    close $out
    puts "spares: $groups groups, $cells cells, worst [format %.1f $worst] um,\
        [llength $left_out] points blocked, in [expr {[clock seconds] - $start}] s"
}

# ------------------------------------------------------------------------------
# Groups added after repair
# ------------------------------------------------------------------------------

# Repair can put cells where no group reaches. A group goes at the nearest
# free window to each such cell, between the placed cells, before the next
# legalization.
proc top_up_spare_groups {reach report} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows      [spare_rows]
    set obstacles [spare_obstacles 0]
    set reach_dbu [ord::microns_to_dbu $reach]

    set boxes [dict create]
    set number 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
            if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
                set box [$inst getBBox]
                lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            continue
        }
        set number [expr {max($number, $group)}]
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] lx ly ux uy
            dict set boxes $group [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
        } else {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres [lmap box [dict values $boxes] { box_centre $box }]

    set added 0
    set far 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} continue
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest inf
        foreach centre $centres {
            set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
        }
        if {$nearest <= $reach_dbu} continue
        incr far
        set corner [spare_window $x $y $rows $obstacles $site_width]
        if {![llength $corner]} continue
        set box [place_spare_group [incr number] $corner $rows]
        lappend centres [box_centre $box]
        lappend obstacles $box
        incr added
    }
    set out [open $report a]
    puts $out [format "%-32s %10d" "cells out of reach after repair" $far]
    puts $out [format "%-32s %10d" "groups added for them" $added]
    close $out
    puts "spares: $far cells out of reach after repair, $added groups added"
}
