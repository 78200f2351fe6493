# ==============================================================================
# pre_cts.tcl: clock wire estimate for the tree builder
# ==============================================================================

# The platform estimates clock wires at the signal average (51 ohm/um), while
# the tree is routed on M4 to M6. M5 is the closer estimate (19 ohm/um) and
# keeps the builder from stacking buffers against a wire that is not there.
set_wire_rc -clock -layer M5

# Port clock branches
source [file join [file dirname [info script]] clock_roots.tcl]
