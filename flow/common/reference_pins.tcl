# ==============================================================================
# reference_pins.tcl
# Die outline and signal pins taken from a reference DEF
# ==============================================================================

# The die polygon in um, as a flat list of corners
proc reference_die {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units]} {
        error "reference pins: $def_file has no UNITS"
    }
    if {![regexp {DIEAREA((?: \( -?[0-9]+ -?[0-9]+ \))+) ;} $text -> points]} {
        error "reference pins: $def_file has no DIEAREA"
    }
    set corners {}
    foreach {x y} [regexp -all -inline -- {-?[0-9]+} $points] {
        lappend corners [expr {double($x) / $units}] [expr {double($y) / $units}]
    }
    if {[llength $corners] == 4} {
        lassign $corners x0 y0 x1 y1
        set corners [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
    }
    return $corners
}

# Each signal pin as {name layer centre_x centre_y width height} in um. A pin
# of several shapes or in another orientation than N stops the stage, since
# place_pin gives one shape.
proc reference_pins {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "reference pins: $def_file has no PINS section"
    }
    set pins {}
    foreach statement [split $section ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || ![regexp {^- (\S+) } $statement -> name]} continue
        if {[string match "*+ SPECIAL*" $statement]} continue
        set shapes [regexp -all -inline -- {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $statement]
        set places [regexp -all -inline -- {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $statement]
        if {[llength $shapes] != 6 || [llength $places] != 4} {
            error "reference pins: $name in $def_file is not one placed shape"
        }
        lassign $shapes - layer lx ly ux uy
        lassign $places - x y orient
        if {$orient ne "N"} { error "reference pins: $name in $def_file is placed $orient" }
        lappend pins [list [string map {\\ {}} $name] $layer \
            [expr {($x + ($lx + $ux) / 2.0) / $units}] [expr {($y + ($ly + $uy) / 2.0) / $units}] \
            [expr {double($ux - $lx) / $units}] [expr {double($uy - $ly) / $units}]]
    }
    if {![llength $pins]} { error "reference pins: $def_file has no signal pin" }
    return $pins
}

# Every port of the design at its reference place; a port that the reference
# lacks, or a reference pin that the design lacks, stops the stage.
proc place_reference_pins {def_file} {
    set block [ord::get_db_block]
    set placed 0
    set names {}
    foreach pin [reference_pins $def_file] {
        lassign $pin name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "reference pins: $name of $def_file is not a port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set names $name 1
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $names [$bterm getName]]} {
            error "reference pins: port [$bterm getName] has no pin in $def_file"
        }
    }
    return $placed
}
