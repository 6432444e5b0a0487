# ==============================================================================
# checks.tcl
# Checks of hitorg that stop a stage
# ==============================================================================

# The cell that drives a net, behind buffers and inverters
proc first_driver {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# check_setup must be clean, but for three cases, which are listed in the report
# and allowed: the clock pins of spare flops, which are tied off, a
# partition view that gives its scan outputs no timing arcs
# leaves the scan input of the flop behind each partition chain with no path
# to time, and once port delays have a reference pin the timer lists the
# input ports that drive nothing (APB address and data bits that no register
# reads). Any other finding stops the stage.
proc check_hitorg_constraints {file} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $file
    set block [ord::get_db_block]
    set allowed {}
    set unloaded {}
    set spares {}
    set other {}
    set section ""
    set unclocked_line ""
    set in [open $file]
    while {[gets $in line] >= 0} {
        # The tool's own messages, such as that no parasitics are read yet,
        # are no findings of the check.
        if {[string match {\[INFO *} $line] || [string match {\[WARNING EST-*} $line]} continue
        if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?} $line]} {
            set section endpoints
        } elseif {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?} $line]} {
            set section unclocked
            set unclocked_line $line
        } elseif {$section eq "unclocked" && [regexp {^\s+spare_g\d+_\w+/CLK$} $line]} {
            lappend spares $line
        } elseif {$section eq "unclocked" && [regexp {^\s+\S} $line]} {
            if {$unclocked_line ne ""} { lappend other $unclocked_line; set unclocked_line "" }
            lappend other $line
        } elseif {[regexp {^\S} $line]} {
            set section other
            lappend other $line
        } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> port_name]
                  && [set bterm [$block findBTerm $port_name]] ne "NULL"
                  && [$bterm getIoType] eq "INPUT"
                  && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            lappend unloaded $port_name
        } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)/SCD$} $line -> inst_name]} {
            set inst [$block findInst $inst_name]
            set driver [expr {$inst eq "NULL" ? "NULL" : [first_driver [[$inst findITerm SCD] getNet]]}]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]
                    && [string match scan_out* [[$driver getMTerm] getName]]
                    && ![llength [get_timing_edges -to [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]} {
                lappend allowed $inst_name
            } else {
                lappend other $line
            }
        } elseif {[string trim $line] ne ""} {
            lappend other $line
        }
    }
    close $in
    set out [open $file a]
    puts $out "\n[llength $allowed] endpoints behind partition scan outputs without timing arcs allowed"
    puts $out "[llength $unloaded] input ports that drive nothing allowed"
    puts $out "[llength $spares] clock pins of tied-off spare flops allowed"
    close $out
    if {[llength $other]} {
        error "constraints: check_setup is not clean, see $file"
    }
    return [llength $allowed]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is traced from its scan input to its scan output. From each net
# the search passes buffers, delay cells and inverters to the one scan input,
# latch, partition pin or port that follows; a partition counts with its own
# chain, of the given length. Returns {flops latches last}.
proc next_stop {net chain partition_in} {
    set stops {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net parity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend stops [list port $bterm $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$iterm eq $partition_in} {
                lappend stops [list partition $iterm $parity]
            } elseif {$pin eq "SCD"} {
                lappend stops [list flop $iterm $parity]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend stops [list latch $iterm $parity]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set flip [string match *inv* $master]
                set out [[$inst findITerm [expr {$flip ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} { lappend queue [list $out [expr {$parity ^ $flip}]] }
            }
        }
    }
    if {[llength $stops] != 1} {
        error "chains: chain $chain has [llength $stops] ways on behind [$net getName]"
    }
    if {[lindex $stops 0 2]} {
        error "chains: chain $chain is inverted behind [$net getName]"
    }
    return [lindex $stops 0]
}

proc trace_chain {chain partition_length per_partition first_stage} {
    set block [ord::get_db_block]
    set pair [$block findInst "u_pair[expr {$chain / $per_partition}]"]
    set local [expr {$chain % $per_partition}]
    set partition_in  [$pair findITerm "scan_in\[$local\]"]
    set partition_out [$pair findITerm "scan_out\[$local\]"]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    set last ""
    set seen {}
    while 1 {
        lassign [next_stop $net $chain $partition_in] kind object
        if {$kind eq "port"} break
        set inst [$object getInst]
        if {$kind eq "partition"} {
            incr flops $partition_length
            set last [$inst getName]
            set net [$partition_out getNet]
        } else {
            if {[dict exists $seen [$inst getName]]} { error "chains: chain $chain loops" }
            dict set seen [$inst getName] 1
            if {$kind eq "latch"} {
                incr latches
            } else {
                incr flops
                set last [$inst getName]
            }
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} { error "chains: chain $chain stops at [$inst getName]" }
    }
    if {[string match $first_stage $last]} {
        error "chains: chain $chain ends on the synchronizer stage $last"
    }
    list $flops $latches $last
}

# The partition's chain lengths and where they come from. The partition's
# chain report has one row per chain, its index and flop count first.
# Without it, the flops of the partition's netlist are split as the
# partition flow splits them.
proc partition_chain_lengths {} {
    global flow
    set lengths {}
    if {[file exists $flow(partition_chain_report)]} {
        set source "chain report $flow(partition_chain_report)"
        set file [open $flow(partition_chain_report)]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*(\d+)\s+(\d+)\s} $line -> index flop_count]} {
                lappend lengths $flop_count
            }
        }
        close $file
    } elseif {[file exists $flow(partition_netlist)]} {
        set file [open $flow(partition_netlist)]
        set flops [regexp -all -line {^\s*sg13g2_s?df\w+\s} [read $file]]
        close $file
        set source "estimate, $flops flops in $flow(partition_netlist) over $flow(partition_chains)"
        for {set chain 0} {$chain < $flow(partition_chains)} {incr chain} {
            lappend lengths [expr {$flops * ($chain + 1) / $flow(partition_chains)
                                   - $flops * $chain / $flow(partition_chains)}]
        }
    } else {
        error "chains: neither $flow(partition_chain_report) nor $flow(partition_netlist) gives the partition's chains"
    }
    if {[llength $lengths] != $flow(partition_chains)} {
        error "chains: [llength $lengths] partition chains found, not $flow(partition_chains)"
    }
    list $lengths $source
}

# All chains traced into a report; fails where lengths spread over the limit.
proc report_chains {file} {
    global flow
    lassign [partition_chain_lengths] partition_lengths source
    set out [open $file w]
    puts $out "partition chains: $partition_lengths ($source)"
    puts $out [format "%-6s %8s %8s  %s" chain length latches last]
    set lengths {}
    for {set chain 0} {$chain < $flow(chains)} {incr chain} {
        set partition_length [lindex $partition_lengths [expr {$chain % $flow(partition_chains)}]]
        lassign [trace_chain $chain $partition_length $flow(partition_chains) $flow(sync_first_stage)] \
            length latches last
        puts $out [format "%-6d %8d %8d  %s" $chain $length $latches $last]
        lappend lengths $length
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    puts $out [format "chains %d to %d flops, spread %.2f %%" $shortest $longest \
        [expr {100.0 * ($longest - $shortest) / $shortest}]]
    close $out
    if {$longest > (1 + $flow(chain_spread)) * $shortest} {
        error "chains: lengths $shortest to $longest differ by over [expr {100 * $flow(chain_spread)}] %"
    }
    return $lengths
}
