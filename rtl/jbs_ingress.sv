// ============================================================================
// jbs_ingress.sv : packet front end of one ingress port
// ============================================================================

module jbs_ingress
  import jbs_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
)(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // stream port
  input  logic [63:0]              in_tdata,
  input  logic                     in_tupper,
  input  logic                     in_tlast,
  input  logic                     in_tvalid,
  output logic                     in_tready,

  // stream table
  input  logic [FLOWS-1:0][31:0]   stream_id,
  input  logic [FLOWS-1:0]         stream_en,

  // partition ingress
  output logic                     ing_valid,
  output logic                     ing_sop,
  output logic                     ing_eop,
  output logic                     ing_error,
  output logic [3:0]               ing_flow,
  output logic [TIME_BITS-1:0]     ing_time,
  output logic [LEN_BITS-1:0]      ing_length,
  output logic [63:0]              ing_data,
  output logic [1:0]               ing_keep,

  // configuration commands
  output logic                     cmd_valid,
  output logic [31:0]              cmd_command,
  output logic [31:0]              cmd_wdata,
  output logic                     done_valid,
  output logic [15:0]              done_sequence,

  // counters
  output logic [15:0]              pkt_count,
  output logic [15:0]              drop_unknown,
  output logic [15:0]              drop_format
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BEAT_BITS    = 7;
  localparam int CFG_MAX_SIZE = 133;
  localparam int SOP_BEAT     = 3;

  // The last command of a configuration packet reaches the partition port
  // two edges after its beat leaves the pin register, and a partition write
  // takes effect two cycles later, so tready stays low for three cycles.
  localparam int HOLD_CYCLES  = 3;

  // Canonical signed digits of SPS, split into added and subtracted powers
  function automatic logic [2*TIME_BITS-1:0] csd_masks(longint value);
    logic [TIME_BITS-1:0] plus;
    logic [TIME_BITS-1:0] minus;
    longint               rest;
    plus  = '0;
    minus = '0;
    rest  = value;
    for (int i = 0; i < TIME_BITS; i++) begin
      if (rest % 4 == 1) begin
        plus[i] = 1'b1;
        rest    = rest - 1;
      end else if (rest % 4 == 3) begin
        minus[i] = 1'b1;
        rest     = rest + 1;
      end
      rest = rest / 2;
    end
    return {minus, plus};
  endfunction

  localparam logic [2*TIME_BITS-1:0] SPS_CSD   = csd_masks(longint'(SPS));
  localparam logic [TIME_BITS-1:0]   SPS_PLUS  = SPS_CSD[TIME_BITS-1:0];
  localparam logic [TIME_BITS-1:0]   SPS_MINUS = SPS_CSD[2*TIME_BITS-1:TIME_BITS];
  localparam int                     TERMS     = $countones(SPS_PLUS) + $countones(SPS_MINUS);
  localparam int                     ROWS      = TERMS + 1;

  // Bit position of product term k, added terms first
  function automatic int term_shift(int k);
    int seen;
    seen = 0;
    for (int i = 0; i < TIME_BITS; i++) begin
      if (SPS_PLUS[i]) begin
        if (seen == k) return i;
        seen++;
      end
    end
    for (int i = 0; i < TIME_BITS; i++) begin
      if (SPS_MINUS[i]) begin
        if (seen == k) return i;
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int tree_levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) level++;
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Kogge-Stone adder, so that the carry does not ripple through 28 bits
  function automatic logic [TIME_BITS-1:0] prefix_add(logic [TIME_BITS-1:0] a, logic [TIME_BITS-1:0] b);
    logic [TIME_BITS-1:0] generate_bits;
    logic [TIME_BITS-1:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < TIME_BITS; distance = distance * 2) begin
      for (int i = TIME_BITS - 1; i >= distance; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return a ^ b ^ {generate_bits[TIME_BITS-2:0], 1'b0};
  endfunction

  // ==========================================================================
  // Pin registers and configuration hold
  // ==========================================================================

  logic                   pin_valid;
  logic [63:0]            pin_data;
  logic                   pin_last;
  logic                   pin_upper;
  logic [1:0]             hold_count;
  logic                   hold;
  logic                   hold_start;
  logic                   take;

  assign hold = hold_count != 2'd0;
  assign take = pin_valid && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tready  <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      in_tready <= !hold_start && hold_count < 2'd2;
      if (hold_start) begin
        hold_count <= 2'(HOLD_CYCLES);
      end else if (hold) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // During the hold the pin register keeps the beat taken after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (!hold) begin
      pin_valid <= in_tvalid && in_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      pin_data  <= in_tdata;
      pin_last  <= in_tlast;
      pin_upper <= in_tupper;
    end
  end

  // ==========================================================================
  // Header checks
  // ==========================================================================

  logic [15:0]            size;
  logic                   type_ok;
  logic                   config_id;
  logic                   data_size_ok;
  logic                   config_size_ok;
  logic                   header_ok;

  assign size           = pin_data[15:0];
  assign type_ok        = pin_data[31:28] == PKT_TYPE_DATA;
  assign config_id      = CONFIG_PORT && pin_data[63:32] == CFG_STREAM_ID;
  assign data_size_ok   = size >= 16'(HEADER_WORDS + MIN_SAMPLES) && size <= 16'(HEADER_WORDS + RING);
  assign config_size_ok = size >= 16'(HEADER_WORDS) && size <= 16'(CFG_MAX_SIZE) && size[0];
  assign header_ok      = type_ok && (config_id ? config_size_ok : data_size_ok);

  // ==========================================================================
  // Packet state
  // ==========================================================================

  logic                   in_packet;
  logic                   discard;
  logic                   config_packet;
  logic                   flush_needed;
  logic                   flush_pending;
  logic                   flush_sop;
  logic                   flush_error;
  logic [BEAT_BITS-1:0]   beat_index;
  logic [BEAT_BITS-1:0]   last_index;
  logic [LEN_BITS-1:0]    length;
  logic [31:0]            upper_prev;
  logic                   first;
  logic                   later;
  logic                   live;
  logic                   at_last;
  logic                   good_end;
  logic                   early;
  logic                   fault;
  logic                   ended;
  logic                   tail;
  logic                   known;
  logic                   passing;
  logic                   emit;
  logic                   flush;
  logic [FLOW_BITS-1:0]   flow;

  assign first    = take && !in_packet;
  assign later    = take && in_packet;
  assign live     = later && !discard;
  assign at_last  = beat_index == last_index;
  assign good_end = live && pin_last && at_last;
  assign early    = live && pin_last && !at_last;
  assign fault    = live && (pin_last != at_last);
  assign ended    = good_end || fault;
  assign passing  = !config_packet && known;

  // A last sample in the upper half of the final beat follows in a beat of
  // its own. The size decides at the implied end, tkeep at an early tlast.
  assign tail     = early ? pin_upper && beat_index >= BEAT_BITS'(SOP_BEAT - 1) : flush_needed;
  assign emit     = live && passing && beat_index >= BEAT_BITS'(SOP_BEAT);
  assign flush    = ended && passing && tail;

  assign hold_start = CONFIG_PORT && take && pin_last && (first ? config_id : config_packet);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      discard       <= 1'b0;
      config_packet <= 1'b0;
      flush_pending <= 1'b0;
      flush_sop     <= 1'b0;
      flush_error   <= 1'b0;
      beat_index    <= '0;
    end else begin
      flush_pending <= flush;
      flush_sop     <= beat_index < BEAT_BITS'(SOP_BEAT);
      flush_error   <= fault;
      if (first) begin
        in_packet     <= !pin_last;
        discard       <= !header_ok;
        config_packet <= config_id;
        beat_index    <= BEAT_BITS'(1);
      end else if (later) begin
        beat_index <= beat_index + BEAT_BITS'(1);
        if (pin_last) begin
          in_packet <= 1'b0;
        end
        if (fault) begin
          discard <= 1'b1;
        end
      end
    end
  end

  logic                   header_clk;

  jbs_clock_gate u_header_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    last_index   <= BEAT_BITS'((size[7:0] - 8'd1) >> 1);
    flush_needed <= !size[0];
    length       <= size[7:0] - 8'(HEADER_WORDS);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      upper_prev <= pin_data[63:32];
    end
  end

  // ==========================================================================
  // Stream lookup
  // ==========================================================================

  logic [FLOWS-1:0]       match;
  logic [FLOWS-1:0]       match_q;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      match[f] = stream_en[f] && stream_id[f] == pin_data[63:32];
    end
  end

  assign known = |match_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
      flow    <= '0;
    end else begin
      if (first) begin
        match_q <= match;
      end
      flow <= '0;
      for (int f = FLOWS - 1; f >= 0; f--) begin
        if (match_q[f]) begin
          flow <= FLOW_BITS'(f);
        end
      end
    end
  end

  // ==========================================================================
  // Sample time, t = W2 * SPS + W4
  // ==========================================================================

  // Carry-save tree of the shifted W2 terms, subtracted terms as inverted
  // copies whose plus-one corrections form the constant row
  logic [TIME_BITS-1:0]   seconds;
  logic [TIME_BITS-1:0]   terms [ROWS];
  logic [TIME_BITS-1:0]   product_sum;
  logic [TIME_BITS-1:0]   product_carry;
  logic [TIME_BITS-1:0]   fraction;
  logic [TIME_BITS-1:0]   time_sum;
  logic [TIME_BITS-1:0]   time_carry;
  logic [TIME_BITS-1:0]   sample_time;

  assign seconds = pin_data[TIME_BITS-1:0];

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    localparam int SHIFT = term_shift(k);
    if (k < $countones(SPS_PLUS)) begin : g_plus
      assign terms[k] = seconds << SHIFT;
    end else begin : g_minus
      assign terms[k] = ~seconds << SHIFT;
    end
  end
  assign terms[TERMS] = SPS_MINUS;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int N      = rows_at(level);
    localparam int GROUPS = N / 3;

    logic [TIME_BITS-1:0] rows_in  [N];
    logic [TIME_BITS-1:0] rows_out [N-GROUPS];

    if (level == 0) begin : g_first
      assign rows_in = terms;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [TIME_BITS-1:0] a;
      logic [TIME_BITS-1:0] b;
      logic [TIME_BITS-1:0] c;
      assign a = rows_in[3*g];
      assign b = rows_in[3*g+1];
      assign c = rows_in[3*g+2];
      assign rows_out[2*g]   = a ^ b ^ c;
      assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar r = 3 * GROUPS; r < N; r++) begin : g_pass
      assign rows_out[r-GROUPS] = rows_in[r];
    end
  end

  logic                   seconds_clk;
  logic                   fraction_clk;

  jbs_clock_gate u_seconds_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (later && beat_index == BEAT_BITS'(1)),
    .scan_en   (scan_en),
    .gated_clk (seconds_clk)
  );

  jbs_clock_gate u_fraction_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (later && beat_index == BEAT_BITS'(2)),
    .scan_en   (scan_en),
    .gated_clk (fraction_clk)
  );

  always_ff @(posedge seconds_clk) begin
    product_sum   <= g_level[LEVELS-1].rows_out[0];
    product_carry <= g_level[LEVELS-1].rows_out[1];
  end

  always_ff @(posedge fraction_clk) begin
    sample_time <= prefix_add(time_sum, time_carry);
  end

  assign fraction   = pin_data[TIME_BITS-1:0];
  assign time_sum   = product_sum ^ product_carry ^ fraction;
  assign time_carry = ((product_sum & product_carry) | (product_sum & fraction) | (product_carry & fraction)) << 1;

  // ==========================================================================
  // Partition ingress registers
  // ==========================================================================

  // Time and flow hold from the header until the next packet's header, so
  // they are valid with the first sample beat. The length is registered with
  // the beat, since the next header reloads it one cycle before a flush beat
  // leaves.
  logic                   beat_command;
  logic                   beat_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_valid    <= 1'b0;
      ing_sop      <= 1'b0;
      ing_eop      <= 1'b0;
      ing_error    <= 1'b0;
      beat_command <= 1'b0;
      beat_done    <= 1'b0;
    end else begin
      ing_valid    <= emit || flush_pending;
      ing_sop      <= flush_pending ? flush_sop : beat_index == BEAT_BITS'(SOP_BEAT);
      ing_eop      <= flush_pending || (ended && !tail);
      ing_error    <= flush_pending ? flush_error : fault && !tail;
      beat_command <= CONFIG_PORT && live && config_packet && !fault
                   && beat_index >= BEAT_BITS'(SOP_BEAT);
      beat_done    <= CONFIG_PORT && good_end && config_packet;
    end
  end

  // A flush beat carries the odd last sample alone
  always_ff @(posedge clk) begin
    ing_length <= length;
    ing_keep   <= {!flush_pending, 1'b1};
    ing_data <= {pin_data[31:0], upper_prev};
  end

  assign ing_flow   = 4'(flow);
  assign ing_time   = sample_time;

  // ==========================================================================
  // Configuration commands
  // ==========================================================================

  logic [15:0]            sequence_number;

  always_ff @(posedge seconds_clk) begin
    sequence_number <= pin_data[15:0];
  end

  assign cmd_valid     = beat_command;
  assign cmd_command   = ing_data[31:0];
  assign cmd_wdata     = ing_data[63:32];
  assign done_valid    = beat_done;
  assign done_sequence = sequence_number;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A stream ID that matches no entry counts as unknown even when its tlast
  // is misplaced, and a packet passed to the partition counts whatever its end
  logic                   unknown_end;
  logic                   format_end;
  logic                   unknown_drop;
  logic                   format_drop;

  assign unknown_end = first ? header_ok && pin_last && !config_id && !(|match)
                             : ended && !config_packet && !known;
  assign format_end  = first ? header_ok && pin_last && (config_id || (|match))
                             : fault && (config_packet || known);

  // The drop counters count a cycle after the decision, which comes late
  // from the stream lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_count    <= '0;
      drop_unknown <= '0;
      drop_format  <= '0;
      unknown_drop <= 1'b0;
      format_drop  <= 1'b0;
    end else begin
      unknown_drop <= unknown_end;
      format_drop  <= (first && !header_ok) || format_end;
      if ((emit && beat_index == BEAT_BITS'(SOP_BEAT)) || (flush && beat_index < BEAT_BITS'(SOP_BEAT))) begin
        pkt_count <= pkt_count + 16'd1;
      end
      if (unknown_drop) begin
        drop_unknown <= drop_unknown + 16'd1;
      end
      if (format_drop) begin
        drop_format <= drop_format + 16'd1;
      end
    end
  end

endmodule
