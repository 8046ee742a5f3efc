source [file join [file dirname [info script]] setup.tcl]

stitch_scan_chains [port_names scan_in*] [port_names scan_out*] $::scan_max_length

# port buffers go in once the chains hold the scan ports; the stage sets its dont_use list only after this hook
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
