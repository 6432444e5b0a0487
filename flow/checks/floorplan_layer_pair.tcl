# ==============================================================================
# floorplan_layer_pair.tcl
# Floorplan and scan targets of the placed partition
# ==============================================================================

# Run as tclsh floorplan_layer_pair.tcl [--require-chains] --period NS DEF,
# with the clk period of the partition's design file. openroad takes no
# arguments after its script, so tclsh starts openroad on this file and hands
# the arguments over in the environment.
if {[info commands ord::get_db] eq ""} {
    set ::env(FLOORPLAN_CHECK_ARGS) $argv
    set ::env(QT_QPA_PLATFORM) offscreen
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} { exit [lindex $code 2] }
        puts stderr $message
        exit 2
    }
    exit 0
}

set require_chains 0
set period ""
set def ""
set words $::env(FLOORPLAN_CHECK_ARGS)
while {[llength $words]} {
    set words [lassign $words word]
    switch -glob -- $word {
        --require-chains { set require_chains 1 }
        --period         { set words [lassign $words period] }
        -*               { puts stderr "floorplan check: unknown option $word"; exit 2 }
        default          { set def $word }
    }
}
if {$def eq "" || ![file readable $def]} {
    puts stderr "floorplan check: no readable DEF given ($def)"
    exit 2
}
if {![string is double -strict $period] || $period <= 0} {
    puts stderr "floorplan check: no clk period given (--period NS)"
    exit 2
}

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

# Partition utilization is standard cells plus macros over the core area. The
# specification's 53% is the figure after the clock tree and repair, which
# only add cells. The floorplan keeps room for that growth, so a placed
# partition lies a few points below 53%. The band leaves up to 4 points for
# the tree and repair (about 72,000 um2, a fifth of the cell area) and 1 point
# above the target, which the tree would then pass.
set spec(utilization)       0.53
set spec(utilization_below) 0.04
set spec(utilization_above) 0.01

# Pin edges of the specification's section 12.3. The hit ports face south and
# every other port faces north, hit_hold among them as a sequencing control.
set spec(south_ports) {hit_valid* hit_ready* hit_data*}
set spec(north_ports) {
    road_* stall bucket_*
    spill_* busy
    hit_hold state_clear eoe_hold* layer_eoe* layer_open* range_error*
    mbist_*
    scan_* test_mode
    clk rst_n
}

# Upper macro row flipped so that its pins face the north band
set spec(upper_row) {pattern u_sram_l0_* orient FS}
set spec(lower_row) {pattern u_sram_l1_* orient N}
set spec(macros)    4

# Signal layers and power grid layers of the partition (rails on Metal1)
set spec(signal_layers) {Metal1 Metal5}
set spec(grid_layers)   {Metal1 Metal5 TopMetal1}

# Chains of the specification's section 8, within 5% of each other in length
set spec(chains)       4
set spec(chain_spread) 0.05

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source flow/common/kit.tcl
source flow/layer_pair/config.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
read_liberty $kit(cell_lib,slow)
read_liberty $kit(sram_lib,slow)
read_def $def

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc report {verdict item text} {
    global failures
    if {$verdict ne "PASS"} { incr failures }
    puts [format "%-8s %-20s %s" $verdict $item $text]
}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc def_orient {orient} { dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} $orient }

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

puts "floorplan check of $def"

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low  [expr {$spec(utilization) - $spec(utilization_below)}]
set high [expr {$spec(utilization) + $spec(utilization_above)}]
report [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}] utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
report [expr {$flow(utilization) == $spec(utilization) ? "PASS" : "FAIL"}] "utilization setting" \
    "floorplan sized for [expr {100 * $flow(utilization)}]%, the specification's [expr {100 * $spec(utilization)}]%"

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

