# ==============================================================================
# report.tcl
# Stage figures: cells, area, utilization and timing
# ==============================================================================

proc stage_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set figures cells       $cells
    dict set figures cell_area   $cell_area
    dict set figures macros      $macros
    dict set figures macro_area  $macro_area
    dict set figures core_width  [expr {double([$core dx]) / $dbu}]
    dict set figures core_height [expr {double([$core dy]) / $dbu}]
    dict set figures utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    return $figures
}

# Worst and total negative slack of setup and hold at each corner, in ns
proc report_scenes {file} {
    set out [open $file a]
    puts $out [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" [$scene name] {*}$figures]
    }
    close $out
}

# Figures and timing of one stage into reports/STAGE.txt and STAGE_paths.txt
proc report_stage {stage reports} {
    set figures [stage_figures]
    set out [open $reports/$stage.txt w]
    puts $out [format "%-16s %10d"          cells       [dict get $figures cells]]
    puts $out [format "%-16s %10.0f um2"    cell_area   [dict get $figures cell_area]]
    puts $out [format "%-16s %10d"          macros      [dict get $figures macros]]
    puts $out [format "%-16s %10.0f um2"    macro_area  [dict get $figures macro_area]]
    puts $out [format "%-16s %10.2f um"     core_width  [dict get $figures core_width]]
    puts $out [format "%-16s %10.2f um"     core_height [dict get $figures core_height]]
    puts $out [format "%-16s %10.1f %%"     utilization [dict get $figures utilization]]
    close $out

    report_scenes $reports/$stage.txt
    report_checks -path_delay max -group_path_count 20 -format end >> $reports/$stage.txt
    report_checks -path_delay min -group_path_count 10 -format end >> $reports/$stage.txt
    report_check_types -max_slew -max_capacitance -max_fanout >> $reports/$stage.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports/${stage}_paths.txt
}

# ------------------------------------------------------------------------------
# Checks that stop a stage
# ------------------------------------------------------------------------------

# Every endpoint is constrained and every clock is found.
proc check_constraints {file} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $file
    set channel [open $file]
    set findings [lsearch -all -inline -not -glob [split [string trim [read $channel]] \n] {\[INFO *}]
    close $channel

    # Spare cells are tied off, so their flops have no clock; a warning that
    # lists only spare pins goes.
    set kept {}
    set heading ""
    set listed {}
    set spares 0
    foreach line [concat $findings {{}}] {
        if {[string match " *" $line]} {
            if {[regexp {^\s+spare_g[0-9]+_\w+/} $line]} { incr spares } else { lappend listed $line }
            continue
        }
        if {$heading ne "" && ([llength $listed] || !$spares)} { lappend kept $heading {*}$listed }
        set heading $line
        set listed {}
        set spares 0
        if {$line ne "" && ![regexp {^Warning: There (are|is) [0-9]+ } $line]} {
            lappend kept $line
            set heading ""
        }
    }
    set findings $kept
    if {[llength $findings]} {
        error "constraints: check_setup is not clean, see $file"
    }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are open, such as [lrange $open 0 4]"
    }
}

# Macros lie inside the core, on the manufacturing grid, fixed, and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [ord::microns_to_dbu 0.005]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} { error "macros: $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
}

# Each SRAM output pin drives exactly one load, its capture register, which
# lies within reach (um, from pin to the register's centre along x and y).
proc check_macro_outputs {file reach} {
    set block [ord::get_db_block]
    set pins 0
    set total 0.0
    set worst 0.0
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[llength $loads] != 1} {
                lappend faults "$name drives [llength $loads] pins"
                continue
            }
            set pin  [$iterm getBBox]
            set load [[[lindex $loads 0] getInst] getBBox]
            set distance [ord::dbu_to_microns [expr {
                abs(([$pin xMin] + [$pin xMax]) / 2 - ([$load xMin] + [$load xMax]) / 2) +
                abs(([$pin yMin] + [$pin yMax]) / 2 - ([$load yMin] + [$load yMax]) / 2)}]]
            if {$distance > $reach} { lappend faults "$name reaches its load over [format %.1f $distance] um" }
            incr pins
            set total [expr {$total + $distance}]
            set worst [expr {max($worst, $distance)}]
        }
    }
    set out [open $file w]
    puts $out [format "%-32s %8d" "SRAM outputs with one load" $pins]
    puts $out [format "%-32s %8.1f um" "mean distance to the register" [expr {$pins ? $total / $pins : 0.0}]]
    puts $out [format "%-32s %8.1f um" "longest distance" $worst]
    foreach fault $faults { puts $out $fault }
    close $out
    if {[llength $faults]} {
        error "macro outputs: [llength $faults] faults, such as [lindex $faults 0]"
    }
}

# A stage stops when its worst setup or hold slack at any corner lies under
# the limit (ns): such a run does not converge, and the paths in the stage's
# reports tell why.
proc check_convergence {stage setup_limit hold_limit} {
    foreach scene [sta::scenes] {
        set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set hold  [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        if {$setup < $setup_limit} {
            error [format "%s: setup WNS %.3f ns at %s is under %.3f ns" $stage $setup [$scene name] $setup_limit]
        }
        if {$hold < $hold_limit} {
            error [format "%s: hold WNS %.3f ns at %s is under %.3f ns" $stage $hold [$scene name] $hold_limit]
        }
    }
}
