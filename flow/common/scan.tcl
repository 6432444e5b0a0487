# ==============================================================================
# scan.tcl
# Scan flop swap and chain hooks
# ==============================================================================

# Swaps every plain flop for its scan twin by database edits, ahead of the
# power grid. The kit's own scan replacement crashes once a grid is built.
# SCE joins the scan enable net. Until the chains are stitched, SCD reads the
# flop's own output, which keeps its wire short and its value unchanged.
proc swap_scan_flops {scan_enable} {
    global kit
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "swap_scan_flops: no net $scan_enable"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $kit(scan_twin) $plain]} continue
        set twin [$db findMaster [dict get $kit(scan_twin) $plain]]

        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        foreach source {Q Q_N D} {
            if {[dict exists $pins $source]} {
                [$scan findITerm SCD] connect [dict get $pins $source]
                break
            }
        }
        incr swapped
    }
    return $swapped
}

# Scan flops in the design, by master
proc count_scan_flops {} {
    global kit
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && ![is_spare $inst]} {
            dict incr counts $master
        }
    }
    return $counts
}

# ------------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------------

# Items are {name x y} lists. Bands of the given height are taken from north
# to south (or south to north), and each band is crossed the other way from
# the one before, so neighbours in the order are neighbours on the die.
proc serpentine_order {items band direction} {
    set bands {}
    foreach item $items {
        dict lappend bands [expr {int(floor([lindex $item 2] / $band))}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set row [lsort -real -index 1 [lsort -index 0 [dict get $bands $key]]]
        if {!$east} { set row [lreverse $row] }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# Spare cells (spare_g*) are tied off, and never join a chain or lose a tie.
proc is_spare {inst} {
    string match spare_g* [$inst getName]
}

# Scan flops with their centres, in database units
proc scan_flop_places {} {
    set items {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set box [$inst getBBox]
        lappend items [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $items
}

# The net on an instance pin, made under the given name if the pin has none
proc pin_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        $iterm connect $net
    }
    return $net
}

proc move_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Splits the scan flops into as many chains as there are scan inputs, each a
# strip of the core from west to east with an equal count of flops. A chain
# runs down the west half of its strip and back up the east half, so that
# both ends lie at the north edge with the scan ports. No chain ends on a
# synchronizer's first stage, which would then feed the next partition or the
# top directly. Returns the chains as lists of instance names.
proc order_chains {chains band {first_stage_pattern *stage1_q*}} {
    set flops [lsort -integer -index 1 [lsort -index 0 [scan_flop_places]]]
    set total [llength $flops]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {($total * $chain) / $chains}]
        set to   [expr {($total * ($chain + 1)) / $chains - 1}]
        set strip [lrange $flops $from $to]
        set half  [expr {([llength $strip] + 1) / 2}]
        set names {}
        foreach item [concat \
                [serpentine_order [lrange $strip 0 [expr {$half - 1}]] $band down] \
                [serpentine_order [lrange $strip $half end] $band up]] {
            lappend names [lindex $item 0]
        }
        set last [expr {[llength $names] - 1}]
        while {$last > 0 && [string match $first_stage_pattern [lindex $names $last]]} {
            incr last -1
        }
        if {$last < [llength $names] - 1} {
            set names [concat [lreplace $names $last $last] [list [lindex $names $last]]]
        }
        if {[string match $first_stage_pattern [lindex $names end]]} {
            error "order_chains: chain $chain can only end on a synchronizer's first stage"
        }
        lappend order $names
    }
    return $order
}

# Stitches each chain from scan_in[k] through its flops (SCD from the flop
# before) and a lockup latch to scan_out[k]. The latch is clocked by the last
# flop's clock, inverted by its GATE_N, and its RESET_B is tied high.
proc stitch_chains {order latch_master tie_master} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set latch_cell [$db findMaster $latch_master]
    set tie_cell   [$db findMaster $tie_master]
    set latches {}
    set chain 0
    foreach names $order {
        set scan_in  [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "stitch_chains: no scan ports for chain $chain"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach name $names {
            set flop [$block findInst $name]
            move_pin [$flop findITerm SCD] $previous
            set previous [pin_net $flop Q "scan_chain_${chain}_[$flop getId]"]
        }

        set last  [$block findInst [lindex $names end]]
        set latch [odb::dbInst_create $block $latch_cell "scan_lockup_$chain"]
        set tie   [odb::dbInst_create $block $tie_cell "scan_lockup_tie_$chain"]
        set box   [$last getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $tie   setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        $tie   setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        set latch_q [odb::dbNet_create $block "scan_lockup_q_$chain"]
        [$latch findITerm Q] connect $latch_q

        # scan_out is tied low in the RTL. Its port buffer, if synthesis
        # left one, now takes the latch; otherwise the port does.
        set out_net [$scan_out getNet]
        set driver NULL
        if {$out_net ne "NULL"} {
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
        }
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            move_pin [[$driver getInst] findITerm A] $latch_q
        } else {
            $scan_out disconnect
            $scan_out connect $latch_q
        }
        lappend latches $latch
        incr chain
    }
    remove_dead_ties
    return $latches
}

# Tie cells left without loads go.
proc remove_dead_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [is_spare $inst]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}