set misses {}
set upper_bottom {}
set lower_top {}
foreach inst $macros {
    set name   [$inst getName]
    set orient [def_orient [$inst getOrient]]
    set box    [$inst getBBox]
    if {[string match [dict get $spec(upper_row) pattern] $name]} {
        if {$orient ne [dict get $spec(upper_row) orient]} { lappend misses "$name is $orient" }
        lappend upper_bottom [$box yMin]
    } elseif {[string match [dict get $spec(lower_row) pattern] $name]} {
        if {$orient ne [dict get $spec(lower_row) orient]} { lappend misses "$name is $orient" }
        lappend lower_top [$box yMax]
    } else {
        lappend misses "$name belongs to no row"
    }
}
if {[llength $macros] != $spec(macros)} {
    lappend misses "[llength $macros] macros, not $spec(macros)"
}
if {[llength $upper_bottom] && [llength $lower_top]
        && [tcl::mathfunc::min {*}$upper_bottom] < [tcl::mathfunc::max {*}$lower_top]} {
    lappend misses "the upper row is not above the lower row"
}
report [expr {[llength $misses] ? "FAIL" : "PASS"}] "macro orientation" \
    [expr {[llength $misses] ? [join $misses "; "] : "upper row FS, lower row N"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# The specification gives no width, so the check holds each macro to the
# floorplan settings: halo_other around the macro keeps rows and cells away,
# and a strip of halo_pin_side along the edge with the macro's pins keeps
# cells away.
set misses {}
if {$flow(halo_other) <= 0 || $flow(halo_pin_side) <= 0} {
    lappend misses "a keep-out setting is zero"
}
set halo     [ord::microns_to_dbu $flow(halo_other)]
set pin_halo [ord::microns_to_dbu $flow(halo_pin_side)]
proc overlaps {box lx ly ux uy} {
    expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_y 0
    set pins   0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_box [$iterm getBBox]
        incr pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr pins
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$pins && $pins_y / $pins > $middle} {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_halo}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [$box yMin]]
    }

    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$halo_box]} { incr rows }
    }
    set intruders {}
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[overlaps $cell_box {*}$halo_box] || [overlaps $cell_box {*}$strip]} {
            lappend intruders [$cell getName]
        }
    }
    if {$rows} { lappend misses "[$inst getName]: $rows rows within its halo" }
    if {[llength $intruders]} {
        lappend misses "[$inst getName]: [llength $intruders] cells in its keep-out, such as [lindex $intruders 0]"
    }
}
report [expr {[llength $misses] ? "FAIL" : "PASS"}] keep-outs \
    [expr {[llength $misses] ? [join $misses "; "] : \
        "$flow(halo_pin_side) um on the pin side and $flow(halo_other) um elsewhere around [llength $macros] macros"}]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set misses {}
