# ==============================================================================
# ir_load.tcl
# Static IR drop at 1.25 times the larger load
# ==============================================================================

# Run in openroad for one level (IR_LEVEL) and one step (IR_STEP): power finds
# each instance's power in both loads, grid solves the supply nets. The solver
# adds the timer's own instance power to any power set by hand, so the grid
# step reads no Liberty and the set powers are all that it draws. The two
# levels' drops are added in ir_verdict.tcl. The power step takes the level's
# clk period from IR_CLK_PERIOD (its design file's), which the constraints get
# as CLK_PERIOD.

source flow/common/kit.tcl

set level   $::env(IR_LEVEL)
set step    $::env(IR_STEP)
set out_dir $::env(IR_OUT)
set scale   1.25
set supply  1.2
set rails   {VDD VSS}
set loads   {full mbist}
file mkdir $out_dir

proc fail {message} {
    puts stderr "ir load: $message"
    exit 2
}

proc need {variable} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "no readable $variable"
    }
    return $::env($variable)
}

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
if {$level eq "hitorg"} {
    read_lef [need IR_PARTITION_LEF]
}

if {$step eq "power"} {
    if {![info exists ::env(IR_CLK_PERIOD)] || ![string is double -strict $::env(IR_CLK_PERIOD)]
            || $::env(IR_CLK_PERIOD) <= 0} {
        fail "no clk period in IR_CLK_PERIOD"
    }
    set period_ns $::env(IR_CLK_PERIOD)

    # --------------------------------------------------------------------------
    # SRAM energy in MBIST
    # --------------------------------------------------------------------------

    # Energy of one clock edge of an SRAM pin under a when condition, in pJ
    # (the library's internal power unit is 1 pJ a toggle)
    proc clock_energy {text pin condition} {
        set start [string first "pin($pin)" $text]
        if {$start < 0} { fail "no pin $pin in the SRAM Liberty" }
        set end   [string first "pin(" $text [expr {$start + 4}]]
        set block [string range $text $start $end]
        set wanted [string map {" " ""} $condition]
        foreach {all when value} [regexp -all -inline \
                {when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([-0-9.eE+]+)\s*\)} $block] {
            if {[string map {" " ""} $when] eq $wanted} { return $value }
        }
        fail "no energy for $pin when $condition in the SRAM Liberty"
    }

    # Largest energy of one transition at an input, times its width
    proc input_energy {text port} {
        set total 0.0
        foreach {all name} [regexp -all -inline -indices "pin\\(($port\[^)\]*)\\)" $text] {
            set pin   [string range $text {*}$name]
            set start [lindex $all 1]
            set block [string range $text $start [string first "pin(" $text $start]]
            set width 1
            if {[regexp {\[(\d+):(\d+)\]} $pin -> high low]} { set width [expr {$high - $low + 1}] }
            set largest 0.0
            foreach {match value} [regexp -all -inline {values\s*\(\s*([-0-9.eE+]+)\s*\)} $block] {
                set largest [expr {max($largest, $value)}]
            }
            set total [expr {$total + $width * $largest}]
        }
        return $total
    }

    set channel [open $kit(sram_lib,typ)]
    set sram_text [read $channel]
    close $channel

    # Each MBIST cycle is one operation on every macro: a read uses both ports,
    # a write port A alone, and every BIST input is taken to switch once.
    set read_pj  [expr {[clock_energy $sram_text A_BIST_CLK "A_BIST_MEN & !A_BIST_WEN & A_BIST_REN"] +
                        [clock_energy $sram_text B_BIST_CLK "B_BIST_MEN & !B_BIST_WEN & B_BIST_REN"]}]
    set write_pj [expr {[clock_energy $sram_text A_BIST_CLK "A_BIST_MEN & A_BIST_WEN & !A_BIST_REN"] +
                        [clock_energy $sram_text B_BIST_CLK "B_BIST_MEN & !B_BIST_WEN & !B_BIST_REN"]}]
    set inputs_pj 0.0
    foreach port {A_BIST_ADDR A_BIST_DIN A_BIST_BM A_BIST_WEN A_BIST_REN A_BIST_MEN
                  B_BIST_ADDR B_BIST_DIN B_BIST_BM B_BIST_WEN B_BIST_REN B_BIST_MEN} {
        set inputs_pj [expr {$inputs_pj + [input_energy $sram_text $port]}]
    }
    regexp {cell_leakage_power\s*:\s*([0-9.eE+-]+)} $sram_text -> sram_leakage_nw

    # A read on both ports in every cycle is the upper bound of the march,
    # whose ten operations a word are half reads and half writes.
    set sram_mbist_mw [expr {(max($read_pj, $write_pj) + $inputs_pj) / $period_ns + $sram_leakage_nw * 1e-6}]
    set sram_march_mw [expr {(($read_pj + $write_pj) / 2 + $inputs_pj) / $period_ns + $sram_leakage_nw * 1e-6}]

    # --------------------------------------------------------------------------
    # Layout and timing views
    # --------------------------------------------------------------------------

    read_liberty $kit(cell_lib,typ)
    read_liberty $kit(sram_lib,typ)
    if {$level eq "hitorg"} {
        read_liberty [need IR_PARTITION_LIB]
    }
    read_def [need IR_DEF]
    read_spef [need IR_SPEF]

    # The MBIST mode runs every clock at speed with scan_en low.
    set ::env(SIGNOFF_MODE) mbist
    set ::env(CLK_PERIOD) $period_ns
    set ::clock_tree_built 1
    read_sdc constraints/$level.sdc
    set created [get_clocks -quiet clk]
    set created_period [expr {[llength $created] ? [get_property $created period] : "none"}]
    if {![string is double -strict $created_period] || abs($created_period - $period_ns) > 1e-4} {
        fail "constraints/$level.sdc creates clk at $created_period ns in mode mbist,\
              the design file's period is $period_ns ns"
    }

    # --------------------------------------------------------------------------
    # Full load
    # --------------------------------------------------------------------------

    # Instance powers of the workload, as the sign-off measured them at the
    # typical corner, in W
    set channel [open [need IR_WORKLOAD]]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage watts
        set workload($name) $watts
    }
    close $channel

    # --------------------------------------------------------------------------
    # MBIST load
    # --------------------------------------------------------------------------

    # Every clock runs and every register is clocked, while the data inputs
    # and the logic stay idle. The macros draw the march energy found above.
    set_power_activity -global -activity 0
    set_power_activity -input -activity 0
    set scene [sta::cmd_scene]
    foreach cell [get_cells *] {
        set idle([string map {\\ {}} [get_full_name $cell]]) [lindex [sta::instance_power $cell $scene] 3]
    }

    # --------------------------------------------------------------------------
    # Power of each instance
    # --------------------------------------------------------------------------

    # At the top, each partition draws its own run's power in either load.
    if {$level eq "hitorg"} {
        source [need IR_PARTITION_FIGURES]
    }

    set table [open $out_dir/${level}_power.tsv w]
    set total(full)  0.0
    set total(mbist) 0.0
    set own(full)    0.0
    set own(mbist)   0.0
    set macros       0
    set partitions   0
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {$level eq "hitorg" && $master eq "layer_pair"} {
            incr partitions
            set full  [expr {$figure(full_mw) * 1e-3}]
            set mbist [expr {$figure(mbist_mw) * 1e-3}]
        } else {
            if {[info exists workload($name)]} {
                set full $workload($name)
            } elseif {[[$inst getMaster] isFiller]} {
                set full 0.0
            } else {
                fail "instance $name has no workload power in $::env(IR_WORKLOAD)"
            }
            if {$master eq $kit(sram)} {
                incr macros
                set mbist [expr {$sram_mbist_mw * 1e-3}]
            } else {
                set mbist [expr {[info exists idle($name)] ? $idle($name) : 0.0}]
            }
            set own(full)  [expr {$own(full) + 1e3 * $full}]
            set own(mbist) [expr {$own(mbist) + 1e3 * $mbist}]
        }
        set total(full)  [expr {$total(full) + 1e3 * $full}]
        set total(mbist) [expr {$total(mbist) + 1e3 * $mbist}]
        if {$full > 0 || $mbist > 0} {
            puts $table [join [list [$inst getName] $full $mbist] \t]
        }
    }
    close $table

    # --------------------------------------------------------------------------
    # Figures
    # --------------------------------------------------------------------------

    set channel [open $out_dir/${level}_power.txt w]
    puts $channel "SRAM energy in MBIST, from [file tail $kit(sram_lib,typ)]"
    puts $channel [format "  %-36s %8.2f pJ" "read on both ports" $read_pj]
    puts $channel [format "  %-36s %8.2f pJ" "write on port A" $write_pj]
    puts $channel [format "  %-36s %8.2f pJ" "BIST inputs, each switching once" $inputs_pj]
    puts $channel [format "  %-36s %8.3f mW" "a macro, a read every cycle" $sram_mbist_mw]
    puts $channel [format "  %-36s %8.3f mW" "a macro, the march's mix (not used)" $sram_march_mw]
    puts $channel ""
    puts $channel "Power at the typical corner, workload from $::env(IR_WORKLOAD)"
    puts $channel [format "  %-36s %10s %10s" "" "full load" "MBIST"]
    puts $channel [format "  %-36s %10.2f %10.2f mW" "$level, own instances ($macros macros)" $own(full) $own(mbist)]
    if {$level eq "hitorg"} {
        puts $channel [format "  %-36s %10.2f %10.2f mW" "each of $partitions partitions" $figure(full_mw) $figure(mbist_mw)]
        puts $channel [format "  %-36s %10.2f %10.2f mW" "block" $total(full) $total(mbist)]
    }
    close $channel

    set channel [open $out_dir/${level}_power.tcl w]
    puts $channel [list set figure(full_mw) $total(full)]
    puts $channel [list set figure(mbist_mw) $total(mbist)]
    close $channel
    puts "ir load: $level power, full load [format %.2f $total(full)] mW, MBIST [format %.2f $total(mbist)] mW,\
          clk $period_ns ns"
    exit 0
}

