# ==============================================================================
# stitch.tcl
# Top-level scan chains and scan_en tree of hitorg
# ==============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/hitorg/config.tcl
source flow/hitorg/checks.tcl
set_thread_count $flow(threads)

set build   $::env(FLOW_BUILD)
set reports $build/reports

read_kit $flow(corners)
foreach corner $flow(corners) {
    read_liberty -corner $corner $flow(partition_lib,$corner)
}
read_db $build/4_place.odb

read_sdc $flow(sdc)
source flow/common/layers.tcl
set_dont_use $kit(dont_use)

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders items {name x y} into a path from the point start to the point end:
# nearest neighbour first, then 2-opt moves until none shortens the path.
proc order_path {items start end} {
    set count [llength $items]
    if {!$count} { return {} }
    set index 0
    foreach item $items {
        lassign $item name($index) x($index) y($index)
        incr index
    }
    lassign $start x(s) y(s)
    lassign $end x(e) y(e)

    set left {}
    for {set i 0} {$i < $count} {incr i} { lappend left $i }
    set path s
    set here s
    while {[llength $left]} {
        set best_position 0
        set best_length inf
        set position 0
        foreach i $left {
            set length [expr {abs($x($i) - $x($here)) + abs($y($i) - $y($here))}]
            if {$length < $best_length} {
                set best_length $length
                set best_position $position
            }
            incr position
        }
        set here [lindex $left $best_position]
        lappend path $here
        set left [lreplace $left $best_position $best_position]
    }
    lappend path e

    # Passes are capped so that a large chain cannot stall the stage.
    for {set pass 0} {$pass < 100} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
            for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                set gain [expr {$ab + abs($x($c) - $x($d)) + abs($y($c) - $y($d))
                    - abs($x($a) - $x($c)) - abs($y($a) - $y($c))
                    - abs($x($b) - $x($d)) - abs($y($b) - $y($d))}]
                if {$gain > 0} {
                    set path [concat [lrange $path 0 $i] \
                        [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
                    set b [lindex $path [expr {$i + 1}]]
                    set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    lmap i [lrange $path 1 end-1] { set name($i) }
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# Buffers, inverters and ties whose outputs drive nothing go, until none is left.
proc remove_dead_cells {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$inst getMaster] getName]]} continue
            if {[string match spare_g* [$inst getName]]} continue
            set dead 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && [net_loads $net]} { set dead 0 }
            }
            if {!$dead} continue
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    lappend nets $net
                    $iterm disconnect
                }
            }
            odb::dbInst_destroy $inst
            foreach net [lsort -unique $nets] {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Partition chain lengths
# ------------------------------------------------------------------------------

lassign [partition_chain_lengths] partition_lengths source
puts "stitch: partition chains $partition_lengths ($source)"

# ------------------------------------------------------------------------------
# Top flops and chain ends
# ------------------------------------------------------------------------------

# Every scan flop of the top is clocked by clk or pclk; the TAP's own flops
# are plain and stay out of the chains.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] pclk [[$block findBTerm pclk] getNet]]
set pclk_flops {}
foreach cell [all_registers -clock pclk] {
    lappend pclk_flops [[sta::sta_to_db_inst $cell] getName]
}
set domain {}
set flops {}
# Spare flops (spare_g*) stay tied off and out of the chains.
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_g* [$inst getName]]} continue
    set name [$inst getName]
    dict set domain $name [expr {$name in $pclk_flops ? "pclk" : "clk"}]
    lappend flops [list $name {*}[centre $inst]]
}
set top_flops [llength $flops]

# Partition pins come from the RTL's names, so that chain k always meets
# partition k div 4 whatever the partitions' places.
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set pair [$block findInst "u_pair[expr {$chain / $flow(partition_chains)}]"]
    set local [expr {$chain % $flow(partition_chains)}]
    set partition($chain) $pair
    set pin_in($chain)  [$pair findITerm "scan_in\[$local\]"]
    set pin_out($chain) [$pair findITerm "scan_out\[$local\]"]
    set port_in($chain)  [$block findBTerm "scan_in\[$chain\]"]
    set port_out($chain) [$block findBTerm "scan_out\[$chain\]"]
    set length($chain) [lindex $partition_lengths $local]
    foreach end {pin_in pin_out} {
        lassign [[set ${end}($chain)] getAvgXY] found x y
        set ${end}_xy($chain) [list $x $y]
    }
    foreach end {port_in port_out} {
        lassign [[set ${end}($chain)] getFirstPinLocation] found x y
        set ${end}_xy($chain) [list $x $y]
    }
}

# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

# Each chain takes the top flops that bring it to the mean length.
set total [expr {$top_flops + [tcl::mathop::+ {*}[lmap chain [lsort -integer [array names length]] {
    set length($chain)
}]]}]
set given 0
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set reach [expr {$total * ($chain + 1) / $flow(chains)}]
    set cumulative($chain) [expr {$reach - [tcl::mathop::+ {*}[lmap other [lsort -integer [array names length]] {
        if {$other > $chain} continue
        set length($other)
    }]]}]
    set share($chain) [expr {$cumulative($chain) - $given}]
    set given $cumulative($chain)
    if {$share($chain) < 0} { error "stitch: chain $chain has a partition chain longer than the mean" }
}

# The flops are taken west to east in strips, one a chain, as the partitions
# stand. The pclk flops stay together in the chain whose strip holds most of
# them, at its start, so that the chain changes clock only once.
set by_x [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set from 0
set pclk_votes {}
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    foreach item [lrange $by_x $from [expr {$from + $share($chain) - 1}]] {
        if {[dict get $domain [lindex $item 0]] eq "pclk"} { dict incr pclk_votes $chain }
    }
    incr from $share($chain)
}
set pclk_chain -1
set pclk_items [lmap item $by_x { if {[dict get $domain [lindex $item 0]] ne "pclk"} continue; set item }]
if {[llength $pclk_items]} {
    set pclk_chain [lindex [lsort -stride 2 -index 1 -integer -decreasing $pclk_votes] 0]
}

set clk_items [lmap item $by_x { if {[dict get $domain [lindex $item 0]] ne "clk"} continue; set item }]
set from 0
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set count [expr {$share($chain) - ($chain == $pclk_chain ? [llength $pclk_items] : 0)}]
    set strip($chain) [lrange $clk_items $from [expr {$from + $count - 1}]]
    incr from $count
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# A chain runs from its scan input through the flops of the half of its strip
# on the side of the partition's scan input, through the partition, and back
# through the other half to its scan output. Each part is ordered as a short
# path between its two ends.
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    set items [lsort -integer -index 1 $strip($chain)]
    set half [expr {[llength $items] / 2}]
    if {[lindex $pin_in_xy($chain) 0] <= [lindex $pin_out_xy($chain) 0]} {
        set before_items [lrange $items 0 [expr {$half - 1}]]
        set after_items  [lrange $items $half end]
    } else {
        set before_items [lrange $items $half end]
        set after_items  [lrange $items 0 [expr {$half - 1}]]
    }
    set start $port_in_xy($chain)
    set pclk_order {}
    if {$chain == $pclk_chain} {
        set pclk_order [order_path $pclk_items $start $pin_in_xy($chain)]
        set start [lrange [lsearch -exact -inline -index 0 $pclk_items [lindex $pclk_order end]] 1 2]
    }
    set before($chain) [concat $pclk_order [order_path $before_items $start $pin_in_xy($chain)]]
    set after($chain)  [order_path $after_items $pin_out_xy($chain) $port_out_xy($chain)]
}

