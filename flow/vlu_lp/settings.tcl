# Settings of the low-power stepping (Specification, Low-power stepping). The outline, macros, grid
# and flow are those of the 850 MHz block; only the values below differ.

# PINS
# The stepping is a drop-in for the 850 MHz block, so its pins are those of the 850 MHz floorplan,
# copied shape for shape.
set pins_from_def build/layout/1_floorplan.def

# CLOCK TREE
# Every memory clock pin stands behind a gate of its own, inside its memory wrapper.
set memory_clock_gates 1
