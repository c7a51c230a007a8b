source flow/pud_part.cfg.tcl

# the late change is patched into the frozen partition's routed database, outline and pins unchanged
set frozen_dir build/pud_part
set eco_patch eco_patch.tcl

# a new cell starts at the mean of the pins that it shares nets with, leaving out nets wider than this
set eco_centroid_fanout 24

# frozen cells this close to a new one (um) have their nets routed again
set eco_neighbour_margin 1.0