# A synchronizer's first stage is followed by its own second stage, so that
# its output reaches no other flop and no chain ends on it.
set first_stages {}
foreach item $flops {
    if {[string match $flow(sync_first_stage) [lindex $item 0]]} { lappend first_stages [lindex $item 0] }
}
# Placement repair may put a buffer or a pair of inverters between the two
# stages, so the search follows them from the first stage's output.
proc second_stage {net depth} {
    global domain
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "D" && [dict exists $domain [$inst getName]]} { return [$inst getName] }
        set master [[$inst getMaster] getName]
        if {$pin eq "A" && $depth < 4 && [regexp {^sg13g2_(buf|inv)_} $master]} {
            set out [expr {[string match sg13g2_buf* $master] ? "X" : "Y"}]
            set found [second_stage [[$inst findITerm $out] getNet] [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

foreach first $first_stages {
    set second [second_stage [[[$block findInst $first] findITerm Q] getNet] 0]
    if {$second eq ""} { error "stitch: no second stage after $first" }
    for {set chain 0} {$chain < $flow(chains)} {incr chain} {
        foreach part {before after} {
            set position [lsearch -exact [set ${part}($chain)] $second]
            if {$position >= 0} { set ${part}($chain) [lreplace [set ${part}($chain)] $position $position] }
        }
    }
    for {set chain 0} {$chain < $flow(chains)} {incr chain} {
        foreach part {before after} {
            set position [lsearch -exact [set ${part}($chain)] $first]
            if {$position >= 0} {
                set ${part}($chain) [linsert [set ${part}($chain)] [expr {$position + 1}] $second]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set latch_master [$db findMaster $flow(lockup_latch)]
set tie_master   [$db findMaster $flow(tie_high)]

# A lockup latch opens while the clock of the flop before it is low, so the
# next flop takes the bit half a period after the one that launched it.
proc lockup_latch {chain count data clock_net location} {
    global block latch_master tie_master
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$count"]
    set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$count"]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$count"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    return [output_net $latch Q]
}

set chain_rows {}
set order_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $flow(chains)} {incr chain} {
    # The chain starts behind the scan input's port buffer.
    set data [$port_in($chain) getNet]
    set loads [lmap iterm [$data getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set data [output_net [[lindex $loads 0] getInst] X]
    }
    $pin_in($chain) disconnect

    set latches 0
    set clock ""
    set last ""
    foreach name $before($chain) {
        set flop [$block findInst $name]
        set flop_clock [dict get $domain $name]
        if {$clock ne "" && $flop_clock ne $clock} {
            set data [lockup_latch $chain $latches $data [dict get $clock_nets $clock] [centre [$block findInst $last]]]
            incr latches
        }
        move_pin [$flop findITerm SCD] $data
        set data [output_net $flop Q]
        set clock $flop_clock
        set last $name
    }

    # Into the partition through a latch beside its scan input
    if {$clock eq ""} { set clock clk }
    lassign $pin_in_xy($chain) x y
    set data [lockup_latch $chain $latches $data [dict get $clock_nets $clock] \
        [list $x [expr {$y + [ord::microns_to_dbu $flow(pin_keepout)]}]]]
    incr latches
    $pin_in($chain) connect $data
    set data [$pin_out($chain) getNet]
    if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "scan_partition_out_$chain"]
        $pin_out($chain) connect $data
    }

    # The partition's chain ends in its own latch, clocked by clk.
    set clock clk
    foreach name $after($chain) {
        set flop [$block findInst $name]
        set flop_clock [dict get $domain $name]
        if {$flop_clock ne $clock} {
            set data [lockup_latch $chain $latches $data [dict get $clock_nets $clock] [centre $flop]]
            incr latches
        }
        move_pin [$flop findITerm SCD] $data
        set data [output_net $flop Q]
        set clock $flop_clock
    }

    # scan_out is tied low in the RTL; its port buffer now takes the chain.
    set out_net [$port_out($chain) getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        move_pin [[$driver getInst] findITerm A] $data
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        $port_out($chain) disconnect
        $port_out($chain) connect $data
    }

    lappend chain_rows [list $chain [llength $before($chain)] $length($chain) [llength $after($chain)] $latches]
    puts $order_file [concat scan_in\[$chain\] $before($chain) \
        "[$partition($chain) getName]/[[$pin_in($chain) getMTerm] getName]" $after($chain) scan_out\[$chain\]]
}
close $order_file
puts "stitch: [remove_dead_cells] buffers and ties left without loads removed"

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# The buffers and inverters that repair put on scan_en go, and the loads get a
# tree of their own: each level cuts the loads, taken in bands across the die,
# into groups of at most the fanout limit, with a buffer at each group's
# centre. Loads behind an odd number of inverters hang on one inverter.
set scan_en_port [[$block findBTerm scan_en] getNet]
set port_buffer [lindex [lmap iterm [$scan_en_port getITerms] {
    if {![$iterm isInputSignal]} continue; $iterm getInst
}] 0]
set root [output_net $port_buffer X]

set cone {}
set sinks {0 {} 1 {}}
set queue [list [list $root 0]]
while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net polarity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master kind] && [$inst getName] ni $cone} {
            lappend cone [$inst getName]
            set flip [string match *inv* $master]
            lappend queue [list [output_net $inst [expr {$flip ? "Y" : "X"}]] [expr {$polarity ^ $flip}]]
        } else {
            dict lappend sinks $polarity $iterm
        }
    }
}
foreach name $cone {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] { $load disconnect }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "stitch: [llength $cone] repair cells taken off scan_en,\
    [llength [dict get $sinks 0]] loads and [llength [dict get $sinks 1]] inverted loads"

proc build_tree {root loads prefix} {
    global block db flow
    set band [ord::microns_to_dbu $flow(scan_en_band)]
    set level 0
    set buffers 0
    while {[llength $loads] > $flow(scan_en_fanout)} {
        set rows {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] x y
            dict lappend rows [expr {$y / ($band << (2 * $level))}] [list $iterm $x $y]
        }
        set ordered {}
        set east 1
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 1 [dict get $rows $row]]
            if {!$east} { set items [lreverse $items] }
            lappend ordered {*}$items
            set east [expr {!$east}]
        }
        set master [$db findMaster [expr {$level ? $flow(scan_en_upper) : $flow(scan_en_leaf)}]]
        set next {}
        for {set from 0} {$from < [llength $ordered]} {incr from $flow(scan_en_fanout)} {
            set group [lrange $ordered $from [expr {$from + $flow(scan_en_fanout) - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set name "${prefix}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $out
            foreach item $group { move_pin [lindex $item 0] $out }
            lappend next [$buffer findITerm A]
            incr buffers
        }
        set loads $next
        incr level
    }
    foreach iterm $loads { move_pin $iterm $root }
    return [list $level $buffers]
}

lassign [build_tree $root [dict get $sinks 0] scan_en_tree] levels buffers
if {[llength [dict get $sinks 1]]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_en_inverted]
    $inverter setLocation {*}[centre [[lindex [dict get $sinks 1] 0] getInst]]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    set inverted [odb::dbNet_create $block scan_en_inverted_net]
    [$inverter findITerm Y] connect $inverted
    lassign [build_tree $inverted [dict get $sinks 1] scan_en_inverted_tree] - more
    incr buffers $more
}
puts "stitch: scan_en tree of $levels levels, $buffers buffers"

