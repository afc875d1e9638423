// Access and clock duty of each SRAM macro, around the bench
// The harness counts clk cycles inside a window given by +from_ns and +to_ns
// (the window figures of an earlier run of the same test; with none, the
// whole run). For each wrapper it counts the cycles with ce high (access),
// the cycles with ce high now or one cycle before (clock: release 1.4's gate
// opens for those), and the rising edges at the macro's own clk pin (edges:
// every cycle in release 1.3, the gated clock in release 1.4).
`timescale 1ns/1ps
module duty_harness;

  recon_tb tb ();

  localparam int N = 18;

  // Window: a cycle counts when its rising clk edge lies in [from_ns, to_ns)
  real from_ns;
  real to_ns;
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("to_ns=%f", to_ns)) to_ns = 1.0e18;
  end
  function automatic bit inside_window();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  string name [N];
  logic [N-1:0] ce;
  logic [N-1:0] ce_q;
  longint cycles;
  longint access [N];
  longint clock [N];
  longint edges [N];

  initial begin
    cycles = 0;
    ce_q = '0;
    for (int i = 0; i < N; i++) begin
      access[i] = 0;
      clock[i] = 0;
      edges[i] = 0;
    end
  end

  // One wrapper: its ce, and the rising edges at its macro's clk pin
  `define DUTY_WRAPPER(I, W) \
    initial name[I] = `"W`"; \
    assign ce[I] = tb.dut.W.ce; \
    always @(posedge tb.dut.W.u_macro.clk) if (inside_window()) edges[I] += 1;

  `DUTY_WRAPPER(0, u_cb0)
  `DUTY_WRAPPER(1, u_cb1)
  `DUTY_WRAPPER(2, u_rw_y0)
  `DUTY_WRAPPER(3, u_rw_y1)
  `DUTY_WRAPPER(4, u_rw_c0)
  `DUTY_WRAPPER(5, u_rw_c1)
  `DUTY_WRAPPER(6, u_ls_yi)
  `DUTY_WRAPPER(7, u_ls_ci)
  `DUTY_WRAPPER(8, u_ls_yf0)
  `DUTY_WRAPPER(9, u_ls_yf1)
  `DUTY_WRAPPER(10, u_ls_yf2)
  `DUTY_WRAPPER(11, u_ls_yf3)
  `DUTY_WRAPPER(12, u_ls_cf0)
  `DUTY_WRAPPER(13, u_ls_cf1)
  `DUTY_WRAPPER(14, u_ls_cf2)
  `DUTY_WRAPPER(15, u_ls_cf3)
  `DUTY_WRAPPER(16, u_mbb_r)
  `DUTY_WRAPPER(17, u_mbb_f)

  // Sample ce at each rising clk edge, before the edge's updates, as the macro does
  // ce_q follows every cycle, so the first cycle of the window sees the cycle before it.
  always @(posedge tb.clk) begin
    if (inside_window()) begin
      cycles += 1;
      for (int i = 0; i < N; i++) begin
        if (ce[i] === 1'b1) access[i] += 1;
        if (ce[i] === 1'b1 || ce_q[i] === 1'b1) clock[i] += 1;
      end
    end
    ce_q <= ce;
  end

  // Report when the bench finishes; a zero cycle count is printed as it is,
  // and the script fails it
  function automatic real ratio(longint part, longint whole);
    return whole > 0 ? real'(part) / real'(whole) : 0.0;
  endfunction
  final begin
    real access_sum;
    real clock_sum;
    real edges_sum;
    access_sum = 0.0;
    clock_sum = 0.0;
    edges_sum = 0.0;
    $display("DUTY window_from_ns %0.3f to_ns %0.3f cycles %0d", from_ns, to_ns, cycles);
    for (int i = 0; i < N; i++) begin
      $display("DUTY %s access %0.3f clock %0.3f edges %0.3f counts cycles %0d ce %0d ce_or_ce_q %0d macro_edges %0d",
               name[i], ratio(access[i], cycles), ratio(clock[i], cycles), ratio(edges[i], cycles),
               cycles, access[i], clock[i], edges[i]);
      access_sum += ratio(access[i], cycles);
      clock_sum += ratio(clock[i], cycles);
      edges_sum += ratio(edges[i], cycles);
    end
    $display("DUTY mean access %0.3f clock %0.3f edges %0.3f over %0d wrappers", access_sum / N, clock_sum / N,
             edges_sum / N, N);
  end

endmodule
