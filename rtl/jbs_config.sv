// ============================================================================
// jbs_config.sv : register access, top registers and status stream
// ============================================================================

module jbs_config
  import jbs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // commands from port 0
  input  logic                          cmd_valid,
  input  logic [31:0]                   cmd_command,
  input  logic [31:0]                   cmd_wdata,
  input  logic                          done_valid,
  input  logic [15:0]                   done_sequence,

  // port counters
  input  logic [3:0][15:0]              pkt_count,
  input  logic [3:0][15:0]              drop_unknown,
  input  logic [3:0][15:0]              drop_format,

  // stream tables and routes
  output logic [3:0][FLOWS-1:0][31:0]   stream_id,
  output logic [3:0][FLOWS-1:0]         stream_en,
  output logic [3:0][FLOWS-1:0][3:0]    route,

  // reference time
  output logic                          ref_load,
  output logic [31:0]                   ref_load_value,
  input  logic [31:0]                   ref_next,
  input  logic [3:0][7:0]               ref_loop,

  // partition registers
  output logic [3:0]                    part_valid,
  output logic                          part_write,
  output logic [12:0]                   part_addr,
  output logic [31:0]                   part_wdata,
  input  logic [3:0]                    part_rvalid,
  input  logic [3:0][31:0]              part_rdata,

  // status stream
  output logic [31:0]                   stat_tdata,
  output logic                          stat_tlast,
  output logic                          stat_tvalid,
  input  logic                          stat_tready
);

  // A partition read returns three cycles after its port register
  localparam int READ_STAGES = 4;
  localparam int QUEUE_BITS  = $clog2(READ_QUEUE);

  // ==========================================================================
  // Command decode
  // ==========================================================================

  logic [15:0]            address;
  logic                   write;
  logic                   read;
  logic                   top_space;
  logic [7:0]             word;

  assign address   = cmd_command[15:0];
  assign write     = cmd_valid && cmd_command[31:30] == 2'b01;
  assign read      = cmd_valid && cmd_command[31:30] == 2'b10;
  assign top_space = address[15:10] == 6'd0;
  assign word      = address[9:2];

  // ==========================================================================
  // Top registers
  // ==========================================================================

  assign ref_load       = write && top_space && word == 8'h02;
  assign ref_load_value = cmd_wdata;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic             enable_clk;
    logic [FLOWS-1:0] enable_value;

    jbs_clock_gate u_enable_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write && top_space && word == 8'(8 + p)),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    always_ff @(posedge enable_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_value <= '0;
      end else begin
        enable_value <= cmd_wdata[FLOWS-1:0];
      end
    end

    assign stream_en[p] = enable_value;

    for (genvar f = 0; f < FLOWS; f++) begin : g_flow
      logic        id_clk;
      logic        route_clk;
      logic [31:0] id_value;
      logic [3:0]  route_value;

      // stream ID of entry f
      jbs_clock_gate u_id_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write && top_space && word == 8'(64 + 16 * p + f)),
        .scan_en   (scan_en),
        .gated_clk (id_clk)
      );

      always_ff @(posedge id_clk or negedge rst_n) begin
        if (!rst_n) begin
          id_value <= '0;
        end else begin
          id_value <= cmd_wdata;
        end
      end

      assign stream_id[p][f] = id_value;

      // route of output p, slot f
      jbs_clock_gate u_route_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (write && top_space && word == 8'(128 + 16 * p + f)),
        .scan_en   (scan_en),
        .gated_clk (route_clk)
      );

      always_ff @(posedge route_clk or negedge rst_n) begin
        if (!rst_n) begin
          route_value <= (p == f) ? 4'b0001 : 4'b0000;
        end else begin
          route_value <= cmd_wdata[3:0];
        end
      end

      assign route[p][f] = route_value;
    end
  end

  // ==========================================================================
  // Partition access
  // ==========================================================================

  logic                   part_clk;

  jbs_clock_gate u_part_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cmd_valid && address[15]),
    .scan_en   (scan_en),
    .gated_clk (part_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      part_valid <= '0;
      if ((write || read) && address[15]) begin
        part_valid[address[14:13]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge part_clk) begin
    part_write <= write;
    part_addr  <= address[12:0];
    part_wdata <= cmd_wdata;
  end

  // ==========================================================================
  // Top read data
  // ==========================================================================

  logic [READ_STAGES-1:0]  stage_valid;
  logic [READ_STAGES-1:0]  stage_part;
  logic [15:0]             stage_address [READ_STAGES];
  logic [31:0]             stage_data    [1:READ_STAGES-1];

  // Read data is selected a cycle after the command, from the registered
  // address, to keep the 32-bit select off the command's long route. A
  // register reads its value of that cycle, after every earlier write.
  logic [15:0]            read_drops;
  logic [31:0]            top_data;
  logic [15:0]            read_address;
  logic                   read_top;
  logic [7:0]             read_word;
  logic                   flow_ok;
  logic [FLOW_BITS-1:0]   flow_index;
  logic [1:0]             unit;

  assign read_address = stage_address[0];
  assign read_top     = read_address[15:10] == 6'd0;
  assign read_word    = read_address[9:2];
  assign flow_ok      = read_word[3:0] < 4'(FLOWS);
  assign flow_index   = read_word[FLOW_BITS-1:0];
  assign unit         = read_word[5:4];

  always_comb begin
    top_data = '0;
    if (read_top) begin
      case (read_word[7:6])
        2'b00: begin
          case (read_word[5:0])
            6'h00:   top_data = ID_VALUE;
            6'h01:   top_data = 32'(FLOWS);
            6'h03:   top_data = {16'h0000, read_drops};
            6'h04:   top_data = {24'h000000, ref_loop[0]};
            6'h05:   top_data = {24'h000000, ref_loop[1]};
            6'h06:   top_data = {24'h000000, ref_loop[2]};
            6'h07:   top_data = {24'h000000, ref_loop[3]};
            6'h08:   top_data = 32'(stream_en[0]);
            6'h09:   top_data = 32'(stream_en[1]);
            6'h0A:   top_data = 32'(stream_en[2]);
            6'h0B:   top_data = 32'(stream_en[3]);
            default: top_data = '0;
          endcase
        end
        2'b01: begin
          if (flow_ok) begin
            top_data = stream_id[unit][flow_index];
          end
        end
        2'b10: begin
          if (flow_ok) begin
            top_data = 32'(route[unit][flow_index]);
          end
        end
        default: begin
          if (unit == 2'd0) begin
            case (read_word[1:0])
              2'd0:    top_data = 32'(pkt_count[read_word[3:2]]);
              2'd1:    top_data = 32'(drop_unknown[read_word[3:2]]);
              2'd2:    top_data = 32'(drop_format[read_word[3:2]]);
              default: top_data = '0;
            endcase
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read pipeline, aligned to the partition read latency
  // ==========================================================================

  logic [31:0]             part_data;
  logic [31:0]             response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[READ_STAGES-2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    stage_part       <= {stage_part[READ_STAGES-2:0], address[15]};
    stage_address[0] <= address;
    stage_data[1]    <= top_data;
    for (int i = 1; i < READ_STAGES; i++) begin
      stage_address[i] <= stage_address[i-1];
    end
    for (int i = 2; i < READ_STAGES; i++) begin
      stage_data[i] <= stage_data[i-1];
    end
  end

  always_comb begin
    part_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (part_rvalid[p]) begin
        part_data = part_data | part_rdata[p];
      end
    end
  end

  assign response_data = stage_part[READ_STAGES-1] ? part_data : stage_data[READ_STAGES-1];

  // ==========================================================================
  // Read response queue
  // ==========================================================================

  logic [15:0]            queue_address [READ_QUEUE];
  logic [31:0]            queue_data    [READ_QUEUE];
  logic [QUEUE_BITS-1:0]  write_pointer;
  logic [QUEUE_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]    count;
  logic [QUEUE_BITS:0]    waiting;
  logic                   data_out;
  logic                   push;
  logic                   pop;
  logic                   full;

  // A response whose data beat is on the port still counts as waiting
  assign waiting = count + (QUEUE_BITS+1)'(stat_tvalid && data_out);
  assign full    = waiting >= (QUEUE_BITS+1)'(READ_QUEUE);
  assign push    = stage_valid[READ_STAGES-1] && !full;

  for (genvar i = 0; i < READ_QUEUE; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_address;
    logic [31:0] entry_data;

    jbs_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (push && write_pointer == QUEUE_BITS'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= stage_address[READ_STAGES-1];
      entry_data    <= response_data;
    end

    assign queue_address[i] = entry_address;
    assign queue_data[i]    = entry_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      read_drops    <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + QUEUE_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + QUEUE_BITS'(1);
      end
      count <= count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);
      if (stage_valid[READ_STAGES-1] && full) begin
        read_drops <= read_drops + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Acknowledgement
  // ==========================================================================

  // Delay the end of a configuration packet until its last write has landed.
  // The sequence number stays valid at the port until the next packet's
  // second beat, which the tready hold keeps at least four cycles away.
  logic [1:0]             done_delay;
  logic                   ack_pending;
  logic [15:0]            ack_sequence;
  logic                   send_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay  <= '0;
      ack_pending <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], done_valid};
      if (done_delay[1]) begin
        ack_pending <= 1'b1;
      end else if (send_ack) begin
        ack_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_delay[1]) begin
      ack_sequence <= done_sequence;
    end
  end

  // ==========================================================================
  // Status stream
  // ==========================================================================

  logic                   advance;
  logic                   header_out;
  logic                   send_data;
  logic                   send_header;
  logic [15:0]            head_address;
  logic                   head_ref_time;

  assign advance       = !stat_tvalid || stat_tready;
  assign header_out    = stat_tvalid && !stat_tlast;
  assign send_data     = advance && header_out;
  assign send_ack      = advance && !header_out && ack_pending;
  assign send_header   = advance && !header_out && !ack_pending && count != '0;
  assign pop           = send_data;
  assign head_address  = queue_address[read_pointer];
  assign head_ref_time = head_address[15:2] == 14'h0002;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tvalid <= 1'b0;
      stat_tlast  <= 1'b0;
      data_out    <= 1'b0;
    end else if (advance) begin
      stat_tvalid <= send_data || send_ack || send_header;
      data_out    <= send_data;
      if (send_data || send_ack)
        stat_tlast <= 1'b1;
      else if (send_header)
        stat_tlast <= 1'b0;
    end
  end

  // The reference time is taken as the counter enters the cycle of the beat
  always_ff @(posedge clk) begin
    if (send_data)
      stat_tdata <= head_ref_time ? ref_next : queue_data[read_pointer];
    else if (send_ack)
      stat_tdata <= {MSG_ACK, 12'h000, ack_sequence};
    else if (send_header)
      stat_tdata <= {MSG_RDATA, 12'h000, head_address};
  end

endmodule
