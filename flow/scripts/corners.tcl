# Kit views at the slow and fast corners, for the stages after placement
set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/asap7

# Repair after the tree works on setup at SS and hold at FF in one session.
# The lists are the flow's WC and BC Liberty files of each Vt, which are the
# ones sign-off reads. A session of one corner names it in CORNERS.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS FF"}]
define_corners {*}$corners
source $platform/liberty_suppressions.tcl

# The kit's FF library of RVT SIMPLE cells lacks a few arcs of the other
# corners' (XOR, XNOR and HA cells), which each read reports at length.
suppress_message STA 1111
foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
        foreach {part version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$version
        }
    }
}

# Reads a stage's database and the functional constraints. Once the tree is
# built (clock_tree_built), clocks are propagated and port budgets count from
# the registers' mean clock arrival. A constraint that matches nothing stops
# the stage.
proc open_stage {stage} {
    global build platform
    read_db $build/$stage.odb
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
    read_constraints
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc read_constraints {} {
    global level
    utl::teeStringBegin
    read_sdc constraints/$level.func.sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[string match "*not found*" $line]} {
            utl::error FLW 30 "constraints/$level.func.sdc: $line"
        }
    }
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}
