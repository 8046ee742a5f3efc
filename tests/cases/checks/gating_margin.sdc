# gating margins wider than half a clk_hi period
set_clock_gating_check -setup 600 -hold 600 [get_cells {u_clock_root.u_gate_hi.u_and u_clock_root.u_gate_lo.u_and}]
