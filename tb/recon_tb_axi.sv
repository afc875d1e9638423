// AXI4 read slave for the bench
`timescale 1ns/1ps

module recon_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic [31:0]  cycle,
  input  logic         stall,
  input  logic         hold_r,
  input  logic [31:0]  slverr_burst,
  input  logic [10:0]  attr_expected,
  input  logic         attr_check,
  input  logic [4:0][127:0] frame_beats,
  input  logic         frame_known,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arid,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic [3:0]   axi_rid,
  output logic [31:0]  outstanding,
  output logic [31:0]  bursts,
  output logic [31:0]  beats,
  output logic [31:0]  errors
);

  localparam int MEM_MAX = 262144;
  localparam int QUEUE = 32;
  localparam int LATENCY = 20;

  // Read latency in cycles; the design review's latency study sets it by plusarg
  int latency = LATENCY;

  logic [255:0] mem [0:MEM_MAX-1];
  logic [31:0]  counts [0:3];
  int           mem_words;
  real          period_ns;
  string        test;
  string        vectors;
  string        base;
  int           seed;
  logic [31:0]  random_state;

  // Burst queue, oldest at head
  logic [39:0]  queue_addr [0:QUEUE-1];
  logic [7:0]   queue_len [0:QUEUE-1];
  logic [3:0]   queue_id [0:QUEUE-1];
  logic [31:0]  queue_due [0:QUEUE-1];
  logic [31:0]  queue_number [0:QUEUE-1];
  int           head;
  int           count;
  int           beat;
  logic         r_taken;
  logic         completing;

  // Single-beat bursts that start a 4 KB page: the second halves of split rows are among them
  int           page_singles;

  // Last sample of the request channel
  logic         ar_seen_valid;
  logic         ar_seen_ready;
  logic [63:0]  ar_seen;

  // Fail loudly
  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL: axi: %s (cycle %0d)", message, cycle);
    $error("axi: %s", message);
  endtask

  // Step the bench's own random numbers
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Check one request against the planes of the open frame
  function automatic bit inside_plane(input logic [39:0] address, input int length);
    logic [127:0] geometry;
    int columns;
    int rows;
    logic [39:0] stride;
    logic [39:0] plane_base;
    logic [39:0] offset;
    logic [39:0] row_bytes;
    bit found;
    geometry = frame_beats[0];
    columns = int'(geometry[102:95]) + 1;
    rows = int'(geometry[94:87]) + 1;
    found = 0;
    for (int plane = 0; plane < 3; plane++) begin
      for (int reference = 0; reference < 3; reference++) begin
        plane_base = frame_beats[2 + plane][119 - 40 * reference -: 40];
        stride = (plane == 0) ? 40'(geometry[86:74]) : 40'(geometry[73:61]);
        row_bytes = (plane == 0) ? 40'(16 * columns) : 40'(8 * columns);
        row_bytes = ((row_bytes + 31) / 32) * 32;
        if (stride != 0 && address >= plane_base) begin
          offset = address - plane_base;
          if (offset / stride < ((plane == 0) ? 16 * rows : 8 * rows)
              && offset % stride + 40'(32 * length) <= row_bytes)
            found = 1;
        end
      end
    end
    return found;
  endfunction

  // Load the frame-buffer image
  initial begin
    period_ns = 1.0;
    test = "workload";
    vectors = "tb/vectors";
    seed = 1;
    mem_words = 0;
    head = 0;
    count = 0;
    beat = 0;
    r_taken = 0;
    completing = 0;
    ar_seen_valid = 0;
    ar_seen_ready = 0;
    ar_seen = '0;
    outstanding = 0;
    page_singles = 0;
    bursts = 0;
    beats = 0;
    errors = 0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_rid = 0;
    for (int i = 0; i < 4; i++) counts[i] = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    base = test;
    void'($value$plusargs("stream=%s", base));
    random_state = 32'h9e3779b9 ^ 32'(seed * 7919);
    if (random_state == 0) random_state = 1;
    $readmemh({vectors, "/", base, ".cnt.hex"}, counts);
    mem_words = int'(counts[1]);
    if (mem_words > MEM_MAX) begin
      $display("BENCH FAIL: axi: %0d memory words, the bench holds %0d", mem_words, MEM_MAX);
      $error("memory image too large");
    end
    if (mem_words > 0) $readmemh({vectors, "/", base, ".mem.hex"}, mem, 0, mem_words - 1);
  end

  // Drive both channels half a cycle ahead of the edge
  always @(negedge clk) begin
    if (!rst_n) begin
      head = 0;
      count = 0;
      beat = 0;
      r_taken = 0;
      axi_arready = 0;
      axi_rvalid = 0;
      axi_rlast = 0;
      axi_rresp = 0;
    end else begin

      // Retire the beat taken at the last edge
      if (r_taken) begin
        r_taken = 0;
        axi_rvalid = 0;
        beat = beat + 1;
        if (beat > int'(queue_len[head])) begin
          beat = 0;
          head = (head + 1) % QUEUE;
          count = count - 1;
        end
      end

      // Offer the next read beat
      random_state = next_random(random_state);
      if (!axi_rvalid && count > 0 && cycle >= queue_due[head] && !hold_r
          && !(stall && random_state[3:0] < 4'd5)) begin
        logic [39:0] word;
        word = (queue_addr[head] >> 5) + 40'(beat);
        axi_rvalid = 1;
        axi_rdata = (word < 40'(mem_words)) ? mem[word[17:0]] : {8{32'hdeadbeef}};
        axi_rresp = (queue_number[head] == slverr_burst && beat == 0) ? 2'b10 : 2'b00;
        axi_rlast = (beat == int'(queue_len[head]));
        axi_rid = queue_id[head];
      end
      if (!axi_rvalid) begin
        axi_rdata = {8{cycle ^ 32'h5a5a0f0f}};
        axi_rlast = 0;
        axi_rresp = 2'b11;
      end

      // Take requests, with random gaps in the stall runs
      // In the stall runs arready also waits for arvalid, as AXI4 lets a slave do.
      // A master that held arvalid back until it saw arready would hang here.
      random_state = next_random(random_state);
      axi_arready = !(stall && (random_state[2:0] < 3'd3 || axi_arvalid !== 1'b1));
    end
  end

  // Sample both channels a quarter cycle before the edge
  always @(negedge clk) begin
    #(period_ns / 4.0);
    outstanding = count;
    if (live && rst_n) begin

      // Check the request channel's handshake rules
      if ($isunknown(axi_arvalid) || $isunknown(axi_rready))
        fail("arvalid or rready unknown");
      if (ar_seen_valid && !ar_seen_ready) begin
        if (!axi_arvalid) fail("arvalid fell before arready");
        else if ({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot} != ar_seen)
          fail("request changed while waiting for arready");
      end
      if (count > 0 && axi_rready !== 1'b1) fail("rready low with bursts outstanding");

      // Note the read beat taken at this edge
      completing = 0;
      if (axi_rvalid && axi_rready) begin
        r_taken = 1;
        beats = beats + 1;
        completing = axi_rlast;
      end

      // Check and queue an accepted request
      if (axi_arvalid && axi_arready) begin
        if ($isunknown({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot}))
          fail("request fields unknown");
        if (axi_arlen > 1) fail($sformatf("arlen %0d", axi_arlen));
        if (axi_arsize != 3'd5) fail($sformatf("arsize %0d", axi_arsize));
        if (axi_arburst != 2'd1) fail($sformatf("arburst %0d", axi_arburst));
        if (axi_araddr[4:0] != 0) fail($sformatf("araddr %h not 32-byte aligned", axi_araddr));
        if ({28'd0, axi_araddr[11:0]} + 40'(32 * (int'(axi_arlen) + 1)) > 40'd4096)
          fail($sformatf("burst at %h crosses 4 KB", axi_araddr));
        if (count - int'(completing) >= 16) fail("more than 16 bursts outstanding");
        if (count >= QUEUE) fail("burst queue overflow");
        if (attr_check && {axi_arid, axi_arprot, axi_arcache} != attr_expected)
          fail($sformatf("arid/arprot/arcache %h, AXI_ATTR gives %h",
                         {axi_arid, axi_arprot, axi_arcache}, attr_expected));
        if (frame_known && !inside_plane(axi_araddr, int'(axi_arlen) + 1))
          fail($sformatf("burst at %h, %0d beats, outside every reference plane", axi_araddr, axi_arlen + 1));
        if ((axi_araddr >> 5) + 40'(axi_arlen) >= 40'(mem_words))
          fail($sformatf("burst at %h beyond the frame-buffer image", axi_araddr));
        queue_addr[(head + count) % QUEUE] = axi_araddr;
        queue_len[(head + count) % QUEUE] = axi_arlen;
        queue_id[(head + count) % QUEUE] = axi_arid;
        queue_due[(head + count) % QUEUE] = cycle + latency;
        queue_number[(head + count) % QUEUE] = bursts;
        count = count + 1;
        bursts = bursts + 1;
        if (axi_arlen == 0 && axi_araddr[11:0] == 0) page_singles = page_singles + 1;
      end

    end
    ar_seen_valid = axi_arvalid === 1'b1 && rst_n;
    ar_seen_ready = axi_arready;
    ar_seen = {axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid, axi_arcache, axi_arprot};
  end

endmodule
