// Read word bench: the core's read word across the crossing, releases 1.6 and 1.7
// recon_ahb's rdata_q samples the core's word (read_data_q in
// recon_ahb_core) on the synchronised acknowledge, so the word may change
// only at the edge of clk where the acknowledge rises ("Eidsvoll-RECON
// interface", section Resets, rst_n, item 3; the crossing's qualified
// scheme). Sign-off's mutants run without assertions, so this bench checks
// the rule itself, cycle by cycle, while PERF_CYCLES counts every cycle of
// clk and software reads it 24 times. It also checks that each read returns
// a value that the counter held during that read.
`timescale 1ns/1ps
module ahb_read_word_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int errors = 0;
  int word_changes = 0;

  always #0.45 clk = ~clk;

  initial begin
    #0.3;
    forever #1.0 hclk = ~hclk;
  end

  // Bus
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'd0;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;

  // Core side: PERF_CYCLES counts every cycle of clk out of reset
  logic core_rst;
  logic hclk_rst;
  logic core_enable;
  logic soft_reset_req;
  logic [10:0] axi_attr;
  logic [31:0] perf_cycles = '0;

  always @(posedge clk) begin
    if (core_rst) perf_cycles <= '0;
    else perf_cycles <= perf_cycles + 32'd1;
  end

  recon_clkrst u_clkrst (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .scan_en(1'b0), .scan_mode(1'b0),
    .enable_ingress(1'b0), .enable_refetch(1'b0), .enable_mc(1'b0), .enable_dq(1'b0), .enable_itx(1'b0),
    .enable_rec(1'b0), .enable_lf(1'b0), .enable_egress(1'b0),
    .core_rst(core_rst), .hclk_rst(hclk_rst),
    .clk_ingress(), .clk_refetch(), .clk_mc(), .clk_dq(), .clk_itx(), .clk_rec(), .clk_lf(), .clk_egress()
  );

  recon_ahb u_ahb (
    .hclk(hclk), .hclk_rst(hclk_rst), .hresetn(hresetn), .scan_en(1'b0),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(3'd2),
    .ahb_hburst(3'd0), .ahb_hprot(4'd0), .ahb_hwdata(hwdata), .ahb_hready(hreadyout),
    .ahb_hreadyout(hreadyout), .ahb_hrdata(hrdata), .ahb_hresp(hresp), .ahb_irq(irq),
    .clk(clk), .core_rst(core_rst), .core_enable(core_enable), .soft_reset_req(soft_reset_req),
    .soft_reset_ack(1'b0), .axi_attr(axi_attr), .fetch_idle(1'b1),
    .status_busy(1'b0), .status_soft_reset(1'b0), .status_frame_open(1'b0), .stream_id(3'd0),
    .error_malformed(1'b0), .error_axi(1'b0), .error_pos(32'd0), .perf_cycles(perf_cycles),
    .perf_mbs(32'd0), .stall_ent(32'd0), .stall_axi(32'd0), .stall_pix(32'd0),
    .frame_done_event(1'b0), .error_event(1'b0)
  );

  // The rule, at every edge of clk out of reset: the core's word changes only
  // at the edge where the acknowledge rises
  logic [31:0] word_before;
  logic ack_before;
  logic watching = 1'b0;
  always @(posedge clk) begin
    #0.05;
    if (watching && !core_rst && u_ahb.core_read_data !== word_before) begin
      word_changes++;
      if (!(u_ahb.read_ack && !ack_before)) begin
        $display("FAIL read word: changed from %h to %h at time %0t with the acknowledge %b before and %b now",
          word_before, u_ahb.core_read_data, $time, ack_before, u_ahb.read_ack);
        errors++;
      end
    end
    word_before = u_ahb.core_read_data;
    ack_before = u_ahb.read_ack;
  end

  // Step the fabric clock
  task automatic hstep();
    @(posedge hclk);
    #0.1;
  endtask

  // One read as a master: the address phase ends at the first edge with
  // hreadyout high, the data phase at the next such edge
  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    logic ready_before;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'd2;
    hwrite = 1'b0;
    do begin
      ready_before = hreadyout;
      hstep();
    end while (!ready_before);
    hsel = 1'b0;
    htrans = 2'd0;
    do begin
      ready_before = hreadyout;
      rdata = hrdata;
      hstep();
    end while (!ready_before);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] last = '0;
    repeat (4) hstep();
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) hstep();
    watching = 1'b1;
    for (int i = 0; i < 24; i++) begin
      repeat (i % 5) hstep();
      low = perf_cycles;
      read(12'h020, value);
      high = perf_cycles;
      if (value < low || value > high || (i > 0 && value <= last)) begin
        $display("FAIL read %0d: PERF_CYCLES read %0d, the counter ran from %0d to %0d, the read before gave %0d",
          i, value, low, high, last);
        errors++;
      end
      last = value;
    end
    $display("read_word: 24 reads, %0d word changes, %0d errors", word_changes, errors);
    if (word_changes < 24) begin
      $display("FAIL read word: %0d word changes for 24 reads of a running counter", word_changes);
      errors++;
    end
    if (errors == 0) $display("AHB READ WORD TEST PASS");
    else $display("AHB READ WORD TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("AHB READ WORD TEST FAIL");
    $finish;
  end

endmodule
