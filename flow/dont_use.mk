# cells kept out of synthesis
# Yosys maps every flop to DFFHQx4, which has no scan twin, so it is barred.
# The platform sets this list itself, so it goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
