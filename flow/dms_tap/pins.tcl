source [file join [file dirname [info script]] setup.tcl]

set m5_keepouts [strap_keepouts $::strap_m5]

# link side, south
place_pin_row [lsearch -all -inline -not [port_names link_*] link_rst_n] south M3 0.05 0.95
place_pin_row {link_rst_n clk_tap} south M5 0.46 0.54 $m5_keepouts

# line buffer, north on M3 under the SRAM capture registers
set read_words [port_names lb_rdata*]
set lb_outputs [lsearch -all -inline -not -glob [port_names lb_*] lb_rdata*]
place_pin_row [lrange $read_words 0 119] north M3 0.02 0.33
place_pin_row $lb_outputs north M3 0.35 0.65
place_pin_row [lrange $read_words 120 239] north M3 0.67 0.98

# configuration, status, core clock and pixels, north on M5 over the SRAMs
place_pin_row [concat [port_names cfg_*] [port_names stat_*]] north M5 0.03 0.45 $m5_keepouts
place_pin_row {rst_core_n clk_core scan_en} north M5 0.47 0.53 $m5_keepouts
place_pin_row [port_names px_*] north M5 0.55 0.97 $m5_keepouts

# seam columns, upper half of the side edges
place_pin_row [port_names seam_w_*] west M4 0.52 0.97
place_pin_row [port_names seam_e_*] east M4 0.52 0.97

# scan chains, lower east edge
place_pin_row [concat [port_names scan_in*] [port_names scan_out*]] east M4 0.10 0.45
