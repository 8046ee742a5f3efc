# scan ports in the functional modes
# scan_en is held low, so scan_in reaches only scan inputs that every flop ignores, and scan_out carries functional
# data that nothing outside samples. The partitions' timing views keep their scan pins' checks whatever scan_en
# holds, and would otherwise time scan_in against clk_tap and clk_hi registers that only shift mode clocks together,
# so scan_in keeps only the one-period bound of a crossing.
# the bound counts from the port, so scan_in loses its input delay against the mean register arrival, which took
# 1.06 ns of the 1 ns before the first wire (run top-p6)
set_input_delay 0 -clock $core_clock [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
# a scan input is never sampled in these modes, so there is no hold requirement
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# scan inputs of the top's flops in the functional modes
# the library gives each scan flop's SI check the condition that SE is high, which the timer does not apply to
# checks; scan_en is held low here, so no flop samples SI, and skew between chain neighbours on different gated
# subtrees would otherwise read as over 2,000 hold misses
set scan_inputs {}
foreach pin [get_pins -quiet */SI] {
    set name [get_full_name $pin]
    if {![string match {u_clock_root.*} $name] && ![string match {u_reset_sync_hi.*} $name] && ![string match {u_reset_sync_lo.*} $name]} {
        lappend scan_inputs $pin
    }
}
if {[llength $scan_inputs]} {
    set_false_path -to $scan_inputs
}

# the glitch-free mux's flops share one chain, so their hops between clk_hi and clk_lo are crossings and keep the
# synchronizers' bound of one clk_hi period
set mux_scan_inputs [get_pins -quiet {u_clock_root.*/SI u_reset_sync_hi.*/SI u_reset_sync_lo.*/SI}]
if {[llength $mux_scan_inputs]} {
    set_max_delay -ignore_clock_latency 1000 -to $mux_scan_inputs
    # a scan input is never sampled in these modes, so there is no hold requirement
    set_false_path -hold -to $mux_scan_inputs
}
