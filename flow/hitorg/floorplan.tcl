# ==============================================================================
# floorplan.tcl
# Die, partitions, spill store and pins of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/hitorg/config.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_kit $flow(corners)
read_lef $flow(partition_lef)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_verilog $build/1_synth.v
link_design $flow(top)
read_sdc $flow(sdc)

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# Each figure of the floorplan goes to the log and to reports/2_floorplan.txt.
set summary {}
proc note {text} {
    lappend ::summary $text
    puts "floorplan: $text"
}

# ------------------------------------------------------------------------------
# Die size from the partition
# ------------------------------------------------------------------------------

set partition_master [[ord::get_db] findMaster $flow(partition)]
set partition_width  [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

set row_width  [expr {2 * $flow(edge_margin) + 4 * $partition_width + 3 * $flow(channel)}]
set die_width  [expr {ceil($row_width / $flow(die_step)) * $flow(die_step)}]
set die_height [expr {$die_width / 2.0}]
set notch_x    [expr {$die_width / 2.0}]
set notch_y    [expr {$die_height / 2.0}]

# The rounding of W goes to the east and west margins alike.
set west_margin [expr {$flow(edge_margin) + ($die_width - $row_width) / 2.0}]
set strip       [expr {$notch_y - $flow(edge_margin) - $partition_height}]
if {$strip < $flow(min_strip)} {
    error "floorplan: the strip above u_pair2 and u_pair3 is [format %.1f $strip] um, under $flow(min_strip) um"
}
note [format "partition %.2f x %.2f um, die %.2f x %.2f um, strip %.1f um" \
    $partition_width $partition_height $die_width $die_height $strip]

# An L-shaped outline: the north-east quarter is left to the road encoder.
set die_outline [list \
    0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set mx $flow(core_margin_x)
set my $flow(core_margin_y)
set ms $flow(core_margin_south)
set core_outline [list \
    $mx $ms  [expr {$die_width - $mx}] $ms  [expr {$die_width - $mx}] [expr {$notch_y - $my}] \
    [expr {$notch_x - $mx}] [expr {$notch_y - $my}]  [expr {$notch_x - $mx}] [expr {$die_height - $my}] \
    $mx [expr {$die_height - $my}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $kit(site)

source flow/common/tracks.tcl
source flow/common/layers.tcl

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Hit ports sit on each partition's south edge and everything else on its
# north edge, where the buckets leave for the packet stage at the inner corner.
# A partition is mirrored (MY) only where that brings the middle of its north
# pins nearer to the inner corner.
set north_x {}
foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] > [$partition_master getHeight] / 2} {
        lappend north_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set north_share [expr {[tcl::mathop::+ {*}$north_x] / [llength $north_x] / $partition_width}]
note [format "north pins of %s centred at %.1f %% of its width" $flow(partition) [expr {100 * $north_share}]]

set partitions [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(partition)} continue
    $inst getName
}]]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] instances of $flow(partition), not 4"
}

# Each step is rounded down to the 0.48 um site, so that no channel grows
# past its width when the partitions land on the site grid.
set west_x [expr {round($west_margin / 0.48) * 0.48}]
set step   [expr {floor(($partition_width + $flow(channel)) / 0.48 + 1e-6) * 0.48}]
set index 0
foreach name $partitions {
    set x [expr {$west_x + $index * $step}]
    set y [expr {round($flow(edge_margin) / 0.42) * 0.42}]
    set upright  [expr {abs($x + $north_share * $partition_width - $notch_x)}]
    set mirrored [expr {abs($x + (1 - $north_share) * $partition_width - $notch_x)}]
    set orient R0
    if {$upright - $mirrored > $flow(mirror_gain) * $partition_width} {
        if {[$partition_master getSymmetryY]} {
            set orient MY
        } else {
            note "$name would gain by MY, which the abstract does not allow (no SYMMETRY Y)"
        }
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    note [format "%s at %.2f %.2f %s" $name $x $y $orient]
    incr index
}

# ------------------------------------------------------------------------------
# Spill store
# ------------------------------------------------------------------------------

# Spill words come from all four partitions and leave through the middle
# channel, so the store stands north of the registers at the inner corner,
# its pins facing south to them, clear of the strip and of the packet path.
set stores [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $kit(sram)} continue
    set inst
}]
if {[llength $stores] != 1} {
    error "floorplan: [llength $stores] spill store macros at the top, not 1"
}
set store [lindex $stores 0]
set store_master [$store getMaster]
set store_x [expr {$notch_x - $mx - [um [$store_master getWidth]]}]
set store_x [expr {floor($store_x / 0.48) * 0.48}]
set store_y [expr {round(($notch_y + $flow(store_lift)) / 0.42) * 0.42}]
place_macro -macro_name [$store getName] -location [list $store_x $store_y] -orientation R0 -exact
note [format "%s at %.2f %.2f R0" [$store getName] $store_x $store_y]

