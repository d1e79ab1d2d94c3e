# OUTLINE
# The grade drops into release 1.x's place on the chip, so it keeps that die
# and, with it, the notch, the core, the RAM sites and the pins.
set ::fixed_die {168.750 162.540}
