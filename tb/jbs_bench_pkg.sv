// ============================================================================
// jbs_bench_pkg.sv : sample arithmetic and register map for the testbench
// ============================================================================

package jbs_bench_pkg;

  import jbs_pkg::*;

  // The functions carry no_inline_task, so that Verilator calls them rather
  // than copying them into every caller of the testbench.

  // ---------------------------------------------------------------- splice weights
  localparam int XFADE [8] = '{630, 5522, 14563, 26375, 39161, 50973, 60014, 64906};

  // ---------------------------------------------------------------- flow states
  localparam int FS_SILENT = 0;
  localparam int FS_WAIT   = 1;
  localparam int FS_LOCKED = 2;
  localparam int FS_FREE   = 3;

  // ---------------------------------------------------------------- sample kinds
  localparam int SK_HASH = 0;
  localparam int SK_TRI  = 1;
  localparam int SK_FILE = 2;
  localparam int SK_EDGE = 3;

  // values whose sums and gains land on the 16-bit limits
  localparam int EDGES [16] = '{16383, 16384, -16384, -16385, 32767, -32768, 21845, 21844,
                                -21845, -21846, 1, -1, 8191, -8192, 10922, -10923};

  // ---------------------------------------------------------------- packet outcomes
  localparam int PO_ACCEPT  = 0;
  localparam int PO_LATE    = 1;
  localparam int PO_TAKEN   = 2;
  localparam int PO_OVER    = 3;
  localparam int PO_ERROR   = 4;
  localparam int PO_FORMAT  = 5;
  localparam int PO_UNKNOWN = 6;
  localparam int PO_CONFIG  = 7;
  localparam int PO_CFG_BAD = 8;
  localparam int PO_NONE    = 9;

  localparam int TMASK = (1 << TIME_BITS) - 1;

  // ---------------------------------------------------------------- time arithmetic
  function automatic int tm(input longint t);
    /* verilator no_inline_task */
    return int'(t & TMASK);
  endfunction

  // 28-bit two's complement a - b
  function automatic int tdiff(input int a, input int b);
    /* verilator no_inline_task */
    int d;
    d = (a - b) & TMASK;
    if (d >= (1 << (TIME_BITS - 1)))
      d = d - (1 << TIME_BITS);
    return d;
  endfunction

  // ---------------------------------------------------------------- sample arithmetic
  function automatic int sat16(input longint v);
    /* verilator no_inline_task */
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return int'(v);
  endfunction

  function automatic int s_i(input logic [31:0] x);
    /* verilator no_inline_task */
    return int'($signed(x[15:0]));
  endfunction

  function automatic int s_q(input logic [31:0] x);
    /* verilator no_inline_task */
    return int'($signed(x[31:16]));
  endfunction

  function automatic logic [31:0] iq(input int i, input int q);
    /* verilator no_inline_task */
    logic [15:0] li;
    logic [15:0] lq;
    li = 16'(i);
    lq = 16'(q);
    return {lq, li};
  endfunction

  function automatic int gain_one(input int g, input int x);
    /* verilator no_inline_task */
    longint v;
    v = longint'(x) * longint'(g) + 2048;
    return sat16(v >>> 12);
  endfunction

  function automatic logic [31:0] gain_apply(input int g, input logic [31:0] x);
    /* verilator no_inline_task */
    return iq(gain_one(g, s_i(x)), gain_one(g, s_q(x)));
  endfunction

  function automatic int fade_one(input int a, input int b, input int i);
    /* verilator no_inline_task */
    longint v;
    v = longint'(XFADE[i]) * longint'(b - a) + 32768;
    return sat16(longint'(a) + (v >>> 16));
  endfunction

  // a is the old stream's sample, b the new one's
  function automatic logic [31:0] crossfade(input logic [31:0] a, input logic [31:0] b, input int i);
    /* verilator no_inline_task */
    return iq(fade_one(s_i(a), s_i(b), i), fade_one(s_q(a), s_q(b), i));
  endfunction

  function automatic logic [31:0] add_sat(input logic [31:0] a, input logic [31:0] b);
    /* verilator no_inline_task */
    return iq(sat16(longint'(s_i(a)) + s_i(b)), sat16(longint'(s_q(a)) + s_q(b)));
  endfunction

  // ---------------------------------------------------------------- sample generators
  function automatic logic [31:0] mix32(input logic [31:0] x);
    /* verilator no_inline_task */
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7FEB_352D;
    y = y ^ (y >> 15);
    y = y * 32'h846C_A68B;
    y = y ^ (y >> 16);
    return y;
  endfunction

  // I is odd, so a sample is never silence
  function automatic logic [31:0] sample_hash(input int seed, input int t);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix32(mix32(32'(seed)) ^ 32'(t));
    return {h[31:16], h[15:1], 1'b1};
  endfunction

  // Every step is +-step, also at the turns, so that a splice always shows
  // in the output. The values are odd multiples of step / 2 and never 0.
  function automatic int triangle(input longint x, input int step, input int amp);
    /* verilator no_inline_task */
    longint period;
    longint r;
    longint v;
    period = 4 * longint'(amp) / step;
    r = x % period;
    if (r < 0)
      r = r + period;
    if (r < period / 2)
      v = -amp + r * step + step / 2;
    else
      v = amp - (r - period / 2) * step - 3 * step / 2;
    return int'(v);
  endfunction

  function automatic logic [31:0] sample_tri(input int seed, input int t);
    /* verilator no_inline_task */
    return iq(triangle(longint'(t) + seed * 37, 150, 24000), triangle(longint'(t) + seed * 91, 98, 19600));
  endfunction

  function automatic logic [31:0] sample_edge(input int seed, input int t);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix32(mix32(32'(seed)) ^ 32'(t));
    return iq(EDGES[h[3:0]], EDGES[h[7:4]]);
  endfunction

  // ---------------------------------------------------------------- register map
  function automatic logic [15:0] a_stream_en(input int p);
    /* verilator no_inline_task */
    return 16'(32'h0020 + 4 * p);
  endfunction

  function automatic logic [15:0] a_stream_id(input int p, input int f);
    /* verilator no_inline_task */
    return 16'(32'h0100 + 32'h40 * p + 4 * f);
  endfunction

  function automatic logic [15:0] a_route(input int k, input int s);
    /* verilator no_inline_task */
    return 16'(32'h0200 + 32'h40 * k + 4 * s);
  endfunction

  function automatic logic [15:0] a_pkt_count(input int p);
    /* verilator no_inline_task */
    return 16'(32'h0300 + 32'h10 * p);
  endfunction

  function automatic logic [15:0] a_part(input int p, input int offset);
    /* verilator no_inline_task */
    return 16'(32'h8000 + 32'h2000 * p + offset);
  endfunction

  function automatic logic [15:0] a_flow(input int p, input int f, input int offset);
    /* verilator no_inline_task */
    return a_part(p, 32'h20 * f + offset);
  endfunction

  localparam logic [15:0] A_ID         = 16'h0000;
  localparam logic [15:0] A_FLOWS      = 16'h0004;
  localparam logic [15:0] A_REF_TIME   = 16'h0008;
  localparam logic [15:0] A_READ_DROPS = 16'h000C;
  localparam logic [15:0] A_REF_LOOP   = 16'h0010;

  localparam int R_GAIN        = 'h000;
  localparam int R_TARGET_FILL = 'h004;
  localparam int R_ACCEPTED    = 'h008;
  localparam int R_DROPS       = 'h00C;
  localparam int R_UNDERRUN    = 'h010;
  localparam int R_CORRECTIONS = 'h014;
  localparam int R_FILL        = 'h018;
  localparam int R_LOOP        = 'h400;

  function automatic int stream_of(input int p, input int f);
    /* verilator no_inline_task */
    return (p << 16) | f;
  endfunction

endpackage
