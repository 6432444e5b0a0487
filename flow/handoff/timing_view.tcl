# ==============================================================================
# timing_view.tcl
# Hand-off timing view of one level and corner
# ==============================================================================

# Run in the layout tool with VIEW_LEVEL, VIEW_CORNER, VIEW_SPEF and VIEW_OUT
# set, and VIEW_PARTITION_LIB for the top; VIEW_DB names another database of
# the top than its finish stage's, such as an ECO's. The view is written as the flow's
# abstract step writes it, but on the sign-off's extraction of the corner, so
# that it agrees with the timing that the sign-off and flat timing read.

source flow/common/kit.tcl

set level  $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set spef   $::env(VIEW_SPEF)
set out    $::env(VIEW_OUT)
source flow/$level/config.tcl
set_thread_count 1

if {![file readable $spef]} {
    puts stderr "timing view: no readable $spef"
    exit 2
}

# One corner a session, from the constraints without port drivers
read_kit $corner
if {$level eq "hitorg"} {
    read_liberty $::env(VIEW_PARTITION_LIB)
    read_db $::env(FLOW_BUILD)/[expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "9_finish.odb"}]
    set ::sdc_mode func
} else {
    read_db $::env(FLOW_BUILD)/9_fill.odb
    set ::sdc_mode $flow(sdc_mode)
}
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc $flow(sdc)
source flow/common/layers.tcl
read_spef $spef

write_sdc $out/${level}_${corner}.sdc
set file [open $out/${level}_${corner}.sdc]
set written [read $file]
close $file
if {[string match *set_driving_cell* $written]} {
    error "timing view: the constraints of the $corner view still set a driving cell"
}
file delete $out/${level}_${corner}.sdc

write_timing_model -library_name ${level}_${corner} -cell_name $level $out/${level}_${corner}.lib
