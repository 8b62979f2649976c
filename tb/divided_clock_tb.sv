// ------------------------------------------------------------------
// divided_clock_tb.sv : divided clock edges after every reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module divided_clock_tb;

  localparam real CORE_PERIOD_NS   = 1.0;
  localparam real RING_PERIOD_NS   = 5.0;
  localparam real SCAN_PERIOD_NS   = 10.0;
  localparam int  RESET_CYCLES     = 32;
  localparam int  FIRST_EDGE       = 4;
  localparam real GUARD_NS         = 0.05;
  localparam real CHECK_DELAY_NS   = 0.25;
  localparam real RELEASE_DELAY_NS = 0.001;
  localparam int  REPORT_LIMIT     = 12;

  localparam int FREE    = 0;
  localparam int CHECKED = 1;

  // ================================================================
  // Ports and clocks
  // ================================================================

  logic clk_core   = 1'b0;
  logic ring_clk   = 1'b0;
  logic scan_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic ring_rst_n = 1'b0;
  logic test_mode  = 1'b0;
  logic scan_en    = 1'b0;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(SCAN_PERIOD_NS / 2) scan_clk = ~scan_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  initial begin
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

`ifdef NETLIST

  wire [1023:0] mac_data;
  wire [127:0]  mac_control;
  wire [15:0]   mac_valid;
  wire          mac_strobe;
  wire [7:0]    ring_out_data;
  wire          ring_out_frame;
  wire [15:0]   scan_out;

  pcs_rx dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .pma_data       (256'b0),
    .pma_valid      (8'b0),
    .mac_data       (mac_data),
    .mac_control    (mac_control),
    .mac_valid      (mac_valid),
    .mac_strobe     (mac_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // The flat netlist keeps the instance names of clock_reset, so the
  // root gate pins are reached by their escaped names
  wire core_root      = dut.\u_clock_reset.u_div2_root_gate.u_cell .CLK;
  wire div4_gate_root = dut.\u_clock_reset.u_div4_root_gate.u_cell .CLK;
  wire clk_div2       = dut.\u_clock_reset.u_div2_root_gate.u_cell .GCLK;
  wire clk_div4       = dut.\u_clock_reset.u_div4_root_gate.u_cell .GCLK;

`else

  wire       clk_core_root;
  wire       clk_div2_root;
  wire       clk_div4_root;
  wire       ring_clk_root;
  wire [7:0] lane_clk_core;
  wire [7:0] lane_clk_div2;
  wire [7:0] lane_clk_div4;
  wire       rst_core;
  wire       rst_div2;
  wire       rst_div4;
  wire       ring_rst;
  wire       div4_phase;
  wire       mac_strobe;

  clock_reset dut (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .lane_clock_enable (8'hFF),
    .clk_core_root     (clk_core_root),
    .clk_div2_root     (clk_div2_root),
    .clk_div4_root     (clk_div4_root),
    .ring_clk_root     (ring_clk_root),
    .lane_clk_core     (lane_clk_core),
    .lane_clk_div2     (lane_clk_div2),
    .lane_clk_div4     (lane_clk_div4),
    .rst_core          (rst_core),
    .rst_div2          (rst_div2),
    .rst_div4          (rst_div4),
    .ring_rst          (ring_rst),
    .div4_phase        (div4_phase),
    .mac_strobe        (mac_strobe)
  );

  wire core_root      = dut.u_div2_root_gate.u_cell.CLK;
  wire div4_gate_root = dut.u_div4_root_gate.u_cell.CLK;
  wire clk_div2       = dut.u_div2_root_gate.u_cell.GCLK;
  wire clk_div4       = dut.u_div4_root_gate.u_cell.GCLK;

`endif

  // ================================================================
  // Settings and counters
  // ================================================================

  // held_edges is the number of clk_core edges after rst_n rises on
  // which the root gates may still pass clk_core as they do in reset. At
  // its default of 0 the first rise after the release must come on edge
  // FIRST_EDGE, with no rise before it.
  integer seed;
  int     resets;
  int     window_ps;
  int     held_edges;
  int     longest;

  int     mode;
  int     edges_since_release;
  int     last_phase;
  int     reset_edges;

  int     core_edges;
  int     checked_edges;
  int     checked_reset;
  int     checked_div2;
  int     checked_div4;
  int     first_edges;
  int     releases;
  int     misses;
  int     misses_reset;
  int     misses_early;
  int     misses_regular;
  int     deposits_ones;
  int     deposits_random;
  int     resets_minimum;
  int     resets_random;
  int     phase_bins [2][4];

  function automatic int random_below(int limit);
    return $unsigned($random(seed)) % limit;
  endfunction

  // Offsets on a 1 ps grid inside the guard band around each edge
  function automatic real random_offset();
    int span;
    span = int'((CORE_PERIOD_NS - 2 * GUARD_NS) * 1000.0);
    return GUARD_NS + random_below(span + 1) / 1000.0;
  endfunction

  task automatic miss(input string text);
    if (misses < REPORT_LIMIT)
      $display("miss at %0.3f ns: %s", $realtime, text);
    misses++;
  endtask

  // ================================================================
  // Start states
  // ================================================================

  // Bits: div2_q, div4_q, div4_level_q, strobe_enable_q, then stage1_q
  // and stage2_q of the clk_core, clk_div2 and clk_div4 synchronizers
  logic [9:0] deposit_value;

  task automatic deposit(input logic [9:0] state);
    deposit_value = state;
`ifdef NETLIST
    // The cell models keep state in UDPs, which take no deposit. The flop
    // output is forced until the flop's next clock edge or reset, so the
    // UDP captures a next state computed from the forced values and then
    // drives the net itself.
    force dut.\u_clock_reset.div2_q .int_fwire_IQN                      = ~deposit_value[0];
    force dut.\u_clock_reset.div4_q .int_fwire_IQN                      = ~deposit_value[1];
    force dut.\u_clock_reset.div4_level_q .int_fwire_IQN                = ~deposit_value[2];
    force dut.\u_clock_reset.strobe_enable_q .int_fwire_IQN             = ~deposit_value[3];
    force dut.\u_clock_reset.u_core_reset_sync.stage1_q .int_fwire_IQN  = ~deposit_value[4];
    force dut.\u_clock_reset.u_core_reset_sync.stage2_q .int_fwire_IQN  = ~deposit_value[5];
    force dut.\u_clock_reset.u_div2_reset_sync.stage1_q .int_fwire_IQN  = ~deposit_value[6];
    force dut.\u_clock_reset.u_div2_reset_sync.stage2_q .int_fwire_IQN  = ~deposit_value[7];
    force dut.\u_clock_reset.u_div4_reset_sync.stage1_q .int_fwire_IQN  = ~deposit_value[8];
    force dut.\u_clock_reset.u_div4_reset_sync.stage2_q .int_fwire_IQN  = ~deposit_value[9];

    fork
      begin
        @(posedge dut.\u_clock_reset.div2_q .CLK);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.div2_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.div4_q .CLK);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.div4_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.div4_level_q .CLK);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.div4_level_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.strobe_enable_q .CLK);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.strobe_enable_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_core_reset_sync.stage1_q .CLK
          or negedge dut.\u_clock_reset.u_core_reset_sync.stage1_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_core_reset_sync.stage1_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_core_reset_sync.stage2_q .CLK
          or negedge dut.\u_clock_reset.u_core_reset_sync.stage2_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_core_reset_sync.stage2_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_div2_reset_sync.stage1_q .CLK
          or negedge dut.\u_clock_reset.u_div2_reset_sync.stage1_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_div2_reset_sync.stage1_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_div2_reset_sync.stage2_q .CLK
          or negedge dut.\u_clock_reset.u_div2_reset_sync.stage2_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_div2_reset_sync.stage2_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_div4_reset_sync.stage1_q .CLK
          or negedge dut.\u_clock_reset.u_div4_reset_sync.stage1_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_div4_reset_sync.stage1_q .int_fwire_IQN;
      end
      begin
        @(posedge dut.\u_clock_reset.u_div4_reset_sync.stage2_q .CLK
          or negedge dut.\u_clock_reset.u_div4_reset_sync.stage2_q .RESETN);
        #(RELEASE_DELAY_NS) release dut.\u_clock_reset.u_div4_reset_sync.stage2_q .int_fwire_IQN;
      end
    join
