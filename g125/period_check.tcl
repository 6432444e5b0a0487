# ==============================================================================
# period_check.tcl
# Clocks that one sign-off mode creates
# ==============================================================================

# Run in the timer from the project's root by period_check.py, which names the
# inputs in PERIOD_* variables and sets the mode's variables in the
# environment, as the sign-off does.

source flow/common/kit.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_liberty $kit(cell_lib,slow)
read_liberty $kit(sram_lib,slow)
foreach library $::env(PERIOD_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(PERIOD_NETLIST)
link_design $::env(PERIOD_TOP)

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The sign-off gives every mode variable to the constraints both as a Tcl
# global and in the environment.
foreach name $::env(PERIOD_VARS) {
    set ::$name $::env($name)
}

foreach sdc $::env(PERIOD_SDC) {
    read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set channel [open $::env(PERIOD_REPORT) w]
foreach clock [all_clocks] {
    set sources {}
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
    if {$sources eq {}} {
        set sources {-}
    }
    puts $channel [format "clock %s %.6f %s" [get_name $clock] [get_property $clock period] [join $sources ,]]
}
puts $channel "clocks [llength [all_clocks]]"
close $channel