# ------------------------------------------------------------------------------
# Legal places and repair
# ------------------------------------------------------------------------------

# The latches, ties and tree buffers go to legal sites near where they were
# put. repair_design then buffers the long runs of the chains and the tree.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set lengths {}
set out [open $reports/5_stitch_chains.txt w]
puts $out "partition chains: $partition_lengths ($source)"
puts $out "pclk flops at the start of chain $pclk_chain"
puts $out ""
puts $out [format "%-6s %8s %10s %8s %8s %8s  %s" chain "top in" partition "top out" length latches last]
foreach row $chain_rows {
    lassign $row chain before_count partition_count after_count latches
    lassign [trace_chain $chain $length($chain) $flow(partition_chains) $flow(sync_first_stage)] traced traced_latches last
    if {$traced != $before_count + $partition_count + $after_count || $traced_latches != $latches} {
        error "stitch: chain $chain traces to $traced flops and $traced_latches latches"
    }
    lappend lengths $traced
    puts $out [format "%-6d %8d %10d %8d %8d %8d  %s" $chain $before_count $partition_count $after_count \
        $traced $latches $last]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set in_chains [tcl::mathop::+ {*}[lmap row $chain_rows {expr {[lindex $row 1] + [lindex $row 3]}}]]
puts $out ""
puts $out [format "top scan flops %d, in chains %d; chains %d to %d flops, spread %.2f %%" \
    $top_flops $in_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
close $out

if {$in_chains != $top_flops} {
    error "stitch: $in_chains of $top_flops top scan flops in chains"
}
if {$longest > (1 + $flow(chain_spread)) * $shortest} {
    error "stitch: chain lengths $shortest to $longest differ by over [expr {100 * $flow(chain_spread)}] %"
}

check_placement -verbose
check_supplies
check_hitorg_constraints $reports/5_stitch_check_setup.txt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_stitch $reports

write_db      $build/5_stitch.odb
write_def     $build/5_stitch.def
write_verilog $build/5_stitch.v
