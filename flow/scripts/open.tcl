# Kit views, constraints and parasitic estimates for every stage
set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7

# The stages time at the slow corner. Views of other corners are written in
# sessions of their own, which name the corner.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${corner}_nldm_*]] {
        read_liberty $lib
    }
}

# macros of the top
if {$level eq "sce_array"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty build/sce_tile/sce_tile_$corner.lib
}

# Reads a stage's database and the functional constraints. A constraint that
# matches nothing stops the stage.
proc open_stage {stage} {
    global build level
    read_db $build/$stage.odb
    read_constraints
}

proc read_constraints {} {
    global level platform

    # The flow keeps to the cells that synthesis was allowed, and may size
    # scan flops and clock gates.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

    utl::teeStringBegin
    read_sdc constraints/$level.func.sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[string match "*not found*" $line]} {
            utl::error FLW 1 "constraints/$level.func.sdc: $line"
        }
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Tracks of a routing layer between two coordinates in microns, at least
# 60 nm clear of the supply wires on that layer. They are x positions on a
# vertical layer and y positions on a horizontal one.
proc free_tracks {layer_name from to} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set supplies {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    if {$vertical} {
                        lappend supplies [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
                    } else {
                        lappend supplies [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
                    }
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach position $positions {
        set track [ord::dbu_to_microns $position]
        if {$track < $from || $track > $to} {
            continue
        }
        set free 1
        foreach {low high} $supplies {
            if {$track > $low - 0.06 && $track < $high + 0.06} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $track
        }
    }
    return $tracks
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}
