# ==============================================================================
# captures.tcl
# SRAM output capture registers placed beside the macro pins
# ==============================================================================

# Each SRAM output has one load, its capture register. The registers of a
# macro go into the first rows clear of its pin halo, in the order of the pins:
# each takes the free site nearest to its pin in one of the first rows, and is
# then FIRM, so that the timed placement keeps them there and places the rest
# around them.
proc place_capture_registers {halo rows_used report} {
    set block [ord::get_db_block]
    set halo_dbu [ord::microns_to_dbu $halo]
    set placed 0
    set total 0
    set worst 0
    set out [open $report w]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box   [$macro getBBox]
        set north [expr {[$macro getOrient] eq "MX"}]

        # Rows clear of the halo on the pin side, nearest first
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
            if {$north && [$row_box yMin] >= [$box yMax] + $halo_dbu} {
                lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
            }
            if {!$north && [$row_box yMax] <= [$box yMin] - $halo_dbu} {
                lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
            }
        }
        set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$rows_used - 1}]] { lindex $entry 1 }]
        if {[llength $rows] < $rows_used} {
            error "captures: [$macro getName] has [llength $rows] rows on its pin side, under $rows_used"
        }

        # Loads in the order of their pins
        set loads {}
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set others [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
            if {[llength $others] != 1} {
                error "captures: [$macro getName]/[[$iterm getMTerm] getName] drives [llength $others] pins"
            }
            set pin_box [$iterm getBBox]
            lappend loads [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[lindex $others 0] getInst]]
        }

        # The free end of each row, which starts at the row's own edge
        set ends [lmap row $rows { [$row getBBox] xMin }]
        foreach load [lsort -integer -index 0 $loads] {
            lassign $load pin_x inst
            set width [[$inst getMaster] getWidth]
            set best ""
            set index -1
            foreach row $rows end $ends {
                incr index
                set site [[$row getSite] getWidth]
                set origin [[$row getBBox] xMin]
                set x [expr {max($end, $origin + (($pin_x - $width / 2 - $origin) / $site) * $site)}]
                if {$x + $width > [[$row getBBox] xMax]} continue
                set cost [expr {abs($x + $width / 2 - $pin_x) + $index * [[$row getSite] getHeight]}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x] }
            }
            if {$best eq ""} { error "captures: no free site for [$inst getName]" }
            lassign $best cost index x
            set row [lindex $rows $index]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lset ends $index [expr {$x + $width}]
            set pin_y [expr {$north ? [$box yMax] : [$box yMin]}]
            set distance [ord::dbu_to_microns [expr {abs($x + $width / 2 - $pin_x) + abs([[$row getBBox] yMin] - $pin_y)}]]
            set total [expr {$total + $distance}]
            set worst [expr {max($worst, $distance)}]
            incr placed
        }
    }
    puts $out [format "%-32s %8d" "capture registers placed" $placed]
    puts $out [format "%-32s %8.1f um" "mean distance to the pin" [expr {$placed ? $total / $placed : 0.0}]]
    puts $out [format "%-32s %8.1f um" "longest distance" $worst]
    close $out
    return $placed
}
