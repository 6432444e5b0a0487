# ==============================================================================
# spares.tcl
# Spare cell groups on a routed level
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl

set level   $::env(SPARES_LEVEL)
set step    $::env(SPARES_STEP)
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
source flow/$level/config.tcl
set_thread_count $flow(threads)

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# Views of the level: the kit, and at the top the partition's LEF
proc read_views {} {
    global kit flow level
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    read_lef $kit(sram_lef)
    if {$level eq "hitorg"} {
        read_lef $flow(partition_lef)
    }
}

proc is_spare_net {name} {
    return [string match spare_g* $name]
}

# ------------------------------------------------------------------------------
# Survey of the start layout
# ------------------------------------------------------------------------------

# Rows, cells, blockages, Metal1 wiring and the TopMetal1 straps, for the
# group plan. Fill counts as free room.
if {$step eq "survey"} {
    read_views
    read_db $::env(SPARES_START)
    set block [ord::get_db_block]
    set out [open $build/survey.txt w]

    set core [$block getCoreArea]
    puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$row getOrient]"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
            set kind fill
        } elseif {[$master isBlock]} {
            set kind block
        } else {
            set kind cell
        }
        puts $out "inst $kind [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        if {$kind eq "block"} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                puts $out "halo [um [expr {[$box xMin] - [$halo xMin]}]] [um [expr {[$box yMin] - [$halo yMin]}]] [um [expr {[$box xMax] + [$halo xMax]}]] [um [expr {[$box yMax] + [$halo yMax]}]]"
            }
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        puts $out "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }

    # Signal wiring on Metal1, which spare cells must not touch, and on
    # Metal2, which their pins are reached through. A via counts on both of
    # its plates.
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer {Metal1 Metal2} {
                if {$layer in $layers} {
                    puts $out "[string tolower $layer] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
                }
            }
        }
    }

    # TopMetal1 straps, whose via stacks reach down to the rails
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                if {[[$sbox getTechLayer] getName] ne "TopMetal1"} continue
                puts $out "strap [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]"
            }
        }
    }
    close $out
    puts "spares: survey of [llength [$block getInsts]] instances written"
}

# ------------------------------------------------------------------------------
# Groups placed and tied
# ------------------------------------------------------------------------------

