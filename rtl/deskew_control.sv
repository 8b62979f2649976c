// ------------------------------------------------------------------
// deskew_control.sv : port alignment, round reads and port status
// ------------------------------------------------------------------

module deskew_control (
  input  logic         clk_div4,
  input  logic         rst_div4,

  // lane write slots and status
  input  logic [7:0]   even_valid,
  input  logic [55:0]  even_index,
  input  logic [7:0]   even_after_marker,
  input  logic [7:0]   odd_valid,
  input  logic [55:0]  odd_index,
  input  logic [7:0]   odd_after_marker,
  input  logic [7:0]   block_lock,
  input  logic [7:0]   marker_lock,
  input  logic [23:0]  lane_identity,
  input  logic [7:0]   lane_active,

  // configuration
  input  logic [7:0]   port_start,
  input  logic [15:0]  marker_period,
  input  logic         config_valid,
  input  logic         realign,
  input  logic         counter_clear,

  // buffer reads
  output logic [7:0]   even_read_enable,
  output logic [47:0]  even_read_address,
  output logic [7:0]   odd_read_enable,
  output logic [47:0]  odd_read_address,

  // crossbar and descrambler control
  output logic [7:0]   lane_swap,
  output logic [255:0] slot_select,
  output logic [15:0]  slot_valid,
  output logic [7:0]   first_slot,
  output logic [127:0] history_select,
  output logic [15:0]  slot_enable,

  // status
  output logic [7:0]   lane_aligned,
  output logic [63:0]  lane_skew,
  output logic [63:0]  port_status,
  output logic [127:0] align_loss_count
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] QUIET   = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;
  localparam logic [1:0] ALIGNED = 2'd3;

  localparam logic [6:0] QUIET_LAST    = 7'd63;
  localparam logic [6:0] MARKER_WINDOW = 7'd64;
  localparam logic [7:0] BUFFER_LIMIT  = 8'd120;

  localparam logic [3:0] CAUSE_BLOCK_LOCK  = 4'd1;
  localparam logic [3:0] CAUSE_MARKER_LOCK = 4'd2;
  localparam logic [3:0] CAUSE_DISABLED    = 4'd3;
  localparam logic [3:0] CAUSE_DUPLICATE   = 4'd4;
  localparam logic [3:0] CAUSE_OUTSIDE     = 4'd5;
  localparam logic [3:0] CAUSE_OVERFLOW    = 4'd6;
  localparam logic [3:0] CAUSE_CONFIG      = 4'd7;
  localparam logic [3:0] CAUSE_WINDOW      = 4'd8;

  // ================================================================
  // Slot tables
  // ================================================================

  // Lanes of the port that starts at each lane (8 bits per start)
  function automatic logic [63:0] port_lanes(input logic [7:0] starts);
    logic [63:0] lanes;
    logic [2:0]  owner;
    lanes = '0;
    owner = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (starts[lane]) begin
        owner = 3'(lane);
      end
      lanes[{owner, 3'(lane)}] = 1'b1;
    end
    return lanes;
  endfunction

  // Sources (lane, round half) that some valid port can place in a slot
  function automatic logic [255:0] possible_sources();
    logic [255:0] possible;
    possible = '0;
    for (int size = 1; size <= 8; size = size * 2) begin
      for (int start = 0; start + size <= 8; start++) begin
        for (int lane = start; lane < start + size; lane++) begin
          for (int offset = 0; offset < 2 * size; offset++) begin
            possible[16 * (2 * start + offset) + 2 * lane + offset / size] = 1'b1;
          end
        end
      end
    end
    return possible;
  endfunction

  // Slots that can end a port's rounds in one cycle
  function automatic logic [127:0] possible_history();
    logic [127:0] possible;
    possible = '0;
    for (int size = 1; size <= 8; size = size * 2) begin
      for (int start = 0; start + size <= 8; start++) begin
        possible[16 * start + 2 * start + size - 1] = 1'b1;
        possible[16 * start + 2 * start + 2 * size - 1] = 1'b1;
      end
    end
    return possible;
  endfunction

  localparam logic [255:0] SOURCE_POSSIBLE  = possible_sources();
  localparam logic [127:0] HISTORY_POSSIBLE = possible_history();

  // ================================================================
  // Registers
  // ================================================================

  // port state, by start lane
  logic [1:0]  state_q [8];
  logic [6:0]  timer_q [8];
  logic [3:0]  cause_q [8];
  logic [15:0] loss_count_q [8];
  logic [7:0]  first_pending_q;

  // lane state
  logic [7:0]  captured_q;
  logic [6:0]  occupancy_q [8];
  logic [6:0]  read_number_q [8];
  logic [6:0]  skew_q [8];

  // configuration seen in the previous cycle
  logic [15:0] period_q;

  // read stage
  logic [1:0]  lane_rounds_q [8];
  logic [4:0]  first_target_q [8];
  logic [4:0]  second_target_q [8];
  logic [7:0]  first_block_q;
  logic [7:0]  swap_q;
  logic [1:0]  port_rounds_q [1:7];
  logic [4:0]  history_target_q [8];
  logic [7:0]  starts_q;

  // ================================================================
  // Port layout
  // ================================================================

  // The decoded layout is registered to keep the decode off the read
  // path. In the cycle of a change the old layout is still in use, but
  // every port whose lanes change drops in that cycle.
  logic [7:0]  starts_new;
  logic [63:0] lanes_new;
  logic [2:0]  lane_port_new [8];
  logic [3:0]  port_size_new [8];

  logic [7:0]  starts;
  logic [63:0] lanes_now;
  logic [2:0]  lane_port [8];
  logic [2:0]  lane_port_q [2:7];
  logic [3:0]  port_size [8];
  logic [7:0]  size_ok;
  logic [7:0]  size_bad_q;
  logic [7:0]  port_changed;

  assign starts_new = port_start | 8'h01;
  assign lanes_new  = port_lanes(starts_new);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_port_new[lane] = 3'd0;
      for (int port = 0; port < 8; port++) begin
        if (lanes_new[8 * port + lane]) begin
          lane_port_new[lane] = 3'(port);
        end
      end
    end

    for (int port = 0; port < 8; port++) begin
      port_size_new[port] = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        port_size_new[port] = port_size_new[port] + {3'd0, lanes_new[8 * port + lane]};
      end
      port_changed[port] = realign | (lanes_new[8 * port +: 8] != lanes_now[8 * port +: 8]) | (marker_period != period_q);
    end
  end

  always_ff @(posedge clk_div4) begin
    lanes_now <= lanes_new;
    period_q  <= marker_period;
    for (int index = 2; index < 8; index++) begin
      lane_port_q[index] <= lane_port_new[index];
    end
    for (int index = 0; index < 8; index++) begin
      port_size[index] <= port_size_new[index];
      size_ok[index]   <= (port_size_new[index] == 4'd1) | (port_size_new[index] == 4'd2) | (port_size_new[index] == 4'd4) | (port_size_new[index] == 4'd8);
    end
  end

  // Lane p starts a port exactly when it is a lane of port p, and lane 1
  // belongs to port 1 or port 0, so these bits are taken from lanes_now
  // rather than held in flops of their own.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      starts[lane] = lanes_now[9 * lane];
    end
    lane_port[0] = 3'd0;
    lane_port[1] = {2'b00, lanes_now[9]};
    for (int lane = 2; lane < 8; lane++) begin
      lane_port[lane] = lane_port_q[lane];
    end
  end

  // ================================================================
  // Lane terms
  // ================================================================

  logic [7:0] lane_ok;
  logic [7:0] take_even;
  logic [7:0] take_odd;
  logic [7:0] marker_seen;
  logic [7:0] outside;
  logic [7:0] duplicate;
  logic [7:0] has_one;
  logic [7:0] has_two;
  logic [7:0] capture_full;
  logic [2:0] identity [8];
  logic [3:0] lane_size [8];
  logic [6:0] marker_number [8];
  logic [6:0] marker_count [8];
  logic [7:0] held [8];
  logic [6:0] read_base [8];
  logic [7:0] available [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      identity[lane]  = lane_identity[3 * lane +: 3];
      lane_size[lane] = port_size[lane_port[lane]];
      lane_ok[lane]   = lane_active[lane] & block_lock[lane] & marker_lock[lane];
      take_even[lane] = even_valid[lane] & lane_active[lane];
      take_odd[lane]  = odd_valid[lane] & lane_active[lane];
      marker_seen[lane] = (take_even[lane] & even_after_marker[lane]) | (take_odd[lane] & odd_after_marker[lane]);

      // round 0 and, when it follows in this cycle, round 1
      if (take_even[lane] & even_after_marker[lane]) begin
        marker_number[lane] = even_index[7 * lane +: 7];
        marker_count[lane]  = (take_odd[lane] & (odd_index[7 * lane + 1 +: 6] == even_index[7 * lane + 1 +: 6])) ? 7'd2 : 7'd1;
      end else begin
        marker_number[lane] = odd_index[7 * lane +: 7];
        marker_count[lane]  = (take_even[lane] & (even_index[7 * lane + 1 +: 6] == odd_index[7 * lane + 1 +: 6] + 6'd1)) ? 7'd2 : 7'd1;
      end

      held[lane] = {1'b0, occupancy_q[lane]} + {7'd0, take_even[lane]} + {7'd0, take_odd[lane]};

      // a lane captured in this cycle can already be read
      if (captured_q[lane]) begin
        read_base[lane] = read_number_q[lane];
        available[lane] = held[lane];
      end else begin
        read_base[lane] = marker_number[lane];
        available[lane] = {1'b0, marker_count[lane]};
      end
      has_one[lane] = available[lane] != 8'd0;
      has_two[lane] = available[lane] > 8'd1;
      capture_full[lane] = captured_q[lane] & (held[lane] > BUFFER_LIMIT);
      outside[lane] = lane_ok[lane] & ({1'b0, identity[lane]} >= lane_size[lane]);
    end

    for (int lane = 0; lane < 8; lane++) begin
      duplicate[lane] = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other != lane) begin
          if (lane_ok[lane] & lane_ok[other] & (lane_port[lane] == lane_port[other]) & (identity[lane] == identity[other])) begin
            duplicate[lane] = 1'b1;
          end
        end
      end
    end
  end

  // ================================================================
  // Port decisions
  // ================================================================

  logic [1:0]  rounds_offered [8];
  logic [1:0]  rounds [8];
  logic [7:0]  read_full;
  logic [1:0]  state_next [8];
  logic [6:0]  timer_next [8];
  logic [3:0]  cause_next [8];
  logic [7:0]  first_pending_next;
  logic [7:0]  first_read;
  logic [7:0]  loss_counted;
  logic [7:0]  port_aligned_next;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (&(has_two | ~lanes_now[8 * port +: 8])) begin
        rounds_offered[port] = 2'd2;
      end else if (&(has_one | ~lanes_now[8 * port +: 8])) begin
        rounds_offered[port] = 2'd1;
      end else begin
        rounds_offered[port] = 2'd0;
      end
    end

    for (int lane = 0; lane < 8; lane++) begin
      read_full[lane] = (available[lane] - {6'd0, rounds_offered[lane_port[lane]]}) > BUFFER_LIMIT;
    end

    for (int port = 0; port < 8; port++) begin
      logic [7:0] lanes;
      logic       lanes_ok;
      logic       any_disabled;
      logic       any_block_loss;
      logic       any_marker_loss;
      logic       any_duplicate;
      logic       any_outside;
      logic       any_marker;
      logic       any_captured;
      logic       all_captured;
      logic       ready;
      logic [3:0] loss;

      lanes           = lanes_now[8 * port +: 8];
      lanes_ok        = &(lane_ok | ~lanes);
      any_disabled    = |(~lane_active & lanes);
      any_block_loss  = |(lane_active & ~block_lock & lanes);
      any_marker_loss = |(lane_active & block_lock & ~marker_lock & lanes);
      any_duplicate   = |(duplicate & lanes);
      any_outside     = |(outside & lanes);
      any_marker      = |(marker_seen & lanes);
      any_captured    = |(captured_q & lanes);
      all_captured    = &(captured_q | marker_seen | ~lanes);
      ready           = config_valid & starts[port] & size_ok[port] & lanes_ok & ~any_duplicate & ~any_outside;

      if (port_changed[port]) begin
        loss = CAUSE_CONFIG;
      end else if (any_disabled) begin
        loss = CAUSE_DISABLED;
      end else if (any_block_loss) begin
        loss = CAUSE_BLOCK_LOCK;
      end else if (any_marker_loss) begin
        loss = CAUSE_MARKER_LOCK;
      end else if (any_duplicate) begin
        loss = CAUSE_DUPLICATE;
      end else if (any_outside) begin
        loss = CAUSE_OUTSIDE;
      end else if (|(read_full & lanes)) begin
        loss = CAUSE_OVERFLOW;
      end else begin
        loss = 4'd0;
      end

      state_next[port]         = state_q[port];
      timer_next[port]         = timer_q[port];
      cause_next[port]         = cause_q[port];
      first_pending_next[port] = first_pending_q[port];
      loss_counted[port]       = 1'b0;
      first_read[port]         = 1'b0;
      rounds[port]             = 2'd0;

      case (state_q[port])
        IDLE: begin
          if (~port_changed[port] & ready) begin
            state_next[port] = QUIET;
            timer_next[port] = 7'd0;
          end else if (~port_changed[port] & config_valid & starts[port] & size_ok[port] & lanes_ok) begin
            cause_next[port] = any_duplicate ? CAUSE_DUPLICATE : CAUSE_OUTSIDE;
          end
        end

        // 64 cycles without a marker on any lane of the port
        QUIET: begin
          if (port_changed[port] | ~ready) begin
            state_next[port] = IDLE;
          end else if (any_marker) begin
            timer_next[port] = 7'd0;
          end else if (timer_q[port] == QUIET_LAST) begin
            state_next[port] = CAPTURE;
            timer_next[port] = 7'd0;
          end else begin
            timer_next[port] = timer_q[port] + 7'd1;
          end
        end

        // next marker of every lane, within the window of the first
        CAPTURE: begin
          if (port_changed[port] | ~ready) begin
            state_next[port] = IDLE;
          end else if (|(capture_full & lanes)) begin
            state_next[port] = QUIET;
            timer_next[port] = 7'd0;
            cause_next[port] = CAUSE_OVERFLOW;
          end else if (all_captured) begin
            state_next[port]         = ALIGNED;
            rounds[port]             = rounds_offered[port];
            first_read[port]         = rounds_offered[port] != 2'd0;
            first_pending_next[port] = rounds_offered[port] == 2'd0;
          end else if (any_captured & (timer_q[port] == MARKER_WINDOW)) begin
            state_next[port] = QUIET;
            timer_next[port] = 7'd0;
            cause_next[port] = CAUSE_WINDOW;
          end else if (any_captured | any_marker) begin
            timer_next[port] = timer_q[port] + 7'd1;
          end
        end

        default: begin
          if (loss != 4'd0) begin
            state_next[port]         = IDLE;
            cause_next[port]         = loss;
            first_pending_next[port] = 1'b0;
            loss_counted[port]       = loss != CAUSE_CONFIG;
          end else begin
            rounds[port]     = rounds_offered[port];
            first_read[port] = first_pending_q[port] & (rounds_offered[port] != 2'd0);
            if (rounds_offered[port] != 2'd0) begin
              first_pending_next[port] = 1'b0;
            end
          end
        end
      endcase

      // lanes that start no port
      if (~starts[port]) begin
        state_next[port]         = IDLE;
        cause_next[port]         = 4'd0;
        first_pending_next[port] = 1'b0;
        loss_counted[port]       = 1'b0;
      end

      port_aligned_next[port] = state_next[port] == ALIGNED;
    end
  end

  // ================================================================
  // Lane pointers
  // ================================================================

  logic [7:0] captured_next;
  logic [6:0] occupancy_next [8];
  logic [6:0] read_number_next [8];
  logic [6:0] skew_next [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] port;

      port = lane_port[lane];
      captured_next[lane]    = 1'b0;
      occupancy_next[lane]   = 7'd0;
      read_number_next[lane] = read_number_q[lane];
      skew_next[lane]        = skew_q[lane];

      if ((state_q[port] == CAPTURE) & (state_next[port] == CAPTURE)) begin
        if (captured_q[lane]) begin
          captured_next[lane]  = 1'b1;
          occupancy_next[lane] = 7'(held[lane]);
        end else if (marker_seen[lane]) begin
          captured_next[lane]    = 1'b1;
          occupancy_next[lane]   = marker_count[lane];
          read_number_next[lane] = marker_number[lane];
        end
      end else if (state_next[port] == ALIGNED) begin
        captured_next[lane]    = 1'b1;
        occupancy_next[lane]   = 7'(available[lane] - {6'd0, rounds[port]});
        read_number_next[lane] = read_base[lane] + {5'd0, rounds[port]};
      end

      // skew against a latest lane holding one or two blocks; a lane
      // that is not active reads 0, as the rest of its LANE_STATUS
      if (~lane_active[lane]) begin
        skew_next[lane] = 7'd0;
      end else if ((state_q[port] == CAPTURE) & (state_next[port] == ALIGNED)) begin
        skew_next[lane] = 7'(available[lane] - 8'd1);
      end
    end
  end

  // ================================================================
  // Read requests and slot targets
  // ================================================================

  // Round r of a lane is block read_base + r. Rounds r and r + 1 are
  // always in different macros, and the odd one is at read_base[6:1].
  logic [1:0] lane_rounds [8];
  logic [4:0] first_target [8];
  logic [4:0] second_target [8];
  logic [4:0] history_target [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_rounds[lane]   = rounds[lane_port[lane]];
      first_target[lane]  = {1'b0, lane_port[lane], 1'b0} + {2'd0, identity[lane]};
      second_target[lane] = first_target[lane] + {1'b0, lane_size[lane]};
    end

    for (int port = 0; port < 8; port++) begin
      if (rounds[port] == 2'd2) begin
        history_target[port] = {1'b0, 3'(port), 1'b0} + {port_size[port], 1'b0} - 5'd1;
      end else begin
        history_target[port] = {1'b0, 3'(port), 1'b0} + {1'b0, port_size[port]} - 5'd1;
      end
    end
  end

  // ================================================================
  // Crossbar controls, one cycle after the read request
  // ================================================================

  logic [255:0] select_next;
  logic [15:0]  valid_next;
  logic [127:0] history_next;

  always_comb begin
    select_next  = '0;
    valid_next   = '0;
    history_next = '0;

    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (SOURCE_POSSIBLE[16 * slot + 2 * lane]) begin
          if ((lane_rounds_q[lane] != 2'd0) & (first_target_q[lane] == 5'(slot))) begin
            select_next[16 * slot + 2 * lane] = 1'b1;
            valid_next[slot] = ~first_block_q[lane];
          end
        end
        if (SOURCE_POSSIBLE[16 * slot + 2 * lane + 1]) begin
          if ((lane_rounds_q[lane] == 2'd2) & (second_target_q[lane] == 5'(slot))) begin
            select_next[16 * slot + 2 * lane + 1] = 1'b1;
            valid_next[slot] = 1'b1;
          end
        end
      end
    end

    // lane 0 always leads port 0, so its rounds are the port's
    for (int slot = 0; slot < 16; slot++) begin
      if (HISTORY_POSSIBLE[slot]) begin
        history_next[slot] = (lane_rounds_q[0] != 2'd0) & (history_target_q[0] == 5'(slot));
      end
    end

    for (int port = 1; port < 8; port++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (HISTORY_POSSIBLE[16 * port + slot]) begin
          history_next[16 * port + slot] = (port_rounds_q[port] != 2'd0) & (history_target_q[port] == 5'(slot));
        end
      end
    end
  end

  // ================================================================
  // Registers
  // ================================================================

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      first_pending_q <= '0;
      captured_q      <= '0;
      first_block_q   <= '0;
      starts_q        <= 8'h01;
      even_read_enable <= '0;
      odd_read_enable  <= '0;
      slot_select      <= '0;
      slot_valid       <= '0;
      first_slot       <= 8'h01;
      history_select   <= '0;
      lane_aligned     <= '0;
      size_bad_q       <= '0;
      for (int index = 0; index < 8; index++) begin
        state_q[index]       <= IDLE;
        timer_q[index]       <= '0;
        cause_q[index]       <= '0;
        loss_count_q[index]  <= '0;
        occupancy_q[index]   <= '0;
        skew_q[index]        <= '0;
        lane_rounds_q[index] <= '0;
      end
      for (int index = 1; index < 8; index++) begin
        port_rounds_q[index] <= '0;
      end
    end else begin
      first_pending_q <= first_pending_next;
      captured_q      <= captured_next;
      starts_q        <= starts;
      slot_select     <= select_next;
      slot_valid      <= valid_next;
      first_slot      <= starts_q;
      history_select  <= history_next;

      for (int index = 0; index < 8; index++) begin
        state_q[index]       <= state_next[index];
        timer_q[index]       <= timer_next[index];
        cause_q[index]       <= cause_next[index];
        occupancy_q[index]   <= occupancy_next[index];
        skew_q[index]        <= skew_next[index];
        lane_rounds_q[index] <= lane_rounds[index];
        first_block_q[index] <= first_read[lane_port[index]] & (identity[index] == 3'd0);

        // counters
        if (counter_clear) begin
          loss_count_q[index] <= '0;
        end else if (loss_counted[index] & (loss_count_q[index] != 16'hFFFF)) begin
          loss_count_q[index] <= loss_count_q[index] + 16'd1;
        end

        // reads
        even_read_enable[index] <= ((lane_rounds[index] != 2'd0) & ~read_base[index][0]) | (lane_rounds[index] == 2'd2);
        odd_read_enable[index]  <= ((lane_rounds[index] != 2'd0) & read_base[index][0]) | (lane_rounds[index] == 2'd2);

        // status
        lane_aligned[index] <= port_aligned_next[lane_port[index]];
        size_bad_q[index]   <= starts[index] & ~size_ok[index];
      end

      for (int index = 1; index < 8; index++) begin
        port_rounds_q[index] <= rounds[index];
      end
    end
  end

  // Pointers and addresses need no reset
  always_ff @(posedge clk_div4) begin
    for (int index = 0; index < 8; index++) begin
      read_number_q[index]    <= read_number_next[index];
      first_target_q[index]   <= first_target[index];
      second_target_q[index]  <= second_target[index];
      history_target_q[index] <= history_target[index];
      swap_q[index]           <= read_base[index][0];
      lane_swap[index]        <= swap_q[index];
      even_read_address[6 * index +: 6] <= read_base[index][6:1] + {5'd0, read_base[index][0]};
      odd_read_address[6 * index +: 6]  <= read_base[index][6:1];
    end
  end

  // ================================================================
  // Outputs
  // ================================================================

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      slot_enable[2 * index]     = lane_aligned[index];
      slot_enable[2 * index + 1] = lane_aligned[index];
      lane_skew[8 * index +: 8]  = {1'b0, skew_q[index]};
      align_loss_count[16 * index +: 16] = loss_count_q[index];

      // cause_q and state_q already hold what a port status register
      // would, and a copy would be merged away by synthesis
      port_status[8 * index +: 8] = {cause_q[index], 2'b00, size_bad_q[index], state_q[index] == ALIGNED};
    end
  end

endmodule
