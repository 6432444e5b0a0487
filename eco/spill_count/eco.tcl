# ==============================================================================
# eco.tcl
# Spill counter ECO on release 1.0's routed top
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/hitorg/config.tcl
source flow/hitorg/checks.tcl
source tools/route_hooks.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set start   $::env(ECO_START)
set reports $build/reports
file mkdir $reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $start/9_finish.odb

set ::clock_tree_built 1
read_sdc $flow(sdc)
source flow/common/layers.tcl
foreach {layer adjustment} $flow(grt_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $kit(dont_use)

set db    [ord::get_db]
set block [ord::get_db_block]

# The edit list from the cone comparison: eco_registers, eco_cells,
# eco_leaves, eco_endpoints and eco_shared
source $build/edits.tcl

# Cells that the ECO adds, and nets whose pins change
set added   {}
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc new_inst {master_name name} {
    global db block added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    lappend added $inst
    return $inst
}

proc net_of {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc find_iterm {inst_name pin} {
    global block
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {inst} {
    global flow
    return [expr {[lsearch -exact $flow(fill_cells) [[$inst getMaster] getName]] >= 0}]
}

# ------------------------------------------------------------------------------
# Start of the incremental route
# ------------------------------------------------------------------------------

global_route -start_incremental

# ------------------------------------------------------------------------------
# New registers and logic
# ------------------------------------------------------------------------------

# New flops are scan flops from the start; their scan pins are stitched
# after placement.
foreach item $eco_registers {
    lassign $item name cell outputs
    set scan_cell [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $cell]
    set inst [new_inst $scan_cell $name]
    foreach {pin net_name} $outputs {
        [$inst findITerm $pin] connect [net_of $net_name]
    }
}

# Leaves: the copied logic reads these old nets under new names.
set leaf_net [dict create]
foreach item $eco_leaves {
    lassign $item net_name kind inst_name pin
    switch $kind {
        pin {
            set iterm [find_iterm $inst_name $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_open_[dict size $leaf_net]"]
                $iterm connect $net
            }
        }
        new {
            set net [net_of $net_name]
        }
        port {
            # An input's port buffer stays the only load of its port.
            set net [[$block findBTerm $inst_name] getNet]
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
        }
        constant {
            set tie [new_inst [expr {$inst_name eq "1'b1" ? "sg13g2_tiehi" : "sg13g2_tielo"}] "eco_tie_[dict size $leaf_net]"]
            set net [odb::dbNet_create $block $net_name]
            [$tie findITerm [expr {$inst_name eq "1'b1" ? "L_HI" : "L_LO"}]] connect $net
        }
    }
    dict set leaf_net $net_name $net
    touch $net
}

proc eco_net {name} {
    global leaf_net
    if {[dict exists $leaf_net $name]} { return [dict get $leaf_net $name] }
    return [net_of $name]
}

foreach item $eco_cells {
    lassign $item name cell pins
    set inst [new_inst $cell $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
}

# ------------------------------------------------------------------------------
# Changed endpoints and dead logic
# ------------------------------------------------------------------------------

# Each changed register input moves to its new cone; the old cone's gates
# that nothing reads any more are removed, back to the registers.
set freed {}
foreach item $eco_endpoints {
    lassign $item inst_name pin kind net_name
    if {$kind ne "net"} continue
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend freed $old
        touch $old
    }
    $iterm connect [eco_net $net_name]
}

proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

set removed {}
set freed [lmap net $freed { $net getName }]
while {[llength $freed]} {
    set net [$block findNet [lindex $freed end]]
    set freed [lrange $freed 0 end-1]
    if {$net eq "NULL" || [live_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || [string match sg13g2_dl* $master]} continue
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && [$iterm isInputSignal]} {
            lappend freed [$other getName]
            touch $other
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $added] cells added, [llength $removed] removed"
set file [open $reports/eco_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

write_db $build/eco_1_edit.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the middle of the placed pins that it connects
# to, in rounds, so that cells between new cells follow their neighbours. A
# middle that falls on a macro or a partition, where there are no rows, is
# taken to the connected cell nearest to it instead.
set halo   [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron])}]
set blocks [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getBBox }]

proc on_block {x y} {
    global blocks halo
    foreach box $blocks {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && \
            $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} { return 1 }
    }
    return 0
}