# Scan pins and ports that a net reaches through buffers, delay cells and
# inverters, which repairs put in, as {object kind inverted} lists; kind is
# scan, latch or port.
proc scan_targets {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list $bterm port $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list $iterm scan $inverted]
            } elseif {$pin eq "D" && [string match sg13g2_dllr* $master]} {
                lappend found [list $iterm latch $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend queue [list $out $inverted] }
            } elseif {[string match sg13g2_inv_* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {!$inverted}]] }
            }
        }
    }
    return $found
}

# Follows each chain from its scan input through SCD pins to its scan output,
# across any repeaters, and returns {length first last latches} per chain.
proc trace_chains {chains} {
    set block [ord::get_db_block]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set latches 0
        set first ""
        set last ""
        set seen {}
        while 1 {
            set targets [lsearch -all -inline -not -index 1 [scan_targets $net] port]
            set ports   [lsearch -all -inline -index 1 [scan_targets $net] port]
            if {[llength $targets] > 1} { error "trace_chains: chain $chain forks at [$net getName]" }
            if {![llength $targets]} {
                set names [lmap port $ports {[lindex $port 0] getName}]
                if {"scan_out\[$chain\]" ni $names} {
                    error "trace_chains: chain $chain ends at [$net getName], not at scan_out\[$chain\]"
                }
                if {[lindex $ports [lsearch -exact $names "scan_out\[$chain\]"] 2]} {
                    error "trace_chains: chain $chain reaches scan_out\[$chain\] inverted"
                }
                break
            }
            lassign [lindex $targets 0] iterm kind inverted
            set inst [$iterm getInst]
            if {$inverted} { error "trace_chains: chain $chain reaches [$inst getName] inverted" }
            if {[dict exists $seen [$inst getName]]} { error "trace_chains: chain $chain loops" }
            dict set seen [$inst getName] 1
            if {$kind eq "latch"} {
                incr latches
            } else {
                incr length
                if {$first eq ""} { set first [$inst getName] }
                set last [$inst getName]
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { error "trace_chains: chain $chain stops at [$inst getName]" }
        }
        lappend result [list $length $first $last $latches]
    }
    return $result
}

# Traces the chains into a table and stops on a flop left out, a chain
# without exactly one lockup latch, or lengths over 5 % apart.
proc report_chains {file chains} {
    set traced   [trace_chains $chains]
    set lengths  [lmap chain $traced {lindex $chain 0}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set flops    [llength [scan_flop_places]]

    set out [open $file w]
    puts $out [format "%-6s %7s %8s  %-50s %s" chain flops latches first last]
    set chain 0
    foreach item $traced {
        lassign $item length first last latch_count
        puts $out [format "%-6d %7d %8d  %-50s %s" $chain $length $latch_count $first $last]
        incr chain
    }
    puts $out [format "scan flops %d, in chains %d, spread %.2f %%" $flops \
        [tcl::mathop::+ {*}$lengths] [expr {100.0 * ($longest - $shortest) / $longest}]]
    close $out

    if {[tcl::mathop::+ {*}$lengths] != $flops} {
        error "chains: [tcl::mathop::+ {*}$lengths] flops in chains, $flops in the design"
    }
    if {$longest > 1.05 * $shortest} {
        error "chains: lengths $shortest to $longest differ by over 5 %"
    }
    foreach item $traced {
        if {[lindex $item 3] != 1} { error "chains: a chain has [lindex $item 3] lockup latches" }
    }
}

# ------------------------------------------------------------------------------
# Buffer tree of a high-fanout net
# ------------------------------------------------------------------------------

# Builds a tree of buffers under a net's driver: the loads are taken in
# serpentine order over bands, cut into groups of at most fanout, and each
# group gets a buffer at its centre; the buffers' inputs are the loads of the
# next level, until the driver has at most fanout loads. The bands grow four
# times a level. Returns the buffers by level.
proc build_buffer_tree {net_name fanout leaf_cell upper_cell band} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    if {$net eq "NULL"} { error "build_buffer_tree: no net $net_name" }

    set levels {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set level 0
    while {[llength $loads] > $fanout} {
        set items {}
        set index 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            lappend items [list [format %06d $index] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            incr index
        }
        set ordered [serpentine_order $items [expr {$band * (1 << (2 * $level))}] down]
        set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
        set next {}
        set buffers {}
        for {set from 0} {$from < [llength $ordered]} {incr from $fanout} {
            set group [lrange $ordered $from [expr {$from + $fanout - 1}]]
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            set count [llength $group]
            set name "${net_name}_tree_${level}_[llength $buffers]"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $out
            foreach item $group { move_pin [lindex $item 3] $out }
            [$buffer findITerm A] connect $net
            lappend next [$buffer findITerm A]
            lappend buffers $name
        }
        lappend levels $buffers
        set loads $next
        incr level
    }
    return $levels
}
