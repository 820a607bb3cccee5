# Bump feed points of the array's supplies, for the sign-off configuration
# The chip's bumps stand on a 50 um grid for each rail, VSS offset by 25 um
# in x and y from VDD, each a 16 um pad over one M9 strap of its rail. Each
# pad feeds the strap at five points across its height. The lines written
# to build/sce_array/bumps.toml go under [power] in signoff/sce_array.toml.
read_db build/sce_array/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc strap_centres {net_name} {
    global block
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend centres [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set vdd_straps [strap_centres VDD]
set vss_straps [strap_centres VSS]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 2} {
    utl::error FLW 80 "no M9 straps: [llength $vdd_straps] VDD and [llength $vss_straps] VSS"
}

# VDD bumps sit on every other VDD strap from the second, and VSS bumps 25 um
# east of them, on the nearest VSS strap inside their pad.
proc feed_points {net_name bump_x_list y_first straps} {
    global die_height
    set points {}
    foreach bump_x $bump_x_list {
        set strap ""
        foreach centre $straps {
            if {abs($centre - $bump_x) <= 8.0 - 0.8} {
                set strap $centre
            }
        }
        if {$strap eq ""} {
            utl::error FLW 81 [format "no %s strap under the pad at x %.2f" $net_name $bump_x]
        }
        for {set bump_y $y_first} {$bump_y + 8.0 < $die_height} {set bump_y [expr {$bump_y + 50.0}]} {
            set pad {}
            for {set step -2} {$step <= 2} {incr step} {
                lappend pad [format {["M9", %.2f, %.2f]} $strap [expr {$bump_y + 4.0 * $step}]]
            }
            lappend points "    [join $pad ", "],"
        }
    }
    return $points
}

set vdd_x {}
for {set x [lindex $vdd_straps 1]} {$x + 8.0 < $die_width} {set x [expr {$x + 50.0}]} {
    lappend vdd_x $x
}
set vss_x {}
foreach x $vdd_x {
    if {$x + 25.0 + 8.0 < $die_width} {
        lappend vss_x [expr {$x + 25.0}]
    }
}
set vdd_points [feed_points VDD $vdd_x 25.0 $vdd_straps]
set vss_points [feed_points VSS $vss_x 50.0 $vss_straps]
set stream [open build/sce_array/bumps.toml w]
puts $stream "# bump feed points, [llength $vdd_points] VDD pads and [llength $vss_points] VSS pads,"
puts $stream "# written by flow/scripts/array_bumps.tcl from the array's grid"
puts $stream "sources.VDD = \["
puts $stream [join $vdd_points "\n"]
puts $stream "\]"
puts $stream "sources.VSS = \["
puts $stream [join $vss_points "\n"]
puts $stream "\]"
close $stream
