# Settings of the compact derivative (Specification, Compact derivative). The flow, the macros'
# orientations, the pin edges and the clock and repair settings are those of the 850 MHz block; only
# the values below differ. The derivation of each is in the floorplan note, Compact derivative.

# OUTLINE
# 2,300 sites by 690 rows, aspect 1.500, with the 850 MHz block's margin of 2.16 um: a die of
# 128.52 x 190.62 um (24,499 um2) in the slot of 128.52 x 191.0 um and at most 24,550 um2.
set core_width 124.2          ;# 2300 sites
set core_height 186.3         ;# 690 rows
set slot {width 128.52 height 191.0 area 24550.0}

# UTILIZATION
# In its slot the derivative holds bars: placed at most 72% and final at most 76% (design review
# C4). The project's floorplan check reads them.
set utilization_bars {placed 72.0 final 76.0}

# PINS
# West and east pins keep the 850 MHz block's order along each edge, scaled to the 186.3 um edges.
# The south edge is ordered anew: the AHB-Lite pins west, towards the fabric clock's corner, then
# the commit pins and the fault pins, under the commit logic and the fault queues, with the 16 scan
# pairs at the 850 MHz pitch of 7.5 um among them.
set pin_order_from_def build/layout/1_floorplan.def
set scan_pair_pitch 7.5
set pin_regions {
  dispatch_* left:*
  index_*    left:*
  rf_*       left:*
  req_*      right:*
  line_*     right:*
  xlat_*     right:*
  ahb_*      bottom:0-48
  commit_*   bottom:48-86
  fault_*    bottom:86-*
  scan_*     bottom:*
}

# POWER GRID
# The cells' current a square micron of rows rises by half (design review C1), and the worst drop of
# the 850 MHz block sits at the small memories at the centre, whose current reaches M7 along the M6
# straps over them. The M5 straps stand at half the 850 MHz pitch, the M6 straps at its pitch but
# 0.544 um wide, which nearly doubles their conductance, and the M7 straps at half its pitch, so that
# no memory is more than 2.7 um of M6 from an M7 strap; every other M7 strap stays under an M9 strap.
# The M7 straps are 0.64 um and the M8 and M9 mesh 2.0 um, the widest that the kit's rules allow.
# Dense M6 straps at 2.7 um, as in the 950 MHz grade, took 37% of the M6 tracks, and the east-west
# wires over the line banks, which have only M6 there, overflowed 215 gcell edges (floorplan note,
# Compact derivative).
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.544 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.64 pitch 5.4 offset 4.48}
set mesh_strap {width 2.0 pitch 10.8 offset 4.0}

# MACROS
# The address generators' wires leave the index buffers through the channel between them, which is
# 14 um here, against 10 um in the 850 MHz block: the 976 west pins stand on 186.3 um of edge instead
# of 216.3 um, and the channel was the tightest place of the first gate run.
set index_gap 14.0

# CLOCK TREE
# The trunk runs up the west channel to the channel between the index buffers, at mid-height.
set trunk_points {{6.6 9.0} {6.6 95.3}}