set counts {north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach edge {south north} {
        foreach pattern $spec(${edge}_ports) {
            if {[string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted eq ""} {
        lappend misses "$name has no edge in the specification"
        continue
    }
    set box [$bterm getBBox]
    if {![llength [$bterm getBPins]]} {
        set edge unplaced
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        set edge inside
    }
    if {$edge ne $wanted} {
        lappend misses "$name on $edge, not $wanted"
    } else {
        dict incr counts $edge
    }
}
report [expr {[llength $misses] ? "FAIL" : "PASS"}] "pin sides" \
    [expr {[llength $misses] ? "[llength $misses] ports: [join [lrange $misses 0 9] {; }]" : \
        "[dict get $counts south] ports south, [dict get $counts north] north"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The layer range is the one that the flow's own layer settings give the router.
source flow/common/layers.tcl
set lowest  [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set range   [list [expr {$lowest eq "NULL" ? "none" : [$lowest getName]}] \
                  [expr {$highest eq "NULL" ? "none" : [$highest getName]}]]
report [expr {$range eq $spec(signal_layers) ? "PASS" : "FAIL"}] "signal layers" \
    "the flow routes signals on [join $range { to }], the specification [join $spec(signal_layers) { to }]"

set top_signal [[$tech findLayer [lindex $spec(signal_layers) 1]] getRoutingLevel]
set misses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_signal} {
                lappend misses "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
# Signal wires, once routed
set decoder [odb::dbWireDecoder]
set end_decode 12
set wired 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    while {[set op [$decoder next]] != $end_decode} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            lappend misses "[$net getName] on [$layer getName]"
            break
        }
    }
}

# Vias of the grid stacks pass the layers between, so only their top counts.
set top_grid [[$tech findLayer [lindex $spec(grid_layers) end]] getRoutingLevel]
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
                if {[$layer getRoutingLevel] > $top_grid} { dict set grid_layers [$layer getName] 1 }
            } else {
                dict set grid_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach layer [dict keys $grid_layers] {
    if {$layer ni $spec(grid_layers)} { lappend misses "grid on $layer" }
}
report [expr {[llength $misses] ? "FAIL" : "PASS"}] "layers in use" \
    [expr {[llength $misses] ? "[llength $misses]: [join [lrange $misses 0 9] {; }]" : \
        "pins and $wired routed nets up to [lindex $spec(signal_layers) 1],\
         grid on [join [lsort [dict keys $grid_layers]] {, }]"}]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Spare flops (spare_g*) have their clock tied off and stay off the chains,
# so they are left out here by name and counted by the spare check.
create_clock -name clk -period $period [get_ports clk]
set on_clk {}
foreach register [all_registers -edge_triggered -clock clk] {
    dict set on_clk [get_full_name $register] 1
}
set flops 0
set scan_flops 0
set spare_flops 0
set misses {}
foreach register [all_registers -edge_triggered] {
    set name [get_full_name $register]
    set master [$db findMaster [get_property $register ref_name]]
    if {[$master isBlock]} continue
    if {[string match spare_g* $name]} {
        incr spare_flops
        continue
    }
    incr flops
    if {![dict exists $on_clk $name]} {
        lappend misses "$name is not clocked by clk"
    } elseif {[$master findMTerm SCE] eq "NULL"} {
        lappend misses "$name is [$master getName]"
    } else {
        incr scan_flops
    }
}
if {!$flops} { lappend misses "no flops found" }
set spares_left_out [expr {$spare_flops ? ", $spare_flops spare flops (spare_g*) left out" : ""}]
report [expr {[llength $misses] ? "FAIL" : "PASS"}] "scan flops" \
    [expr {[llength $misses] ? "[llength $misses] of $flops: [join [lrange $misses 0 9] {; }]$spares_left_out" : \
        "$scan_flops of $flops clk flops are scan flops$spares_left_out"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The chain elements that a net reaches directly or through buffers, delay
# cells and inverters: scan inputs of flops, data inputs of lockup latches and scan
# outputs. Functional loads of a flop's output end at other pins and ports.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match sg13g2_dl* $master]} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
set stitched 0
set misses {}
set chain_flops 0
for {set chain 0} {$chain < $spec(chains)} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend misses "no scan ports for chain $chain"
        continue
    }
    set net [$scan_in getNet]
    set steps [expr {$net eq "NULL" ? {} : [chain_next $net]}]
    if {![llength $steps]} {
        lappend lengths 0
        continue
    }
    incr stitched
    set length 0
    set last_kind ""
    set seen {}
    while 1 {
        if {[llength $steps] != 1} {
            lappend misses "chain $chain forks or stops after $length flops ([llength $steps] next elements)"
            break
        }
        lassign [lindex $steps 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend misses "chain $chain ends at $item" }
            if {$last_kind ne "latch"} { lappend misses "chain $chain has no lockup latch before $item" }
            break
        }
        if {[dict exists $seen [$item getName]]} {
            lappend misses "chain $chain loops at [$item getName]"
            break
        }
        dict set seen [$item getName] 1
        if {[string match spare_g* [$item getName]]} {
            lappend misses "chain $chain passes the spare [$item getName]"
        }
        if {$kind eq "flop"} { incr length }
        set last_kind $kind
        set net [[$item findITerm Q] getNet]
        set steps [expr {$net eq "NULL" ? {} : [chain_next $net]}]
    }
    lappend lengths $length
    incr chain_flops $length
}

if {!$stitched && ![llength $misses]} {
    puts [format "%-8s %-20s %s" SKIPPED "scan chains" "not stitched: no scan input reaches a scan flop"]
    if {$require_chains} { report FAIL "scan chains" "required by --require-chains" }
} else {
    if {$stitched < $spec(chains)} { lappend misses "[expr {$spec(chains) - $stitched}] chains not stitched" }
    if {$chain_flops != $scan_flops} { lappend misses "$chain_flops flops on chains of $scan_flops scan flops" }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest > (1.0 + $spec(chain_spread)) * $shortest} {
        lappend misses "lengths [join $lengths {, }] differ by more than [expr {100 * $spec(chain_spread)}]%"
    }
    report [expr {[llength $misses] ? "FAIL" : "PASS"}] "scan chains" \
        [expr {[llength $misses] ? [join $misses "; "] : \
            "$spec(chains) chains of [join $lengths {, }] flops, within [expr {100 * $spec(chain_spread)}]%"}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "floorplan check: [expr {$failures ? "$failures items failed" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
