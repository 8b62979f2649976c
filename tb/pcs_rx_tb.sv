// ------------------------------------------------------------------
// pcs_rx_tb.sv : self-checking top-level testbench of pcs_rx
// ------------------------------------------------------------------
module pcs_rx_tb;
  import pcs_tb_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real LINE_BITS_PER_NS = 25.78125;
  localparam real LOAD_NS = 400.0;
  localparam real SNAPSHOT_AGE_NS = 400.0;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 8;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_LANE_ENABLE   = 8'h01;
  localparam logic [7:0] ADDR_PORT_START    = 8'h02;
  localparam logic [7:0] ADDR_MARKER_PERIOD = 8'h03;
  localparam logic [7:0] ADDR_CONTROL       = 8'h04;
  localparam logic [7:0] ADDR_LANE_STATUS   = 8'h10;
  localparam logic [7:0] ADDR_PORT_STATUS   = 8'h18;
  localparam logic [7:0] ADDR_BAD_HEADER    = 8'h20;
  localparam logic [7:0] ADDR_BIP_ERRORS    = 8'h28;
  localparam logic [7:0] ADDR_DECODE_ERRORS = 8'h30;
  localparam logic [7:0] ADDR_ALIGN_LOSSES  = 8'h40;

  // ================================================================
  // Ports and clocks
  // ================================================================

  logic          clk_core = 1'b0;
  logic          ring_clk = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic [255:0]  pma_data = '0;
  logic [7:0]    pma_valid = '0;
  wire  [1023:0] mac_data;
  wire  [127:0]  mac_control;
  wire  [15:0]   mac_valid;
  wire           mac_strobe;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_frame = 1'b0;
  wire  [7:0]    ring_out_data;
  wire           ring_out_frame;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  pcs_rx dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .pma_data       (pma_data),
    .pma_valid      (pma_valid),
    .mac_data       (mac_data),
    .mac_control    (mac_control),
    .mac_valid      (mac_valid),
    .mac_strobe     (mac_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string  test_name;
  int     seed;
  real    period_ns;
  real    ring_phase_ns;
  real    watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    ring_phase_ns = real'($urandom_range(4999, 1)) / 1000.0;
    // both resets fall just after time 0, so that the design sees an edge from any start state
    #(0.2 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    join_none
    run_test();
  end

  function automatic longint edges_of(real ns);
    return longint'($ceil(ns / period_ns));
  endfunction

  // ================================================================
  // Reset and edge bookkeeping
  // ================================================================

  longint core_edge;
  real    last_core_edge_ns = -1.0;
  bit     core_reset_active = 1'b1;
  longint reset_fall_edge = 1;
  longint reset_rise_edge = -1;
  int     resets_seen;

  always @(posedge clk_core) begin
    core_edge++;
    last_core_edge_ns = $realtime;
    if (!rst_n && !core_reset_active) begin
      core_reset_active = 1'b1;
      reset_fall_edge = core_edge;
    end
    if (rst_n && core_reset_active) begin
      core_reset_active = 1'b0;
      reset_rise_edge = core_edge;
      resets_seen++;
    end
  end

  // ================================================================
  // Stimulus and scoreboard state
  // ================================================================

  typedef enum int {PMA_QUIET, PMA_STREAM, PMA_FILE} pma_mode_t;

  lane_transmitter tx;
  port_stream      monitor_ports [$];
  port_stream      retiring_ports [$];
  pma_mode_t       pma_mode = PMA_QUIET;
  bit              full_rate;
  int              accumulator [8];
  int              hold_words [8];
  int              advance_bits [8];
  longint          lost_words [8];
  longint          pause_after_round [8] = '{default: -1};
  int              pause_words = 6;

  logic [15:0]     reg_lane_enable = 16'h00FF;
  logic [15:0]     reg_port_start = 16'h0001;
  logic [15:0]     reg_marker_period = 16'h4000;
  longint          align_losses [8];
  longint          slot_error_base [16];
  longint          bad_header_base [8];
  longint          bip_base [8];
  real             lane_disabled_ns [8];

  // ================================================================
  // PMA drive
  // ================================================================

  logic [263:0]    file_words [0:32767];
  longint          file_word_count;
  longint          file_word_index;

  function automatic void drive_pma(longint cycle);
    logic [255:0] data;
    logic [7:0]   valid;
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] word;
      bit slot;
      word = $urandom;
      slot = 0;
      if (pma_mode == PMA_STREAM) begin
        if (full_rate)
          slot = 1;
        else begin
          accumulator[lane] += 825;
          if (accumulator[lane] >= 1024) begin
            accumulator[lane] -= 1024;
            slot = 1;
          end
        end
        if (slot && hold_words[lane] > 0) begin
          slot = 0;
          hold_words[lane]--;
          lost_words[lane]++;
        end
        if (slot)
          word = tx.next_word(lane, cycle + 1);
        // words held back once the lane has sent a given round
        if (pause_after_round[lane] >= 0 && tx.last_round_captured[lane] >= pause_after_round[lane]) begin
          hold_words[lane] += pause_words;
          pause_after_round[lane] = -1;
        end
      end else if (pma_mode == PMA_FILE && file_word_index < file_word_count) begin
        slot = file_words[file_word_index + 1][256 + lane];
        if (slot)
          word = file_words[file_word_index + 1][32*lane +: 32];
      end
      valid[lane] = slot;
      data[32*lane +: 32] = word;
    end
    if (pma_mode == PMA_FILE && file_word_index < file_word_count)
      file_word_index++;
    pma_valid = valid;
    pma_data = data;
  endfunction

  // ================================================================
  // MAC monitor
  // ================================================================

  bit      strobe_previous;
  longint  last_strobe_cycle = -1;
  bit      awaiting_strobe = 1'b1;
  int      strobe_phase = -1;
  bit      output_zero_checked;
  longint  strobe_count;
  vector_port vector_ports [$];

  function automatic logic [15:0] slot_mask_of(int first_lane, int size);
    return ((16'h0001 << (2*size)) - 16'h0001) << (2*first_lane);
  endfunction

  function automatic void check_strobe(longint cycle, bit strobe);
    if (core_reset_active) begin
      if (cycle >= reset_fall_edge + 2 && strobe)
        tb_fail($sformatf("mac_strobe high in cycle %0d while rst_n is low", cycle));
      if (cycle >= reset_fall_edge + 16 && !output_zero_checked) begin
        output_zero_checked = 1'b1;
        if (mac_valid != 0 || mac_data != 0 || mac_control != 0)
          tb_fail($sformatf("mac_ outputs not 0 16 cycles after rst_n fell (valid %h)", mac_valid));
      end
      if (cycle >= reset_fall_edge + 16 && output_zero_checked && mac_valid != 0)
        tb_fail("mac_valid high while rst_n is low");
      awaiting_strobe = 1'b1;
      last_strobe_cycle = -1;
      return;
    end
    output_zero_checked = 1'b0;

    if (awaiting_strobe) begin
      if (strobe) begin
        int phase;
        awaiting_strobe = 1'b0;
        last_strobe_cycle = cycle;
        phase = int'((cycle - reset_rise_edge) % 4);
        $display("RESET %0d: rst_n held %0d cycles, first mac_strobe %0d cycles after release, clk_div4 phase %0d after the rising edge",
                 resets_seen, reset_rise_edge - reset_fall_edge, cycle - reset_rise_edge, phase);
        // The divider is held through reset, so every reset, the power-up
        // one too, gives one phase against the release of rst_n.
        if (strobe_phase < 0)
          strobe_phase = phase;
        else if (phase != strobe_phase)
          tb_fail($sformatf("clk_div4 phase %0d after this reset differs from phase %0d after the first reset",
                            phase, strobe_phase));
        if (cycle - reset_rise_edge > 8)
          tb_fail($sformatf("first mac_strobe %0d cycles after rst_n rose", cycle - reset_rise_edge));
      end else if (cycle - reset_rise_edge == 9) begin
        tb_fail("no mac_strobe within 8 cycles of rst_n rising");
      end
      return;
    end

    if (strobe) begin
      if (cycle - last_strobe_cycle != 4)
        tb_fail($sformatf("mac_strobe period %0d cycles instead of 4 (cycle %0d)", cycle - last_strobe_cycle, cycle));
      last_strobe_cycle = cycle;
      strobe_count++;
    end else if (cycle - last_strobe_cycle == 5) begin
      tb_fail($sformatf("mac_strobe missing in cycle %0d", cycle - 1));
    end
  endfunction

  function automatic void sample_mac(longint launch_edge);
    chars_t      slot_chars [16];
    logic [15:0] valid;
    logic [15:0] claimed;
    port_stream  keep [$];

    valid = mac_valid;
    for (int s = 0; s < 16; s++) begin
      slot_chars[s] = {mac_control[8*s +: 8], mac_data[64*s +: 64]};
      if (!valid[s] && slot_chars[s] != 0)
        tb_fail($sformatf("slot %0d invalid but carries %s", s, chars_text(slot_chars[s])));
    end

    if (pma_mode == PMA_FILE) begin
      claimed = '0;
      foreach (vector_ports[p]) begin
        logic [15:0] mask;
        mask = slot_mask_of(vector_ports[p].first_lane, vector_ports[p].size);
        vector_ports[p].check_cycle(slot_chars, valid & mask, launch_edge);
        claimed |= mask;
      end
      if ((valid & ~claimed) != 0)
        tb_fail($sformatf("slots %b valid outside every valid port", valid & ~claimed));
      return;
    end

    claimed = '0;
    foreach (retiring_ports[p]) begin
      port_stream port;
      logic [15:0] mask;
      port = retiring_ports[p];
      if (launch_edge > port.retire_edge)
        continue;
      mask = slot_mask_of(port.first_lane, port.size) & valid;
      if (mask == 0) begin
        keep.push_back(port);
      end else if (port.continues(slot_chars, mask)) begin
        keep.push_back(port);
        port.check_cycle(slot_chars, mask, launch_edge);
        claimed |= mask;
      end
    end
    retiring_ports = keep;

    foreach (monitor_ports[p]) begin
      port_stream port;
      logic [15:0] mask;
      port = monitor_ports[p];
      if (!port.valid_size)
        continue;
      port.tick(launch_edge);
      mask = slot_mask_of(port.first_lane, port.size) & valid & ~claimed;
      port.check_cycle(slot_chars, mask, launch_edge);
      claimed |= mask;
    end
    if ((valid & ~claimed) != 0)
      tb_fail($sformatf("slots %b valid at edge %0d outside every valid port", valid & ~claimed, launch_edge));
  endfunction

  always @(negedge clk_core) begin
    bit strobe;
    now_ns = $realtime;
    strobe = mac_strobe;
    check_strobe(core_edge, strobe);
    if (strobe && !core_reset_active)
      sample_mac(core_edge - 3);
    strobe_previous = strobe;
    drive_pma(core_edge);
  end

  // The mac_ outputs may change only at a clk_core edge that is a clk_div4 edge
  bit output_timing_checked;

  always @(mac_valid or mac_data or mac_control) begin
    if (output_timing_checked && !core_reset_active) begin
      now_ns = $realtime;
      if ($realtime != last_core_edge_ns)
        tb_fail("mac_ outputs changed between clk_core edges");
      else if (!strobe_previous)
        tb_fail($sformatf("mac_ outputs changed at clk_core edge %0d, which mac_strobe does not mark as a clk_div4 edge",
                          core_edge));
    end
  end

  // ================================================================
  // Register ring
  // ================================================================

  logic [9:0] ring_plan [$];
  bit         ring_reset_level;
  ring_frame  ring_pending [$];
  ring_frame  ring_current;
  ring_frame  ring_history_frame [8];
  int         ring_history_index [8];
  longint     ring_sample;
  longint     ring_release_sample = -100;
  bit         ring_previous_reset;
  bit         ring_previous_frame;
  longint     ring_frames_checked;

  // plan entries are {ring_rst_n, ring_in_frame, ring_in_data}
  always @(negedge ring_clk) begin
    if (ring_plan.size() > 0) begin
      logic [9:0] entry;
      entry = ring_plan.pop_front();
      ring_rst_n <= entry[9] & ring_reset_level;
      ring_in_frame <= entry[8];
      ring_in_data <= entry[8] ? entry[7:0] : 8'($urandom);
    end else begin
      ring_rst_n <= ring_reset_level;
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'($urandom);
    end
  end

  function automatic logic [7:0] ring_expected(ring_frame frame, int index, output bit free);
    bit performing;
    free = 0;
    performing = frame.bytes[0] == 8'h00 && frame.bytes.size() >= 2 && !frame.bytes[1][7];
    if (index == 0)
      return frame.bytes[0] - 8'h01;
    if (index == 1) begin
      free = performing && frame.planned_length < 5;
      return performing ? (frame.bytes[1] | 8'h80) : frame.bytes[1];
    end
    if ((index == 3 || index == 4) && performing && !frame.bytes[1][0])
      free = 1;
    return frame.bytes[index];
  endfunction

  always @(posedge ring_clk) begin
    bit reset_low;
    ring_frame frame;
    int index;
    int slot;
    now_ns = $realtime;
    ring_sample++;
    reset_low = !ring_rst_n;
    if (!reset_low && ring_previous_reset)
      ring_release_sample = ring_sample;

    // input side
    frame = null;
    index = -1;
    if (ring_in_frame) begin
      if (!ring_previous_frame) begin
        if (ring_pending.size() > 0)
          ring_current = ring_pending.pop_front();
        else begin
          ring_current = new;
          tb_fail("frame on ring_in that the bench did not send");
        end
        ring_current.start_sample = ring_sample;
        ring_current.must_drop = reset_low || ring_sample == ring_release_sample;
        ring_current.must_forward = !reset_low && ring_sample >= ring_release_sample + 8;
      end
      ring_current.bytes.push_back(ring_in_data);
      ring_current.byte_ns.push_back($realtime);
      ring_current.last_byte_ns = $realtime;
      if (reset_low)
        ring_current.must_forward = 0;
      frame = ring_current;
      index = ring_current.bytes.size() - 1;
    end else if (ring_previous_frame && ring_current != null) begin
      ring_current.input_done = 1;
      ring_current = null;
    end
    ring_previous_frame = ring_in_frame;

    // output side: the input seen four samples earlier leaves now
    if (ring_previous_reset && !reset_low && ring_out_frame)
      tb_fail("ring_out_frame high in the first cycle after ring_rst_n was low");
    else if (ring_previous_reset && reset_low && ring_out_frame)
      tb_fail("ring_out_frame high while ring_rst_n is low");
    if (ring_sample > 4) begin
      ring_frame seen;
      int seen_index;
      slot = int'((ring_sample - 4) % 8);
      seen = ring_history_frame[slot];
      seen_index = ring_history_index[slot];
      if (seen == null) begin
        if (ring_out_frame && !ring_previous_reset)
          tb_fail("ring_out_frame high with no frame on ring_in three edges earlier");
      end else begin
        if (seen_index == 0) begin
          seen.fate = ring_out_frame ? FATE_FORWARDED : FATE_DROPPED;
          if (seen.fate == FATE_FORWARDED && seen.must_drop)
            tb_fail("ring frame that started before ring_in_frame was low after ring_rst_n was forwarded");
          if (seen.fate == FATE_DROPPED && seen.must_forward && !ring_previous_reset && !reset_low)
            tb_fail($sformatf("ring frame (hop %02h command %02h address %02h) not forwarded three edges later",
                              seen.bytes[0], seen.bytes[1], seen.bytes.size() > 2 ? seen.bytes[2] : 8'h00));
        end
        if (seen.fate == FATE_FORWARDED) begin
          if (!ring_out_frame) begin
            if (reset_low || ring_previous_reset)
              seen.cut = 1;
            else if (!seen.cut)
              tb_fail($sformatf("forwarded ring frame cut short at byte %0d", seen_index));
          end else if (seen.cut) begin
            tb_fail("ring frame continues after ring_rst_n cut it");
          end else begin
            bit free;
            logic [7:0] expected;
            expected = ring_expected(seen, seen_index, free);
            if (!free && ring_out_data != expected)
              tb_fail($sformatf("ring_out byte %0d is %02h, expected %02h (frame %02h %02h ...)",
                                seen_index, ring_out_data, expected, seen.bytes[0], seen.bytes[1]));
            if (seen_index == 1 && free && ring_out_data[6:0] != seen.bytes[1][6:0])
              tb_fail("ring_out command bits changed");
            seen.out_bytes.push_back(ring_out_data);
          end
        end else if (ring_out_frame) begin
          tb_fail($sformatf("byte %0d of a dropped ring frame appears on ring_out", seen_index));
        end
        if (seen.input_done && seen_index == seen.bytes.size() - 1) begin
          seen.closed = 1;
          ring_frames_checked++;
        end
      end
    end

    ring_history_frame[ring_sample % 8] = frame;
    ring_history_index[ring_sample % 8] = index;
    ring_previous_reset = reset_low;
  end

  // ================================================================
  // Ring access
  // ================================================================

  task automatic ring_send(ring_frame frame, logic [7:0] bytes [$]);
    while (ring_plan.size() > 0)
      @(posedge ring_clk);
    frame.planned_length = bytes.size();
    ring_pending.push_back(frame);
    foreach (bytes[i])
      ring_plan.push_back({1'b1, 1'b1, bytes[i]});
    ring_plan.push_back({1'b1, 1'b0, 8'h00});
  endtask

  task automatic ring_wait(ring_frame frame);
    int count;
    count = 0;
    while (!frame.closed && count < 100) begin
      @(posedge ring_clk);
      count++;
    end
    if (!frame.closed)
      tb_fail("ring frame did not complete");
  endtask

  task automatic ring_access(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                             logic [15:0] data, int length, output ring_frame frame);
    logic [7:0] bytes [$];
    bytes = '{hop, command, address, data[7:0], data[15:8]};
    while (bytes.size() < length)
      bytes.push_back(8'($urandom));
    while (bytes.size() > length)
      void'(bytes.pop_back());
    frame = new;
    ring_send(frame, bytes);
    ring_wait(frame);
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] value);
    ring_frame frame;
    ring_access(8'h00, 8'h01, address, value, 5, frame);
    if (!frame.performed())
      tb_fail($sformatf("write of %04h to register %02h not performed", value, address));
    if (address == ADDR_LANE_ENABLE) begin
      for (int lane = 0; lane < 8; lane++)
        if (reg_lane_enable[lane] && !value[lane])
          lane_disabled_ns[lane] = $realtime;
      reg_lane_enable = {8'h00, value[7:0]};
    end
    if (address == ADDR_PORT_START)
      reg_port_start = {8'h00, value[7:1], 1'b1};
    if (address == ADDR_MARKER_PERIOD)
      reg_marker_period = (value < 16'd256) ? 16'd256 : value;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] value);
    ring_frame frame;
    ring_access(8'h00, 8'h00, address, 16'h0000, 5, frame);
    if (!frame.performed()) begin
      tb_fail($sformatf("read of register %02h not performed", address));
      value = 16'hxxxx;
    end else
      value = frame.read_value();
  endtask

  task automatic reg_check(logic [7:0] address, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      tb_fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, value,
                        expected, mask));
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // offset_ns from a falling clk_core edge, kept clear of the rising edge
  task automatic core_reset(int cycles, real offset_ns);
    if (offset_ns > 0.4 * period_ns && offset_ns < 0.6 * period_ns)
      offset_ns = 0.3 * period_ns;
    @(negedge clk_core);
    #(offset_ns);
    rst_n = 1'b0;
    foreach (monitor_ports[p])
      monitor_ports[p].expect_drop(core_edge + 16);
    repeat (cycles) @(posedge clk_core);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_reset_level = 1'b0;
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_reset_level = 1'b1;
    reg_lane_enable = 16'h00FF;
    reg_port_start = 16'h0001;
    reg_marker_period = 16'h4000;
  endtask

  // ================================================================
  // Stream setup and configuration changes
  // ================================================================

  function automatic real bits_per_ns();
    return full_rate ? 32.0 / period_ns : LINE_BITS_PER_NS;
  endfunction

  function automatic int reference_lane_of(port_stream port);
    int best;
    best = port.lane_of_identity[0];
    for (int j = 1; j < port.size; j++)
      if (lead_bits(port.lane_of_identity[j]) < lead_bits(best))
        best = port.lane_of_identity[j];
    return best;
  endfunction

  function automatic longint lead_bits(int lane);
    return longint'(advance_bits[lane]) - 32 * lost_words[lane];
  endfunction

  function automatic int expected_skew(int lane);
    port_stream port;
    longint least;
    port = tx.lane_port[lane];
    least = lead_bits(lane);
    for (int j = 0; j < port.size; j++)
      if (lead_bits(port.lane_of_identity[j]) < least)
        least = lead_bits(port.lane_of_identity[j]);
    return int'((lead_bits(lane) - least + 33) / 66);
  endfunction

  // Transmitter with lane skew and bit offsets; one lane at zero skew and one (lead_lane if given) at the maximum
  task automatic start_stream(logic [7:0] port_start, int period, bit full, real max_skew_ns,
                              longint first_marker, logic [7:0] tight = 8'h00, int lead_lane = -1);
    int low_lane;
    int high_lane;
    int max_bits;
    tx = new(period);
    tx.next_marker = first_marker;
    full_rate = full;
    tx.start(port_start);
    max_bits = int'(max_skew_ns * bits_per_ns());
    low_lane = $urandom_range(7, 0);
    if (lead_lane >= 0)
      low_lane = lead_lane;
    high_lane = (low_lane + $urandom_range(7, 1)) % 8;
    for (int lane = 0; lane < 8; lane++) begin
      advance_bits[lane] = $urandom_range(max_bits, 0);
      accumulator[lane] = $urandom_range(1023, 0);
    end
    advance_bits[low_lane] = max_bits;
    advance_bits[high_lane] = 0;
    // lanes whose skew must stay within 30 ns of each other
    for (int lane = 0; lane < 8; lane++)
      if (tight[lane])
        advance_bits[lane] = $urandom_range(int'(30.0 * bits_per_ns()), 0);
    for (int lane = 0; lane < 8; lane++)
      advance_bits[lane] += 200;
    for (int lane = 0; lane < 8; lane++)
      tx.advance(lane, advance_bits[lane]);
    foreach (tx.ports[p])
      tx.ports[p].reference_lane = reference_lane_of(tx.ports[p]);
    monitor_ports = tx.ports;
    pma_mode = PMA_STREAM;
    $display("stream: ports %02h, marker period %0d, %s, lane skew bits %p",
             port_start, period, full ? "pma_valid on every cycle" : "line rate", advance_bits);
  endtask

  // First reset and the configuration the stream was built for
  task automatic power_up(logic [7:0] port_start, logic [7:0] lane_enable, int period);
    rst_n = 1'b0;
    ring_reset_level = 1'b0;
    repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
    ring_reset_level = 1'b1;
    repeat (CORE_RESET_CYCLES + 8) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    output_timing_checked = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (period != 16384)
      reg_write(ADDR_MARKER_PERIOD, 16'(period));
    if (port_start != 8'h01)
      reg_write(ADDR_PORT_START, {8'h00, port_start});
    if (lane_enable != 8'hFF)
      set_lane_enable(lane_enable);
  endtask

  function automatic bit port_enabled(port_stream port, logic [7:0] enable);
    for (int j = 0; j < port.size; j++)
      if (!enable[port.first_lane + j])
        return 0;
    return 1;
  endfunction

  task automatic set_lane_enable(logic [7:0] value);
    logic [7:0] previous;
    longint load_edge;
    previous = reg_lane_enable[7:0];
    reg_write(ADDR_LANE_ENABLE, {8'h00, value});
    load_edge = core_edge + edges_of(LOAD_NS) + 16;
    foreach (monitor_ports[p]) begin
      port_stream port;
      port = monitor_ports[p];
      if (port_enabled(port, previous) && !port_enabled(port, value)) begin
        port.expect_drop(load_edge);
        port.block_after(load_edge);
        align_losses[port.first_lane]++;
      end
      if (port_enabled(port, value))
        port.unblock();
    end
  endtask

  // Wait until the latest marker has left every lane, then change ports at the next marker
  typedef enum int {BY_WRITE, BY_RING_RESET} change_t;

  task automatic change_ports(logic [7:0] port_start, int period, change_t how, int decoy = -1);
    longint marker_round;
    longint switch_round;
    longint load_edge;
    port_stream next_ports [$];
    bit found;

    marker_round = tx.next_marker - tx.marker_period;
    for (int lane = 0; lane < 8; lane++)
      while (tx.last_marker_round[lane] < marker_round)
        @(posedge clk_core);
    switch_round = marker_round + tx.marker_period;
    if (tx.round > switch_round)
      tb_fail("stream change too late for its marker");
    tx.schedule_switch(switch_round, port_start, period, 1, next_ports);
    foreach (next_ports[p])
      next_ports[p].reference_lane = reference_lane_of(next_ports[p]);

    if (how == BY_WRITE) begin
      if (decoy >= 0)
        reg_write(ADDR_PORT_START, 16'(decoy));
      if (16'(period) != reg_marker_period)
        reg_write(ADDR_MARKER_PERIOD, 16'(period));
      if ({8'h00, port_start | 8'h01} != reg_port_start)
        reg_write(ADDR_PORT_START, {8'h00, port_start});
    end else begin
      ring_reset(RING_RESET_CYCLES);
    end
    load_edge = core_edge + edges_of(LOAD_NS) + 16;

    foreach (monitor_ports[p]) begin
      found = 0;
      foreach (next_ports[q])
        if (next_ports[q] == monitor_ports[p])
          found = 1;
      if (!found) begin
        monitor_ports[p].retire_edge = load_edge;
        retiring_ports.push_back(monitor_ports[p]);
      end
    end
    monitor_ports = next_ports;
    foreach (monitor_ports[p])
      if (!port_enabled(monitor_ports[p], reg_lane_enable[7:0]))
        monitor_ports[p].block_after(core_edge);
    $display("ports changed to %02h, marker period %0d, at round %0d", port_start, period, switch_round);
  endtask

  // Every valid and enabled port delivering, each that had to drop alignment aligned again
  task automatic wait_running(real timeout_ns, string what);
    longint deadline;
    bit all;
    deadline = core_edge + edges_of(timeout_ns);
    forever begin
      repeat (64) @(posedge clk_core);
      all = 1;
      foreach (monitor_ports[p]) begin
        port_stream port;
        port = monitor_ports[p];
        if (!port.valid_size || !port_enabled(port, reg_lane_enable[7:0]))
          continue;
        if (port.state != RUN || port.needs_restart || port.last_delivery_edge < core_edge - 64)
          all = 0;
      end
      if (all) begin
        $display("%0.1f ns: %s: every port delivering", $realtime, what);
        // status reads return snapshots up to 400 ns old
        #(LOAD_NS + 100.0);
        return;
      end
      if (core_edge > deadline) begin
        foreach (monitor_ports[p])
          if (monitor_ports[p].valid_size && port_enabled(monitor_ports[p], reg_lane_enable[7:0]) &&
              (monitor_ports[p].state != RUN || monitor_ports[p].needs_restart))
            tb_fail($sformatf("%s: %s not delivering after %0.0f ns", what, monitor_ports[p].name(), timeout_ns));
        return;
      end
    end
  endtask

  // Marker periods as time, for timeouts
  function automatic real periods_ns(real count);
    return count * real'(tx.marker_period) * 66.0 / bits_per_ns();
  endfunction

  // ================================================================
  // Status and counter checks
  // ================================================================

  // Reads of a disabled lane wait until its load, lane reset and the snapshot age have passed
  task automatic wait_disable_visible(int lane);
    real visible_ns;
    visible_ns = lane_disabled_ns[lane] + LOAD_NS + 16.0 * period_ns + SNAPSHOT_AGE_NS;
    if ($realtime < visible_ns)
      #(visible_ns - $realtime);
  endtask

  task automatic check_lane_status(int lane, bit aligned, string what);
    logic [15:0] value;
    port_stream port;
    int identity;
    int skew;
    if (!reg_lane_enable[lane]) begin
      wait_disable_visible(lane);
      reg_read(ADDR_LANE_STATUS + 8'(lane), value);
      if (value !== 16'h0000)
        tb_fail($sformatf("%s: LANE_STATUS %0d of a disabled lane reads %04h, expected 0000", what, lane, value));
      return;
    end
    reg_read(ADDR_LANE_STATUS + 8'(lane), value);
    port = tx.lane_port[lane];
    identity = (tx.identity_override[lane] >= 0) ? tx.identity_override[lane] : port.identity_of_lane(lane);
    if (value[1:0] != 2'b11 || value[6] != 1'b1 || value[5] != aligned || value[4:2] != 3'(identity))
      tb_fail($sformatf("%s: LANE_STATUS %0d reads %04h, expected locks 11, identity %0d, aligned %0d, enabled 1",
                        what, lane, value, identity, aligned));
    skew = expected_skew(lane);
    if (aligned && (int'(value[15:8]) > skew + 2 || int'(value[15:8]) < skew - 2))
      tb_fail($sformatf("%s: LANE_STATUS %0d skew %0d blocks, expected %0d within 2", what, lane, value[15:8], skew));
  endtask

  task automatic check_port_status(int first_lane, bit aligned, bit size_error, int cause, string what);
    logic [15:0] value;
    reg_read(ADDR_PORT_STATUS + 8'(first_lane), value);
    if (value[0] != aligned || value[1] != size_error || (cause >= 0 && int'(value[7:4]) != cause))
      tb_fail($sformatf("%s: PORT_STATUS %0d reads %04h, expected aligned %0d, size error %0d, cause %0d",
                        what, first_lane, value, aligned, size_error, cause));
  endtask

  task automatic check_all_status(string what);
    foreach (monitor_ports[p]) begin
      port_stream port;
      bit aligned;
      port = monitor_ports[p];
      aligned = port.valid_size && port_enabled(port, reg_lane_enable[7:0]);
      check_port_status(port.first_lane, aligned, !port.valid_size, -1, what);
      if (port.valid_size)
        for (int j = 0; j < port.size; j++)
          check_lane_status(port.first_lane + j, aligned, what);
    end
  endtask

  function automatic longint slot_errors_seen(int slot);
    longint total;
    total = 0;
    foreach (tx.all_ports[p])
      total += tx.all_ports[p].slot_errors[slot];
    return total;
  endfunction

  task automatic check_counters(string what);
    logic [15:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(ADDR_BAD_HEADER + 8'(lane), value);
      if (longint'(value) != tx.expect_bad_header[lane] - bad_header_base[lane])
        tb_fail($sformatf("%s: BAD_HEADER %0d reads %0d, expected %0d", what, lane, value,
                          tx.expect_bad_header[lane] - bad_header_base[lane]));
      reg_read(ADDR_BIP_ERRORS + 8'(lane), value);
      if (tx.count_bip[lane] && longint'(value) != tx.expect_bip[lane] - bip_base[lane])
        tb_fail($sformatf("%s: BIP_ERRORS %0d reads %0d, expected %0d", what, lane, value,
                          tx.expect_bip[lane] - bip_base[lane]));
    end
    for (int slot = 0; slot < 16; slot++) begin
      reg_read(ADDR_DECODE_ERRORS + 8'(slot), value);
      if (longint'(value) != slot_errors_seen(slot) - slot_error_base[slot])
        tb_fail($sformatf("%s: DECODE_ERRORS %0d reads %0d, expected %0d", what, slot, value,
                          slot_errors_seen(slot) - slot_error_base[slot]));
    end
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(ADDR_ALIGN_LOSSES + 8'(lane), value);
      if (reg_port_start[lane] && longint'(value) != align_losses[lane])
        tb_fail($sformatf("%s: ALIGN_LOSSES %0d reads %0d, expected %0d", what, lane, value, align_losses[lane]));
    end
  endtask

  // Counters are cleared by a ring write; later expectations count from here
  task automatic clear_counters();
    reg_write(ADDR_CONTROL, 16'h0001);
    for (int lane = 0; lane < 8; lane++) begin
      bad_header_base[lane] = tx.expect_bad_header[lane];
      bip_base[lane] = tx.expect_bip[lane];
      align_losses[lane] = 0;
    end
    for (int slot = 0; slot < 16; slot++)
      slot_error_base[slot] = slot_errors_seen(slot);
  endtask

  // Counts of a disabled lane start again from 0
  task automatic lane_counters_after_disable(int lane);
    logic [15:0] value;
    wait_disable_visible(lane);
    reg_read(ADDR_BAD_HEADER + 8'(lane), value);
    if (value !== 16'h0000)
      tb_fail($sformatf("BAD_HEADER %0d of a disabled lane reads %0d, expected 0 (%0d counted before the disable)",
                        lane, value, tx.expect_bad_header[lane] - bad_header_base[lane]));
    reg_read(ADDR_BIP_ERRORS + 8'(lane), value);
    if (value !== 16'h0000)
      tb_fail($sformatf("BIP_ERRORS %0d of a disabled lane reads %0d, expected 0 (%0d counted before the disable)",
                        lane, value, tx.expect_bip[lane] - bip_base[lane]));
    bad_header_base[lane] = tx.expect_bad_header[lane];
    bip_base[lane] = tx.expect_bip[lane];
  endtask

  // Let the line and the snapshots catch up with the stream
  task automatic settle();
    #(LOAD_NS + 600.0);
  endtask

  // ================================================================
  // Tests
  // ================================================================


  task automatic wait_captured(int lane, longint at_round);
    while (tx.last_round_captured[lane] < at_round)
      @(posedge clk_core);
  endtask

  task automatic run_cycles(longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic port_stream port_at(int first_lane);
    foreach (monitor_ports[p])
      if (monitor_ports[p].first_lane == first_lane)
        return monitor_ports[p];
    return null;
  endfunction

  // Counts that start again after rst_n cleared the datapath's counters
  function automatic void rebase_counters();
    for (int lane = 0; lane < 8; lane++) begin
      bad_header_base[lane] = tx.expect_bad_header[lane];
      bip_base[lane] = tx.expect_bip[lane];
      align_losses[lane] = 0;
    end
    for (int slot = 0; slot < 16; slot++)
      slot_error_base[slot] = slot_errors_seen(slot);
  endfunction

  // ----------------------------------------------------------------
  // Sustained line-rate workload, default marker period
  // ----------------------------------------------------------------

  task automatic test_workload();
    longint window_cycles;
    longint window_start;
    longint blocks;
    real    start_ns;
    real    end_ns;
    real    gbps;

    start_stream(8'h01, 16384, 0, 180.0, 400);
    power_up(8'h01, 8'hFF, 16384);
    wait_running(periods_ns(4.0), "alignment");

    // whole units of 1024 cycles covering two marker periods
    window_cycles = 1024 * ((longint'(2.0 * 16384.0 * 66.0 / LINE_BITS_PER_NS / period_ns) + 1023) / 1024);
    window_start = ((core_edge + 2048) / 1024 + 1) * 1024;
    tx.window_start = window_start;
    tx.window_end = window_start + window_cycles;
    while (core_edge < window_start)
      @(posedge clk_core);
    start_ns = $realtime;
    while (core_edge < window_start + window_cycles)
      @(posedge clk_core);
    end_ns = $realtime;
    run_cycles(400);

    blocks = tx.window_blocks;
    foreach (monitor_ports[p])
      blocks += longint'(monitor_ports[p].size) * tx.window_markers[monitor_ports[p].reference_lane];
    gbps = real'(blocks) * 66.0 / (real'(window_cycles) * period_ns);
    $display("window: %0d clk_core cycles from %0.1f ns, %0d blocks delivered, %0d markers on the latest lane",
             window_cycles, start_ns, tx.window_blocks, tx.window_markers[monitor_ports[0].reference_lane]);
    $display("FIGURE throughput_gbps %0.4f", gbps);
    $display("FIGURE latency_cycles %0d", tx.latency_max);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    if (gbps < 206.25)
      tb_fail($sformatf("throughput %0.4f Gb/s below the line rate of 206.25 Gb/s", gbps));
    if (tx.latency_max > 40 || tx.latency_rounds == 0)
      tb_fail($sformatf("latency %0d cycles over %0d blocks; the limit is 40", tx.latency_max, tx.latency_rounds));

    settle();
    check_all_status("workload");
    check_counters("workload");

    // ring_rst_n alone with the default configuration: the port stays aligned and counters are kept
    begin
      longint delivered_before;
      ring_frame frame;
      for (int lane = 0; lane < 8; lane += 3)
        tx.damage_header(lane, tx.payload_round(40 + lane), 2'b01);
      settle();
      check_counters("before ring_rst_n");
      delivered_before = monitor_ports[0].delivered;
      fork
        ring_reset(RING_RESET_CYCLES);
        begin
          repeat (2) @(posedge ring_clk);
          ring_access(8'h00, 8'h00, ADDR_BAD_HEADER, 16'h0000, 5, frame);
          if (frame.fate != FATE_DROPPED)
            tb_fail("read during ring_rst_n was not ignored");
        end
      join
      settle();
      check_counters("after ring_rst_n");
      check_all_status("after ring_rst_n");
      if (monitor_ports[0].delivered <= delivered_before || monitor_ports[0].restarts != 1)
        tb_fail("port did not stay aligned across ring_rst_n with an unchanged configuration");
    end
  endtask

  // ----------------------------------------------------------------
  // Port mixes through the ring, every cycle valid, maximum skew
  // ----------------------------------------------------------------

  task automatic test_mixes();
    logic [7:0] mixes [$];
    mixes = '{8'hFF, 8'h55, 8'h11, 8'h8B, 8'h8F, 8'hB1, 8'h89, 8'h55, 8'h15, 8'h01};
    start_stream(8'h01, 256, 1, 180.0, 300);
    power_up(8'h01, 8'hFF, 256);
    wait_running(periods_ns(10.0), "ports 01");
    run_cycles(2000);
    check_all_status("ports 01");

    foreach (mixes[m]) begin
      string what;
      what = $sformatf("ports %02h", mixes[m]);
      change_ports(mixes[m], 256, BY_WRITE);
      wait_running(periods_ns(14.0), what);
      run_cycles(2000);
      check_all_status(what);
    end
    settle();
    check_counters("mixes");
  endtask

  // ----------------------------------------------------------------
  // Line errors and exact counts
  // ----------------------------------------------------------------

  task automatic test_errors();
    longint at_round;
    logic [15:0] previous;
    logic [15:0] value;
    bit cleared;

    start_stream(8'h8B, 256, 0, 180.0, 300);
    power_up(8'h8B, 8'hFF, 256);
    wait_running(periods_ns(10.0), "alignment");

    // clean stream over more than three marker periods
    #(periods_ns(3.5));
    settle();
    check_counters("clean stream");

    // one bad header on every lane
    for (int lane = 0; lane < 8; lane++)
      tx.damage_header(lane, tx.payload_round(60 + 37 * lane), (lane % 2) ? 2'b01 : 2'b10);
    #(periods_ns(1.2));
    settle();
    check_counters("single bad headers");

    // single payload bits, two of them cancelling in one BIP bit
    for (int lane = 0; lane < 8; lane++)
      tx.damage_payload(lane, tx.payload_round(50 + 23 * lane), $urandom_range(63, 0));
    at_round = tx.payload_round(90);
    tx.damage_payload(2, at_round, 5);
    tx.damage_payload(2, at_round + 2, 13);
    #(periods_ns(1.2));
    settle();
    check_counters("single bit errors");

    // two errored blocks per lane in each clk_div4 cycle, on every lane
    for (int burst = 0; burst < 4; burst++) begin
      at_round = tx.payload_round(80);
      for (int lane = 0; lane < 8; lane++) begin
        tx.damage_header(lane, at_round, 2'b01);
        tx.damage_header(lane, at_round + 1, (burst % 2) ? 2'b01 : 2'b10);
      end
      wait_captured(0, at_round + 2);
      run_cycles(200);
    end
    at_round = tx.payload_round(80);
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 6; k++)
        tx.damage_header(lane, at_round + k, 2'b10);
    #(periods_ns(1.2));
    settle();
    check_counters("bursts");

    // invalid block types, control codes and O codes
    foreach (tx.ports[p])
      tx.ports[p].decode_error_rate = 16;
    run_cycles(3000);
    foreach (tx.ports[p])
      tx.ports[p].decode_error_rate = 0;
    settle();
    check_counters("decode errors");

    // reads that meet a clear give the value from before or after it
    reg_read(ADDR_BAD_HEADER + 8'd3, previous);
    if (previous == 0)
      tb_fail("no bad headers counted before the clear");
    reg_write(ADDR_CONTROL, 16'h0001);
    cleared = 0;
    for (int k = 0; k < 12; k++) begin
      reg_read(ADDR_BAD_HEADER + 8'd3, value);
      if (value != previous && value != 0)
        tb_fail($sformatf("read meeting a clear returns %0d, neither %0d nor 0", value, previous));
      if (cleared && value != 0)
        tb_fail("counter read back its old value after reading 0 during a clear");
      if (value == 0)
        cleared = 1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      bad_header_base[lane] = tx.expect_bad_header[lane];
      bip_base[lane] = tx.expect_bip[lane];
    end
    for (int slot = 0; slot < 16; slot++)
      slot_error_base[slot] = slot_errors_seen(slot);
    settle();
    check_counters("after clear");

    // reads while counting
    begin
      longint damaged [$];
      longint damaged_edge [$];
      longint last_value;
      last_value = 0;
      for (int k = 0; k < 24; k++) begin
        at_round = tx.payload_round(30 + 70 * k);
        tx.damage_header(5, at_round, 2'b01);
        damaged.push_back(at_round);
        damaged_edge.push_back(-1);
      end
      for (int k = 0; k < 60; k++) begin
        ring_frame frame;
        longint address_edge;
        longint low;
        longint high;
        ring_access(8'h00, 8'h00, ADDR_BAD_HEADER + 8'd5, 16'h0000, 5, frame);
        address_edge = edges_of(frame.byte_ns[2]);
        low = 0;
        high = 0;
        foreach (damaged[d]) begin
          if (damaged_edge[d] < 0 && tx.last_round_captured[5] >= damaged[d])
            damaged_edge[d] = tx.capture[5][damaged[d] % 4096];
          if (damaged_edge[d] >= 0 && damaged_edge[d] <= address_edge)
            high++;
          if (damaged_edge[d] >= 0 && damaged_edge[d] <= address_edge - edges_of(LOAD_NS + 100.0))
            low++;
        end
        value = frame.read_value();
        if (longint'(value) < low || longint'(value) > high || longint'(value) < last_value)
          tb_fail($sformatf("counter read while counting gives %0d, expected %0d to %0d and at least %0d",
                            value, low, high, last_value));
        last_value = value;
        run_cycles(150);
      end
    end
    settle();
    check_counters("after counting");
  endtask

  // ----------------------------------------------------------------
  // Lock, identities, lane disable and causes of alignment loss
  // ----------------------------------------------------------------

  task automatic test_lock();
    longint at_round;
    longint event_edge;
    int lane;
    port_stream port;
    logic [15:0] value;

    start_stream(8'h8B, 256, 0, 180.0, 300, 8'h78);
    power_up(8'h8B, 8'hFF, 256);
    wait_running(periods_ns(10.0), "alignment");
    check_all_status("locked from random bit offsets");

    // block lock lost on one lane of the four-lane port
    lane = 3 + $urandom_range(3, 0);
    port = port_at(3);
    port.expect_drop(core_edge + edges_of(periods_ns(2.0)));
    at_round = tx.payload_round(60);
    for (int k = 0; k < 40; k++)
      tx.damage_header(lane, at_round + k, 2'b01);
    tx.count_bip[lane] = 0;
    align_losses[3]++;
    wait_running(periods_ns(14.0), "block lock lost");
    check_port_status(3, 1, 0, 1, "after block lock loss");
    reg_read(ADDR_BAD_HEADER + 8'(lane), value);
    if (value < 15 || value > 40)
      tb_fail($sformatf("BAD_HEADER %0d reads %0d after 40 bad headers that broke lock", lane, value));
    bad_header_base[lane] = tx.expect_bad_header[lane] - longint'(value);
    check_counters("after block lock loss");

    // four markers missed on a lane of the two-lane port
    port = port_at(1);
    port.expect_drop(core_edge + edges_of(periods_ns(5.5)));
    at_round = tx.next_marker_after(8);
    for (int k = 0; k < 4; k++)
      tx.damage_marker(2, at_round + k * tx.marker_period);
    tx.count_bip[2] = 0;
    align_losses[1]++;
    wait_running(periods_ns(16.0), "marker lock lost");
    check_port_status(1, 1, 0, 2, "after marker lock loss");
    check_counters("after marker lock loss");

    // a duplicated identity in the four-lane port and one outside the two-lane port
    begin
      int lane_a;
      longint drop_edge;
      lane_a = port_at(3).lane_of_identity[0];
      tx.identity_override[lane_a] = 2;
      tx.identity_override[1] = 3;
      drop_edge = core_edge + edges_of(periods_ns(6.0));
      port_at(3).expect_drop(drop_edge);
      port_at(3).block_after(drop_edge);
      port_at(1).expect_drop(drop_edge);
      port_at(1).block_after(drop_edge);
      #(periods_ns(12.0));
      check_port_status(3, 0, 0, 4, "duplicated identity");
      check_port_status(1, 0, 0, 5, "identity outside the port");
      check_lane_status(lane_a, 0, "duplicated identity");
      check_lane_status(1, 0, "identity outside the port");
      tx.identity_override[lane_a] = -1;
      tx.identity_override[1] = -1;
      port_at(3).unblock();
      port_at(1).unblock();
      wait_running(periods_ns(16.0), "identities restored");
      reg_read(ADDR_ALIGN_LOSSES + 8'd3, value);
      if (longint'(value) <= align_losses[3])
        tb_fail("ALIGN_LOSSES 3 did not count the drop for a duplicated identity");
      align_losses[3] = value;
      reg_read(ADDR_ALIGN_LOSSES + 8'd1, value);
      if (longint'(value) <= align_losses[1])
        tb_fail("ALIGN_LOSSES 1 did not count the drop for an identity outside the port");
      align_losses[1] = value;
      check_all_status("identities restored");
    end

    // lanes disabled in traffic: the one-lane port and a lane of the four-lane port
    set_lane_enable(8'hFE);
    settle();
    check_lane_status(0, 0, "lane 0 disabled");
    check_port_status(0, 0, 0, 3, "lane 0 disabled");
    lane_counters_after_disable(0);
    set_lane_enable(8'hDE);
    settle();
    lane_counters_after_disable(5);
    check_lane_status(5, 0, "lane 5 disabled");
    check_port_status(3, 0, 0, 3, "lane 5 disabled");
    check_port_status(1, 1, 0, -1, "other ports with lanes disabled");
    event_edge = core_edge;
    set_lane_enable(8'hFF);
    wait_running(periods_ns(12.0), "lanes enabled again");
    if (port_at(0).restart_edge < event_edge || port_at(3).restart_edge < event_edge)
      tb_fail("ports with a disabled lane did not align again after the lane was enabled");
    check_all_status("lanes enabled again");

    // realign request
    reg_write(ADDR_CONTROL, 16'h0002);
    foreach (monitor_ports[p])
      monitor_ports[p].expect_drop(core_edge + edges_of(LOAD_NS) + 16);
    wait_running(periods_ns(10.0), "realign request");
    foreach (monitor_ports[p])
      check_port_status(monitor_ports[p].first_lane, 1, 0, 7, "after realign request");

    // A stalled lane overflows the other lanes' buffers, then its skew stops alignment.
    // The stall leaves 330 ns of skew, well away from both 256 ns and the marker period,
    // so that no lane can pair markers of different rounds.
    begin
      longint drop_edge;
      longint others;
      int stall;
      port = port_at(3);
      lane = port.lane_of_identity[1];
      others = 0;
      for (int j = 0; j < 4; j++)
        if (port.lane_of_identity[j] != lane)
          others += lead_bits(port.lane_of_identity[j]);
      stall = int'((real'(lead_bits(lane)) - real'(others) / 3.0 + 330.0 * bits_per_ns()) / 32.0);
      drop_edge = core_edge + 1600;
      port.expect_drop(drop_edge);
      port.block_after(drop_edge);
      hold_words[lane] = stall;
      align_losses[3]++;
      #(periods_ns(4.0));
      check_port_status(3, 0, 0, 8, "lane skew over 64 clk_div4 cycles");
      reg_read(ADDR_PORT_STATUS + 8'd3, value);
      // the port may align again while the skew shrinks
      port.unblock();
      for (int j = 0; j < 4; j++)
        if (port.lane_of_identity[j] != lane)
          hold_words[port.lane_of_identity[j]] = stall;
      run_cycles(800);
      wait_running(periods_ns(12.0), "skew restored");
      reg_read(ADDR_ALIGN_LOSSES + 8'd3, value);
      if (longint'(value) != align_losses[3])
        tb_fail($sformatf("ALIGN_LOSSES 3 reads %0d after a buffer overflow, expected %0d", value, align_losses[3]));
    end
    settle();
    check_all_status("end of lock test");
    check_counters("end of lock test");
  endtask

  // ----------------------------------------------------------------
  // Early markers and header windows on every lane
  // ----------------------------------------------------------------

  task automatic wait_all_captured(longint at_round);
    for (int lane = 0; lane < 8; lane++)
      wait_captured(lane, at_round);
  endtask

  task automatic test_lane_faults();
    longint at_round;
    longint counted_before [8];
    int restarts [8];
    logic [15:0] value;

    // ports of five and three lanes: every lane locks, no block is delivered
    start_stream(8'h21, 256, 0, 180.0, 300);
    power_up(8'h21, 8'hFF, 256);
    #(periods_ns(5.0));
    settle();
    check_all_status("ports of five and three lanes");
    for (int lane = 0; lane < 8; lane++)
      check_lane_status(lane, 0, "ports of five and three lanes");

    // A marker one block early is payload and is not checked. The lane pauses behind it,
    // so the expected marker position is reached in clk_div2 cycles with no new block.
    at_round = tx.next_marker_after(60);
    for (int lane = 0; lane < 8; lane++) begin
      tx.early_marker(lane, at_round - 1);
      pause_after_round[lane] = at_round - 1;
    end
    wait_all_captured(at_round + 2);
    settle();
    for (int lane = 0; lane < 8; lane++)
      check_lane_status(lane, 0, "after early markers");
    check_counters("after early markers");

    // eight ports of one lane
    change_ports(8'hFF, 256, BY_WRITE);
    wait_running(periods_ns(14.0), "ports of one lane");
    check_all_status("ports of one lane");

    // 15 invalid headers in a row never fill a window of 64, so lock holds
    at_round = tx.payload_round(60, 15);
    for (int lane = 0; lane < 8; lane++) begin
      restarts[lane] = port_at(lane).restarts;
      for (int k = 0; k < 15; k++)
        tx.damage_header(lane, at_round + k, (k % 2) ? 2'b01 : 2'b10);
    end
    wait_all_captured(at_round + 20);
    settle();
    for (int lane = 0; lane < 8; lane++)
      if (port_at(lane).restarts != restarts[lane])
        tb_fail($sformatf("port %0d aligned again after 15 invalid headers", lane));
    check_all_status("after 15 invalid headers");
    check_counters("after 15 invalid headers");

    // 40 in a row put at least 16 into one window, so every lane slips and counts 16 to 31
    at_round = tx.payload_round(60, 40);
    for (int lane = 0; lane < 8; lane++) begin
      counted_before[lane] = tx.expect_bad_header[lane] - bad_header_base[lane];
      for (int k = 0; k < 40; k++)
        tx.damage_header(lane, at_round + k, 2'b01);
      tx.count_bip[lane] = 0;
      port_at(lane).expect_drop(core_edge + edges_of(periods_ns(2.0)));
      align_losses[lane]++;
    end
    wait_running(periods_ns(14.0), "block lock lost on every lane");
    for (int lane = 0; lane < 8; lane++) begin
      check_port_status(lane, 1, 0, 1, "after block lock loss");
      reg_read(ADDR_BAD_HEADER + 8'(lane), value);
      if (longint'(value) - counted_before[lane] < 16 || longint'(value) - counted_before[lane] > 31)
        tb_fail($sformatf("BAD_HEADER %0d counts %0d for 40 invalid headers that broke lock, expected 16 to 31",
                          lane, longint'(value) - counted_before[lane]));
      bad_header_base[lane] = tx.expect_bad_header[lane] - longint'(value);
      // lock was lost, so the marker after the damage is not checked
      reg_read(ADDR_BIP_ERRORS + 8'(lane), value);
      bip_base[lane] = tx.expect_bip[lane] - longint'(value);
      tx.count_bip[lane] = 1;
    end
    check_counters("after block lock loss");

    // counts go on exactly after lock is regained
    for (int lane = 0; lane < 8; lane++)
      tx.damage_payload(lane, tx.payload_round(60 + 9 * lane), $urandom_range(63, 0));
    #(periods_ns(1.5));
    settle();
    check_all_status("end of lane fault test");
    check_counters("end of lane fault test");
  endtask

  // ----------------------------------------------------------------
  // Lanes disabled in an aligned port with skew
  // ----------------------------------------------------------------

  // Lowest lane of the port among those furthest ahead on the line
  function automatic int most_skewed_lane(port_stream port, int except);
    int best;
    best = -1;
    for (int lane = port.first_lane; lane < port.first_lane + port.size; lane++)
      if (lane != except && (best < 0 || lead_bits(lane) > lead_bits(best)))
        best = lane;
    return best;
  endfunction

  // The lane reset of a disable must clear the whole LANE_STATUS, skew included, and the lane's counters
  task automatic disable_lane(int lane, string what);
    port_stream port;
    longint event_edge;
    logic [15:0] aligned_status;
    logic [15:0] value;

    port = tx.lane_port[lane];

    // one bad header counts in both BAD_HEADER and BIP_ERRORS
    tx.damage_header(lane, tx.payload_round(40), 2'b01);
    #(periods_ns(1.2));
    settle();
    check_counters(what);
    reg_read(ADDR_LANE_STATUS + 8'(lane), aligned_status);
    if (!aligned_status[5] || aligned_status[15:8] == 0 ||
        tx.expect_bad_header[lane] == bad_header_base[lane] || tx.expect_bip[lane] == bip_base[lane])
      tb_fail($sformatf("%s: lane %0d reads LANE_STATUS %04h with %0d bad headers and %0d BIP errors before its disable, expected aligned with nonzero skew and counts",
                        what, lane, aligned_status, tx.expect_bad_header[lane] - bad_header_base[lane],
                        tx.expect_bip[lane] - bip_base[lane]));

    // disable
    event_edge = core_edge;
    set_lane_enable(reg_lane_enable[7:0] & ~(8'h01 << lane));
    // well past the load, the lane reset and the age of a snapshot
    #(3000.0);
    check_port_status(port.first_lane, 0, 0, 3, what);
    reg_read(ADDR_LANE_STATUS + 8'(lane), value);
    if (value !== 16'h0000)
      tb_fail($sformatf("%s: LANE_STATUS %0d of a disabled lane reads %04h, expected 0000 (it read %04h while aligned)",
                        what, lane, value, aligned_status));
    reg_check(ADDR_BAD_HEADER + 8'(lane), 16'h0000, 16'hFFFF, $sformatf("%s: BAD_HEADER of disabled lane %0d", what, lane));
    reg_check(ADDR_BIP_ERRORS + 8'(lane), 16'h0000, 16'hFFFF, $sformatf("%s: BIP_ERRORS of disabled lane %0d", what, lane));
    bad_header_base[lane] = tx.expect_bad_header[lane];
    bip_base[lane] = tx.expect_bip[lane];
    for (int other = port.first_lane; other < port.first_lane + port.size; other++)
      if (other != lane)
        check_lane_status(other, 0, what);

    // enabled again
    set_lane_enable(reg_lane_enable[7:0] | (8'h01 << lane));
    wait_running(periods_ns(12.0), $sformatf("%s: lane %0d enabled again", what, lane));
    if (port.restart_edge < event_edge)
      tb_fail($sformatf("%s: %s did not align again after lane %0d was enabled", what, port.name(), lane));
    check_all_status(what);
    check_counters(what);
  endtask

  // The two lanes furthest ahead of the port at lane 0, one after the other
  task automatic disable_skewed_lanes(string what);
    int first;
    first = most_skewed_lane(port_at(0), -1);
    disable_lane(first, what);
    disable_lane(most_skewed_lane(port_at(0), first), what);
  endtask

  task automatic test_lane_disable();
    start_stream(8'h01, 300, 0, 150.0, 300, 8'h00, 0);
    power_up(8'h01, 8'hFF, 300);

    // one port of eight lanes
    reg_write(ADDR_PORT_START, 16'h0001);
    wait_running(periods_ns(10.0), "alignment");
    run_cycles(2000);
    check_all_status("aligned with skew");
    disable_skewed_lanes("lane disable");
  endtask

  // ----------------------------------------------------------------
  // Registers and the ring protocol
  // ----------------------------------------------------------------

  task automatic test_ring();
    ring_frame frame;
    ring_frame frames [3];
    logic [7:0] bytes [$];
    logic [7:0] unmapped [$];
    logic [15:0] value;

    start_stream(8'h01, 256, 1, 150.0, 300);
    power_up(8'h01, 8'hFF, 16384);
    settle();

    // reset values
    reg_check(ADDR_ID, 16'h5052, 16'hFFFF, "ID");
    reg_check(ADDR_LANE_ENABLE, 16'h00FF, 16'h00FF, "LANE_ENABLE reset");
    reg_check(ADDR_PORT_START, 16'h0001, 16'h00FF, "PORT_START reset");
    reg_check(ADDR_MARKER_PERIOD, 16'h4000, 16'hFFFF, "MARKER_PERIOD reset");
    reg_check(ADDR_CONTROL, 16'h0000, 16'hFFFF, "CONTROL reads 0");
    for (int i = 0; i < 8; i++) begin
      reg_check(ADDR_LANE_STATUS + 8'(i), 16'h0040, 16'h0060, "LANE_STATUS before alignment");
      reg_check(ADDR_PORT_STATUS + 8'(i), 16'h0000, 16'h00FF, "PORT_STATUS before alignment");
      reg_check(ADDR_BAD_HEADER + 8'(i), 16'h0000, 16'hFFFF, "BAD_HEADER reset");
      reg_check(ADDR_BIP_ERRORS + 8'(i), 16'h0000, 16'hFFFF, "BIP_ERRORS reset");
      reg_check(ADDR_ALIGN_LOSSES + 8'(i), 16'h0000, 16'hFFFF, "ALIGN_LOSSES reset");
    end
    for (int s = 0; s < 16; s++)
      reg_check(ADDR_DECODE_ERRORS + 8'(s), 16'h0000, 16'hFFFF, "DECODE_ERRORS reset");
    unmapped = '{8'h05, 8'h0F, 8'h48, 8'h4F, 8'h50, 8'h7F, 8'h80, 8'hC3, 8'hFF};
    foreach (unmapped[i])
      reg_check(unmapped[i], 16'h0000, 16'hFFFF, "unmapped address");

    // read and write every writable register
    reg_write(ADDR_LANE_ENABLE, 16'h005A);
    reg_check(ADDR_LANE_ENABLE, 16'h005A, 16'h00FF, "LANE_ENABLE");
    reg_write(ADDR_LANE_ENABLE, 16'h00A5);
    reg_check(ADDR_LANE_ENABLE, 16'h00A5, 16'h00FF, "LANE_ENABLE");
    settle();
    for (int i = 0; i < 8; i++)
      reg_check(ADDR_LANE_STATUS + 8'(i), {9'h0, reg_lane_enable[i], 6'h0}, 16'h0040, "LANE_STATUS enabled bit");
    reg_write(ADDR_LANE_ENABLE, 16'h00FF);
    reg_write(ADDR_PORT_START, 16'h0000);
    reg_check(ADDR_PORT_START, 16'h0001, 16'h00FF, "PORT_START bit 0 reads 1");
    reg_write(ADDR_PORT_START, 16'h00AA);
    reg_check(ADDR_PORT_START, 16'h00AB, 16'h00FF, "PORT_START");
    reg_write(ADDR_PORT_START, 16'h0001);
    reg_write(ADDR_MARKER_PERIOD, 16'h0050);
    reg_check(ADDR_MARKER_PERIOD, 16'h0100, 16'hFFFF, "MARKER_PERIOD below 256");
    reg_write(ADDR_MARKER_PERIOD, 16'h00FF);
    reg_check(ADDR_MARKER_PERIOD, 16'h0100, 16'hFFFF, "MARKER_PERIOD 255");
    reg_write(ADDR_MARKER_PERIOD, 16'hFFFF);
    reg_check(ADDR_MARKER_PERIOD, 16'hFFFF, 16'hFFFF, "MARKER_PERIOD");
    reg_write(ADDR_MARKER_PERIOD, 16'h1234);
    reg_check(ADDR_MARKER_PERIOD, 16'h1234, 16'hFFFF, "MARKER_PERIOD");
    reg_write(ADDR_CONTROL, 16'h0000);
    reg_check(ADDR_CONTROL, 16'h0000, 16'hFFFF, "CONTROL reads 0");

    // read-only and unmapped addresses ignore writes
    reg_write(ADDR_ID, 16'hFFFF);
    reg_check(ADDR_ID, 16'h5052, 16'hFFFF, "ID after a write");
    reg_write(ADDR_BAD_HEADER + 8'd2, 16'h1234);
    reg_check(ADDR_BAD_HEADER + 8'd2, 16'h0000, 16'hFFFF, "BAD_HEADER after a write");
    reg_write(ADDR_DECODE_ERRORS + 8'd9, 16'h1234);
    reg_check(ADDR_DECODE_ERRORS + 8'd9, 16'h0000, 16'hFFFF, "DECODE_ERRORS after a write");
    reg_write(ADDR_PORT_STATUS, 16'hFFFF);
    reg_check(ADDR_PORT_STATUS, 16'h0000, 16'h000F, "PORT_STATUS after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 16'hBEEF);
      reg_check(unmapped[i], 16'h0000, 16'hFFFF, "unmapped address after a write");
    end
    reg_check(ADDR_LANE_ENABLE, 16'h00FF, 16'h00FF, "LANE_ENABLE after other writes");
    reg_check(ADDR_PORT_START, 16'h0001, 16'h00FF, "PORT_START after other writes");
    reg_check(ADDR_MARKER_PERIOD, 16'h1234, 16'hFFFF, "MARKER_PERIOD after other writes");

    // frames for other blocks and frames already done
    ring_access(8'h01, 8'h01, ADDR_MARKER_PERIOD, 16'h0777, 5, frame);
    ring_access(8'h05, 8'h00, ADDR_ID, 16'h0000, 5, frame);
    ring_access(8'h00, 8'h81, ADDR_MARKER_PERIOD, 16'h0666, 5, frame);
    reg_check(ADDR_MARKER_PERIOD, 16'h1234, 16'hFFFF, "after frames not addressed to this block");

    // long, short and unusual frames
    ring_access(8'h00, 8'h7F, ADDR_MARKER_PERIOD, 16'h0200, 7, frame);
    reg_check(ADDR_MARKER_PERIOD, 16'h0200, 16'hFFFF, "write with seven bytes and extra command bits");
    ring_access(8'h00, 8'h01, ADDR_MARKER_PERIOD, 16'h0300, 4, frame);
    reg_check(ADDR_MARKER_PERIOD, 16'h0200, 16'hFFFF, "write frame of four bytes");
    ring_access(8'h00, 8'h01, ADDR_MARKER_PERIOD, 16'h0300, 2, frame);
    ring_access(8'h00, 8'h00, ADDR_ID, 16'h0000, 3, frame);
    ring_access(8'h00, 8'h00, ADDR_ID, 16'h0000, 1, frame);
    ring_access(8'h00, 8'h00, ADDR_ID, 16'h0000, 9, frame);
    if (frame.read_value() != 16'h5052)
      tb_fail("read frame of nine bytes does not return ID");
    reg_check(ADDR_MARKER_PERIOD, 16'h0200, 16'hFFFF, "after short frames");

    // back-to-back frames one cycle apart
    for (int i = 0; i < 3; i++) begin
      frames[i] = new;
      bytes = '{8'h00, 8'h00, ADDR_MARKER_PERIOD, 8'h00, 8'h00};
      if (i == 1)
        bytes = '{8'h00, 8'h01, ADDR_MARKER_PERIOD, 8'h00, 8'h01};
      ring_send(frames[i], bytes);
    end
    foreach (frames[i])
      ring_wait(frames[i]);
    if (frames[0].read_value() != 16'h0200 || frames[2].read_value() != 16'h0100 || !frames[1].performed())
      tb_fail($sformatf("back-to-back frames: reads %04h and %04h around a write of 0100",
                        frames[0].read_value(), frames[2].read_value()));
    reg_marker_period = 16'h0100;

    // traffic at a marker period of 256
    wait_running(periods_ns(10.0), "traffic");

    // writes that meet a load: the datapath ends on the last value
    foreach (monitor_ports[p])
      monitor_ports[p].expect_drop(core_edge + edges_of(3.0 * LOAD_NS), 1);
    frames[0] = new;
    frames[1] = new;
    ring_send(frames[0], '{8'h00, 8'h01, ADDR_MARKER_PERIOD, 8'h2C, 8'h01});
    ring_send(frames[1], '{8'h00, 8'h01, ADDR_MARKER_PERIOD, 8'h00, 8'h01});
    ring_wait(frames[0]);
    ring_wait(frames[1]);
    wait_running(periods_ns(14.0), "marker period written twice");
    reg_check(ADDR_MARKER_PERIOD, 16'h0100, 16'hFFFF, "marker period written twice");

    foreach (monitor_ports[p])
      monitor_ports[p].expect_drop(core_edge + edges_of(3.0 * LOAD_NS), 1);
    frames[0] = new;
    frames[1] = new;
    ring_send(frames[0], '{8'h00, 8'h01, ADDR_LANE_ENABLE, 8'h00, 8'h00});
    ring_send(frames[1], '{8'h00, 8'h01, ADDR_LANE_ENABLE, 8'hFF, 8'h00});
    ring_wait(frames[0]);
    ring_wait(frames[1]);
    wait_running(periods_ns(14.0), "lanes disabled and enabled at once");
    settle();
    check_all_status("lanes disabled and enabled at once");
    // the two writes may reach the datapath in one load or in two
    reg_read(ADDR_ALIGN_LOSSES, value);
    if (value > 1)
      tb_fail($sformatf("ALIGN_LOSSES 0 reads %0d after one disable and enable", value));
    align_losses[0] = value;

    change_ports(8'h11, 256, BY_WRITE, 8'h05);
    wait_running(periods_ns(14.0), "ports 11 after a write of 05");
    check_all_status("ports 11 after a write of 05");
    check_counters("ring test");
  endtask

  // ----------------------------------------------------------------
  // Each reset alone, both together, and configuration after resets
  // ----------------------------------------------------------------

  task automatic read_during_core_reset(logic [7:0] address, logic [15:0] previous, string what);
    ring_frame frame;
    logic [15:0] value;
    fork
      core_reset(CORE_RESET_CYCLES, real'($urandom_range(900, 100)) / 1000.0 * period_ns);
      begin
        #(3.0 * period_ns);
        ring_access(8'h00, 8'h00, address, 16'h0000, 5, frame);
        value = frame.read_value();
        if (!frame.performed() || (value != previous && value != 0))
          tb_fail($sformatf("%s: read during rst_n gives %04h, expected %04h or 0", what, value, previous));
      end
    join
    ring_access(8'h00, 8'h00, address, 16'h0000, 5, frame);
    value = frame.read_value();
    if (!frame.performed() || (value != previous && value != 0))
      tb_fail($sformatf("%s: read right after rst_n gives %04h, expected %04h or 0", what, value, previous));
  endtask

  task automatic test_resets();
    longint event_edge;
    logic [15:0] value;
    logic [15:0] previous;
    ring_frame frame;

    start_stream(8'h11, 256, 0, 180.0, 300);
    power_up(8'h11, 8'hFF, 256);
    wait_running(periods_ns(10.0), "alignment");

    // counts to carry through the resets
    for (int k = 0; k < 3; k++)
      tx.damage_header(2, tx.payload_round(40 + 50 * k), 2'b01);
    tx.damage_header(6, tx.payload_round(70), 2'b10);
    settle();
    check_counters("before rst_n");

    // rst_n alone, two writes after the last ring reset
    reg_read(ADDR_BAD_HEADER + 8'd2, previous);
    read_during_core_reset(ADDR_BAD_HEADER + 8'd2, previous, "rst_n alone");
    rebase_counters();
    settle();
    check_counters("after rst_n");
    reg_check(ADDR_PORT_START, 16'h0011, 16'h00FF, "PORT_START after rst_n");
    reg_check(ADDR_MARKER_PERIOD, 16'h0100, 16'hFFFF, "MARKER_PERIOD after rst_n");
    wait_running(periods_ns(10.0), "rst_n after two writes");
    check_all_status("rst_n after two writes");

    // ring_rst_n alone after one write and after two writes
    for (int writes = 1; writes <= 2; writes++) begin
      for (int k = 0; k < writes; k++)
        set_lane_enable(reg_lane_enable[7:0] & ~(8'h80 >> k));
      settle();
      for (int k = 0; k < writes; k++)
        lane_counters_after_disable(7 - k);
      check_lane_status(7, 0, "lane 7 disabled before ring_rst_n");
      tx.damage_header(3, tx.payload_round(40), 2'b01);
      settle();
      check_counters("before ring_rst_n");
      foreach (monitor_ports[p]) begin
        monitor_ports[p].expect_drop(core_edge + edges_of(LOAD_NS) + 64);
        monitor_ports[p].block_after(core_edge + edges_of(LOAD_NS) + 64);
      end
      fork
        ring_reset(RING_RESET_CYCLES);
        begin
          repeat (3) @(posedge ring_clk);
          ring_access(8'h00, 8'h00, ADDR_BAD_HEADER + 8'd3, 16'h0000, 5, frame);
          if (frame.fate != FATE_DROPPED)
            tb_fail("read during ring_rst_n was not ignored");
        end
      join
      settle();
      reg_check(ADDR_LANE_ENABLE, 16'h00FF, 16'h00FF, "LANE_ENABLE after ring_rst_n");
      reg_check(ADDR_PORT_START, 16'h0001, 16'h00FF, "PORT_START after ring_rst_n");
      reg_check(ADDR_MARKER_PERIOD, 16'h4000, 16'hFFFF, "MARKER_PERIOD after ring_rst_n");
      for (int lane = 0; lane < 8; lane++)
        reg_check(ADDR_LANE_STATUS + 8'(lane), 16'h0041, 16'h0061, "LANE_STATUS after ring_rst_n");
      reg_check(ADDR_PORT_STATUS + 8'd4, 16'h0000, 16'hFFFF, "PORT_STATUS 4 after ring_rst_n restored one port");
      for (int lane = 0; lane < 8; lane++)
        if (lane != 4)
          align_losses[lane] = (lane == 0) ? align_losses[lane] : 0;
      align_losses[4] = 0;
      check_counters("after ring_rst_n");

      // configuration written again
      reg_write(ADDR_MARKER_PERIOD, 16'h0100);
      reg_write(ADDR_PORT_START, 16'h0011);
      foreach (monitor_ports[p])
        monitor_ports[p].unblock();
      wait_running(periods_ns(12.0), "configuration written after ring_rst_n");
      reg_read(ADDR_ALIGN_LOSSES + 8'd4, value);
      align_losses[4] = value;
      reg_read(ADDR_ALIGN_LOSSES, value);
      align_losses[0] = value;
    end

    // both resets together, in either order of release, then one write and rst_n alone
    for (int order = 0; order < 2; order++) begin
      foreach (monitor_ports[p])
        monitor_ports[p].expect_drop(core_edge + 16);
      fork
        core_reset(CORE_RESET_CYCLES + order * 20, 0.4 * period_ns);
        ring_reset(RING_RESET_CYCLES + (1 - order) * 4);
      join
      rebase_counters();
      settle();
      check_counters("after both resets");
      reg_check(ADDR_PORT_START, 16'h0001, 16'h00FF, "PORT_START after both resets");

      change_ports(8'h01, 256, BY_WRITE);
      wait_running(periods_ns(14.0), "one write after both resets");
      core_reset(CORE_RESET_CYCLES, 0.5 * period_ns);
      rebase_counters();
      wait_running(periods_ns(10.0), "rst_n after one write");
      check_all_status("rst_n after one write");
      change_ports(8'h11, 256, BY_WRITE);
      wait_running(periods_ns(14.0), "second write");
    end

    // a lane disabled across rst_n and enabled later
    set_lane_enable(8'hDF);
    settle();
    lane_counters_after_disable(5);
    core_reset(CORE_RESET_CYCLES, 0.2 * period_ns);
    rebase_counters();
    port_at(4).block_after(core_edge);
    wait_running(periods_ns(10.0), "rst_n with lane 5 disabled");
    settle();
    check_lane_status(5, 0, "lane 5 disabled across rst_n");
    check_port_status(4, 0, 0, -1, "lane 5 disabled across rst_n");
    event_edge = core_edge;
    set_lane_enable(8'hFF);
    wait_running(periods_ns(10.0), "lane 5 enabled after rst_n");
    if (port_at(4).restart_edge < event_edge)
      tb_fail("port 4 did not align after lane 5 was enabled");
    settle();
    check_all_status("end of reset test");
    check_counters("end of reset test");
  endtask

  // ----------------------------------------------------------------
  // Resets in each cycle of a transfer, and ring frames around ring_rst_n
  // ----------------------------------------------------------------

  task automatic test_reset_cycles();
    logic [15:0] value;
    ring_frame frame;

    start_stream(8'h01, 256, 0, 100.0, 300);
    power_up(8'h01, 8'hFF, 256);
    wait_running(periods_ns(10.0), "alignment");

    // rst_n released in each clk_core cycle of clk_div4, from mid-traffic states
    for (int phase = 0; phase < 4; phase++) begin
      run_cycles($urandom_range(300, 1));
      core_reset(CORE_RESET_CYCLES + phase, real'($urandom_range(950, 50)) / 1000.0 * period_ns);
      wait_running(periods_ns(10.0), $sformatf("rst_n released in phase %0d", phase));
    end

    // ring_rst_n released at four phases of ring_clk against clk_div4
    for (int phase = 0; phase < 4; phase++) begin
      set_lane_enable(8'h7F);
      settle();
      foreach (monitor_ports[p]) begin
        monitor_ports[p].expect_drop(core_edge + edges_of(LOAD_NS) + 64);
        monitor_ports[p].block_after(core_edge + edges_of(LOAD_NS) + 64);
      end
      ring_reset(RING_RESET_CYCLES + phase);
      settle();
      reg_check(ADDR_LANE_STATUS + 8'd7, 16'h0041, 16'h0041, $sformatf("lane 7 enabled by ring_rst_n, phase %0d", phase));
      reg_check(ADDR_MARKER_PERIOD, 16'h4000, 16'hFFFF, "MARKER_PERIOD after ring_rst_n");
      reg_write(ADDR_MARKER_PERIOD, 16'h0100);
      foreach (monitor_ports[p])
        monitor_ports[p].unblock();
      wait_running(periods_ns(12.0), $sformatf("ring_rst_n phase %0d", phase));
      reg_read(ADDR_ALIGN_LOSSES, value);
      align_losses[0] = value;
    end

    // a write frame starting in each cycle around the end of ring_rst_n
    foreach (monitor_ports[p]) begin
      monitor_ports[p].expect_drop(core_edge + edges_of(LOAD_NS) + 64);
      monitor_ports[p].block_after(core_edge + edges_of(LOAD_NS) + 64);
    end
    for (int offset = -6; offset <= 12; offset++) begin
      logic [15:0] written;
      int start;
      written = 16'h0400 + 16'(offset + 6);
      frame = new;
      while (ring_plan.size() > 0)
        @(posedge ring_clk);
      ring_pending.push_back(frame);
      frame.planned_length = 5;
      // cycles of ring_rst_n low, then the frame placed relative to the release
      start = RING_RESET_CYCLES + 6 + offset;
      for (int cycle = 0; cycle < RING_RESET_CYCLES + 6 + 20; cycle++) begin
        logic reset_value;
        logic [8:0] frame_byte;
        reset_value = (cycle < 6) || (cycle >= RING_RESET_CYCLES + 6);
        frame_byte = {1'b0, 8'h00};
        if (cycle >= start && cycle < start + 5)
          frame_byte = {1'b1, (cycle == start) ? 8'h00 : (cycle == start + 1) ? 8'h01 :
                                (cycle == start + 2) ? ADDR_MARKER_PERIOD :
                                (cycle == start + 3) ? written[7:0] : written[15:8]};
        ring_plan.push_back({reset_value, frame_byte});
      end
      ring_wait(frame);
      reg_lane_enable = 16'h00FF;
      reg_port_start = 16'h0001;
      reg_read(ADDR_MARKER_PERIOD, value);
      if (value != 16'h4000 && value != written)
        tb_fail($sformatf("frame at offset %0d from ring_rst_n release: MARKER_PERIOD reads %04h", offset, value));
      if ((value == written) != frame.performed())
        tb_fail($sformatf("frame at offset %0d: register %s but the frame %s", offset,
                          (value == written) ? "written" : "unchanged", frame.performed() ? "was performed" : "was not"));
      if (offset <= 0 && value == written)
        tb_fail($sformatf("frame started %0d cycles before the end of ring_rst_n was performed", -offset));
      if (offset >= 8 && value != written)
        tb_fail($sformatf("frame started %0d cycles after the end of ring_rst_n was not performed", offset));
      $display("ring frame at offset %0d from the release: %s", offset, frame.performed() ? "performed" : "ignored");
    end

    // ring_rst_n asserted in the middle of a frame
    frame = new;
    while (ring_plan.size() > 0)
      @(posedge ring_clk);
    ring_pending.push_back(frame);
    frame.planned_length = 5;
    ring_plan.push_back({1'b1, 1'b1, 8'h00});
    ring_plan.push_back({1'b1, 1'b1, 8'h01});
    ring_plan.push_back({1'b1, 1'b1, ADDR_MARKER_PERIOD});
    ring_plan.push_back({1'b0, 1'b1, 8'h00});
    ring_plan.push_back({1'b0, 1'b1, 8'h05});
    for (int cycle = 0; cycle < 12; cycle++)
      ring_plan.push_back({cycle >= 8, 1'b0, 8'h00});
    ring_wait(frame);
    reg_check(ADDR_MARKER_PERIOD, 16'h4000, 16'hFFFF, "write cut by ring_rst_n");

    // traffic again
    reg_write(ADDR_MARKER_PERIOD, 16'h0100);
    foreach (monitor_ports[p])
      monitor_ports[p].unblock();
    wait_running(periods_ns(12.0), "after frames around ring_rst_n");
    settle();
    check_all_status("end of reset cycle test");

    // lane resets by disable, after the resets above
    disable_skewed_lanes("lanes disabled after the resets");
  endtask

  // ----------------------------------------------------------------
  // Vectors from the reference model
  // ----------------------------------------------------------------

  logic [23:0]  vector_config [0:255];
  logic [103:0] vector_expect [0:131071];

  task automatic test_vectors();
    string case_name;
    string case_dir;
    longint expect_count;
    port_shape_t shapes_list [$];

    if (!$value$plusargs("case=%s", case_name))
      case_name = "mix_1241";
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    for (int i = 0; i < 256; i++)
      vector_config[i] = 24'hFFFFFF;
    $readmemh({case_dir, "/", case_name, "_config.hex"}, vector_config);
    $readmemh({case_dir, "/", case_name, "_words.hex"}, file_words);
    $readmemh({case_dir, "/", case_name, "_expect.hex"}, vector_expect);
    file_word_count = longint'(file_words[0]);
    expect_count = longint'(vector_expect[0]);
    $display("case %s: %0d word lines, %0d expected blocks", case_name, file_word_count, expect_count);
    if (file_word_count <= 0 || file_word_count > 32767 || expect_count <= 0 || expect_count > 131071) begin
      tb_fail($sformatf("case %s could not be read", case_name));
      return;
    end

    power_up(8'h01, 8'hFF, 16384);
    for (int i = 0; i < 256 && vector_config[i] != 24'hFFFFFF; i++)
      reg_write(vector_config[i][23:16], vector_config[i][15:0]);
    settle();

    lane_transmitter::shapes(reg_port_start[7:0], shapes_list);
    foreach (shapes_list[i]) begin
      vector_port port;
      port = new(shapes_list[i].first_lane, shapes_list[i].size);
      if (shapes_list[i].size inside {1, 2, 4, 8} && port_enabled_mask(shapes_list[i].first_lane, shapes_list[i].size))
        vector_ports.push_back(port);
    end
    for (longint i = 1; i <= expect_count; i++) begin
      bit placed;
      placed = 0;
      foreach (vector_ports[p])
        if (vector_expect[i][79:72] == 8'(vector_ports[p].first_lane)) begin
          vector_ports[p].expected.push_back(vector_expect[i][71:0]);
          placed = 1;
        end
      if (!placed)
        tb_fail($sformatf("expected block %0d names lane %0d, which starts no valid port", i, vector_expect[i][79:72]));
    end

    @(negedge clk_core);
    file_word_index = 0;
    pma_mode = PMA_FILE;
    while (file_word_index < file_word_count)
      @(posedge clk_core);
    run_cycles(64);
    pma_mode = PMA_QUIET;
    foreach (vector_ports[p]) begin
      $display("case %s: %s matched %0d of %0d listed blocks", case_name, vector_ports[p].name(),
               vector_ports[p].matched, vector_ports[p].expected.size());
      if (vector_ports[p].matched * 2 < vector_ports[p].expected.size())
        tb_fail($sformatf("%s matched fewer than half of its listed blocks", vector_ports[p].name()));
    end
  endtask

  function automatic bit port_enabled_mask(int first_lane, int size);
    for (int j = 0; j < size; j++)
      if (!reg_lane_enable[first_lane + j])
        return 0;
    return 1;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "mixes":        test_mixes();
      "errors":       test_errors();
      "lock":         test_lock();
      "ring":         test_ring();
      "resets":       test_resets();
      "reset_cycles": test_reset_cycles();
      "lane_faults":  test_lane_faults();
      "lane_disable": test_lane_disable();
      "vectors":      test_vectors();
      default:        tb_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // ================================================================
  // Run control
  // ================================================================

  task automatic finish_run();
    longint total;
    total = 0;
    if (tx != null)
      foreach (tx.all_ports[p]) begin
        port_stream port;
        port = tx.all_ports[p];
        if (port.delivered > 0 || port.restarts > 0)
          $display("SUMMARY %s #%0d: %0d blocks checked, %0d error blocks, %0d alignments",
                   port.name(), port.serial, port.delivered, port.error_blocks, port.restarts);
        total += port.delivered;
      end
    foreach (vector_ports[p])
      $display("SUMMARY %s: %0d of %0d listed blocks matched", vector_ports[p].name(),
               vector_ports[p].matched, vector_ports[p].expected.size());
    $display("SUMMARY test %s seed %0d: %0d blocks checked, %0d ring frames checked, %0d clk_div4 cycles, %0d resets, %0d failed checks",
             test_name, seed, total, ring_frames_checked, strobe_count, resets_seen, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first: %s", fail_count, fail_first);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2.0e6;
    #(watchdog_ns);
    tb_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  always @(posedge clk_core)
    if (fail_count > fail_limit) begin
      $display("too many failed checks, stopping");
      finish_run();
    end

endmodule
