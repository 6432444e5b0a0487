# ==============================================================================
# timing.tcl
# Worst paths into the gate edit's endpoints
# ==============================================================================

# Run in sta with ENDPOINT_CORNER (slow or fast) and ENDPOINT_MODE, the top's
# netlist and its sign-off SPEF of that corner, and the partition's timing
# view of that corner. One corner a session, as in the flat timing check.
# Setup is reported at the slow corner and hold at the fast one.

source flow/common/kit.tcl

set corner $::env(ENDPOINT_CORNER)
set mode   $::env(ENDPOINT_MODE)
set report $::env(ENDPOINT_REPORT)
foreach variable {ENDPOINT_NETLIST ENDPOINT_SPEF ENDPOINT_PARTITION_LIB} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts stderr "endpoint timing: no readable $variable"
        exit 2
    }
}

read_liberty $kit(cell_lib,$corner)
read_liberty $kit(sram_lib,$corner)
read_liberty $::env(ENDPOINT_PARTITION_LIB)
read_verilog $::env(ENDPOINT_NETLIST)
link_design hitorg
read_spef $::env(ENDPOINT_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/hitorg.sdc

set registers {
    u_apb_registers.read_data_q[6]$_DFFE_PP0P_
    u_apb_registers.prdata_q[6]$_DFFE_PP0P_
    u_apb_registers.prdata_q[0]$_DFFE_PP0P_
    u_tap_controller.dr_q[28]$_DFFE_PN0P_
}
set side [expr {$corner eq "slow" ? "max" : "min"}]

set channel [open $report w]
puts $channel "netlist $::env(ENDPOINT_NETLIST)"
puts $channel "SPEF    $::env(ENDPOINT_SPEF)"
puts $channel "mode $mode, $corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
puts $channel ""
puts $channel [format "%-44s %10s" endpoint "slack ns"]
foreach register $registers {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
    if {$pin eq ""} {
        puts stderr "endpoint timing: no pin $register/D"
        exit 2
    }
    set path [lindex [find_timing_paths -to $pin -path_delay $side -sort_by_slack] 0]
    if {$path eq ""} {
        puts $channel [format "%-44s %10s" $register unconstrained]
        continue
    }
    puts $channel [format "%-44s %10.3f" $register [expr {1e9 * [$path slack]}]]
}
puts $channel ""
close $channel

foreach register $registers {
    set pin [get_pins "[string map {[ \\[ ] \\]} $register]/D"]
    report_checks -to $pin -path_delay $side -fields {slew cap fanout} -digits 3 >> $report
}