`else
    dut.div2_q                     = state[0];
    dut.div4_q                     = state[1];
    dut.div4_level_q               = state[2];
    dut.strobe_enable_q            = state[3];
    dut.u_core_reset_sync.stage1_q = state[4];
    dut.u_core_reset_sync.stage2_q = state[5];
    dut.u_div2_reset_sync.stage1_q = state[6];
    dut.u_div2_reset_sync.stage2_q = state[7];
    dut.u_div4_reset_sync.stage1_q = state[8];
    dut.u_div4_reset_sync.stage2_q = state[9];
`endif
  endtask

  // ================================================================
  // Edge checks
  // ================================================================

  int      div2_rises = 0;
  int      div4_rises = 0;
  realtime div2_time;
  realtime div4_time;

  always @(posedge clk_div2) begin
    if (core_root !== 1'b1)
      miss("clk_div2 rose while the clk_core root was not high");
    div2_rises++;
    div2_time = $realtime;
  end

  always @(posedge clk_div4) begin
    if (core_root !== 1'b1)
      miss("clk_div4 rose while the clk_core root was not high");
    div4_rises++;
    div4_time = $realtime;
  end

  always @(core_root or div4_gate_root or clk_div2 or clk_div4) begin
    if ($realtime > 0 && (^{core_root, div4_gate_root, clk_div2, clk_div4}) === 1'bx)
      miss($sformatf("unknown clock, clk_core root %b, clk_div2 %b, clk_div4 %b",
                     core_root, clk_div2, clk_div4));
  end

  // The expectation is taken at the edge, and the gate outputs are read
  // a quarter period later, after every rise that the edge can cause.
  // Every rise counted since the last check must fall within the window
  // after this edge.
  always @(posedge core_root) begin : edge_check
    realtime edge_time;
    bit      known;
    bit      in_reset;
    bit      expect_div2;
    bit      expect_div4;
    bit      seen_div2;
    bit      seen_div4;
    string   where;
    int      count;

    edge_time = $realtime;
    core_edges++;
    known       = 1'b0;
    in_reset    = rst_n !== 1'b1;
    count       = 0;
    expect_div2 = 1'b0;
    expect_div4 = 1'b0;

    // Expected edges
    if (in_reset) begin
      known       = 1'b1;
      expect_div2 = 1'b1;
      expect_div4 = 1'b1;
      reset_edges++;
      where = "while rst_n is low";
    end else if (mode == CHECKED) begin
      edges_since_release++;
      count = edges_since_release;
      known = 1'b1;
      if (count <= held_edges) begin
        expect_div2 = 1'b1;
        expect_div4 = 1'b1;
      end else if (count >= FIRST_EDGE) begin
        expect_div2 = ((count - FIRST_EDGE) % 2) == 0;
        expect_div4 = ((count - FIRST_EDGE) % 4) == 0;
        last_phase  = (count - FIRST_EDGE) % 4;
      end
      where = $sformatf("on edge %0d after rst_n rose", count);
    end

    #(CHECK_DELAY_NS);

    // Observed edges
    if (div2_rises > 1)
      miss($sformatf("clk_div2 rose %0d times at the edge of %0.3f ns", div2_rises, edge_time));
    if (div4_rises > 1)
      miss($sformatf("clk_div4 rose %0d times at the edge of %0.3f ns", div4_rises, edge_time));
    if (div2_rises > 0 && (div2_time < edge_time || $rtoi((div2_time - edge_time) * 1000.0 + 0.5) > window_ps))
      miss($sformatf("clk_div2 rose at %0.3f ns, off the clk_core root edge of %0.3f ns",
                     div2_time, edge_time));
    if (div4_rises > 0 && (div4_time < edge_time || $rtoi((div4_time - edge_time) * 1000.0 + 0.5) > window_ps))
      miss($sformatf("clk_div4 rose at %0.3f ns, off the clk_core root edge of %0.3f ns",
                     div4_time, edge_time));
    if ((^{clk_div2, clk_div4}) === 1'bx)
      miss($sformatf("unknown divided clock at the check after the edge of %0.3f ns", edge_time));
    if (div4_gate_root !== core_root)
      miss("the two root gates see different clk_core roots");
    seen_div2 = div2_rises > 0;
    seen_div4 = div4_rises > 0;
    div2_rises = 0;
    div4_rises = 0;

    if (seen_div4 && !seen_div2)
      miss($sformatf("clk_div4 rose without clk_div2 at %0.3f ns", edge_time));

    if (known) begin
      if (seen_div2 != expect_div2 || seen_div4 != expect_div4) begin
        if (in_reset)
          misses_reset++;
        else if (count < FIRST_EDGE)
          misses_early++;
        else
          misses_regular++;
      end
      if (seen_div2 != expect_div2)
        miss({"clk_div2 ", seen_div2 ? "rose " : "did not rise ", where});
      if (seen_div4 != expect_div4)
        miss({"clk_div4 ", seen_div4 ? "rose " : "did not rise ", where});
      if (in_reset) begin
        checked_reset++;
      end else begin
        checked_edges++;
        if (seen_div2 && expect_div2)
          checked_div2++;
        if (seen_div4 && expect_div4)
          checked_div4++;
        if (count == FIRST_EDGE && seen_div2 && seen_div4)
          first_edges++;
      end
    end
  end

  // ================================================================
  // Resets
  // ================================================================

  // Assert rst_n a random time after an edge, hold it for whole cycles,
  // and release it at a random time after a later edge. Both changes
  // stay out of the guard band, where zero-delay simulation would order
  // rst_n and the synchronizer clock arbitrarily.
  task automatic reset_pulse(input bit minimum, input int assert_phase, input int release_phase);
    real assert_offset;
    real release_offset;
    int  cycles;

    // Random lengths run from one cycle above the minimum to the longest
    // asked for. A known assertion phase lets the length pick the phase
    // in which the divider would have been at the release.
    assert_offset = random_offset();
    if (minimum) begin
      cycles         = RESET_CYCLES;
      release_offset = assert_offset;
      release_phase  = assert_phase;
      resets_minimum++;
    end else begin
      cycles         = RESET_CYCLES + 1 + random_below(longest - RESET_CYCLES);
      release_offset = random_offset();
      if (assert_phase >= 0)
        cycles = cycles - ((assert_phase + cycles - release_phase) % 4 + 4) % 4;
      if (cycles <= RESET_CYCLES)
        cycles = cycles + 4;
      resets_random++;
    end

    #(assert_offset);
    rst_n = 1'b0;
    reset_edges = 0;
    repeat (cycles) @(posedge core_root);
    #(release_offset);
    rst_n = 1'b1;
    mode = CHECKED;
    edges_since_release = 0;
    releases++;

    if (reset_edges != cycles)
      miss($sformatf("%0d clk_core root edges during a reset of %0d cycles", reset_edges, cycles));
    if (assert_phase >= 0)
      phase_bins[minimum ? 0 : 1][(assert_phase + cycles) % 4]++;
  endtask

  initial begin : stimulus
    logic [9:0] state;
    int         step;
    int         target_phase;
    bit         minimum;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("resets=%d", resets))
      resets = 160;
    if (!$value$plusargs("window_ps=%d", window_ps))
      window_ps = 0;
    if (!$value$plusargs("held_edges=%d", held_edges))
      held_edges = 0;
    if (!$value$plusargs("longest=%d", longest))
      longest = 96;
    if (longest < RESET_CYCLES + 8)
      $fatal(1, "longest reset of %0d cycles leaves no random lengths", longest);
    if (window_ps >= CHECK_DELAY_NS * 1000.0)
      $fatal(1, "window of %0d ps reaches the check delay", window_ps);
    if (held_edges >= FIRST_EDGE)
      $fatal(1, "%0d held edges reach the first edge %0d", held_edges, FIRST_EDGE);
    $display("settings: seed %0d, %0d resets of %0d to %0d cycles, window %0d ps, first edge %0d, held edges %0d",
             seed, resets, RESET_CYCLES, longest, window_ps, FIRST_EDGE, held_edges);

    mode       = FREE;
    last_phase = -1;

    // Power-up reset from all ones
    fork
      deposit('1);
    join_none
    #0.1;
    rst_n = 1'b0;
    deposits_ones++;
    repeat (RESET_CYCLES) @(posedge core_root);
    #0.6;
    rst_n = 1'b1;
    mode = CHECKED;
    edges_since_release = 0;
    releases++;
    repeat (FIRST_EDGE + 4 + random_below(9)) @(posedge core_root);

    // Further resets. Every other one follows a checked run and is
    // asserted in a chosen divider phase. The rest start from a state
    // deposited in the running divider and synchronizers.
    for (int index = 0; index < resets; index++) begin
      if (index % 2 == 0) begin
        step         = index / 2;
        target_phase = step % 4;
        minimum      = ((step / 4) % 2) == 0;
        do
          @(posedge core_root);
        while (edges_since_release < FIRST_EDGE || last_phase != target_phase);
        reset_pulse(minimum, target_phase, (target_phase + step / 8) % 4);
      end else begin
        if (index % 4 == 1) begin
          state = '1;
          deposits_ones++;
        end else begin
          state = 10'($random(seed));
          deposits_random++;
        end
        @(posedge core_root);
        #(CHECK_DELAY_NS + 0.1);
        mode = FREE;
        last_phase = -1;
        deposit(state);
        repeat (random_below(8)) @(posedge core_root);
        @(posedge core_root);
        reset_pulse(random_below(2) == 0, -1, -1);
      end
      repeat (FIRST_EDGE + 4 + random_below(9)) @(posedge core_root);
    end
    @(posedge core_root);
    #(CHECK_DELAY_NS + 0.1);

    // Verdict
    $display("resets %0d (%0d of minimum length, %0d random), start states %0d all ones and %0d random",
             releases, resets_minimum + 1, resets_random, deposits_ones, deposits_random);
    $display("release phase  0    1    2    3");
    $display("minimum length %-4d %-4d %-4d %-4d",
             phase_bins[0][0], phase_bins[0][1], phase_bins[0][2], phase_bins[0][3]);
    $display("random length  %-4d %-4d %-4d %-4d",
             phase_bins[1][0], phase_bins[1][1], phase_bins[1][2], phase_bins[1][3]);
    $display("clk_core edges: %0d in all, %0d checked in reset, %0d checked after release",
             core_edges, checked_reset, checked_edges);
    $display("edges checked after release: clk_div2 %0d, clk_div4 %0d, first edges %0d",
             checked_div2, checked_div4, first_edges);
    for (int kind = 0; kind < 2; kind++)
      for (int phase = 0; phase < 4; phase++)
        if (phase_bins[kind][phase] == 0)
          miss($sformatf("no %s reset released in divider phase %0d",
                         kind == 0 ? "minimum-length" : "random-length", phase));
    if (checked_div2 == 0 || checked_div4 == 0 || first_edges == 0)
      miss("no divided clock edges checked");
    if (misses) begin
      $display("edges missed: %0d in reset, %0d before the first edge, %0d from the first edge on",
               misses_reset, misses_early, misses_regular);
      $display("DIVCLK FAIL: %0d misses", misses);
      $fatal(1, "divided clock check failed");
    end
    $display("DIVCLK PASS: %0d clk_div2 and %0d clk_div4 edges checked after %0d resets",
             checked_div2, checked_div4, releases);
    $finish;
  end

  // A hang, for example a deposit that waits for a divided clock that
  // never comes, ends the run as a failure
  initial begin : watchdog
    int count;
    int cycles;
    if (!$value$plusargs("resets=%d", count))
      count = 160;
    if (!$value$plusargs("longest=%d", cycles))
      cycles = 96;
    #((count + 1) * (cycles + 64) * CORE_PERIOD_NS);
    $fatal(1, "DIVCLK FAIL: run passed its time limit");
  end

endmodule
