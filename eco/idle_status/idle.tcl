# ==============================================================================
# idle.tcl
# Metal-only gate edit of release 1.2's routed top
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl

set step    $::env(IDLE_STEP)
set build   $::env(FLOW_BUILD)
set start   $::env(IDLE_START)
set reports $build/reports
file mkdir $reports
source flow/hitorg/config.tcl
set_thread_count $flow(threads)

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc read_views {} {
    global kit flow
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    read_lef $kit(sram_lef)
    read_lef $flow(partition_lef)
}

# Lines of a plain list file, comments and blank lines left out
proc read_list {path} {
    set lines {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
        lappend lines $line
    }
    close $file
    return $lines
}

proc count_markers {path} {
    set markers 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
    return $markers
}

# ------------------------------------------------------------------------------
# Survey of the start layout
# ------------------------------------------------------------------------------

# Rows, the spare cells and every Metal2 shape with its net, for the choice
# of spare gates and the access test of their pins
if {$step eq "survey"} {
    read_views
    read_db $start
    set block [ord::get_db_block]
    set out [open $build/survey.txt w]

    foreach row [$block getRows] {
        set box [$row getBBox]
        puts $out "row [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$row getOrient]"
    }
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        set box [$inst getBBox]
        puts $out "spare [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    }

    set itr   [odb::dbWireShapeItr]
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
            if {"Metal2" in $layers} {
                puts $out "metal2 [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] [$net getName]"
            }
        }
    }
    close $out
    puts "idle_status: survey written"
}

# ------------------------------------------------------------------------------
# Gate edit
# ------------------------------------------------------------------------------

# The plan's edits: spare inputs off their tie nets and onto logic nets, spare
# outputs onto new nets, and the four endpoints' pins moved. Every net whose
# pins change loses its wiring, to be routed again in the scratch session.
if {$step eq "edit"} {
    read_views
    read_db $start
    set block [ord::get_db_block]

    set changed [dict create]
    set edits 0
    foreach line [read_list $build/edits.txt] {
        lassign $line action inst_name pin net_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "idle_status: no instance $inst_name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "idle_status: no pin $inst_name/$pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set changed [$old getName] 1
        }
        switch $action {
            connect {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                    puts "idle_status: new net $net_name"
                }
                if {$old ne "NULL"} { $iterm disconnect }
                $iterm connect $net
                dict set changed $net_name 1
            }
            disconnect {
                if {$old eq "NULL"} { error "idle_status: $inst_name/$pin is on no net" }
                $iterm disconnect
            }
            default {
                error "idle_status: cannot read edit '$line'"
            }
        }
        incr edits
    }

    # Tie nets and logic nets are routed in sessions of their own
    set lists [dict create]
    foreach list {nets ties logic} {
        dict set lists $list [open $build/changed_$list.txt w]
    }
    foreach name [lsort [dict keys $changed]] {
        set net [$block findNet $name]
        if {[$net isSpecial]} { error "idle_status: $name is a special net" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts [dict get $lists nets] $name
        puts [dict get $lists [expr {[string match spare_g*_lo $name] ? "ties" : "logic"}]] $name
    }
    dict for {list file} $lists {
        close $file
    }
    puts "idle_status: $edits edits, [dict size $changed] nets to route"
    write_db  $build/idle_1_edit.odb
    write_def $build/idle_1_edit.def
}

# ------------------------------------------------------------------------------
# Changed nets routed in scratch sessions
# ------------------------------------------------------------------------------

# As in the spare stage: every other net is made special, its wiring held as
# special shapes, so that the router can move none of it. Only the routed
# nets' wiring leaves a session, spliced into the DEF that it started from.
# The tie nets go first, from Metal2 up as in the spare stage, since Metal1
# lies under the spare cells' own shapes. The logic nets follow with Metal1
# open: the old nets reach some of their pins only by Metal1, since the
# Metal2 above them carries other nets.
if {$step eq "route"} {
    set session $::env(IDLE_ROUTE)
    read_views
    read_def [expr {$session eq "ties" ? "$build/idle_1_edit.def" : "$build/idle_3_ties.def"}]
    set block [ord::get_db_block]
    set routed [dict create]
    foreach name [read_list $build/changed_$session.txt] {
        dict set routed $name 1
    }

    set itr   [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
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
    puts "idle_status: $session session, $held nets held, $shapes shapes, [dict size $routed] nets to route"

    source flow/common/layers.tcl
    global_route -verbose
    if {$session eq "ties"} {
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -output_drc $reports/idle_route_$session.rpt
    } else {
        detailed_route -top_routing_layer Metal5 -output_drc $reports/idle_route_$session.rpt
    }
    set markers [count_markers $reports/idle_route_$session.rpt]
    if {$markers} { error "idle_status: the $session session leaves $markers violations" }

    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    write_def $build/idle_2_$session.def
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

if {$step eq "final"} {
    source tools/route_hooks.tcl
    read_views
    read_def $build/idle_4_splice.def
    set block [ord::get_db_block]

    foreach pattern $kit(power_pins) {
        add_global_connection -net VDD -pin_pattern $pattern -power
    }
    foreach pattern $kit(ground_pins) {
        add_global_connection -net VSS -pin_pattern $pattern -ground
    }
    global_connect
    check_placement -verbose

    # Router markers, wiring faults and antennas of the whole layout
    source flow/common/layers.tcl
    detailed_route -check_only -output_drc $reports/idle_check.rpt
    set markers [count_markers $reports/idle_check.rpt]
    set rings [route_rings]
    set faults [expr {[route_wiring_faults] - [llength $rings]}]
    set antennas [check_antennas -report_file $reports/idle_antenna.rpt]

    set out [open $reports/idle_final.txt w]
    puts $out [format "%-28s %8d" "router markers" $markers]
    puts $out [format "%-28s %8d" "wiring faults" $faults]
    puts $out [format "%-28s %8d" "rings of one net" [llength $rings]]
    puts $out [format "%-28s %8s" "antenna violations" $antennas]
    close $out
    puts "idle_status: $markers router markers, $faults wiring faults, antenna result $antennas"
    if {$markers || $faults} { error "idle_status: the edited layout has router markers or wiring faults" }

    write_db  $build/final.odb
    write_def $build/final.def
    write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $build/final.v
    write_abstract_lef -bloat_occupied_layers $build/hitorg_abstract.lef
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $build/final.spef
}
