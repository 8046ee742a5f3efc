source [file join [file dirname [info script]] setup.tcl]

# the tree is routed on M4 to M6, so its wires are estimated as M5 and not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
