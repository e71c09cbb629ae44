// ============================================================================
// jbs_tb.sv : self-checking top-level testbench of the switch
// ============================================================================

module jbs_tb;

  import jbs_pkg::*;
  import jbs_bench_pkg::*;

  localparam int NFL      = 4 * FLOWS;
  localparam int FL_CFG   = -2;
  localparam int PLAY_EXP = PLAY_LATENCY;

  // Arrays of queues take a power-of-two size. For another size Verilator
  // guards the index and pushes onto a temporary copy, and the element is lost.
  localparam int NFL_Q = 1 << $clog2(NFL);

  // every flow of a partition, and the two highest flows for odd roles
  localparam logic [15:0] EVERY = 16'((1 << FLOWS) - 1);
  localparam int          LAST  = FLOWS - 1;
  localparam int          SPARE = FLOWS - 2;

  // long streams of minimum packets: ACCEPTED passes 2048, and the short
  // streams cover every descriptor slot twice
  localparam int LONG_PACKETS  = 2050;
  localparam int SHORT_PACKETS = 2 * DESCS + 8;
  localparam int SHORT_SPAN    = SHORT_PACKETS + 24;

  // the beat of a data packet that a flow's alignment follows
  localparam int ALIGN_BEAT = 3;

  // one bit a flow, p * FLOWS + f
  typedef logic [NFL-1:0] fset_t;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  real    period_ns;
  int     clock_mhz;
  logic   clk;
  logic   rst_n;
  logic   scan_en;
  longint cyc;
  longint watchdog;

  // The Msps figures count samples per cycle times the clock rate in whole
  // MHz. The 8.70 ns period is the 115 MHz clock rounded to 10 ps, so the
  // rate is taken as 1000 / period_ns rounded to the nearest MHz.
  initial begin
    period_ns = 8.7;
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_mhz = int'(1000.0 / period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cyc      = 0;
    watchdog = 40000;
    rst_n    = 1'b0;
    scan_en  = 1'b0;
  end

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc >= watchdog)
      fail($sformatf("watchdog expired after %0d cycles", cyc));
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [63:0] in_tdata  [4];
  logic [7:0]  in_tkeep  [4];
  logic        in_tlast  [4];
  logic        in_tvalid [4];
  wire         in_tready [4];
  wire  [31:0] out_tdata [4];
  wire  [7:0]  out_tuser [4];
  wire         out_tvalid[4];
  wire  [31:0] stat_tdata;
  wire         stat_tlast;
  wire         stat_tvalid;
  logic        stat_tready;
  wire  [3:0]  scan_out;

  jbs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_tdata   (in_tdata[0]),
    .in0_tkeep   (in_tkeep[0]),
    .in0_tlast   (in_tlast[0]),
    .in0_tvalid  (in_tvalid[0]),
    .in0_tready  (in_tready[0]),
    .in1_tdata   (in_tdata[1]),
    .in1_tkeep   (in_tkeep[1]),
    .in1_tlast   (in_tlast[1]),
    .in1_tvalid  (in_tvalid[1]),
    .in1_tready  (in_tready[1]),
    .in2_tdata   (in_tdata[2]),
    .in2_tkeep   (in_tkeep[2]),
    .in2_tlast   (in_tlast[2]),
    .in2_tvalid  (in_tvalid[2]),
    .in2_tready  (in_tready[2]),
    .in3_tdata   (in_tdata[3]),
    .in3_tkeep   (in_tkeep[3]),
    .in3_tlast   (in_tlast[3]),
    .in3_tvalid  (in_tvalid[3]),
    .in3_tready  (in_tready[3]),
    .out0_tdata  (out_tdata[0]),
    .out0_tuser  (out_tuser[0]),
    .out0_tvalid (out_tvalid[0]),
    .out1_tdata  (out_tdata[1]),
    .out1_tuser  (out_tuser[1]),
    .out1_tvalid (out_tvalid[1]),
    .out2_tdata  (out_tdata[2]),
    .out2_tuser  (out_tuser[2]),
    .out2_tvalid (out_tvalid[2]),
    .out3_tdata  (out_tdata[3]),
    .out3_tuser  (out_tuser[3]),
    .out3_tvalid (out_tvalid[3]),
    .stat_tdata  (stat_tdata),
    .stat_tlast  (stat_tlast),
    .stat_tvalid (stat_tvalid),
    .stat_tready (stat_tready),
    .scan_en     (scan_en),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Verdict and random numbers
  // ==========================================================================

  string       test_name;
  bit          trace;
  int          seed;
  int          load_delay;
  logic [31:0] rng;

  bit failed;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cyc);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  // scan windows in functional use
  bit     scan_phase;
  bit     scan_shift;
  longint scan_rise;
  string  scan_fault;
  int     scan_id;
  int     scan_left;

  // Inserted chains shift every flop while scan_en is high, and the ports
  // then show nothing that the RTL defines. A port fault in the scan phase is
  // therefore held, and judged once the phase shows whether the chains shifted.
  function automatic void port_fault(input string reason);
    if (!scan_phase)
      fail(reason);
    else if (scan_fault == "")
      scan_fault = $sformatf("%s (cycle %0d)", reason, cyc);
  endfunction

  // a flow set from one byte a partition, bit 8p + f for flow p.f
  function automatic fset_t per_part(input logic [31:0] m);
    fset_t set;
    set = '0;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 8 && f < FLOWS; f++)
        if (m[8 * p + f])
          set[p * FLOWS + f] = 1'b1;
    return set;
  endfunction

  function automatic fset_t fl_bit(input int p, input int f);
    fset_t set;
    set = '0;
    set[p * FLOWS + f] = 1'b1;
    return set;
  endfunction

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int rnd_range(input int lo, input int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  // ==========================================================================
  // Packet store and sources
  // ==========================================================================

  logic [31:0] words    [$];
  int          pk_first [$];
  int          pk_nw    [$];
  int          pk_port  [$];
  int          pk_flow  [$];
  int          pk_start [$];
  int          pk_len   [$];
  int          pk_out   [$];
  int          pk_stall [$];
  int          pk_seq   [$];
  bit          pk_gate  [$];
  bit          pk_pass  [$];
  bit          pk_hold  [$];
  bit          pk_loop  [$];
  longint      pk_due   [$];
  longint      pk_hcyc  [$];
  longint      pk_ecyc  [$];

  int     sched_q [4][$];
  int     asap_q  [4][$];
  int     cur     [4];
  int     beat    [4];
  int     nbeat   [4];
  int     stall_left[4];
  int     gap_pct [4];
  bit     flush_req;
  longint beats_acc[4];
  bit     cfg_tail;
  bit     in0_back;
  int     in0_low;
  int     in0_low_max;

  function automatic int new_packet(input int port, input int flow, input int start, input int len,
                                    input int outcome, input longint due);
    int id;
    id = pk_first.size();
    pk_first.push_back(words.size());
    pk_nw.push_back(0);
    pk_port.push_back(port);
    pk_flow.push_back(flow);
    pk_start.push_back(start);
    pk_len.push_back(len);
    pk_out.push_back(outcome);
    pk_stall.push_back(0);
    pk_seq.push_back(-1);
    pk_gate.push_back(1'b0);
    pk_pass.push_back(outcome != PO_FORMAT && outcome != PO_UNKNOWN && outcome != PO_CONFIG
                      && outcome != PO_CFG_BAD && outcome != PO_NONE);
    pk_hold.push_back(1'b0);
    pk_loop.push_back(1'b0);
    pk_due.push_back(due);
    pk_hcyc.push_back(-1);
    pk_ecyc.push_back(-1);
    return id;
  endfunction

  function automatic void put_word(input int id, input logic [31:0] w);
    words.push_back(w);
    pk_nw[id] = pk_nw[id] + 1;
  endfunction

  // scheduled packets leave in order of due cycle
  function automatic void send_at(input int id);
    int p;
    int i;
    p = pk_port[id];
    i = sched_q[p].size();
    while (i > 0 && pk_due[sched_q[p][i - 1]] > pk_due[id])
      i--;
    sched_q[p].insert(i, id);
  endfunction

  function automatic void send_now(input int id);
    asap_q[pk_port[id]].push_back(id);
  endfunction

  function automatic bit may_start(input int id);
    if (pk_gate[id] && !in0_back)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void pick(input int p);
    int id;
    id = -1;
    if (sched_q[p].size() > 0 && pk_due[sched_q[p][0]] <= cyc && may_start(sched_q[p][0]))
      id = sched_q[p].pop_front();
    else if (asap_q[p].size() > 0 && may_start(asap_q[p][0]))
      id = asap_q[p].pop_front();
    if (id < 0)
      return;
    if (pk_gate[id] || pk_flow[id] == FL_CFG)
      in0_back = 1'b0;
    cur[p]        = id;
    beat[p]       = 0;
    nbeat[p]      = (pk_nw[id] + 1) / 2;
    stall_left[p] = pk_stall[id];
  endfunction

  always @(posedge clk) begin : sources
    int  id;
    bit  took;
    int  base;
    logic [31:0] w0;
    logic [31:0] w1;
    bit  last;

    if (flush_req) begin
      flush_req = 1'b0;
      cfg_tail  = 1'b0;
      in0_back  = 1'b0;
      scan_left = 0;
      scan_en  <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        sched_q[p].delete();
        asap_q[p].delete();
        cur[p] = -1;
        in_tvalid[p] <= 1'b0;
        in_tlast[p]  <= 1'b0;
      end
    end else begin

      // scan window after the last beat of the packet scan_id
      if (scan_left > 0) begin
        scan_left--;
        if (scan_left == 3) begin
          scan_en  <= 1'b1;
          scan_rise = cyc + 1;
        end
        if (scan_left == 0)
          scan_en <= 1'b0;
      end

      // configuration tail: in0_tready returns within 12 cycles
      if (cfg_tail && rst_n) begin
        if (in_tready[0]) begin
          cfg_tail = 1'b0;
          in0_back = 1'b1;
        end else begin
          in0_low++;
          if (in0_low > in0_low_max)
            in0_low_max = in0_low;
          if (in0_low > 12)
            port_fault($sformatf("in0_tready low for %0d cycles after a configuration packet", in0_low));
        end
      end

      for (int p = 0; p < 4; p++) begin
        took = 1'b0;
        if (in_tvalid[p] && in_tready[p]) begin
          id = cur[p];
          took = 1'b1;
          beats_acc[p]++;
          if (beat[p] == 0)
            header_done(id);
          if (beat[p] == ALIGN_BEAT && pk_flow[id] >= 0 && align_id[pk_flow[id]] == id)
            align_hdr[pk_flow[id]] = cyc;
          if (beat[p] == nbeat[p] - 1) begin
            packet_done(id);
            if (pk_flow[id] == FL_CFG) begin
              cfg_tail = 1'b1;
              in0_low  = 0;
            end
            cur[p] = -1;
          end else begin
            beat[p]++;
          end
        end else if (in_tvalid[p]) begin
          continue;
        end

        if (cur[p] < 0)
          pick(p);

        if (cur[p] >= 0 && took && gap_pct[p] > 0 && int'(rnd() % 100) < gap_pct[p]) begin
          in_tvalid[p] <= 1'b0;
          in_tdata[p]  <= {rnd(), rnd()};
        end else if (cur[p] >= 0 && beat[p] == nbeat[p] - 1 && stall_left[p] > 0) begin
          stall_left[p]--;
          in_tvalid[p] <= 1'b0;
        end else if (cur[p] >= 0) begin
          id   = cur[p];
          base = pk_first[id] + 2 * beat[p];
          last = (beat[p] == nbeat[p] - 1);
          w0   = words[base];
          w1   = (2 * beat[p] + 1 < pk_nw[id]) ? words[base + 1] : rnd();
          in_tdata[p]  <= {w1, w0};
          in_tkeep[p]  <= (last && pk_nw[id] % 2 == 1) ? 8'h0F : 8'hFF;
          in_tlast[p]  <= last;
          in_tvalid[p] <= 1'b1;
        end else begin
          in_tvalid[p] <= 1'b0;
          in_tlast[p]  <= 1'b0;
          in_tdata[p]  <= {rnd(), rnd()};
        end
      end
    end
  end

  // ==========================================================================
  // Expected counters and register shadows
  // ==========================================================================

  int x_pkt      [4];
  int x_pkt_hi   [4];
  int x_unknown  [4];
  int x_format   [4];
  int x_acc      [NFL];
  int x_late     [NFL];
  int x_taken    [NFL];
  int x_over     [NFL];
  int x_err      [NFL];
  int x_err_hi   [NFL];
  int x_under    [NFL];
  longint samples_acc[4];

  int     route_m [4][FLOWS];
  int     gain_m  [NFL];
  int     tfill_m [NFL];
  int     loop_m  [4];
  longint loop_grace[4];
  int     hold_cnt;
  bit     hold_on;

  function automatic void shadow_reset();
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < FLOWS; s++)
        route_m[k][s] = (k == s) ? 1 : 0;
    end
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      gain_m[fl]  = 'h1000;
      tfill_m[fl] = RING / 2;
      x_acc[fl]   = 0;
      x_late[fl]  = 0;
      x_taken[fl] = 0;
      x_over[fl]  = 0;
      x_err[fl]   = 0;
      x_err_hi[fl] = 0;
      x_under[fl] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      loop_m[p]     = 'h108;
      loop_grace[p] = 0;
      x_pkt[p]      = 0;
      x_pkt_hi[p]   = 0;
      x_unknown[p]  = 0;
      x_format[p]   = 0;
      samples_acc[p] = 0;
    end
    hold_cnt = 0;
    hold_on  = 1'b0;
  endfunction

  // ==========================================================================
  // Flow model
  // ==========================================================================

  int          fl_kind  [NFL];
  int          fl_seed  [NFL];
  int unsigned vmap     [NFL][int];
  int          st       [NFL];
  int          rp       [NFL];
  int          head     [NFL];
  int          xf_kind  [NFL];
  int          xf_i     [NFL];
  longint      visits   [NFL];
  longint      last_corr[NFL];
  longint      corr_cyc [NFL];
  longint      drop_due [NFL];
  int          corr_gap [4];
  int          align_rp [NFL];
  longint      align_cyc[NFL];
  longint      align_hdr[NFL];
  longint      align_app[NFL];
  int          align_id [NFL];
  int          lock_t   [NFL];
  int          locks    [NFL];
  int          n_drop   [NFL];
  int          n_ins    [NFL];
  int          par_drop [NFL][2];
  int          par_ins  [NFL][2];
  int          min_gap  [NFL];
  int          step_plain[NFL];
  int          step_splice[NFL];
  logic [31:0] last_obs [NFL];
  bit          last_obs_v[NFL];
  bit          cap_on   [NFL];
  logic [31:0] cap_q    [NFL_Q][$];
  int          lock_d_min;
  int          lock_d_max;
  int          under_slack[NFL];
  bit          probe_on [NFL];
  int          void_fade[NFL];
  longint      probe_vis[NFL];
  longint      probe_g  [NFL];
  int          probe_end[NFL];
  int          probe_cv [NFL_Q][$];
  int          probe_ck [NFL_Q][$];

  // descriptors by slot of the whole time, and the coverage interval
  int          dsc_start[NFL][int];
  int          dsc_len  [NFL][int];
  longint      dsc_set  [NFL][int];
  int          cv_start [NFL];
  int          cv_end   [NFL];
  int          cv_alt_start[NFL];
  int          cv_alt_end[NFL];
  bit          cv_amb   [NFL];
  int          gap_run  [NFL];
  longint      drain_u  [NFL];
  int          fade_bare[NFL];
  logic [8:0]  xf_cand  [NFL];

  function automatic void flows_reset();
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      vmap[fl].delete();
      st[fl]         = FS_SILENT;
      xf_kind[fl]    = 0;
      xf_i[fl]       = 0;
      visits[fl]     = 0;
      last_corr[fl]  = -1000;
      drop_due[fl]   = -1;
      last_obs_v[fl] = 1'b0;
      take_last[fl]  = -1000;
      align_hdr[fl]  = -1;
      align_id[fl]   = -1;
      vis_q[fl].delete();
      gap_run[fl]    = 0;
      xf_cand[fl]    = 0;
      descs_clear(fl);
    end
  endfunction

  function automatic void flow_stats_reset();
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      locks[fl]       = 0;
      n_drop[fl]      = 0;
      n_ins[fl]       = 0;
      par_drop[fl][0] = 0;
      par_drop[fl][1] = 0;
      par_ins[fl][0]  = 0;
      par_ins[fl][1]  = 0;
      min_gap[fl]     = 1 << 30;
      step_plain[fl]  = 0;
      step_splice[fl] = 0;
      cap_on[fl]      = 1'b0;
      cap_q[fl].delete();
      probe_on[fl]    = 1'b0;
      void_fade[fl]   = 0;
      fade_bare[fl]   = 0;
      probe_end[fl]   = -1;
      probe_cv[fl].delete();
      probe_ck[fl].delete();
    end
    lock_d_min = 1 << 30;
    lock_d_max = -(1 << 30);
  endfunction

  function automatic logic [31:0] sample_of(input int kind, input int vseed, input int t);
    if (kind == SK_TRI)
      return sample_tri(vseed, t);
    if (kind == SK_EDGE)
      return sample_edge(vseed, t);
    return sample_hash(vseed, t);
  endfunction

  function automatic logic [31:0] val(input int fl, input int t);
    int k;
    k = tm(t);
    if (vmap[fl].exists(k))
      return vmap[fl][k];
    return 32'h0;
  endfunction

  function automatic bit cov(input int fl, input int t);
    return vmap[fl].exists(tm(t));
  endfunction

  // front end took the header
  function automatic void header_done(input int id);
    int fl;
    int p;
    pk_hcyc[id] = cyc;
    if (trace)
      note($sformatf("port %0d header of packet %0d, flow %0d, start 0x%07h, %0d samples", pk_port[id], id,
                     pk_flow[id], pk_start[id], pk_len[id]));
    p  = pk_port[id];
    fl = pk_flow[id];
    case (pk_out[id])
      PO_FORMAT, PO_CFG_BAD, PO_ERROR: x_format[p]++;
      PO_UNKNOWN: x_unknown[p]++;
      default: ;
    endcase
    if (pk_out[id] == PO_ERROR) begin
      x_pkt_hi[p]++;
    end else if (pk_pass[id]) begin
      x_pkt[p]++;
      x_pkt_hi[p]++;
    end
    // an aligning packet is tested against the rp that it would set
    if (fl >= 0 && pk_out[id] == PO_ACCEPT && st[fl] == FS_SILENT && pk_len[id] + tfill_m[fl] > RING - 1) begin
      pk_out[id] = PO_OVER;
      note($sformatf("packet %0d of flow %0d.%0d, %0d samples against a target of %0d, cannot align and overflows",
                     id, p, fl % FLOWS, pk_len[id], tfill_m[fl]));
    end
    if (fl >= 0 && pk_pass[id] && pk_out[id] != PO_ERROR && pk_out[id] != PO_OVER && st[fl] == FS_SILENT) begin
      st[fl]        = FS_WAIT;
      align_rp[fl]  = tm(pk_start[id] - tfill_m[fl]);
      head[fl]      = tm(pk_start[id]);
      align_cyc[fl] = cyc;
      align_id[fl]  = id;
      align_hdr[fl] = -1;
    end
  endfunction

  // last beat taken
  function automatic void packet_done(input int id);
    int fl;
    int s;
    int e;
    pk_ecyc[id] = cyc;
    fl = pk_flow[id];
    s  = pk_start[id];

    // The gates open for the fourth to sixth edges after the last beat. The
    // front end has then passed the read on and taken the sequence number of
    // the acknowledgement, the read samples FILL after an open edge, and its
    // response is queued behind closed gates.
    if (id == scan_id)
      scan_left = 6;
    case (pk_out[id])
      PO_ACCEPT: begin
        x_acc[fl]++;
        samples_acc[pk_port[id]] += pk_len[id];
        for (int i = 0; i < pk_len[id]; i++) begin
          /*verilator unroll_disable*/
          vmap[fl][tm(s + i)] = words[pk_first[id] + 5 + i];
        end
        e = tm(s + pk_len[id]);
        if (tdiff(e, head[fl]) > 0)
          head[fl] = e;
        dsc_start[fl][tm(s) >> 2] = tm(s);
        dsc_len[fl][tm(s) >> 2]   = pk_len[id];
        dsc_set[fl][tm(s) >> 2]   = cyc + 5 + pk_len[id] % 2;
      end
      PO_LATE:  x_late[fl]++;
      PO_TAKEN: x_taken[fl]++;
      PO_OVER:  x_over[fl]++;
      PO_ERROR: x_err_hi[fl]++;
      PO_CONFIG: config_done(id);
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Status stream
  // ==========================================================================

  int          stat_mode;
  int          stat_pct;
  int          rd_exp     [$];
  logic [15:0] rsp_addr   [$];
  logic [31:0] rsp_data   [$];
  longint      rsp_cyc    [$];
  int          rd_missing;
  bit          rd_strict;
  int          st_state;
  logic [15:0] st_addr;
  bit          st_seen;
  longint      st_cyc;
  bit          st_stalled;
  logic [31:0] st_data_q;
  logic        st_last_q;
  int          seq_next;
  int          seq_last;
  int          cfg_done_pos[int];
  int          cfg_done_n;
  int          ack_pos;
  int          ack_seq;
  int          acks;
  int          cfg_hold_seq;
  int          cfg_loop_seq[4];

  function automatic void status_reset();
    rd_exp.delete();
    rsp_addr.delete();
    rsp_data.delete();
    rsp_cyc.delete();
    cfg_done_pos.delete();
    st_state     = 0;
    st_seen      = 1'b0;
    st_stalled   = 1'b0;
    cfg_done_n   = 0;
    ack_pos      = -1;
    ack_seq      = -1;
    seq_last     = -1;
    cfg_hold_seq = -1;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cfg_loop_seq[p] = -1;
    end
  endfunction

  function automatic void config_done(input int id);
    cfg_done_pos[pk_seq[id]] = cfg_done_n;
    cfg_done_n++;
  endfunction

  function automatic bit acked(input int seq);
    if (seq < 0)
      return 1'b1;
    if (!cfg_done_pos.exists(seq))
      return 1'b0;
    return ack_pos >= cfg_done_pos[seq];
  endfunction

  function automatic void got_ack(input int seq);
    if (!cfg_done_pos.exists(seq)) begin
      port_fault($sformatf("acknowledgement of sequence %0d, which no received configuration packet carries", seq));
      return;
    end
    if (cfg_done_pos[seq] < ack_pos)
      port_fault($sformatf("acknowledgement of sequence %0d after a newer one", seq));
    ack_pos = cfg_done_pos[seq];
    ack_seq = seq;
    acks++;
    if (cfg_hold_seq >= 0 && acked(cfg_hold_seq)) begin
      cfg_hold_seq = -1;
      hold_cnt = 24;
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      if (cfg_loop_seq[p] >= 0 && acked(cfg_loop_seq[p])) begin
        cfg_loop_seq[p] = -1;
        loop_grace[p] = cyc + 40;
      end
    end
  endfunction

  function automatic void got_response(input logic [15:0] a, input logic [31:0] d, input longint c);
    while (rd_exp.size() > 0 && 16'(rd_exp[0]) != a) begin
      if (rd_strict)
        port_fault($sformatf("read response for 0x%04h, expected 0x%04h", a, rd_exp[0]));
      void'(rd_exp.pop_front());
      rd_missing++;
    end
    if (rd_exp.size() == 0) begin
      port_fault($sformatf("read response for 0x%04h, which was never read", a));
      return;
    end
    void'(rd_exp.pop_front());
    rsp_addr.push_back(a);
    rsp_data.push_back(d);
    rsp_cyc.push_back(c);
  endfunction

  always @(posedge clk) begin : status
    if (!rst_n) begin
      stat_tready <= 1'b0;
    end else begin
      if (st_stalled && (!stat_tvalid || stat_tdata != st_data_q || stat_tlast != st_last_q))
        port_fault("status beat changed before it was accepted");
      st_stalled = stat_tvalid && !stat_tready;
      st_data_q  = stat_tdata;
      st_last_q  = stat_tlast;
      if (st_state == 1 && stat_tvalid && !st_seen) begin
        st_seen = 1'b1;
        st_cyc  = cyc;
      end
      if (stat_tvalid && stat_tready) begin
        if (trace)
          note($sformatf("status %08h last %0d", stat_tdata, stat_tlast));
        if (st_state == 0) begin
          if (stat_tdata[31:28] == MSG_ACK && stat_tdata[27:16] == 12'h000 && stat_tlast)
            got_ack(int'(stat_tdata[15:0]));
          else if (stat_tdata[31:28] == MSG_RDATA && stat_tdata[27:16] == 12'h000 && !stat_tlast) begin
            st_state = 1;
            st_addr  = stat_tdata[15:0];
            st_seen  = 1'b0;
          end else
            port_fault($sformatf("malformed status beat 0x%08h last %0d", stat_tdata, stat_tlast));
        end else begin
          if (!stat_tlast)
            port_fault("read response data beat without tlast");
          got_response(st_addr, stat_tdata, st_cyc);
          st_state = 0;
        end
      end
      case (stat_mode)
        0: stat_tready <= 1'b1;
        1: stat_tready <= 1'b0;
        default: stat_tready <= int'(rnd() % 100) < stat_pct;
      endcase
    end
  end

  // ==========================================================================
  // Outputs: reset, tags, latency and samples
  // ==========================================================================

  int          rst_age;
  bit          tag_v;
  int          tag_prev;

  // tags hold four bits of rotation and the slot
  localparam int TAG_SPAN = 16 * FLOWS;

  // A visit is taken up TAKE_LEAD cycles ahead of its grant, from the value
  // of the partition's reference-time register. A visit of a flow taken up
  // less than VOID_GAP cycles after the flow's last visit that was not void
  // is void.
  localparam int TAKE_LEAD = 5;
  localparam int VOID_GAP  = 6;

  // cycles after a load in which every output must be compared, at least
  // the run-on and every flow's first visit from the loaded value
  localparam int LOAD_SPAN = TAKE_LEAD + 2 * FLOWS;

  longint      load_q[$];
  longint      jumps[$];
  bit          jump_pend;
  int          jump_to;
  longint      jump_cyc;
  int          jump_step;
  int          load_left;
  int          load_cmp[$];
  longint      load_cycles;
  longint      load_checked;
  longint      void_seen;
  bit          tag_free;
  bit          anc_v;
  longint      anc_cyc;
  longint      anc_lin;
  int          lref;
  int          play_min;
  int          play_max;
  bit          eg_on;
  longint      eg_count[4];
  longint      eg_cycles;
  longint      checked;
  longint      unchecked;
  bit          known_c [4];
  logic [31:0] contrib_c[4];

  // pin cycles of each flow's visits, negative for a void one
  longint      take_last[NFL];
  longint      vis_q    [NFL_Q][$];

  // Alignment latency: every aligning header of a partition must meet one
  // delay from its last header beat to the take-up of the visit that applies it
  longint      align_lo [4];
  longint      align_hi [4];
  int          aligns   [4];

  // model faults that show a check failing (+model_fault=NAME)
  string       model_fault;

  function automatic void check_quiet(input string phase);
    for (int p = 0; p < 4; p++)
      if (in_tready[p] !== 1'b0)
        fail($sformatf("in%0d_tready not low during %s", p, phase));
    for (int k = 0; k < 4; k++)
      if (out_tvalid[k] !== 1'b0)
        fail($sformatf("out%0d_tvalid not low during %s", k, phase));
    if (stat_tvalid !== 1'b0)
      fail($sformatf("stat_tvalid not low during %s", phase));
  endfunction

  function automatic bit loop_on(input int p);
    return loop_m[p][8] || cyc < loop_grace[p] || cfg_loop_seq[p] >= 0;
  endfunction

  function automatic int observer(input int p, input int s);
    if (hold_cnt > 0 || cfg_hold_seq >= 0)
      return -1;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      if (route_m[k][s] == (1 << p))
        return k;
    end
    return -1;
  endfunction

  function automatic int step_of(input logic [31:0] a, input logic [31:0] b);
    int di;
    int dq;
    di = s_i(a) - s_i(b);
    dq = s_q(a) - s_q(b);
    if (di < 0)
      di = -di;
    if (dq < 0)
      dq = -dq;
    return (di > dq) ? di : dq;
  endfunction

  // the take-up of the visit on the pins in cycle c
  function automatic longint take_up(input longint c);
    return c - (PLAY_EXP + 1 + TAKE_LEAD);
  endfunction

  // The visit that applied an alignment is the one that played align_rp, n
  // visits that were not void before the one now. The delay from the last
  // header beat to its take-up must lie between the flow's visit before it
  // and that visit, for every alignment of the partition alike. The model
  // fault "align" counts void visits as well.
  function automatic void align_delay(input int fl, input int n);
    int     p;
    int     i;
    longint lo;
    longint hi;
    p = fl / FLOWS;
    i = vis_q[fl].size() - 1;
    while (i >= 0 && n > 0) begin
      i--;
      if (i >= 0 && (vis_q[fl][i] > 0 || model_fault == "align"))
        n--;
    end
    if (align_hdr[fl] < 0 || i < 0)
      return;
    align_app[fl] = (vis_q[fl][i] < 0) ? -vis_q[fl][i] : vis_q[fl][i];
    hi = take_up(align_app[fl]) - align_hdr[fl];
    i--;
    while (i >= 0 && vis_q[fl][i] < 0 && model_fault != "align")
      i--;
    lo = (i >= 0) ? take_up((vis_q[fl][i] < 0) ? -vis_q[fl][i] : vis_q[fl][i]) - align_hdr[fl] + 1 : -(longint'(1) << 40);
    if (lo > align_lo[p])
      align_lo[p] = lo;
    if (hi < align_hi[p])
      align_hi[p] = hi;
    aligns[p]++;
    if (align_lo[p] > align_hi[p])
      fail($sformatf("flow %0d.%0d applied its alignment %0d to %0d cycles after its header, but the earlier alignments of partition %0d took %0d to %0d",
                     p, fl % FLOWS, lo, hi, p, align_lo[p], align_hi[p]));
  endfunction

  // ---------------------------------------------------------------- coverage interval
  // The interval of each playing flow follows the steps of a visit, from
  // the descriptors of its accepted packets. A flag set within a cycle of
  // the read leaves both outcomes open, and the other one is kept aside.
  function automatic void descs_clear(input int fl);
    dsc_start[fl].delete();
    dsc_len[fl].delete();
    dsc_set[fl].delete();
    cv_amb[fl] = 1'b0;
  endfunction

  function automatic bit in_span(input int pos, input int lo, input int hi);
    return tdiff(pos, lo) >= 0 && tdiff(pos, hi) < 0;
  endfunction

  // step 3 of a visit taken up in cycle u that reads rp = r
  function automatic void cover_step(input int fl, input int r, input longint u);
    int key;
    int s;
    int e;
    int ext_start;
    bit shown;
    cv_amb[fl] = 1'b0;
    key = tm(r) >> 2;
    if (!dsc_len[fl].exists(key) || dsc_set[fl][key] > u + 3)
      return;
    s = dsc_start[fl][key];
    e = tm(s + dsc_len[fl][key]);
    if (tdiff(s, r) > 1 || tdiff(e, cv_end[fl]) <= 0)
      return;
    ext_start = (tdiff(s, cv_end[fl]) > 0) ? s : cv_start[fl];
    shown = dsc_set[fl][key] <= u + 2;
    if (dsc_set[fl][key] >= u + 1) begin
      cv_amb[fl]       = 1'b1;
      cv_alt_start[fl] = shown ? cv_start[fl] : ext_start;
      cv_alt_end[fl]   = shown ? cv_end[fl] : e;
    end
    if (shown) begin
      cv_start[fl] = ext_start;
      cv_end[fl]   = e;
    end
  endfunction

  // 1 when the old sample at pos is mixed in, 0 when not, 2 when unsure
  function automatic int old_covered(input int fl, input int pos);
    bit hit;
    hit = in_span(pos, cv_start[fl], cv_end[fl]);
    if (cv_amb[fl] && hit != in_span(pos, cv_alt_start[fl], cv_alt_end[fl]))
      return 2;
    if (hit && !cov(fl, pos))
      return 2;
    return hit ? 1 : 0;
  endfunction

  // old sample of a crossfade step, the new one where it is not covered
  function automatic logic [31:0] fade_old(input int fl, input int pos, input logic [31:0] b);
    int oc;
    oc = old_covered(fl, pos);
    if (oc == 2)
      known_c[fl / FLOWS] = 1'b0;
    return (oc == 1) ? val(fl, pos) : b;
  endfunction

  // first step of a correction that moves rp from r by dir
  function automatic logic [31:0] splice_first(input int fl, input int r, input int dir);
    int          keep_start;
    int          keep_end;
    bit          keep_amb;
    int          keep_alt_start;
    int          keep_alt_end;
    logic [31:0] a;
    logic [31:0] b;
    if (!cov(fl, r + dir))
      return 32'h0;
    keep_start     = cv_start[fl];
    keep_end       = cv_end[fl];
    keep_amb       = cv_amb[fl];
    keep_alt_start = cv_alt_start[fl];
    keep_alt_end   = cv_alt_end[fl];
    cover_step(fl, tm(r + dir), take_up(cyc));
    b = val(fl, r + dir);
    a = (old_covered(fl, r) == 0) ? b : val(fl, r);
    cv_start[fl]     = keep_start;
    cv_end[fl]       = keep_end;
    cv_amb[fl]       = keep_amb;
    cv_alt_start[fl] = keep_alt_start;
    cv_alt_end[fl]   = keep_alt_end;
    return gain_apply(gain_m[fl], crossfade(a, b, 0));
  endfunction

  // next crossfade step, or the next of each step still possible
  function automatic void fade_next(input int fl);
    if (xf_cand[fl] == 0) begin
      xf_i[fl]++;
      if (xf_i[fl] == 8)
        xf_kind[fl] = 0;
      return;
    end
    xf_cand[fl] = {xf_cand[fl][7:0], 1'b0} | {xf_cand[fl][8], 8'h00};
    if (xf_cand[fl] == 9'h100) begin
      xf_cand[fl] = 0;
      xf_kind[fl] = 0;
    end else if ($onehot(xf_cand[fl])) begin
      for (int i = 0; i < 8; i++)
        if (xf_cand[fl][i])
          xf_i[fl] = i;
      xf_cand[fl] = 0;
    end
  endfunction

  function automatic void flow_visit(input int fl, input int k, input bit is_void);
    int          p;
    logic [31:0] obs;
    logic [31:0] plain;
    logic [31:0] yd;
    logic [31:0] yi;
    logic [31:0] a;
    logic [31:0] b;
    int          t;
    int          d;
    bit          splice;
    logic [8:0]  keep;
    p = fl / FLOWS;
    obs = (k >= 0) ? out_tdata[k] : 32'h0;
    known_c[p]   = 1'b1;
    contrib_c[p] = 32'h0;
    splice = 1'b0;

    // silence under its tag, and no state changes
    if (is_void) begin
      known_c[p] = st[fl] != FS_FREE;
      if (st[fl] == FS_LOCKED && xf_kind[fl] != 0)
        void_fade[fl]++;
      // the model fault "xfade" takes a crossfade step at a void visit
      if (model_fault == "xfade" && st[fl] == FS_LOCKED && xf_kind[fl] != 0) begin
        xf_i[fl]++;
        if (xf_i[fl] == 8)
          xf_kind[fl] = 0;
      end
      return;
    end
    visits[fl]++;
    case (st[fl])
      FS_FREE: known_c[p] = 1'b0;

      FS_WAIT: begin
        if (k < 0) begin
          known_c[p] = 1'b0;
          if (hold_cnt == 0 && cfg_hold_seq < 0) begin
            st[fl] = FS_FREE;
            note($sformatf("flow %0d.%0d waits unobserved and is no longer checked", p, fl % FLOWS));
          end
        end else if (obs != 32'h0) begin
          t = -1;
          for (int i = 0; i < 3 * RING; i++)
            if (t < 0 && cov(fl, align_rp[fl] + i))
              t = tm(align_rp[fl] + i);
          if (t < 0)
            fail($sformatf("flow %0d.%0d plays 0x%08h before any accepted sample", p, fl % FLOWS, obs));
          x_under[fl] += tdiff(t, align_rp[fl]);

          // leading samples of value 0 look like silence
          while (gain_apply(gain_m[fl], val(fl, t)) == 32'h0 && cov(fl, t + 1))
            t = tm(t + 1);
          plain = gain_apply(gain_m[fl], val(fl, t));
          if (obs != plain)
            fail($sformatf("flow %0d.%0d first sample 0x%08h, expected 0x%08h of time 0x%07h", p, fl % FLOWS,
                           obs, plain, t));
          // cycles from the aligning header to the visit that played align_rp
          d = int'(cyc - (PLAY_EXP + 1) - align_cyc[fl]) - FLOWS * tdiff(t, align_rp[fl]);
          if (d < 1 || d > 40)
            fail($sformatf("flow %0d.%0d plays time 0x%07h %0d cycles after its aligning header, expected %0d to %0d",
                           p, fl % FLOWS, t, int'(cyc - (PLAY_EXP + 1) - align_cyc[fl]),
                           FLOWS * tdiff(t, align_rp[fl]) + 1, FLOWS * tdiff(t, align_rp[fl]) + 40));
          align_delay(fl, tdiff(t, align_rp[fl]));
          if (d < lock_d_min)
            lock_d_min = d;
          if (d > lock_d_max)
            lock_d_max = d;
          st[fl]     = FS_LOCKED;
          last_obs_v[fl] = 1'b0;
          cv_start[fl] = t;
          cv_end[fl]   = t;
          cover_step(fl, t, take_up(cyc));
          gap_run[fl] = 0;
          xf_cand[fl] = 0;
          rp[fl]     = tm(t + 1);
          lock_t[fl] = t;
          locks[fl]++;
          probe_vis[fl] = visits[fl];
          probe_g[fl]   = cyc - (PLAY_EXP + 1);
          contrib_c[p] = obs;
          last_corr[fl] = -1000;
        end
      end

      FS_LOCKED: begin
        if (tdiff(head[fl], rp[fl]) <= 0) begin
          st[fl] = FS_SILENT;
          under_slack[fl]++;
          drain_u[fl] = take_up(cyc);
          if (probe_on[fl])
            probe_end[fl] = int'(visits[fl] - probe_vis[fl]);
          xf_kind[fl] = 0;
          xf_cand[fl] = 0;
          vmap[fl].delete();
          descs_clear(fl);
        end else if (xf_kind[fl] != 0 || visits[fl] == drop_due[fl]) begin
          // a drop that the test plans starts at the planned visit
          if (xf_kind[fl] == 0) begin
            rp[fl] = tm(rp[fl] + 1);
            xf_kind[fl] = 1;
            xf_i[fl] = 0;
            n_drop[fl]++;
            par_drop[fl][rp[fl] & 1]++;
            if (probe_on[fl]) begin
              probe_cv[fl].push_back(int'(visits[fl] - probe_vis[fl]));
              probe_ck[fl].push_back(1);
            end
            if (last_corr[fl] >= 0 && int'(visits[fl] - last_corr[fl]) < min_gap[fl])
              min_gap[fl] = int'(visits[fl] - last_corr[fl]);
            last_corr[fl] = visits[fl];
            corr_cyc[fl]  = cyc;
          end
          cover_step(fl, rp[fl], take_up(cyc));
          b = val(fl, rp[fl]);
          a = fade_old(fl, (xf_kind[fl] == 1) ? rp[fl] - 1 : rp[fl] + 1, b);
          if (cov(fl, rp[fl]) && old_covered(fl, (xf_kind[fl] == 1) ? rp[fl] - 1 : rp[fl] + 1) == 0)
            fade_bare[fl]++;
          if (!cov(fl, rp[fl])) begin
            x_under[fl]++;
          end else if (xf_cand[fl] != 0) begin
            // the crossfade began in a gap, at one of several visits
            keep = 0;
            for (int i = 0; i < 9; i++)
              if (xf_cand[fl][i] && obs == gain_apply(gain_m[fl], (i == 8) ? b : crossfade(a, b, i)))
                keep[i] = 1'b1;
            if (k < 0) begin
              known_c[p] = 1'b0;
            end else begin
              if (keep == 0)
                fail($sformatf("flow %0d.%0d at time 0x%07h plays 0x%08h, no step of a crossfade that began in the gap behind it",
                               p, fl % FLOWS, rp[fl], obs));
              xf_cand[fl] = keep;
              contrib_c[p] = obs;
            end
          end else begin
            contrib_c[p] = gain_apply(gain_m[fl], crossfade(a, b, xf_i[fl]));
          end
          splice = 1'b1;
          fade_next(fl);
          rp[fl] = tm(rp[fl] + 1);
        end else begin
          plain = cov(fl, rp[fl]) ? gain_apply(gain_m[fl], val(fl, rp[fl])) : 32'h0;
          contrib_c[p] = plain;
          if (k >= 0 && obs != plain && loop_on(p)) begin
            yd = splice_first(fl, rp[fl], 1);
            yi = splice_first(fl, rp[fl], -1);
            if (probe_on[fl]) begin
              probe_cv[fl].push_back(int'(visits[fl] - probe_vis[fl]));
              probe_ck[fl].push_back((obs == yd) ? 1 : 2);
            end
            if (obs == yd) begin
              rp[fl] = tm(rp[fl] + 1);
              xf_kind[fl] = 1;
              n_drop[fl]++;
              par_drop[fl][rp[fl] & 1]++;
            end else if (obs == yi) begin
              rp[fl] = tm(rp[fl] - 1);
              xf_kind[fl] = 2;
              n_ins[fl]++;
              par_ins[fl][rp[fl] & 1]++;
            end else begin
              fail($sformatf("flow %0d.%0d at time 0x%07h plays 0x%08h: neither the sample 0x%08h nor a splice (drop 0x%08h, insert 0x%08h)",
                             p, fl % FLOWS, rp[fl], obs, plain, yd, yi));
            end
            if (visits[fl] - last_corr[fl] < corr_gap[p])
              fail($sformatf("flow %0d.%0d corrections %0d visits apart", p, fl % FLOWS, visits[fl] - last_corr[fl]));
            if (last_corr[fl] >= 0 && int'(visits[fl] - last_corr[fl]) < min_gap[fl])
              min_gap[fl] = int'(visits[fl] - last_corr[fl]);
            last_corr[fl] = visits[fl];
            corr_cyc[fl]  = cyc;
            cover_step(fl, rp[fl], take_up(cyc));
            if (!cov(fl, rp[fl]))
              x_under[fl]++;
            else if (old_covered(fl, (xf_kind[fl] == 1) ? rp[fl] - 1 : rp[fl] + 1) == 0)
              fade_bare[fl]++;

            // A correction in a gap shows only at the gap's end, so it may
            // have begun at any visit of the gap.
            xf_i[fl] = 0;
            xf_cand[fl] = 0;
            for (int i = 0; i <= gap_run[fl] && i < 9; i++)
              xf_cand[fl][i] = 1'b1;
            if (gap_run[fl] == 0)
              xf_cand[fl] = 0;
            contrib_c[p] = obs;
            splice = 1'b1;
            fade_next(fl);
            gap_run[fl] = 0;
          end else begin
            cover_step(fl, rp[fl], take_up(cyc));
            if (!cov(fl, rp[fl]))
              x_under[fl]++;
            gap_run[fl] = (plain == 32'h0 && obs == 32'h0) ? gap_run[fl] + 1 : 0;
          end
          rp[fl] = tm(rp[fl] + 1);
        end
      end

      default: ;
    endcase
    if (k >= 0 && st[fl] == FS_LOCKED) begin
      if (last_obs_v[fl] && obs != 32'h0 && last_obs[fl] != 32'h0) begin
        if (splice) begin
          if (step_of(obs, last_obs[fl]) > step_splice[fl])
            step_splice[fl] = step_of(obs, last_obs[fl]);
        end else if (step_of(obs, last_obs[fl]) > step_plain[fl]) begin
          step_plain[fl] = step_of(obs, last_obs[fl]);
        end
      end
      last_obs[fl]   = obs;
      last_obs_v[fl] = 1'b1;
    end
    if (k >= 0 && cap_on[fl] && obs != 32'h0)
      cap_q[fl].push_back(obs);
  endfunction

  // No gate lies on the tag path, so in the RTL the tags run on through a
  // scan window. Shifted chains break them, and that marks a netlist.
  function automatic void scan_watch();
    logic [7:0] tag;
    int         lin7;
    tag  = out_tuser[0];
    lin7 = int'(tag[7:4]) * FLOWS + int'(tag[3:0]);
    for (int k = 0; k < 4; k++)
      if (out_tvalid[k] !== 1'b1 || out_tuser[k] !== tag)
        scan_shift = 1'b1;
    if (tag[3:0] >= FLOWS || (tag_v && lin7 != (tag_prev + 1) % TAG_SPAN))
      scan_shift = 1'b1;
    tag_v    = 1'b1;
    tag_prev = lin7;
  endfunction

  // flows summed into output k at slot s
  function automatic string summed(input int k, input int s);
    string names;
    int    n;
    names = "";
    n = 0;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      if (route_m[k][s][p]) begin
        names = {names, $sformatf(" %0d.%0d", p, s)};
        n++;
      end
    end
    if (n == 0)
      return " of no flow";
    return {(n == 1) ? " of flow" : " of flows", names};
  endfunction

  // the tag (linear, 28-bit rotation) that the pins show in cycle at while
  // the counter runs on, and the value whose load moves it by delta slots
  function automatic int pin_lag();
    return PLAY_EXP + lref + 1 + TAKE_LEAD;
  endfunction

  function automatic longint tag_lin(input longint at);
    return (ref_now(at - pin_lag()) + TAKE_LEAD) % ((longint'(1) << TIME_BITS) * FLOWS);
  endfunction

  function automatic longint load_lin(input longint at, input longint delta);
    longint span;
    span = (longint'(1) << TIME_BITS) * FLOWS;
    return ((ref_now(at - pin_lag()) + delta) % span + span) % span;
  endfunction

  function automatic logic [7:0] tag_byte(input longint lin);
    return {4'((lin / FLOWS) % 16), 4'(lin % FLOWS)};
  endfunction

  // The first tag of a load is the loaded value advanced by TAKE_LEAD, so
  // the counter took the load pin_lag cycles earlier. The run-on cycles
  // before it were compared with the visits of the old count.
  function automatic void load_seen(input int lin7);
    int sum;
    jump_cyc  = cyc;
    jump_step = (lin7 - tag_prev - 1 + TAG_SPAN) % TAG_SPAN;
    jumps.push_back(cyc);
    anc_lin   = load_q.pop_front();
    anc_cyc   = cyc - pin_lag();
    anc_v     = 1'b1;
    jump_pend = load_q.size() > 0;
    if (jump_pend)
      jump_to = int'((load_q[0] + TAKE_LEAD) % TAG_SPAN);
    sum = 0;
    foreach (load_cmp[i])
      sum += load_cmp[i];
    load_cycles  += load_cmp.size();
    load_checked += sum;
    load_left = LOAD_SPAN - load_cmp.size();
    note($sformatf("tags move %0d slots to %0d/%0d, the counter took the load in cycle %0d",
                   (jump_step > TAG_SPAN / 2) ? jump_step - TAG_SPAN : jump_step, lin7 / FLOWS, lin7 % FLOWS,
                   anc_cyc));
  endfunction

  function automatic void observe();
    logic [7:0]  tag;
    int          lin7;
    int          want;
    int          s;
    int          fl;
    int          rs;
    int          compared;
    longint      now;
    int          play;
    longint      si;
    longint      sq;
    bit          ok;
    bit          is_void;
    logic [31:0] expv;

    tag = out_tuser[0];
    if (trace)
      note($sformatf("tag %02h out %08h %08h %08h %08h", tag, out_tdata[0], out_tdata[1], out_tdata[2], out_tdata[3]));
    for (int k = 1; k < 4; k++)
      if (out_tuser[k] != tag)
        fail($sformatf("out%0d_tuser 0x%02h differs from out0_tuser 0x%02h", k, out_tuser[k], tag));
    if (tag[3:0] >= FLOWS)
      fail($sformatf("tag 0x%02h holds a slot beyond the last flow", tag));
    lin7 = int'(tag[7:4]) * FLOWS + int'(tag[3:0]);

    // visit tag from the counter model, or from the sequence until it is anchored
    if (!tag_free && anc_v) begin
      want = int'(tag_lin(cyc) % TAG_SPAN);
      if (lin7 != want && load_q.size() > 0 && lin7 == int'((load_q[0] + TAKE_LEAD) % TAG_SPAN))
        load_seen(lin7);
      else if (lin7 != want)
        fail($sformatf("tag 0x%02h on the pins, expected 0x%02h of the visit taken up in cycle %0d from reference time %0d/%0d%s",
                       tag, tag_byte(want), take_up(cyc), ref_now(take_up(cyc) - lref) / FLOWS,
                       ref_now(take_up(cyc) - lref) % FLOWS,
                       (load_q.size() > 0) ? $sformatf(", or 0x%02h of the first visit of the pending REF_TIME load",
                                                       tag_byte(load_q[0] + TAKE_LEAD)) : ""));
    end else if (!tag_free && tag_v && lin7 != (tag_prev + 1) % TAG_SPAN) begin
      if (load_q.size() > 0 && lin7 == int'((load_q[0] + TAKE_LEAD) % TAG_SPAN))
        load_seen(lin7);
      else
        fail($sformatf("tag 0x%02h follows tag %0d/%0d", tag, tag_prev / FLOWS, tag_prev % FLOWS));
    end
    tag_v    = 1'b1;
    tag_prev = lin7;

    // latency against the read reference time
    if (anc_v && !tag_free) begin
      now  = (anc_lin + (cyc - anc_cyc)) % TAG_SPAN;
      play = int'((now - lin7 + 2 * TAG_SPAN) % TAG_SPAN) - lref - 1;
      if (play < play_min)
        play_min = play;
      if (play > play_max)
        play_max = play;
      if (play != PLAY_EXP)
        fail($sformatf("tag 0x%02h on the pins %0d cycles after the counter held it: playout latency %0d, expected %0d",
                       tag, play + lref + 1, play, PLAY_EXP));
    end

    // visits of slot s in the four partitions
    s = int'(tag[3:0]);
    is_void = 1'b0;
    for (int p = 0; p < 4; p++) begin
      fl = p * FLOWS + s;
      if (cyc - take_last[fl] < VOID_GAP) begin
        is_void = 1'b1;
        vis_q[fl].push_back(-cyc);
      end else begin
        take_last[fl] = cyc;
        vis_q[fl].push_back(cyc);
      end
      if (vis_q[fl].size() > 2 * RING)
        void'(vis_q[fl].pop_front());
      flow_visit(fl, observer(p, s), is_void);
    end
    if (is_void)
      void_seen++;

    // sums
    compared = 0;
    rs = (model_fault == "sum" && load_left > 0) ? (s + 1) % FLOWS : s;
    for (int k = 0; k < 4; k++) begin
      si = 0;
      sq = 0;
      ok = 1'b1;
      for (int p = 0; p < 4; p++)
        if (route_m[k][rs][p]) begin
          if (!known_c[p])
            ok = 1'b0;
          si += s_i(contrib_c[p]);
          sq += s_q(contrib_c[p]);
        end
      expv = iq(sat16(si), sat16(sq));
      if (ok && hold_cnt == 0 && cfg_hold_seq < 0) begin
        checked++;
        compared++;
        if (out_tdata[k] != expv)
          fail($sformatf("out%0d tag 0x%02h sample 0x%08h%s%s, expected 0x%08h", k, tag, out_tdata[k], summed(k, s),
                         is_void ? " (void visit)" : "", expv));
      end else begin
        unchecked++;
      end
      if (eg_on && out_tdata[k] != 32'h0)
        eg_count[k]++;
    end
    if (eg_on)
      eg_cycles++;

    // outputs compared around each load
    if (load_left > 0) begin
      load_left--;
      load_cycles++;
      load_checked += compared;
    end
    load_cmp.push_back(compared);
    if (load_cmp.size() > TAKE_LEAD)
      void'(load_cmp.pop_front());
  endfunction

  always @(posedge clk) begin : outputs
    if (!rst_n) begin
      if (rst_age != 0) begin
        tag_v = 1'b0;
        anc_v = 1'b0;
        load_q.delete();
        jump_pend = 1'b0;
        load_left = 0;
        load_cmp.delete();
        flows_reset();
        status_reset();
      end
      rst_age = 0;

      // At power-up the first edge samples whatever the flops started with.
      if (cyc >= 2)
        check_quiet("reset");
    end else begin
      if (rst_age < 1000000)
        rst_age++;
      if (rst_age <= 2) begin
        check_quiet("the internal reset");
      end else begin
        // tready is registered behind the synchronizer, so it rises at the third edge
        if (rst_age == 3)
          for (int p = 0; p < 4; p++)
            if (in_tready[p] !== 1'b0)
              fail($sformatf("in%0d_tready high before the third edge after rst_n rose", p));
        if (rst_age == 4)
          for (int p = 0; p < 4; p++)
            if (!in_tready[p])
              fail($sformatf("in%0d_tready still low 4 cycles after rst_n rose", p));
        if (rst_age >= 4 && scan_phase) begin
          scan_watch();
        end else if (rst_age >= 4) begin
          for (int k = 0; k < 4; k++) begin
            if (out_tvalid[k] !== 1'b1)
              fail($sformatf("out%0d_tvalid low outside reset", k));
            if (rst_age < 24 && out_tdata[k] !== 32'h0)
              fail($sformatf("out%0d presents 0x%08h right after reset", k, out_tdata[k]));
          end

          // tags follow the counter once the playout pipeline has filled
          if (rst_age >= 24)
            observe();
        end
      end
      if (hold_cnt > 0)
        hold_cnt--;
    end
  end

  // ==========================================================================
  // Configuration and register access
  // ==========================================================================

  // Loops from here on carry unroll_disable. Verilator inlines every task
  // into the test processes, and unrolled loops make those too large to compile.

  logic [31:0] cmd_buf[$];
  bit          cmd_hold;
  int          cmd_loop;
  int          ref_loop[4];
  int          read_drops_exp;

  logic [15:0] ck_addr [$];
  int          ck_shift[$];
  longint      ck_mask [$];
  longint      ck_lo   [$];
  longint      ck_hi   [$];
  string       ck_name [$];
  int          ck_issued;

  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] d);
    logic [15:0] a;
    int          p;
    int          off;
    a = addr & 16'hFFFC;
    if (!a[15]) begin
      if (a >= 16'h0200 && a < 16'h0300 && a[5:0] < 6'(4 * FLOWS)) begin
        route_m[a[7:6]][a[5:2]] = int'(d[3:0]);
        cmd_hold = 1'b1;
      end
      if (a == A_REF_TIME) begin
        load_q.push_back(longint'(d[31:4]) * FLOWS + ((d[3:0] >= FLOWS) ? 0 : d[3:0]));
        jump_to   = int'((load_q[0] + TAKE_LEAD) % TAG_SPAN);
        jump_pend = 1'b1;
      end
    end else begin
      p   = a[14:13];
      off = int'(a[12:0]);
      if (off < 'h20 * FLOWS && off % 'h20 == R_GAIN) begin
        gain_m[p * FLOWS + off / 'h20] = int'(d[15:0]);
        cmd_hold = 1'b1;
      end
      if (off < 'h20 * FLOWS && off % 'h20 == R_TARGET_FILL)
        tfill_m[p * FLOWS + off / 'h20] = int'(d[7:0]);
      if (off == R_LOOP) begin
        loop_m[p] = int'(d[8:0]);
        cmd_loop  = cmd_loop | (1 << p);
      end
    end
  endfunction

  function automatic void cmd_write(input logic [15:0] a, input logic [31:0] d);
    cmd_buf.push_back({2'b01, 14'(rnd()), a});
    cmd_buf.push_back(d);
    shadow_write(a, d);
  endfunction

  function automatic void cmd_read(input logic [15:0] a);
    cmd_buf.push_back({2'b10, 14'(rnd()), a});
    cmd_buf.push_back(rnd());
  endfunction

  // configuration packets of at most 64 commands each, sent at once or from
  // cycle due on
  function automatic int cfg_flush(input bit force_empty = 1'b0, input longint due = -1);
    int id;
    int k;
    int nreads;
    logic [31:0] w;
    id = -1;
    while (cmd_buf.size() > 0 || force_empty) begin
      force_empty = 1'b0;
      k = 0;
      nreads = 0;
      while (k < cmd_buf.size() / 2 && k < 64 && !(nreads == READ_QUEUE && cmd_buf[2 * k][31:30] == 2'b10)) begin
        if (cmd_buf[2 * k][31:30] == 2'b10)
          nreads++;
        k++;
      end
      id = new_packet(0, FL_CFG, 0, 0, PO_CONFIG, 0);
      put_word(id, {4'h1, 12'(rnd()), 16'(5 + 2 * k)});
      put_word(id, CFG_STREAM_ID);
      put_word(id, {16'(rnd()), 16'(seq_next)});
      put_word(id, rnd());
      put_word(id, rnd());
      for (int i = 0; i < 2 * k; i++) begin
        /*verilator unroll_disable*/
        w = cmd_buf.pop_front();
        put_word(id, w);
        if (i % 2 == 0 && w[31:30] == 2'b10)
          rd_exp.push_back(int'(w[15:0]));
      end
      pk_seq[id] = seq_next;
      seq_last   = seq_next;
      seq_next   = (seq_next + 1) % 65536;
      if (due >= 0) begin
        pk_due[id] = due;
        send_at(id);
      end else begin
        send_now(id);
      end
    end
    if (id >= 0) begin
      if (cmd_hold)
        cfg_hold_seq = seq_last;
      for (int p = 0; p < 4; p++) begin
        /*verilator unroll_disable*/
        if (cmd_loop[p])
          cfg_loop_seq[p] = seq_last;
      end
    end
    cmd_hold = 1'b0;
    cmd_loop = 0;
    return id;
  endfunction

  task automatic cfg_wait();
    longint t0;
    t0 = cyc;
    while (!(acked(seq_last) && rd_exp.size() == 0)) begin
      @(posedge clk);
      if (cyc - t0 > 20000)
        fail($sformatf("configuration sequence %0d not acknowledged, %0d reads outstanding", seq_last, rd_exp.size()));
    end
  endtask

  task automatic cfg_apply();
    void'(cfg_flush());
    cfg_wait();
  endtask

  task automatic rsp_pop(output logic [15:0] a, output logic [31:0] d, output longint c);
    longint t0;
    t0 = cyc;
    while (rsp_addr.size() == 0) begin
      @(posedge clk);
      if (cyc - t0 > 20000)
        fail("read response missing");
    end
    a = rsp_addr.pop_front();
    d = rsp_data.pop_front();
    c = rsp_cyc.pop_front();
  endtask

  function automatic void ck(input logic [15:0] a, input int shift, input longint mask, input longint lo,
                             input longint hi, input string name);
    ck_addr.push_back(a);
    ck_shift.push_back(shift);
    ck_mask.push_back(mask);
    ck_lo.push_back(lo);
    ck_hi.push_back(hi);
    ck_name.push_back(name);
  endfunction

  function automatic void ck_eq(input logic [15:0] a, input longint mask, input longint v, input string name);
    ck(a, 0, mask, v & mask, v & mask, name);
  endfunction

  // Reads go out eight at a time: commands run one a cycle and responses
  // leave at two beats each, so a longer burst would find the queue full.
  function automatic void ck_issue();
    for (int i = ck_issued; i < ck_addr.size() && i < ck_issued + READ_QUEUE; i++) begin
      /*verilator unroll_disable*/
      cmd_read(ck_addr[i]);
    end
    ck_issued = (ck_addr.size() < ck_issued + READ_QUEUE) ? ck_addr.size() : ck_issued + READ_QUEUE;
    void'(cfg_flush());
  endfunction

  task automatic ck_run(input string label);
    logic [15:0] a;
    logic [31:0] d;
    longint      c;
    longint      v;
    int          n;
    void'(cfg_flush());
    n = ck_addr.size();
    for (int i = 0; i < n; i++) begin
      /*verilator unroll_disable*/
      if (ck_issued == 0)
        ck_issue();
      rsp_pop(a, d, c);
      ck_issued--;
      if (a != ck_addr[0])
        fail($sformatf("%s: response for 0x%04h, expected 0x%04h", label, a, ck_addr[0]));
      v = (longint'(d) >> ck_shift[0]) & ck_mask[0];
      if (v < ck_lo[0] || v > ck_hi[0]) begin
        if (ck_lo[0] == ck_hi[0])
          fail($sformatf("%s: %s (0x%04h) reads %0d (0x%08h), expected %0d", label, ck_name[0], a, v, d, ck_lo[0]));
        else
          fail($sformatf("%s: %s (0x%04h) reads %0d (0x%08h), expected %0d to %0d", label, ck_name[0], a, v, d,
                         ck_lo[0], ck_hi[0]));
      end
      void'(ck_addr.pop_front());
      void'(ck_shift.pop_front());
      void'(ck_mask.pop_front());
      void'(ck_lo.pop_front());
      void'(ck_hi.pop_front());
      void'(ck_name.pop_front());
    end
    cfg_wait();
    note($sformatf("check %s: %0d registers as expected", label, n));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] d, output longint c);
    logic [15:0] a;
    cmd_read(addr);
    void'(cfg_flush());
    rsp_pop(a, d, c);
    if (a != addr)
      fail($sformatf("response for 0x%04h, expected 0x%04h", a, addr));
  endtask

  // reference time and loop delays
  task automatic anchor(input bit loops = 1'b1);
    logic [15:0] a;
    logic [31:0] d;
    longint      c;
    int          lo;
    int          hi;
    if (loops) begin
      for (int p = 0; p < 4; p++) begin
        /*verilator unroll_disable*/
        cmd_read(16'(A_REF_LOOP + 4 * p));
      end
      void'(cfg_flush());
      lo = 1 << 30;
      hi = 0;
      for (int p = 0; p < 4; p++) begin
        /*verilator unroll_disable*/
        rsp_pop(a, d, c);
        ref_loop[p] = int'(d[7:0]);
        if (d[31:8] != 0)
          fail($sformatf("REF_LOOP[%0d] reads 0x%08h, wider than 8 bits", p, d));
        if (ref_loop[p] != 2 * REF_LATENCY)
          fail($sformatf("REF_LOOP[%0d] reads %0d, expected %0d", p, ref_loop[p], 2 * REF_LATENCY));
        if (ref_loop[p] < lo)
          lo = ref_loop[p];
        if (ref_loop[p] > hi)
          hi = ref_loop[p];
      end
      lref = hi / 2;
    end
    reg_read(A_REF_TIME, d, c);
    if (d[3:0] >= FLOWS)
      fail($sformatf("REF_TIME reads 0x%08h, slot beyond the last flow", d));

    // the counter model follows every load from the cycle its tags showed
    if (anc_v && load_q.size() == 0 && longint'(d[31:4]) * FLOWS + d[3:0] != ref_now(c))
      fail($sformatf("REF_TIME reads rotation 0x%07h slot %0d, the counter model holds rotation 0x%07h slot %0d",
                     d[31:4], d[3:0], ref_now(c) / FLOWS, ref_now(c) % FLOWS));
    anc_lin = ((longint'(d[31:4]) * FLOWS) + d[3:0]);
    anc_cyc = c;
    anc_v   = 1'b1;
  endtask

  function automatic longint ref_now(input longint c);
    longint span;
    span = (longint'(1) << TIME_BITS) * FLOWS;
    return ((anc_lin + (c - anc_cyc)) % span + span) % span;
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  int     sid_m[NFL];
  longint abs_next[NFL];

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // rst_n moves at the falling edge, away from the edge that samples it
  task automatic reset_dut(input int n);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    flush_req = 1'b1;
    shadow_reset();
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      under_slack[fl] = 0;
    end
    jump_pend = 1'b0;
    load_q.delete();
    read_drops_exp = 0;
    rd_missing = 0;
    repeat (n - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic boot();
    load_cycles  = 0;
    load_checked = 0;
    void_seen    = 0;
    reset_dut(8);
    wait_cycles(6);
    anchor();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      ck_eq(a_part(p, R_LOOP), 'h1FF, 'h108, $sformatf("LOOP[%0d]", p));
      for (int f = 0; f < FLOWS; f += FLOWS - 1) begin
        /*verilator unroll_disable*/
        ck_eq(a_flow(p, f, R_GAIN), 'hFFFF, 'h1000, $sformatf("GAIN[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_TARGET_FILL), 'hFF, RING / 2, $sformatf("TARGET_FILL[%0d][%0d]", p, f));
      end
    end
    ck_run("partition registers after the power-up reset");
    note($sformatf("reset done, REF_LOOP %0d %0d %0d %0d, reference time anchored", ref_loop[0], ref_loop[1],
                   ref_loop[2], ref_loop[3]));
    fit_targets();
  endtask

  // An aligning packet leaves one ring position free behind the rp that it
  // sets. With the 64-sample ring the default target then admits packets of
  // 31 samples, and the tests send 32, so every target is lowered by one.
  task automatic fit_targets();
    if (RING / 2 + 32 <= RING - 1)
      return;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_write(a_flow(p, f, R_TARGET_FILL), RING - 1 - 32);
      end
    end
    cfg_apply();
  endtask

  function automatic void streams(input int p, input logic [15:0] mask);
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      if (mask[f])
        cmd_write(a_stream_id(p, f), sid_m[p * FLOWS + f]);
    end
    cmd_write(a_stream_en(p), {16'h0, mask});
  endfunction

  // output k sums slot s of partition k only
  function automatic void routes_own();
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < FLOWS; s++)
        cmd_write(a_route(k, s), 32'(1 << k));
    end
  endfunction

  function automatic int data_packet(input int p, input int f, input longint abs_t, input int n, input int vseed,
                                     input int outcome, input longint due);
    int fl;
    int id;
    fl = p * FLOWS + f;
    id = new_packet(p, fl, tm(abs_t), n, outcome, due);
    put_word(id, {4'h1, 12'(rnd()), 16'(n + HEADER_WORDS)});
    put_word(id, sid_m[fl]);
    put_word(id, 32'(abs_t / SPS));
    put_word(id, rnd());
    put_word(id, 32'(abs_t % SPS));
    for (int i = 0; i < n; i++) begin
      /*verilator unroll_disable*/
      put_word(id, sample_of(fl_kind[fl], vseed, tm(abs_t + i)));
    end
    return id;
  endfunction

  // One sample per rotation: packet j leaves when the flow's playout is n/2
  // samples short of the target ahead of it, so the fill swings around the target.
  function automatic longint plan_nominal(input int p, input int f, input longint abs0, input int n,
                                          input longint c0, input int count, input int first = 0);
    int     fl;
    longint due;
    fl = p * FLOWS + f;
    due = c0;
    for (int j = first; j < count; j++) begin
      /*verilator unroll_disable*/
      due = (j == 0) ? c0 : c0 + FLOWS * (longint'(j) * n + n / 2);
      send_at(data_packet(p, f, abs0 + longint'(j) * n, n, fl_seed[fl], PO_ACCEPT, due));
    end
    abs_next[fl] = abs0 + longint'(count) * n;
    return due;
  endfunction

  task automatic wait_sent(input int p);
    longint t0;
    t0 = cyc;
    while (sched_q[p].size() > 0 || asap_q[p].size() > 0 || cur[p] >= 0) begin
      @(posedge clk);
      if (cyc - t0 > 100000)
        fail($sformatf("port %0d never finished sending", p));
    end
  endtask

  task automatic wait_all_sent();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      wait_sent(p);
    end
  endtask

  task automatic wait_state(input fset_t flows, input int state, input int limit, input string what);
    longint t0;
    bit     done;
    t0 = cyc;
    done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int fl = 0; fl < NFL; fl++) begin
        /*verilator unroll_disable*/
        if (flows[fl] && st[fl] != state)
          done = 1'b0;
      end
      if (!done) begin
        @(posedge clk);
        if (cyc - t0 > limit)
          for (int fl = 0; fl < NFL; fl++) begin
            /*verilator unroll_disable*/
            if (flows[fl] && st[fl] != state)
              fail($sformatf("flow %0d.%0d not %s after %0d cycles (state %0d)", fl / FLOWS, fl % FLOWS, what,
                             limit, st[fl]));
          end
      end
    end
  endtask

  // the flow's rp now, from the last visit seen on the pins
  function automatic int rp_now(input int fl);
    return tm(rp[fl] + 2);
  endfunction

  function automatic void ck_top(input string label);
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      ck(a_pkt_count(p), 0, 'hFFFF, x_pkt[p], x_pkt_hi[p], $sformatf("PKT_COUNT[%0d]", p));
      ck_eq(16'(a_pkt_count(p) + 4), 'hFFFF, x_unknown[p], $sformatf("DROP_UNKNOWN[%0d]", p));
      ck_eq(16'(a_pkt_count(p) + 8), 'hFFFF, x_format[p], $sformatf("DROP_FORMAT[%0d]", p));
    end
    ck_eq(A_READ_DROPS, 'hFFFF, read_drops_exp, "READ_DROPS");
  endfunction

  function automatic void ck_flow(input int fl);
    int    p;
    int    f;
    string n;
    p = fl / FLOWS;
    f = fl % FLOWS;
    n = $sformatf("[%0d][%0d]", p, f);
    ck_eq(a_flow(p, f, R_ACCEPTED), 'hFFFF, x_acc[fl], {"ACCEPTED", n});
    ck(a_flow(p, f, R_DROPS), 0, 'hFF, x_late[fl], x_late[fl], {"DROPS late", n});
    ck(a_flow(p, f, R_DROPS), 8, 'hFF, x_taken[fl], x_taken[fl], {"DROPS slot taken", n});
    ck(a_flow(p, f, R_DROPS), 16, 'hFF, x_over[fl], x_over[fl], {"DROPS overflow", n});
    ck(a_flow(p, f, R_DROPS), 24, 'hFF, x_err[fl], x_err_hi[fl], {"DROPS error", n});
    if (st[fl] != FS_WAIT)
      ck(a_flow(p, f, R_UNDERRUN), 0, 'hFFFF, x_under[fl], x_under[fl] + under_slack[fl], {"UNDERRUN", n});
    ck(a_flow(p, f, R_CORRECTIONS), 0, 'hFF, n_drop[fl] % 256, n_drop[fl] % 256, {"CORRECTIONS drops", n});
    ck(a_flow(p, f, R_CORRECTIONS), 8, 'hFF, n_ins[fl] % 256, n_ins[fl] % 256, {"CORRECTIONS inserts", n});
    if (st[fl] == FS_SILENT) begin
      ck(a_flow(p, f, R_FILL), 0, 'h1FFFF, 0, 0, {"FILL (drained)", n});
    end else if (st[fl] == FS_LOCKED) begin
      ck(a_flow(p, f, R_FILL), 16, 1, 1, 1, {"FILL aligned", n});
      ck(a_flow(p, f, R_FILL), 8, 'hFF, 0, DESCS, {"FILL descriptors", n});
      ck(a_flow(p, f, R_FILL), 0, 'hFF, 1, RING, {"FILL fill", n});
    end
  endfunction

  // while every flow plays without a gap: underruns and fill
  task automatic check_steady(input string label, input fset_t flows);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (flows[fl] && st[fl] == FS_LOCKED) begin
        ck_eq(a_flow(fl / FLOWS, fl % FLOWS, R_UNDERRUN), 'hFFFF, x_under[fl],
              $sformatf("UNDERRUN[%0d][%0d]", fl / FLOWS, fl % FLOWS));
        ck(a_flow(fl / FLOWS, fl % FLOWS, R_FILL), 16, 1, 1, 1, $sformatf("FILL aligned[%0d][%0d]", fl / FLOWS, fl % FLOWS));
        ck(a_flow(fl / FLOWS, fl % FLOWS, R_FILL), 0, 'hFF, 1, RING, $sformatf("FILL fill[%0d][%0d]", fl / FLOWS, fl % FLOWS));
      end
    end
    ck_run(label);
  endtask

  task automatic check_counters(input string label, input fset_t flows);
    ck_top(label);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (flows[fl] && st[fl] != FS_FREE)
        ck_flow(fl);
    end
    ck_run(label);
  endtask

  // every output compared with the model in the LOAD_SPAN cycles of each load
  task automatic check_loads(input int loads);
    if (load_cycles < LOAD_SPAN * loads || load_checked != 4 * load_cycles)
      fail($sformatf("%0d outputs compared in %0d cycles around the loads, expected 4 in each of at least %0d",
                     load_checked, load_cycles, LOAD_SPAN * loads));
    if (load_q.size() > 0)
      fail($sformatf("%0d REF_TIME loads never reached the tags", load_q.size()));
    note($sformatf("check loads: %0d outputs in %0d cycles around %0d loads equal the model, %0d visits void",
                   load_checked, load_cycles, loads, void_seen));
  endtask

  task automatic check_samples(input longint least);
    if (checked < least)
      fail($sformatf("only %0d output samples checked, at least %0d needed", checked, least));
    note($sformatf("check outputs: %0d samples equal the model, %0d not compared", checked, unchecked));
  endtask

  function automatic void bench_init();
    rng = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cur[p]        = -1;
      corr_gap[p]   = 16;
      gap_pct[p]    = 0;
      beats_acc[p]  = 0;
      in_tvalid[p]  = 1'b0;
      in_tlast[p]   = 1'b0;
      in_tkeep[p]   = 8'hFF;
      in_tdata[p]   = 64'h0;
    end
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      fl_kind[fl]  = SK_HASH;
      fl_seed[fl]  = fl * 7919 + seed * 104729;
      sid_m[fl]    = stream_of(fl / FLOWS, fl % FLOWS);
      under_slack[fl] = 0;
      abs_next[fl] = 0;
    end
    flush_req   = 1'b0;
    cfg_tail    = 1'b0;
    in0_back    = 1'b0;
    in0_low     = 0;
    in0_low_max = 0;
    stat_mode   = 0;
    stat_pct    = 100;
    stat_tready = 1'b0;
    rd_strict   = 1'b1;
    rd_missing  = 0;
    ck_issued   = 0;
    seq_next    = 1;
    acks        = 0;
    cmd_hold    = 1'b0;
    cmd_loop    = 0;
    rst_age     = 0;
    tag_v       = 1'b0;
    tag_free    = 1'b0;
    jump_pend   = 1'b0;
    load_left   = 0;
    load_cycles = 0;
    load_checked = 0;
    void_seen   = 0;
    anc_v       = 1'b0;
    lref        = REF_LATENCY;
    play_min    = 1 << 30;
    play_max    = -(1 << 30);
    eg_on       = 1'b0;
    eg_cycles   = 0;
    checked     = 0;
    unchecked   = 0;
    read_drops_exp = 0;
    scan_phase  = 1'b0;
    scan_shift  = 1'b0;
    scan_fault  = "";
    scan_id     = -1;
    scan_left   = 0;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      eg_count[k]  = 0;
      align_lo[k]  = -(longint'(1) << 40);
      align_hi[k]  = longint'(1) << 40;
      aligns[k]    = 0;
    end
    shadow_reset();
    flows_reset();
    flow_stats_reset();
    status_reset();
  endfunction

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic real msps(input longint samples, input longint cycles);
    return real'(samples) * real'(clock_mhz) / real'(cycles);
  endfunction

  // Sustained ingress rate: the samples of the packets due in the window over
  // the window's length. A packet that is taken later than one period of its
  // flow (FLOWS n cycles) after it fell due shows a port that falls behind, and
  // its excess delay lengthens the window.
  function automatic real ingress_rate(input int p, input longint w0, input longint w1, output real offered);
    longint sum;
    longint lag;
    sum = 0;
    lag = 0;
    for (int id = 0; id < pk_first.size(); id++) begin
      /*verilator unroll_disable*/
      if (pk_port[id] == p && pk_flow[id] >= 0 && pk_due[id] >= w0 && pk_due[id] < w1) begin
        if (pk_out[id] != PO_ACCEPT || pk_ecyc[id] < 0)
          fail($sformatf("port %0d packet %0d due in the window was not taken", p, id));
        sum += pk_len[id];
        if (pk_ecyc[id] - pk_due[id] - FLOWS * pk_len[id] > lag)
          lag = pk_ecyc[id] - pk_due[id] - FLOWS * pk_len[id];
      end
    end
    offered = msps(sum, w1 - w0);
    return msps(sum, w1 - w0 + lag);
  endfunction

  task automatic latency_figures();
    int lo;
    int hi;
    if (play_min > play_max)
      fail("no output tag was compared with the reference time");
    if (play_min != play_max)
      fail($sformatf("playout latency varies from %0d to %0d", play_min, play_max));
    lo = 1 << 30;
    hi = 0;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      if (ref_loop[p] < lo)
        lo = ref_loop[p];
      if (ref_loop[p] > hi)
        hi = ref_loop[p];
    end
    note($sformatf("check latencies: playout %0d cycles, REF_LOOP %0d %0d %0d %0d", play_max, ref_loop[0],
                   ref_loop[1], ref_loop[2], ref_loop[3]));
    $display("FIGURE playout_latency_cycles %0d", play_max);
    $display("FIGURE ref_latency_cycles %0d", hi / 2);
    $display("FIGURE ref_latency_spread_cycles %0d", hi / 2 - lo / 2);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Every flow of every port at one sample per rotation. Output k sums the
  // slots of partition k, so each output carries FLOWS flows. The egress rate
  // counts the samples that an output presents with tvalid and a value other
  // than silence, per second, over the steady window.
  task automatic t_workload();
    longint c0;
    longint w0;
    longint w1;
    int     n;
    int     fl;
    real    r;
    real    offered;
    real    least;
    real    least_offered;
    watchdog = 20000;
    boot();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);

      // packets of RING / 2 samples align only below the default target
      for (int f = 3; f < FLOWS; f += 4)
        cmd_write(a_flow(p, f, R_TARGET_FILL), RING / 2 - 1);
    end
    routes_own();
    cfg_apply();

    c0 = cyc + 16;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < FLOWS; f++) begin
        n  = (f % 2 == 0) ? RING / 4 : ((f % 4 == 1) ? RING / 8 : RING / 2);
        fl = p * FLOWS + f;
        void'(plan_nominal(p, f, 64'd40_000_000 + longint'(fl) * 1_234_567 + rnd_range(0, 999), n,
                           c0 + 32 * f + 8 * p, 7168 / (8 * n)));
      end
    end
    wait_state('1, FS_LOCKED, 1500, "playing");
    note($sformatf("all %0d flows play", NFL));

    w0 = c0 + 1024;
    w1 = w0 + 4096;
    while (cyc < w0)
      @(posedge clk);
    eg_on = 1'b1;
    $display("FIGURE steady_start_ns %0d", longint'(real'(cyc) * period_ns));
    while (cyc < w1)
      @(posedge clk);
    eg_on = 1'b0;
    $display("FIGURE steady_end_ns %0d", longint'(real'(cyc) * period_ns));
    check_steady("steady underruns and fill", '1);

    wait_all_sent();
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("drained counters", '1);
    check_samples(25000);

    least = 1.0e9;
    least_offered = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      r = ingress_rate(p, w0, w1, offered);
      note($sformatf("port %0d offered %0.1f Msps, took %0.1f Msps without loss", p, offered, r));
      if (r < least)
        least = r;
      if (offered < least_offered)
        least_offered = offered;
    end
    if (least_offered < real'(clock_mhz))
      fail($sformatf("workload offers only %0.1f Msps on a port, less than a sample a cycle", least_offered));
    $display("FIGURE ingress_msps %0.1f", least);
    least = 1.0e9;
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      r = msps(eg_count[k], eg_cycles);
      note($sformatf("out%0d presents %0.1f Msps", k, r));
      if (r < least)
        least = r;
    end
    $display("FIGURE egress_msps %0.1f", least);
    latency_figures();
  endtask

  // ==========================================================================
  // Test: burst
  // ==========================================================================

  task automatic t_burst();
    longint c0;
    longint last;
    longint beats;
    longint abs_t[NFL];
    int     n;
    int     id;
    real    r;
    real    least;
    watchdog = 12000;
    boot();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_write(a_flow(p, f, R_TARGET_FILL), 8);
      end
    end
    routes_own();
    cfg_apply();

    // 32 packets a port, all due at once, so tvalid stays high
    c0 = cyc + 4;
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      abs_t[fl] = 64'd90_000_000 + longint'(fl) * 777_777;
    end
    for (int j = 0; j < 4; j++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        for (int f = 0; f < FLOWS; f++) begin
          n  = 3 * RING / 16 + (j + f) % 2;
          id = data_packet(p, f, abs_t[p * FLOWS + f], n, fl_seed[p * FLOWS + f], PO_ACCEPT, c0);
          send_at(id);
          abs_t[p * FLOWS + f] += n;
        end
    end
    wait_all_sent();

    least = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      last  = 0;
      beats = 0;
      for (int i = 0; i < pk_first.size(); i++) begin
        /*verilator unroll_disable*/
        if (pk_port[i] == p && pk_flow[i] >= 0) begin
          beats += (pk_nw[i] + 1) / 2;
          if (pk_ecyc[i] > last)
            last = pk_ecyc[i];
        end
      end
      r = msps(2 * beats, last - c0);
      note($sformatf("port %0d took %0d beats in %0d cycles: %0.1f Msps", p, beats, last - c0, r));
      if (r < least)
        least = r;
    end
    $display("FIGURE burst_msps %0.1f", least);

    wait_state('1, FS_LOCKED, 1500, "playing");
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("burst counters", '1);
    check_samples(6000);
  endtask

  // ==========================================================================
  // Test: reference time wrap
  // ==========================================================================

  task automatic ref_load(input logic [27:0] rotation, input logic [3:0] slot);
    longint t0;
    logic [31:0] d;
    longint c;
    longint expect_lin;
    cmd_write(A_REF_TIME, {rotation, slot});
    cfg_apply();
    t0 = cyc;
    while (jump_pend) begin
      @(posedge clk);
      if (cyc - t0 > 40)
        fail($sformatf("no tag jump to %0d after the REF_TIME write", jump_to));
    end
    note($sformatf("check REF_TIME load 0x%07h/%0d: tags jump to %0d and continue", rotation, slot,
                   jump_to));
    anchor(1'b0);
    expect_lin = longint'(rotation) * FLOWS + ((slot >= FLOWS) ? 0 : slot);
    if ((anc_lin - expect_lin + ((longint'(1) << TIME_BITS) * FLOWS)) % ((longint'(1) << TIME_BITS) * FLOWS) > 200)
      fail($sformatf("REF_TIME reads rotation 0x%07h slot %0d, not shortly after the loaded value",
                     anc_lin / FLOWS, anc_lin % FLOWS));
  endtask

  // The reference time is loaded twice before traffic starts, the second
  // time so that the counter wraps while every flow plays. The last three
  // phases load it while flows play or align.
  task automatic t_refwrap();
    longint c0;
    logic [31:0] d;
    longint c;
    watchdog = 16000;
    boot();

    // a slot field of FLOWS or above loads slot 0
    ref_load(28'hFFF_FFFF - 4, 4'd11);
    wait_cycles(FLOWS * 10);
    reg_read(A_REF_TIME, d, c);
    if (longint'(d[31:4]) * FLOWS + d[3:0] != ref_now(c))
      fail($sformatf("REF_TIME reads 0x%08h after the wrap, expected rotation 0x%07h slot %0d", d,
                     ref_now(c) / FLOWS, ref_now(c) % FLOWS));
    if (d[31:4] > 100)
      fail($sformatf("REF_TIME rotation 0x%07h did not wrap", d[31:4]));
    note($sformatf("check wrap: REF_TIME reads rotation %0d slot %0d after 2^28 - 1", d[31:4], d[3:0]));

    // the next wrap falls in the middle of the traffic
    ref_load(28'hFFF_FFFF - 220, 4'd5);
    for (int p = 0; p < 4; p++)
      streams(p, EVERY);
    routes_own();
    cfg_apply();
    c0 = cyc + 16;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < FLOWS; f++)
        void'(plan_nominal(p, f, 64'd70_000_000 + longint'(p * FLOWS + f) * 999_331, 32, c0 + 32 * f + 8 * p, 14));
    wait_state('1, FS_LOCKED, 1500, "playing");
    while (ref_now(cyc) > FLOWS * 16)
      @(posedge clk);
    note("reference time wrapped while every flow plays");
    wait_cycles(FLOWS * 20);
    reg_read(A_REF_TIME, d, c);
    if (longint'(d[31:4]) * FLOWS + d[3:0] != ref_now(c))
      fail($sformatf("REF_TIME reads 0x%08h after the second wrap, expected rotation 0x%07h slot %0d", d,
                     ref_now(c) / FLOWS, ref_now(c) % FLOWS));

    wait_all_sent();
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (locks[fl] != 1)
        fail($sformatf("flow %0d.%0d started %0d times, expected once", fl / FLOWS, fl % FLOWS, locks[fl]));
    end
    check_counters("refwrap counters", '1);
    check_samples(15000);
    loop_across_load();
    // drops at the rate limit need a fill 32 above the target all phase long, more than a 64-sample ring holds
    if (RING >= 128)
      loop_across_jumps();
    align_across_jumps();
    fade_across_loads();
    latency_figures();
  endtask

  // ==========================================================================
  // Rate loop across a reference time load
  // ==========================================================================

  localparam int LOAD_TARGET = 16;

  // Flows start at a target that packets of 16 samples can align to in a
  // ring of 64, one below three times the loop target.
  localparam int LOAD_START = 3 * LOAD_TARGET - 1;

  longint load_visit[4];

  // one REF_TIME write and fifteen LOOP writes to partitions 1 to 3, the
  // last three of value loop_last, in a packet that leaves at cycle due
  task automatic timed_load(input longint lin, input logic [31:0] loop_fill, input logic [31:0] loop_last,
                            input longint due);
    longint t0;
    cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
    for (int r = 0; r < 5; r++) begin
      /*verilator unroll_disable*/
      for (int p = 1; p < 4; p++) begin
        /*verilator unroll_disable*/
        cmd_write(a_part(p, R_LOOP), (r < 4) ? loop_fill : loop_last);
      end
    end
    void'(cfg_flush(1'b0, due));
    t0 = (due > cyc) ? due : cyc;
    while (jump_pend) begin
      @(posedge clk);
      if (cyc - t0 > 100)
        fail($sformatf("no tag jump to %0d after the timed REF_TIME write", jump_to));
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      load_visit[p] = visits[p * FLOWS];
    end
    cfg_wait();
    anchor(1'b0);
  endtask

  // least fill of the playing flows over the next n cycles
  task automatic fill_watch(input fset_t flows, input int n, inout int least);
    repeat (n) begin
      @(posedge clk);
      for (int fl = 0; fl < NFL; fl++) begin
        /*verilator unroll_disable*/
        if (flows[fl] && st[fl] == FS_LOCKED && tdiff(head[fl], rp[fl]) < least)
          least = tdiff(head[fl], rp[fl]);
      end
    end
  endtask

  // Flow 0 of partitions 1 to 3 plays about 30 samples above a loop target
  // of LOAD_TARGET. With LOOP bit 8 at 0 and KP at 15 the accumulator
  // saturates, and KP then drops to 0, so that it gains less than 50 a visit.
  // One packet loads REF_TIME one slot ahead of the counter, which passes
  // over one take-up (at FLOWS = 6 the next take-up of every other flow is
  // then void), and sets bit 8 a few visits later. After the first drop the
  // accumulator sits 1 below 2^24, so any loss across the load larger than
  // 8 visits' gain delays the second drop. The packet's landing time is
  // measured first, before the flows start.
  task automatic loop_across_load();
    longint c0;
    longint due;
    longint land;
    longint lin;
    int     fl;
    int     first;
    int     least;
    fset_t  used;
    boot();
    flow_stats_reset();
    used = per_part(32'h0101_0100);
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, 16'h0001);
      cmd_write(a_flow(p, 0, R_TARGET_FILL), LOAD_START);
      corr_gap[p] = 8;
    end
    routes_own();
    cfg_apply();

    // landing time, KP 15 with bit 8 at 0
    due = cyc + 16;
    timed_load(ref_now(due) + TAG_SPAN / 2, 32'h00F, 32'h00F, due);
    land = jump_cyc - due;

    c0 = cyc + 16;
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      probe_on[p * FLOWS] = 1'b1;
      void'(plan_nominal(p, 0, 64'd80_000_000 + longint'(p) * 1_234_567, 16, c0 + 8 * p, 22));
    end
    wait_state(used, FS_LOCKED, 1500, "playing");

    // saturation, then KP 0
    least = RING;
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(p, 0, R_TARGET_FILL), LOAD_TARGET);
    end
    cfg_apply();
    fill_watch(used, FLOWS * 96, least);
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), 32'h000);
    end
    cfg_apply();
    fill_watch(used, FLOWS * 4, least);

    // one slot skipped, then bit 8
    due = cyc + 16;
    lin = load_lin(due + land, 1);
    timed_load(lin, 32'h000, 32'h100, due);
    if (jump_step != 1)
      fail($sformatf("the timed REF_TIME load skipped %0d slots, planned 1", jump_step));
    fill_watch(used, FLOWS * 40, least);
    if (least < LOAD_TARGET + 8)
      fail($sformatf("fill fell to %0d, too close to the loop target %0d for this check", least, LOAD_TARGET));

    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      fl = p * FLOWS;
      if (probe_cv[fl].size() != 2 || n_drop[fl] != 2) begin
        fail($sformatf("flow %0d.0 made %0d drops and %0d inserts around the load, expected 2 drops", p, n_drop[fl],
                       n_ins[fl]));
      end else begin
        first = int'(probe_vis[fl] + probe_cv[fl][0] - load_visit[p]);
        if (first < 1 || first > 12)
          fail($sformatf("flow %0d.0 drops first %0d visits after the load, expected 1 to 12", p, first));
        if (probe_cv[fl][1] - probe_cv[fl][0] != 8)
          fail($sformatf("flow %0d.0 drops %0d visits apart after the load, expected 8", p,
                         probe_cv[fl][1] - probe_cv[fl][0]));
      end
    end
    note($sformatf("check loop across a load: landing %0d cycles after due, one slot skipped, two drops 8 visits apart on each flow, least fill %0d",
                   land, least));

    wait_all_sent();
    wait_state(used, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("load counters", used);
  endtask

  // ==========================================================================
  // Corrections across a skipped and a repeated slot
  // ==========================================================================

  localparam int JUMP_TARGET = 8;
  localparam int JUMP_FILL   = 90;
  localparam int JUMP_EVERY  = 16;

  // cycle at which the next drop of flow fl shows on the pins
  task automatic wait_drop(input int fl, output longint c);
    longint t0;
    int     n;
    t0 = cyc;
    n  = n_drop[fl];
    while (n_drop[fl] == n) begin
      @(posedge clk);
      if (cyc - t0 > 4 * FLOWS * JUMP_EVERY)
        fail($sformatf("flow %0d.%0d made no drop in %0d cycles", fl / FLOWS, fl % FLOWS, cyc - t0));
    end
    c = corr_cyc[fl];
  endtask

  // Flow 2.0 plays about 80 samples above a loop target of JUMP_TARGET with
  // KP at 15, so that its rate stays at the limit and it drops exactly every
  // JUMP_EVERY visits. The plan below counts from the cycle x in which a drop
  // shows on the pins: the visit that started it was taken up at x - 16,
  // and the visit that decides the next drop comes 15 visits later. One load
  // skips slot 4 half-way between two drops, while flow 0.2 plays with its
  // loop off, and a later one repeats slot FLOWS - 4 right after a deciding
  // visit. The skip brings the next take-up of flow 0 one cycle early, which
  // makes it void at FLOWS = 6, and the repeat makes a void take-up of slot
  // FLOWS - 4 and brings flow 0 one cycle late. The drop must still start at
  // the flow's next visit that is not void, and flow 0.2 must make no
  // correction. A third load voids the visit after step 3 of a drop's
  // crossfade, which must then go on at the next visit.
  task automatic loop_across_jumps();
    localparam int FL_LOOP = 2 * FLOWS;
    localparam int FL_OFF  = 2;
    longint due;
    longint land;
    longint at;
    longint x;
    fset_t  used;
    int     first;
    int     gap;
    watchdog = cyc + 8000;
    boot();
    flow_stats_reset();
    used = per_part(32'h0001_0004);
    streams(0, 16'h0004);
    streams(2, 16'h0001);
    cmd_write(a_flow(0, FL_OFF, R_TARGET_FILL), 12);
    cmd_write(a_flow(2, 0, R_TARGET_FILL), JUMP_FILL);
    cmd_write(a_part(0, R_LOOP), 32'h000);
    cmd_write(a_part(2, R_LOOP), 32'h10F);
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    timed_load(ref_now(due) + TAG_SPAN / 2, 32'h10F, 32'h10F, due);
    land = jump_cyc - due;

    // drops at the rate limit
    probe_on[FL_LOOP] = 1'b1;
    void'(plan_nominal(2, 0, 64'd50_000_000, 16, cyc + 16, 26));
    wait_state(fl_bit(2, 0), FS_LOCKED, 1500, "playing");
    cmd_write(a_flow(2, 0, R_TARGET_FILL), JUMP_TARGET);
    cfg_apply();
    wait_drop(FL_LOOP, x);
    first = probe_cv[FL_LOOP].size();
    wait_drop(FL_LOOP, x);

    // skip slot 4 while flow 0.2 plays
    send_now(data_packet(0, FL_OFF, 64'd30_000_000, 64, fl_seed[FL_OFF], PO_ACCEPT, 0));
    wait_state(fl_bit(0, FL_OFF), FS_LOCKED, 400, "playing");
    wait_drop(FL_LOOP, x);
    due = x + 7 * FLOWS + 4 - land;
    while (due < cyc + 2)
      due += FLOWS;
    if (due > x + 11 * FLOWS + 4 - land)
      fail($sformatf("landing time %0d cycles leaves no room to skip a slot between two drops", land));
    if (tag_lin(due + land) % FLOWS != 4)
      fail($sformatf("the planned load skips slot %0d, not slot 4", tag_lin(due + land) % FLOWS));
    timed_load(load_lin(due + land, 1), 32'h10F, 32'h10F, due);
    if (jump_step != 1)
      fail($sformatf("the REF_TIME load skipped %0d slots, planned 1", jump_step));
    wait_state(fl_bit(0, FL_OFF), FS_SILENT, 600, "drained");

    // repeat slot FLOWS - 4 right after the visit that decides a drop
    wait_drop(FL_LOOP, x);
    due = x + 15 * FLOWS - 3 - land;
    while (due < cyc + 2)
      due += FLOWS * JUMP_EVERY;
    if ((tag_lin(due + land) + FLOWS - 1) % FLOWS != FLOWS - 4)
      fail($sformatf("the planned load repeats slot %0d, not slot %0d", (tag_lin(due + land) + FLOWS - 1) % FLOWS,
                     FLOWS - 4));
    timed_load(load_lin(due + land, -1), 32'h10F, 32'h10F, due);
    if (jump_step != TAG_SPAN - 1)
      fail($sformatf("the REF_TIME load moved the tags by %0d slots, planned a repeat", jump_step + 1));
    wait_drop(FL_LOOP, x);
    wait_drop(FL_LOOP, x);

    // void the visit after step 3 of the next drop's crossfade
    at = x + (JUMP_EVERY + 3) * FLOWS + 5;
    if (tag_lin(at) % FLOWS != 5)
      fail($sformatf("the planned load skips from slot %0d, not slot 5", tag_lin(at) % FLOWS));
    timed_load(load_lin(at, FLOWS - 5), 32'h10F, 32'h10F, at - land);
    if (jump_cyc != at)
      fail($sformatf("the REF_TIME load showed on the pins at cycle %0d, planned %0d", jump_cyc, at));
    wait_drop(FL_LOOP, x);
    wait_drop(FL_LOOP, x);

    if (n_ins[FL_LOOP] != 0 || n_drop[FL_OFF] + n_ins[FL_OFF] != 0)
      fail($sformatf("flow 2.0 made %0d inserts and flow 0.2 %0d corrections, expected none", n_ins[FL_LOOP],
                     n_drop[FL_OFF] + n_ins[FL_OFF]));
    for (int i = first + 1; i < probe_cv[FL_LOOP].size(); i++) begin
      /*verilator unroll_disable*/
      gap = probe_cv[FL_LOOP][i] - probe_cv[FL_LOOP][i - 1];
      if (gap != JUMP_EVERY)
        fail($sformatf("flow 2.0 drops %0d visits apart across the loads, expected %0d", gap, JUMP_EVERY));
    end
    note($sformatf("check loop across a skipped and a repeated slot: %0d drops %0d visits apart, none on flow 0.2",
                   probe_cv[FL_LOOP].size() - first, JUMP_EVERY));

    wait_all_sent();
    wait_state(used, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("jump counters", used);
  endtask

  // Flow 2.0 waits unaligned with KP at 15 and LOOP bit 8 at 0 for more than
  // 32 visits, so that an accumulator that summed at them would now be
  // saturated. One packet then sets bit 8 and loads REF_TIME twice, each
  // time skipping FLOWS - 5 slots where the tags would show slot 5, so that
  // the flow's next take-up follows its last visit by 5 cycles and is void.
  // Ignored commands set the spacing, as commands run one a cycle. The
  // aligning header is timed by the partition's alignment delay so that the
  // alignment lands just before the first void visit, which must leave it to
  // the next visit. The second void visit falls while the flow waits its
  // target, which it must do without a correction.
  localparam int ALIGN_TARGET = 40;
  localparam int ALIGN_FIRST  = 6;

  task automatic align_across_jumps();
    localparam int FL_LOOP = 2 * FLOWS;
    longint due;
    longint land;
    longint at;
    longint lin;
    longint hdr;
    int     seen;
    int     id;
    watchdog = cyc + 4000;
    if (aligns[2] == 0 || align_hi[2] - align_lo[2] > 3)
      fail($sformatf("the alignment delay of partition 2 is known only as %0d to %0d cycles", align_lo[2], align_hi[2]));
    boot();
    flow_stats_reset();
    streams(2, 16'h0001);
    cmd_write(a_flow(2, 0, R_TARGET_FILL), ALIGN_TARGET);
    cmd_write(a_part(2, R_LOOP), 32'h00F);
    routes_own();
    cfg_apply();

    // landing time, and more than 32 unaligned visits
    due = cyc + 16;
    timed_load(ref_now(due) + TAG_SPAN / 2, 32'h00F, 32'h00F, due);
    land = jump_cyc - due;
    wait_cycles(FLOWS * 40);

    // the first load's tag shows where slot 5 would have
    due = cyc + 16;
    at = due + land + ALIGN_FIRST;
    while (tag_lin(at) % FLOWS != 5) begin
      due++;
      at++;
    end
    lin = load_lin(at, FLOWS - 5);
    cmd_write(a_part(2, R_LOOP), 32'h10F);
    for (int i = 1; i <= ALIGN_FIRST + FLOWS + 5; i++) begin
      /*verilator unroll_disable*/
      if (i == ALIGN_FIRST) begin
        cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
      end else if (i == ALIGN_FIRST + FLOWS + 5) begin
        lin = (lin + 2 * FLOWS) % ((longint'(1) << TIME_BITS) * FLOWS);
        cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
      end else begin
        cmd_buf.push_back({2'b00, 30'(rnd())});
        cmd_buf.push_back(rnd());
      end
    end
    seen = jumps.size();
    void'(cfg_flush(1'b0, due));

    // alignment 2 cycles into the 5 between the flow's last visit and the void one
    hdr = take_up(at - 5) + 2 - (align_lo[2] + align_hi[2]) / 2;
    id = data_packet(2, 0, 64'd20_000_000, 16, fl_seed[FL_LOOP], PO_ACCEPT, hdr - (ALIGN_BEAT + 1));
    send_at(id);
    cfg_wait();
    cmd_write(a_part(2, R_LOOP), 32'h008);
    cfg_apply();
    wait_cycles(16);
    anchor(1'b0);
    if (jumps.size() != seen + 2 || jumps[seen] != at || jumps[seen + 1] != at + FLOWS + 5)
      fail($sformatf("the two REF_TIME loads showed on the pins at cycles %0d and %0d, planned %0d and %0d",
                     (jumps.size() > seen) ? jumps[seen] : -1, (jumps.size() > seen + 1) ? jumps[seen + 1] : -1, at,
                     at + FLOWS + 5));
    if (align_hdr[FL_LOOP] != hdr)
      fail($sformatf("the aligning header's last beat was taken at cycle %0d, planned %0d", align_hdr[FL_LOOP], hdr));
    note($sformatf("check alignment across two loads: last header beat %0d cycles before the void visit's take-up",
                   take_up(at) - hdr));

    wait_all_sent();
    wait_state(fl_bit(2, 0), FS_LOCKED, 600, "playing");
    if (align_app[FL_LOOP] != at + FLOWS)
      fail($sformatf("flow 2.0 was aligned by its visit on the pins at cycle %0d, planned %0d", align_app[FL_LOOP],
                     at + FLOWS));
    wait_state(fl_bit(2, 0), FS_SILENT, 600, "drained");
    wait_cycles(16);
    check_counters("alignment counters", fl_bit(2, 0));
  endtask

  // ==========================================================================
  // Crossfades across void visits
  // ==========================================================================

  // Every flow of partition FADE_PART plays about 30 samples above a loop
  // target of LOAD_TARGET with LOOP bit 8 at 0, so that its accumulator
  // saturates, and KP then drops to 0. One packet sets bit 8, so that each
  // flow drops twice, 8 visits apart, and its crossfades run for 16 visits.
  // The same packet loads REF_TIME twice in that span, each load skipping
  // FLOWS - 5 slots, the first where the tags would show slot 5 and the
  // second where they would show slot 0. Each load makes the next take-ups
  // of five flows void, and the two sets cover every flow, so that every
  // flow meets a void visit inside a crossfade. The crossfade must go on at
  // the flow's next visit that is not void.
  localparam int FADE_PART  = 2;
  localparam int FADE_FIRST = 3 * FLOWS;
  localparam int FADE_GAP   = 3 * FLOWS;

  task automatic fade_across_loads();
    longint c0;
    longint due;
    longint land;
    longint at;
    longint lin;
    int     seen;
    int     fl;
    fset_t  used;
    watchdog = cyc + 6000;
    boot();
    flow_stats_reset();
    used = '0;
    streams(FADE_PART, EVERY);
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      used[FADE_PART * FLOWS + f] = 1'b1;
      cmd_write(a_flow(FADE_PART, f, R_TARGET_FILL), LOAD_START);
    end
    cmd_write(a_part(FADE_PART, R_LOOP), 32'h00F);
    corr_gap[FADE_PART] = 8;
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    // saturation, then KP 0
    c0 = cyc + 16;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(FADE_PART, f, 64'd85_000_000 + longint'(f) * 999_331, 16, c0 + 32 * f, 22));
    end
    wait_state(used, FS_LOCKED, 1500, "playing");
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(FADE_PART, f, R_TARGET_FILL), LOAD_TARGET);
    end
    cfg_apply();
    wait_cycles(FLOWS * 96);
    cmd_write(a_part(FADE_PART, R_LOOP), 32'h000);
    cfg_apply();
    wait_cycles(FLOWS * 4);

    // bit 8, then the two loads
    due = cyc + 16;
    at  = due + land + FADE_FIRST;
    while (tag_lin(at) % FLOWS != 5) begin
      due++;
      at++;
    end
    lin = load_lin(at, FLOWS - 5);
    cmd_write(a_part(FADE_PART, R_LOOP), 32'h100);
    for (int i = 1; i <= FADE_FIRST + FADE_GAP; i++) begin
      /*verilator unroll_disable*/
      if (i == FADE_FIRST) begin
        cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
      end else if (i == FADE_FIRST + FADE_GAP) begin
        lin = (lin + FADE_GAP + FLOWS - 5) % ((longint'(1) << TIME_BITS) * FLOWS);
        cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
      end else begin
        cmd_buf.push_back({2'b00, 30'(rnd())});
        cmd_buf.push_back(rnd());
      end
    end
    seen = jumps.size();
    void'(cfg_flush(1'b0, due));
    cfg_wait();
    wait_cycles(16);
    anchor(1'b0);
    if (jumps.size() != seen + 2 || jumps[seen] != at || jumps[seen + 1] != at + FADE_GAP)
      fail($sformatf("the two REF_TIME loads showed on the pins at cycles %0d and %0d, planned %0d and %0d",
                     (jumps.size() > seen) ? jumps[seen] : -1, (jumps.size() > seen + 1) ? jumps[seen + 1] : -1, at,
                     at + FADE_GAP));

    wait_all_sent();
    wait_state(used, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      fl = FADE_PART * FLOWS + f;
      if (n_drop[fl] != 2 || n_ins[fl] != 0)
        fail($sformatf("flow %0d.%0d made %0d drops and %0d inserts after bit 8 was set, expected 2 drops",
                       FADE_PART, f, n_drop[fl], n_ins[fl]));
      if (void_fade[fl] == 0)
        fail($sformatf("no void visit of flow %0d.%0d fell inside its crossfades", FADE_PART, f));
    end
    note($sformatf("check crossfades across loads: every flow of partition %0d met a void visit inside a crossfade and went on",
                   FADE_PART));
    check_counters("crossfade counters", used);
  endtask

  // ==========================================================================
  // Test: slot skipped while flows play
  // ==========================================================================

  localparam int SKIP_SLOT = 3;

  // one REF_TIME write in a packet that leaves at cycle due
  task automatic ref_jump(input longint lin, input longint due);
    longint t0;
    cmd_write(A_REF_TIME, {28'(lin / FLOWS), 4'(lin % FLOWS)});
    void'(cfg_flush(1'b0, due));
    t0 = cyc;
    while (jump_pend) begin
      @(posedge clk);
      if (cyc - t0 > 100)
        fail($sformatf("no tag jump to %0d after the timed REF_TIME write", jump_to));
    end
    cfg_wait();
    anchor(1'b0);
  endtask

  // Every flow plays with its loop off, and one load skips slot SKIP_SLOT
  // in the middle of the streams. At FLOWS = 6 the next take-up of every
  // other flow is then void, at 8 and 10 only flow SKIP_SLOT loses its
  // visit, and every sample is compared with the visit model. The load
  // waits for a gap on port 0, as a data packet there would hold it back
  // and move it off its slot. Two more phases sum partitions across loads
  // and align flows around one.
  task automatic t_refload_skip();
    longint c0;
    longint due;
    longint land;
    watchdog = cyc + 12000;
    boot();
    flow_stats_reset();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      cmd_write(a_part(p, R_LOOP), 32'h000);
    end
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    c0 = cyc + 16;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < FLOWS; f++)
        void'(plan_nominal(p, f, 64'd40_000_000 + longint'(p * FLOWS + f) * 999_331, 32, c0 + 32 * f + 8 * p, 10));
    wait_state('1, FS_LOCKED, 1500, "playing");
    wait_cycles(FLOWS * 24);

    // skip one slot
    load_shift(land, SKIP_SLOT, 1, $sformatf("skips slot %0d", SKIP_SLOT));

    wait_all_sent();
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (locks[fl] != 1)
        fail($sformatf("flow %0d.%0d started %0d times, expected once", fl / FLOWS, fl % FLOWS, locks[fl]));
    end
    check_counters("skip counters", '1);
    check_loads(2);
    check_samples(5000);
    sums_across_loads();
    align_around_load();
    check_samples(12000);
  endtask

  // ==========================================================================
  // Sums of partitions across loads
  // ==========================================================================

  localparam int SUM_PACKETS = 14;

  // slot masks of several partitions, different in every pair of neighbouring slots
  function automatic logic [3:0] sum_mask(input int k, input int s);
    return 4'((k + 3 * s) % 15 + 1);
  endfunction

  // Every flow plays with its loop off, and each output sums the partitions
  // that its slot's mask names. One load skips FLOWS - 5 slots, which makes
  // five void visits in every partition, and one repeats a slot. The sums
  // of the run-on cycles, of the void visits and of every later visit must
  // follow the visits' own slots and tags.
  task automatic sums_across_loads();
    longint c0;
    longint due;
    longint land;
    watchdog = cyc + 8000 + FLOWS * 32 * SUM_PACKETS;
    boot();
    flow_stats_reset();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      cmd_write(a_part(p, R_LOOP), 32'h000);
    end
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    c0 = cyc + 16;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < FLOWS; f++)
        void'(plan_nominal(p, f, 64'd45_000_000 + longint'(p * FLOWS + f) * 999_331, 32, c0 + 32 * f + 8 * p,
                           SUM_PACKETS));
    wait_state('1, FS_LOCKED, 1500, "playing");

    // sums by slot
    for (int k = 0; k < 4; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < FLOWS; s++)
        cmd_write(a_route(k, s), 32'(sum_mask(k, s)));
    end
    cfg_apply();
    wait_cycles(FLOWS * 8);

    load_shift(land, 1, FLOWS - 5, $sformatf("skips %0d slots while the outputs sum partitions", FLOWS - 5));
    wait_cycles(FLOWS * 12);
    load_shift(land, 4, -1, "repeats slot 3 while the outputs sum partitions");

    wait_all_sent();
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("sum counters", '1);
    check_loads(3);
  endtask

  // ==========================================================================
  // Alignment around a load
  // ==========================================================================

  localparam int AROUND_TARGET  = 16;
  localparam int AROUND_PACKETS = 8;

  // Partition 0 plays every flow, and flows FLOWS - 3 to FLOWS - 1 of
  // partitions 1 to 3 are aligned by their first packets around one load
  // that skips FLOWS - 5 slots from slot 0. The next take-ups of those three
  // flows then follow their last ones by 5 cycles and are void. The packets
  // are timed by each partition's alignment delay, so that the alignments
  // fall at 9 points from AROUND_EARLY cycles before a flow's void take-up
  // to AROUND_EARLY cycles after it, the ports a cycle apart and the flows
  // of a port 13 cycles apart. Each must be applied by the flow's first
  // visit that is not void, at the delay of every other alignment of its
  // partition.
  localparam int AROUND_EARLY = 13;

  task automatic align_around_load();
    longint c0;
    longint due;
    longint land;
    longint at;
    longint hdr[4][3];
    int     fl;
    fset_t  early;
    fset_t  late;
    watchdog = cyc + 8000 + FLOWS * 16 * AROUND_PACKETS;
    for (int p = 1; p < 4; p++)
      if (aligns[p] == 0 || align_hi[p] - align_lo[p] > 3)
        fail($sformatf("the alignment delay of partition %0d is known only as %0d to %0d cycles", p, align_lo[p],
                       align_hi[p]));
    boot();
    flow_stats_reset();
    early = '0;
    late  = '0;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      cmd_write(a_part(p, R_LOOP), 32'h000);
      for (int j = 0; j < 3; j++) begin
        /*verilator unroll_disable*/
        if (p > 0) begin
          cmd_write(a_flow(p, FLOWS - 3 + j, R_TARGET_FILL), AROUND_TARGET);
          late[p * FLOWS + FLOWS - 3 + j] = 1'b1;
        end
      end
    end
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    // partition 0 plays
    c0 = cyc + 16;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      early[f] = 1'b1;
      void'(plan_nominal(0, f, 64'd55_000_000 + longint'(f) * 999_331, 32, c0 + 32 * f, 12));
    end
    wait_state(early, FS_LOCKED, 1500, "playing");

    // the load, and the first packets of the late flows around it
    at = load_point(cyc + 160 + land, land, 0);
    if (at < 0)
      fail("no gap on port 0 for the REF_TIME load between the alignments");
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        /*verilator unroll_disable*/
        fl = p * FLOWS + FLOWS - 3 + j;
        hdr[p][j] = take_up(at + 2 + j) - AROUND_EARLY + (p - 1) + 12 * j - (align_lo[p] + align_hi[p]) / 2;
        void'(plan_nominal(p, FLOWS - 3 + j, 64'd65_000_000 + longint'(fl) * 999_331, 16,
                           hdr[p][j] - (ALIGN_BEAT + 1), AROUND_PACKETS));
      end
    end
    shift_tags(land, at, FLOWS - 5);
    wait_state(late, FS_LOCKED, FLOWS * (AROUND_TARGET + 40), "playing after the alignments around the load");
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        /*verilator unroll_disable*/
        fl = p * FLOWS + FLOWS - 3 + j;
        if (align_hdr[fl] != hdr[p][j])
          fail($sformatf("flow %0d.%0d's aligning header was taken at cycle %0d, planned %0d", p, FLOWS - 3 + j,
                         align_hdr[fl], hdr[p][j]));
      end
    end
    note($sformatf("check alignments around a load: 9 flows aligned from %0d cycles before their void take-up to %0d after",
                   AROUND_EARLY, AROUND_EARLY));

    wait_all_sent();
    wait_state(early | late, FS_SILENT, 2500, "drained");
    wait_cycles(16);
    check_counters("alignment counters", early | late);
    check_loads(2);
  endtask

  // ==========================================================================
  // Test: correction across a shortened visit interval
  // ==========================================================================

  // Flow 2.0 drops every JUMP_EVERY visits at the rate limit, as in the
  // phase with a skipped and a repeated slot. Packets of MIN_SAMPLES keep
  // its fill close to the top of even a 64-sample ring, as the rate stays at
  // its limit only while the fill is 32 or more above the target.
  localparam int LIMIT_FILL    = RING - 6;
  localparam int LIMIT_PACKETS = (RING + 264) / MIN_SAMPLES;
  localparam int LIMIT_LEAST   = JUMP_TARGET + 35 + MIN_SAMPLES;

  // Two loads then skip FLOWS - 5 slots from slot 4 on, next to a visit
  // that decides a drop, so that the flow's next take-up follows its last
  // visit by 5 cycles and is void. The first load voids the take-up after
  // the deciding visit, the second the take-up that the deciding visit
  // would have been. Either way the drop must start at the flow's visit
  // after the deciding one, not counting the void one, and the model starts
  // it there. The deciding visit shows on the pins 15 rotations after a
  // drop. Any first skipped slot from 1 to 5 meets the same case, which
  // leaves load_shift room to move the load.
  localparam int LOST_SKIP    = FLOWS - 5;
  localparam int LOST_BASE[2] = '{(JUMP_EVERY - 1) * FLOWS, (JUMP_EVERY - 2) * FLOWS};

  // Slot of the first cycle at least load_delay cycles after slot first
  // that lies in the range lo to hi of a drop period, and the number of
  // drop periods passed on the way.
  function automatic int case_slot(input int first, input int lo, input int hi, output int periods);
    int slot;
    slot = first + load_delay;
    periods = 0;
    while (slot > hi) begin
      slot -= FLOWS * JUMP_EVERY;
      periods++;
    end
    return (slot < lo) ? lo : slot;
  endfunction

  task automatic t_refload_lost();
    localparam int FL_LOOP = 2 * FLOWS;
    longint due;
    longint land;
    longint lin;
    longint x;
    longint planned;
    int     first;
    int     gap;
    int     slot;
    int     periods;
    string  side;
    watchdog = cyc + 6000 + FLOWS * (2 * RING + 240 + 4 * JUMP_EVERY);
    boot();
    flow_stats_reset();
    streams(2, 16'h0001);
    cmd_write(a_flow(2, 0, R_TARGET_FILL), LIMIT_FILL);
    cmd_write(a_part(2, R_LOOP), 32'h10F);
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    timed_load(ref_now(due) + TAG_SPAN / 2, 32'h10F, 32'h10F, due);
    land = jump_cyc - due;

    // drops at the rate limit
    probe_on[FL_LOOP] = 1'b1;
    void'(plan_nominal(2, 0, 64'd50_000_000, MIN_SAMPLES, cyc + 16, LIMIT_PACKETS));
    wait_state(fl_bit(2, 0), FS_LOCKED, FLOWS * (RING + 40), "playing");
    cmd_write(a_flow(2, 0, R_TARGET_FILL), JUMP_TARGET);
    cfg_apply();
    wait_drop(FL_LOOP, x);
    first = probe_cv[FL_LOOP].size();

    // skip slots after and before the deciding visit
    for (int n = 0; n < 2; n++) begin
      /*verilator unroll_disable*/
      wait_drop(FL_LOOP, x);
      slot = case_slot(4, 1, 5, periods);
      repeat (periods)
        wait_drop(FL_LOOP, x);
      if (tdiff(head[FL_LOOP], rp[FL_LOOP]) < LIMIT_LEAST)
        fail($sformatf("flow 2.0 fill %0d is below %0d, so its rate may leave the limit and the bench cannot plan its drop",
                       tdiff(head[FL_LOOP], rp[FL_LOOP]), LIMIT_LEAST));
      planned = last_corr[FL_LOOP] + JUMP_EVERY;
      due = x + LOST_BASE[n] + slot - land;
      if (tag_lin(due + land) % FLOWS != slot)
        fail($sformatf("the planned load skips from slot %0d, not slot %0d", tag_lin(due + land) % FLOWS, slot));
      lin = load_lin(due + land, LOST_SKIP);
      drop_due[FL_LOOP] = planned;
      side = (n == 0) ? "after" : "before";
      note($sformatf("REF_TIME load due at cycle %0d skips %0d slots from slot %0d %s the deciding visit, drop of flow 2.0 planned at its visit %0d",
                     due, LOST_SKIP, slot, side, planned));
      timed_load(lin, 32'h10F, 32'h10F, due);
      if (jump_step != LOST_SKIP)
        fail($sformatf("the REF_TIME load skipped %0d slots, planned %0d", jump_step, LOST_SKIP));
      wait_drop(FL_LOOP, x);
    end
    wait_drop(FL_LOOP, x);

    if (n_ins[FL_LOOP] != 0)
      fail($sformatf("flow 2.0 made %0d inserts, expected none", n_ins[FL_LOOP]));
    for (int i = first + 1; i < probe_cv[FL_LOOP].size(); i++) begin
      /*verilator unroll_disable*/
      gap = probe_cv[FL_LOOP][i] - probe_cv[FL_LOOP][i - 1];
      if (gap != JUMP_EVERY)
        fail($sformatf("flow 2.0 drops %0d visits apart across the loads, expected %0d", gap, JUMP_EVERY));
    end
    note($sformatf("check corrections across shortened visit intervals: %0d drops %0d visits apart",
                   probe_cv[FL_LOOP].size() - first, JUMP_EVERY));

    wait_all_sent();
    wait_state(fl_bit(2, 0), FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("lost counters", fl_bit(2, 0));
    check_loads(3);
  endtask

  // ==========================================================================
  // Tests: slots repeated or skipped in numbers while flows play
  // ==========================================================================

  localparam int SHIFT_PACKETS = 16;

  // A data packet on port 0 would hold back the configuration packet of a
  // timed load, so the load leaves only where no data packet is due in the
  // 22 cycles before it.
  function automatic bit port0_free(input longint due);
    if (cur[0] >= 0 && due < cyc + 22)
      return 1'b0;
    for (int i = 0; i < sched_q[0].size(); i++) begin
      /*verilator unroll_disable*/
      if (pk_due[sched_q[0][i]] <= due && pk_due[sched_q[0][i]] > due - 22)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // one load whose first tag reaches the pins in cycle at, delta slots away
  // from the tag that the counter would have shown there
  task automatic shift_tags(input longint land, input longint at, input int delta);
    longint lin;
    int     step;
    int     seen;
    lin  = load_lin(at, delta);
    step = (delta % TAG_SPAN + TAG_SPAN) % TAG_SPAN;
    if (at - land < cyc + 2)
      fail($sformatf("REF_TIME load for cycle %0d planned too late", at));
    while (cyc < at - land - 20)
      @(posedge clk);
    ref_jump(lin, at - land);
    seen = (jump_step > TAG_SPAN / 2) ? jump_step - TAG_SPAN : jump_step;
    if (jump_cyc != at || jump_step != step)
      fail($sformatf("the REF_TIME load moved the tags by %0d slots at cycle %0d, planned %0d slots at cycle %0d",
                     seen, jump_cyc, (step > TAG_SPAN / 2) ? step - TAG_SPAN : step, at));
  endtask

  // first pin cycle from cycle from on whose tag would show slot slot_at,
  // with port 0 free for the load
  function automatic longint load_point(input longint from, input longint land, input int slot_at);
    longint at;
    at = from;
    while (tag_lin(at) % FLOWS != slot_at || !port0_free(at - land)) begin
      at++;
      if (at > from + 64 * FLOWS)
        return -1;
    end
    return at;
  endfunction

  // One load at the next cycle whose tag would show slot slot_at. With
  // load_shift the load moves that many cycles on, and then to the next
  // cycle that shows the same slot with port 0 free.
  task automatic load_shift(input longint land, input int slot_at, input int delta, input string what);
    longint at;
    at = load_point(cyc + 24 + land, land, slot_at);
    if (at >= 0 && load_delay > 0)
      at = load_point(at + load_delay, land, slot_at);
    if (at < 0)
      fail($sformatf("no gap on port 0 for a REF_TIME load that %s", what));
    shift_tags(land, at, delta);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (st[fl] != FS_LOCKED)
        fail($sformatf("flow %0d.%0d no longer plays after the REF_TIME load that %s", fl / FLOWS, fl % FLOWS, what));
    end
    note($sformatf("REF_TIME load %s at cycle %0d while every flow plays", what, jump_cyc));
  endtask

  // every flow plays with its loop off, and the landing time of a load
  task automatic shift_start(output longint land);
    longint c0;
    longint due;
    watchdog = cyc + 6000 + FLOWS * 32 * SHIFT_PACKETS;
    boot();
    flow_stats_reset();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      cmd_write(a_part(p, R_LOOP), 32'h000);
    end
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    c0 = cyc + 16;
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < FLOWS; f++)
        void'(plan_nominal(p, f, 64'd60_000_000 + longint'(p * FLOWS + f) * 999_331, 32, c0 + 32 * f + 8 * p,
                           SHIFT_PACKETS));
    wait_state('1, FS_LOCKED, 1500, "playing");
    wait_cycles(FLOWS * 16);
  endtask

  task automatic shift_end(input string label, input int loads);
    wait_all_sent();
    wait_state('1, FS_SILENT, 2000, "drained");
    wait_cycles(16);
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (locks[fl] != 1)
        fail($sformatf("flow %0d.%0d started %0d times, expected once", fl / FLOWS, fl % FLOWS, locks[fl]));
    end
    check_counters(label, '1);
    check_loads(loads);
    check_samples(8000);
  endtask

  // Three loads move the reference back while every flow plays: by one slot
  // in the middle of a rotation, by three slots across a rotation boundary,
  // and by one slot across a boundary. The repeated take-ups follow their
  // flows' last visits by less than 6 cycles, so they are void and play
  // silence under their tags, and every sample is compared with the model.
  task automatic t_refload_repeat();
    longint land;
    shift_start(land);
    load_shift(land, 3, -1, "repeats slot 2");
    wait_cycles(FLOWS * 24);
    load_shift(land, 1, -3, $sformatf("repeats slots %0d, %0d and 0 across a rotation boundary", FLOWS - 2, LAST));
    wait_cycles(FLOWS * 24);
    load_shift(land, 0, -1, $sformatf("repeats slot %0d across a rotation boundary", LAST));
    shift_end("repeat counters", 4);
  endtask

  // Four loads move the reference forward or by whole rotations: two slots
  // skipped, FLOWS - 1 slots skipped (which repeats the last slot with the
  // rotation one ahead), three rotations ahead with the slot sequence whole,
  // and two rotations and two slots back. Where FLOWS less the slots skipped
  // is below 6 the take-ups that follow are void. The load that keeps the
  // slot sequence moves only the tags' rotation.
  task automatic t_refload_multi();
    longint land;
    shift_start(land);
    load_shift(land, 3, 2, "skips slots 3 and 4");
    wait_cycles(FLOWS * 24);
    load_shift(land, 0, LAST, $sformatf("skips %0d slots, so slot %0d comes again in the next rotation", LAST, LAST));
    wait_cycles(FLOWS * 24);
    load_shift(land, 4, 3 * FLOWS, "moves three rotations ahead and keeps the slot sequence");
    wait_cycles(FLOWS * 24);
    load_shift(land, 2, -2 * FLOWS - 2, "moves two rotations back and repeats slots 0 and 1");
    shift_end("multi counters", 4);
  endtask

  // ==========================================================================
  // Test: correction across a repeated slot
  // ==========================================================================

  // Flow 2.0 drops every JUMP_EVERY visits at the rate limit, as in
  // refload_lost. Three loads then repeat one slot, each in the drop period
  // after a drop at pin cycle x, in which the deciding visit shows at
  // x + 15 * FLOWS. The first repeats slot FLOWS / 2 before it, so that the
  // visit interval that ends at the deciding visit is FLOWS + 1 cycles. The
  // second repeats slot 0 at the visit before it, so that the deciding visit
  // follows one cycle later, and the third repeats slot 0 at the deciding
  // visit, so that the drop is due one cycle after it. The repeated take-ups
  // are void, so every drop must start JUMP_EVERY visits after the last one,
  // void visits not counted, and the model starts each planned drop there.
  // The first load meets its case from slot 2 to slot FLOWS - 1 of the tags,
  // and the other two only at slot 1, so load_shift moves those to a later
  // drop period.
  localparam int HELD_BASE[3]  = '{(JUMP_EVERY - 2) * FLOWS, (JUMP_EVERY - 2) * FLOWS, (JUMP_EVERY - 1) * FLOWS};
  localparam int HELD_FIRST[3] = '{FLOWS / 2 + 1, 1, 1};
  localparam int HELD_LO[3]    = '{2, 1, 1};
  localparam int HELD_HI[3]    = '{FLOWS - 1, 1, 1};

  task automatic t_refload_held();
    localparam int FL_LOOP = 2 * FLOWS;
    longint due;
    longint land;
    longint x;
    longint t0;
    longint planned;
    int     first;
    int     gap;
    int     n0;
    int     slot;
    int     periods;
    string  what;
    watchdog = cyc + 6000 + FLOWS * (2 * RING + 240 + 4 * JUMP_EVERY);
    boot();
    flow_stats_reset();
    streams(2, 16'h0001);
    cmd_write(a_flow(2, 0, R_TARGET_FILL), LIMIT_FILL);
    cmd_write(a_part(2, R_LOOP), 32'h10F);
    routes_own();
    cfg_apply();

    // landing time
    due = cyc + 16;
    ref_jump(ref_now(due) + TAG_SPAN / 2, due);
    land = jump_cyc - due;

    // drops at the rate limit
    probe_on[FL_LOOP] = 1'b1;
    void'(plan_nominal(2, 0, 64'd50_000_000, MIN_SAMPLES, cyc + 16, LIMIT_PACKETS));
    wait_state(fl_bit(2, 0), FS_LOCKED, FLOWS * (RING + 40), "playing");
    cmd_write(a_flow(2, 0, R_TARGET_FILL), JUMP_TARGET);
    cfg_apply();
    wait_drop(FL_LOOP, x);
    first = probe_cv[FL_LOOP].size();

    // repeat a slot before, at the visit before, and at the deciding visit
    for (int n = 0; n < 3; n++) begin
      /*verilator unroll_disable*/
      slot = case_slot(HELD_FIRST[n], HELD_LO[n], HELD_HI[n], periods);
      repeat (periods)
        wait_drop(FL_LOOP, x);
      if (tdiff(head[FL_LOOP], rp[FL_LOOP]) < LIMIT_LEAST)
        fail($sformatf("flow 2.0 fill %0d is below %0d, so its rate may leave the limit and the bench cannot plan its drop",
                       tdiff(head[FL_LOOP], rp[FL_LOOP]), LIMIT_LEAST));
      planned = last_corr[FL_LOOP] + JUMP_EVERY;
      drop_due[FL_LOOP] = planned;
      what = (n == 0) ? $sformatf("repeats slot %0d before the deciding visit", slot - 1) :
             (n == 1) ? "repeats slot 0 at the visit before the deciding one" : "repeats slot 0 at the deciding visit";
      note($sformatf("REF_TIME load %0d cycles after a drop %s, drop of flow 2.0 planned at its visit %0d",
                     HELD_BASE[n] + slot, what, planned));
      if (tag_lin(x + HELD_BASE[n] + slot) % FLOWS != slot)
        fail($sformatf("the planned load falls at slot %0d, not slot %0d", tag_lin(x + HELD_BASE[n] + slot) % FLOWS,
                       slot));
      n0 = n_drop[FL_LOOP];
      shift_tags(land, x + HELD_BASE[n] + slot, -1);
      t0 = cyc;
      while (n_drop[FL_LOOP] == n0) begin
        @(posedge clk);
        if (cyc - t0 > 4 * FLOWS * JUMP_EVERY)
          fail($sformatf("flow 2.0 made no drop in %0d cycles after the load", cyc - t0));
      end
      if (n_drop[FL_LOOP] != n0 + 1)
        fail("flow 2.0 made two drops before the bench could plan the next load");
      x = corr_cyc[FL_LOOP];
      if (last_corr[FL_LOOP] != planned)
        fail($sformatf("flow 2.0 dropped at its visit %0d, planned %0d", last_corr[FL_LOOP], planned));
    end
    wait_drop(FL_LOOP, x);

    if (n_ins[FL_LOOP] != 0)
      fail($sformatf("flow 2.0 made %0d inserts, expected none", n_ins[FL_LOOP]));
    for (int i = first; i < probe_cv[FL_LOOP].size(); i++) begin
      /*verilator unroll_disable*/
      gap = probe_cv[FL_LOOP][i] - probe_cv[FL_LOOP][i - 1];
      if (gap != JUMP_EVERY)
        fail($sformatf("flow 2.0 drops %0d visits apart across the loads, expected %0d", gap, JUMP_EVERY));
    end
    note($sformatf("check corrections across repeated slots: %0d drops %0d visits apart",
                   probe_cv[FL_LOOP].size() - first + 1, JUMP_EVERY));

    wait_all_sent();
    wait_state(fl_bit(2, 0), FS_SILENT, 2000, "drained");
    wait_cycles(16);
    check_counters("held counters", fl_bit(2, 0));
    check_loads(4);
  endtask

  // ==========================================================================
  // Long streams of minimum packets
  // ==========================================================================

  // Flows 0 and 1 of each partition, fresh, take LONG_PACKETS packets of
  // MIN_SAMPLES back to back, and each correction that their loop makes is
  // held against the model. They arrive 1/128 faster than playout, so the
  // loop drops about every 128 visits. In partition 0 they start 36 samples
  // ahead of a target of 8, arrive 1/512 faster and meet a KP of 10, so that
  // the loop there runs on a large error with a small gain. Meanwhile the other
  // flows take turns, two at a time, at two laps of the ring and a little
  // more. Gaps in the beats move packet ends against the visits, so that
  // flag sets meet clears of the same flow.
  localparam int LEAD = 9;

  function automatic longint min_due(input longint c0, input int fl, input int q);
    longint period;
    period = longint'(FLOWS * MIN_SAMPLES);
    if (fl < 2)
      return c0 + period * 511 * ((q > LEAD) ? q - LEAD : 0) / 512;
    if (fl % FLOWS < 2)
      return c0 + period * 127 * q / 128;
    return c0 + period * 127 * (q + ((fl % FLOWS - 2) / 2) * SHORT_SPAN) / 128;
  endfunction

  task automatic min_streams();
    longint c0;
    longint base;
    int     id;
    int     f;
    int     total;
    int     sent[NFL];
    bit     busy;
    fset_t  used;
    used = '0;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), (p == 0) ? 32'h10A : (p % 2 == 0) ? 32'h10F : 32'h13F);
      streams(p, EVERY);
    end
    cmd_write(a_flow(0, 0, R_TARGET_FILL), 8);
    cmd_write(a_flow(0, 1, R_TARGET_FILL), 8);
    cfg_apply();
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      used[fl] = 1'b1;
      sent[fl] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = 10;
    end

    c0   = cyc + 16;
    busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int fl = 0; fl < NFL; fl++) begin
        /*verilator unroll_disable*/
        f     = fl % FLOWS;
        total = (f < 2) ? LONG_PACKETS : SHORT_PACKETS;
        base  = (f < 2) ? 64'd130_000_000 + longint'(fl) * 1_000_001 : 64'd140_000_000 + longint'(fl) * 100_003;
        while (sent[fl] < total && min_due(c0, fl, sent[fl]) <= cyc + 64) begin
          id = data_packet(fl / FLOWS, f, base + MIN_SAMPLES * sent[fl], MIN_SAMPLES, fl_seed[fl], PO_ACCEPT,
                           min_due(c0, fl, sent[fl]));
          send_at(id);
          if (f < 2 && sent[fl] == 0) begin
            probe_on[fl] = 1'b1;
            pr_fl.push_back(fl);
            pr_T.push_back(tfill_m[fl]);
            pr_kp.push_back(int'(loop_m[fl / FLOWS][3:0]));
            pr_ki.push_back(int'(loop_m[fl / FLOWS][7:4]));
            pr_id.push_back(id);
            pr_on.push_back(-1);
          end
          sent[fl]++;
        end
        if (sent[fl] < total)
          busy = 1'b1;
      end
      if (busy)
        wait_cycles(8);
    end
    wait_all_sent();
    wait_state(used, FS_SILENT, 3000, "drained");
    wait_cycles(16);
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = 0;
    end
    check_probes();
    note($sformatf("check minimum packets: flows 0 and 1 of each partition took %0d each, the others %0d",
                   LONG_PACKETS, SHORT_PACKETS));
    check_counters("minimum packet counters", used);
  endtask

  // ==========================================================================
  // Test: second boundary
  // ==========================================================================

  task automatic t_second();
    longint c0;
    longint base[5];
    int     pf[5];
    int     len[5];
    watchdog = 16000 + LONG_PACKETS * FLOWS * MIN_SAMPLES;
    boot();
    pf[0] = 0 * FLOWS + 2;     base[0] = 64'd5 * SPS - 100;                      len[0] = 32;
    pf[1] = 1 * FLOWS + 2;     base[1] = 64'd1000 * SPS - 37;                    len[1] = 29;
    pf[2] = 2 * FLOWS + 2;     base[2] = 64'd3 * (64'd1 << TIME_BITS) - 70;      len[2] = 32;
    pf[3] = 3 * FLOWS + LAST;  base[3] = 64'd77 * SPS - 64;                      len[3] = 32;
    pf[4] = 0 * FLOWS + 5;     base[4] = 64'hFFFF_FF00 * SPS + SPS - 50;         len[4] = 27;
    streams(0, 8'b0010_0100);
    streams(1, 8'b0000_0100);
    streams(2, 8'b0000_0100);
    streams(3, 16'((1 << LAST) | (1 << SPARE)));
    routes_own();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), 32'h148);
    end
    cfg_apply();
    c0 = cyc + 16;

    // A packet of RING samples leaves no room behind the rp that it would
    // set, so it overflows. The largest packet that aligns at the default
    // target then plays.
    send_at(data_packet(3, SPARE, 64'd90_000_000, RING, fl_seed[3 * FLOWS + SPARE], PO_OVER, c0 + 300));
    send_at(data_packet(3, SPARE, 64'd90_001_000, RING / 2 - 1, fl_seed[3 * FLOWS + SPARE], PO_ACCEPT, c0 + 500));
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      fl_kind[pf[i]] = (i % 2 == 0) ? SK_TRI : SK_HASH;
      void'(plan_nominal(pf[i] / FLOWS, pf[i] % FLOWS, base[i], len[i], c0 + 40 * i, 11));
    end
    wait_all_sent();
    wait_state(per_part(32'h0004_0424) | fl_bit(3, SPARE) | fl_bit(3, LAST), FS_SILENT, 2500, "drained");
    wait_cycles(16);
    if (locks[3 * FLOWS + SPARE] != 1 || x_acc[3 * FLOWS + SPARE] != 1 || x_over[3 * FLOWS + SPARE] != 1)
      fail($sformatf("the largest packet that aligns did not play alone (%0d starts, %0d accepted, %0d overflows)",
                     locks[3 * FLOWS + SPARE], x_acc[3 * FLOWS + SPARE], x_over[3 * FLOWS + SPARE]));
    for (int i = 0; i < 5; i++) begin
      /*verilator unroll_disable*/
      if (locks[pf[i]] != 1 || x_acc[pf[i]] != 11)
        fail($sformatf("flow %0d.%0d started %0d times", pf[i] / FLOWS, pf[i] % FLOWS, locks[pf[i]]));
    end
    note("check second boundaries: five streams across W2 steps and the 28-bit wrap play without a gap");
    check_counters("second counters", per_part(32'h0004_0424) | fl_bit(3, SPARE) | fl_bit(3, LAST));
    check_samples(8000);
    min_streams();
    check_samples(150000);
  endtask

  // ==========================================================================
  // Test: configuration followed at once by data
  // ==========================================================================

  task automatic t_cfgnext();
    int     id;
    int     cfg;
    longint c0;
    watchdog = 12000;
    boot();
    routes_own();
    cfg_apply();
    sid_m[0 * FLOWS + 2] = 32'h0C0F_0002;
    sid_m[2 * FLOWS + 4] = 32'h0C0F_2004;
    sid_m[3 * FLOWS + 1] = 32'h0C0F_3001;

    // before its entry is enabled the stream is unknown
    cmd_write(a_stream_id(2, 4), sid_m[2 * FLOWS + 4]);
    cfg_apply();
    send_now(data_packet(2, 4, 64'd11_000_000, 16, 1, PO_UNKNOWN, 0));
    wait_sent(2);

    // port 0: the data packet follows the configuration packet's last beat
    streams(0, 8'b0000_0100);
    cfg = cfg_flush();
    id = data_packet(0, 2, 64'd12_000_000, 16, fl_seed[2], PO_ACCEPT, 0);
    send_now(id);
    c0 = cyc + 40;
    void'(plan_nominal(0, 2, 64'd12_000_000, 16, c0, 12, 1));
    cfg_wait();
    wait_sent(0);
    note($sformatf("check cfgnext port 0: data header %0d cycles after the configuration's last beat",
                   pk_hcyc[id] - pk_ecyc[cfg]));

    // port 2: the data packet starts in the cycle after in0_tready rises
    cmd_write(a_stream_en(2), 32'h10);
    cfg = cfg_flush();
    id = data_packet(2, 4, 64'd13_000_000, 16, fl_seed[2 * FLOWS + 4], PO_ACCEPT, 0);
    pk_gate[id] = 1'b1;
    send_now(id);
    c0 = cyc + 40;
    void'(plan_nominal(2, 4, 64'd13_000_000, 16, c0, 12, 1));
    cfg_wait();
    wait_sent(2);
    note($sformatf("check cfgnext port 2: data header %0d cycles after the configuration's last beat",
                   pk_hcyc[id] - pk_ecyc[cfg]));

    // 64 commands, the enabling write last
    for (int i = 0; i < 31; i++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(1, i % FLOWS, R_GAIN), 32'h1000);
    end
    for (int i = 0; i < 31; i++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(1, i % FLOWS, R_TARGET_FILL), RING / 2);
    end
    streams(3, 8'b0000_0010);
    cfg = cfg_flush();
    id = data_packet(3, 1, 64'd14_000_000, 16, fl_seed[3 * FLOWS + 1], PO_ACCEPT, 0);
    pk_gate[id] = 1'b1;
    send_now(id);
    c0 = cyc + 120;
    void'(plan_nominal(3, 1, 64'd14_000_000, 16, c0, 12, 1));
    cfg_wait();
    wait_sent(3);
    note($sformatf("check cfgnext port 3: data header %0d cycles after a 64-command packet, in0_tready low at most %0d cycles",
                   pk_hcyc[id] - pk_ecyc[cfg], in0_low_max));

    wait_all_sent();
    wait_state(per_part(32'h0210_0004), FS_SILENT, 2500, "drained");
    wait_cycles(16);
    check_counters("cfgnext counters", per_part(32'h0210_0004));
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if ((fl == 0 * FLOWS + 2 || fl == 2 * FLOWS + 4 || fl == 3 * FLOWS + 1) && (locks[fl] != 1 || x_acc[fl] != 12))
        fail($sformatf("flow %0d.%0d did not play its packets", fl / FLOWS, fl % FLOWS));
    end
    check_samples(3000);
  endtask

  // ==========================================================================
  // Test: status stream held
  // ==========================================================================

  task automatic t_statstall();
    longint c0;
    logic [15:0] a;
    logic [31:0] d;
    longint c;
    int     reads_before;
    int     seq_stall;
    longint beats0;
    logic [15:0] ra[12];
    int     kp;
    int     fl;
    int     pr_target[3];
    int     pr_length[3];
    int     on_id;
    watchdog = 14000;
    boot();
    streams(0, 8'h0F);
    routes_own();

    // Rate loop probes in partitions 1 to 3, as in the odd test. The loop of
    // partition 1 is off until the probes have run for a while, so that its
    // integrator must hold while the accumulator runs on, and the first
    // corrections may then come 8 visits apart.
    kp = (RING > 64) ? 13 : 15;
    corr_gap[1] = 8;
    pr_target = '{3 * RING / 16, 9 * RING / 16, 5 * RING / 8};
    pr_length = '{5 * RING / 8, 9 * RING / 32, 5 * RING / 16};
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), ((p == 1) ? 32'h0C0 : 32'h1C0) | 32'(kp));
      streams(p, 8'h07);
      for (int k = 0; k < 3; k++) begin
        /*verilator unroll_disable*/
        cmd_write(a_flow(p, k, R_TARGET_FILL), pr_target[k]);
      end
    end
    cfg_apply();
    c0 = cyc + 16;
    for (int f = 0; f < 4; f++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(0, f, 64'd20_000_000 + f * 100_000, 32, c0 + 32 * f, 16));
    end
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++) begin
        /*verilator unroll_disable*/
        fl = p * FLOWS + k;
        probe_on[fl] = 1'b1;
        pr_fl.push_back(fl);
        pr_T.push_back(pr_target[k]);
        pr_kp.push_back(kp);
        pr_ki.push_back(12);
        pr_on.push_back(-1);
        pr_id.push_back(data_packet(p, k, 64'd63_000_000 + p * 700_000 + k * 500_000, pr_length[k], fl_seed[fl],
                                    PO_ACCEPT, c0 + 80 * k + 8 * p));
        send_at(pr_id[pr_id.size() - 1]);
      end
    end
    wait_state(per_part(32'h0000_000F), FS_LOCKED, 1500, "playing");
    cmd_write(a_part(1, R_LOOP), 32'h1C0 | 32'(kp));
    on_id = cfg_flush();
    for (int k = 0; k < pr_fl.size(); k++) begin
      /*verilator unroll_disable*/
      if (pr_fl[k] / FLOWS == 1)
        pr_on[k] = on_id;
    end
    cfg_wait();

    // twelve reads while stat_tready is low: eight wait, four are lost
    stat_mode = 1;
    beats0 = beats_acc[0];
    wait_cycles(4);
    rd_strict = 1'b0;
    ra[0] = A_ID;
    ra[1] = A_FLOWS;
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      ra[2 + i] = a_stream_id(0, i);
    end
    ra[6] = a_stream_en(0);
    ra[7] = a_route(2, 2);
    for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/
      ra[8 + i] = a_flow(0, LAST, R_GAIN);
    end
    for (int i = 0; i < 12; i++) begin
      /*verilator unroll_disable*/
      cmd_read(ra[i]);
    end
    void'(cfg_flush());
    wait_cycles(100);

    // writes still land and are acknowledged cumulatively
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(0, FLOWS - 3 + i, R_TARGET_FILL), 40 + i);
      if (i == 2)
        cmd_read(A_READ_DROPS);
      void'(cfg_flush());
      wait_cycles(150);
    end
    seq_stall = seq_last;
    wait_cycles(1100 - 550);
    if (stat_tvalid !== 1'b1)
      fail("no status beat waits while stat_tready is low");
    note($sformatf("check statstall: port 0 took %0d beats while stat_tready was low, in0_tready low at most %0d cycles",
                   beats_acc[0] - beats0, in0_low_max));
    stat_mode = 0;

    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      rsp_pop(a, d, c);
      if (a != ra[i])
        fail($sformatf("response %0d for 0x%04h, expected 0x%04h", i, a, ra[i]));
      case (i)
        0: if (d != ID_VALUE) fail($sformatf("ID reads 0x%08h", d));
        1: if (d != FLOWS) fail($sformatf("FLOWS reads 0x%08h", d));
        2, 3, 4, 5: if (d != sid_m[i - 2]) fail($sformatf("STREAM_ID[0][%0d] reads 0x%08h", i - 2, d));
        6: if (d != 32'h0F) fail($sformatf("STREAM_EN[0] reads 0x%08h", d));
        7: if (d[3:0] != 4'h4) fail($sformatf("ROUTE[2][2] reads 0x%08h", d));
        default: ;
      endcase
    end
    wait_cycles(40);
    if (ack_seq != seq_stall)
      fail($sformatf("last acknowledgement %0d, expected the newest sequence %0d", ack_seq, seq_stall));
    note($sformatf("check statstall: 8 responses in order, last acknowledgement %0d of %0d messages", ack_seq, acks));
    read_drops_exp = 5;
    ck_eq(A_READ_DROPS, 'hFFFF, 5, "READ_DROPS");
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      ck_eq(a_flow(0, FLOWS - 3 + i, R_TARGET_FILL), 'hFF, 40 + i, "TARGET_FILL written while stalled");
    end
    ck_run("statstall reads");
    if (rd_missing != 5)
      fail($sformatf("%0d reads lost, expected 5", rd_missing));

    // random stat_tready: batches of eight reads
    stat_mode = 2;
    stat_pct  = 30;
    rd_strict = 1'b1;
    for (int b = 0; b < 6; b++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        ck_eq(a_stream_id(0, i % 4), 'hFFFF_FFFF, sid_m[i % 4], "STREAM_ID");
      end
      ck_run("reads with random stat_tready");
    end
    stat_mode = 0;

    wait_all_sent();
    wait_state(per_part(32'h0707_070F), FS_SILENT, 2500, "drained");
    wait_cycles(16);
    check_probes();
    check_counters("statstall counters", fset_t'(EVERY) | per_part(32'hFFFF_FF00));
    check_samples(4000);
  endtask

  // ==========================================================================
  // Test: duplicates, reordering, overlaps and late packets
  // ==========================================================================

  int     pc_s [$];
  int     pc_n [$];
  int     pc_w [$];
  longint pc_due[$];

  // Due cycles that keep every packet of a list ahead of playout and within
  // the ring. rp is bounded from the first packet's due cycle c0: it is at
  // most align + ceil((c - c0) / FLOWS) and at least 3 below that.
  function automatic void pace_plan(input int align, input longint c0, input string what);
    longint c;
    longint busy;
    longint want;
    int     hi;
    pc_due.delete();
    busy = c0;
    for (int j = 0; j < pc_s.size(); j++) begin
      /*verilator unroll_disable*/
      if (j == 0) begin
        c = c0;
      end else begin
        want = c0 + FLOWS * longint'(tdiff(tm(pc_s[j] + pc_n[j] - (RING - 4)), align));
        c = (want > busy) ? want : busy;
        if (c < pc_due[j - 1])
          c = pc_due[j - 1];
      end
      hi = tm(align + int'((c - c0 + FLOWS - 1) / FLOWS));
      if (j > 0 && tdiff(pc_s[j], hi) < 2)
        fail($sformatf("%s: packet %0d cannot be paced ahead of playout", what, j));
      pc_due.push_back(c);
      busy = c + (pc_w[j] + 1) / 2 + 2;
    end
  endfunction

  // Forty copies of a waiting packet's start and forty late packets, so that
  // the 8-bit counters pass 32 and flows 0 to 3 differ from flows 4 to 7.
  task automatic many_drops();
    int fl_copy;
    int fl_late;
    int s;
    int cand;
    int id_last;
    fl_copy = 1;
    fl_late = 2;
    for (int round = 0; round < 5; round++) begin
      /*verilator unroll_disable*/
      s = -1;
      while (s < 0) begin
        for (int id = 0; id < pk_first.size(); id++) begin
          /*verilator unroll_disable*/
          if (s < 0 && pk_flow[id] == fl_copy && pk_out[id] == PO_ACCEPT && pk_ecyc[id] >= 0 && pk_ecyc[id] < cyc - 24) begin
            cand = pk_start[id];
            if (tdiff(cand, rp_now(fl_copy)) >= 16 && tdiff(cand, rp_now(fl_copy)) < RING / 2)
              s = cand;
          end
        end
        if (s < 0)
          @(posedge clk);
      end
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        id_last = data_packet(0, fl_copy, longint'(s), MIN_SAMPLES, 200 + i, PO_TAKEN, 0);
        send_now(id_last);
      end
      while (pk_ecyc[id_last] < 0)
        @(posedge clk);
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        id_last = data_packet(0, fl_late, longint'(tm(rp_now(fl_late) - 24 - i)), MIN_SAMPLES, 300 + i, PO_LATE, 0);
        send_now(id_last);
      end
      while (pk_ecyc[id_last] < 0)
        @(posedge clk);
    end
    if (x_taken[fl_copy] != 40 || x_late[fl_late] != 40)
      fail("repeated drops not all sent");
  endtask

  task automatic t_dup();
    longint c0;
    longint base[6];
    int     id;
    int     fl;
    int     s0;
    int     off[9];
    int     len[9];
    int     k;
    longint due;
    watchdog = 14000;
    boot();
    cmd_write(a_part(0, R_LOOP), 32'h008);
    cmd_write(a_part(2, R_LOOP), 32'h008);
    streams(0, 8'h06);
    streams(2, 8'h1F);
    routes_own();
    cfg_apply();
    for (int f = 0; f < 5; f++) begin
      /*verilator unroll_disable*/
      base[f] = 64'd30_000_000 + f * 50_000;
    end
    c0 = cyc + 16;

    // flow 0: a duplicate while the first copy waits, one after it played
    fl = 2 * FLOWS + 0;
    void'(plan_nominal(2, 0, base[0], 16, c0, 24));
    send_at(data_packet(2, 0, base[0] + 3 * 16, 16, fl_seed[fl], PO_TAKEN, c0 + FLOWS * (3 * 16 + 8) + 48));
    send_at(data_packet(2, 0, base[0] + 1 * 16, 16, fl_seed[fl], PO_LATE, c0 + FLOWS * (12 * 16 + 8) + 24));

    // flow 1: the second packet aligns the flow, pairs arrive swapped. Playout
    // then runs 16 samples ahead of the first packet's time, and the packets
    // are due that much earlier, so that the swapped pair stays ahead of rp
    // also with the short target of a 64-sample ring.
    fl = 2 * FLOWS + 1;
    for (int j = 0; j < 24; j++) begin
      /*verilator unroll_disable*/
      k = (j == 0) ? 1 : (j == 1) ? 0 : (j == 4) ? 5 : (j == 5) ? 4 : j;
      due = (j < 2) ? c0 + 4 + 16 * j : c0 + 4 + FLOWS * (j * 16 - 8);
      send_at(data_packet(2, 1, base[1] + k * 16, 16, fl_seed[fl], PO_ACCEPT, due));
    end

    // flow 2: overlaps that start in other slots, later data wins
    fl = 2 * FLOWS + 2;
    off = '{0, 10, 40, 36, 60, 92, 100, 124, 160};
    len = '{20, 20, 20, 12, 32, 32, 10, 36, 16};
    pc_s.delete();
    pc_n.delete();
    pc_w.delete();
    for (int j = 0; j < 9; j++) begin
      /*verilator unroll_disable*/
      pc_s.push_back(tm(base[2] + off[j]));
      pc_n.push_back(len[j]);
      pc_w.push_back(len[j] + HEADER_WORDS);
    end
    pace_plan(tm(base[2] - RING / 2), c0 + 8, "overlaps");
    for (int j = 0; j < 9; j++) begin
      /*verilator unroll_disable*/
      send_at(data_packet(2, 2, base[2] + off[j], len[j], fl_seed[fl] + 1000 * j, PO_ACCEPT, pc_due[j]));
    end

    // flow 3 leaves a gap of 16 samples, flow 4 runs plain
    for (int j = 0; j < 24; j++) begin
      /*verilator unroll_disable*/
      if (j != 6)
        send_at(data_packet(2, 3, base[3] + j * 16, 16, fl_seed[2 * FLOWS + 3], PO_ACCEPT,
                            (j == 0) ? c0 + 12 : c0 + 12 + FLOWS * (j * 16 + 8)));
    end
    void'(plan_nominal(2, 4, base[4], 16, c0 + 20, 24));

    // partition 0: flow 1 for repeated copies, flow 2 for late packets
    void'(plan_nominal(0, 1, base[0] + 7_000, 16, c0 + 24, 24));
    void'(plan_nominal(0, 2, base[0] + 9_000, 16, c0 + 28, 24));

    wait_state(per_part(32'h001F_0006), FS_LOCKED, 1500, "playing");
    many_drops();

    // late at its end: the header arrives 8 samples ahead, the last beat after rp passed
    fl = 2 * FLOWS + 3;
    s0 = tm(base[3] + 96);
    while (tdiff(s0, rp_now(fl)) > 8)
      @(posedge clk);
    id = data_packet(2, 3, base[3] + 96, 8, 77, PO_LATE, 0);
    pk_stall[id] = FLOWS * 14;
    send_now(id);
    wait_sent(2);

    // late at its header
    send_now(data_packet(2, 3, base[3] + 96 + tdiff(rp_now(fl), s0) - 20, 8, 78, PO_LATE, 0));

    // overflow: it would end beyond the ring
    send_now(data_packet(2, 4, base[4] + tdiff(rp_now(2 * FLOWS + 4), tm(base[4])) + RING - 8, 16, 79, PO_OVER, 0));
    wait_sent(2);
    wait_all_sent();
    wait_state(per_part(32'h001F_0006), FS_SILENT, 3000, "drained");
    wait_cycles(16);
    note($sformatf("check dup: drops counted, late data won in overlaps, %0d uncovered samples of flow 2.3",
                   x_under[2 * FLOWS + 3]));
    check_counters("dup counters", per_part(32'h001F_0006));
    check_samples(5000);
  endtask

  // ==========================================================================
  // Test: restart after a stop
  // ==========================================================================

  task automatic t_restart();
    longint c0;
    longint c1;
    int     fl;
    watchdog = 16000;
    boot();
    cmd_write(a_part(3, R_LOOP), 32'h10C);
    cmd_write(a_part(0, R_LOOP), 32'h00F);
    streams(3, 8'h0F);
    streams(0, 8'h01);
    routes_own();
    cfg_apply();
    for (int f = 0; f < 4; f++) begin
      /*verilator unroll_disable*/
      fl_kind[3 * FLOWS + f] = SK_TRI;
    end
    fl_kind[0] = SK_TRI;
    c0 = cyc + 16;
    fl = 3 * FLOWS;
    void'(plan_nominal(3, 0, 64'd50_000_000, 32, c0, 6));
    for (int f = 1; f < 4; f++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(3, f, 64'd51_000_000 + f * 10_000, 32, c0 + 32 * f, 26));
    end

    // Flow 0.0 runs with the loop off, and its accumulator saturates once
    // the target drops. When the loop is switched on, the first corrections
    // follow each other as soon as each crossfade allows, 8 visits apart.
    corr_gap[0] = 8;
    void'(plan_nominal(0, 0, 64'd52_000_000, 32, c0 + 200, 26));
    wait_state(per_part(32'h0F00_0000) | fl_bit(0, 0), FS_LOCKED, 1500, "playing");
    while (cyc < c0 + FLOWS * (5 * 32 + 16) + 40)
      @(posedge clk);

    // much later timestamps while the flow is still aligned overflow
    send_now(data_packet(3, 0, 64'd50_000_000 + 1_000_000, 32, fl_seed[fl], PO_OVER, 0));
    wait_state(per_part(32'h0100_0000), FS_SILENT, 1500, "drained");
    note($sformatf("check restart: flow 3.0 ran dry after %0d samples", x_acc[fl] * 32));
    cmd_write(a_flow(0, 0, R_TARGET_FILL), (RING > 64) ? 24 : 5);
    cfg_apply();
    wait_cycles(FLOWS * 100);
    cmd_write(a_part(0, R_LOOP), 32'h10F);
    cfg_apply();
    wait_cycles(FLOWS * 40);

    // restart far ahead: the flow realigns
    c1 = cyc + 8;
    void'(plan_nominal(3, 0, 64'd50_000_000 + 1_000_000, 32, c1, 14));
    wait_state(per_part(32'h0100_0000), FS_LOCKED, 1000, "playing again");
    if (lock_t[fl] != tm(64'd51_000_000))
      fail($sformatf("flow 3.0 restarts at time 0x%07h, expected 0x%07h", lock_t[fl], tm(64'd51_000_000)));
    note("check restart: flow 3.0 realigned to the new timestamps");

    // A far target makes drops at the rate limit. With the 64-sample ring the
    // fill swings around 32, and 5 lies above the least target for packets of
    // 32 samples at 9 flows, (32 + 5) / 18 + 2.
    cmd_write(a_part(3, R_LOOP), 32'h10F);
    cmd_write(a_flow(3, 0, R_TARGET_FILL), (RING > 64) ? 24 : 5);
    cfg_apply();
    wait_cycles(FLOWS * 240);
    cmd_write(a_part(3, R_LOOP), 32'h00C);
    cmd_write(a_part(0, R_LOOP), 32'h00F);
    cfg_apply();
    wait_all_sent();
    wait_state(per_part(32'h0F00_0000) | fl_bit(0, 0), FS_SILENT, 3000, "drained");
    wait_cycles(16);
    if (n_drop[0] < 8 || min_gap[0] != 8)
      fail($sformatf("flow 0.0 made %0d drops, at least %0d visits apart, after its accumulator saturated", n_drop[0],
                     min_gap[0]));
    note($sformatf("check restart: flow 0.0 made %0d drops after the loop came on, the first %0d visits apart",
                   n_drop[0], min_gap[0]));
    if (n_drop[fl] < 8)
      fail($sformatf("flow 3.0 made only %0d drops toward the far target", n_drop[fl]));
    if (step_splice[fl] >= 2 * step_plain[fl])
      fail($sformatf("largest step at a splice %0d, twice the signal's %0d", step_splice[fl], step_plain[fl]));
    note($sformatf("check restart: %0d drops %0d inserts, corrections at least %0d visits apart, largest step %0d at splices and %0d elsewhere",
                   n_drop[fl], n_ins[fl], min_gap[fl], step_splice[fl], step_plain[fl]));
    if (x_over[fl] != 1)
      fail("overflow drops after the restart");
    check_counters("restart counters", per_part(32'h0F00_0000) | fl_bit(0, 0));
    check_samples(5000);
  endtask

  // ==========================================================================
  // Test: odd starts, odd lengths and splices
  // ==========================================================================

  localparam int FILE_WORDS = 65536;

  logic [32:0] f_pkts  [FILE_WORDS];
  logic [32:0] f_lens  [4096];
  logic [32:0] f_exp   [FILE_WORDS];
  logic [32:0] f_table [32];

  task automatic check_weights();
    real w;
    int  c;
    for (int i = 0; i < 8; i++) begin
      /*verilator unroll_disable*/
      w = $sin(3.14159265358979 * (real'(i) + 0.5) / 16.0);
      c = int'(65536.0 * w * w);
      if (c != XFADE[i])
        fail($sformatf("splice weight c[%0d] %0d from the window, table gives %0d", i, c, XFADE[i]));
    end
    note("check splice weights: c[0..7] equal round(2^16 sin^2(pi (i + 0.5) / 16))");
  endtask

  // Ramp x[n] = {Q 100n, I -50n}. Each block of the table holds 16 visits:
  // 4 plain samples, the 8 crossfade steps and 4 plain samples. The new
  // stream is at position 37 at step 0 of the drop and at 38 of the insert.
  function automatic logic [31:0] ramp(input int n);
    return iq(-50 * n, 100 * n);
  endfunction

  task automatic check_splice_table();
    int          n;
    int          q;
    int          kind;
    int          first;
    logic [31:0] y;
    for (int i = 0; i < 32; i++) begin
      /*verilator unroll_disable*/
      f_table[i] = 33'h1_0000_0000;
    end
    $readmemh("tests/cases/splice_table.hex", f_table);
    n = 0;
    while (n < 32 && !f_table[n][32])
      n++;
    if (n != 32)
      fail($sformatf("splice table holds %0d entries, expected 32", n));
    for (int blk = 0; blk < 2; blk++) begin
      /*verilator unroll_disable*/
      q     = (blk == 0) ? 37 : 38;
      kind  = (blk == 0) ? 1 : -1;
      first = q - kind;
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        if (i < 4)
          y = ramp(first - 4 + i);
        else if (i < 12)
          y = crossfade(ramp(q + i - 4 - kind), ramp(q + i - 4), i - 4);
        else
          y = ramp(q + 8 + i - 12);
        if (y != f_table[16 * blk + i][31:0])
          fail($sformatf("splice table %s entry %0d is 0x%08h, the crossfade gives 0x%08h",
                         blk == 0 ? "drop" : "insert", i, f_table[16 * blk + i][31:0], y));
      end
    end
    note("check splice table: drop at 37 and insert at 38 equal the crossfade of the interface specification");
  endtask

  // ==========================================================================
  // Rate loop model
  // ==========================================================================

  // A probe is a fresh flow whose packets all arrive after its settings are
  // written. The first packet aligns it with target T, and head then moves
  // only at the visits that first see the end of a packet, so the loop's
  // course is fixed once those visits are known. Visits count from the
  // alignment, and the lock (the visit that plays the first sample) is visit
  // T. A probe may start with the loop off, until the configuration packet
  // pr_on[k] switches it on (-1 if the loop is on throughout). The model gives
  // the visits and kinds of the corrections and the visit that finds the flow
  // empty; a mismatch is returned as text.
  int     pr_fl[$];
  int     pr_T [$];
  int     pr_kp[$];
  int     pr_ki[$];
  int     pr_id[$];
  int     pr_on[$];

  // packet ends of every probe, pe_first[k] onwards
  int     pe_first[$];
  int     pe_num  [$];
  longint pe_cyc  [$];
  int     pe_end  [$];

  function automatic void probe_packets();
    int fl;
    int s0;
    pe_first.delete();
    pe_num.delete();
    pe_cyc.delete();
    pe_end.delete();
    for (int k = 0; k < pr_fl.size(); k++) begin
      /*verilator unroll_disable*/
      fl = pr_fl[k];
      s0 = pk_start[pr_id[k]];
      pe_first.push_back(pe_cyc.size());
      for (int id = pr_id[k]; id < pk_first.size(); id++) begin
        /*verilator unroll_disable*/
        if (pk_flow[id] == fl && pk_out[id] == PO_ACCEPT) begin
          pe_cyc.push_back(pk_ecyc[id]);
          pe_end.push_back(tdiff(tm(pk_start[id] + pk_len[id]), s0));
        end
      end
      pe_num.push_back(pe_cyc.size() - pe_first[k]);
    end
  endfunction

  // first visit whose loop sees a packet end of cycle c, for an end delay lat
  function automatic int end_visit(input int k, input longint c, input int lat);
    longint d;
    longint q;
    d = c + lat - probe_g[pr_fl[k]];
    q = (d > 0) ? (d + FLOWS - 1) / FLOWS : -((-d) / FLOWS);
    q = q + pr_T[k];
    return (q < 0) ? 0 : int'(q);
  endfunction

  function automatic string loop_model(input int k, input int lat, input int on_lat);
    longint acc;
    longint integ;
    longint u;
    longint rate;
    longint e;
    int     fl;
    int     T;
    int     f;
    int     rp_rel;
    int     hd;
    int     pend;
    int     xf_start;
    int     dec;
    int     ci;
    int     next;
    int     last;
    int     on_visit;
    bit     frozen;
    fl       = pr_fl[k];
    T        = pr_T[k];
    acc      = 0;
    integ    = 0;
    rp_rel   = -T;
    hd       = 0;
    pend     = 0;
    xf_start = -100;
    ci       = 0;
    next     = pe_first[k];
    last     = pe_first[k] + pe_num[k];
    on_visit = (pr_on[k] < 0) ? 0 : end_visit(k, pk_ecyc[pr_on[k]], on_lat);
    for (int v = 0; v < 8 * RING + 2 * LONG_PACKETS * MIN_SAMPLES; v++) begin
      /*verilator unroll_disable*/
      while (next < last && end_visit(k, pe_cyc[next], lat) <= v) begin
        if (pe_end[next] > hd)
          hd = pe_end[next];
        next++;
      end
      if (hd - rp_rel <= 0) begin
        if (next < last)
          return $sformatf("model runs dry at visit %0d, before packet %0d of %0d ends", v - T, next - pe_first[k],
                           pe_num[k]);
        if (ci != probe_cv[fl].size())
          return $sformatf("model ends with %0d corrections, %0d seen", ci, probe_cv[fl].size());
        if (v - T != probe_end[fl])
          return $sformatf("model runs dry %0d visits after the start, seen %0d", v - T, probe_end[fl]);
        return "";
      end
      f = hd - rp_rel;
      if (f < 0)
        f = 0;
      if (f > RING)
        f = RING;
      e     = f - T;
      u     = (e <<< pr_kp[k]) + (integ >>> 8);
      rate  = (u > (1 << 20)) ? (1 << 20) : (u < -(1 << 20)) ? -(1 << 20) : u;
      acc   = acc + rate;
      if (acc > (1 << 25) - 1)
        acc = (1 << 25) - 1;
      if (acc < -((1 << 25) - 1))
        acc = -((1 << 25) - 1);
      frozen = (u >= (1 << 20)) || (u <= -(1 << 20)) || f == 0 || f == RING || v < on_visit;
      if (!frozen) begin
        integ = integ + (e <<< pr_ki[k]);
        if (integ > 64'sh7FFF_FFFF)
          integ = 64'sh7FFF_FFFF;
        if (integ < -64'sh8000_0000)
          integ = -64'sh8000_0000;
      end
      dec = 0;
      if (pend == 0 && v + 1 > xf_start + 7 && v >= on_visit) begin
        if (acc >= (1 << 24)) begin
          dec = 1;
          acc = acc - (1 << 24);
        end else if (acc <= -(1 << 24)) begin
          dec = 2;
          acc = acc + (1 << 24);
        end
      end
      if (pend != 0) begin
        rp_rel   = rp_rel + ((pend == 1) ? 1 : -1);
        xf_start = v;
        if (ci >= probe_cv[fl].size() || probe_cv[fl][ci] != v - T || probe_ck[fl][ci] != pend)
          return $sformatf("model corrects (%s) at visit %0d, correction %0d seen %s", (pend == 1) ? "drop" : "insert",
                           v - T, ci, (ci < probe_cv[fl].size()) ? $sformatf("at visit %0d", probe_cv[fl][ci]) : "none");
        ci++;
      end
      pend   = dec;
      rp_rel = rp_rel + 1;
    end
    return "model never runs dry";
  endfunction

  // The packet's end reaches the flow state a small delay L after its last
  // beat, and a LOOP write a delay M after the last beat of its packet, the
  // same for every flow. Each pair is tried, and one that fits every probe
  // must exist.
  task automatic check_probes();
    string why;
    string near;
    string miss;
    int    near_fits;
    int    fits;
    int    lo;
    int    hi;
    int    on_lo;
    int    on_hi;
    int    on_last;
    probe_packets();
    lo = 1000;
    hi = -1000;
    on_lo = 1000;
    on_hi = -1000;
    on_last = -8;
    for (int k = 0; k < pr_fl.size(); k++) begin
      /*verilator unroll_disable*/
      if (pr_on[k] >= 0)
        on_last = 24;
    end
    near = "";
    near_fits = -1;
    for (int lat = -8; lat <= 40; lat++) begin
      /*verilator unroll_disable*/
      for (int on_lat = -8; on_lat <= on_last; on_lat++) begin
        /*verilator unroll_disable*/
        fits = 0;
        miss = "";
        for (int k = 0; k < pr_fl.size(); k++) begin
          /*verilator unroll_disable*/
          why = loop_model(k, lat, on_lat);
          if (why == "")
            fits++;
          else if (miss == "")
            miss = $sformatf("flow %0d.%0d, %s", pr_fl[k] / FLOWS, pr_fl[k] % FLOWS, why);
        end
        if (miss != "" && fits > near_fits) begin
          near_fits = fits;
          near = $sformatf("%s (packet-end delay %0d, %0d of %0d probes fit)", miss, lat, fits, pr_fl.size());
        end
        if (fits == pr_fl.size()) begin
          if (lat < lo)
            lo = lat;
          if (lat > hi)
            hi = lat;
          if (on_lat < on_lo)
            on_lo = on_lat;
          if (on_lat > on_hi)
            on_hi = on_lat;
        end
      end
    end
    if (hi < lo)
      fail($sformatf("rate loop differs from the model: %s", near));
    fits = 0;
    for (int k = 0; k < pr_fl.size(); k++) begin
      /*verilator unroll_disable*/
      fits += probe_cv[pr_fl[k]].size();
    end
    if (fits == 0)
      fail("no rate loop probe made a correction, so the model comparison is empty");
    for (int k = 0; k < pr_fl.size(); k++) begin
      /*verilator unroll_disable*/
      note($sformatf("check rate loop of flow %0d.%0d: %0d packets, %0d corrections at the model's visits, dry %0d visits after the start",
                     pr_fl[k] / FLOWS, pr_fl[k] % FLOWS, pe_num[k], probe_cv[pr_fl[k]].size(), probe_end[pr_fl[k]]));
    end
    if (on_last > -8)
      note($sformatf("rate loop probes agree with the model for a packet-end delay of %0d to %0d cycles and a LOOP delay of %0d to %0d",
                     lo, hi, on_lo, on_hi));
    else
      note($sformatf("rate loop probes agree with the model for a packet-end delay of %0d to %0d cycles", lo, hi));
  endtask

  task automatic t_odd();
    longint c0;
    int     fl;
    int     nw;
    int     np;
    int     at;
    int     id;
    int     ne;
    int     s;
    longint abs_t;
    logic [31:0] w2;
    logic [31:0] w4;
    int     first_of[$];
    logic [31:0] expv[$];
    int     off[13];
    int     len[13];
    int     drops;
    int     inserts;
    int     kp;
    int     pr_len[6];
    watchdog = 30000;
    check_weights();
    check_splice_table();

    for (int i = 0; i < FILE_WORDS; i++) begin
      /*verilator unroll_disable*/
      f_pkts[i] = 33'h1_0000_0000;
      f_exp[i]  = 33'h1_0000_0000;
    end
    for (int i = 0; i < 4096; i++) begin
      /*verilator unroll_disable*/
      f_lens[i] = 33'h1_0000_0000;
    end
    $readmemh("tests/cases/dr1_packets.hex", f_pkts);
    $readmemh("tests/cases/dr1_lengths.hex", f_lens);
    $readmemh("tests/cases/dr1_expected.hex", f_exp);
    nw = 0;
    while (nw < FILE_WORDS && !f_pkts[nw][32])
      nw++;
    np = 0;
    while (np < 4096 && !f_lens[np][32])
      np++;
    ne = 0;
    while (ne < FILE_WORDS && !f_exp[ne][32])
      ne++;
    if (nw == 0 || np == 0 || ne == 0)
      fail($sformatf("DR1 case files incomplete: %0d words, %0d packets, %0d expected samples", nw, np, ne));

    boot();
    cmd_write(a_flow(1, 3, R_TARGET_FILL), 16);
    cmd_write(a_part(1, R_LOOP), 32'h008);
    cmd_write(a_part(2, R_LOOP), 32'h008);
    cmd_write(a_part(3, R_LOOP), 32'h008);
    streams(0, 8'b0011_1111);
    streams(1, 8'b0000_1000);
    streams(2, 8'b0000_0011);
    streams(3, 8'b0010_0000);
    routes_own();
    cmd_write(a_route(3, 3), 32'h2);

    // The 64-sample ring halves both the probes' errors and their length, so
    // KP is raised by 2 to keep corrections in every probe.
    kp = (RING > 64) ? 13 : 15;
    cmd_write(a_part(0, R_LOOP), 32'h1C0 | 32'(kp));
    // inserts on every flow of the partition but one, which drops
    pr_fl = '{0, 1, 2, 3, 4, 5};
    pr_T  = '{5 * RING / 8, 9 * RING / 16, 5 * RING / 8, 3 * RING / 16, 9 * RING / 16, 5 * RING / 8};
    pr_len = '{5 * RING / 16, 9 * RING / 32, 5 * RING / 16, 5 * RING / 8, 9 * RING / 32, 5 * RING / 16};
    for (int k = 0; k < 6; k++) begin
      /*verilator unroll_disable*/
      cmd_write(a_flow(0, k, R_TARGET_FILL), pr_T[k]);
      pr_kp.push_back(kp);
      pr_ki.push_back(12);
      pr_on.push_back(-1);
    end
    cfg_apply();
    c0 = cyc + 16;

    // Rate loop probes: one packet each, which fits behind the rp that it
    // sets. The error runs from n down to n - T before the first sample
    // plays, so a packet of half the target sums to about 0 there and no
    // correction comes before the lock. The flows with a high target then
    // insert, and the one with a low target drops.
    for (int k = 0; k < 6; k++) begin
      /*verilator unroll_disable*/
      probe_on[k] = 1'b1;
      pr_id.push_back(data_packet(0, k, 64'd62_000_000 + k * 500_000, pr_len[k], fl_seed[k], PO_ACCEPT, c0 + 80 * k));
      send_at(pr_id[k]);
    end

    // DR1 packets from the model, port 1 flow 3, heard on output 3
    fl = 1 * FLOWS + 3;
    fl_kind[fl] = SK_FILE;
    cap_on[fl]  = 1'b1;
    pc_s.delete();
    pc_n.delete();
    pc_w.delete();
    at = 0;
    for (int j = 0; j < np; j++) begin
      /*verilator unroll_disable*/
      w2 = f_pkts[at + 2][31:0];
      w4 = f_pkts[at + 4][31:0];
      pc_s.push_back(tm(longint'(w2) * SPS + w4));
      pc_n.push_back(int'(f_lens[j][15:0]) - HEADER_WORDS);
      pc_w.push_back(int'(f_lens[j][15:0]));
      first_of.push_back(at);
      at += int'(f_lens[j][15:0]);
    end
    if (at != nw)
      fail($sformatf("DR1 lengths add up to %0d words, the packet file holds %0d", at, nw));
    pace_plan(tm(pc_s[0] - 16), c0, "DR1");
    for (int j = 0; j < np; j++) begin
      /*verilator unroll_disable*/
      id = new_packet(1, fl, pc_s[j], pc_n[j], PO_ACCEPT, pc_due[j]);
      for (int i = 0; i < pc_w[j]; i++) begin
        /*verilator unroll_disable*/
        put_word(id, f_pkts[first_of[j] + i][31:0]);
      end
      send_at(id);
    end
    note($sformatf("DR1: %0d packets, %0d expected samples", np, ne));

    // own odd packets, port 3 flow 5
    fl = 3 * FLOWS + 5;
    off = '{0, 9, 22, 27, 55, 71, 75, 91, 80, 108, 225, 258, 267};
    len = '{9, 13, 5, 31, 11, 7, 5, 17, 11, 117, 33, 9, 21};

    // Packet 9 must fit between the overflow bound and the end test, and it
    // loads over (N + 5) / (2 FLOWS) visits. A smaller ring or fewer flows
    // shorten it, and the later packets move up by the same even amount, so
    // that starts keep their parity and no gap opens.
    len[9] = RING - 13 - ((FLOWS < 8) ? 2 * (8 - FLOWS) : 0);
    for (int j = 10; j < 13; j++)
      off[j] = off[j] - (117 - len[9]);
    abs_t = 64'd60_000_001 + 4 * rnd_range(0, 1000);
    pc_s.delete();
    pc_n.delete();
    pc_w.delete();
    for (int j = 0; j < 13; j++) begin
      /*verilator unroll_disable*/
      pc_s.push_back(tm(abs_t + off[j]));
      pc_n.push_back(len[j]);
      pc_w.push_back(len[j] + HEADER_WORDS);
    end
    pace_plan(tm(abs_t - RING / 2), c0 + 8, "odd packets");
    for (int j = 0; j < 13; j++) begin
      /*verilator unroll_disable*/
      send_at(data_packet(3, 5, abs_t + off[j], len[j], fl_seed[fl] + 1000 * j, PO_ACCEPT, pc_due[j]));
    end

    // splices, port 2 flows 0 and 1
    for (int f = 0; f < 2; f++) begin
      /*verilator unroll_disable*/
      fl_kind[2 * FLOWS + f] = SK_TRI;
      void'(plan_nominal(2, f, 64'd61_000_000 + f * 77_777, RING / 4, c0 + 16 + 32 * f, 704 / (RING / 4)));
    end
    wait_state(per_part(32'h0003_0000), FS_LOCKED, 1500, "playing");
    cmd_write(a_part(2, R_LOOP), 32'h10F);
    cmd_write(a_flow(2, 0, R_TARGET_FILL), RING / 8);
    cmd_write(a_flow(2, 1, R_TARGET_FILL), RING / 8);
    cfg_apply();
    wait_cycles(FLOWS * 170);
    drops = n_drop[2 * FLOWS] + n_drop[2 * FLOWS + 1];
    cmd_write(a_flow(2, 0, R_TARGET_FILL), 7 * RING / 8);
    cmd_write(a_flow(2, 1, R_TARGET_FILL), 7 * RING / 8);
    cfg_apply();
    wait_cycles(FLOWS * 170);
    cmd_write(a_part(2, R_LOOP), 32'h00F);
    cfg_apply();
    inserts = n_ins[2 * FLOWS] + n_ins[2 * FLOWS + 1];

    wait_all_sent();
    wait_state(per_part(32'h2003_083F), FS_SILENT, 3000, "drained");
    wait_cycles(16);
    check_probes();

    // played samples of DR1 against the model's
    fl = 1 * FLOWS + 3;
    for (int i = 0; i < ne; i++) begin
      /*verilator unroll_disable*/
      if (f_exp[i][31:0] != 32'h0)
        expv.push_back(f_exp[i][31:0]);
    end
    if (cap_q[fl].size() != expv.size())
      fail($sformatf("DR1 played %0d samples, the model %0d", cap_q[fl].size(), expv.size()));
    for (int i = 0; i < expv.size(); i++) begin
      /*verilator unroll_disable*/
      if (cap_q[fl][i] != expv[i])
        fail($sformatf("DR1 sample %0d is 0x%08h, the model's 0x%08h", i, cap_q[fl][i], expv[i]));
    end
    note($sformatf("check DR1: %0d played samples equal the model's", expv.size()));

    if (drops < 4 || inserts < 4)
      fail($sformatf("splice phases made %0d drops and %0d inserts", drops, inserts));
    fl = 2 * FLOWS;
    if (par_drop[fl][0] + par_drop[fl + 1][0] == 0 || par_drop[fl][1] + par_drop[fl + 1][1] == 0
        || par_ins[fl][0] + par_ins[fl + 1][0] == 0 || par_ins[fl][1] + par_ins[fl + 1][1] == 0)
      fail("corrections did not happen at both parities");
    note($sformatf("check splices: drops at even/odd %0d/%0d, inserts at even/odd %0d/%0d, every sample plain or crossfaded",
                   par_drop[fl][0] + par_drop[fl + 1][0], par_drop[fl][1] + par_drop[fl + 1][1],
                   par_ins[fl][0] + par_ins[fl + 1][0], par_ins[fl][1] + par_ins[fl + 1][1]));
    check_counters("odd counters", per_part(32'h2003_083F));
    check_samples(6000);
  endtask

  // ==========================================================================
  // Test: integrator freeze
  // ==========================================================================

  // Flow 0 of each partition runs a probe whose stream keeps the fill near
  // RING for FREEZE_HOLD visits and then holds it lower for FREEZE_BACK
  // visits. In partitions 0 and 2 KP is so large that e << KP comes close to
  // 2^20 or passes it during the hold, so the integrator freezes early. In
  // partitions 1 and 3 KP is small and u reaches 2^20 through the integrator,
  // which must then stop near 2^28. An integrator that runs on while
  // |u| >= 2^20 keeps the loop at its rate limit long after the fill is back.
  localparam int FREEZE_HOLD   = 600;
  localparam int FREEZE_BACK   = 600;
  localparam int FREEZE_LENGTH = 8;

  task automatic t_loop_freeze();
    longint c0;
    longint base  [4];
    int     target[4];
    int     low   [4];
    int     kp    [4];
    int     sent  [4];
    int     fl;
    int     rp_est;
    int     goal;
    int     id;
    watchdog = 20000 + FLOWS * (FREEZE_HOLD + FREEZE_BACK + 4 * RING);
    boot();
    routes_own();

    // loop settings and targets
    kp     = '{14, 6, 15, 10};
    target = '{24, RING / 2 + 8, 16, RING / 2 + 8};
    low    = '{32, RING / 4 + 8, 24, RING / 4 + 8};
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), 32'h1F0 | 32'(kp[p]));
      cmd_write(a_flow(p, 0, R_TARGET_FILL), target[p]);
      streams(p, 16'h0001);
      base[p] = 64'd80_000_000 + longint'(p) * 1_048_576;
      sent[p] = 0;
    end
    cfg_apply();

    // aligning packets
    c0 = cyc + 16;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      fl = p * FLOWS;
      probe_on[fl] = 1'b1;
      pr_fl.push_back(fl);
      pr_T.push_back(target[p]);
      pr_kp.push_back(kp[p]);
      pr_ki.push_back(15);
      pr_on.push_back(-1);
      pr_id.push_back(data_packet(p, 0, base[p], FREEZE_LENGTH, fl_seed[fl], PO_ACCEPT, c0 + 8 * p));
      send_at(pr_id[p]);
      sent[p] = 1;
    end

    // Each packet is sent once the fill that it leaves behind, measured
    // against the rp last seen, lies within the goal of the phase. Drops only
    // lower the fill, so the packet cannot overflow. Until the lock the fill
    // stays below 1.5 T, so the error sums to about 0 and no correction can
    // meet the first sample.
    while (cyc < c0 + FLOWS * (FREEZE_HOLD + FREEZE_BACK)) begin
      for (int p = 0; p < 4; p++) begin
        /*verilator unroll_disable*/
        fl = p * FLOWS;
        goal = (cyc < c0 + FLOWS * FREEZE_HOLD) ? RING - 4 : low[p];
        if (st[fl] == FS_LOCKED) begin
          rp_est = rp_now(fl);
        end else if (st[fl] == FS_WAIT) begin
          rp_est = align_rp[fl];
          goal   = target[p] + target[p] / 2;
        end else begin
          continue;
        end
        if (sched_q[p].size() == 0 && tdiff(tm(base[p] + FREEZE_LENGTH * (sent[p] + 1)), rp_est) <= goal) begin
          id = data_packet(p, 0, base[p] + FREEZE_LENGTH * sent[p], FREEZE_LENGTH, fl_seed[fl], PO_ACCEPT, cyc);
          send_at(id);
          sent[p]++;
        end
      end
      @(posedge clk);
    end

    // drain and compare
    wait_all_sent();
    wait_state(per_part(32'h0101_0101), FS_SILENT, 4 * FLOWS * RING, "drained");
    wait_cycles(16);
    check_probes();
    note($sformatf("check loop freeze: %0d, %0d, %0d and %0d packets of %0d samples", sent[0], sent[1], sent[2], sent[3],
                   FREEZE_LENGTH));
    check_counters("loop freeze counters", per_part(32'h0101_0101));
    check_samples(4 * FREEZE_HOLD);
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  function automatic void ck_reset_values(input int unknown = 0);
    ck_eq(A_ID, 'hFFFF_FFFF, ID_VALUE, "ID");
    ck_eq(A_FLOWS, 'hFFFF_FFFF, FLOWS, "FLOWS");
    ck_eq(A_READ_DROPS, 'hFFFF_FFFF, 0, "READ_DROPS");
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      ck_eq(16'(A_REF_LOOP + 4 * p), 'hFFFF_FFFF, 2 * REF_LATENCY, $sformatf("REF_LOOP[%0d]", p));
      ck_eq(a_stream_en(p), 'hFF, 0, $sformatf("STREAM_EN[%0d]", p));
      ck_eq(a_pkt_count(p), 'hFFFF, 0, $sformatf("PKT_COUNT[%0d]", p));
      ck_eq(16'(a_pkt_count(p) + 4), 'hFFFF, (p > 0) ? unknown : 0, $sformatf("DROP_UNKNOWN[%0d]", p));
      ck_eq(16'(a_pkt_count(p) + 8), 'hFFFF, 0, $sformatf("DROP_FORMAT[%0d]", p));
      ck_eq(a_part(p, R_LOOP), 'h1FF, 'h108, $sformatf("LOOP[%0d]", p));
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        ck_eq(a_stream_id(p, f), 'hFFFF_FFFF, 0, $sformatf("STREAM_ID[%0d][%0d]", p, f));
        ck_eq(a_route(p, f), 'hF, (p == f) ? 1 : 0, $sformatf("ROUTE[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_GAIN), 'hFFFF, 'h1000, $sformatf("GAIN[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_TARGET_FILL), 'hFF, RING / 2, $sformatf("TARGET_FILL[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_ACCEPTED), 'hFFFF, 0, $sformatf("ACCEPTED[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_DROPS), 'hFFFF_FFFF, 0, $sformatf("DROPS[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_UNDERRUN), 'hFFFF, 0, $sformatf("UNDERRUN[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_CORRECTIONS), 'hFFFF, 0, $sformatf("CORRECTIONS[%0d][%0d]", p, f));
        ck_eq(a_flow(p, f, R_FILL), 'h1FFFF, 0, $sformatf("FILL[%0d][%0d]", p, f));
      end
    end
  endfunction

  // the counter restarts from 0 when the internal reset ends
  task automatic check_ref_after_reset(input longint released);
    anchor(1'b0);
    if (anc_lin > anc_cyc - released || anc_lin < anc_cyc - released - 6)
      fail($sformatf("REF_TIME reads %0d slots %0d cycles after rst_n rose", anc_lin, anc_cyc - released));
    note($sformatf("check reset: REF_TIME restarted from 0 (%0d slots %0d cycles after rst_n rose)", anc_lin,
                   anc_cyc - released));
  endtask

  // ==========================================================================
  // Scan enable in functional use
  // ==========================================================================

  // Every gated register bank is clocked through a gate whose test enable is
  // scan_en, so with scan_en high every gated register loads in every cycle.
  // The fill of FILL[f] is such a register, loaded at each visit of flow f.
  // An idle flow reads fill 0, but in an open window it takes the fill of the
  // flow that the visit serves. Reads in three slots of the rotation meet flow
  // SCAN_IDLE in at most one, so at least two show a playing flow's fill.
  localparam int SCAN_IDLE   = 3;
  localparam int SCAN_TRIALS = 3;

  task automatic scan_check();
    longint      c0;
    longint      t0;
    longint      released;
    longint      checked_first;
    logic [15:0] a;
    logic [31:0] d;
    longint      c;
    logic [31:0] fill_read[SCAN_TRIALS];
    int          foreign;
    fset_t       played;
    fset_t       every;

    // one long packet on every flow of partition 0 but the idle one
    played = '0;
    every  = '0;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      every[f]  = 1'b1;
      played[f] = (f != SCAN_IDLE);
    end
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      if (f != SCAN_IDLE)
        cmd_write(a_flow(0, f, R_TARGET_FILL), 16);
    end
    cfg_apply();
    c0 = cyc + 8;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      if (f != SCAN_IDLE)
        send_at(data_packet(0, f, 64'd150_000_000, RING - 24, fl_seed[f], PO_ACCEPT, c0));
    end
    wait_all_sent();
    wait_state(played, FS_LOCKED, 1500, "playing before the scan windows");

    // windows at three slots of the rotation
    scan_phase = 1'b1;
    scan_shift = 1'b0;
    scan_fault = "";
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      st[fl] = FS_FREE;
    end
    for (int k = 0; k < SCAN_TRIALS; k++) begin
      /*verilator unroll_disable*/
      fill_read[k] = '0;
      while (ref_now(cyc) % FLOWS != k)
        @(posedge clk);
      cmd_read(a_flow(0, SCAN_IDLE, R_FILL));
      scan_id = cfg_flush();
      t0 = cyc;
      while (!scan_shift && (scan_left > 0 || rsp_addr.size() == 0 || !acked(seq_last)) && cyc - t0 < 200)
        @(posedge clk);
      if (!scan_shift && rsp_addr.size() == 0)
        fail($sformatf("no response to the read of FILL[0][%0d] in scan window %0d", SCAN_IDLE, k));
      if (!scan_shift && !acked(seq_last))
        fail($sformatf("configuration sequence %0d not acknowledged in scan window %0d", seq_last, k));
      if (scan_shift)
        break;
      rsp_pop(a, d, c);
      fill_read[k] = d;
    end
    scan_id = -1;
    wait_cycles(16);

    // judged only where scan_en leaves the flops in functional mode
    if (scan_shift) begin
      note("check scan: the tags broke while scan_en was high, so the chains shifted and FILL is not judged");
    end else begin
      if (scan_fault != "")
        fail($sformatf("port fault while scan_en was high: %s", scan_fault));
      foreign = 0;
      for (int k = 0; k < SCAN_TRIALS; k++) begin
        /*verilator unroll_disable*/
        if (fill_read[k][31:8] != 0)
          fail($sformatf("FILL[0][%0d] reads 0x%08h in scan window %0d, but the idle flow has no descriptor and is not aligned",
                         SCAN_IDLE, fill_read[k], k));
        if (fill_read[k][7:0] != 0)
          foreign++;
      end
      if (foreign < SCAN_TRIALS - 1)
        fail($sformatf("FILL[0][%0d] reads fill %0d, %0d and %0d in three scan windows: its register did not load in every cycle",
                       SCAN_IDLE, fill_read[0][7:0], fill_read[1][7:0], fill_read[2][7:0]));
      note($sformatf("check scan: FILL[0][%0d] of the idle flow reads fill %0d, %0d and %0d with every gate open",
                     SCAN_IDLE, fill_read[0][7:0], fill_read[1][7:0], fill_read[2][7:0]));
    end

    // the shortest reset restores every register
    reset_dut(4);
    released = cyc;
    scan_phase = 1'b0;
    wait_cycles(4);
    ck_reset_values();
    ck_run("register values after the scan windows and a reset");
    fit_targets();
    check_ref_after_reset(released);

    // every flow of partition 0 plays again, the idle one too
    checked_first = checked;
    streams(0, EVERY);
    routes_own();
    cfg_apply();
    c0 = cyc + 16;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(0, f, 64'd160_000_000 + longint'(f) * 10_000, 32, c0 + 32 * f, 6));
    end
    wait_state(every, FS_LOCKED, 1500, "playing after the scan windows");
    wait_all_sent();
    wait_state(every, FS_SILENT, 2500, "drained after the scan windows");
    wait_cycles(16);
    check_counters("counters after the scan windows", every);
    check_samples(checked_first + 1000);
  endtask

  // ==========================================================================
  // Coverage through a scan_en window
  // ==========================================================================

  // In each cycle of a window every flow's read pointer and coverage end
  // take the values that the visits in flight present (interface 8.1). With
  // u the cycle in which the register holds a visit's reference time, the
  // visit reads the rp bank as it stood in cycle u + RP_READ and the end bank
  // as it stood in u + END_READ, reads its descriptor's flag and clears the
  // slot that it leaves in u + FLAG_READ, and presents its underrun to the
  // counter in u + EVENT_AT (interface 5.5).
  // Every rp bank loads in cycle t what the visit taken up in t - RP_LOAD
  // left after step 6, every end bank in cycle t what the visit taken up in
  // t - END_LOAD left after step 3, and a load holds from the next cycle.
  // The model follows the banks of partition 0 cycle by cycle, with every
  // flow playing one packet [s, e) with its loop off, and keeps the cycles
  // of the underruns of every visit until each flow runs dry.
  localparam int SCAN_CYCLES = 3;
  localparam int RP_READ     = 1;
  localparam int RP_LOAD     = 2;
  localparam int END_READ    = 3;
  localparam int FLAG_READ   = 3;
  localparam int END_LOAD    = 5;
  localparam int EVENT_AT    = 6;

  longint cv_cycle[$];
  int     cv_flow [$];
  longint cv_dry;

  function automatic int dslot(input int t);
    return (t % RING) >> 2;
  endfunction

  // underruns of flow f that the model presents in cycle c or later
  function automatic int events_from(input int f, input longint c);
    int n;
    n = 0;
    foreach (cv_cycle[i])
      if (cv_flow[i] == f && cv_cycle[i] >= c)
        n++;
    return n;
  endfunction

  function automatic void cover_model(input longint w0, input longint u0, input int s, input int e);
    int     rp_b  [FLOWS];
    int     end_b [FLOWS];
    bit     flag  [FLOWS];
    bit     live  [FLOWS];
    int     v_fl  [$];
    int     v_rp  [$];
    int     v_end [$];
    int     v_new [$];
    bit     v_on  [$];
    bit     v_ext [$];
    int     g;
    int     r;
    int     i;
    int     left;
    bit     ext;
    bit     scan;
    longint stop;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      rp_b[f]  = rp[f];
      end_b[f] = e;
      flag[f]  = tdiff(rp[f], s - s % 4 + 4) < 0;
      live[f]  = 1'b1;
    end
    cv_cycle.delete();
    cv_flow.delete();
    left   = FLOWS;
    stop   = u0 + FLOWS * 4 * RING;
    cv_dry = -1;
    for (longint x = u0; x < stop; x++) begin
      /*verilator unroll_disable*/
      // take-up
      v_fl.push_back(int'((ref_now(x - lref) + TAKE_LEAD) % FLOWS));
      v_rp.push_back(0);
      v_end.push_back(0);
      v_new.push_back(0);
      v_on.push_back(1'b0);
      v_ext.push_back(1'b0);

      // rp read, step 1
      i = int'(x - u0) - RP_READ;
      if (i >= 0) begin
        g = v_fl[i];
        v_rp[i] = rp_b[g];
        if (live[g] && tdiff(e, v_rp[i]) <= 0) begin
          live[g] = 1'b0;
          left--;
          if (left == 0) begin
            cv_dry = x;
            stop   = x + FLAG_READ;
          end
        end
        v_on[i] = live[g];
      end

      // end read, steps 3 and 4
      i = int'(x - u0) - END_READ;
      if (i >= 0)
        v_end[i] = end_b[v_fl[i]];

      // flag read, steps 3 and 4, clear of the slot left behind
      i = int'(x - u0) - FLAG_READ;
      if (i >= 0) begin
        g   = v_fl[i];
        r   = v_rp[i];
        ext = v_on[i] && flag[g] && dslot(r) == dslot(s) && tdiff(s, r) <= 1 && tdiff(e, v_end[i]) > 0;
        if (v_on[i] && !(tdiff(r, s) >= 0 && tdiff(ext ? e : v_end[i], r) > 0)) begin
          cv_cycle.push_back(u0 + i + EVENT_AT);
          cv_flow.push_back(g);
        end
        v_ext[i] = ext;
        v_new[i] = ext ? e : r;
        if (dslot(tm(r + 1)) != dslot(r) && dslot(r) == dslot(s))
          flag[g] = 1'b0;
      end

      // bank loads at the end of cycle x
      scan = x >= w0 && x < w0 + SCAN_CYCLES;
      i = int'(x - u0) - RP_LOAD;
      if (i >= 0) begin
        for (int f = 0; f < FLOWS; f++)
          if (scan || f == v_fl[i])
            rp_b[f] = tm(v_rp[i] + 1);
      end
      i = int'(x - u0) - END_LOAD;
      if (i >= 0) begin
        for (int f = 0; f < FLOWS; f++)
          if (scan || (f == v_fl[i] && v_ext[i]))
            end_b[f] = v_new[i];
      end
    end
  endfunction

  // One window while every flow of partition 0 plays one packet from one
  // start time. UNDERRUN is a gated bank, so only its growth from a read
  // after the window to a read after every flow ran dry is judged. The
  // specification gives no cycle in which a read samples a counter, only
  // that it lies between the beat of the read command and the response, so
  // the growth must lie between the model's underruns presented from those
  // two cycles on. A flow that loses its coverage must leave at least
  // COVER_LOST of them. +cover_shift=N moves the window N cycles later.
  localparam int COVER_LOST   = 16;
  localparam int COVER_LENGTH = RING - 17;

  int cover_delay;

  task automatic scan_cover_check();
    longint      c0;
    longint      t0;
    longint      u0;
    longint      w1;
    longint      c_last;
    logic [15:0] a;
    logic [31:0] d;
    longint      c;
    int          s0;
    int          id;
    int          lo;
    int          hi;
    int          growth;
    logic [15:0] under_first[FLOWS];
    longint      sent_first [FLOWS];
    longint      seen_first [FLOWS];
    fset_t       every;
    string       seen;
    string       model;
    string       kept;

    // one long packet on every flow of partition 0, one start time for all, loop off
    every = '0;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      every[f] = 1'b1;
      cmd_write(a_flow(0, f, R_TARGET_FILL), 16);
    end
    cmd_write(a_part(0, R_LOOP), 32'h000);
    cfg_apply();
    c0 = cyc + 8;
    s0 = tm(64'd170_000_000);
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      send_at(data_packet(0, f, 64'd170_000_000, COVER_LENGTH, fl_seed[f], PO_ACCEPT, c0));
    end
    wait_all_sent();
    wait_state(every, FS_LOCKED, 1500, "playing before the coverage window");
    wait_cycles(cover_delay);

    // the model starts after the last visit seen of every flow
    u0 = 0;
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      if (take_up(vis_q[f][vis_q[f].size() - 1]) + 1 > u0)
        u0 = take_up(vis_q[f][vis_q[f].size() - 1]) + 1;
    end

    // one window behind a read of ID
    scan_phase = 1'b1;
    scan_shift = 1'b0;
    scan_fault = "";
    cmd_read(A_ID);
    scan_id = cfg_flush();
    t0 = cyc;
    while (!scan_shift && (scan_left > 0 || rsp_addr.size() == 0) && cyc - t0 < 200)
      @(posedge clk);
    scan_id = -1;
    w1 = scan_rise + SCAN_CYCLES;
    if (scan_rise - END_LOAD < u0)
      fail($sformatf("the coverage window rises in cycle %0d, before the model's first take-up %0d has loaded the banks",
                     scan_rise, u0 + END_LOAD));
    cover_model(scan_rise, u0, s0, tm(s0 + COVER_LENGTH));
    if (cv_dry < 0)
      fail("the coverage model runs no flow of partition 0 dry");
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      st[fl] = FS_FREE;
    end

    // underruns from shortly after the window until every flow is dry
    if (scan_shift) begin
      note("check scan: the tags broke while scan_en was high, so the chains shifted and coverage is not judged");
    end else begin
      if (scan_fault != "")
        fail($sformatf("port fault while scan_en was high: %s", scan_fault));
      if (rsp_addr.size() == 0)
        fail("no response to the read of ID in the coverage window");
      rsp_pop(a, d, c);
      if (d != ID_VALUE)
        fail($sformatf("ID reads 0x%08h in the coverage window", d));

      // Reads of one packet at most READ_QUEUE, so read f lies in packet
      // f / READ_QUEUE of this flush, with its command from word 5 on.
      id = pk_first.size();
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_read(a_flow(0, f, R_UNDERRUN));
      end
      void'(cfg_flush());
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        rsp_pop(a, d, c);
        under_first[f] = d[15:0];
        seen_first[f]  = c;
        sent_first[f]  = pk_hcyc[id + f / READ_QUEUE] + (5 + 2 * (f % READ_QUEUE)) / 2;
        if (sent_first[f] < w1)
          fail($sformatf("the read of UNDERRUN[0][%0d] starts in cycle %0d, inside the coverage window", f,
                         sent_first[f]));
      end

      // every flow dry by the model before the second reads start
      wait_cycles(FLOWS * (RING + 16));
      c_last = 0;
      foreach (cv_cycle[i])
        if (cv_cycle[i] > c_last)
          c_last = cv_cycle[i];
      if (c_last >= cyc)
        fail($sformatf("the model presents an underrun in cycle %0d, after the second reads start", c_last));
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_read(a_flow(0, f, R_UNDERRUN));
      end
      void'(cfg_flush());
      seen  = "";
      model = "";
      kept  = "";
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        rsp_pop(a, d, c);
        growth = int'(d[15:0] - under_first[f]);
        lo = events_from(f, seen_first[f]);
        hi = events_from(f, sent_first[f]);
        seen  = {seen, $sformatf(" %0d", growth)};
        model = {model, (lo == hi) ? $sformatf(" %0d", lo) : $sformatf(" %0d-%0d", lo, hi)};
        if (events_from(f, w1) == 0)
          kept = {kept, $sformatf(" %0d", f)};
        if (events_from(f, w1) > 0 && lo < COVER_LOST)
          fail($sformatf("the coverage window leaves flow 0.%0d only %0d underruns by the model after its first read, too few to judge",
                         f, lo));
        if (hi == 0 && growth != 0)
          fail($sformatf("UNDERRUN[0][%0d] grows by %0d after the coverage window, but the flow keeps its coverage by the model",
                         f, growth));
        if (hi > 0 && (growth < lo || growth > hi))
          fail($sformatf("UNDERRUN[0][%0d] grows by %0d after the coverage window, the model gives %0d to %0d (underruns presented from cycle %0d or %0d on)",
                         f, growth, lo, hi, seen_first[f], sent_first[f]));
      end
      note($sformatf("check scan: window from cycle %0d, flows keeping their coverage by the model:%s; UNDERRUN[0][*] grows by%s, the model gives%s",
                     scan_rise, (kept == "") ? " none" : kept, seen, model));
    end

    // a reset clears the counters
    reset_dut(4);
    scan_phase = 1'b0;
    wait_cycles(4);
    for (int f = 0; f < FLOWS; f++) begin
      /*verilator unroll_disable*/
      ck_eq(a_flow(0, f, R_UNDERRUN), 'hFFFF, 0, $sformatf("UNDERRUN[0][%0d]", f));
    end
    ck_run("underruns after the coverage window and a reset");
  endtask

  task automatic t_reset_mid();
    longint c0;
    longint released;
    longint held[4];
    watchdog = 24000;
    boot();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
    end
    routes_own();
    cfg_apply();
    c0 = cyc + 16;
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(fl / FLOWS, fl % FLOWS, 64'd80_000_000 + longint'(fl) * 333_333, 32,
                         c0 + 32 * (fl % FLOWS) + 8 * (fl / FLOWS), 8));
    end
    wait_state('1, FS_LOCKED, 1500, "playing");
    wait_cycles(300);

    // four cycles of rst_n, accesses already waiting when it rises
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    flush_req = 1'b1;
    shadow_reset();
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      under_slack[fl] = 0;
    end
    jump_pend = 1'b0;
    load_q.delete();
    read_drops_exp = 0;
    @(posedge clk);
    ck_eq(A_ID, 'hFFFF_FFFF, ID_VALUE, "ID");
    ck_eq(A_FLOWS, 'hFFFF_FFFF, FLOWS, "FLOWS");
    ck_eq(A_READ_DROPS, 'hFFFF_FFFF, 0, "READ_DROPS");
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      ck_eq(a_stream_en(p), 'hFF, 0, $sformatf("STREAM_EN[%0d]", p));
    end
    ck_eq(a_part(2, R_LOOP), 'h1FF, 'h108, "LOOP[2]");
    ck_issue();
    held[0] = pk_first.size() - 1;
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      held[p] = data_packet(p, 0, 64'd80_000_000 + longint'(p * FLOWS) * 333_333 + 4 * 32, 16, 5, PO_UNKNOWN, 0);
      send_now(int'(held[p]));
    end
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cyc;
    note("rst_n held low for 4 cycles in mid-traffic");
    ck_run("registers read in the first cycle after reset");
    ck_reset_values(1);
    ck_run("register values after reset");
    fit_targets();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      held[p] = pk_hcyc[held[p]];
      if (held[p] < released || held[p] > released + 5)
        fail($sformatf("port %0d took the beat waiting over the reset %0d cycles after rst_n rose", p,
                       held[p] - released));
    end
    note("check reset: the beats presented in the first cycle after rst_n rose were taken within 5 cycles");
    check_ref_after_reset(released);
    for (int p = 1; p < 4; p++) begin
      /*verilator unroll_disable*/
      if (x_unknown[p] != 1)
        fail($sformatf("port %0d packet waiting over the reset was not taken", p));
    end

    // traffic resumes on the same streams, with gains whose low bits reach the rounding
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, EVERY);
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_write(a_flow(p, f, R_GAIN), 32'(rnd_range('h0C00, 'h13FF) | 1));
      end
    end
    routes_own();
    cfg_apply();

    // The packets fill about 2048 cycles of playout at every FLOWS, which the
    // count of checked samples at the end needs. Gaps in the beats move packet
    // ends against the visits, so that a flag set meets a clear of the same flow.
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = 15;
    end
    c0 = cyc + 16;
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      void'(plan_nominal(fl / FLOWS, fl % FLOWS, 64'd80_000_000 + longint'(fl) * 333_333 + 4 * 32, 32,
                         c0 + 32 * (fl % FLOWS) + 8 * (fl / FLOWS), (2048 / FLOWS - RING / 2 + 31) / 32));
    end
    wait_state('1, FS_LOCKED, 1500, "playing after reset");
    wait_all_sent();
    wait_state('1, FS_SILENT, 2500, "drained");
    wait_cycles(16);
    check_counters("counters after reset", '1);
    check_samples(20000);
    scan_check();
    scan_cover_check();
  endtask

  task automatic random_traffic(input longint stop_at);
    int     p;
    int     f;
    int     kind;
    int     n;
    int     id;
    longint abs_t;
    while (cyc < stop_at) begin
      p = rnd_range(0, 3);
      f = rnd_range(0, FLOWS - 1);
      n = rnd_range(MIN_SAMPLES, RING);
      abs_t = 64'd100_000_000 + longint'(p * FLOWS + f) * 10_000 + cyc / FLOWS + rnd_range(-40, 120);
      if (asap_q[p].size() < 3) begin
        kind = rnd_range(0, 9);
        id = data_packet(p, f, abs_t, n, rnd(), PO_NONE, 0);
        case (kind)
          0: words[pk_first[id]][31:28] = 4'(rnd_range(2, 15));
          1: words[pk_first[id] + 1] = rnd();
          2: pk_nw[id] = rnd_range(1, pk_nw[id]);
          3: for (int i = 0; i < rnd_range(1, 9); i++) begin
            /*verilator unroll_disable*/
               put_word(id, rnd());
          end
          default: ;
        endcase
        send_now(id);
      end
      if (rnd_range(0, 15) == 0) begin
        for (int i = 0; i < rnd_range(1, 6); i++) begin
          /*verilator unroll_disable*/
          case (rnd_range(0, 7))
            0: cmd_write(a_route(rnd_range(0, 3), rnd_range(0, FLOWS - 1)), rnd());
            1: cmd_write(a_flow(rnd_range(0, 3), rnd_range(0, FLOWS - 1), R_GAIN), rnd());
            2: cmd_write(a_flow(rnd_range(0, 3), rnd_range(0, FLOWS - 1), R_TARGET_FILL), rnd_range(1, RING - 1));
            3: cmd_write(a_part(rnd_range(0, 3), R_LOOP), rnd());
            4: cmd_write(A_REF_TIME, rnd());
            5: cmd_write(a_stream_en(rnd_range(0, 3)), rnd());
            default: cmd_read(16'(rnd()));
          endcase
        end
        void'(cfg_flush());
      end
      for (int fl = 0; fl < NFL; fl++) begin
        /*verilator unroll_disable*/
        st[fl] = FS_FREE;
      end
      wait_cycles(rnd_range(4, 40));
    end
  endtask

  task automatic t_reset_min();
    longint c0;
    longint released;
    watchdog = 25000;
    boot();

    // random start state
    tag_free  = 1'b1;
    rd_strict = 1'b0;
    stat_mode = 2;
    stat_pct  = rnd_range(10, 90);
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = rnd_range(0, 40);
      for (int f = 0; f < FLOWS; f++) begin
        /*verilator unroll_disable*/
        cmd_write(a_stream_id(p, f), sid_m[p * FLOWS + f]);
      end
      cmd_write(a_stream_en(p), rnd());
    end
    void'(cfg_flush());
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      st[fl] = FS_FREE;
    end
    random_traffic(cyc + rnd_range(1500, 5000));
    wait_cycles(rnd_range(0, 7));
    note($sformatf("random traffic until cycle %0d, then the shortest reset", cyc));

    reset_dut(4);
    released = cyc;
    tag_free  = 1'b0;
    rd_strict = 1'b1;
    stat_mode = 0;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = 0;
    end
    wait_cycles(4);
    ck_reset_values();
    ck_run("register values after the shortest reset");
    fit_targets();
    check_ref_after_reset(released);

    // the first packets play as after a clean reset
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      streams(p, 8'h0F);
    end
    routes_own();
    cfg_apply();
    c0 = cyc + 16;
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < 4; f++)
        void'(plan_nominal(p, f, 64'd100_000_000 + longint'(p * FLOWS + f) * 10_000 + cyc / FLOWS + 200, 32,
                           c0 + 32 * f + 8 * p, 6));
    end
    wait_state(per_part(32'h0F0F_0F0F), FS_LOCKED, 1500, "playing after reset");
    wait_all_sent();
    wait_state(per_part(32'h0F0F_0F0F), FS_SILENT, 2500, "drained");
    wait_cycles(16);
    check_counters("counters after the shortest reset", per_part(32'h0F0F_0F0F));
    check_samples(8000);
  endtask

  // ==========================================================================
  // Test: packet format, stream table, register map, gain and sums
  // ==========================================================================

  // a malformed packet of port p aimed at the gap [s, s + 8) of flow fl
  function automatic int bad_packet(input int p, input int fl, input longint abs_t, input int kind);
    int id;
    case (kind)
      0: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 91, PO_FORMAT, 0);
        words[pk_first[id]][31:28] = 4'h2;
      end
      1: id = data_packet(p, fl % FLOWS, abs_t, 3, 92, PO_FORMAT, 0);
      2: id = data_packet(p, fl % FLOWS, abs_t, RING + 1, 93, PO_FORMAT, 0);
      3: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 94, PO_FORMAT, 0);
        pk_nw[id] = 4;
      end
      4: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 95, PO_ERROR, 0);
        pk_nw[id] = 11;
      end
      5: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 96, PO_ERROR, 0);
        for (int i = 0; i < 6; i++) begin
          /*verilator unroll_disable*/
          put_word(id, rnd());
        end
      end
      6: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 97, PO_UNKNOWN, 0);
        words[pk_first[id] + 1] = 32'h0BAD_0000 | (p << 8);
      end
      7: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 98, PO_FORMAT, 0);
        pk_nw[id] = 2;
      end
      8: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 99, PO_FORMAT, 0);
        words[pk_first[id]][15:0] = 16'h0000;
      end
      9: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 101, PO_ERROR, 0);
        put_word(id, rnd());
        put_word(id, rnd());
      end
      default: begin
        id = data_packet(p, fl % FLOWS, abs_t, 8, 100, PO_ERROR, 0);
        for (int i = 0; i < 41; i++) begin
          /*verilator unroll_disable*/
          put_word(id, rnd());
        end
      end
    endcase
    return id;
  endfunction

  function automatic int cfg_packet(input int size, input int outcome);
    int id;
    id = new_packet(0, FL_CFG, 0, 0, outcome, 0);
    put_word(id, {4'h1, 12'h0, 16'(size)});
    put_word(id, CFG_STREAM_ID);
    put_word(id, {16'h0, 16'(seq_next)});
    put_word(id, rnd());
    put_word(id, rnd());
    for (int i = HEADER_WORDS; i < size; i += 2) begin
      /*verilator unroll_disable*/
      put_word(id, {2'b01, 14'h0, a_flow(0, LAST, R_GAIN)});
      if (i + 1 < size)
        put_word(id, 32'h1234);
    end
    pk_seq[id] = seq_next;
    if (outcome == PO_CONFIG)
      seq_last = seq_next;
    seq_next = (seq_next + 1) % 65536;
    return id;
  endfunction

  task automatic t_format();
    longint c0;
    longint base1;
    longint base2;
    int     fl;
    int     id;
    int     g;
    int     kind;
    watchdog = 20000;
    boot();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      cmd_write(a_part(p, R_LOOP), 32'h008);
    end
    sid_m[1 * FLOWS + 2] = CFG_STREAM_ID;
    sid_m[2 * FLOWS + 5] = sid_m[2 * FLOWS + 3];
    sid_m[3 * FLOWS + SPARE] = 32'h0C0F_3006;
    streams(0, 8'h0F);
    streams(1, 8'h0F);
    streams(2, 8'h2F);
    streams(3, 16'h000F | 16'(1 << SPARE));
    cmd_write(a_stream_en(3), 32'h0F);
    routes_own();
    cfg_apply();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      gap_pct[p] = 10 + 10 * p;
    end
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      if (fl % FLOWS < 4 && fl != 1 * FLOWS + 1)
        fl_kind[fl] = SK_EDGE;
    end

    // flow 1.1 leaves a gap of 8 after every 24 samples, flow 1.2 is sent by rounds
    c0 = cyc + 16;
    base1 = 64'd120_000_000;
    base2 = 64'd121_000_000;
    for (int j = 0; j < 18; j++) begin
      /*verilator unroll_disable*/
      send_at(data_packet(1, 1, base1 + 32 * j, 24, fl_seed[1 * FLOWS + 1], PO_ACCEPT,
                          (j == 0) ? c0 : c0 + FLOWS * (32 * j + 12)));
    end
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < 4; f++)
        if (!(p == 1 && (f == 1 || f == 2)))
          void'(plan_nominal(p, f, 64'd122_000_000 + longint'(p * FLOWS + f) * 55_555, 32, c0 + 32 * f + 8 * p, 18));
    end

    for (int r = 0; r < 18; r++) begin
      /*verilator unroll_disable*/
      while (cyc < c0 + FLOWS * 32 * r + 40)
        @(posedge clk);

      if (r == 3)
        wait_state(per_part(32'h0F0F_0F0F), FS_LOCKED, 1500, "playing");

      // malformed packets take the gap of flow 1.1 that lies 16 to 48 samples ahead
      kind = r - 3;
      if (kind >= 0 && kind <= 10) begin
        fl = 1 * FLOWS + 1;
        g = 0;
        for (int j = 0; j < 18; j++) begin
          /*verilator unroll_disable*/
          if (g == 0 && tdiff(tm(base1 + 32 * j + 24), rp_now(fl)) >= 16)
            g = 32 * j + 24;
        end
        send_now(bad_packet(1, fl, base1 + g, kind));
      end
      if (r == 10)
        send_now(data_packet(3, SPARE, base1, 16, 98, PO_UNKNOWN, 0));

      // a wrong type on the other ports, with a stream ID that no table holds
      if (r == 5)
        for (int p = 0; p < 4; p += (p == 0) ? 2 : 1) begin
          /*verilator unroll_disable*/
          id = data_packet(p, 0, base1, 8, 90, PO_FORMAT, 0);
          words[pk_first[id]][31:28] = 4'(2 + p);
          words[pk_first[id] + 1] = 32'h0BAD_0F00 | 32'(p);
          send_now(id);
        end

      // a good packet follows at once
      id = data_packet(1, 2, base2 + 32 * r, 32, fl_seed[1 * FLOWS + 2], PO_ACCEPT, 0);
      send_now(id);

      // configuration packets: even size, too long, wrong type, ignored operations, no command
      case (r)
        10: begin
          id = cfg_packet(7, PO_CFG_BAD);
          pk_nw[id] = 2;
          send_now(id);
        end
        11: send_now(cfg_packet(12, PO_CFG_BAD));
        12: send_now(cfg_packet(135, PO_CFG_BAD));
        13: begin
          id = cfg_packet(9, PO_CFG_BAD);
          words[pk_first[id]][31:28] = 4'h3;
          send_now(id);
        end
        14: begin
          cmd_buf.push_back({2'b00, 14'h0, a_flow(0, LAST, R_GAIN)});
          cmd_buf.push_back(32'h4321);
          cmd_buf.push_back({2'b11, 14'h0, a_flow(0, LAST, R_GAIN)});
          cmd_buf.push_back(32'h4321);
          cmd_buf.push_back({2'b11, 14'h0, A_ID});
          cmd_buf.push_back(32'h0);
          void'(cfg_flush());
        end
        15: void'(cfg_flush(1'b1));

        // ends early, then lacks its tlast: the first command still lands
        16, 17: begin
          id = cfg_packet((r == 16) ? 11 : 9, PO_CFG_BAD);
          words[pk_first[id] + 5] = {2'b01, 14'h0, (r == 16) ? a_flow(0, SPARE, R_GAIN) : a_flow(1, LAST, R_GAIN)};
          words[pk_first[id] + 6] = (r == 16) ? 32'h0ABC : 32'h0DEF;
          words[pk_first[id] + 7] = {2'b00, 14'h0, a_flow(0, LAST, R_GAIN)};
          if (r == 16) begin
            words[pk_first[id] + 9] = {2'b00, 14'h0, a_flow(0, LAST, R_GAIN)};
            pk_nw[id] = 9;
          end else begin
            put_word(id, rnd());
            put_word(id, rnd());
          end
          send_now(id);
        end
        default: ;
      endcase
    end
    cfg_wait();
    note("check format: malformed packets dropped, the packets after them taken");

    // register map: unlisted addresses, address bits [1:0], read back
    cmd_write(16'h0040, 32'hFFFF_FFFF);
    cmd_write(a_part(1, 'h01C), 32'hFFFF_FFFF);
    cmd_write(a_part(2, 'h500), 32'hFFFF_FFFF);
    cfg_apply();
    ck_eq(16'h0040, 'hFFFF_FFFF, 0, "unlisted 0x0040");
    ck_eq(16'h0400, 'hFFFF_FFFF, 0, "unlisted 0x0400");
    ck_eq(16'h7FFC, 'hFFFF_FFFF, 0, "unlisted 0x7FFC");
    ck_eq(a_part(1, 'h01C), 'hFFFF_FFFF, 0, "unlisted partition offset 0x01C");
    ck_eq(a_part(2, 'h500), 'hFFFF_FFFF, 0, "unlisted partition offset 0x500");
    ck_eq(16'h0003, 'hFFFF_FFFF, ID_VALUE, "ID at address 0x0003");
    ck_eq(16'(a_flow(0, LAST, R_GAIN) + 2), 'hFFFF, 'h1000,
          $sformatf("GAIN[0][%0d] untouched by dropped or ignored commands", LAST));
    ck_eq(a_flow(0, SPARE, R_GAIN), 'hFFFF, 'h0ABC, $sformatf("GAIN[0][%0d] written before an early tlast", SPARE));
    ck_eq(a_flow(1, LAST, R_GAIN), 'hFFFF, 'h0DEF, $sformatf("GAIN[1][%0d] written before a missing tlast", LAST));
    ck_eq(a_stream_id(1, 2), 'hFFFF_FFFF, CFG_STREAM_ID, "STREAM_ID[1][2]");
    ck_eq(a_stream_id(3, SPARE), 'hFFFF_FFFF, 32'h0C0F_3006, $sformatf("STREAM_ID[3][%0d]", SPARE));
    ck_eq(a_stream_en(2), 'hFF, 'h2F, "STREAM_EN[2]");
    ck_eq(a_stream_en(3), 'hFF, 'h0F, "STREAM_EN[3]");
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      ck_eq(a_part(p, R_LOOP), 'h1FF, 'h008, $sformatf("LOOP[%0d]", p));
    end
    ck_run("register map");

    // gains and sums over partitions
    cmd_write(a_flow(0, 0, R_GAIN), 32'h2000);
    cmd_write(a_flow(1, 0, R_GAIN), 32'h1800);
    cmd_write(a_flow(2, 0, R_GAIN), 32'h0800);
    cmd_write(a_flow(3, 0, R_GAIN), 32'hFFFF);
    cmd_write(a_flow(1, 3, R_GAIN), 32'h0000);
    cmd_write(a_flow(2, 1, R_GAIN), 32'h0001);
    cmd_write(a_route(0, 0), 32'hF);
    cmd_write(a_route(1, 0), 32'h6);
    cmd_write(a_route(2, 1), 32'h0);
    cmd_write(16'(a_route(3, 1) + 2), 32'hA);
    cmd_write(a_route(3, 2), 32'h5);
    cmd_write(a_route(2, 3), 32'h7);
    cmd_write(a_route(0, 3), 32'h9);
    cfg_apply();
    ck_eq(a_flow(3, 0, R_GAIN), 'hFFFF, 'hFFFF, "GAIN[3][0]");
    ck_eq(a_route(3, 1), 'hF, 'hA, "ROUTE[3][1]");
    ck_eq(a_route(0, 0), 'hF, 'hF, "ROUTE[0][0]");
    ck_run("gain and route read back");
    note("gains and sums over partitions applied");

    wait_all_sent();
    wait_state(per_part(32'h0F0F_0F0F), FS_SILENT, 3000, "drained");
    wait_cycles(16);
    check_counters("format counters", per_part(32'h0F2F_0F0F) | fl_bit(3, SPARE));
    check_samples(15000);
  endtask

  // ==========================================================================
  // Tests: header and end tests, aligning packets, crossfades and flushes
  // ==========================================================================

  // Flow 0 of port 0 alone, played on output 0, with the loop off. The
  // visit helpers below hold while the flow plays without a load or a
  // correction, so that its visits follow each other FLOWS cycles apart.
  task automatic single_flow(input int target, input logic [31:0] loop);
    boot();
    streams(0, 16'h0001);
    cmd_write(a_flow(0, 0, R_TARGET_FILL), target);
    cmd_write(a_part(0, R_LOOP), loop);
    cfg_apply();
  endtask

  // take-up of the visit j visits after the last one seen of flow fl; it
  // reads rp = rp[fl] + j - 1 and writes rp[fl] + j two cycles later
  function automatic longint visit_ahead(input int fl, input int j);
    return take_up(vis_q[fl][vis_q[fl].size() - 1]) + longint'(j) * FLOWS;
  endfunction

  // A packet whose beat 3 is taken in cycle c, with its beats back to back,
  // is due in cycle c - 4. The bench checks that the port kept to it.
  task automatic check_beat3(input int id, input longint c, input string what);
    while (pk_ecyc[id] < 0)
      @(posedge clk);
    if (pk_hcyc[id] + ALIGN_BEAT != c)
      fail($sformatf("%s: beat 3 taken in cycle %0d, planned for cycle %0d", what, pk_hcyc[id] + ALIGN_BEAT, c));
  endtask

  // ---------------------------------------------------------------- overflow bound
  // A packet is sent so that its header test finds s + n - rp = excess. Its
  // beat 3 is taken 3 cycles after the take-up of a visit, so that the test
  // reads the rp of that visit and the next write of rp lies 3 cycles after
  // the read.
  task automatic bound_packet(input int excess, input int outcome, output int id);
    int     j;
    int     r;
    longint u;
    j = 1;
    while (visit_ahead(0, j) + 3 - 4 < cyc + 4)
      j++;
    u = visit_ahead(0, j);
    r = tm(rp[0] + j);
    id = data_packet(0, 0, longint'(tm(r + excess - 8)), 8, fl_seed[0] + excess, outcome, u - 1);
    send_at(id);
    check_beat3(id, u + 3, $sformatf("packet at s + n - rp = %0d", excess));
    note($sformatf("packet %0d: s 0x%07h, n 8, header test against rp 0x%07h, s + n - rp = %0d", id, pk_start[id], r,
                   excess));
  endtask

  task automatic t_overflow_bound();
    int id;
    watchdog = 8000 + FLOWS * 2 * RING;
    single_flow(20, 32'h008);
    send_now(data_packet(0, 0, 64'd1000, 40, fl_seed[0], PO_ACCEPT, 0));
    wait_state(fl_bit(0, 0), FS_LOCKED, 1500, "playing");
    while (tdiff(rp[0], 1008) < 0)
      @(posedge clk);

    // one position past the bound, then the bound itself
    bound_packet(RING, PO_OVER, id);
    wait_cycles(12);
    ck_eq(a_flow(0, 0, R_ACCEPTED), 'hFFFF, 1, "ACCEPTED[0][0] after s + n - rp = RING");
    ck(a_flow(0, 0, R_DROPS), 16, 'hFF, 1, 1, "DROPS overflow[0][0] after s + n - rp = RING");
    ck_run("overflow bound at RING");
    bound_packet(RING - 1, PO_ACCEPT, id);
    wait_cycles(12);
    ck_eq(a_flow(0, 0, R_ACCEPTED), 'hFFFF, 2, "ACCEPTED[0][0] after s + n - rp = RING - 1");
    ck(a_flow(0, 0, R_DROPS), 16, 'hFF, 1, 1, "DROPS overflow[0][0] after s + n - rp = RING - 1");
    ck_run("overflow bound at RING - 1");

    wait_all_sent();
    wait_state(fl_bit(0, 0), FS_SILENT, FLOWS * (RING + 40), "drained");
    wait_cycles(16);
    if (locks[0] != 1)
      fail($sformatf("flow 0.0 started %0d times", locks[0]));
    check_counters("overflow bound counters", fl_bit(0, 0));
    check_samples(40 + 8);
  endtask

  // ---------------------------------------------------------------- end test
  // Flow p.0 plays packet A and runs dry at the visit V that reads rp =
  // head. Packet B starts at head and its last beat is taken `lead` cycles
  // before the take-up of V, so that its end test falls 5 - `lead` cycles
  // after the take-up. B must count as late, because V read head before B
  // could raise it.
  task automatic end_round(input int p, input longint base, input int lead);
    int     fl;
    int     id;
    int     j;
    longint u;
    longint due;
    int     acc0;
    int     late0;
    fl = p * FLOWS;
    send_now(data_packet(p, 0, base, 40, fl_seed[fl] + int'(base), PO_ACCEPT, 0));
    wait_state(fl_bit(p, 0), FS_LOCKED, 1500, "playing");
    acc0  = x_acc[fl];
    late0 = x_late[fl];

    // B has 13 words, 7 beats, so beat 0 is taken 6 cycles before the last
    j   = 0;
    u   = 0;
    due = 0;
    while (due < cyc + 40) begin
      @(posedge clk);
      j   = tdiff(tm(base + 40), rp[fl]) + 1;
      u   = visit_ahead(fl, j);
      due = u - lead - 7;
    end
    id = data_packet(p, 0, base + 40, 8, fl_seed[fl] + 7, PO_LATE, due);
    send_at(id);
    while (pk_ecyc[id] < 0)
      @(posedge clk);
    if (pk_ecyc[id] != u - lead)
      fail($sformatf("end test round on flow %0d.0: last beat taken in cycle %0d, planned for cycle %0d", p, pk_ecyc[id],
                     u - lead));
    wait_state(fl_bit(p, 0), FS_SILENT, 400, "dry");
    if (drain_u[fl] != u)
      fail($sformatf("end test round on flow %0d.0: the visit that ran the flow dry was taken up in cycle %0d, planned for cycle %0d",
                     p, drain_u[fl], u));
    note($sformatf("flow %0d.0, packet %0d at head 0x%07h: last beat in cycle %0d, end test in cycle %0d, the visit that finds head = rp taken up in cycle %0d",
                   p, id, pk_start[id], pk_ecyc[id], pk_ecyc[id] + 5, u));
    wait_cycles(16);
    ck_eq(a_flow(p, 0, R_ACCEPTED), 'hFFFF, acc0,
          $sformatf("ACCEPTED[%0d][0] after an end test %0d cycles after the take-up", p, 5 - lead));
    ck(a_flow(p, 0, R_DROPS), 0, 'hFF, late0 + 1, late0 + 1,
       $sformatf("DROPS late[%0d][0] after an end test %0d cycles after the take-up", p, 5 - lead));
    ck_eq(a_flow(p, 0, R_FILL), 'h1FFFF, 0,
          $sformatf("FILL[%0d][0] after an end test %0d cycles after the take-up", p, 5 - lead));
    ck_run($sformatf("end test %0d cycles after the take-up on partition %0d", 5 - lead, p));
  endtask

  // three rounds on flow p.0, then a realignment
  task automatic end_rounds(input int p);
    int fl;
    fl = p * FLOWS;
    end_round(p, 64'd1000, 2);
    end_round(p, 64'd3000, 3);
    end_round(p, 64'd5000, 4);

    // a later packet in the slot of the first late one aligns and plays
    send_now(data_packet(p, 0, 64'd1040 + RING * 8, 24, fl_seed[fl] + 9, PO_ACCEPT, 0));
    wait_state(fl_bit(p, 0), FS_LOCKED, 1500, "playing again");
    wait_all_sent();
    wait_state(fl_bit(p, 0), FS_SILENT, FLOWS * (RING + 40), "drained");
    wait_cycles(16);
    if (locks[fl] != 4)
      fail($sformatf("flow %0d.0 started %0d times, expected 4", p, locks[fl]));
    check_counters($sformatf("end test counters of partition %0d", p), fl_bit(p, 0));
    check_samples(longint'(p + 1) * (3 * 40 + 24));
  endtask

  // Each partition has its own writer, so the rounds run on flow 0 of every
  // port in turn. Flow p.0 is played at slot 0 of output p.
  task automatic t_end_unaligned();
    watchdog = 4 * (12000 + FLOWS * 600);
    single_flow(20, 32'h008);
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      if (p > 0) begin
        streams(p, 16'h0001);
        cmd_write(a_flow(p, 0, R_TARGET_FILL), 20);
        cmd_write(a_part(p, R_LOOP), 32'h008);
        cmd_write(a_route(p, 0), 32'(1 << p));
        cfg_apply();
      end
      end_rounds(p);
    end
  endtask

  // ---------------------------------------------------------------- aligning packets
  // At the default target of RING / 2, an aligning packet may hold at most
  // RING / 2 - 1 samples.
  task automatic t_align_fit();
    int target;
    int id;
    watchdog = 10000 + FLOWS * 2 * RING;
    target = RING / 2;
    single_flow(target, 32'h008);

    id = data_packet(0, 0, 64'd10000, RING - 1, fl_seed[0], PO_OVER, 0);
    send_now(id);
    wait_sent(0);
    wait_cycles(16);
    ck(a_flow(0, 0, R_DROPS), 16, 'hFF, 1, 1, $sformatf("DROPS overflow[0][0] after %0d samples at target %0d", RING - 1, target));
    ck_eq(a_flow(0, 0, R_ACCEPTED), 'hFFFF, 0, "ACCEPTED[0][0] after an aligning packet that overflows");
    ck_eq(a_flow(0, 0, R_FILL), 'h1FFFF, 0, "FILL[0][0] after an aligning packet that overflows");
    ck_run("aligning packet of RING - 1 samples");

    send_now(data_packet(0, 0, 64'd10500, RING - target, fl_seed[0] + 1, PO_OVER, 0));
    wait_sent(0);
    wait_cycles(16);
    ck(a_flow(0, 0, R_DROPS), 16, 'hFF, 2, 2, $sformatf("DROPS overflow[0][0] after n + target = %0d", RING));
    ck_eq(a_flow(0, 0, R_FILL), 'h1FFFF, 0, "FILL[0][0] after a second aligning packet that overflows");
    ck_run("aligning packet at n + target = RING");

    // the largest packet that aligns plays at its own times
    send_now(data_packet(0, 0, 64'd11000, RING - 1 - target, fl_seed[0] + 2, PO_ACCEPT, 0));
    wait_state(fl_bit(0, 0), FS_LOCKED, 1500, "playing");
    if (lock_t[0] != 11000)
      fail($sformatf("flow 0.0 starts at time %0d, expected 11000", lock_t[0]));
    wait_all_sent();
    wait_state(fl_bit(0, 0), FS_SILENT, FLOWS * (RING + 40), "drained");
    wait_cycles(16);
    check_counters("aligning packet counters", fl_bit(0, 0));
    check_samples(RING - 1 - target);
  endtask

  // ---------------------------------------------------------------- crossfade cover
  // Flow 0.0 runs far above a target of 20 with the loop off, so that its
  // accumulator saturates, and the loop is then switched on. From COVER_GAPS
  // on, the last COVER_HOLE times of every COVER_BLOCK are never sent, and the
  // crossfades that the drops start meet the gaps. Each step must mix in the
  // old sample only where the interval covers it.
  localparam int COVER_FIRST = 50000;
  localparam int COVER_LOOP  = 50344;
  localparam int COVER_GAPS  = 50384;
  localparam int COVER_BLOCK = 32;
  localparam int COVER_HOLE  = 6;
  localparam int COVER_END   = COVER_GAPS + 48 * COVER_BLOCK;

  task automatic t_fade_cover();
    int     t;
    int     n;
    int     lead;
    bit     loop_set;
    watchdog = 10000 + FLOWS * (COVER_END - COVER_FIRST + 2 * RING);
    corr_gap[0] = 8;
    single_flow(20, 32'h00F);
    lead = RING / 2 - 4;

    // first packets at once, then each as playout comes within lead of it
    t = COVER_FIRST;
    loop_set = 1'b0;
    while (t < COVER_END) begin
      if (t - COVER_FIRST >= lead) begin
        wait_state(fl_bit(0, 0), FS_LOCKED, 1500, "playing");
        while (tdiff(t, rp_now(0)) > lead) begin
          @(posedge clk);
          if (!loop_set && tdiff(rp_now(0), COVER_LOOP) >= 0) begin
            cmd_write(a_part(0, R_LOOP), 32'h10F);
            void'(cfg_flush());
            loop_set = 1'b1;
          end
        end
      end
      n = 8;
      if (t >= COVER_GAPS && (t - COVER_GAPS) % COVER_BLOCK == 16)
        n = COVER_BLOCK - COVER_HOLE - 16;
      send_now(data_packet(0, 0, longint'(t), n, fl_seed[0], PO_ACCEPT, 0));
      t += n;
      if (t >= COVER_GAPS && (t - COVER_GAPS) % COVER_BLOCK == COVER_BLOCK - COVER_HOLE)
        t += COVER_HOLE;
    end

    // loop off again before the stream ends, so that the drain makes no insert
    cmd_write(a_part(0, R_LOOP), 32'h00F);
    cfg_apply();
    wait_all_sent();
    wait_state(fl_bit(0, 0), FS_SILENT, FLOWS * (RING + 40), "drained");
    wait_cycles(16);
    note($sformatf("check crossfade cover: %0d drops, %0d steps whose old sample lay in a gap, %0d visits in gaps",
                   n_drop[0], fade_bare[0], x_under[0]));
    if (n_drop[0] < 8)
      fail($sformatf("flow 0.0 made only %0d drops", n_drop[0]));
    if (fade_bare[0] < 3)
      fail($sformatf("only %0d crossfade steps had their old sample in a gap", fade_bare[0]));
    check_counters("crossfade cover counters", fl_bit(0, 0));
    check_samples(COVER_END - COVER_FIRST - 48 * COVER_HOLE - n_drop[0] - 8);
  endtask

  // ---------------------------------------------------------------- flush length
  // Flow 2.1 plays a stream of 16-sample packets. Packet A ends at beat 2
  // with its first sample, so the front end ends it with the error flag, and
  // packet B of RING - 4 samples, which overflows on its own, starts in the
  // next cycle. A must keep its own length of 9 samples.
  task automatic t_flush_length();
    int     fl;
    int     a_id;
    int     b_id;
    int     s;
    longint c0;
    longint due;
    watchdog = 12000 + FLOWS * 16 * 24;
    boot();
    streams(2, 16'h0002);
    routes_own();
    cmd_write(a_part(2, R_LOOP), 32'h008);
    cfg_apply();
    fl = 2 * FLOWS + 1;
    c0 = cyc + 16;
    void'(plan_nominal(2, 1, 64'd70_000_000, 16, c0, 24));
    wait_state(fl_bit(2, 1), FS_LOCKED, 1500, "playing");

    // A lies beyond every packet sent so far, and later ones overwrite its sample
    while (cur[2] >= 0 || (sched_q[2].size() > 0 && pk_due[sched_q[2][0]] < cyc + 24))
      @(posedge clk);
    due = cyc + 4;
    s = tm(pk_start[sched_q[2][0]] + 4);
    if (tdiff(tm(s + 9), rp_now(fl)) > RING - 2)
      fail($sformatf("packet A at 0x%07h would not fit ahead of rp 0x%07h", s, rp_now(fl)));
    a_id = data_packet(2, 1, longint'(s), 9, 41, PO_ERROR, due);
    pk_nw[a_id] = HEADER_WORDS + 1;
    b_id = data_packet(2, 1, longint'(tm(s + 8)), RING - 4, 42, PO_OVER, due);
    send_at(a_id);
    send_at(b_id);
    while (pk_ecyc[b_id] < 0)
      @(posedge clk);
    if (pk_hcyc[b_id] != pk_ecyc[a_id] + 1)
      fail($sformatf("packet B's first beat taken in cycle %0d, A's last in cycle %0d", pk_hcyc[b_id], pk_ecyc[a_id]));
    note($sformatf("packet A (s 0x%07h, n 9) ends at beat 2 in cycle %0d, packet B (n %0d) starts in cycle %0d",
                   s, pk_ecyc[a_id], RING - 4, pk_hcyc[b_id]));
    wait_cycles(16);
    ck(a_flow(2, 1, R_DROPS), 16, 'hFF, 1, 1, "DROPS overflow[2][1] after a flush and a long packet");
    ck(a_flow(2, 1, R_DROPS), 24, 'hFF, 1, 1, "DROPS error[2][1] after a flush and a long packet");
    ck_run("flush length");

    wait_all_sent();
    wait_state(fl_bit(2, 1), FS_SILENT, FLOWS * (RING + 40), "drained");
    wait_cycles(16);
    if (locks[fl] != 1 || x_acc[fl] != 24)
      fail($sformatf("flow 2.1 started %0d times and took %0d packets", locks[fl], x_acc[fl]));
    check_counters("flush length counters", fl_bit(2, 1));
    check_samples(24 * 16);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_list[$];
  bit    test_live;
  bit    bench_ready;

  // bench state back to its power-up values, then as bench_init sets it
  function automatic void bench_clear();
    words.delete();
    pk_first.delete();
    pk_nw.delete();
    pk_port.delete();
    pk_flow.delete();
    pk_start.delete();
    pk_len.delete();
    pk_out.delete();
    pk_stall.delete();
    pk_seq.delete();
    pk_gate.delete();
    pk_pass.delete();
    pk_hold.delete();
    pk_loop.delete();
    pk_due.delete();
    pk_hcyc.delete();
    pk_ecyc.delete();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      sched_q[p].delete();
      asap_q[p].delete();
      for (int s = 0; s < FLOWS; s++)
        route_m[p][s] = 0;
    end
    cur        = '{default: 0};
    beat       = '{default: 0};
    nbeat      = '{default: 0};
    stall_left = '{default: 0};
    gap_pct    = '{default: 0};
    beats_acc  = '{default: 0};
    flush_req   = 1'b0;
    cfg_tail    = 1'b0;
    in0_back    = 1'b0;
    in0_low     = 0;
    in0_low_max = 0;

    // expected counters and shadows
    x_pkt       = '{default: 0};
    x_pkt_hi    = '{default: 0};
    x_unknown   = '{default: 0};
    x_format    = '{default: 0};
    x_acc       = '{default: 0};
    x_late      = '{default: 0};
    x_taken     = '{default: 0};
    x_over      = '{default: 0};
    x_err       = '{default: 0};
    x_err_hi    = '{default: 0};
    x_under     = '{default: 0};
    samples_acc = '{default: 0};
    gain_m      = '{default: 0};
    tfill_m     = '{default: 0};
    loop_m      = '{default: 0};
    loop_grace  = '{default: 0};
    hold_cnt    = 0;
    hold_on     = 1'b0;

    // flow model
    for (int fl = 0; fl < NFL; fl++) begin
      /*verilator unroll_disable*/
      vmap[fl].delete();
      dsc_start[fl].delete();
      dsc_len[fl].delete();
      dsc_set[fl].delete();
      par_drop[fl][0] = 0;
      par_drop[fl][1] = 0;
      par_ins[fl][0]  = 0;
      par_ins[fl][1]  = 0;
    end
    for (int fl = 0; fl < NFL_Q; fl++) begin
      /*verilator unroll_disable*/
      cap_q[fl].delete();
      probe_cv[fl].delete();
      probe_ck[fl].delete();
      vis_q[fl].delete();
    end
    fl_kind      = '{default: 0};
    fl_seed      = '{default: 0};
    st           = '{default: 0};
    rp           = '{default: 0};
    head         = '{default: 0};
    xf_kind      = '{default: 0};
    xf_i         = '{default: 0};
    visits       = '{default: 0};
    last_corr    = '{default: 0};
    corr_cyc     = '{default: 0};
    drop_due     = '{default: 0};
    corr_gap     = '{default: 0};
    align_rp     = '{default: 0};
    align_cyc    = '{default: 0};
    align_hdr    = '{default: 0};
    align_app    = '{default: 0};
    align_id     = '{default: 0};
    lock_t       = '{default: 0};
    locks        = '{default: 0};
    n_drop       = '{default: 0};
    n_ins        = '{default: 0};
    min_gap      = '{default: 0};
    step_plain   = '{default: 0};
    step_splice  = '{default: 0};
    last_obs     = '{default: 0};
    last_obs_v   = '{default: 0};
    cap_on       = '{default: 0};
    lock_d_min   = 0;
    lock_d_max   = 0;
    under_slack  = '{default: 0};
    probe_on     = '{default: 0};
    void_fade    = '{default: 0};
    probe_vis    = '{default: 0};
    probe_g      = '{default: 0};
    probe_end    = '{default: 0};
    cv_start     = '{default: 0};
    cv_end       = '{default: 0};
    cv_alt_start = '{default: 0};
    cv_alt_end   = '{default: 0};
    cv_amb       = '{default: 0};
    gap_run      = '{default: 0};
    drain_u      = '{default: 0};
    fade_bare    = '{default: 0};
    xf_cand      = '{default: 0};

    // status port
    stat_mode    = 0;
    stat_pct     = 0;
    rd_exp.delete();
    rsp_addr.delete();
    rsp_data.delete();
    rsp_cyc.delete();
    rd_missing   = 0;
    rd_strict    = 1'b0;
    st_state     = 0;
    st_addr      = 16'h0;
    st_seen      = 1'b0;
    st_cyc       = 0;
    st_stalled   = 1'b0;
    st_data_q    = 32'h0;
    st_last_q    = 1'b0;
    seq_next     = 0;
    seq_last     = 0;
    cfg_done_pos.delete();
    cfg_done_n   = 0;
    ack_pos      = 0;
    ack_seq      = 0;
    acks         = 0;
    cfg_hold_seq = 0;
    cfg_loop_seq = '{default: 0};

    // outputs
    rst_age      = 0;
    tag_v        = 1'b0;
    tag_prev     = 0;
    load_q.delete();
    jumps.delete();
    jump_pend    = 1'b0;
    jump_to      = 0;
    jump_cyc     = 0;
    jump_step    = 0;
    load_left    = 0;
    load_cmp.delete();
    load_cycles  = 0;
    load_checked = 0;
    void_seen    = 0;
    tag_free     = 1'b0;
    anc_v        = 1'b0;
    anc_cyc      = 0;
    anc_lin      = 0;
    lref         = 0;
    play_min     = 0;
    play_max     = 0;
    eg_on        = 1'b0;
    eg_count     = '{default: 0};
    eg_cycles    = 0;
    checked      = 0;
    unchecked    = 0;
    known_c      = '{default: 0};
    contrib_c    = '{default: 0};
    take_last    = '{default: 0};
    align_lo     = '{default: 0};
    align_hi     = '{default: 0};
    aligns       = '{default: 0};

    // configuration and register access
    cmd_buf.delete();
    cmd_hold       = 1'b0;
    cmd_loop       = 0;
    ref_loop       = '{default: 0};
    read_drops_exp = 0;
    ck_addr.delete();
    ck_shift.delete();
    ck_mask.delete();
    ck_lo.delete();
    ck_hi.delete();
    ck_name.delete();
    ck_issued      = 0;
    sid_m          = '{default: 0};
    abs_next       = '{default: 0};

    // state of single tests
    load_visit = '{default: 0};
    pc_s.delete();
    pc_n.delete();
    pc_w.delete();
    pc_due.delete();
    f_pkts  = '{default: 0};
    f_lens  = '{default: 0};
    f_exp   = '{default: 0};
    f_table = '{default: 0};
    pr_fl.delete();
    pr_T.delete();
    pr_kp.delete();
    pr_ki.delete();
    pr_id.delete();
    pr_on.delete();
    pe_first.delete();
    pe_num.delete();
    pe_cyc.delete();
    pe_end.delete();
    cv_cycle.delete();
    cv_flow.delete();
    cv_dry = 0;

    // scan windows
    scan_phase = 1'b0;
    scan_shift = 1'b0;
    scan_rise  = 0;
    scan_fault = "";
    scan_id    = 0;
    scan_left  = 0;

    bench_init();
  endfunction

  // The next test of a list starts at a falling edge with rst_n low and the
  // cycle count at 0, as at power-up, so no process at the rising edge sees
  // the state of one test with the DUT of the other. The SRAMs and the flops
  // without reset keep what the last test left, so a chained test meets the
  // DUT as after a reset in operation, not as at power-up.
  task automatic test_restart();
    if (clk)
      @(negedge clk);
    rst_n    = 1'b0;
    scan_en  = 1'b0;
    bench_clear();
    cyc      = 0;
    watchdog = 40000;
  endtask

  function automatic void pass();
    if (failed)
      return;
    if (lock_d_min <= lock_d_max)
      note($sformatf("flows started %0d to %0d cycles after the aligning header's target", lock_d_min, lock_d_max));
    for (int p = 0; p < 4; p++)
      if (aligns[p] > 0)
        note($sformatf("partition %0d: %0d alignments, each applied by the visit taken up %0d to %0d cycles after the last header beat",
                       p, aligns[p], align_lo[p], align_hi[p]));
    test_live = 1'b0;
  endfunction

  initial begin
    string list;
    string name;
    bench_ready = 1'b0;
    test_live = 1'b0;
    failed = 1'b0;
    seed = 1;

    // +test= takes one name or a comma-separated list
    list = "workload";
    void'($value$plusargs("test=%s", list));
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_list.push_back(name);
        name = "";
      end else begin
        name = {name, list.substr(i, i)};
      end
    end
    test_name = test_list[0];

    void'($value$plusargs("seed=%d", seed));
    load_delay = 0;
    void'($value$plusargs("load_shift=%d", load_delay));
    model_fault = "";
    void'($value$plusargs("model_fault=%s", model_fault));
    cover_delay = 0;
    void'($value$plusargs("cover_shift=%d", cover_delay));
    trace = $test$plusargs("trace");
    period_ns = 8.7;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_init();
    note($sformatf("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
    if (load_delay != 0)
      note($sformatf("REF_TIME loads of the refload runs moved at least %0d cycles later", load_delay));
    if (load_delay < 0)
      fail($sformatf("load_shift %0d: loads can only move later", load_delay));
    foreach (test_list[i])
      if (!(test_list[i] inside {"workload", "burst", "odd", "refwrap", "cfgnext", "restart", "statstall", "dup", "second", "reset_mid", "reset_min", "format",
                                 "refload_skip", "refload_lost", "refload_repeat", "refload_multi", "refload_held",
                                 "overflow_bound", "end_unaligned", "align_fit", "fade_cover", "flush_length",
                                 "loop_freeze"}))
        fail($sformatf("unknown test %s", test_list[i]));
    if (!(model_fault inside {"", "sum", "align", "xfade"}))
      fail($sformatf("unknown model fault %s", model_fault));
    if (model_fault != "")
      note($sformatf("model fault %s: the bench's model is wrong on purpose", model_fault));
    if (cover_delay != 0)
      note($sformatf("coverage window moved %0d cycles later", cover_delay));
    bench_ready = 1'b1;
  end

  // tests of the list in order
  initial begin
    wait (bench_ready);
    foreach (test_list[i]) begin
      if (i > 0) begin
        test_restart();
        test_name = test_list[i];
        note($sformatf("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns));
      end
      test_live = 1'b1;
      wait (!test_live);
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // one process a test keeps each compiled function small
  initial forever begin
    wait (test_live);
    if (test_name == "workload") begin
      t_workload();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "burst") begin
      t_burst();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "odd") begin
      t_odd();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refwrap") begin
      t_refwrap();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "cfgnext") begin
      t_cfgnext();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "restart") begin
      t_restart();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "statstall") begin
      t_statstall();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "dup") begin
      t_dup();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "second") begin
      t_second();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "reset_mid") begin
      t_reset_mid();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "reset_min") begin
      t_reset_min();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "format") begin
      t_format();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refload_skip") begin
      t_refload_skip();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refload_lost") begin
      t_refload_lost();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refload_repeat") begin
      t_refload_repeat();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refload_multi") begin
      t_refload_multi();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "refload_held") begin
      t_refload_held();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "overflow_bound") begin
      t_overflow_bound();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "end_unaligned") begin
      t_end_unaligned();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "align_fit") begin
      t_align_fit();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "fade_cover") begin
      t_fade_cover();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "flush_length") begin
      t_flush_length();
      pass();
    end
    wait (!test_live);
  end

  initial forever begin
    wait (test_live);
    if (test_name == "loop_freeze") begin
      t_loop_freeze();
      pass();
    end
    wait (!test_live);
  end

endmodule
