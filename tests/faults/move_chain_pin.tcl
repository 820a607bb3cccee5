# deliberate test bug: moves instr_out[5] one track-pair east of its south partner
read_db build/sce_tile/stitch.odb
set block [ord::get_db_block]
set bterm [$block findBTerm "instr_out\[5\]"]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
    }
    odb::dbBPin_destroy $bpin
}

set shift [expr {2 * [$layer getPitch]}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x_min + $shift}] $y_min [expr {$x_max + $shift}] $y_max
$bpin setPlacementStatus PLACED
write_db build/sce_tile/stitch.odb
