# ==============================================================================
# place.tcl
# Global and detailed placement of the partition
# ==============================================================================

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/common/report.tcl
source flow/layer_pair/config.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $flow(threads)

read_kit $flow(corners)
read_db $build/3_pdn.odb

set sdc_mode $flow(sdc_mode)
read_sdc $flow(sdc)
source flow/common/layers.tcl
set_dont_use $kit(dont_use)

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A first pass without ports finds where the logic wants them; the ports then
# take their places on their edges, and the timed pass places everything anew.
global_placement -skip_io -density $flow(place_density) -random_seed $flow(place_seed)

# A part whose logic bands are full places each SRAM output's capture
# register beside its pin first, since the timed placement would otherwise
# push some of them far past the capture reach.
if {[info exists flow(place_captures)]} {
    source flow/common/captures.tcl
    set captures [place_capture_registers $flow(halo_pin_side) $flow(place_captures) $reports/4_place_captures.txt]
    puts "place: $captures capture registers placed beside their SRAM pins"
}

# ------------------------------------------------------------------------------
# Scan enable and reset trees
# ------------------------------------------------------------------------------

# scan_en and rst_n each reach every scan flop, and scan_en every clock gate
# too. Each gets its own tree of buffers, by location and within the fanout
# limit. They are built on the first placement, ahead of the timed one, whose
# repairs would otherwise buffer these nets by timing alone, rst_n as a chain.
set tree_nets {}
foreach net {scan_en rst_n} {
    set tree [build_buffer_tree $net $flow(tree_fanout) \
        $flow(tree_leaf) $flow(tree_upper) [ord::microns_to_dbu $flow(tree_band)]]
    puts "place: $net tree of [llength $tree] levels,\
        [join [lmap level $tree {llength $level}] { + }] buffers"
    lappend tree_nets $net {*}[lmap buffer [concat {*}$tree] { string cat $buffer _net }]
}

# A part may keep the timed placement's own repair off these trees, which it
# would otherwise rebuild as chains of buffers.
if {[info exists flow(hold_trees)] && $flow(hold_trees)} {
    set_dont_touch [get_nets $tree_nets]
}

# A speed grade keeps the pins of its reference layout.
if {![info exists flow(reference_def)]} {
    constrain_pin_sides $flow(pin_sides)
    place_pins -hor_layers $flow(pin_layer_h) -ver_layers $flow(pin_layer_v) -corner_avoidance 40
}

global_placement -timing_driven -virtual_cts -routability_driven \
    -density $flow(place_density) -random_seed $flow(place_seed)

if {[info exists flow(hold_trees)] && $flow(hold_trees)} {
    unset_dont_touch [get_nets $tree_nets]
}

# ------------------------------------------------------------------------------
# Port buffers and repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $flow(port_buffer)
repair_design

# Setup repair here already, with ideal clocks: paths that cross the macro rows
# (north-edge controls of layer 1, south-edge hits of layer 0) need repeaters
# and sizing that the electrical repair above does not give.
repair_timing -setup -setup_margin $flow(setup_margin)

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

# A speed grade places its spare groups among the placed logic, fixed, ahead
# of legalization, and keeps cells out of the rows that no group can serve.
if {[info exists flow(spare_reach)]} {
    source flow/common/spare_groups.tcl
    place_grade_spares $flow(spare_reach) $flow(spare_step) cells $reports/4_place_spares.txt
}

detailed_placement
improve_placement -random_seed $flow(place_seed)

# Legalization can move a port buffer far from its pin, out of every group's
# reach, where the groups were placed. A part that tops up adds a group beside
# each such cell and legalizes again.
if {[info exists flow(spare_top_up)]} {
    top_up_spare_groups $flow(spare_top_up) $reports/4_place_spares.txt
    detailed_placement
}
global_connect

# A speed grade holds each SRAM output's capture register where it stands,
# so that the tree and the repairs of later stages keep it within reach.
if {[info exists flow(hold_captures)] && $flow(hold_captures)} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load ne $iterm} { [$load getInst] setPlacementStatus FIRM; incr held }
            }
        }
    }
    puts "place: $held SRAM output loads held in place"
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies
check_constraints $reports/4_place_check_setup.txt
check_macro_outputs $reports/4_place_sram_outputs.txt $flow(capture_reach)

# Each layer's hit writer and superstrip state, found by hierarchy, should
# sit in its own band. They are not fenced, since the placer keeps them apart
# by itself; the count of those that stray is reported.
set block [ord::get_db_block]
set rows_middle 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr rows_middle [expr {[[$inst getBBox] yMin] + [[$inst getBBox] yMax]}]
    }
}
set rows_middle [expr {$rows_middle / 8}]

set bands [open $reports/4_place_bands.txt w]
dict for {band patterns} $flow(bands) {
    set total 0
    set away 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set member 1 }
        }
        if {!$member} continue
        incr total
        set north [expr {[[$inst getBBox] yMin] > $rows_middle}]
        if {$north != ($band eq "north")} { incr away }
    }
    puts $bands [format "%-5s  %-48s  cells %5d  outside the band %4d" $band $patterns $total $away]
}
close $bands

estimate_parasitics -placement
report_stage 4_place $reports
check_convergence 4_place $flow(place_setup_limit) -inf

write_db      $build/4_place.odb
write_def     $build/4_place.def
write_verilog $build/4_place.v

# Routing estimate only: the checkpoint above has no routes.
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