# Fill under each planned cell makes way; no other cell moves, and no
# placement step runs.
if {$step eq "place"} {
    read_views
    read_db $::env(SPARES_START)
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set plan {}
    set file [open $build/plan.txt]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 5} { error "spares: cannot read plan line '$line'" }
        lappend plan $line
    }
    close $file

    # Fill that the planned cells overlap
    set wanted [dict create]
    foreach entry $plan {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set x0 [ord::microns_to_dbu $x]
        set y0 [ord::microns_to_dbu $y]
        dict lappend wanted $y0 [list $x0 [expr {$x0 + [$master getWidth]}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
        set box [$inst getBBox]
        if {![dict exists $wanted [$box yMin]]} continue
        foreach span [dict get $wanted [$box yMin]] {
            if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    # Cells, and each group's tie net from its tielo
    set groups [dict create]
    foreach entry $plan {
        lassign $entry name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        if {$inst eq "NULL"} { error "spares: cannot create $name" }
        $inst setOrient $orient
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        regexp {^(spare_g[0-9]+)_} $name -> group
        dict lappend groups $group $inst
    }
    set tied 0
    dict for {group insts} $groups {
        set net [odb::dbNet_create $block ${group}_lo]
        foreach inst $insts {
            set master [$inst getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$master getName] eq "sg13g2_tielo" && [$mterm getName] eq "L_LO"} {
                    $iterm connect $net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $net
                    incr tied
                }
            }
        }
    }

    foreach pattern $kit(power_pins) {
        add_global_connection -net VDD -pin_pattern $pattern -power
    }
    foreach pattern $kit(ground_pins) {
        add_global_connection -net VSS -pin_pattern $pattern -ground
    }
    global_connect
    filler_placement $fill_cells
    check_placement -verbose

    puts "spares: [dict size $groups] groups, [llength $plan] cells, $tied inputs tied, $removed fill cells removed"
    write_db  $build/spares_1_place.odb
    write_def $build/spares_1_place.def
}

# ------------------------------------------------------------------------------
# Tie nets routed in a scratch session
# ------------------------------------------------------------------------------

# The router moves neighbouring wires, clock trunks too, even when they are
# fixed. Here every other net is made special, with its wiring as special
# shapes that the router must keep clear of; only the tie nets' wiring leaves
# this session, spliced into the placed DEF.
if {$step eq "route"} {
    read_views
    read_def $build/spares_1_place.def
    set block [ord::get_db_block]

    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [is_spare_net [$net getName]]} continue
        set wire [$net getWire]
        $net setSpecial
        incr held
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    puts "spares: $held nets held, $shapes shapes"

    source flow/common/layers.tcl
    global_route -verbose
    # Metal1 lies under the cells' own shapes, so the tie nets leave their
    # pins through Metal2 at once.
    detailed_route -bottom_routing_layer Metal2 -output_drc $reports/spares_route_drc.rpt
    set markers 0
    set file [open $reports/spares_route_drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
    if {$markers} { error "spares: the tie nets' route leaves $markers violations" }

    # The held wiring stays behind; DEF takes only whole special shapes
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    write_def $build/spares_2_scratch.def
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The spliced DEF is the level's layout from here on: the start's wiring, the
# groups and their tie nets.
if {$step eq "final"} {
    source tools/route_hooks.tcl
    read_views
    read_def $build/spares_3_splice.def
    set block [ord::get_db_block]
    if {$level eq "layer_pair"} {
        set database 9_fill.odb
        set view     layer_pair
    } else {
        set database final.odb
        set view     final
    }

    foreach pattern $kit(power_pins) {
        add_global_connection -net VDD -pin_pattern $pattern -power
    }
    foreach pattern $kit(ground_pins) {
        add_global_connection -net VSS -pin_pattern $pattern -ground
    }
    global_connect
    check_placement -verbose

    # Router markers and wiring faults of the whole layout
    source flow/common/layers.tcl
    detailed_route -check_only -output_drc $reports/spares_check.rpt
    set markers 0
    set file [open $reports/spares_check.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
    set rings [route_rings]
    set faults [expr {[route_wiring_faults] - [llength $rings]}]

    # Spare table: lower left corner of each cell
    set groups 0
    set cells 0
    set table [open $build/spares.txt w]
    puts $table "# group instance cell x_um y_um level"
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_g* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
    }
    foreach entry [lsort -dictionary -index 0 $spares] {
        set inst [lindex $entry 1]
        regexp {^spare_g([0-9]+)_} [$inst getName] -> group
        set box [$inst getBBox]
        puts $table [format "%d %s %s %.3f %.3f %s" $group [$inst getName] [[$inst getMaster] getName] \
            [um [$box xMin]] [um [$box yMin]] $level]
        incr cells
        set groups [expr {max($groups, $group)}]
    }
    close $table

    set out [open $reports/spares_final.txt w]
    puts $out [format "%-28s %8d" "groups" $groups]
    puts $out [format "%-28s %8d" "spare cells" $cells]
    puts $out [format "%-28s %8d" "router markers" $markers]
    puts $out [format "%-28s %8d" "wiring faults" $faults]
    puts $out [format "%-28s %8d" "rings of one net" [llength $rings]]
    foreach ring $rings {
        puts $out "  $ring"
    }
    close $out
    puts "spares: $groups groups, $cells cells, $markers router markers, $faults wiring faults"

    write_db  $build/$database
    write_def $build/$view.def
    write_verilog -remove_cells $fill_cells $build/$view.v
    if {$level eq "hitorg"} {
        write_abstract_lef -bloat_occupied_layers $build/hitorg_abstract.lef
    }
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $build/$view.spef
}
