# Verilog netlist of a stitched or placed stage for the scan shift simulation
set level $::env(LEVEL)
set stage $::env(STAGE)
read_db build/$level/$stage.odb

# Taps and end caps have no signal pins and no simulation model.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

file mkdir build/$level/scan
write_verilog -remove_cells $physical_only build/$level/scan/$stage.v