proc placed_pins_centre {inst} {
    set points {}
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            if {[[$neighbour getMaster] isBlock]} {
                set box [$other getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } else {
                lappend points [centre $neighbour]
                lappend cells [centre $neighbour]
            }
        }
    }
    if {![llength $points]} { return {} }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    if {[on_block $x $y] && [llength $cells]} {
        set cells [lmap cell $cells { list [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}] {*}$cell }]
        lassign [lindex [lsort -integer -index 0 $cells] 0] distance x y
    }
    return [list $x $y]
}

for {set round 0} {$round < 8} {incr round} {
    set places {}
    foreach inst $added {
        set place [placed_pins_centre $inst]
        if {[llength $place]} { lappend places $inst $place }
    }
    foreach {inst place} $places {
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

# Each middle then moves to the nearest free room in the rows, which the
# fillers mark. The rows are cut into pieces 5 um long; a piece is free when
# fillers cover it, and a cell takes the nearest run of free pieces in one
# row that is long enough for it, searched ring by ring. The fillers of every
# piece taken are removed.
set unit   [$block getDbUnitsPerMicron]
set piece  [expr {5 * $unit}]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]
set cover  [dict create]
set fillers_in [dict create]
foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    set y [expr {[$box yMin] / $row}]
    for {set x [expr {[$box xMin] / $piece}]} {$x * $piece < [$box xMax]} {incr x} {
        set overlap [expr {min([$box xMax], ($x + 1) * $piece) - max([$box xMin], $x * $piece)}]
        dict incr cover $x,$y $overlap
        dict lappend fillers_in $x,$y $inst
    }
}
set free [dict create]
dict for {key width} $cover {
    if {$width >= $piece} { dict set free $key 1 }
}

proc free_run {x y count} {
    global free
    for {set index 0} {$index < $count} {incr index} {
        if {![dict exists $free [expr {$x + $index}],$y]} { return 0 }
    }
    return 1
}

proc nearest_room {x y width} {
    global piece row
    set count [expr {($width + $piece - 1) / $piece + 1}]
    set cx [expr {$x / $piece}]
    set cy [expr {$y / $row}]
    for {set ring 0} {$ring < 400} {incr ring} {
        set best ""
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                if {![free_run [expr {$cx + $dx}] [expr {$cy + $dy}] $count]} continue
                set distance [expr {abs($dx) * $piece + abs($dy) * $row}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list [expr {$cx + $dx}] [expr {$cy + $dy}] $count]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    error "eco: no free room near $x $y "
}

set taken_pieces {}
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [nearest_room $x $y [[$inst getMaster] getWidth]] px py count
    for {set index 0} {$index < $count} {incr index} {
        dict unset free [expr {$px + $index}],$py
        lappend taken_pieces [expr {$px + $index}],$py
    }
    $inst setLocation [expr {$px * $piece}] [expr {$py * $row}]
}
set fillers_removed 0
set destroyed {}
foreach key $taken_pieces {
    foreach inst [dict get $fillers_in $key] {
        if {[lsearch -exact $destroyed $inst] >= 0} continue
        lappend destroyed $inst
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}

set targets [dict create]
foreach inst $added { dict set targets $inst [$inst getLocation] }

# Every start cell is locked while the new ones are legalized.
proc lock_start_cells {status} {
    global block added
    set new [dict create]
    foreach inst $added { dict set new $inst 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $new $inst] || [$inst isFixed]} continue
        $inst setPlacementStatus $status
    }
}

