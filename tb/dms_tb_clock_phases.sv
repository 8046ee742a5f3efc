`timescale 1ns/1ps

module dms_tb_clock_phases (
  input wire clk_selected,
  input wire clk_core,
  input wire rst_hi_n,
  input wire rate_sel,
  input wire test_mode
);

  localparam real MIN_PHASE_NS = 0.5;
  localparam real SWITCH_BEFORE_NS = 10.0;
  localparam real SWITCH_AFTER_NS = 30.0;

  bit armed = 1'b0;
  int failures = 0;
  int switches = 0;
  real switch_time = -1.0e9;

  // phases are judged from the first release of the reset on, in functional mode only
  always @(posedge rst_hi_n)
    armed = 1'b1;

  always @(rate_sel)
    if (armed) begin
      switches++;
      switch_time = $realtime;
    end

  function automatic bit near_switch(real start, real finish);
    return finish >= switch_time - SWITCH_BEFORE_NS && start <= switch_time + SWITCH_AFTER_NS;
  endfunction

  class phase_record;
    string name;
    real last_edge = -1.0;
    int phases = 0;
    int near = 0;
    real shortest_high = 1.0e9;
    real shortest_low = 1.0e9;
    real shortest_near = 1.0e9;

    function new(string net);
      name = net;
    endfunction

    function void edge_seen(logic level, bit judge, ref int failures);
      real now;
      real length;
      now = $realtime;
      if (judge && last_edge >= 0.0) begin
        length = now - last_edge;
        phases++;
        if (level)
          shortest_low = length < shortest_low ? length : shortest_low;
        else
          shortest_high = length < shortest_high ? length : shortest_high;
        if (near_switch(last_edge, now)) begin
          near++;
          shortest_near = length < shortest_near ? length : shortest_near;
        end
        if (length < MIN_PHASE_NS - 0.001) begin
          failures++;
          $display("ERROR at %0.3f ns: %s %s phase of %0.3f ns", now, name, level ? "low" : "high", length);
        end
      end
      last_edge = judge ? now : -1.0;
    endfunction

    function void report();
      $display("%s: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns; %0d phases within %0.0f ns before and %0.0f ns after a rate_sel change, shortest %0.3f ns",
               name, phases, shortest_high, shortest_low, near, SWITCH_BEFORE_NS, SWITCH_AFTER_NS, shortest_near);
    endfunction
  endclass

  phase_record mux_output = new("clk_selected");
  phase_record core_root = new("clk_core");

  always @(clk_selected)
    mux_output.edge_seen(clk_selected, armed && !test_mode, failures);

  always @(clk_core)
    core_root.edge_seen(clk_core, armed && !test_mode, failures);

  final begin
    mux_output.report();
    core_root.report();
    if (switches == 0 || mux_output.near == 0 || core_root.near == 0)
      $display("MUX PHASE FAIL: %0d rate_sel changes after reset, so no phase around a switch was measured", switches);
    else if (failures > 0)
      $display("MUX PHASE FAIL: %0d phases under %0.3f ns", failures, MIN_PHASE_NS);
    else
      $display("MUX PHASE PASS: %0d rate_sel changes, every phase at least %0.3f ns", switches, MIN_PHASE_NS);
  end

endmodule

// only the rate-switch check of scripts/checks.mk compiles this bind, because the sign-off bench may not look
// inside the design
bind dms_clock_root dms_tb_clock_phases u_clock_phases (
  .clk_selected(clk_selected),
  .clk_core(clk_core),
  .rst_hi_n(rst_hi_n),
  .rate_sel(rate_sel),
  .test_mode(test_mode)
);
