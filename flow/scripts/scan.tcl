# Netlist with scan flops
source [file join [file dirname [info script]] open.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "sce_array"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef build/sce_tile/sce_tile.lef
}
read_verilog $build/synth.v
link_design $level

# scan flops
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with the same nets. SDFH too has only QN, so the chains will
# invert from flop to flop. The test enable joins scan_en now and the scan
# inputs are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
utl::info FLW 2 "$replaced flops replaced by scan flops"

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}
utl::info FLW 3 "$gates clock gates take scan_en"

save_stage scan