# Rows are cut around the macros. The south halo is small, so that the rows
# under the partitions stay, and hard blockages keep the pin edges clear.
cut_rows -halo_width_x $flow(macro_halo) -halo_width_y $flow(south_halo)
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [um [$box xMin]] [um [$box yMax]] \
        [um [$box xMax]] [expr {[um [$box yMax]] + $flow(pin_keepout)}]]
}
set box [$store getBBox]
create_blockage -region [list [expr {[um [$box xMin]] - $flow(macro_halo)}] \
    [expr {[um [$box yMin]] - $flow(pin_keepout)}] [expr {[um [$box xMax]] + $flow(macro_halo)}] \
    [expr {[um [$box yMax]] + $flow(macro_halo)}]]

# ------------------------------------------------------------------------------
# Channels and strip
# ------------------------------------------------------------------------------

# The channels carry wires only: their rows go, so that neither cells nor the
# via stacks of a row's supply take their tracks, and the repeaters of the
# channel wires stand at the two mouths. The strip keeps its rows for the
# repeaters of the bucket wires, and a soft blockage keeps global placement
# out of it.
set boxes [lmap name $partitions {
    set box [[$block findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set channel_mouths {}
set channel_rows 0
foreach left [lrange $boxes 0 2] right [lrange $boxes 1 3] {
    set x0 [lindex $left 2]
    set x1 [lindex $right 0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= [lindex $left 1]} {
            odb::dbRow_destroy $row
            incr channel_rows
        }
    }
    lappend channel_mouths [list [um $x0] [um $x1]]
}
note "$channel_rows row pieces taken out of the channels"
set partition_top [um [lindex $boxes 0 3]]
create_blockage -soft -region [list $notch_x $partition_top [expr {$die_width - $mx}] [expr {$notch_y - $my}]]

# A part may keep the strip's repeaters in a band along the partitions' north
# edges, where the bucket wires leave them, so that one row of spare groups
# serves the strip; a hard blockage keeps cells out above the band.
if {[info exists flow(strip_band)]} {
    set band_top [expr {$partition_top + $flow(strip_band)}]
    create_blockage -region [list $notch_x $band_top [expr {$die_width - $mx}] [expr {$notch_y - $my}]]
    note [format "strip repeaters within %.1f um of the partitions, up to y = %.2f um" $flow(strip_band) $band_top]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A speed grade places every pin where its reference layout has it, on the
# reference's die.
if {[info exists flow(reference_def)]} {
    source flow/common/reference_pins.tcl
    proc corner_set {points} {
        lsort [lmap {x y} $points { format "%.3f %.3f" $x $y }]
    }
    set reference [reference_die $flow(reference_def)]
    if {[corner_set $reference] ne [corner_set $die_outline]} {
        error "floorplan: the die $die_outline differs from $reference in $flow(reference_def)"
    }
    note "[place_reference_pins $flow(reference_def)] pins placed as in $flow(reference_def)"
} else {
    # Hits: each port straight below the partition pin that it feeds, on that
    # pin's own layer, so that the wire runs 20 um straight up through its port
    # buffer in the rows below the partition.
    set hit_count 0
    foreach bterm [$block getBTerms] {
        if {![string match hit_* [$bterm getName]]} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne $flow(partition)} continue
            set box   [$iterm getBBox]
            set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
                -location [list $x 1.0] -force_to_die_boundary
            incr hit_count
        }
    }
    note "$hit_count hit pins below their partitions"

    # Roads: on both faces of the notch next to the inner corner, where the road
    # register E0 stands. The road ID, handshake and layers 0 to 3 enter on the west
    # face, layers 4 to 7, bound for u_pair2 and u_pair3, on the south face.
    set west_face [get_ports {road_valid road_ready road_eoe}]
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend west_face [get_ports road_data\[$bit\]]
    }
    set south_face {}
    for {set bit 48} {$bit < 80} {incr bit} {
        lappend south_face [get_ports road_data\[$bit\]]
    }
    # The router's checker marks a pin that touches a notch face as a short to the
    # notch, so each of these pins ends one spacing (0.24 um) inside its face.
    set inset [expr {0.36 + 0.24}]
    # Pin centres lie on the routing tracks (0.42 um up, 0.48 um across), which
    # also keeps the pin shapes on the manufacturing grid.
    proc on_track {value pitch} { expr {round($value / $pitch) * $pitch} }
    set step 0
    foreach port $west_face {
        set y [on_track [expr {$notch_y + $flow(road_corner_gap) + $step * $flow(road_pitch)}] 0.42]
        set layer [lindex $flow(pin_layers_h) [expr {$step % 2}]]
        place_pin -pin_name [get_name $port] -layer $layer -pin_size {0.72 0.20} \
            -location [list [expr {$notch_x - $inset}] $y]
        incr step
    }
    set step 0
    foreach port $south_face {
        set x [on_track [expr {$notch_x + $flow(road_corner_gap) + $step * $flow(road_pitch)}] 0.48]
        set layer [lindex $flow(pin_layers_v) [expr {$step % 2}]]
        place_pin -pin_name [get_name $port] -layer $layer -pin_size {0.20 0.72} \
            -location [list $x [expr {$notch_y - $inset}]]
        incr step
    }

    # Packets: spread evenly over the west edge of the north-west quarter in bit
    # order, handshake first, so that the packet register forms a column along
    # the edge and the 552 wires leave it without crowding. A part may set the
    # pitch instead, from the bottom of that edge up.
    set packet_ports [get_ports {pkt_valid pkt_eoe pkt_ready}]
    for {set bit 0} {$bit < 552} {incr bit} {
        lappend packet_ports [get_ports pkt_data\[$bit\]]
    }
    set bottom [expr {$notch_y + $my}]
    set pitch  [expr {($die_height - $my - $bottom) / [llength $packet_ports]}]
    if {[info exists flow(packet_pitch)]} { set pitch $flow(packet_pitch) }
    set step 0
    foreach port $packet_ports {
        set y [on_track [expr {$bottom + ($step + 0.5) * $pitch}] 0.42]
        set layer [lindex $flow(pin_layers_h) [expr {$step % 2}]]
        place_pin -pin_name [get_name $port] -layer $layer -pin_size {0.72 0.20} -location [list 0.36 $y]
        incr step
    }

    # South edge: clock, reset, APB, TAP, scan and spill at the channel mouths
    foreach mouth $channel_mouths patterns $flow(channel_ports) {
        set ports [get_ports $patterns]
        set_io_pin_constraint -pin_names $ports -region bottom:[lindex $mouth 0]-[lindex $mouth 1]
        note [format "%3d ports at the channel mouth %.2f to %.2f um" [llength $ports] {*}$mouth]
    }

    place_pins -hor_layers $flow(pin_layers_h) -ver_layers $flow(pin_layers_v) \
        -min_distance 1 -min_distance_in_tracks
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every clk and pclk register becomes its scan twin before the power grid is
# built. The TAP's own registers, those that tck clocks, stay plain. Until the
# chains are stitched, SCD reads the flop's own output and SCE joins scan_en.
set tap_registers [lmap cell [all_registers -clock tck] { [sta::sta_to_db_inst $cell] getName }]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    set name  [$inst getName]
    if {![dict exists $kit(scan_twin) $plain] || $name in $tap_registers} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $kit(scan_twin) $plain]] $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins [expr {[dict exists $pins Q] ? "Q" : "Q_N"}]]
    incr swapped
}
note "$swapped registers swapped for scan flops, [llength $tap_registers] TAP registers kept"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set out [open $reports/2_floorplan.txt w]
puts $out [join $summary \n]
close $out
report_design_area
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
