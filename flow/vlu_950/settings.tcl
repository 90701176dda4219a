# Settings of the 950 MHz grade (Specification, Faster speed grade). The outline, pins, macros and
# flow are those of the 850 MHz grade; only the values below differ.

# PINS
# The grade replaces the 850 MHz block in the same slot, so its pins are those of the 850 MHz
# floorplan, copied shape for shape: the two abstracts then have the same pins.
set pins_from_def build/layout/1_floorplan.def

# POWER GRID
# Each memory is taken at 2.24 mW, as the grade's sign-off limits take it.
set macro_power 0.00224

# The 850 MHz grid has no margin at the grade's power (design review V2): its drop was worst at the
# small memories in the centre, each under one M6 strap a net, and scales with the clock to about
# 2.9% before the SLVT leakage and the memories' 2.24 mW. The M5 and M6 straps therefore stand at
# half the pitch, with two or three M6 straps of each net over every memory. The M7 straps are
# 0.64 um wide, the widest that the kit's rules allow on M7 (M7.W.2), and the M8 and M9 mesh 2.0 um,
# the widest that the kit allows on them, for more cuts at every crossing; the M7 straps keep their
# centres under the M9 straps. The M9 straps keep
# their pitch and offset, so that the chip's grid meets the abstract where it met the 850 MHz one.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.64 pitch 10.8 offset 4.48}
set mesh_strap {width 2.0 pitch 10.8 offset 4.0}

# UTILIZATION
# In the fixed outline the grade holds bars, not the 850 MHz target: placed at most 56% and final at
# most 60% (design review V4). The project's floorplan check reads them.
set utilization_bars {placed 56.0 final 60.0}
