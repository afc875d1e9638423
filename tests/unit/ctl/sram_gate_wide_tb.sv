// Clock gate bench of release 1.7's SRAM wrappers
// Release 1.7's copy of sram_gate_tb.sv (release 1.4's bench): the line
// stores' wrapper is recon_sram_256x256, in place of recon_sram_256x128, and
// the rest is the same. The bench drives recon_sram_128x64,
// recon_sram_64x256 and recon_sram_256x256 of release 1.7's patched RTL
// (make wide-source) with one access sequence and checks, in every clk
// cycle, the rule of release 1.4:
// 1. With test_enable 0, the macro's clock (u_macro.clk) rises once in a cycle
//    whose ce or the previous cycle's ce is 1, and not at all in any other
//    cycle. With test_enable 1, it rises once in every cycle.
// 2. After a read, rdata equals the word last written to that address.
// 3. After a macro edge with ce 0, rdata is unknown (the model's rule).
// 4. In a cycle with no macro edge, rdata keeps its value.
// The inputs change 0.1 ns after each rising edge of clk, as from the flops
// that drive them in the design. The bench needs four states (rule 3): run it
// in poppy. Plusargs: +seed=N, +random=N (cycles of random accesses a phase).
`timescale 1ns/1ps
module sram_gate_wide_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int seed = 1;
  int random_cycles = 300;
  int errors = 0;
  int cycle = 0;

  // One stimulus for all three wrappers; each takes the address and data bits it has
  logic test_enable = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [255:0] wdata = '0;

  logic [63:0] rdata0;
  logic [255:0] rdata1;
  logic [255:0] rdata2;

  recon_sram_128x64 u_dut0 (
    .clk(clk), .test_enable(test_enable), .ce(ce), .we(we), .addr(addr[6:0]), .wdata(wdata[63:0]), .rdata(rdata0)
  );
  recon_sram_64x256 u_dut1 (
    .clk(clk), .test_enable(test_enable), .ce(ce), .we(we), .addr(addr[5:0]), .wdata(wdata), .rdata(rdata1)
  );
  recon_sram_256x256 u_dut2 (
    .clk(clk), .test_enable(test_enable), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata2)
  );

  localparam string NAMES [3] = '{"recon_sram_128x64", "recon_sram_64x256", "recon_sram_256x256"};

  // Rising edges of each macro's clock since the last falling edge of clk
  int edges [3] = '{0, 0, 0};
  always @(posedge u_dut0.u_macro.clk) edges[0]++;
  always @(posedge u_dut1.u_macro.clk) edges[1]++;
  always @(posedge u_dut2.u_macro.clk) edges[2]++;

  // The bench's own copy of the memory: the bench reads written words only.
  // Addresses stay below 64, which every wrapper has.
  logic [255:0] ref_mem [64];
  bit written [64];

  // Inputs sampled at the rising edge, and the ce of the edge before
  logic s_ce = 1'b0, s_we = 1'b0, s_te = 1'b0, p_ce = 1'b0;
  logic [7:0] s_addr = '0;
  logic [255:0] s_wdata = '0;
  always @(posedge clk) begin
    p_ce = s_ce;
    s_ce = ce;
    s_we = we;
    s_te = test_enable;
    s_addr = addr;
    s_wdata = wdata;
  end

  // Coverage of the cases the rule speaks of
  int shut = 0;          // cycles with the gate shut (test_enable 0, no access now or before)
  int tail_edges = 0;    // edges with ce 0 after an access (ce_q alone opens the gate)
  int first_edges = 0;   // edges with ce 1 after a cycle with ce 0 (ce alone opens the gate)
  int scan_edges = 0;    // edges with test_enable 1 and no access now or before
  int reads = 0;         // reads checked
  int unknowns = 0;      // edges with ce 0 checked for unknown read data

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, what);
  endtask

  // Read data of wrapper k, widened to 256 bits with its unused bits 0
  function automatic logic [255:0] rd(input int k);
    case (k)
      0: return {192'd0, rdata0};
      1: return rdata1;
      default: return rdata2;
    endcase
  endfunction

  function automatic logic [255:0] word_of(input int k, input logic [255:0] w);
    case (k)
      0: return {192'd0, w[63:0]};
      1: return w;
      default: return w;
    endcase
  endfunction

  function automatic bit all_x(input int k);
    case (k)
      0: return rdata0 === 'x;
      1: return rdata1 === 'x;
      default: return rdata2 === 'x;
    endcase
  endfunction

  // Check the cycle whose rising edge has just passed
  // At the falling edge the macros hold that edge's results, and s_* the
  // inputs it sampled. The first two edges are not checked: ce_q is unknown
  // until the first edge loads it.
  logic [255:0] last_rd [3];
  always @(negedge clk) begin
    bit want;
    cycle++;
    want = s_ce | p_ce | s_te;
    if (cycle > 2) begin
      for (int k = 0; k < 3; k++) begin
        if (edges[k] != (want ? 1 : 0))
          fail($sformatf("%s u_macro.clk rose %0d times, want %0d (ce %b, ce of the cycle before %b, test_enable %b)",
                         NAMES[k], edges[k], want ? 1 : 0, s_ce, p_ce, s_te));
        if (want && s_ce && !s_we && written[s_addr[5:0]] && rd(k) !== word_of(k, ref_mem[s_addr[5:0]]))
          fail($sformatf("%s rdata %h after a read of address %0d, written %h", NAMES[k], rd(k), s_addr,
                         word_of(k, ref_mem[s_addr[5:0]])));
        if (want && !s_ce && !all_x(k))
          fail($sformatf("%s rdata %h after an edge with ce 0, want unknown", NAMES[k], rd(k)));
        if (!want && rd(k) !== last_rd[k])
          fail($sformatf("%s rdata %h -> %h in a cycle with the gate shut", NAMES[k], last_rd[k], rd(k)));
      end
      if (!want) shut++;
      if (!s_ce && p_ce) tail_edges++;
      if (s_ce && !p_ce) first_edges++;
      if (s_te && !s_ce && !p_ce) scan_edges++;
      if (s_ce && !s_we && written[s_addr[5:0]]) reads++;
      if (want && !s_ce) unknowns++;
    end
    if (s_ce && s_we) begin
      ref_mem[s_addr[5:0]] = s_wdata;
      written[s_addr[5:0]] = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      edges[k] = 0;
      last_rd[k] = rd(k);
    end
  end

  // Stimulus: one cycle with an access or without, driven after the rising edge
  task automatic step(input logic c, input logic w, input int a);
    @(posedge clk);
    #0.1;
    ce = c;
    we = c & w;
    addr = 8'(a);
    wdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (!c) begin
      we = $urandom_range(0, 1);
      addr = 8'($urandom_range(0, 255));
    end
  endtask

  task automatic idle(input int n);
    repeat (n) step(1'b0, 1'b0, 0);
  endtask

  // An address already written, for a read
  function automatic int old_addr();
    int a;
    do a = $urandom_range(0, 63); while (!written[a]);
    return a;
  endfunction

  // The gaps between single accesses, in cycles
  int gaps [3] = '{1, 2, 5};

  // The sequence of one phase
  task automatic phase(input logic te);
    @(posedge clk);
    #0.1;
    test_enable = te;
    $display("sram_gate phase test_enable %b: from cycle %0d", te, cycle + 1);
    idle(6);
    // A single write, then a single read of it, each after a gap of 5
    step(1'b1, 1'b1, 5);
    idle(5);
    step(1'b1, 1'b0, 5);
    idle(5);
    // Back-to-back writes of addresses 0 to 15, then back-to-back reads
    for (int a = 0; a < 16; a++) step(1'b1, 1'b1, a);
    idle(2);
    for (int a = 0; a < 16; a++) step(1'b1, 1'b0, a);
    idle(1);
    // Single accesses with gaps of 1, 2 and 5 cycles, reads and writes by turns
    foreach (gaps[g]) begin
      for (int n = 0; n < 6; n++) begin
        if (n % 2 == 0) step(1'b1, 1'b1, 16 + n);
        else step(1'b1, 1'b0, old_addr());
        idle(gaps[g]);
      end
    end
    // Pairs of accesses: read then write, then a gap of 1, 2 or 5
    for (int n = 0; n < 9; n++) begin
      step(1'b1, 1'b0, old_addr());
      step(1'b1, 1'b1, $urandom_range(0, 63));
      idle(gaps[n % 3]);
    end
    // Random accesses, one cycle in three
    for (int n = 0; n < random_cycles; n++) begin
      if ($urandom_range(0, 2) == 0) begin
        if ($urandom_range(0, 1) == 0) step(1'b1, 1'b1, $urandom_range(0, 63));
        else step(1'b1, 1'b0, old_addr());
      end else begin
        idle(1);
      end
    end
    idle(6);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random=%d", random_cycles));
    void'($urandom(seed));
    $display("sram_gate_tb: seed %0d, %0d random cycles a phase", seed, random_cycles);
    phase(1'b0);
    phase(1'b1);
    @(negedge clk);
    @(negedge clk);

    // The run must have met each case the rule speaks of
    $display("cases: %0d cycles shut, %0d edges on ce_q alone, %0d edges on ce alone, %0d edges on test_enable alone, %0d reads, %0d edges with ce 0",
             shut, tail_edges, first_edges, scan_edges, reads, unknowns);
    if (shut == 0) fail("no cycle with the gate shut");
    if (tail_edges == 0) fail("no edge on the previous cycle's ce alone");
    if (first_edges == 0) fail("no edge on ce alone");
    if (scan_edges == 0) fail("no edge on test_enable alone");
    if (reads == 0) fail("no read checked");
    if (unknowns == 0) fail("no edge with ce 0 checked");
    if (errors == 0) $display("SRAM GATE TEST PASS: %0d cycles checked", cycle);
    else $display("SRAM GATE TEST FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000;
    $display("SRAM GATE TEST FAIL: timeout");
    $finish;
  end

endmodule