# ------------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------------

read_def [need IR_DEF]
set block [ord::get_db_block]

set channel [open $out_dir/${level}_power.tsv]
set drawing {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name full mbist
    set power(full,$name)  $full
    set power(mbist,$name) $mbist
    lappend drawing $name
}
close $channel
source $out_dir/${level}_power.tcl

# The top is fed at the twelve TopMetal2 taps of its grid, which must be those
# that the grid stage listed.
set taps {}
foreach rail $rails {
    foreach bterm [[$block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend taps [format "%-4s %-10s %9.2f %9.2f" $rail [[$box getTechLayer] getName] \
                    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
}
if {$level eq "hitorg"} {
    set channel [open [need IR_TAPS]]
    set listed [lmap line [split [string trim [read $channel]] \n] { format "%-4s %-10s %9.2f %9.2f" {*}$line }]
    close $channel
    if {[lsort $listed] ne [lsort $taps]} {
        fail "the grid's supply pins differ from the taps in $::env(IR_TAPS)"
    }
    set feeds {taps}
}

# The partition is fed only where the top's TopMetal2 crosses its TopMetal1
# pins with a via, not over the whole pins, because the drop along its straps
# between those crossings is in neither level's grid otherwise. Instances with
# the same crossings share one solve.
if {$level eq "layer_pair"} {
    set channel [open [need IR_FEED]]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] instance rail x y size
        lappend points($instance,$rail) [format "%.3f, %.3f, %.3f" $x $y $size]
        set instances($instance) 1
    }
    close $channel
    if {![array size instances]} { fail "no feed points in $::env(IR_FEED)" }

    set groups {}
    foreach instance [lsort [array names instances]] {
        set key {}
        foreach rail $rails {
            if {![info exists points($instance,$rail)]} { fail "$instance has no $rail feed points" }
            lappend key [lsort $points($instance,$rail)]
        }
        dict lappend groups $key $instance
    }

    set feeds {}
    dict for {key members} $groups {
        set feed feed[llength $feeds]
        lappend feeds $feed
        set fed_by($feed) $members
        foreach rail $rails list $key {
            set vsrc($feed,$rail) $out_dir/layer_pair_${feed}_$rail.vsrc
            set count($feed,$rail) [llength $list]
            set channel [open $vsrc($feed,$rail) w]
            foreach point $list {
                puts $channel "$point, [expr {$rail eq "VDD" ? $supply : 0.0}]"
            }
            close $channel
        }
    }
}

foreach rail $rails {
    set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}

# Worst drop in percent of the supply at any instance pin, and at the
# partitions' pins, from the solver's voltage file
proc worst_drop {file rail supply} {
    set worst 0.0
    set at_partitions 0.0
    set where ""
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
        if {[string match u_pair? $inst]} { set at_partitions [expr {max($at_partitions, $drop)}] }
    }
    close $channel
    list [expr {100.0 * $worst / $supply}] [expr {100.0 * $at_partitions / $supply}] $where
}

