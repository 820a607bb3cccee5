# Groups of pins by place, for the clock tree's gate copies and leaf buffers
# and for the ECO's test-enable buffers

# Splits a list of instance pins into groups of at most size pins whose
# cells span at most spread database units (width plus height), halving a
# group across its longer side until both hold.
proc split_groups {iterms size spread} {
    set xs {}
    set ys {}
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend points [list $x $y $iterm]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $size && $width + $height <= $spread} {
        return [list $iterms]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
    set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
    return [concat [split_groups $low $size $spread] [split_groups $high $size $spread]]
}

# Centre of a group of pins, as a location in database units.
proc group_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