# Fillers around the new cells make room, found through a grid of 5 um
# squares. Where the new cells crowd one spot, the halo grows until they
# all find sites. The rows are filled again at the end.
proc remove_fillers_near {halo_um} {
    global block added
    set halo   [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
    set square [expr {5 * [$block getDbUnitsPerMicron]}]
    set near [dict create]
    foreach inst $added {
        set box [$inst getBBox]
        for {set x [expr {([$box xMin] - $halo) / $square}]} {$x <= ([$box xMax] + $halo) / $square} {incr x} {
            for {set y [expr {([$box yMin] - $halo) / $square}]} {$y <= ([$box yMax] + $halo) / $square} {incr y} {
                dict set near $x,$y 1
            }
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![is_filler $inst]} continue
        lassign [centre $inst] x y
        if {[dict exists $near [expr {$x / $square}],[expr {$y / $square}]]} {
            odb::dbInst_destroy $inst
            incr count
        }
    }
    return $count
}

foreach halo {0 5 10 20} {
    if {$halo} { incr fillers_removed [remove_fillers_near $halo] }
    lock_start_cells LOCKED
    set failed [catch { detailed_placement } message]
    lock_start_cells PLACED
    if {!$failed} break
    puts "eco: legalizing within $halo um failed, the halo grows"
}
if {$failed} { error "eco: the new cells find no sites: $message" }
set longest 0
set moves {}
dict for {inst target} $targets {
    lassign $target x y
    lassign [$inst getLocation] px py
    set move [expr {abs($px - $x) + abs($py - $y)}]
    set longest [expr {max($longest, $move)}]
    lappend moves [list $move [$inst getName] [[$inst getMaster] getName] $x $y $px $py]
}
set file [open $reports/eco_place.txt w]
puts $file [format "%-40s %-18s %10s %10s %10s %10s %8s" cell master target_x target_y x y moved_um]
foreach move [lsort -integer -decreasing -index 0 $moves] {
    lassign $move distance name master x y px py
    set unit [$block getDbUnitsPerMicron]
    puts $file [format "%-40s %-18s %10.1f %10.1f %10.1f %10.1f %8.1f" $name $master \
        [expr {$x / double($unit)}] [expr {$y / double($unit)}] [expr {$px / double($unit)}] \
        [expr {$py / double($unit)}] [expr {$distance / double($unit)}]]
}
close $file
puts "eco: $fillers_removed fillers removed, new cells within [expr {$longest / [$block getDbUnitsPerMicron]}] um of their targets"
check_placement -verbose

write_db $build/eco_2_place.odb

# ------------------------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ------------------------------------------------------------------------------

# Candidate nets for a new flop's pin: the nets of the same pin on the old
# registers that share its net in the patched netlist, with their load count
# and the middle of their loads.
proc candidate_nets {pins} {
    set found [dict create]
    foreach item $pins {
        lassign $item inst_name pin
        set net [[find_iterm $inst_name $pin] getNet]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        dict set found $net [list [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return $found
}

# Joins a new flop's pin to the nearest candidate net, by its loads' middle,
# that has room under the fanout limit. Only where none with room lies within
# the reach does a new buffer like the nearest net's driver, fed from that
# driver's input net, give a net of its own; that input net must have room
# too.
set new_buffers {}
proc join_nearest {iterm candidates limit reach kind} {
    upvar $candidates nets
    global block new_buffers
    lassign [centre [$iterm getInst]] x y
    set ranked {}
    foreach {net figures} $nets {
        lassign $figures count cx cy
        lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $net $count]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set best ""
    foreach item $ranked {
        lassign $item distance net count
        if {$count < $limit && $distance <= $reach} {
            set best $net
            break
        }
    }
    if {$best eq ""} {
        foreach item $ranked {
            set net [lindex $item 1]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            set input [lindex [lmap other [$driver getITerms] { if {![$other isInputSignal]} continue; set other }] 0]
            set loads [llength [lmap other [[$input getNet] getITerms] { if {![$other isInputSignal]} continue; set other }]]
            if {$loads < $limit} break
            set input ""
        }
        if {$input eq ""} { error "eco: no room for a new $kind buffer near [[$iterm getInst] getName]" }
        set number [llength $new_buffers]
        set buffer [new_inst [[$driver getMaster] getName] "eco_${kind}_leaf_$number"]
        lappend new_buffers $buffer
        set best [odb::dbNet_create $block "eco_${kind}_leaf_net_$number"]
        [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [lindex [lmap other [$buffer getITerms] { if {![$other isOutputSignal]} continue; set other }] 0] connect $best
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        touch [$input getNet]
        dict set nets $best [list 0 $x $y]
        puts "eco: new $kind buffer [$buffer getName] under [[$input getNet] getName]"
    }
    $iterm connect $best
    touch $best
    lassign [dict get $nets $best] count cx cy
    dict set nets $best [list [expr {$count + 1}] $cx $cy]
}

# A new sink may join a leaf whose loads' middle lies up to twice the
# tree's cluster span away.
set cluster_span [expr {round(2 * $flow(cts_cluster_span) * [$block getDbUnitsPerMicron])}]
set candidates_of [dict create]
foreach item $eco_endpoints {
    lassign $item inst_name pin kind net_name
    if {$kind ne "like"} continue
    if {![dict exists $candidates_of $net_name]} {
        dict set candidates_of $net_name [candidate_nets [dict get $eco_shared $net_name]]
    }
    set nets [dict get $candidates_of $net_name]
    join_nearest [find_iterm $inst_name $pin] nets $flow(cts_cluster) $cluster_span \
        [expr {$pin eq "CLK" ? "clock" : "reset"}]
    dict set candidates_of $net_name $nets
}

# Scan enable comes from the old top flops' scan enable nets.
set enable_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [lsearch -exact $added $inst] >= 0} continue
    lappend enable_pins [list [$inst getName] SCE]
}
set enable_nets [candidate_nets $enable_pins]
foreach item $eco_registers {
    join_nearest [find_iterm [lindex $item 0] SCE] enable_nets $flow(scan_en_fanout) $cluster_span scan_en
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A new flop goes between the nearest two neighbours in a top chain that are
# both flops on the ungated clk, so no lockup latch is needed. No chain takes
# more than a quarter of the new flops, which keeps the spread small.
set same_clock [dict create]
foreach item [dict get $eco_shared eco_clk] {
    dict set same_clock [lindex $item 0] 1
}
set order [dict create]
set chain 0
set file [open $start/scan_chains.txt]
while {[gets $file line] >= 0} {
    dict set order $chain $line
    incr chain
}
close $file

set per_chain [expr {([llength $eco_registers] + 3) / 4}]
set taken [dict create]
foreach item $eco_registers {
    set name [lindex $item 0]
    set flop [$block findInst $name]
    lassign [centre $flop] x y
    set best ""
    dict for {chain names} $order {
        if {[dict exists $taken $chain] && [dict get $taken $chain] >= $per_chain} continue
        for {set index 1} {$index < [llength $names] - 2} {incr index} {
            set first [lindex $names $index]
            set second [lindex $names $index+1]
            if {![dict exists $same_clock $first] || ![dict exists $same_clock $second]} continue
            lassign [centre [$block findInst $first]] fx fy
            lassign [centre [$block findInst $second]] sx sy
            set distance [expr {abs($x - $fx) + abs($y - $fy) + abs($x - $sx) + abs($y - $sy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index $first $second]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no place in a chain for $name" }
    lassign $best chain index first second
    set scan_in [find_iterm $second SCD]
    set net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $net
    $scan_in connect [[$flop findITerm Q] getNet]
    touch $net
    dict set order $chain [linsert [dict get $order $chain] $index+1 $name]
    dict set same_clock $name 1
    dict incr taken $chain
}

# The stitch order keeps the form of the release's: ports bare, flops braced.
set file [open $build/scan_chains.txt w]
dict for {chain names} $order {
    set words {}
    foreach name $names {
        lappend words [expr {[regexp {^(scan_in|scan_out|u_pair[0-9]+/)} $name] ? $name : [list $name]}]
    }
    puts $file [join $words " "]
}
close $file
report_chains $reports/eco_chains.txt

write_db $build/eco_3_connect.odb

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

# Start cells keep their size and their nets their buffers: only new cells
# are sized, and only new and changed nets are buffered. Clock nets and the
# tree stay as they are, and no cell is moved or rebuilt.
# With driven_only, only the nets that new cells drive stay free.
proc hold_start_cells {{driven_only 0}} {
    global block added touched
    set new_cells [dict create]
    foreach inst $added { dict set new_cells $inst 1 }
    foreach inst [$block getInsts] {
        if {![dict exists $new_cells $inst]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set free [expr {[dict exists $touched [$net getName]] || [string match eco_* [$net getName]]}]
        if {$driven_only} {
            set free 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [dict exists $new_cells [$iterm getInst]]} { set free 1 }
            }
        }
        if {[$net getSigType] eq "CLOCK" || !$free} {
            $net setDoNotTouch 1
        }
    }
}

# What the repair left free and changed is new or touched from then on.
proc release_start_cells {} {
    global block added
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 } else { lappend added $inst }
    }
    set added [lsort -unique $added]
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} { $net setDoNotTouch 0 } else { touch $net }
    }
}

hold_start_cells
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $flow(setup_margin) -skip_cell_moves -skip_remap -skip_last_gasp
repair_timing -hold -hold_margin $flow(hold_margin_routed) -skip_cell_moves
release_start_cells

lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
check_placement -verbose

write_db $build/eco_4_repair.odb

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $flow(route_seed) -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The new read multiplexer and decode span the top's register region. The
# sign-off's extraction reads up to twice the capacitance of the flow's on
# such long wires, so the first trial's decode gates, sized on the flow's,
# drove 1.6 ns edges there and took the top's worst setup slack from 0.738
# to 0.549 ns. One round on the extracted wires therefore holds the nets that
# new cells drive to 0.6 ns edges and the new paths to 1.2 ns of slack, which
# leaves room for that factor; old paths under that slack are held and only
# reported. The changed nets are routed again.
set eco_setup_margin 1.2
set eco_max_slew     0.6
extract_parasitics -ext_model_file $kit(rcx_rules)
global_route -start_incremental
hold_start_cells 1
set_max_transition $eco_max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_remap -skip_last_gasp
repair_timing -hold -hold_margin $flow(hold_margin_routed) -skip_cell_moves
release_start_cells
lock_start_cells LOCKED
detailed_placement
lock_start_cells PLACED
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $flow(route_seed) -verbose 1

set antennas [check_antennas -report_file $reports/eco_antennas.txt]
for {set round 0} {$antennas && $round < 3} {incr round} {
    repair_antennas $flow(diode) -ratio_margin $flow(antenna_margin)
    lock_start_cells LOCKED
    detailed_placement
    lock_start_cells PLACED
    global_connect
    detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $flow(route_seed) -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
}
route_finish

detailed_route -check_only -output_drc $reports/eco_route_check.rpt
set markers 0
set file [open $reports/eco_route_check.rpt]
while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
}
close $file
puts "eco: $markers routing markers, $antennas antenna faults, [route_wiring_faults] wiring faults"
if {$markers || $antennas} { error "eco: the route is not clean" }

write_db $build/eco_5_route.odb

# ------------------------------------------------------------------------------
# Fillers and final views
# ------------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $flow(fill_cells)
global_connect
check_placement -verbose
check_supplies

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $flow(fill_cells) $build/final.v

# The kit's rules hold one model, read for both corners.
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $build/final.spef
read_spef $build/final.spef

check_hitorg_constraints $reports/eco_check_setup.txt
report_stage eco $reports

# Block LEF for chip integration, cut to the notched outline afterwards
write_abstract_lef -bloat_occupied_layers $build/hitorg_abstract.lef
