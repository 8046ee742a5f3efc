# scan ports in the functional modes
# scan_en is held low, so scan_in reaches only scan inputs that every flop ignores, and scan_out carries functional
# data that nothing outside samples. The partitions' timing views keep their scan pins' checks whatever scan_en
# holds, and would otherwise time scan_in against clk_tap and clk_hi registers that only shift mode clocks together.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# scan inputs of the top's flops in the functional modes
# the library gives each scan flop's SI check the condition that SE is high, which the timer does not apply to
# checks; scan_en is held low here, so no flop samples SI, and skew between chain neighbours on different gated
# subtrees would otherwise read as over 2,000 hold misses
set_false_path -to [get_pins -quiet */SI]
