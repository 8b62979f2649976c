// ------------------------------------------------------------------
// pcs_tb_pkg.sv : line coding, transmitter and scoreboard classes
// ------------------------------------------------------------------
package pcs_tb_pkg;

  // ================================================================
  // Failure reporting
  // ================================================================

  int    fail_count;
  int    fail_limit = 25;
  string fail_first;
  real   now_ns;

  function automatic void tb_fail(string message);
    fail_count++;
    if (fail_count == 1)
      fail_first = message;
    if (fail_count <= fail_limit)
      $display("CHECK FAILED at %0.3f ns: %s", now_ns, message);
  endfunction

  // ================================================================
  // Characters and blocks
  // ================================================================

  localparam logic [7:0] CHAR_IDLE     = 8'h07;
  localparam logic [7:0] CHAR_ERROR    = 8'hFE;
  localparam logic [7:0] CHAR_START    = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_SEQUENCE = 8'h9C;
  localparam logic [7:0] CHAR_SIGNAL   = 8'h5C;

  localparam logic [1:0] HEADER_DATA    = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // Eight characters of one block, character k in data[8k+7:8k]
  typedef struct packed {
    logic [7:0]  control;
    logic [63:0] data;
  } chars_t;

  localparam chars_t ERROR_BLOCK = {8'hFF, {8{CHAR_ERROR}}};

  // Terminate block types by the position of the terminate character
  localparam logic [7:0] TERMINATE_TYPE [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4,
                                                 8'hCC, 8'hD2, 8'hE1, 8'hFF};

  // Alignment marker bytes M0, M1, M2 by identity (IEEE 802.3 Table 82-2)
  localparam logic [23:0] MARKER_CODE [8] = '{24'h2168C1, 24'h8E719D, 24'hE84B59,
                                               24'h7B954D, 24'h0907F5, 24'hC214DD,
                                               24'h264A9A, 24'h66457B};

  function automatic logic [7:0] control_char(logic [6:0] code, ref bit ok);
    if (code == 7'h00)
      return CHAR_IDLE;
    if (code == 7'h1E)
      return CHAR_ERROR;
    ok = 0;
    return 8'h00;
  endfunction

  function automatic logic [6:0] control_code(logic [7:0] char);
    return (char == CHAR_ERROR) ? 7'h1E : 7'h00;
  endfunction

  function automatic logic [7:0] order_char(logic [3:0] code, ref bit ok);
    if (code == 4'h0)
      return CHAR_SEQUENCE;
    if (code == 4'hF)
      return CHAR_SIGNAL;
    ok = 0;
    return 8'h00;
  endfunction

  function automatic logic [3:0] order_code(logic [7:0] char);
    return (char == CHAR_SIGNAL) ? 4'hF : 4'h0;
  endfunction

  // Block decoding as the receiver must do it
  function automatic chars_t decode_block(logic [1:0] header, logic [63:0] payload);
    chars_t result;
    bit ok;
    int position;
    logic [7:0] block_type;

    result = '0;
    ok = 1;
    if (header == HEADER_DATA)
      return {8'h00, payload};
    if (header != HEADER_CONTROL)
      return ERROR_BLOCK;

    block_type = payload[7:0];
    case (block_type)
      8'h1E: begin
        for (int k = 0; k < 8; k++)
          result.data[8*k +: 8] = control_char(payload[8+7*k +: 7], ok);
        result.control = 8'hFF;
      end
      8'h2D, 8'h33: begin
        for (int k = 0; k < 4; k++)
          result.data[8*k +: 8] = control_char(payload[8+7*k +: 7], ok);
        if (block_type == 8'h2D)
          result.data[39:32] = order_char(payload[39:36], ok);
        else
          result.data[39:32] = CHAR_START;
        result.data[63:40] = payload[63:40];
        result.control = 8'h1F;
      end
      8'h66, 8'h55: begin
        result.data[7:0] = order_char(payload[35:32], ok);
        result.data[31:8] = payload[31:8];
        if (block_type == 8'h55)
          result.data[39:32] = order_char(payload[39:36], ok);
        else
          result.data[39:32] = CHAR_START;
        result.data[63:40] = payload[63:40];
        result.control = 8'h11;
      end
      8'h78: begin
        result.data = {payload[63:8], CHAR_START};
        result.control = 8'h01;
      end
      8'h4B: begin
        result.data[7:0] = order_char(payload[35:32], ok);
        result.data[31:8] = payload[31:8];
        for (int k = 4; k < 8; k++)
          result.data[8*k +: 8] = control_char(payload[36+7*(k-4) +: 7], ok);
        result.control = 8'hF1;
      end
      default: begin
        position = -1;
        for (int k = 0; k < 8; k++)
          if (block_type == TERMINATE_TYPE[k])
            position = k;
        if (position < 0)
          return ERROR_BLOCK;
        for (int k = 0; k < position; k++)
          result.data[8*k +: 8] = payload[8+8*k +: 8];
        result.data[8*position +: 8] = CHAR_TERMINATE;
        for (int k = position + 1; k < 8; k++)
          result.data[8*k +: 8] = control_char(payload[64-7*(8-k) +: 7], ok);
        result.control = 8'hFF << position;
      end
    endcase
    if (!ok)
      return ERROR_BLOCK;
    return result;
  endfunction

  function automatic string chars_text(chars_t value);
    return $sformatf("ctl %02h data %016h", value.control, value.data);
  endfunction

  // ================================================================
  // Markers and BIP
  // ================================================================

  // BIP3 contribution of one block as sent (bit 0 first on the line)
  function automatic logic [7:0] bip_of(logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int m = 0; m < 8; m++)
      parity = parity ^ block[8*m+2 +: 8];
    parity[3] = parity[3] ^ block[0];
    parity[4] = parity[4] ^ block[1];
    return parity;
  endfunction

  function automatic logic [65:0] make_marker(int identity, logic [7:0] bip);
    logic [23:0] code;
    code = MARKER_CODE[identity];
    return {~bip, ~code, bip, code, HEADER_CONTROL};
  endfunction

  // ================================================================
  // Expected block of a port's stream
  // ================================================================

  typedef struct {
    chars_t  chars;
    longint  round;
    int      logical;
  } expected_t;

  // ================================================================
  // One port: transmitter side and scoreboard
  // ================================================================

  typedef enum int {SEARCH, RUN} track_t;

  typedef class lane_transmitter;

  class port_stream;
    int     first_lane;
    int     size;
    bit     valid_size;
    int     lane_of_identity [8];
    int     serial;

    // frame generator
    bit     in_frame;
    int     frame_left;
    int     gap_left;
    int unsigned counter;
    int     frame_max;
    int     gap_max;
    int     decode_error_rate;
    longint decode_errors_sent;

    // scrambler history, bit 0 most recent
    logic [57:0] scramble_history;
    logic [57:0] descramble_history;
    int     descramble_dirty;

    // stream bookkeeping
    longint produced;
    expected_t expected [$];
    longint expected_base;
    longint marker_index [$];

    // scoreboard
    track_t state;
    longint next_index;
    longint last_index;
    bit     drop_allowed;
    longint drop_deadline;
    bit     drop_optional;
    bit     needs_restart;
    longint block_from;
    longint retire_edge;
    longint delivered;
    longint error_blocks;
    int     restarts;
    longint restart_edge;
    longint last_delivery_edge;
    longint slot_errors [16];
    lane_transmitter owner;
    int     reference_lane;

    function new(int first_lane, int size, int serial);
      int order [8];
      this.first_lane = first_lane;
      this.size = size;
      this.serial = serial;
      valid_size = (size == 1 || size == 2 || size == 4 || size == 8);
      for (int j = 0; j < 8; j++)
        order[j] = j;
      for (int j = size - 1; j > 0; j--) begin
        int pick;
        int keep;
        pick = $urandom_range(j, 0);
        keep = order[j];
        order[j] = order[pick];
        order[pick] = keep;
      end
      for (int j = 0; j < 8; j++)
        lane_of_identity[j] = (j < size) ? first_lane + order[j] : -1;
      scramble_history = {$urandom, $urandom};
      descramble_history = scramble_history;
      counter = $urandom;
      frame_max = 40;
      gap_max = 6;
      gap_left = $urandom_range(3, 0);
      state = SEARCH;
      last_index = -1;
      retire_edge = -1;
      block_from = -1;
      last_delivery_edge = -1;
      restart_edge = -1;
    endfunction

    function string name();
      return $sformatf("port%0d(%0d lanes)", first_lane, size);
    endfunction

    function void set_identities(int lanes [8]);
      for (int j = 0; j < size; j++)
        lane_of_identity[j] = first_lane + lanes[j];
    endfunction

    function int identity_of_lane(int lane);
      for (int j = 0; j < size; j++)
        if (lane_of_identity[j] == lane)
          return j;
      return -1;
    endfunction

    // ----------------------------------------------------------------
    // Frame generator: characters and their block
    // ----------------------------------------------------------------

    function void next_block(bit force_unique, output chars_t chars, output logic [65:0] block);
      logic [63:0] payload;
      logic [63:0] random_bits;
      int terminate_at;
      int pick;

      random_bits = {$urandom, $urandom};
      counter++;
      chars = '0;

      // intentional decode errors
      if (!force_unique && decode_error_rate > 0 && $urandom_range(decode_error_rate - 1, 0) == 0) begin
        pick = $urandom_range(2, 0);
        payload = random_bits;
        if (pick == 0) begin
          do
            payload[7:0] = $urandom;
          while (payload[7:0] inside {8'h1E, 8'h2D, 8'h33, 8'h66, 8'h55, 8'h78, 8'h4B,
                                      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF});
        end else if (pick == 1) begin
          payload[7:0] = 8'h1E;
          for (int k = 0; k < 8; k++)
            payload[8+7*k +: 7] = 7'h00;
          payload[8+7*$urandom_range(7, 0) +: 7] = 7'h2D;
        end else begin
          payload[7:0] = 8'h4B;
          payload[35:32] = 4'h5;
        end
        block = {payload, HEADER_CONTROL};
        chars = ERROR_BLOCK;
        decode_errors_sent++;
        return;
      end

      if (in_frame && frame_left == 0 && force_unique)
        frame_left = 1;

      if (in_frame && frame_left > 0) begin
        payload = {random_bits[63:32], counter};
        block = {payload, HEADER_DATA};
        chars = {8'h00, payload};
        frame_left--;
        return;
      end

      if (in_frame) begin
        terminate_at = $urandom_range(7, 0);
        payload = random_bits;
        payload[7:0] = TERMINATE_TYPE[terminate_at];
        chars.control = 8'hFF << terminate_at;
        for (int k = 0; k < terminate_at; k++)
          chars.data[8*k +: 8] = payload[8+8*k +: 8];
        chars.data[8*terminate_at +: 8] = CHAR_TERMINATE;
        for (int k = terminate_at + 1; k < 8; k++) begin
          chars.data[8*k +: 8] = CHAR_IDLE;
          payload[64-7*(8-k) +: 7] = 7'h00;
        end
        block = {payload, HEADER_CONTROL};
        in_frame = 0;
        gap_left = $urandom_range(gap_max, 1);
        return;
      end

      if (gap_left > 0 || force_unique) begin
        if (gap_left > 0)
          gap_left--;
        pick = force_unique ? 0 : $urandom_range(15, 0);
        payload = random_bits;
        if (pick <= 1) begin
          // ordered set with a counter in its data
          chars.data[7:0] = (pick == 0) ? CHAR_SEQUENCE : CHAR_SIGNAL;
          chars.data[31:8] = counter[23:0];
          for (int k = 4; k < 8; k++)
            chars.data[8*k +: 8] = CHAR_IDLE;
          chars.control = 8'hF1;
          payload[7:0] = 8'h4B;
          payload[31:8] = counter[23:0];
          payload[35:32] = order_code(chars.data[7:0]);
          for (int k = 4; k < 8; k++)
            payload[36+7*(k-4) +: 7] = 7'h00;
        end else if (pick == 2) begin
          // two ordered sets
          chars.data = {random_bits[63:40], CHAR_SIGNAL, counter[23:0], CHAR_SEQUENCE};
          chars.control = 8'h11;
          payload = {random_bits[63:40], 4'hF, 4'h0, counter[23:0], 8'h55};
        end else if (pick == 3) begin
          // idle, then an ordered set
          chars.data = {random_bits[63:40], CHAR_SEQUENCE, {4{CHAR_IDLE}}};
          chars.control = 8'h1F;
          payload = {random_bits[63:40], 4'h0, 28'h0, 8'h2D};
        end else begin
          // idle, with an occasional error character
          payload[7:0] = 8'h1E;
          chars.control = 8'hFF;
          for (int k = 0; k < 8; k++) begin
            chars.data[8*k +: 8] = ($urandom_range(31, 0) == 0) ? CHAR_ERROR : CHAR_IDLE;
            payload[8+7*k +: 7] = control_code(chars.data[8*k +: 8]);
          end
        end
        block = {payload, HEADER_CONTROL};
        return;
      end

      // start of a frame
      in_frame = 1;
      frame_left = $urandom_range(frame_max, 1);
      pick = $urandom_range(7, 0);
      payload = random_bits;
      if (pick == 0) begin
        chars.data = {random_bits[63:40], CHAR_START, {4{CHAR_IDLE}}};
        chars.control = 8'h1F;
        payload[35:8] = 28'h0;
        payload[7:0] = 8'h33;
      end else if (pick == 1) begin
        chars.data = {random_bits[63:40], CHAR_START, counter[23:0], CHAR_SEQUENCE};
        chars.control = 8'h11;
        payload[35:0] = {4'h0, counter[23:0], 8'h66};
      end else begin
        payload = {random_bits[63:40], counter[23:0], 8'h78};
        chars.data = {payload[63:8], CHAR_START};
        chars.control = 8'h01;
      end
      block = {payload, HEADER_CONTROL};
    endfunction

    function logic [63:0] scramble(logic [63:0] data);
      logic [63:0] out;
      for (int j = 0; j < 64; j++) begin
        out[j] = data[j] ^ scramble_history[38] ^ scramble_history[57];
        scramble_history = {scramble_history[56:0], out[j]};
      end
      return out;
    endfunction

    function logic [63:0] descramble(logic [63:0] line);
      logic [63:0] out;
      for (int j = 0; j < 64; j++) begin
        out[j] = line[j] ^ descramble_history[38] ^ descramble_history[57];
        descramble_history = {descramble_history[56:0], line[j]};
      end
      return out;
    endfunction

    // One payload block of the stream: the clean line block and its expectation
    function logic [65:0] produce(longint round, int logical, logic [65:0] error_mask,
                                  bit replace, logic [65:0] replacement, output logic [65:0] clean);
      chars_t chars;
      logic [65:0] block;
      logic [65:0] line;
      logic [65:0] damage;
      expected_t entry;
      bit unique_needed;

      unique_needed = (marker_index.size() > 0) && (produced == marker_index[$] + 1);
      next_block(unique_needed, chars, block);
      clean = {scramble(block[65:2]), block[1:0]};
      line = replace ? replacement : clean ^ error_mask;
      damage = line ^ clean;

      entry.chars = decode_block(line[1:0], descramble(line[65:2]));
      entry.round = round;
      entry.logical = logical;
      if (damage[65:2] != 0)
        descramble_dirty = 2;
      else if (descramble_dirty > 0)
        descramble_dirty--;
      if (damage == 0 && descramble_dirty == 0 && entry.chars != chars)
        tb_fail($sformatf("%s: transmitter codec disagrees at block %0d: sent %s, decoded %s",
                          name(), produced, chars_text(chars), chars_text(entry.chars)));
      expected.push_back(entry);
      produced++;
      return line;
    endfunction

    function void note_marker();
      marker_index.push_back(produced);
      trim();
    endfunction

    // Drop expectations older than the last four markers
    function void trim();
      longint keep_from;
      while (marker_index.size() > 4)
        void'(marker_index.pop_front());
      keep_from = marker_index[0];
      if (state == RUN && next_index < keep_from)
        keep_from = next_index;
      while (expected_base < keep_from && expected.size() > 0) begin
        void'(expected.pop_front());
        expected_base++;
      end
    endfunction

    function bit has_entry(longint index);
      return index >= expected_base && index < expected_base + expected.size();
    endfunction

    function expected_t entry_at(longint index);
      return expected[index - expected_base];
    endfunction

    // ----------------------------------------------------------------
    // Scoreboard
    // ----------------------------------------------------------------

    function void expect_drop(longint deadline_edge, bit optional = 0);
      drop_allowed = 1;
      drop_deadline = deadline_edge;
      drop_optional = optional;
      if (!optional)
        needs_restart = 1;
    endfunction

    function void block_after(longint at_edge);
      block_from = at_edge;
    endfunction

    function void unblock();
      block_from = -1;
    endfunction

    // Position of a restart candidate whose block equals the one delivered
    function longint find_restart(chars_t got);
      foreach (marker_index[m]) begin
        longint candidate;
        candidate = marker_index[m] + 1;
        if (candidate > last_index && has_entry(candidate))
          if (entry_at(candidate).chars == got)
            return candidate;
      end
      return -1;
    endfunction

    function string locate(chars_t got);
      for (longint i = expected_base; i < expected_base + expected.size(); i++)
        if (entry_at(i).chars == got)
          return $sformatf("found at stream index %0d", i);
      return "not found in the transmitted stream";
    endfunction

    // Whether the first valid slot of this port continues its stream
    function bit continues(chars_t slot_chars [16], logic [15:0] slot_valid);
      for (int j = 0; j < 2 * size; j++)
        if (slot_valid[2*first_lane + j])
          return state == RUN && has_entry(next_index) && int'(next_index % size) == j % size &&
                 entry_at(next_index).chars == slot_chars[2*first_lane + j];
      return 0;
    endfunction

    // Late drops: a port that should have dropped alignment goes back to search
    function void tick(longint launch_edge);
      if (drop_allowed && !drop_optional && state == RUN && launch_edge > drop_deadline) begin
        state = SEARCH;
        drop_allowed = 0;
      end
    endfunction

    // One clk_div4 cycle of this port's slots
    function void check_cycle(chars_t slot_chars [16], logic [15:0] slot_valid, longint launch_edge);
      logic [7:0] lower;
      logic [7:0] upper;
      logic [7:0] full;
      bit restart_pattern;
      bit was_running;
      int slot;
      int logical;
      int positions [16];
      int count;

      lower = '0;
      upper = '0;
      for (int j = 0; j < size; j++) begin
        lower[j] = slot_valid[2*first_lane + j];
        upper[j] = slot_valid[2*first_lane + size + j];
      end
      if (lower == 0 && upper == 0)
        return;
      full = (8'h01 << size) - 1;

      if (drop_allowed && !drop_optional && state == RUN && launch_edge > drop_deadline) begin
        tb_fail($sformatf("%s: still delivering at edge %0d, after it should have dropped alignment (deadline edge %0d)",
                          name(), launch_edge, drop_deadline));
        drop_allowed = 0;
        state = SEARCH;
      end

      if (block_from >= 0 && launch_edge >= block_from) begin
        tb_fail($sformatf("%s: slots valid (lower %b upper %b) at edge %0d while the port must be unaligned",
                          name(), lower, upper, launch_edge));
        return;
      end

      // in a one-lane port the first cycle may carry round 1 alone, in the upper slot
      if (size > 1)
        restart_pattern = (lower == (full & ~8'h01)) && (upper == 0 || upper == full);
      else
        restart_pattern = (lower == 0) && (upper == 1);
      if (!((lower == full && (upper == 0 || upper == full)) || restart_pattern)) begin
        tb_fail($sformatf("%s: slot pattern lower %b upper %b at edge %0d is not none, one round or two rounds",
                          name(), lower, upper, launch_edge));
        return;
      end

      was_running = (state == RUN);
      count = 0;
      for (int j = 0; j < size; j++)
        if (lower[j])
          positions[count++] = j;
      for (int j = 0; j < size; j++)
        if (upper[j])
          positions[count++] = size + j;

      for (int i = 0; i < count; i++) begin
        chars_t got;
        longint found;
        logical = positions[i] % size;
        slot = 2*first_lane + positions[i];
        got = slot_chars[slot];

        if (state == RUN) begin
          if (has_entry(next_index) && entry_at(next_index).chars == got &&
              int'(next_index % size) == logical && !(restart_pattern && was_running)) begin
            accept(next_index, slot, launch_edge);
            // a port that goes on delivering after an optional drop's deadline did not drop
            if (drop_allowed && drop_optional && launch_edge > drop_deadline)
              drop_allowed = 0;
            continue;
          end
          if (!drop_allowed) begin
            if (!has_entry(next_index))
              tb_fail($sformatf("%s: slot %0d at edge %0d delivers %s beyond the transmitted stream (next index %0d)",
                                name(), slot, launch_edge, chars_text(got), next_index));
            else
              tb_fail($sformatf("%s: slot %0d at edge %0d: expected stream block %0d (logical lane %0d) %s, got %s (%s)",
                                name(), slot, launch_edge, next_index, int'(next_index % size),
                                chars_text(entry_at(next_index).chars), chars_text(got), locate(got)));
            state = SEARCH;
            last_index = next_index;
            return;
          end
          state = SEARCH;
        end

        // The first block after an alignment must be round 0 of logical lane 1
        found = find_restart(got);
        if (found < 0 || i != 0 || int'(found % size) != logical || (size > 1 && !restart_pattern)) begin
          tb_fail($sformatf("%s: slot %0d at edge %0d delivers %s, which is not the first block after a marker (%s; first-round pattern %0d, logical lane %0d, last delivered %0d)",
                            name(), slot, launch_edge, chars_text(got), locate(got), restart_pattern,
                            logical, last_index));
          return;
        end
        state = RUN;
        was_running = 0;
        drop_allowed = 0;
        needs_restart = 0;
        restarts++;
        restart_edge = launch_edge;
        accept(found, slot, launch_edge);
      end
    endfunction

    function void accept(longint index, int slot, longint launch_edge);
      expected_t entry;
      entry = entry_at(index);
      if (entry.chars == ERROR_BLOCK) begin
        error_blocks++;
        slot_errors[slot]++;
      end
      delivered++;
      last_index = index;
      next_index = index + 1;
      last_delivery_edge = launch_edge;
      if (owner != null)
        owner.measure(this, entry.round, launch_edge);
      while (expected_base < next_index && expected.size() > 0) begin
        void'(expected.pop_front());
        expected_base++;
      end
    endfunction
  endclass

  // ================================================================
  // Eight-lane transmitter
  // ================================================================

  typedef struct packed {
    logic [65:0] block;
    longint      round;
    logic        marker;
  } lane_block_t;

  typedef struct {
    longint round;
    int     end_bit;
    bit     marker;
  } block_end_t;

  typedef struct {
    int first_lane;
    int size;
  } port_shape_t;

  class lane_transmitter;
    port_stream  lane_port [8];
    port_stream  ports [$];
    port_stream  all_ports [$];
    int          marker_period;
    longint      round;
    longint      next_marker;
    int          serial;

    // pending change of configuration
    longint      switch_round;
    port_stream  switch_ports [$];
    int          switch_period;

    // per lane line state
    lane_block_t queue [8][$];
    logic [159:0] shifter [8];
    int          shifter_bits [8];
    block_end_t  ends [8][$];
    longint      capture [8][4096];
    logic [7:0]  bip_sent [8];
    logic [7:0]  bip_damage [8];
    int          identity_override [8];

    // errors injected on the line, by lane and round
    logic [65:0] line_errors [8][longint];
    bit          marker_damage [8][longint];
    bit          early_markers [8][longint];

    // expected counter values
    longint      expect_bip [8];
    longint      expect_bad_header [8];
    bit          count_bip [8];

    // capture window for throughput
    longint      window_start;
    longint      window_end;
    longint      window_markers [8];
    longint      last_marker_round [8];
    longint      last_round_captured [8];
    longint      window_blocks;
    longint      latency_max;
    longint      latency_rounds;

    function new(int marker_period);
      this.marker_period = marker_period;
      next_marker = 0;
      switch_round = -1;
      window_start = -1;
      window_end = -1;
      for (int lane = 0; lane < 8; lane++) begin
        shifter[lane] = '0;
        bip_sent[lane] = '0;
        bip_damage[lane] = '0;
        identity_override[lane] = -1;
        count_bip[lane] = 1;
        last_marker_round[lane] = -1;
        last_round_captured[lane] = -1;
      end
    endfunction

    // Ports of a PORT_START value
    static function void shapes(logic [7:0] port_start, ref port_shape_t list [$]);
      port_shape_t shape;
      list.delete();
      port_start[0] = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (port_start[lane]) begin
          shape.first_lane = lane;
          shape.size = 1;
          while (lane + shape.size < 8 && !port_start[lane + shape.size])
            shape.size++;
          list.push_back(shape);
        end
    endfunction

    // Port objects for a configuration, keeping those that do not change
    function void build_ports(logic [7:0] port_start, bit keep_same, ref port_stream result [$]);
      port_shape_t list [$];
      shapes(port_start, list);
      result.delete();
      foreach (list[i]) begin
        port_stream found;
        found = null;
        if (keep_same)
          foreach (ports[p])
            if (ports[p].first_lane == list[i].first_lane && ports[p].size == list[i].size)
              found = ports[p];
        if (found == null) begin
          found = new(list[i].first_lane, list[i].size, serial++);
          found.owner = this;
          found.reference_lane = found.lane_of_identity[0];
          all_ports.push_back(found);
        end
        result.push_back(found);
      end
    endfunction

    function void start(logic [7:0] port_start);
      build_ports(port_start, 0, ports);
      map_lanes();
    endfunction

    function void map_lanes();
      foreach (ports[p])
        for (int j = 0; j < ports[p].size; j++)
          lane_port[ports[p].lane_of_identity[j]] = ports[p];
    endfunction

    // Next marker round at least this far ahead of generation
    function longint next_marker_after(longint margin);
      longint candidate;
      candidate = next_marker;
      while (candidate < round + margin)
        candidate += marker_period;
      return candidate;
    endfunction

    // Stream change at a marker round; ports that keep their lanes keep their stream
    function void schedule_switch(longint at_round, logic [7:0] port_start, int period,
                                  bit keep_same, ref port_stream result [$]);
      build_ports(port_start, keep_same && period == marker_period, result);
      switch_ports = result;
      switch_round = at_round;
      switch_period = period;
    endfunction

    function void generate_round();
      bit is_marker;
      longint this_round;
      this_round = round;

      if (this_round == switch_round) begin
        ports = switch_ports;
        map_lanes();
        if (switch_period != marker_period) begin
          marker_period = switch_period;
          next_marker = this_round;
        end
        switch_round = -1;
      end

      is_marker = (this_round == next_marker);
      if (is_marker)
        next_marker += marker_period;

      foreach (ports[p]) begin
        port_stream port;
        port = ports[p];
        if (is_marker)
          port.note_marker();
        for (int j = 0; j < port.size; j++) begin
          int lane;
          lane_block_t entry;
          lane = port.lane_of_identity[j];
          entry.round = this_round;
          entry.marker = is_marker;
          if (is_marker) begin
            logic [65:0] clean;
            int identity;
            identity = (identity_override[lane] >= 0) ? identity_override[lane] : j;
            clean = make_marker(identity, bip_sent[lane]);
            bip_sent[lane] = bip_of(clean);
            entry.block = clean;
            if (marker_damage[lane].exists(this_round)) begin
              entry.block[9:2] = ~entry.block[9:2];
              marker_damage[lane].delete(this_round);
            end else if (bip_damage[lane] != 0 && count_bip[lane]) begin
              expect_bip[lane]++;
            end
            bip_damage[lane] = '0;
          end else begin
            logic [65:0] clean;
            logic [65:0] mask;
            logic [65:0] fake;
            bit replace;
            mask = '0;
            if (line_errors[lane].exists(this_round)) begin
              mask = line_errors[lane][this_round];
              line_errors[lane].delete(this_round);
            end
            // The fake marker's BIP3 is the complement of the running sum including itself
            // (a marker's own column parity is 08), so a check at the wrong place must fail.
            replace = early_markers[lane].exists(this_round);
            fake = '0;
            if (replace) begin
              int identity;
              identity = (identity_override[lane] >= 0) ? identity_override[lane] : j;
              fake = make_marker(identity, ~(bip_sent[lane] ^ bip_damage[lane] ^ 8'h08));
              early_markers[lane].delete(this_round);
            end
            entry.block = port.produce(this_round, j, mask, replace, fake, clean);
            bip_sent[lane] = bip_sent[lane] ^ bip_of(clean);
            bip_damage[lane] = bip_damage[lane] ^ bip_of(entry.block ^ clean);
            if (entry.block[1] == entry.block[0])
              expect_bad_header[lane]++;
          end
          queue[lane].push_back(entry);
        end
      end
      round++;
    endfunction

    // Skip bits at the start to set a lane's skew and bit offset
    function void advance(int lane, int bits);
      while (bits > 0) begin
        int step;
        fill(lane);
        step = (bits > 32) ? 32 : bits;
        shift_out(lane, step, -1);
        bits -= step;
      end
    endfunction

    function void fill(int lane);
      while (shifter_bits[lane] < 32) begin
        lane_block_t entry;
        block_end_t mark;
        if (queue[lane].size() == 0)
          generate_round();
        entry = queue[lane].pop_front();
        shifter[lane] = shifter[lane] | ({94'h0, entry.block} << shifter_bits[lane]);
        mark.round = entry.round;
        mark.end_bit = shifter_bits[lane] + 66;
        mark.marker = entry.marker;
        ends[lane].push_back(mark);
        shifter_bits[lane] += 66;
      end
    endfunction

    function void shift_out(int lane, int bits, longint capture_edge);
      shifter[lane] = shifter[lane] >> bits;
      shifter_bits[lane] -= bits;
      while (ends[lane].size() > 0 && ends[lane][0].end_bit <= bits) begin
        block_end_t mark;
        mark = ends[lane].pop_front();
        capture[lane][mark.round % 4096] = capture_edge;
        if (capture_edge >= 0)
          last_round_captured[lane] = mark.round;
        if (mark.marker)
          last_marker_round[lane] = mark.round;
        if (mark.marker && capture_edge >= window_start && capture_edge < window_end)
          window_markers[lane]++;
      end
      foreach (ends[lane][i])
        ends[lane][i].end_bit -= bits;
    endfunction

    // The 32-bit word of one valid cycle; capture_edge is the clk_core edge that takes it
    function logic [31:0] next_word(int lane, longint capture_edge);
      logic [31:0] word;
      fill(lane);
      word = shifter[lane][31:0];
      shift_out(lane, 32, capture_edge);
      return word;
    endfunction

    // Line errors
    function void damage_header(int lane, longint at_round, logic [1:0] mask);
      logic [65:0] value;
      value = line_errors[lane].exists(at_round) ? line_errors[lane][at_round] : '0;
      value[1:0] = value[1:0] ^ mask;
      line_errors[lane][at_round] = value;
    endfunction

    function void damage_payload(int lane, longint at_round, int bit_index);
      logic [65:0] value;
      value = line_errors[lane].exists(at_round) ? line_errors[lane][at_round] : '0;
      value[2 + bit_index] = ~value[2 + bit_index];
      line_errors[lane][at_round] = value;
    endfunction

    function void damage_marker(int lane, longint at_round);
      marker_damage[lane][at_round] = 1;
    endfunction

    // A marker of the lane's identity sent in place of a payload block
    function void early_marker(int lane, longint at_round);
      early_markers[lane][at_round] = 1;
    endfunction

    // A future run of payload rounds, clear of markers and of the blocks next to them
    function longint payload_round(longint margin, int length = 1);
      longint candidate;
      longint marker;
      candidate = round + margin;
      marker = next_marker_after(0);
      forever begin
        while (marker < candidate)
          marker += marker_period;
        if (marker - candidate - length > 3 && candidate - (marker - marker_period) > 4)
          return candidate;
        candidate += 8;
      end
    endfunction

    // Latency and throughput of one delivered block
    function void measure(port_stream port, longint block_round, longint launch_edge);
      longint reference;
      longint latest;
      if (window_start < 0)
        return;
      reference = capture[port.reference_lane][block_round % 4096];
      if (reference < window_start || reference >= window_end)
        return;
      window_blocks++;
      latest = 0;
      for (int j = 0; j < port.size; j++)
        if (capture[port.lane_of_identity[j]][block_round % 4096] > latest)
          latest = capture[port.lane_of_identity[j]][block_round % 4096];
      if (launch_edge - latest > latency_max)
        latency_max = launch_edge - latest;
      latency_rounds++;
    endfunction
  endclass

  // ================================================================
  // Register ring frame, as sent and as seen downstream
  // ================================================================

  typedef enum int {FATE_OPEN, FATE_FORWARDED, FATE_DROPPED} fate_t;

  class ring_frame;
    logic [7:0] bytes [$];
    logic [7:0] out_bytes [$];
    int         planned_length;
    longint     start_sample;
    fate_t      fate;
    bit         must_drop;
    bit         must_forward;
    bit         input_done;
    bit         cut;
    bit         closed;
    real        last_byte_ns;
    real        byte_ns [$];

    function bit performed();
      return fate == FATE_FORWARDED && out_bytes.size() >= 2 && out_bytes[1][7] && !bytes[1][7];
    endfunction

    function logic [15:0] read_value();
      if (out_bytes.size() < 5)
        return 16'hxxxx;
      return {out_bytes[4], out_bytes[3]};
    endfunction
  endclass

  // ================================================================
  // Port of a vector case: expected list from the reference model
  // ================================================================

  class vector_port;
    int      first_lane;
    int      size;
    chars_t  expected [$];
    int      next;
    bit      started;
    int      matched;
    bit      broken;

    function new(int first_lane, int size);
      this.first_lane = first_lane;
      this.size = size;
    endfunction

    function string name();
      return $sformatf("port%0d(%0d lanes)", first_lane, size);
    endfunction

    function void check_cycle(chars_t slot_chars [16], logic [15:0] slot_valid, longint launch_edge);
      logic [7:0] lower;
      logic [7:0] upper;
      logic [7:0] full;
      bit first_pattern;
      int slots [16];
      int count;

      lower = '0;
      upper = '0;
      for (int j = 0; j < size; j++) begin
        lower[j] = slot_valid[2*first_lane + j];
        upper[j] = slot_valid[2*first_lane + size + j];
      end
      if (lower == 0 && upper == 0)
        return;
      full = (8'h01 << size) - 1;
      if (size > 1)
        first_pattern = (lower == (full & ~8'h01)) && (upper == 0 || upper == full);
      else
        first_pattern = (lower == 0) && (upper == 1);
      if (!((lower == full && (upper == 0 || upper == full)) || first_pattern)) begin
        tb_fail($sformatf("%s: slot pattern lower %b upper %b at edge %0d is not none, one round or two rounds",
                          name(), lower, upper, launch_edge));
        return;
      end
      if (first_pattern && started)
        tb_fail($sformatf("%s: first-round slot pattern at edge %0d in the middle of delivery", name(), launch_edge));

      count = 0;
      for (int j = 0; j < size; j++)
        if (lower[j])
          slots[count++] = 2*first_lane + j;
      for (int j = 0; j < size; j++)
        if (upper[j])
          slots[count++] = 2*first_lane + size + j;

      for (int i = 0; i < count; i++) begin
        chars_t got;
        got = slot_chars[slots[i]];
        if (broken)
          return;
        if (!started) begin
          next = -1;
          foreach (expected[k])
            if (expected[k] == got) begin
              next = k;
              break;
            end
          if (next < 0) begin
            tb_fail($sformatf("%s: first delivered block (slot %0d, edge %0d) %s is not in the expected list",
                              name(), slots[i], launch_edge, chars_text(got)));
            broken = 1;
            return;
          end
          started = 1;
        end
        if (next >= expected.size()) begin
          tb_fail($sformatf("%s: slot %0d at edge %0d delivers %s past the end of the expected list",
                            name(), slots[i], launch_edge, chars_text(got)));
          broken = 1;
          return;
        end
        if (expected[next] != got) begin
          tb_fail($sformatf("%s: slot %0d at edge %0d: expected list entry %0d %s, got %s",
                            name(), slots[i], launch_edge, next, chars_text(expected[next]), chars_text(got)));
          broken = 1;
          return;
        end
        next++;
        matched++;
      end
    endfunction
  endclass

endpackage
