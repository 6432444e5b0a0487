# ==============================================================================
# budget_view.tcl
# Partition timing view whose port arcs use the whole budget
# ==============================================================================

# The top times its side of each crossing against the partition's port
# budgets: every input must arrive within its budget B of the partition's
# mean clock arrival L, and every output leaves as late as the partition's
# share allows. With period T and setup uncertainty U:
#
#   input setup      T - U - L - B     (the top adds U again, so this is exact)
#   input hold       L                 (the partition takes inputs from L on)
#   output, slow     (L + T - U - B) / late derate, plus the driver's slope
#   output, fast     L / early derate, plus the driver's slope
#
# L is measured at the corner's mean clock arrival on the globally routed
# partition, and the budgets are read back from its constraints. One corner
# a session, as for the routed views.

source flow/common/kit.tcl
source flow/layer_pair/config.tcl
set_thread_count $flow(threads)

set build  $::env(FLOW_BUILD)
set corner $::env(FLOW_VIEW)
set views  [expr {[info exists ::env(FLOW_VIEW_DIR)] ? $::env(FLOW_VIEW_DIR) : "$build/trial"}]
set stage  $flow(budget_view_stage)

read_kit $corner
read_db $build/$stage.odb
set ::sdc_mode $flow(sdc_mode)
set ::clock_tree_built 1
set ::sdc_no_drivers 1
read_sdc $flow(sdc)
source flow/common/layers.tcl
estimate_parasitics -global_routing
source /opt/signoff/sdc.tcl

set period  [get_property [get_clocks clk] period]
set latency [mean_clock_arrival clk]
lassign $flow(budget_view_uncertainty) hold_uncertainty setup_uncertainty
lassign $flow(budget_view_derate) early_derate late_derate
lassign $flow(budget_view_driver,$corner) delay_slope slew_slope
set reference_load $flow(budget_view_load)

# ------------------------------------------------------------------------------
# Budgets as the constraints set them
# ------------------------------------------------------------------------------

set written $views/layer_pair_budget_$corner.sdc
write_sdc $written
set file [open $written]
set budget [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.]+)\s.*-max.*\[get_ports \{([^\}]*)\}\]$} $line -> kind value names]} continue
    foreach name $names { dict set budget $kind,$name $value }
}
close $file

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set buses [dict create]
set ports {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
    set term [$block findBTerm $bterm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$term getIoType]]
    lappend ports [list $bterm $direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $bterm -> bus bit]} {
        dict lappend buses $bus $bit
    }
}
set buffer_cap [get_property [get_lib_pins */$flow(port_buffer)/A] capacitance]

proc scalar {kind value} { format "        %s(scalar) { values(\"%.5f\"); }" $kind $value }
proc by_load {kind values} { format "        %s(budget_load) { values(\"%s\"); }" $kind [join [lmap v $values { format %.5f $v }] ,] }

set loads {0.001 0.02 0.1 0.3}
set out [open $views/layer_pair_budget_$corner.lib w]
puts $out "/* Budget view of layer_pair at the $corner corner, written by s256/budget_view.tcl from $stage */"
puts $out "library (layer_pair_budget_$corner) {"
puts $out {  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;
  nom_process : 1.0;}
lassign $flow(budget_view_conditions,$corner) temperature voltage
puts $out "  nom_temperature : $temperature;"
puts $out "  nom_voltage : $voltage;"
puts $out "  voltage_map(\"VDD\", $voltage);"
puts $out "  voltage_map(\"VSS\", 0.00);"
puts $out "  lu_table_template(budget_load) {"
puts $out "    variable_1 : total_output_net_capacitance;"
puts $out "    index_1(\"[join $loads ,]\");"
puts $out "  }"
dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    puts $out "  type (\"$bus\") {\n    base_type : array;\n    data_type : bit;\n    bit_width : [expr {$high + 1}];\n    bit_from : $high;\n    bit_to : 0;\n  }"
}
set die [$block getDieArea]
puts $out "  cell (\"layer_pair\") {"
puts $out [format "    area : %.3f;" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
puts $out "    is_macro_cell : true;"
puts $out "    pg_pin(\"VDD\") {\n      pg_type : primary_power;\n      voltage_name : \"VDD\";\n    }"
puts $out "    pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n      voltage_name : \"VSS\";\n    }"

proc pin_text {name direction} {
    global budget period latency setup_uncertainty early_derate late_derate delay_slope slew_slope
    global reference_load loads buffer_cap corner
    set text {}
    if {$name eq "clk"} {
        lappend text "    pin(\"clk\") {" "      direction : input;" "      clock : true;" \
            [format "      capacitance : %.5f;" $buffer_cap]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            lappend text "      timing() {" "        timing_sense : positive_unate;" "        timing_type : $type;" \
                [scalar cell_rise $latency] [scalar cell_fall $latency] "      }"
        }
        lappend text "    }"
        return $text
    }
    if {$direction eq "input"} {
        if {![dict exists $budget input,$name]} { error "budget view: input $name has no budget in the constraints" }
        set setup [expr {$period - $setup_uncertainty - $latency - [dict get $budget input,$name]}]
        lappend text "    pin(\"$name\") {" "      direction : input;" [format "      capacitance : %.5f;" $buffer_cap] \
            "      timing() {" "        related_pin : \"clk\";" "        timing_type : setup_rising;" \
            [scalar rise_constraint $setup] [scalar fall_constraint $setup] "      }" \
            "      timing() {" "        related_pin : \"clk\";" "        timing_type : hold_rising;" \
            [scalar rise_constraint $latency] [scalar fall_constraint $latency] "      }" "    }"
        return $text
    }
    if {![dict exists $budget output,$name]} { error "budget view: output $name has no budget in the constraints" }
    if {$corner eq "fast"} {
        set base [expr {$latency / $early_derate}]
        set slope [expr {$delay_slope / $early_derate}]
    } else {
        set base [expr {($latency + $period - $setup_uncertainty - [dict get $budget output,$name]) / $late_derate}]
        set slope [expr {$delay_slope / $late_derate}]
    }
    set delays [lmap load $loads { expr {$base + $slope * ($load - $reference_load)} }]
    set slews  [lmap load $loads { expr {0.02 + $slew_slope * $load} }]
    lappend text "    pin(\"$name\") {" "      direction : output;" "      max_capacitance : 0.30000;" \
        "      timing() {" "        related_pin : \"clk\";" "        timing_type : rising_edge;" \
        [by_load cell_rise $delays] [by_load rise_transition $slews] \
        [by_load cell_fall $delays] [by_load fall_transition $slews] "      }" "    }"
    return $text
}

set open_bus ""
foreach port $ports {
    lassign $port name direction
    set bus ""
    regexp {^(.+)\[[0-9]+\]$} $name -> bus
    if {$bus ne $open_bus} {
        if {$open_bus ne ""} { puts $out "    \}" }
        if {$bus ne ""} { puts $out "    bus(\"$bus\") \{\n      bus_type : $bus;\n      direction : $direction;" }
        set open_bus $bus
    }
    puts $out [join [pin_text $name $direction] \n]
}
if {$open_bus ne ""} { puts $out "    \}" }
puts $out "  \}"
puts $out "}"
close $out
puts "budget view: $corner, period [format %.3f $period] ns, mean clock arrival [format %.3f $latency] ns, [llength $ports] ports"
