# Array power grid
source [file join [file dirname [info script]] open.tcl]
open_stage tapcell

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The mesh on M8 and M9 spreads the supply from the chip's bumps, which land
# on the M9 straps, the array's supply pins. M7 straps run north to south
# over the tile columns and drop onto the tiles' M6 pins. Between the tiles,
# in the band and the west strip, M5 and M6 straps take it down to the rails
# on M1 and M2.
#
# M8 runs at 6.4 um, the closest pitch for its width and spacing. The SRAM
# and the west end of the band are about 40 um from the nearest VSS bumps,
# and with M8 at a 25 um pitch their current dropped 2.7% of VSS on its
# way east.
define_pdn_grid -name array -voltage_domains CORE -pins M9
add_pdn_stripe -grid array -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid array -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_stripe -grid array -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M7 M8}

# The stock via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cut pitch is set.
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sce_tile -halo {2 2 2 2}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# microcode SRAM
# Its M4 supply stripes cross the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