# Every instance draws its power times the scale. The drop is linear in the
# current, so the drop at the measured power is the result over the scale.
foreach load $loads {
    foreach name $drawing {
        set_pdnsim_inst_power -inst $name -power [expr {$scale * $power($load,$name)}]
    }
    foreach rail $rails {
        set drop($load,$rail) {0.0 0.0 "" ""}
        foreach feed $feeds {
            psm::clear_solvers
            set file $out_dir/${level}_${load}_${rail}_$feed.voltage.csv
            if {$feed eq "taps"} {
                analyze_power_grid -net $rail -voltage_file $file
            } else {
                analyze_power_grid -net $rail -vsrc $vsrc($feed,$rail) -voltage_file $file
            }
            set result [worst_drop $file $rail $supply]
            set by_feed($load,$rail,$feed) [lindex $result 0]
            if {[lindex $result 0] >= [lindex $drop($load,$rail) 0]} {
                set drop($load,$rail) [list {*}$result $feed]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set report $out_dir/$level.txt
file copy -force $out_dir/${level}_power.txt $report
set channel [open $report a]
puts $channel ""
if {$level eq "hitorg"} {
    puts $channel "Layout $::env(IR_DEF), fed at [llength $taps] supply taps"
    foreach tap $taps { puts $channel "  $tap" }
} else {
    puts $channel "Layout $::env(IR_DEF), fed at the top's TopMetal2 crossings from $::env(IR_FEED)"
    foreach feed $feeds {
        puts $channel [format "  %-6s %4d VDD and %4d VSS points, for %s" $feed $count($feed,VDD) $count($feed,VSS) \
            [join $fed_by($feed) {, }]]
    }
}
puts $channel ""
puts $channel [format "%-8s %-5s %12s %12s %14s  %s" load rail "drop x$scale" "at measured" "at partitions" "worst at"]
foreach load $loads {
    foreach rail $rails {
        lassign $drop($load,$rail) worst at_partitions where feed
        if {$level eq "layer_pair"} { set where "$where, $feed" }
        puts $channel [format "%-8s %-5s %11.3f%% %11.3f%% %13.3f%%  %s" $load $rail $worst \
            [expr {$worst / $scale}] $at_partitions $where]
    }
}
close $channel

# Drops at the scale for the verdict, which adds the two levels
set channel [open $out_dir/${level}_grid.tcl w]
foreach load $loads {
    foreach rail $rails {
        puts $channel [list set drop($level,$load,$rail) [lindex $drop($load,$rail) 0]]
        puts $channel [list set at_partitions($level,$load,$rail) [lindex $drop($load,$rail) 1]]
        puts $channel [list set worst_at($level,$load,$rail) [lindex $drop($load,$rail) 2]]
    }
}
close $channel

# The top is judged with the partition in the verdict. The partition alone is
# held to its share of the specification's split (0.5% of the 1.6% at the
# measured power) in both of its loads.
if {$level eq "hitorg"} {
    puts "ir load: hitorg grid solved, figures in $out_dir/hitorg_grid.tcl"
    exit 0
}
set limit  [expr {$scale * 0.5}]
set failed 0
set lines  {}
foreach load $loads {
    foreach rail $rails {
        set value [lindex $drop($load,$rail) 0]
        if {$value > $limit} { set failed 1 }
        lappend lines [format "layer_pair %-6s %-5s %9.3f%% %9.3f%%  %s" $load $rail $value $limit \
            [expr {$value > $limit ? "FAIL" : "PASS"}]]
    }
}
lappend lines "[expr {$failed ? "FAIL" : "PASS"}] ir load: partition drop at $scale times each load"
set channel [open $report a]
puts $channel ""
foreach line $lines { puts $channel $line }
close $channel
puts [join $lines \n]
exit $failed
