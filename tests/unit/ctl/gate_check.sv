// Unit clock gate check
`timescale 1ns/1ps

module gate_check (
  input  logic       clk,
  input  logic       core_rst,
  input  logic       scan_en,
  input  logic [7:0] enable,
  input  logic [7:0] gated
);

  localparam string NAMES [8] = '{"ingress", "refetch", "mc", "dq", "itx", "rec", "lf", "egress"};

  int  edges [8];
  int  shut [8];
  bit  want [8];
  int  cycles = 0;
  int  errors = 0;
  int  shut_min = 0;

  initial begin
    void'($value$plusargs("gate_shut_min=%d", shut_min));
    for (int k = 0; k < 8; k++) begin
      edges[k] = 0;
      shut[k] = 0;
      want[k] = 1'b1;
    end
  end

  // Count the edges that each gate lets through
  for (genvar k = 0; k < 8; k++) begin : g_edges
    always @(posedge gated[k]) edges[k] = edges[k] + 1;
  end

  // Compare each rising edge with the enable that the gate's latch held
  // The latch is open while clk is low, so the value at the falling edge
  // decides the next rising edge: nothing in the design changes an enable
  // while clk is low.
  always @(negedge clk) begin
    if (cycles > 2) begin
      for (int k = 0; k < 8; k++) begin
        if (edges[k] != (want[k] ? 1 : 0)) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("GATE CHECK FAIL: clk_%s gave %0d edges in cycle %0d with enable %0d", NAMES[k], edges[k],
                     cycles, want[k]);
        end
        if (edges[k] == 0) shut[k] = shut[k] + 1;
      end
    end
    for (int k = 0; k < 8; k++) begin
      edges[k] = 0;
      want[k] = (enable[k] | core_rst | scan_en) !== 1'b0;
    end
    cycles = cycles + 1;
  end

  // Report how long each gate was shut, and the verdict
  final begin
    for (int k = 0; k < 8; k++) begin
      $display("gate clk_%s: no edge in %0d of %0d cycles", NAMES[k], shut[k], cycles);
      if (shut[k] < shut_min) begin
        errors = errors + 1;
        $display("GATE CHECK FAIL: clk_%s shut %0d cycles, fewer than %0d", NAMES[k], shut[k], shut_min);
      end
    end
    if (errors == 0 && cycles > 2) $display("GATE CHECK PASS");
    else $display("GATE CHECK FAIL: %0d errors in %0d cycles", errors, cycles);
  end

endmodule

// Check every instance of the clock unit
bind recon_clkrst gate_check u_gate_check (
  .clk(clk),
  .core_rst(core_rst),
  .scan_en(scan_en),
  .enable({enable_egress, enable_lf, enable_rec, enable_itx, enable_dq, enable_mc, enable_refetch, enable_ingress}),
  .gated({clk_egress, clk_lf, clk_rec, clk_itx, clk_dq, clk_mc, clk_refetch, clk_ingress})
);
