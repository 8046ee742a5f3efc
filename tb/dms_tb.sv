`timescale 1ns/1ps

module dms_tb;

  localparam int TAPS = 4;
  localparam int LINE_SRAMS = 4;
  localparam int WORDS = 160;
  localparam int BEATS = 159;
  localparam int SET_LINES = 12;
  localparam int SET_SIZE = TAPS * SET_LINES * BEATS;
  localparam int SCENE_LINES = 16;
  localparam int RAMP_LINES = 8;
  localparam int STILL_LINES = 5;
  localparam int MAX_ENTRIES = 32;
  localparam int MAX_LINES = 64;
  localparam int CHOICES = 4;

  // expected sets and configurations, in the order that model/gen_cases.py writes them
  localparam int SETS = 30;
  localparam int SET_BASE = 0;
  localparam int SET_RAMP = 1;
  localparam int SET_SILENT = 2;
  localparam int SET_STAGED_A = 3;
  localparam int SET_STAGED_B = 4;
  localparam int SET_DEFAULTS = 5;
  localparam int SET_SEAM = 6;
  localparam int SEAM_FRAMES = 5;
  localparam int SET_UPDATE = 11;
  localparam int SET_SEAM_LOST = 12;
  localparam int SET_SEAM_REJOIN = 14;
  localparam int SET_SEAM_AFTER = 18;
  localparam int REJOIN_PATHS = 4;
  localparam int SET_STILL = 22;
  localparam int SET_PATCH = 23;
  localparam int SET_EDGE_FIRST = 24;
  localparam int SET_EDGE_CLEAN = 25;
  localparam int SET_REJOIN_A = 26;
  localparam int SET_REJOIN_B = 27;
  localparam int SET_REJOIN_C = 28;
  localparam int SET_REJOIN_E = 29;
  localparam int ADJUST_ROWS = SEAM_FRAMES + 2 + 2 * REJOIN_PATHS;
  localparam int CONFIG_COUNT = 7;
  localparam int CONFIG_BASE = 0;
  localparam int CONFIG_STAGED_A = 1;
  localparam int CONFIG_STAGED_B = 2;
  localparam int CONFIG_STAGED_C = 3;
  localparam int CONFIG_SEAM = 4;
  localparam int CONFIG_DEFAULTS = 5;
  localparam int CONFIG_UPDATE = 6;
  localparam int IMAGE_SCENE = 0;
  localparam int IMAGE_RAMP = 1;
  localparam int IMAGE_STILL = 2;
  localparam int IMAGE_PATCH = 3;
  localparam int IMAGE_EDGE = 4;
  localparam int IMAGE_REJOIN = 5;
  localparam int EDGE_LINES = 6;
  localparam int REJOIN_LINES = 9;
  localparam int REJOIN_FRAMES = 5;
  localparam int MAX_SPLIT = 6;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_FRAME_LINES = 12'h010;
  localparam logic [11:0] REG_BRIGHT_LEVEL = 12'h014;
  localparam logic [11:0] REG_UNMAPPED = 12'h03C;
  localparam logic [11:0] TAP_PHASE = 12'h00;
  localparam logic [11:0] TAP_GAIN_R_GR = 12'h04;
  localparam logic [11:0] TAP_HWM = 12'h14;
  localparam logic [11:0] TAP_ERR = 12'h18;
  localparam logic [11:0] TAP_ADJ_GAIN = 12'h1C;
  localparam logic [11:0] TAP_ADJ_OFFSET = 12'h20;
  localparam logic [31:0] ID_VALUE = 32'h444D_5301;
  localparam logic [31:0] CTRL_UPDATE = 32'h1;
  localparam logic [31:0] CTRL_SEAM_ENABLE = 32'h2;
  localparam logic [31:0] ERR_OVERFLOW = 32'h01;
  localparam logic [31:0] ERR_SHORT = 32'h02;
  localparam logic [31:0] ERR_LONG = 32'h04;
  localparam logic [31:0] ERR_SYNC = 32'h08;
  localparam logic [31:0] ERR_SEAM = 32'h10;
  localparam logic [31:0] ERR_RESET = 32'h20;
  localparam logic [31:0] ERR_ALL = 32'h3F;

  // figures of the specification
  localparam real RST_N_MIN_NS = 40.0;
  localparam real RST_TAP_MIN_NS = 20.0;
  localparam int TREADY_LOW_CYCLES = 24;
  localparam int TREADY_WINDOW_CYCLES = 680;
  localparam int LINK_RELEASE_EDGES = 4;
  localparam int CORE_RESET_EDGES = 3;
  localparam int LINE_GAP = 12;
  localparam real SCAN_HALF_NS = 5.0;

  // in test mode the reset chain counts clk_scan periods, so it is held far longer
  localparam real TEST_RESET_NS = 400.0;

  // the full frame height sets bits 11 and 12 of the line number, which no shorter frame reaches
  localparam int FULL_FRAME_LINES = 4916;
  localparam real FULL_FRAME_WATCHDOG_NS = 3600000.0;

  // update race sweep, tuned so that two writes land before the frame start and two after it
  localparam int RACE_LINES = 5;
  localparam int RACE_STEPS = 4;
  localparam real RACE_FIRST_NS = 2.0;
  localparam real RACE_STEP_NS = 1.0;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_NO_SOL = 3;
  localparam int FAULT_SILENT = 4;
  localparam int FAULT_EARLY_EOF = 5;

  localparam int IDLE = 0;
  localparam int CHECK = 1;
  localparam int SKIP = 2;
  // a faulty frame keeps whole lines of 159 beats and its marks, though it may lose lines
  localparam int SHAPE = 3;

  string set_names [SETS] = '{"base", "ramp", "silent", "staged_a", "staged_b", "defaults",
                              "seam0", "seam1", "seam2", "seam3", "seam4", "update", "seam5", "seam6",
                              "seam7_all", "seam7_west", "seam7_east", "seam7_none",
                              "seam8_all", "seam8_west", "seam8_east", "seam8_none", "still", "patch",
                              "edge_first", "edge_clean", "rejoin_a", "rejoin_b", "rejoin_c", "rejoin_e"};

  // clocks
  logic clk_hi = 1'b0;
  logic clk_lo = 1'b0;
  logic clk_scan = 1'b0;
  logic clk_tap [TAPS] = '{default: 0};
  real tap_half_ns = 1.6;
  logic test_mode = 1'b0;

  // in test mode every root takes clk_scan, and the other clocks stop to keep the run short
  always begin
    wait (!test_mode);
    #0.5 clk_hi = ~clk_hi;
  end

  initial begin
    #0.17;
    forever begin
      wait (!test_mode);
      #0.625 clk_lo = ~clk_lo;
    end
  end

  // taps 2 and 3 run in antiphase to taps 0 and 1, so that every tap edge is another tap's edge as well
  // and the simulator visits half as many edge times
  // a shift stretches one phase of a clock pair once, so that its edges move against the other pair
  real tap_shift_ns [TAPS / 2] = '{default: 0.0};

  for (genvar k = 0; k < TAPS / 2; k++) begin : tap_clock
    initial begin
      clk_tap[k] = 1'b0;
      clk_tap[k + 2] = 1'b1;
      #(0.3 + 0.7 * k);
      forever begin
        wait (!test_mode);
        if (tap_shift_ns[k] != 0.0) begin
          #(tap_shift_ns[k]);
          tap_shift_ns[k] = 0.0;
        end
        #(tap_half_ns);
        clk_tap[k] = ~clk_tap[k];
        clk_tap[k + 2] = ~clk_tap[k + 2];
      end
    end
  end

  always begin
    wait (test_mode);
    #(SCAN_HALF_NS) clk_scan = ~clk_scan;
  end

  // design ports
  logic rst_n = 1'b0;
  logic rate_sel = 1'b0;
  logic scan_en = 1'b0;
  logic [42:0] scan_in = '0;
  logic [42:0] scan_out;
  logic rst_tap_n [TAPS] = '{default: 0};
  logic [95:0] tap_data [TAPS] = '{default: '0};
  logic tap_valid [TAPS] = '{default: 0};
  logic tap_sof [TAPS] = '{default: 0};
  logic tap_sol [TAPS] = '{default: 0};
  logic tap_eof [TAPS] = '{default: 0};

  logic [287:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic [1:0] m_axis_tid;

  logic clk_cfg_out;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  dms_top dut (
    .clk_hi(clk_hi),
    .clk_lo(clk_lo),
    .clk_scan(clk_scan),
    .rst_n(rst_n),
    .rate_sel(rate_sel),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_tap0(clk_tap[0]),
    .clk_tap1(clk_tap[1]),
    .clk_tap2(clk_tap[2]),
    .clk_tap3(clk_tap[3]),
    .rst_tap0_n(rst_tap_n[0]),
    .rst_tap1_n(rst_tap_n[1]),
    .rst_tap2_n(rst_tap_n[2]),
    .rst_tap3_n(rst_tap_n[3]),
    .tap0_data(tap_data[0]),
    .tap0_valid(tap_valid[0]),
    .tap0_sof(tap_sof[0]),
    .tap0_sol(tap_sol[0]),
    .tap0_eof(tap_eof[0]),
    .tap1_data(tap_data[1]),
    .tap1_valid(tap_valid[1]),
    .tap1_sof(tap_sof[1]),
    .tap1_sol(tap_sol[1]),
    .tap1_eof(tap_eof[1]),
    .tap2_data(tap_data[2]),
    .tap2_valid(tap_valid[2]),
    .tap2_sof(tap_sof[2]),
    .tap2_sol(tap_sol[2]),
    .tap2_eof(tap_eof[2]),
    .tap3_data(tap_data[3]),
    .tap3_valid(tap_valid[3]),
    .tap3_sof(tap_sof[3]),
    .tap3_sol(tap_sol[3]),
    .tap3_eof(tap_eof[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tid(m_axis_tid),
    .clk_cfg_out(clk_cfg_out),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test data
  logic [95:0] scene_words [TAPS * SCENE_LINES * WORDS];
  logic [95:0] ramp_words [TAPS * RAMP_LINES * WORDS];
  logic [95:0] still_words [TAPS * STILL_LINES * WORDS];
  logic [95:0] patch_words [TAPS * STILL_LINES * WORDS];
  logic [95:0] edge_words [TAPS * 2 * EDGE_LINES * WORDS];
  logic [95:0] rejoin_words [TAPS * REJOIN_LINES * WORDS];
  logic [31:0] rejoin_adjust [REJOIN_FRAMES * TAPS * 2];
  logic [31:0] expected [SETS * SET_SIZE];
  logic [31:0] configs [CONFIG_COUNT * TAPS * 5];
  logic [31:0] seam_adjust [4 + ADJUST_ROWS * TAPS * 2];

  initial begin
    for (int k = 0; k < TAPS; k++) begin
      $readmemh($sformatf("tests/cases/scene_tap%0d.hex", k), scene_words, k * SCENE_LINES * WORDS);
      $readmemh($sformatf("tests/cases/ramp_tap%0d.hex", k), ramp_words, k * RAMP_LINES * WORDS);
      $readmemh($sformatf("tests/cases/still_tap%0d.hex", k), still_words, k * STILL_LINES * WORDS);
      $readmemh($sformatf("tests/cases/patch_tap%0d.hex", k), patch_words, k * STILL_LINES * WORDS);
      $readmemh($sformatf("tests/cases/edge_tap%0d.hex", k), edge_words, k * 2 * EDGE_LINES * WORDS);
      $readmemh($sformatf("tests/cases/rejoin_tap%0d.hex", k), rejoin_words, k * REJOIN_LINES * WORDS);
    end
    for (int s = 0; s < SETS; s++)
      $readmemh($sformatf("tests/cases/expect_%s.hex", set_names[s]), expected, s * SET_SIZE);
    $readmemh("tests/cases/configs.hex", configs);
    $readmemh("tests/cases/seam_adjust.hex", seam_adjust);
    $readmemh("tests/cases/rejoin_adjust.hex", rejoin_adjust);
  end

  // failures
  int error_count = 0;
  int printed_errors = 0;

  function automatic void fail(string message);
    error_count++;
    printed_errors++;
    if (printed_errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // clk_cfg_out phases, each one clk_core period
  real cfg_edge_time = -1.0;
  real cfg_phase_ns = 0.0;
  real min_cfg_phase_ns = 1.0e9;
  bit started = 1'b0;

  always @(clk_cfg_out) begin
    if (started && cfg_edge_time >= 0.0) begin
      cfg_phase_ns = $realtime - cfg_edge_time;
      if (cfg_phase_ns < min_cfg_phase_ns)
        min_cfg_phase_ns = cfg_phase_ns;
      if (cfg_phase_ns < 0.999)
        fail($sformatf("clk_cfg_out phase of %0.3f ns, so a clk_core period was cut", cfg_phase_ns));
    end
    cfg_edge_time = $realtime;
  end

  // link senders
  int frame_request [TAPS] = '{default: 0};
  int frame_sent [TAPS] = '{default: 0};
  int send_image [TAPS] = '{default: 0};
  int send_lines [TAPS] = '{default: 0};
  int send_set [TAPS] = '{default: 0};
  int send_choices [TAPS][CHOICES] = '{default: '{default: 0}};
  int send_choice_count [TAPS] = '{default: 1};
  int send_mode [TAPS] = '{default: 0};
  int fault_kind [TAPS] = '{default: 0};
  int fault_line [TAPS] = '{default: 0};
  bit pause_after_first [TAPS] = '{default: 0};
  int line_gap [TAPS] = '{default: 0};
  real start_delay_ns [TAPS] = '{default: 0.0};

  // one send can carry several frames of split_lines lines each, frame_gap idle cycles apart
  int split_lines [TAPS] = '{default: 0};
  int split_image [TAPS][MAX_SPLIT] = '{default: '{default: 0}};
  int split_image_line [TAPS][MAX_SPLIT] = '{default: '{default: 0}};
  int split_set [TAPS][MAX_SPLIT] = '{default: '{default: 0}};
  int split_mode [TAPS][MAX_SPLIT] = '{default: '{default: 0}};
  // words lost from the end of a frame's last line, its eof with them
  int split_cut [TAPS][MAX_SPLIT] = '{default: '{default: 0}};
  int frame_gap [TAPS] = '{default: 0};
  int sent_line [TAPS] = '{default: 0};
  int sent_word [TAPS] = '{default: 0};
  bit link_stopped [TAPS] = '{default: 0};
  logic [3:0] link_history [TAPS] = '{default: 0};
  real sol_time [TAPS][MAX_LINES] = '{default: '{default: 0.0}};

  function automatic logic [95:0] link_word(int image, int tap, int line, int word);
    if (image == IMAGE_RAMP)
      return ramp_words[(tap * RAMP_LINES + line) * WORDS + word];
    if (image == IMAGE_STILL)
      return still_words[(tap * STILL_LINES + line % STILL_LINES) * WORDS + word];
    if (image == IMAGE_PATCH)
      return patch_words[(tap * STILL_LINES + line) * WORDS + word];
    if (image == IMAGE_EDGE)
      return edge_words[(tap * 2 * EDGE_LINES + line) * WORDS + word];
    if (image == IMAGE_REJOIN)
      return rejoin_words[(tap * REJOIN_LINES + line) * WORDS + word];
    return scene_words[(tap * SCENE_LINES + line) * WORDS + word];
  endfunction

  // tap roots, on clk_scan in test mode
  logic link_clock [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : link_root
    assign link_clock[k] = test_mode ? clk_scan : clk_tap[k];
  end

  // a link sends nothing before the fourth clk_tap edge after its resets end
  int release_edges [TAPS] = '{default: 0};

  for (genvar k = 0; k < TAPS; k++) begin : link_release
    always @(posedge link_clock[k])
      if (!rst_n || !rst_tap_n[k])
        release_edges[k] <= 0;
      else if (release_edges[k] < LINK_RELEASE_EDGES)
        release_edges[k] <= release_edges[k] + 1;
  end

  for (genvar k = 0; k < TAPS; k++) begin : link
    // words change on the falling edge, which costs no extra time step
    task automatic drive(input logic valid, input logic [95:0] data, input logic sof, input logic sol, input logic eof);
      @(negedge link_clock[k]);
      tap_valid[k] = valid;
      tap_sof[k] = valid & sof;
      tap_sol[k] = valid & sol;
      tap_eof[k] = valid & eof;
      if (valid)
        tap_data[k] = data;
      link_history[k] = {link_history[k][2:0], valid};
    endtask

    task automatic idle();
      drive(1'b0, '0, 1'b0, 1'b0, 1'b0);
    endtask

    initial begin
      forever begin
        wait (frame_request[k] != frame_sent[k]);
        if (start_delay_ns[k] > 0.0)
          #(start_delay_ns[k]);
        for (int line = 0; line < send_lines[k]; line++) begin
          int words;
          int frame_lines;
          int part;
          int frame_line;
          bit frame_end;
          words = WORDS;
          if (fault_kind[k] == FAULT_SHORT && line == fault_line[k])
            words = WORDS - 10;
          if (fault_kind[k] == FAULT_LONG && line == fault_line[k])
            words = WORDS + 10;
          frame_lines = split_lines[k] > 0 ? split_lines[k] : send_lines[k];
          part = line / frame_lines;
          frame_line = line % frame_lines;
          frame_end = frame_line == frame_lines - 1;
          sent_line[k] = line;
          sent_word[k] = -1;
          for (int w = 0; w < words; w++) begin
            logic first_line_word;
            // in test mode the link and the core share clk_scan, so one word in four cycles is the core's rate
            while (link_history[k] == 4'b1111 || (test_mode && link_history[k][2:0] != 3'b000))
              idle();

            // the link pattern would put an idle cycle between eof and the next sof, so one idle moves ahead of the
            // last three words of the frame
            if (split_lines[k] > 0 && frame_gap[k] == 0 && frame_end && line < send_lines[k] - 1 && w == words - 3)
              idle();
            if (fault_kind[k] == FAULT_SILENT && line == fault_line[k] && w == WORDS / 2) begin
              link_stopped[k] = 1'b1;
              idle();
              wait (!link_stopped[k]);
            end
            first_line_word = (w == 0) && !(fault_kind[k] == FAULT_NO_SOL && line == fault_line[k]);
            if (w == 0) begin
              if (line < MAX_LINES)
                sol_time[k][line] = $realtime;
              if (split_lines[k] > 0 && frame_line == 0)
                push_entry(k, frame_lines - 4, split_mode[k][part], split_set[k][part]);
              else if (line == 0)
                push_entry(k, send_lines[k] - 4 - (fault_kind[k] == FAULT_NO_SOL ? 1 : 0), send_mode[k]);
            end
            if (!rst_n || !rst_tap_n[k] || release_edges[k] < LINK_RELEASE_EDGES - 1)
              idle();
            else if (split_lines[k] > 0 && frame_end && w >= words - split_cut[k][part]) begin
              // a lost word keeps its slot in the link pattern, so the tap stays in step with its neighbours
              idle();
              link_history[k][0] = 1'b1;
            end else if (split_lines[k] > 0)
              drive(1'b1, link_word(split_image[k][part], k, split_image_line[k][part] + frame_line, w % WORDS),
                    frame_line == 0 && w == 0, first_line_word,
                    w == words - 1 && (frame_end || (fault_kind[k] == FAULT_EARLY_EOF && line == fault_line[k])));
            else
              drive(1'b1, link_word(send_image[k], k, line, w % WORDS), line == 0 && w == 0, first_line_word,
                    line == send_lines[k] - 1 && w == words - 1);
            sent_word[k] = w;
            if (w == 0 && pause_after_first[k]) begin
              idle();
              idle();
            end
          end
          if (split_lines[k] > 0 && frame_end && line < send_lines[k] - 1)
            repeat (frame_gap[k])
              idle();
          else
            repeat (line_gap[k])
              idle();
        end
        if (line_gap[k] == 0)
          idle();
        sent_line[k] = send_lines[k];
        frame_sent[k]++;
      end
    end
  end

  // line buffers idle through each core reset of a tap (specification, section Resets)
  // the reset acts at the third clk_core edge after rst_n or rst_tapK_n falls, so the SRAM models, which count
  // their own clock edges, must see neither a read nor a write from the fourth edge until the reset input rises
  int quiet_sram [TAPS][LINE_SRAMS];
  int unsigned quiet_start [TAPS][LINE_SRAMS];
  bit quiet_open [TAPS] = '{default: 0};
  int quiet_resets = 0;

  function automatic bit names_tap(string name, int tap);
    string part;
    part = $sformatf("u_sram_%0d_", tap);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void find_srams(int tap);
    int found;
    found = 0;
    for (int i = 0; i < fakeram_256x64_pins::count; i++)
      if (names_tap(fakeram_256x64_pins::names[i], tap)) begin
        if (found < LINE_SRAMS)
          quiet_sram[tap][found] = i;
        found++;
      end
    if (found != LINE_SRAMS)
      fail($sformatf("tap %0d: %0d line-buffer SRAMs found by name, %0d expected", tap, found, LINE_SRAMS));
  endfunction

  function automatic void open_quiet(int tap);
    for (int j = 0; j < LINE_SRAMS; j++)
      quiet_start[tap][j] = fakeram_256x64_pins::edges[quiet_sram[tap][j]];
    quiet_open[tap] = 1'b1;
  endfunction

  function automatic void close_quiet(int tap);
    int unsigned last;
    if (!quiet_open[tap])
      return;
    quiet_open[tap] = 1'b0;
    quiet_resets++;
    for (int j = 0; j < LINE_SRAMS; j++) begin
      last = fakeram_256x64_pins::last_access[quiet_sram[tap][j]];
      if (last > quiet_start[tap][j] + CORE_RESET_EDGES) begin
        fail($sformatf("tap %0d: %s accessed at clk_core edge %0d of a core reset, which acts at edge %0d", tap,
                       fakeram_256x64_pins::names[quiet_sram[tap][j]], last - quiet_start[tap][j], CORE_RESET_EDGES));
        return;
      end
    end
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : reset_quiet
    wire reset_n = rst_n & rst_tap_n[k];

    // the models enroll at time 0
    initial begin
      #1;
      find_srams(k);
      forever begin
        @(negedge reset_n);
        open_quiet(k);
        @(posedge reset_n);
        close_quiet(k);
      end
    end
  end

  // expected frames per tap
  int entry_count [TAPS] = '{default: 0};
  int entry_set [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  int entry_choices [TAPS][MAX_ENTRIES][CHOICES] = '{default: '{default: '{default: 0}}};
  int entry_choice_count [TAPS][MAX_ENTRIES] = '{default: '{default: 1}};
  // sets that every beat so far has matched, one bit per choice
  int entry_matching [TAPS][MAX_ENTRIES] = '{default: '{default: 1}};
  int entry_lines [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  int entry_mode [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  bit entry_done [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  real entry_time [TAPS][MAX_ENTRIES] = '{default: '{default: 0.0}};
  int current [TAPS] = '{default: -1};
  int state [TAPS] = '{default: 0};
  int out_line [TAPS] = '{default: 0};
  int out_beat [TAPS] = '{default: 0};
  int frames_checked [TAPS] = '{default: 0};
  int beats_taken [TAPS] = '{default: 0};
  int mismatches = 0;
  real line_ns = 680.0;

  // a frame of a split send names its own set, with no other choice
  function automatic void push_entry(int tap, int lines, int mode, int set = -1);
    int e;
    e = entry_count[tap];
    if (e >= MAX_ENTRIES) begin
      fail("too many frames in one run");
      return;
    end
    entry_set[tap][e] = set < 0 ? send_set[tap] : set;
    for (int c = 0; c < CHOICES; c++)
      entry_choices[tap][e][c] = set < 0 ? send_choices[tap][c] : set;
    entry_choice_count[tap][e] = set < 0 ? send_choice_count[tap] : 1;
    entry_matching[tap][e] = (1 << entry_choice_count[tap][e]) - 1;
    entry_lines[tap][e] = lines;
    entry_mode[tap][e] = mode;
    entry_done[tap][e] = 1'b0;
    entry_time[tap][e] = $realtime;
    wrong_beats[tap][e] = 0;
    last_wrong[tap][e] = -1;
    entry_count[tap] = e + 1;
  endfunction

  // frames that a reset breaks are not compared at all
  function automatic void disrupt(int tap);
    for (int e = (current[tap] < 0 ? 0 : current[tap]); e < entry_count[tap]; e++)
      if (!entry_done[tap][e])
        entry_mode[tap][e] = SKIP;
    if (state[tap] == CHECK || state[tap] == SHAPE)
      state[tap] = SKIP;
  endfunction

  // a neighbour of a reset tap keeps the beat count and marks of its frame
  function automatic void degrade(int tap);
    for (int e = (current[tap] < 0 ? 0 : current[tap]); e < entry_count[tap]; e++)
      if (!entry_done[tap][e] && entry_mode[tap][e] == CHECK)
        entry_mode[tap][e] = SHAPE;
    if (state[tap] == CHECK)
      state[tap] = SHAPE;
  endfunction

  // every output line of a still frame is its first one, which model/gen_cases.py checks
  function automatic int expected_index(int set, int tap, int line, int beat);
    if (set == SET_STILL)
      line = 0;
    return ((set * TAPS + tap) * SET_LINES + line) * BEATS + beat;
  endfunction

  function automatic logic [31:0] beat_crc(logic [287:0] data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 288; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return ~crc;
  endfunction

  int wrong_beats [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  int first_wrong [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};
  int last_wrong [TAPS][MAX_ENTRIES] = '{default: '{default: 0}};

  function automatic void report_mismatch(int tap, string what, logic [287:0] data);
    int e;
    int position;
    e = current[tap];
    position = out_line[tap] * BEATS + out_beat[tap];
    if (wrong_beats[tap][e] == 0)
      first_wrong[tap][e] = position;
    if (last_wrong[tap][e] != position)
      wrong_beats[tap][e]++;
    last_wrong[tap][e] = position;
    mismatches++;
    if (mismatches <= 8) begin
      fail($sformatf("tap %0d frame %0d (set %s) output line %0d (frame line %0d) beat %0d: %s", tap, e,
                     set_names[entry_set[tap][e]], out_line[tap], out_line[tap] + 2, out_beat[tap], what));
      $display("  got data %h", data);
      $display("  expected: python3 model/gen_cases.py --beat %s %0d %0d %0d", set_names[entry_set[tap][e]], tap,
               out_line[tap], out_beat[tap]);
    end else begin
      error_count++;
    end
  endfunction

  function automatic void start_frame(int tap, logic [287:0] data);
    int chosen;
    chosen = -1;
    for (int e = current[tap] + 1; e < entry_count[tap]; e++)
      if (entry_time[tap][e] <= $realtime - 2.5 * line_ns)
        chosen = e;
    if (chosen < 0) begin
      if (state[tap] != SKIP)
        fail($sformatf("tap %0d: a frame starts with no frame sent for it, data %h", tap, data));
      return;
    end
    if (state[tap] == CHECK || (state[tap] == SHAPE && out_beat[tap] != 0))
      fail($sformatf("tap %0d: frame %0d ended after %0d lines and %0d beats", tap, current[tap], out_line[tap], out_beat[tap]));
    for (int e = current[tap] + 1; e < chosen; e++)
      if (entry_mode[tap][e] == CHECK)
        fail($sformatf("tap %0d: frame %0d never came out", tap, e));
    current[tap] = chosen;
    state[tap] = entry_mode[tap][chosen];
    out_line[tap] = 0;
    out_beat[tap] = 0;
  endfunction

  function automatic void take_beat(int tap, logic [287:0] data, logic last, logic user);
    int e;
    int index;
    int matching;
    logic [31:0] crc;
    beats_taken[tap]++;
    if (user)
      start_frame(tap, data);
    else if (state[tap] == IDLE) begin
      fail($sformatf("tap %0d: beat outside any frame, data %h", tap, data));
      return;
    end
    if (state[tap] == SKIP)
      return;
    e = current[tap];
    index = expected_index(entry_set[tap][e], tap, out_line[tap], out_beat[tap]);
    crc = beat_crc(data);
    matching = 0;
    for (int c = 0; c < entry_choice_count[tap][e]; c++)
      if (crc === expected[expected_index(entry_choices[tap][e][c], tap, out_line[tap], out_beat[tap])])
        matching |= 1 << c;
    matching &= entry_matching[tap][e];
    if (state[tap] == CHECK && matching == 0)
      report_mismatch(tap, $sformatf("crc %h, expected %h", crc, expected[index]), data);
    else if (state[tap] == CHECK)
      entry_matching[tap][e] = matching;
    if (last !== (out_beat[tap] == BEATS - 1))
      report_mismatch(tap, $sformatf("tlast %b", last), data);
    if (user !== (out_line[tap] == 0 && out_beat[tap] == 0))
      report_mismatch(tap, $sformatf("tuser %b", user), data);
    out_beat[tap]++;
    if (out_beat[tap] == BEATS) begin
      out_beat[tap] = 0;
      out_line[tap]++;
      if (out_line[tap] == entry_lines[tap][e]) begin
        entry_done[tap][e] = 1'b1;
        if (wrong_beats[tap][e] == 0 && entry_mode[tap][e] == CHECK)
          frames_checked[tap]++;
        state[tap] = IDLE;
      end
    end
  endfunction

  // output stream, sampled once per clk_core edge, which is each clk_cfg_out edge
  longint core_cycles = 0;
  int stall_left = 0;
  int stall_period = 0;
  bit hold_low = 1'b0;

  // sampled on the falling edge of clk_hi or clk_lo, half a core period after the edge
  // in test mode clk_cfg_out is clk_scan itself, whose falling edge is no core edge, so the wait stays short
  always @(clk_cfg_out) begin
    logic ready;
    #(test_mode ? 0.1 : rate_sel ? 0.625 : 0.5);
    if (!test_mode || clk_cfg_out) begin
      core_cycles++;
      if (stall_period > 0 && core_cycles % stall_period == 0)
        stall_left = 1 + int'((core_cycles / stall_period) % 3);
      ready = !hold_low && stall_left == 0;
      if (stall_left > 0)
        stall_left--;
      m_axis_tready = ready;
      if (started && m_axis_tvalid === 1'b1 && ready)
        take_beat(int'(m_axis_tid), m_axis_tdata, m_axis_tlast, m_axis_tuser);
    end
  end

  task automatic core_cycles_wait(int count);
    repeat (count) @(clk_cfg_out);
  endtask

  // tready low for a stretch, then high for the rest of the allowance window
  task automatic tready_low(int cycles);
    hold_low = 1'b1;
    core_cycles_wait(cycles);
    hold_low = 1'b0;
    core_cycles_wait(TREADY_WINDOW_CYCLES);
  endtask

  // AXI4-Lite master on clk_cfg_out
  // inputs change 0.2 ns after the rising edge and outputs are read in mid-cycle, so no sample meets an edge
  real write_taken_ns = 0.0;
  real write_answered_ns = 0.0;
  real read_taken_ns = 0.0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int hold = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    @(posedge clk_cfg_out);
    #0.2;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = hold == 0;
    while (!(address_done && data_done)) begin
      @(negedge clk_cfg_out);
      #0.1;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(posedge clk_cfg_out);
      if (address_taken || data_taken)
        write_taken_ns = $realtime;
      #0.2;
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (++cycles > 200) begin
        fail($sformatf("write to %h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        return;
      end
    end
    cycles = 0;
    forever begin
      @(negedge clk_cfg_out);
      #0.1;
      if (s_axil_bvalid) begin
        write_answered_ns = $realtime;
        break;
      end
      if (++cycles > 200) begin
        fail($sformatf("no write response from %h", address));
        break;
      end
    end
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write to %h answered %b", address, s_axil_bresp));

    // a held response must stay on the port
    if (hold > 0) begin
      repeat (hold) begin
        @(negedge clk_cfg_out);
        #0.1;
        if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== 2'b00)
          fail($sformatf("write response from %h dropped while bready was low", address));
      end
      @(posedge clk_cfg_out);
      #0.2;
      s_axil_bready = 1'b1;
      @(negedge clk_cfg_out);
    end
    @(posedge clk_cfg_out);
    #0.2;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int hold = 0);
    bit address_taken;
    int cycles;
    cycles = 0;
    data = 'x;
    @(posedge clk_cfg_out);
    #0.2;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = hold == 0;
    forever begin
      @(negedge clk_cfg_out);
      #0.1;
      address_taken = s_axil_arvalid && s_axil_arready;
      @(posedge clk_cfg_out);
      if (address_taken)
        read_taken_ns = $realtime;
      #0.2;
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        break;
      end
      if (++cycles > 200) begin
        fail($sformatf("read of %h not accepted", address));
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
    end
    cycles = 0;
    forever begin
      @(negedge clk_cfg_out);
      #0.1;
      if (s_axil_rvalid)
        break;
      if (++cycles > 200) begin
        fail($sformatf("no read data from %h", address));
        break;
      end
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("read of %h answered %b", address, s_axil_rresp));

    // held read data must stay on the port while the address lines move on
    if (hold > 0) begin
      s_axil_araddr = address ^ 12'h004;
      repeat (hold) begin
        @(negedge clk_cfg_out);
        #0.1;
        if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== data)
          fail($sformatf("read data of %h changed while rready was low", address));
      end
      @(posedge clk_cfg_out);
      #0.2;
      s_axil_rready = 1'b1;
      @(negedge clk_cfg_out);
    end
    @(posedge clk_cfg_out);
    #0.2;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, want, mask));
  endtask

  function automatic logic [11:0] tap_register(int tap, logic [11:0] field);
    return 12'h100 + 12'(tap * 'h40) + field;
  endfunction

  task automatic write_config(int config_index, int tap);
    for (int i = 0; i < 5; i++)
      axi_write(tap_register(tap, TAP_PHASE + 12'(4 * i)), configs[(config_index * TAPS + tap) * 5 + i]);
  endtask

  task automatic load_config(int config_index);
    for (int k = 0; k < TAPS; k++)
      write_config(config_index, k);
    axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
  endtask

  task automatic check_config(int config_index);
    for (int k = 0; k < TAPS; k++)
      for (int i = 0; i < 5; i++)
        expect_read(tap_register(k, TAP_PHASE + 12'(4 * i)), configs[(config_index * TAPS + k) * 5 + i], 32'h0FFF_0FFF);
  endtask

  task automatic clear_errors();
    for (int k = 0; k < TAPS; k++)
      axi_write(tap_register(k, TAP_ERR), ERR_ALL);
  endtask

  task automatic expect_errors(int tap, logic [31:0] flags, logic [31:0] mask);
    expect_read(tap_register(tap, TAP_ERR), flags, mask);
  endtask

  // frames
  task automatic set_frame(int tap, int image, int lines, int set, int mode);
    send_image[tap] = image;
    send_lines[tap] = lines;
    send_set[tap] = set;
    send_choices[tap][0] = set;
    send_choice_count[tap] = 1;
    send_mode[tap] = mode;
    fault_kind[tap] = FAULT_NONE;
    pause_after_first[tap] = 1'b0;
    line_gap[tap] = LINE_GAP;
    start_delay_ns[tap] = 0.0;
    split_lines[tap] = 0;
    frame_gap[tap] = 0;
  endtask

  // several frames in one send, each with its own image, set and mode
  task automatic split_frame(int tap, int part, int image, int image_line, int set, int mode);
    split_image[tap][part] = image;
    split_image_line[tap][part] = image_line;
    split_set[tap][part] = set;
    split_mode[tap][part] = mode;
    split_cut[tap][part] = 0;
  endtask

  task automatic plan_frames(int image, int lines, int set);
    for (int k = 0; k < TAPS; k++)
      set_frame(k, image, lines, set, CHECK);
  endtask

  // where the order of two events is free, a frame may match another set instead
  task automatic allow_set(int tap, int set);
    send_choices[tap][send_choice_count[tap]] = set;
    send_choice_count[tap]++;
  endtask

  // every tap must have matched the same choice, because the choice is one event for the whole block
  function automatic int common_choices(int entry [TAPS]);
    int common;
    common = '1;
    for (int k = 0; k < TAPS; k++)
      if (wrong_beats[k][entry[k]] > 0)
        common = 0;
      else
        common &= entry_matching[k][entry[k]];
    return common;
  endfunction

  task automatic send_frames();
    for (int k = 0; k < TAPS; k++)
      if (!link_stopped[k]) begin
        sent_line[k] = 0;
        sent_word[k] = 0;
        frame_request[k]++;
      end
    for (int k = 0; k < TAPS; k++)
      if (!link_stopped[k])
        wait (frame_sent[k] == frame_request[k] || link_stopped[k]);
  endtask

  task automatic frame(int image, int lines, int set);
    plan_frames(image, lines, set);
    send_frames();
  endtask

  task automatic wait_line(int tap, int line, int word = 0);
    wait (sent_line[tap] > line || (sent_line[tap] == line && sent_word[tap] >= word));
  endtask

  task automatic wait_outputs(real timeout_ns);
    real limit;
    bit pending;
    limit = $realtime + timeout_ns;
    do begin
      pending = 1'b0;
      for (int k = 0; k < TAPS; k++)
        for (int e = 0; e < entry_count[k]; e++)
          if (entry_mode[k][e] == CHECK && !entry_done[k][e])
            pending = 1'b1;
      if (pending)
        #10;
    end while (pending && $realtime < limit);
    for (int k = 0; k < TAPS; k++)
      for (int e = 0; e < entry_count[k]; e++)
        if (entry_mode[k][e] == CHECK && !entry_done[k][e])
          fail($sformatf("tap %0d frame %0d (set %s) incomplete: %0d of %0d lines", k, e, set_names[entry_set[k][e]],
                         e == current[k] ? out_line[k] : 0, entry_lines[k][e]));
  endtask

  task automatic expect_frames(int tap, int minimum);
    int wanted;
    wanted = 0;
    for (int e = 0; e < entry_count[tap]; e++)
      if (entry_mode[tap][e] == CHECK)
        wanted++;
    if (frames_checked[tap] != wanted || wanted < minimum)
      fail($sformatf("tap %0d: %0d frames matched of %0d compared, at least %0d expected", tap, frames_checked[tap],
                     wanted, minimum));
  endtask

  // resets
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(int tap);
    rst_tap_n[tap] = 1'b0;
    #(RST_TAP_MIN_NS);
    rst_tap_n[tap] = 1'b1;
  endtask

  task automatic set_mode(bit low);
    rate_sel = low;
    tap_half_ns = low ? 2.0 : 1.6;
    line_ns = (WORDS * 5 / 4 + LINE_GAP) * 2.0 * tap_half_ns;
  endtask

  task automatic power_up(bit low);
    set_mode(low);
    rst_n = 1'b0;
    for (int k = 0; k < TAPS; k++)
      rst_tap_n[k] = 1'b0;
    #100;
    rst_n = 1'b1;
    for (int k = 0; k < TAPS; k++)
      rst_tap_n[k] = 1'b1;
    started = 1'b1;
    expect_read(REG_ID, ID_VALUE);
  endtask

  // runs
  task automatic run_workload();
    logic [31:0] hwm_first [TAPS];
    logic [31:0] hwm_last [TAPS];
    real rate;
    int first_window_line;
    int last_window_line;
    power_up(1'b0);
    load_config(CONFIG_BASE);
    clear_errors();
    first_window_line = 2;
    last_window_line = SCENE_LINES - 2;
    plan_frames(IMAGE_SCENE, SCENE_LINES, SET_BASE);
    for (int k = 0; k < TAPS; k++)
      line_gap[k] = 0;
    fork
      send_frames();
      begin
        wait_line(0, first_window_line + 1);
        for (int k = 0; k < TAPS; k++)
          axi_read(tap_register(k, TAP_HWM), hwm_first[k]);
      end
    join
    wait_outputs(4 * line_ns);
    rate = 0.0;
    for (int k = 0; k < TAPS; k++)
      rate += (last_window_line - first_window_line) * WORDS * 8 / (sol_time[k][last_window_line] - sol_time[k][first_window_line]);
    for (int k = 0; k < TAPS; k++) begin
      axi_read(tap_register(k, TAP_HWM), hwm_last[k]);
      if (hwm_last[k] != hwm_first[k])
        fail($sformatf("tap %0d FIFO high-water mark grew from %0d to %0d", k, hwm_first[k], hwm_last[k]));
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 1);
    end
    $display("workload: %0d lines back to back per tap, high-water marks %0d %0d %0d %0d", SCENE_LINES,
             hwm_last[0], hwm_last[1], hwm_last[2], hwm_last[3]);
    if (error_count == 0)
      $display("FIGURE gpx_per_s %0.3f", rate);
  endtask

  task automatic run_low();
    power_up(1'b1);
    load_config(CONFIG_BASE);
    frame(IMAGE_RAMP, RAMP_LINES, SET_RAMP);
    frame(IMAGE_SCENE, 8, SET_BASE);
    wait_outputs(4 * line_ns);
    if (cfg_phase_ns < 1.2)
      fail($sformatf("low mode clk_cfg_out phase is %0.3f ns", cfg_phase_ns));
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 2);
    end

    // test mode holds every SRAM disabled, so the line buffer returns only what it captured before
    // and the patch in the first four lines of a frame never reaches the output
    load_config(CONFIG_DEFAULTS);
    frame(IMAGE_STILL, STILL_LINES, SET_STILL);
    wait_outputs(4 * line_ns);
    started = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    line_ns = (WORDS * 4 + LINE_GAP) * 2.0 * SCAN_HALF_NS;
    #(TEST_RESET_NS);
    rst_n = 1'b1;
    started = 1'b1;
    expect_read(REG_ID, ID_VALUE);
    frame(IMAGE_PATCH, STILL_LINES, SET_STILL);
    wait_outputs(4 * line_ns);

    // back in low mode the patch shows
    started = 1'b0;
    test_mode = 1'b0;
    power_up(1'b1);
    frame(IMAGE_PATCH, STILL_LINES, SET_PATCH);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 5);
    end
  endtask

  task automatic run_rate_switch();
    logic [31:0] data;
    power_up(1'b0);
    load_config(CONFIG_BASE);
    frame(IMAGE_SCENE, SCENE_LINES, SET_BASE);
    wait_outputs(4 * line_ns);
    if (cfg_phase_ns > 1.01)
      fail($sformatf("high mode clk_cfg_out phase is %0.3f ns", cfg_phase_ns));
    set_mode(1'b1);
    axi_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h after the rate switch", data));
    #100;
    if (cfg_phase_ns < 1.2)
      fail($sformatf("clk_cfg_out phase is %0.3f ns after switching to low mode", cfg_phase_ns));
    frame(IMAGE_SCENE, SCENE_LINES, SET_BASE);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 2);
    end

    // back to high mode, so that the mux switches in both directions
    set_mode(1'b0);
    expect_read(REG_ID, ID_VALUE);
    #100;
    if (cfg_phase_ns > 1.01)
      fail($sformatf("clk_cfg_out phase is %0.3f ns after switching back to high mode", cfg_phase_ns));
    $display("rate switch: shortest clk_cfg_out phase %0.3f ns", min_cfg_phase_ns);
  endtask

  task automatic run_backpressure();
    power_up(1'b0);
    load_config(CONFIG_BASE);
    clear_errors();

    // the stated allowance, all the time
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 3);
        while (sent_line[0] < 8)
          tready_low(TREADY_LOW_CYCLES);
      end
    join
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++)
      expect_errors(k, 0, ERR_ALL);

    // far beyond it, so every FIFO overflows and only the shape of the frame is defined
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    for (int k = 0; k < TAPS; k++)
      send_mode[k] = SHAPE;
    fork
      send_frames();
      begin
        wait_line(0, 5);
        hold_low = 1'b1;
        #(line_ns);
        hold_low = 1'b0;
      end
    join
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, ERR_OVERFLOW, ERR_OVERFLOW);
      axi_write(tap_register(k, TAP_ERR), ERR_ALL);
    end

    frame(IMAGE_SCENE, 8, SET_BASE);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_OVERFLOW | ERR_SHORT | ERR_LONG | ERR_SYNC);
      expect_frames(k, 2);
    end
  endtask

  task automatic run_stalls();
    power_up(1'b0);
    load_config(CONFIG_BASE);
    clear_errors();

    // stalls of 20 to 24 cycles, so that the taps stall in every phase of the five-pixel word
    plan_frames(IMAGE_SCENE, 12, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 4);
        for (int stall = 0; sent_line[0] < 12; stall++)
          tready_low(20 + stall % 5);
      end
    join
    wait_outputs(4 * line_ns);

    // both links at seam 1/2 pause for two cycles after the first word of each line, with short stalls
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    pause_after_first[1] = 1'b1;
    pause_after_first[2] = 1'b1;
    stall_period = 137;
    send_frames();
    wait_outputs(4 * line_ns);
    stall_period = 0;
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 2);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    power_up(1'b0);
    load_config(CONFIG_BASE);
    clear_errors();

    // each tap reset alone in mid-line at its minimum length, and tap 2 once in every core cycle of a beat
    // six lines leave one line after the reset and two output lines in the clean frame
    for (int round = 0; round < TAPS + 3; round++) begin
      int tap;
      int delay;
      tap = round < TAPS ? round : 2;
      delay = round < TAPS ? round : (round + 3) % 4;
      plan_frames(IMAGE_SCENE, 6, SET_BASE);
      fork
        send_frames();
        begin
          wait_line(tap, 4, 40);
          @(posedge clk_cfg_out);
          core_cycles_wait(delay);
          disrupt(tap);
          for (int k = tap - 1; k <= tap + 1; k += 2)
            if (k >= 0 && k < TAPS)
              degrade(k);
          pulse_tap_reset(tap);
          axi_read(tap_register(tap, TAP_ERR), data);
          if (!(data & ERR_RESET))
            fail($sformatf("tap %0d reset not flagged, ERR %h", tap, data));
        end
      join
      for (int k = tap - 1; k <= tap + 1; k += 2)
        if (k >= 0 && k < TAPS)
          expect_errors(k, ERR_SEAM, ERR_SEAM);
      clear_errors();
      frame(IMAGE_SCENE, 6, SET_BASE);
    end

    // the core reset alone, in mid-frame
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 4, 40);
        for (int k = 0; k < TAPS; k++)
          disrupt(k);
        pulse_core_reset();
        axi_read(REG_ID, data);
        if (data !== ID_VALUE)
          fail($sformatf("ID reads %h in the first cycle after rst_n", data));
        expect_read(REG_CTRL, CTRL_SEAM_ENABLE);
        load_config(CONFIG_BASE);
      end
    join
    frame(IMAGE_SCENE, 8, SET_BASE);
    wait_outputs(4 * line_ns);

    // the core reset alone with idle links leaves no stale word behind
    #100;
    pulse_core_reset();
    axi_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h in the first cycle after rst_n", data));
    load_config(CONFIG_BASE);
    #(2 * line_ns);
    frame(IMAGE_SCENE, 8, SET_BASE);
    wait_outputs(4 * line_ns);

    // the core reset just after the last word of a frame, with words still queued behind a stall
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 7, WORDS - 8);
        hold_low = 1'b1;
        core_cycles_wait(TREADY_LOW_CYCLES);
        hold_low = 1'b0;
        for (int k = 0; k < TAPS; k++)
          wait_line(k, 7, WORDS - 1);
        @(posedge clk_tap[0]);
        for (int k = 0; k < TAPS; k++)
          disrupt(k);
        pulse_core_reset();
      end
    join

    // traffic from the first word that the links may send, under the reset values
    for (int k = 0; k < TAPS; k++)
      wait (release_edges[k] == LINK_RELEASE_EDGES);
    frame(IMAGE_SCENE, 8, SET_DEFAULTS);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_OVERFLOW | ERR_SHORT | ERR_LONG | ERR_SYNC);
      expect_frames(k, 10);
    end
  endtask

  task automatic run_reset_all();
    int seed;
    int delay;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    delay = int'($urandom(seed) % 4000);
    power_up(1'b0);
    load_config(CONFIG_BASE);

    // all resets together at a random point of a frame
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 1);
        #(delay);
        for (int k = 0; k < TAPS; k++)
          disrupt(k);
        rst_n = 1'b0;
        for (int k = 0; k < TAPS; k++)
          rst_tap_n[k] = 1'b0;
        #(RST_TAP_MIN_NS);
        for (int k = 0; k < TAPS; k++)
          rst_tap_n[k] = 1'b1;
        #(RST_N_MIN_NS - RST_TAP_MIN_NS);
        rst_n = 1'b1;
        expect_read(REG_ID, ID_VALUE);
      end
    join

    // reset values in force
    check_config(CONFIG_DEFAULTS);
    frame(IMAGE_SCENE, 8, SET_DEFAULTS);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_OVERFLOW | ERR_SHORT | ERR_LONG | ERR_SYNC);
      expect_frames(k, 1);
    end
  endtask

  task automatic run_errors();
    int kinds [3] = '{FAULT_SHORT, FAULT_LONG, FAULT_NO_SOL};
    logic [31:0] flags [3] = '{ERR_SHORT, ERR_LONG, ERR_LONG};
    logic [31:0] data;
    int kind;
    power_up(1'b0);
    load_config(CONFIG_BASE);
    clear_errors();
    axi_write(REG_IRQ_ENABLE, 32'hF);
    if (irq !== 1'b0)
      fail("irq asserted with no error flag");

    // every tap takes each fault in turn, and only the shape of the faulty frames is defined
    for (int round = 0; round < 3; round++) begin
      plan_frames(IMAGE_SCENE, 8, SET_BASE);
      for (int k = 0; k < TAPS; k++) begin
        send_mode[k] = SHAPE;
        fault_kind[k] = kinds[(k + round) % 3];
        fault_line[k] = 4 + k % 2;
      end
      send_frames();
      for (int k = 0; k < TAPS; k++) begin
        kind = (k + round) % 3;
        axi_read(tap_register(k, TAP_ERR), data);
        if (!(data & flags[kind]) || !(data & ERR_SEAM))
          fail($sformatf("tap %0d ERR %h after fault %0d", k, data, kinds[kind]));
      end
      expect_read(REG_IRQ_STATUS, 32'hF);
      if (irq !== 1'b1)
        fail("irq low with every tap flagged");
      clear_errors();
      expect_read(REG_IRQ_STATUS, 0);
      frame(IMAGE_SCENE, 6, SET_BASE);
    end

    // a short line on tap 2 alone leaves tap 0 exact
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    for (int k = 1; k < TAPS; k++)
      send_mode[k] = SHAPE;
    fault_kind[2] = FAULT_SHORT;
    fault_line[2] = 5;
    send_frames();
    expect_errors(0, 0, ERR_ALL);
    expect_errors(1, ERR_SEAM, ERR_ALL);
    expect_errors(2, ERR_SHORT | ERR_SEAM, ERR_ALL);
    expect_errors(3, ERR_SEAM, ERR_ALL);
    expect_read(REG_IRQ_STATUS, 32'he);
    clear_errors();
    frame(IMAGE_SCENE, 6, SET_BASE);
    wait_outputs(4 * line_ns);
    if (irq !== 1'b0)
      fail("irq still high after the flags were cleared");
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 4);
    end
  endtask

  task automatic run_silent();
    power_up(1'b0);
    load_config(CONFIG_BASE);

    // tap 1 sends nothing in the first frame after rst_n, so seams 0 and 1 stay in fallback and no neighbour waits
    link_stopped[1] = 1'b1;
    plan_frames(IMAGE_SCENE, 8, SET_SILENT);
    send_frames();
    link_stopped[1] = 1'b0;
    expect_errors(0, 0, ERR_OVERFLOW);
    expect_errors(2, 0, ERR_OVERFLOW);

    // tap 0 starts two lines after tap 1, beyond the link skew, so seam 0 falls back in mid-frame
    plan_frames(IMAGE_SCENE, 6, SET_BASE);
    send_mode[0] = SHAPE;
    send_mode[1] = SHAPE;
    start_delay_ns[0] = 2.0 * line_ns;
    send_frames();
    expect_errors(0, ERR_SEAM, ERR_SEAM);
    expect_errors(1, ERR_SEAM, ERR_SEAM);
    clear_errors();

    // seam 0 stays in fallback until tap 1 starts a frame again, so tap 0 must not wait for it
    link_stopped[1] = 1'b1;
    plan_frames(IMAGE_SCENE, 6, SET_SILENT);
    send_mode[2] = SHAPE;
    send_mode[3] = SHAPE;
    send_frames();
    link_stopped[1] = 1'b0;
    expect_errors(0, 0, ERR_OVERFLOW | ERR_SEAM);
    clear_errors();

    // tap 1 stops in mid-frame and never sends again
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    for (int k = 0; k < TAPS; k++)
      send_mode[k] = k == 1 ? SKIP : SHAPE;
    fault_kind[1] = FAULT_SILENT;
    fault_line[1] = 5;
    send_frames();

    // taps 0 and 2 go on with their own seam copies
    frame(IMAGE_SCENE, 8, SET_SILENT);
    frame(IMAGE_SCENE, 8, SET_SILENT);
    wait_outputs(4 * line_ns);
    expect_frames(0, 3);
    expect_frames(2, 3);
    expect_frames(3, 3);
    expect_errors(0, ERR_OVERFLOW | ERR_SEAM, ERR_OVERFLOW | ERR_SEAM);
    expect_errors(2, ERR_OVERFLOW | ERR_SEAM, ERR_OVERFLOW | ERR_SEAM);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] written;
    power_up(1'b0);

    // reset values and the unmapped space
    expect_read(REG_CTRL, CTRL_SEAM_ENABLE);
    expect_read(REG_IRQ_ENABLE, 0);
    expect_read(REG_FRAME_LINES, 4916);
    expect_read(REG_BRIGHT_LEVEL, 512);
    check_config(CONFIG_DEFAULTS);
    axi_write(REG_UNMAPPED, 32'hFFFF_FFFF);
    expect_read(REG_UNMAPPED, 0);
    axi_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE);

    // responses held by the master
    axi_write(REG_IRQ_ENABLE, 32'h3, 4'hF, 3);
    axi_read(REG_IRQ_ENABLE, data, 3);
    if (data !== 32'h3)
      fail($sformatf("IRQ_ENABLE read with a held response gives %h", data));
    axi_write(REG_IRQ_ENABLE, 32'h0);

    // bytes without their strobe keep their value
    axi_write(tap_register(2, TAP_GAIN_R_GR), 32'h0ABC_0DEF, 4'b0011);
    expect_read(tap_register(2, TAP_GAIN_R_GR), 32'h0400_0DEF);
    axi_write(tap_register(2, TAP_GAIN_R_GR), 32'h0ABC_0123, 4'b0100);
    expect_read(tap_register(2, TAP_GAIN_R_GR), 32'h04BC_0DEF);

    load_config(CONFIG_BASE);
    expect_read(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);

    // staged writes that straddle a frame start change nothing without an update
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(0, 2);
        expect_read(REG_CTRL, CTRL_SEAM_ENABLE);
        wait_line(0, 6);
        write_config(CONFIG_STAGED_A, 0);
        write_config(CONFIG_STAGED_A, 1);
      end
    join
    plan_frames(IMAGE_SCENE, 8, SET_BASE);
    fork
      send_frames();
      begin
        wait_line(TAPS - 1, 1);
        write_config(CONFIG_STAGED_A, 2);
        write_config(CONFIG_STAGED_A, 3);
        axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
        expect_read(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
      end
    join

    // an update written while one is pending is ignored
    plan_frames(IMAGE_SCENE, 8, SET_STAGED_A);
    fork
      send_frames();
      begin
        wait_line(TAPS - 1, 2);
        expect_read(REG_CTRL, CTRL_SEAM_ENABLE);
        for (int k = 0; k < TAPS; k++)
          write_config(CONFIG_STAGED_B, k);
        axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
        for (int k = 0; k < TAPS; k++)
          write_config(CONFIG_STAGED_C, k);
        axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
        expect_read(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
        check_config(CONFIG_STAGED_C);
      end
    join
    plan_frames(IMAGE_SCENE, 8, SET_STAGED_B);
    fork
      send_frames();
      begin
        wait_line(TAPS - 1, 2);
        expect_read(REG_CTRL, CTRL_SEAM_ENABLE);

        // a write and a read of one register in the same cycle
        written = 32'd3000;
        fork
          axi_write(REG_BRIGHT_LEVEL, written);
          axi_read(REG_BRIGHT_LEVEL, data);
        join
        if (read_taken_ns == write_taken_ns && data !== 32'd512)
          fail($sformatf("BRIGHT_LEVEL read in the cycle of its write gives %h, not the old value", data));
        else if (read_taken_ns > write_answered_ns && data !== written)
          fail($sformatf("BRIGHT_LEVEL read after the write response gives %h", data));
        else if (data !== 32'd512 && data !== written)
          fail($sformatf("BRIGHT_LEVEL read beside its write gives %h", data));
        if (read_taken_ns != write_taken_ns)
          $display("note: the read was taken %0.1f ns after the write", read_taken_ns - write_taken_ns);
        expect_read(REG_BRIGHT_LEVEL, written);
        fork
          axi_write(REG_IRQ_ENABLE, 32'h5);
          axi_read(REG_FRAME_LINES, data);
        join
        if (data !== 32'd4916)
          fail($sformatf("FRAME_LINES read beside a write gives %h", data));
        expect_read(REG_IRQ_ENABLE, 32'h5);
        axi_write(REG_IRQ_ENABLE, 32'h0);
      end
    join
    wait_outputs(4 * line_ns);

    // high-water marks clear on a write
    for (int k = 0; k < TAPS; k++) begin
      axi_read(tap_register(k, TAP_HWM), data);
      if (data == 0 || data > 20)
        fail($sformatf("tap %0d high-water mark %0d after traffic", k, data));
      axi_write(tap_register(k, TAP_HWM), 0);
      expect_read(tap_register(k, TAP_HWM), 0, 32'h1F);
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 4);
    end

    // updates that land around a frame start, one clk_core cycle apart
    load_config(CONFIG_BASE);
    frame(IMAGE_SCENE, RACE_LINES, SET_BASE);
    for (int race = 0; race < RACE_STEPS; race++) begin
      int old_set;
      int new_set;
      int race_entry [TAPS];
      int common;
      real delay;
      string outcome;
      old_set = race % 2 == 0 ? SET_BASE : SET_UPDATE;
      new_set = race % 2 == 0 ? SET_UPDATE : SET_BASE;
      delay = RACE_FIRST_NS + race * RACE_STEP_NS;
      write_config(race % 2 == 0 ? CONFIG_UPDATE : CONFIG_BASE, 1);
      plan_frames(IMAGE_SCENE, RACE_LINES, old_set);
      for (int k = 0; k < TAPS; k++)
        allow_set(k, new_set);
      fork
        send_frames();
        begin
          #(delay);
          axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
        end
      join
      for (int k = 0; k < TAPS; k++)
        race_entry[k] = entry_count[k] - 1;

      // loaded at the next frame start at the latest
      plan_frames(IMAGE_SCENE, RACE_LINES, new_set);
      fork
        send_frames();
        begin
          wait_line(TAPS - 1, 1);
          expect_read(REG_CTRL, CTRL_SEAM_ENABLE);
        end
      join
      common = common_choices(race_entry);
      outcome = "no single frame start";
      if (common == 1)
        outcome = "the next frame start";
      if (common == 2)
        outcome = "this frame start";
      $display("update %0.1f ns after the frame request: tap 1 loaded it at %s", delay, outcome);
      if (common == 0)
        fail($sformatf("update %0.1f ns after the frame request: the taps disagree on the frame that loaded it", delay));
    end
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++)
      expect_frames(k, 4 + 1 + 2 * RACE_STEPS);
  endtask

  task automatic expect_adjustments(int after_frame);
    for (int k = 0; k < TAPS; k++) begin
      expect_read(tap_register(k, TAP_ADJ_GAIN), after_frame < 0 ? 0 : seam_adjust[4 + (after_frame * TAPS + k) * 2]);
      expect_read(tap_register(k, TAP_ADJ_OFFSET), after_frame < 0 ? 0 : seam_adjust[5 + (after_frame * TAPS + k) * 2]);
    end
  endtask

  // the rejoin paths whose corrections the registers hold, one bit per path
  task automatic adjustment_paths(int first_row, output int paths);
    logic [31:0] gain [TAPS];
    logic [31:0] offset [TAPS];
    for (int k = 0; k < TAPS; k++) begin
      axi_read(tap_register(k, TAP_ADJ_GAIN), gain[k]);
      axi_read(tap_register(k, TAP_ADJ_OFFSET), offset[k]);
    end
    paths = 0;
    for (int p = 0; p < REJOIN_PATHS; p++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < TAPS; k++)
        if (gain[k] !== seam_adjust[4 + ((first_row + 2 * p) * TAPS + k) * 2]
            || offset[k] !== seam_adjust[5 + ((first_row + 2 * p) * TAPS + k) * 2])
          same = 1'b0;
      if (same)
        paths |= 1 << p;
    end
    if (paths == 0)
      for (int k = 0; k < TAPS; k++)
        $display("  tap %0d ADJ_GAIN %h ADJ_OFFSET %h", k, gain[k], offset[k]);
  endtask

  // red alone is bright at the seams under the first BRIGHT_LEVEL, every color under the second
  task automatic run_seam();
    power_up(1'b0);
    load_config(CONFIG_SEAM);
    axi_write(REG_FRAME_LINES, seam_adjust[0]);
    axi_write(REG_BRIGHT_LEVEL, seam_adjust[1]);
    for (int f = 0; f < SEAM_FRAMES; f++) begin
      plan_frames(IMAGE_SCENE, seam_adjust[0], SET_SEAM + f);
      fork
        send_frames();
        begin
          wait_line(TAPS - 1, 3);
          expect_adjustments(f - 1);
          if (f == seam_adjust[3])
            axi_write(REG_BRIGHT_LEVEL, seam_adjust[2]);
        end
      join
    end
    wait_outputs(4 * line_ns);
    expect_adjustments(SEAM_FRAMES - 1);

    // tap 2 is reset in mid-frame and held over the next frame start of its neighbours
    plan_frames(IMAGE_SCENE, seam_adjust[0], SET_SEAM_LOST);
    send_mode[1] = SHAPE;
    send_mode[2] = SKIP;
    send_mode[3] = SHAPE;
    fork
      send_frames();
      begin
        wait_line(2, 3, 40);
        rst_tap_n[2] = 1'b0;
      end
    join

    // seams 1 and 2 stay in fallback for the whole frame, and seam 0 steps on
    plan_frames(IMAGE_SCENE, seam_adjust[0], SET_SEAM_LOST + 1);
    send_mode[2] = SKIP;
    fork
      send_frames();
      begin
        wait_line(TAPS - 1, 3);
        expect_adjustments(SEAM_FRAMES);
        wait_line(2, 4, 40);
        rst_tap_n[2] = 1'b1;
      end
    join
    expect_errors(1, ERR_SEAM, ERR_SEAM);
    expect_errors(2, ERR_RESET, ERR_RESET);
    expect_errors(3, ERR_SEAM, ERR_SEAM);

    // both seams must be valid and step again by the second clean frame
    begin
      int paths;
      int rejoin_entry [TAPS];
      int after_entry [TAPS];
      plan_frames(IMAGE_SCENE, seam_adjust[0], SET_SEAM_REJOIN);
      for (int k = 0; k < TAPS; k++)
        for (int p = 1; p < REJOIN_PATHS; p++)
          allow_set(k, SET_SEAM_REJOIN + p);
      fork
        send_frames();
        begin
          wait_line(TAPS - 1, 3);
          expect_adjustments(SEAM_FRAMES + 1);
        end
      join
      for (int k = 0; k < TAPS; k++)
        rejoin_entry[k] = entry_count[k] - 1;
      plan_frames(IMAGE_SCENE, seam_adjust[0], SET_SEAM_AFTER);
      for (int k = 0; k < TAPS; k++)
        for (int p = 1; p < REJOIN_PATHS; p++)
          allow_set(k, SET_SEAM_AFTER + p);
      fork
        send_frames();
        begin
          wait_line(TAPS - 1, 3);
          adjustment_paths(SEAM_FRAMES + 2, paths);
        end
      join
      for (int k = 0; k < TAPS; k++)
        after_entry[k] = entry_count[k] - 1;
      wait_outputs(4 * line_ns);
      begin
        int final_paths;
        adjustment_paths(SEAM_FRAMES + 3, final_paths);
        $display("seam rejoin paths (bit 0 both seams at the first clean frame, bit 3 neither): corrections %b then %b, beats %b then %b",
                 4'(paths), 4'(final_paths), 4'(common_choices(rejoin_entry)), 4'(common_choices(after_entry)));
        paths &= final_paths & common_choices(rejoin_entry) & common_choices(after_entry);
      end
      if (paths == 0)
        fail("after tap 2 missed a frame start, seams 1 and 2 did not match the model with real seam columns and steps by the second clean frame");
    end
    for (int k = 0; k < TAPS; k++)
      expect_frames(k, SEAM_FRAMES + 2);
  endtask

  // a still frame of the full height, under the reset values
  task automatic run_full_frame();
    power_up(1'b0);
    frame(IMAGE_STILL, FULL_FRAME_LINES, SET_STILL);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 1);
    end
  endtask

  // link marks as the ports see them, to confirm the stimulus of the seam runs
  real sof_word_ns [TAPS] = '{default: 0.0};
  int eof_to_sof [TAPS] = '{default: 0};
  int since_eof [TAPS] = '{default: 1000};

  for (genvar k = 0; k < TAPS; k++) begin : link_marks
    always @(posedge clk_tap[k])
      if (tap_valid[k]) begin
        since_eof[k] <= tap_eof[k] ? 0 : since_eof[k] + 1;
        if (tap_sof[k]) begin
          sof_word_ns[k] <= $realtime;
          eof_to_sof[k] <= since_eof[k] + 1;
        end
      end else if (since_eof[k] < 1000) begin
        since_eof[k] <= since_eof[k] + 1;
      end
  end

  task automatic sensor_setup(int frame_lines, int bright_level);
    for (int k = 0; k < TAPS; k++)
      axi_write(tap_register(k, TAP_PHASE), k % 2);
    axi_write(REG_FRAME_LINES, frame_lines);
    axi_write(REG_BRIGHT_LEVEL, bright_level);
    axi_write(REG_CTRL, CTRL_UPDATE | CTRL_SEAM_ENABLE);
  endtask

  task automatic expect_no_adjustment();
    for (int k = 0; k < TAPS; k++) begin
      expect_read(tap_register(k, TAP_ADJ_GAIN), 0);
      expect_read(tap_register(k, TAP_ADJ_OFFSET), 0);
    end
  endtask

  // taps 1 and 3 lag taps 0 and 2 by just under one clk_tap cycle
  localparam real EDGE_LAG_NS = 3.0;
  localparam int EDGE_BRIGHT_LEVEL = 512;

  // the first frame's last line disagrees at every seam, and the second frame starts in the cycle after its eof,
  // so that line must stay out of both frames' seam sums
  task automatic run_seam_frame_start();
    real edge_ns;
    real lag_ns;
    real shift_ns;
    real sent_lag_ns [2];
    set_mode(1'b0);
    @(negedge clk_tap[0]);
    edge_ns = $realtime;
    @(negedge clk_tap[1]);
    lag_ns = $realtime - edge_ns;
    shift_ns = EDGE_LAG_NS - lag_ns;
    if (shift_ns < 0.0)
      shift_ns += 2.0 * tap_half_ns;
    tap_shift_ns[1] = shift_ns;
    power_up(1'b0);
    sensor_setup(EDGE_LINES, EDGE_BRIGHT_LEVEL);
    clear_errors();

    // both frames in one send; taps 2 and 3 start half a cycle later, so that every pair keeps the lag on word 0
    for (int k = 0; k < TAPS; k++) begin
      set_frame(k, IMAGE_EDGE, 2 * EDGE_LINES, SET_EDGE_FIRST, CHECK);
      split_lines[k] = EDGE_LINES;
      split_frame(k, 0, IMAGE_EDGE, 0, SET_EDGE_FIRST, CHECK);
      split_frame(k, 1, IMAGE_EDGE, EDGE_LINES, SET_EDGE_CLEAN, CHECK);
      start_delay_ns[k] = k >= 2 ? tap_half_ns : 0.0;
    end
    @(negedge clk_tap[1]);
    #0.05;
    send_frames();
    for (int k = 0; k < TAPS; k++)
      if (eof_to_sof[k] != 1)
        fail($sformatf("tap %0d: the second frame's sof came %0d clk_tap cycles after the first frame's eof", k,
                       eof_to_sof[k]));
    for (int k = 1; k < TAPS; k += 2) begin
      sent_lag_ns[k / 2] = sof_word_ns[k] - sof_word_ns[k - 1];
      if (sent_lag_ns[k / 2] < EDGE_LAG_NS - 0.01 || sent_lag_ns[k / 2] > EDGE_LAG_NS + 0.01)
        fail($sformatf("tap %0d sent its sof %0.3f ns after tap %0d", k, sent_lag_ns[k / 2], k - 1));
    end
    $display("seam frame start: taps 1 and 3 sent the second frame %0.3f and %0.3f ns after taps 0 and 2, its sof %0d %0d %0d %0d clk_tap cycles after eof",
             sent_lag_ns[0], sent_lag_ns[1], eof_to_sof[0], eof_to_sof[1], eof_to_sof[2], eof_to_sof[3]);

    // the step of the second frame lands one line before its end
    #(line_ns);
    expect_no_adjustment();

    // the next frame takes the corrections at its start
    frame(IMAGE_SCENE, EDGE_LINES, SET_EDGE_CLEAN);
    wait_outputs(4 * line_ns);
    expect_no_adjustment();
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 3);
    end

    // back to the usual clock phases, a whole period later
    tap_shift_ns[1] = 2.0 * tap_half_ns - shift_ns;
    #(4.0 * tap_half_ns);
  endtask

  localparam int REJOIN_BRIGHT_LEVEL = 512;
  localparam int REJOIN_LINE_GAP = 24;
  localparam int REJOIN_FRAME_GAP = 100;

  // corrections after frame A (0) to E (4)
  task automatic expect_rejoin_adjustments(int after_frame);
    logic [31:0] data;
    for (int k = 1; k < TAPS; k++)
      for (int i = 0; i < 2; i++) begin
        axi_read(tap_register(k, i == 0 ? TAP_ADJ_GAIN : TAP_ADJ_OFFSET), data);
        if (data !== rejoin_adjust[(after_frame * TAPS + k) * 2 + i])
          fail($sformatf("after frame %s tap %0d %s reads %h, expected %h", frame_letter(after_frame), k,
                         i == 0 ? "ADJ_GAIN" : "ADJ_OFFSET", data, rejoin_adjust[(after_frame * TAPS + k) * 2 + i]));
      end
  endtask

  function automatic string frame_letter(int index);
    string letters = "ABCDE";
    return letters.substr(index, index);
  endfunction

  // the steps land one line before a frame ends, so the corrections are read in the next frame's line 3
  task automatic read_rejoin_adjustments(int first_frame, int frames);
    for (int f = first_frame; f < first_frame + frames - 1; f++) begin
      wait_line(TAPS - 1, (f - first_frame + 1) * REJOIN_LINES + 3);
      expect_rejoin_adjustments(f);
    end
  endtask

  task automatic rejoin_frames(int frames);
    for (int k = 0; k < TAPS; k++) begin
      set_frame(k, IMAGE_REJOIN, frames * REJOIN_LINES, SET_REJOIN_A, CHECK);
      split_lines[k] = REJOIN_LINES;
      line_gap[k] = REJOIN_LINE_GAP;
      frame_gap[k] = REJOIN_FRAME_GAP;
    end
  endtask

  // a frame that eof cuts short on some taps, then clean frames, which must be exact again at every seam
  task automatic run_seam_rejoin();
    power_up(1'b0);
    sensor_setup(REJOIN_LINES, REJOIN_BRIGHT_LEVEL);
    clear_errors();

    // tap 0 ends frame B after line 4 and sends lines 5 to 8 all the same
    rejoin_frames(3);
    for (int k = 0; k < TAPS; k++) begin
      split_frame(k, 0, IMAGE_REJOIN, 0, SET_REJOIN_A, CHECK);
      split_frame(k, 1, IMAGE_REJOIN, 0, SET_REJOIN_B, k == 0 ? SKIP : k == 1 ? SHAPE : CHECK);
      split_frame(k, 2, IMAGE_REJOIN, 0, SET_REJOIN_C, CHECK);
    end
    fault_kind[0] = FAULT_EARLY_EOF;
    fault_line[0] = REJOIN_LINES + 4;
    fork
      send_frames();
      read_rejoin_adjustments(0, 3);
    join
    wait_outputs(4 * line_ns);
    expect_errors(0, ERR_SYNC | ERR_SEAM, ERR_ALL & ~ERR_RESET);
    expect_errors(1, ERR_SEAM, ERR_ALL & ~ERR_RESET);
    expect_errors(2, 0, ERR_ALL);
    expect_errors(3, 0, ERR_ALL);
    expect_rejoin_adjustments(2);
    clear_errors();

    // taps 0 and 2 end frame D after line 5, so every seam falls back, and frame E must be exact
    // frame D is judged by its shape alone, so the set it names is never compared
    rejoin_frames(2);
    for (int k = 0; k < TAPS; k++) begin
      split_frame(k, 0, IMAGE_REJOIN, 0, SET_REJOIN_C, k % 2 == 0 ? SKIP : SHAPE);
      split_frame(k, 1, IMAGE_REJOIN, 0, SET_REJOIN_E, CHECK);
    end
    for (int k = 0; k < TAPS; k += 2) begin
      fault_kind[k] = FAULT_EARLY_EOF;
      fault_line[k] = 5;
    end
    fork
      send_frames();
      read_rejoin_adjustments(3, 2);
    join
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++)
      expect_errors(k, k % 2 == 0 ? ERR_SYNC | ERR_SEAM : ERR_SEAM, ERR_ALL & ~ERR_RESET);
    expect_rejoin_adjustments(4);
    for (int k = 0; k < TAPS; k++)
      expect_frames(k, k < 2 ? 3 : 4);
  endtask

  // rate_sel pulses shorter than a rate switch, returned 1 to 6 ns later
  localparam real PULSE_FIRST_NS = 1.0;
  localparam real PULSE_STEP_NS = 0.25;
  localparam int PULSE_STEPS = 21;
  localparam real PULSE_SETTLE_NS = 50.0;
  localparam real PULSE_WINDOW_NS = 12.0;
  localparam real MUX_PHASE_MIN_NS = 0.5;

  bit pulse_watch = 1'b0;
  bit pulse_record = 1'b0;
  string glitch_case = "";
  int short_phases = 0;
  real pulse_edge_ns = -1.0;
  real pulse_high_ns = 1.0e9;
  real pulse_low_ns = 1.0e9;
  real pulse_edges [$];

  function automatic string phase_name(logic level_after);
    return level_after ? "low" : "high";
  endfunction

  // a clk_cfg_out phase spans one clk_core period, so it holds a high and a low phase of the mux output
  always @(clk_cfg_out)
    if (pulse_watch) begin
      if (pulse_edge_ns >= 0.0) begin
        real length;
        length = $realtime - pulse_edge_ns;
        if (clk_cfg_out && length < pulse_low_ns)
          pulse_low_ns = length;
        if (!clk_cfg_out && length < pulse_high_ns)
          pulse_high_ns = length;
        if (length < 2.0 * MUX_PHASE_MIN_NS - 0.001) begin
          short_phases++;
          fail($sformatf("%s: clk_cfg_out %s phase of %0.3f ns, shorter than two clk_core phases of %0.3f ns",
                         glitch_case, phase_name(clk_cfg_out), length, MUX_PHASE_MIN_NS));
        end
      end
      pulse_edge_ns = $realtime;
      if (pulse_record)
        pulse_edges.push_back($realtime);
    end else begin
      pulse_edge_ns = -1.0;
    end

  // the core runs on the clock that rate_sel names
  task automatic expect_core_clock(bit low, real settle_ns);
    real period;
    period = low ? 1.25 : 1.0;
    #(settle_ns);
    pulse_edges.delete();
    pulse_record = 1'b1;
    #(PULSE_WINDOW_NS);
    pulse_record = 1'b0;
    if (pulse_edges.size() < int'(PULSE_WINDOW_NS / period) - 1)
      fail($sformatf("%s: %0d clk_cfg_out edges in %0.1f ns after it settled", glitch_case, pulse_edges.size(),
                     PULSE_WINDOW_NS));
    for (int i = 1; i < pulse_edges.size(); i++)
      if (pulse_edges[i] - pulse_edges[i - 1] < period - 0.002 || pulse_edges[i] - pulse_edges[i - 1] > period + 0.002) begin
        fail($sformatf("%s: clk_cfg_out phase of %0.3f ns after it settled, clk_%s gives %0.3f ns", glitch_case,
                       pulse_edges[i] - pulse_edges[i - 1], low ? "lo" : "hi", period));
        break;
      end
  endtask

  task automatic rate_pulse(bit low, real width);
    glitch_case = $sformatf("rate_sel pulse of %0.2f ns", width);
    rate_sel = !low;
    #(width);
    rate_sel = low;
    expect_core_clock(low, PULSE_SETTLE_NS);
  endtask

  // one frame under the reset values, matched and free of errors on every tap
  task automatic clean_default_frame();
    frame(IMAGE_SCENE, 6, SET_DEFAULTS);
    wait_outputs(4 * line_ns);
    for (int k = 0; k < TAPS; k++) begin
      expect_errors(k, 0, ERR_ALL);
      expect_frames(k, 1);
    end
  endtask

  task automatic run_rate_glitch();
    power_up(1'b0);
    pulse_watch = 1'b1;
    for (int step = 0; step < PULSE_STEPS; step++)
      rate_pulse(1'b0, PULSE_FIRST_NS + step * PULSE_STEP_NS);

    // the same from low mode
    set_mode(1'b1);
    #100;
    for (int step = 0; step < PULSE_STEPS; step++)
      rate_pulse(1'b1, PULSE_FIRST_NS + step * PULSE_STEP_NS);
    set_mode(1'b0);
    #100;
    pulse_watch = 1'b0;
    $display("rate_sel pulses of %0.2f to %0.2f ns from each mode: shortest clk_cfg_out high phase %0.3f ns, low phase %0.3f ns",
             PULSE_FIRST_NS, PULSE_FIRST_NS + (PULSE_STEPS - 1) * PULSE_STEP_NS, pulse_high_ns, pulse_low_ns);

    // the core kept its state
    expect_read(REG_ID, ID_VALUE);
    clean_default_frame();
  endtask

  // rst_n falling near a rate_sel change, then rate_sel pulses while rst_n is held low
  localparam real RESET_OFFSET_NS = 6.0;
  localparam real RESET_OFFSET_STEP_NS = 0.25;
  localparam int RESET_STEPS = 49;
  localparam real RESET_SETTLE_NS = 30.0;
  localparam real RESET_PULSE_GAP_NS = 30.0;

  // clk_hi and clk_lo repeat their relative phase every 5 ns
  localparam real CLOCK_PATTERN_NS = 5.0;
  localparam real RESET_ALIGN_NS = 0.9;

  // a negative offset lets rst_n fall first
  task automatic reset_near_switch(bit from_low, real offset);
    real phase;
    glitch_case = $sformatf("rst_n falling %0.2f ns %s rate_sel %0d to %0d", offset < 0.0 ? -offset : offset,
                            offset < 0.0 ? "before" : "after", from_low, !from_low);

    // every step starts at the same phase of both clocks, so that only the offset moves
    phase = $realtime - CLOCK_PATTERN_NS * $floor($realtime / CLOCK_PATTERN_NS);
    #(CLOCK_PATTERN_NS - phase + RESET_ALIGN_NS);
    if (offset < 0.0) begin
      rst_n = 1'b0;
      #(-offset);
      rate_sel = !from_low;
      #(RST_N_MIN_NS + offset);
    end else begin
      rate_sel = !from_low;
      #(offset);
      rst_n = 1'b0;
      #(RST_N_MIN_NS);
    end
    rst_n = 1'b1;
    expect_read(REG_ID, ID_VALUE);
    expect_core_clock(!from_low, RESET_SETTLE_NS);

    glitch_case = $sformatf("return to clk_%s after the step at %0.2f ns", from_low ? "lo" : "hi", offset);
    rate_sel = from_low;
    expect_core_clock(from_low, RESET_SETTLE_NS);
  endtask

  task automatic pulses_in_reset(bit low, output int failing);
    int earlier;
    failing = 0;
    set_mode(low);
    glitch_case = $sformatf("switch to clk_%s ahead of the pulses in reset", low ? "lo" : "hi");
    expect_core_clock(low, RESET_SETTLE_NS);
    rst_n = 1'b0;
    #(RST_N_MIN_NS);
    for (int step = 0; step < PULSE_STEPS; step++) begin
      real width;
      width = PULSE_FIRST_NS + step * PULSE_STEP_NS;
      glitch_case = $sformatf("rate_sel pulse of %0.2f ns from %0d while rst_n is low", width, low);
      earlier = short_phases;
      rate_sel = !low;
      #(width);
      rate_sel = low;
      #(RESET_PULSE_GAP_NS);
      if (short_phases > earlier)
        failing++;
    end
    rst_n = 1'b1;
    glitch_case = $sformatf("release of rst_n after the pulses from %0d", low);
    expect_read(REG_ID, ID_VALUE);
    expect_core_clock(low, RESET_SETTLE_NS);
  endtask

  // during rst_n the core may run on either clock, so only phase lengths are judged until rst_n has risen
  task automatic run_reset_glitch();
    int failing [4];
    power_up(1'b1);
    pulse_high_ns = 1.0e9;
    pulse_low_ns = 1.0e9;
    pulse_watch = 1'b1;
    for (int from_low = 1; from_low >= 0; from_low--) begin
      set_mode(from_low);
      glitch_case = $sformatf("switch to clk_%s ahead of the offset sweep", from_low ? "lo" : "hi");
      expect_core_clock(from_low, RESET_SETTLE_NS);
      failing[1 - from_low] = 0;
      for (int step = 0; step < RESET_STEPS; step++) begin
        int earlier;
        earlier = short_phases;
        reset_near_switch(from_low, -RESET_OFFSET_NS + step * RESET_OFFSET_STEP_NS);
        if (short_phases > earlier)
          failing[1 - from_low]++;
      end
    end
    pulses_in_reset(1'b0, failing[2]);
    pulses_in_reset(1'b1, failing[3]);
    pulse_watch = 1'b0;
    $display("rst_n at %0.2f to %0.2f ns from a rate switch: %0d of %0d offsets from low mode and %0d from high mode gave a short clk_cfg_out phase",
             -RESET_OFFSET_NS, -RESET_OFFSET_NS + (RESET_STEPS - 1) * RESET_OFFSET_STEP_NS, failing[0], RESET_STEPS, failing[1]);
    $display("rate_sel pulses of %0.2f to %0.2f ns in reset: %0d of %0d from high mode and %0d from low mode gave a short phase",
             PULSE_FIRST_NS, PULSE_FIRST_NS + (PULSE_STEPS - 1) * PULSE_STEP_NS, failing[2], PULSE_STEPS, failing[3]);
    $display("shortest clk_cfg_out high phase %0.3f ns, low phase %0.3f ns", pulse_high_ns, pulse_low_ns);

    // a frame in low mode under the reset values
    clean_default_frame();
  endtask

  // frames back to back, tap 1 reset in frame A and tap 3 in frame C
  localparam int WAIT_LINES = 8;
  localparam int WAIT_RESET_LINE = 5;
  localparam int WAIT_FRAMES = 4;

  task automatic run_seam_wait();
    power_up(1'b0);
    for (int k = 0; k < TAPS; k++)
      write_config(CONFIG_BASE, k);
    axi_write(REG_FRAME_LINES, WAIT_LINES);

    // seam matching stays off, because the base gains differ at every seam and a step would move the frames off
    // the base set
    axi_write(REG_CTRL, CTRL_UPDATE);
    clear_errors();

    for (int k = 0; k < TAPS; k++) begin
      set_frame(k, IMAGE_SCENE, WAIT_FRAMES * WAIT_LINES, SET_BASE, CHECK);
      split_lines[k] = WAIT_LINES;
      line_gap[k] = 0;
      frame_gap[k] = 0;
      split_frame(k, 0, IMAGE_SCENE, 0, SET_BASE, k == 1 ? SKIP : k == 0 || k == 2 ? SHAPE : CHECK);
      split_frame(k, 1, IMAGE_SCENE, 0, SET_BASE, CHECK);
      split_frame(k, 2, IMAGE_SCENE, 0, SET_BASE, k == 3 ? SKIP : k == 2 ? SHAPE : CHECK);
      split_frame(k, 3, IMAGE_SCENE, 0, SET_BASE, CHECK);
    end
    fork
      send_frames();
      begin
        wait_line(1, WAIT_RESET_LINE, 40);
        pulse_tap_reset(1);
        wait_line(3, 2 * WAIT_LINES + WAIT_RESET_LINE, 40);
        pulse_tap_reset(3);
      end
    join
    wait_outputs(4 * line_ns);
    expect_errors(0, ERR_SEAM, ERR_ALL);
    expect_errors(1, ERR_RESET | ERR_SEAM, ERR_ALL);
    expect_errors(2, ERR_SEAM, ERR_ALL);
    expect_errors(3, ERR_RESET | ERR_SEAM, ERR_ALL);
    for (int k = 0; k < TAPS; k++)
      expect_frames(k, 2);
  endtask

  // tap 0 loses the end of a frame's last line with its eof, so the short line is found at the next sof and
  // the padding overflows the FIFO in that frame's line 0
  localparam int CUT_LINE_GAP = 24;
  localparam int CUT_FRAME_GAP = 100;
  localparam int CUT_POINTS = 3;
  localparam int CUT_FRAMES = CUT_POINTS + 2;
  int cut_words [CUT_POINTS] = '{29, 12, 40};

  // corrections of every tap, and tap 0's flags, in line 2 of the frame after
  task automatic check_cut(int frame_index);
    logic [31:0] data;
    string after;
    after = $sformatf("after frame %0d", frame_index);
    if (frame_index > 0)
      after = {after, $sformatf(", line 0 after a cut of %0d words", cut_words[frame_index - 1])};
    if (frame_index < CUT_POINTS)
      after = {after, $sformatf(", last line cut by %0d words", cut_words[frame_index])};
    for (int k = 0; k < TAPS; k++)
      for (int i = 0; i < 2; i++) begin
        axi_read(tap_register(k, i == 0 ? TAP_ADJ_GAIN : TAP_ADJ_OFFSET), data);
        if (data !== 0)
          fail($sformatf("%s: tap %0d %s reads %h", after, k, i == 0 ? "ADJ_GAIN" : "ADJ_OFFSET", data));
      end
    axi_read(tap_register(0, TAP_ERR), data);
    $display("%s: tap 0 ERR %h", after, data);
    if (frame_index < CUT_POINTS && !(data & ERR_SHORT))
      fail($sformatf("%s: tap 0 flagged no short line, ERR %h", after, data));
    if (frame_index == 0 && !(data & ERR_OVERFLOW))
      fail($sformatf("%s: tap 0 did not overflow, so the case is not reached, ERR %h", after, data));
    axi_write(tap_register(0, TAP_ERR), ERR_ALL);
  endtask

  // the clean frame of the edge image agrees at every seam, so it serves for every frame of the run
  task automatic run_overflow_frame();
    power_up(1'b0);
    sensor_setup(EDGE_LINES, EDGE_BRIGHT_LEVEL);
    clear_errors();
    for (int k = 0; k < TAPS; k++) begin
      set_frame(k, IMAGE_EDGE, CUT_FRAMES * EDGE_LINES, SET_EDGE_CLEAN, CHECK);
      split_lines[k] = EDGE_LINES;
      line_gap[k] = CUT_LINE_GAP;
      frame_gap[k] = CUT_FRAME_GAP;
      for (int f = 0; f < CUT_FRAMES; f++)
        split_frame(k, f, IMAGE_EDGE, EDGE_LINES, SET_EDGE_CLEAN, k < 2 && f < CUT_FRAMES - 1 ? SHAPE : CHECK);
    end
    for (int f = 0; f < CUT_POINTS; f++)
      split_cut[0][f] = cut_words[f];
    fork
      send_frames();
      for (int f = 1; f < CUT_FRAMES; f++) begin
        wait_line(TAPS - 1, f * EDGE_LINES + 2);
        check_cut(f - 1);
      end
    join
    wait_outputs(4 * line_ns);
    expect_no_adjustment();
    expect_errors(0, 0, ERR_ALL);
    expect_errors(1, 0, ERR_ALL & ~ERR_SEAM);
    expect_errors(2, 0, ERR_ALL);
    expect_errors(3, 0, ERR_ALL);
    expect_frames(0, 1);
    expect_frames(1, 1);
    expect_frames(2, CUT_FRAMES);
    expect_frames(3, CUT_FRAMES);
  endtask

  // watchdog
  real watchdog_ns = 150000.0;

  // a run that follows another in the same simulation has a watchdog of its own from its start
  real part_start_ns = 0.0;

  initial begin
    if ($test$plusargs("test=full_frame"))
      watchdog_ns = FULL_FRAME_WATCHDOG_NS;
    #(watchdog_ns);
    while ($realtime < part_start_ns + watchdog_ns)
      #(part_start_ns + watchdog_ns - $realtime);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "low": run_low();
      "rate_switch": run_rate_switch();
      "backpressure": run_backpressure();
      "stalls": run_stalls();
      "resets": run_resets();
      "reset_all": run_reset_all();
      "errors": run_errors();
      "silent": run_silent();
      "registers": run_registers();
      "seam": run_seam();
      "full_frame": run_full_frame();
      "seam_frame_start": run_seam_frame_start();
      "seam_rejoin": run_seam_rejoin();
      "rate_glitch": run_rate_glitch();
      "reset_glitch": run_reset_glitch();
      "seam_wait": run_seam_wait();
      "overflow_frame": run_overflow_frame();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

  task automatic report_run(string name);
    for (int k = 0; k < TAPS; k++)
      close_quiet(k);
    $display("line buffers idle through %0d core resets of the taps", quiet_resets);
    for (int k = 0; k < TAPS; k++)
      for (int e = 0; e < entry_count[k]; e++)
        if (wrong_beats[k][e] > 0)
          $display("tap %0d frame %0d (set %s): %0d beats wrong, the first at output line %0d beat %0d, the last at line %0d beat %0d",
                   k, e, set_names[entry_set[k][e]], wrong_beats[k][e], first_wrong[k][e] / BEATS, first_wrong[k][e] % BEATS,
                   last_wrong[k][e] / BEATS, last_wrong[k][e] % BEATS);
    $display("run %s: %0d frames matched per tap (%0d %0d %0d %0d), %0d beats taken, shortest clk_cfg_out phase %0.3f ns",
             name, frames_checked[0] + frames_checked[1] + frames_checked[2] + frames_checked[3],
             frames_checked[0], frames_checked[1], frames_checked[2], frames_checked[3],
             beats_taken[0] + beats_taken[1] + beats_taken[2] + beats_taken[3], min_cfg_phase_ns);
  endtask

  // a following run starts from power-up with the bench's frame records empty; failures so far still count
  task automatic clear_records();
    for (int k = 0; k < TAPS; k++) begin
      set_frame(k, IMAGE_SCENE, 8, SET_BASE, CHECK);
      entry_count[k] = 0;
      current[k] = -1;
      state[k] = IDLE;
      out_line[k] = 0;
      out_beat[k] = 0;
      frames_checked[k] = 0;
      beats_taken[k] = 0;
      fault_line[k] = 0;
    end
    mismatches = 0;
    printed_errors = 0;
    min_cfg_phase_ns = 1.0e9;
    quiet_resets = 0;
    stall_period = 0;
    hold_low = 1'b0;
  endtask

  string test;
  string next;

  initial begin
    for (int k = 0; k < TAPS; k++)
      set_frame(k, IMAGE_SCENE, 8, SET_BASE, CHECK);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_test(test);
    report_run(test);

    // sign-off takes twelve runs at most, so a run can carry more, named in a comma-separated list
    if (!$value$plusargs("then=%s", next))
      next = "";
    while (next.len() > 0) begin
      int comma;
      string name;
      comma = next.len();
      for (int i = next.len() - 1; i >= 0; i--)
        if (next[i] == ",")
          comma = i;
      name = next.substr(0, comma - 1);
      next = comma < next.len() - 1 ? next.substr(comma + 1, next.len() - 1) : "";
      clear_records();
      part_start_ns = $realtime;
      run_test(name);
      report_run(name);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
