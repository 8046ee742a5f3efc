# scan ports in the functional modes
# scan_en is held low, so scan_in reaches only scan inputs that every flop ignores, and scan_out carries functional
# data that nothing outside samples. The partitions' timing views keep their scan pins' checks whatever scan_en
# holds, and would otherwise time scan_in against clk_tap and clk_hi registers that only shift mode clocks together.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
