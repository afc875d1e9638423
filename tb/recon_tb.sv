// Eidsvoll-RECON top-level testbench
`timescale 1ns/1ps

module recon_tb;

  localparam int ENT_MAX = 131072;
  localparam int PIX_MAX = 131072;
  localparam int PROG_MAX = 262144;
  localparam int FRAME_MAX = 256;
  localparam int MB_MAX = 65536;
  localparam int STALL_LIMIT = 30000;
  localparam int CYCLE_LIMIT = 6000000;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] ERROR = 12'h014;
  localparam logic [11:0] ERROR_POS = 12'h018;
  localparam logic [11:0] AXI_ATTR = 12'h01c;
  localparam logic [11:0] PERF_CYCLES = 12'h020;
  localparam logic [11:0] PERF_MBS = 12'h024;
  localparam logic [11:0] STALL_ENT = 12'h028;
  localparam logic [11:0] STALL_AXI = 12'h02c;
  localparam logic [11:0] STALL_PIX = 12'h030;

  // Pixel checking modes
  localparam int PIX_NONE = 0;
  localparam int PIX_COMPARE = 1;
  localparam int PIX_FREE = 2;

  // Clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real period_ns;
  real hclk_ns;

  // Entropy link
  logic         ent_valid;
  logic         ent_ready;
  logic [127:0] ent_data;

  // AXI4 read port
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;

  // Pixel link
  logic         pix_valid;
  logic         pix_ready;
  logic [255:0] pix_data;
  logic         pix_last;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Scan, off in functional use
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Run selection
  string test;
  string vectors;
  string base;
  int    seed;

  // Vectors
  logic [127:0] ent_mem [0:ENT_MAX-1];
  logic [259:0] pix_mem [0:PIX_MAX-1];
  logic [31:0]  counts [0:3];
  int           ent_count;
  int           pix_count;

  // Frames and macroblocks of the vectors
  int           frames;
  int           frame_beat [0:FRAME_MAX-1];
  int           frame_end [0:FRAME_MAX-1];
  int           frame_width [0:FRAME_MAX-1];
  int           frame_height [0:FRAME_MAX-1];
  int           frame_key [0:FRAME_MAX-1];
  int           frame_stream [0:FRAME_MAX-1];
  int           frame_pix [0:FRAME_MAX-1];
  int           frame_pix_beats [0:FRAME_MAX-1];
  int           frame_mb [0:FRAME_MAX-1];
  int           frame_inter_mbs [0:FRAME_MAX-1];
  int           frame_broken_mb [0:FRAME_MAX-1];
  int           mbs;
  int           mb_beat [0:MB_MAX-1];
  int           mb_beats [0:MB_MAX-1];

  // Entropy program: the beats to offer, in order
  logic [127:0] program_beat [0:PROG_MAX-1];
  int           program_write;
  int           program_read;
  int           program_stop;
  int           queued_base;
  int           queued_origin;
  logic         ent_taken;
  logic         ent_gaps;
  logic         ent_block;
  int           ent_fired;
  int           mark_index;
  longint       mark_cycle;
  longint       first_valid_cycle;
  real          first_valid_ns;
  longint       first_offer_cycle;
  longint       first_take_cycle;

  // Beats taken, as the bench parses them
  logic [4:0][127:0] taken_frame;
  logic         taken_frame_known;
  int           taken_frame_beat;
  int           taken_width;
  int           taken_mb_left;
  int           taken_mbs_done;

  // Pixel sink
  int           pix_mode;
  int           pix_pointer;
  int           pix_end;
  logic         pix_stall;
  logic         pix_hold;
  logic         pix_seen_valid;
  logic         pix_seen_ready;
  logic [256:0] pix_seen;
  logic         in_tile;
  int           tile_beat;
  int           tile_length;
  int           tile_number;
  logic         no_new_tile;
  longint       pix_stalls;
  longint       last_pix_cycle;
  real          last_pix_ns;
  int           pix_fired;

  // Clock domain bookkeeping
  logic [31:0]  cycle;
  longint       last_activity;
  logic         core_live;
  logic         ahb_live;
  int           after_reset;
  logic         irq_quiet;
  int           failures;
  logic [31:0]  random_state;
  logic [31:0]  activity_seen;

  // AXI slave controls
  logic         axi_stall;
  logic         axi_hold;
  logic [31:0]  slverr_burst;
  logic [10:0]  attr_expected;
  logic         attr_check;
  int           attr_generation;
  logic [31:0]  axi_outstanding;
  logic [31:0]  axi_bursts;
  logic [31:0]  axi_beats;
  logic [31:0]  axi_errors;
  logic [31:0]  ahb_transfers;
  logic [31:0]  ahb_errors;

  // Design under test
  recon dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .ent_valid(ent_valid), .ent_ready(ent_ready), .ent_data(ent_data),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_arid(axi_arid), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rid(axi_rid),
    .pix_valid(pix_valid), .pix_ready(pix_ready), .pix_data(pix_data), .pix_last(pix_last),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp), .ahb_irq(ahb_irq),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Frame-buffer cache
  recon_tb_axi u_axi (
    .clk(clk), .rst_n(rst_n), .live(core_live), .cycle(cycle),
    .stall(axi_stall), .hold_r(axi_hold), .slverr_burst(slverr_burst),
    .attr_expected(attr_expected), .attr_check(attr_check),
    .frame_beats(taken_frame), .frame_known(taken_frame_known),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_arid(axi_arid), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast), .axi_rid(axi_rid),
    .outstanding(axi_outstanding), .bursts(axi_bursts), .beats(axi_beats), .errors(axi_errors)
  );

  // Fabric master
  recon_tb_ahb u_ahb (
    .hclk(hclk), .hresetn(hresetn), .live(ahb_live),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .transfers(ahb_transfers), .errors(ahb_errors)
  );

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // Fail loudly and stop
  task automatic fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
    $finish;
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

  // Count the set bits of nz_mask
  function automatic int ones(input logic [24:0] mask);
    int total;
    total = 0;
    for (int i = 0; i < 25; i++) total = total + int'(mask[i]);
    return total;
  endfunction

  // Count the beats of one macroblock from its header beat 0
  function automatic int macroblock_beats(input logic [127:0] header);
    return ((header[116:113] == 4'd9) ? 6 : 2) + 2 * ones(header[108:84]);
  endfunction

  // Count the pixel beats of one frame from the tile table
  function automatic int frame_beats(input int width, input int height);
    if (height == 1) return 13 * width;
    return (9 + 13 * (height - 2) + 17) * width;
  endfunction

  // Count the tiles that complete macroblocks 0 to done-1 allow
  function automatic int tiles_allowed(input int done, input int width);
    int total;
    total = 0;
    for (int m = 0; m < done; m++) begin
      if (m % width > 0) total = total + 1;
      if (m % width == width - 1) total = total + 1;
    end
    return total;
  endfunction

  // Clocks: hclk runs apart from clk with its own phase
  initial begin
    real half;
    half = 0.5;
    if ($value$plusargs("period_ns=%f", half)) half = half / 2.0;
    clk = 0;
    forever #(half) clk = ~clk;
  end
  initial begin
    real half;
    real clk_half;
    clk_half = 0.5;
    if ($value$plusargs("period_ns=%f", clk_half)) clk_half = clk_half / 2.0;
    half = 2.0 * clk_half;
    if ($value$plusargs("hclk_ns=%f", half)) half = half / 2.0;
    hclk = 0;
    #(0.74 * clk_half);
    forever #(half) hclk = ~hclk;
  end

  // Count core clock edges
  always @(posedge clk) cycle <= cycle + 1;

  // Drive the links half a cycle ahead of the edge, then sample a quarter cycle before it
  always @(negedge clk) begin
    drive_entropy();
    random_state = next_random(random_state);
    pix_ready = !pix_hold && !(pix_stall && random_state[3:0] < 4'd6);
    #(period_ns / 4.0);
    sample_entropy();
    sample_pixels();
    sample_resets();
  end

  // Offer the next program beat
  task automatic drive_entropy();
    if (!rst_n) begin
      ent_valid = 0;
      ent_taken = 0;
      ent_data = {4'h0, 28'h0, cycle, 64'h0};
      return;
    end
    if (ent_taken) begin
      ent_taken = 0;
      ent_valid = 0;
      program_read = program_read + 1;
    end
    if (!ent_valid) begin
      random_state = next_random(random_state);
      if (program_read < program_write && program_read < program_stop
          && !(ent_gaps && random_state[2:0] < 3'd3)) begin
        ent_valid = 1;
        ent_data = program_beat[program_read];
        if (first_valid_cycle < 0) begin
          first_valid_cycle = longint'(cycle) + 1;
          first_valid_ns = $realtime + period_ns / 2.0;
        end
        if (first_offer_cycle < 0) first_offer_cycle = longint'(cycle) + 1;
      end else begin
        ent_data = {4'h0, 28'h0, cycle, 64'h0};
      end
    end
  endtask

  // Note a beat taken, and follow the stream's structure
  task automatic sample_entropy();
    logic [127:0] beat;
    if (!rst_n || !core_live) return;
    if ($isunknown(ent_ready)) fail("ent_ready unknown");
    if (!(ent_valid && ent_ready)) return;
    if (ent_block) fail("entropy beat taken while CTRL.enable is 0");
    ent_taken = 1;
    ent_fired = ent_fired + 1;
    last_activity = longint'(cycle);
    if (first_take_cycle < 0) first_take_cycle = longint'(cycle) + 1;
    if (program_read == mark_index && mark_cycle < 0) mark_cycle = longint'(cycle) + 1;
    beat = ent_data;
    if (beat[127:124] == 4'd1 && beat[123:120] == 4'd0) begin
      taken_frame[0] = beat;
      taken_frame_known = 0;
      taken_frame_beat = 0;
      taken_width = int'(beat[102:95]) + 1;
      taken_mb_left = 0;
      taken_mbs_done = 0;
    end else if (beat[127:124] == 4'd1 && int'(beat[123:120]) == taken_frame_beat + 1 && taken_frame_beat < 4) begin
      taken_frame_beat = taken_frame_beat + 1;
      taken_frame[taken_frame_beat] = beat;
      if (taken_frame_beat == 4) taken_frame_known = 1;
    end else if (beat[127:124] == 4'd2 && beat[123:120] == 4'd0) begin
      taken_mb_left = macroblock_beats(beat) - 1;
    end else if (taken_mb_left > 0) begin
      taken_mb_left = taken_mb_left - 1;
      if (taken_mb_left == 0) taken_mbs_done = taken_mbs_done + 1;
    end
  endtask

  // Check the pixel link's handshake, tiles and data
  task automatic sample_pixels();
    if (!rst_n) begin
      in_tile = 0;
      pix_seen_valid = 0;
      return;
    end
    if (!core_live) return;
    if ($isunknown(pix_valid)) fail("pix_valid unknown");
    if (pix_seen_valid && !pix_seen_ready) begin
      if (!pix_valid) fail("pix_valid fell before pix_ready");
      else if ({pix_last, pix_data} != pix_seen) fail("pixel beat changed while waiting for pix_ready");
    end
    if (pix_valid && !pix_ready) pix_stalls = pix_stalls + 1;
    if (pix_valid && pix_ready) take_pixel();
    pix_seen_valid = pix_valid;
    pix_seen_ready = pix_ready;
    pix_seen = {pix_last, pix_data};
  endtask

  // Take one pixel beat
  task automatic take_pixel();
    logic [259:0] expected;
    int luma;
    int chroma;
    last_activity = longint'(cycle);
    pix_fired = pix_fired + 1;
    if ($isunknown({pix_last, pix_data})) fail("pixel beat unknown");
    if (pix_mode == PIX_NONE) fail("pixel beat where none is due");

    // Follow the tile framing
    if (pix_mode == PIX_FREE) begin
      in_tile = !pix_last;
    end else begin
      if (!in_tile) begin
        if (no_new_tile) fail("tile started after the soft reset");
        luma = int'(pix_data[39:32]);
        chroma = int'(pix_data[47:40]);
        case ({pix_data[25], pix_data[24]})
          2'b01: if (luma != 12 || chroma != 4) fail($sformatf("first-row tile with %0d/%0d rows", luma, chroma));
          2'b00: if (luma != 16 || chroma != 8) fail($sformatf("middle-row tile with %0d/%0d rows", luma, chroma));
          2'b10: if (luma != 20 || chroma != 12) fail($sformatf("last-row tile with %0d/%0d rows", luma, chroma));
          default: if (luma != 16 || chroma != 8) fail($sformatf("one-row tile with %0d/%0d rows", luma, chroma));
        endcase
        tile_length = 1 + luma / 2 + chroma / 2;
        tile_number = int'(pix_data[23:16]) * taken_width + int'(pix_data[15:8]) + 1;
        tile_beat = 0;
        in_tile = 1;
      end
      if (pix_last !== (tile_beat == tile_length - 1))
        fail($sformatf("pix_last %0d on beat %0d of a %0d-beat tile", pix_last, tile_beat, tile_length));
      tile_beat = tile_beat + 1;
      if (pix_last) in_tile = 0;
    end

    // Compare with the expected beat
    if (pix_mode == PIX_COMPARE) begin
      if (pix_pointer >= pix_end) fail($sformatf("pixel beat beyond the %0d expected", pix_end));
      expected = pix_mem[pix_pointer];
      if (pix_data !== expected[255:0] || pix_last !== expected[256]) begin
        for (int i = 0; i < 32; i++)
          if (pix_data[8*i +: 8] != expected[8*i +: 8]) begin
            $display("  beat %0d byte %0d: %h, expected %h", pix_pointer, i, pix_data[8*i +: 8], expected[8*i +: 8]);
            break;
          end
        $display("  got      %h last %0d", pix_data, pix_last);
        $display("  expected %h last %0d", expected[255:0], expected[256]);
        fail($sformatf("pixel beat %0d differs from the vectors", pix_pointer));
      end
      pix_pointer = pix_pointer + 1;
    end
    if (pix_last) begin
      last_pix_cycle = longint'(cycle) + 1;
      last_pix_ns = $realtime + period_ns / 4.0;
    end
  endtask

  // Check that ports stay idle through a core reset and 3 cycles after it
  task automatic sample_resets();
    if (axi_beats + ahb_transfers != activity_seen) begin
      activity_seen = axi_beats + ahb_transfers;
      last_activity = longint'(cycle);
    end
    if (!core_live) return;
    if (!rst_n) after_reset = 3;
    if (!rst_n || after_reset > 0) begin
      if (ent_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0 || pix_valid !== 1'b0)
        fail($sformatf("port active in or within 3 cycles of reset: ent_ready %b arvalid %b rready %b pix_valid %b",
                       ent_ready, axi_arvalid, axi_rready, pix_valid));
      if (rst_n) after_reset = after_reset - 1;
    end
  endtask

  // Check the interrupt line where no event may happen
  always @(negedge hclk) begin
    #(hclk_ns / 4.0);
    if (ahb_live && hresetn && irq_quiet && ahb_irq !== 1'b0) fail("spurious interrupt");
    if (ahb_live && hresetn && $isunknown(ahb_irq)) fail("ahb_irq unknown");
  end

  // Stop a hung run
  initial begin
    #(100.0 * period_ns);
    forever begin
      #(1000.0 * period_ns);
      if (longint'(cycle) - last_activity > STALL_LIMIT) begin
        show_state();
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
      end
      if (cycle > CYCLE_LIMIT) fail("cycle limit");
    end
  end

  // Show the unit's state before a hang is reported
  task automatic show_state();
    logic [31:0] data;
    int waits;
    $display("  %0d entropy beats offered of %0d, %0d taken; %0d pixel beats of %0d; %0d bursts, %0d outstanding",
             program_read, program_write, ent_fired, pix_pointer, pix_end, axi_bursts, axi_outstanding);
    if (u_ahb.busy || !hresetn) return;
    reg_read(STATUS, data, waits);
    $display("  STATUS %h", data);
    reg_read(ERROR, data, waits);
    $display("  ERROR %h", data);
    reg_read(ERROR_POS, data, waits);
    $display("  ERROR_POS %h", data);
    reg_read(PERF_MBS, data, waits);
    $display("  PERF_MBS %0d", data);
  endtask

  // Wait until the link process has driven this cycle
  task automatic sync_clk();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  // Wait whole cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
    #(period_ns / 8.0);
  endtask

  // Read a register
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output int waits);
    u_ahb.read(address, data, waits);
  endtask

  // Read a register and compare the bits of mask
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    int waits;
    u_ahb.read(address, data, waits);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
    $display("  register %h = %h (%0d wait states)", address, data, waits);
  endtask

  // Write a register
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
    if (address == AXI_ATTR) set_attributes({data[11:8], data[6:4], data[3:0]});
  endtask

  // Expect new AXI attributes once the write has crossed
  task automatic set_attributes(input logic [10:0] value);
    int generation;
    attr_check = 0;
    attr_expected = value;
    attr_generation = attr_generation + 1;
    generation = attr_generation;
    fork
      begin
        #(12.0 * period_ns + 4.0 * hclk_ns);
        if (attr_generation == generation) attr_check = 1;
      end
    join_none
  endtask

  // Check the interrupt line after it has had time to follow
  task automatic expect_irq(input logic level);
    repeat (4) @(negedge hclk);
    if (ahb_irq !== level) fail($sformatf("ahb_irq %b, expected %b", ahb_irq, level));
  endtask

  // Queue frames first to last and expect their pixels
  task automatic queue_frames(input int first, input int last);
    queued_base = program_write;
    queued_origin = frame_beat[first];
    for (int f = first; f <= last; f++)
      for (int i = frame_beat[f]; i < frame_end[f]; i++) append(ent_mem[i]);
    pix_mode = PIX_COMPARE;
    tile_number = 0;
    pix_pointer = frame_pix[first];
    pix_end = frame_pix[last] + frame_pix_beats[last];
  endtask

  // Place an entropy vector beat in the program of the last queue_frames
  function automatic int placed(input int index);
    return index - queued_origin + queued_base;
  endfunction

  // Append one beat to the program
  task automatic append(input logic [127:0] beat);
    if (program_write >= PROG_MAX) fail("entropy program full");
    program_beat[program_write] = beat;
    program_write = program_write + 1;
  endtask

  // Wait until every beat is taken and every expected pixel beat seen
  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (program_read < program_write || (pix_mode == PIX_COMPARE && pix_pointer < pix_end)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("stream not done: beat %0d of %0d taken, pixel beat %0d of %0d",
                       program_read, program_write, pix_pointer, pix_end));
      if (waited % 20000 == 0)
        $display("  cycle %0d: %0d of %0d beats taken, %0d of %0d pixel beats", cycle, program_read,
                 program_write, pix_pointer, pix_end);
    end
    wait_cycles(1);
  endtask

  // Wait until the entropy program is taken
  task automatic wait_taken(input int limit);
    int waited;
    waited = 0;
    while (program_read < program_write) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) fail($sformatf("beats not taken: %0d of %0d", program_read, program_write));
    end
    wait_cycles(1);
  endtask

  // Soft reset through CTRL and wait for it to complete
  task automatic soft_reset();
    logic [31:0] data;
    int waits;
    int polls;
    $display("cycle %0d: soft reset", cycle);
    reg_write(CTRL, 32'h3);
    polls = 0;
    do begin
      reg_read(CTRL, data, waits);
      polls = polls + 1;
      if (polls > 5000) fail("CTRL.soft_reset never cleared");
    end while (data[1]);
    if (data[0] !== 1'b1) fail($sformatf("CTRL reads %h after the soft reset", data));
    if (axi_outstanding != 0) fail($sformatf("soft reset done with %0d bursts outstanding", axi_outstanding));
    if (in_tile) fail("soft reset done in the middle of a tile");
    $display("cycle %0d: soft reset done", cycle);
  endtask

  // Find the first frame with inter macroblocks
  function automatic int inter_frame();
    for (int f = 0; f < frames; f++) if (frame_inter_mbs[f] > 0 && frame_broken_mb[f] < 0) return f;
    return -1;
  endfunction

  // Check one macroblock's message against the entropy link rules
  function automatic bit well_formed(input int index);
    logic [127:0] header;
    logic [127:0] beat;
    int position;
    header = ent_mem[index];
    if (header[116:113] > 4'd9) return 0;
    if ((header[116:113] < 4'd5) != (header[110:109] == 2'd0)) return 0;
    if (header[117] != (header[108:84] == 0)) return 0;
    position = index + 1;
    for (int k = 1; k < ((header[116:113] == 4'd9) ? 6 : 2); k++) begin
      beat = ent_mem[position];
      if (beat[127:124] != 4'd2 || int'(beat[123:120]) != k) return 0;
      position = position + 1;
    end
    for (int block = 0; block < 25; block++) begin
      if (!header[84 + block]) continue;
      for (int half = 0; half < 2; half++) begin
        beat = ent_mem[position];
        if (beat[127:124] != 4'd3 || int'(beat[123:119]) != block || int'(beat[118]) != half) return 0;
        position = position + 1;
      end
    end
    return 1;
  endfunction

  // Load the vectors and find the frames and macroblocks
  task automatic load_vectors();
    int i;
    int pixel;
    logic [127:0] beat;
    for (int k = 0; k < 4; k++) counts[k] = 0;
    $readmemh({vectors, "/", base, ".cnt.hex"}, counts);
    ent_count = int'(counts[0]);
    pix_count = int'(counts[2]);
    $display("vectors %s/%s: %0d entropy beats, %0d memory words, %0d pixel beats", vectors, base,
             ent_count, counts[1], pix_count);
    if (ent_count == 0 || pix_count == 0) fail("no vectors");
    if (ent_count > ENT_MAX || pix_count > PIX_MAX) fail("vectors larger than the bench holds");
    $readmemh({vectors, "/", base, ".ent.hex"}, ent_mem, 0, ent_count - 1);
    $readmemh({vectors, "/", base, ".pix.hex"}, pix_mem, 0, pix_count - 1);
    i = 0;
    frames = 0;
    mbs = 0;
    pixel = 0;
    while (i < ent_count) begin
      beat = ent_mem[i];
      if (beat[127:120] != 8'h10) fail($sformatf("vectors: entropy beat %0d is not frame beat 0", i));
      if (frames >= FRAME_MAX) fail("vectors: too many frames");
      frame_beat[frames] = i;
      frame_width[frames] = int'(beat[102:95]) + 1;
      frame_height[frames] = int'(beat[94:87]) + 1;
      frame_key[frames] = int'(beat[116]);
      frame_stream[frames] = int'(beat[119:117]);
      frame_mb[frames] = mbs;
      frame_inter_mbs[frames] = 0;
      frame_pix[frames] = pixel;
      frame_pix_beats[frames] = frame_beats(frame_width[frames], frame_height[frames]);
      pixel = pixel + frame_pix_beats[frames];
      frame_broken_mb[frames] = -1;
      i = i + 5;
      for (int m = 0; m < frame_width[frames] * frame_height[frames]; m++) begin
        beat = ent_mem[i];
        if (beat[127:120] != 8'h20) begin
          if (frame_broken_mb[frames] < 0) frame_broken_mb[frames] = m;
          break;
        end
        if (mbs >= MB_MAX) fail("vectors: too many macroblocks");
        mb_beat[mbs] = i;
        mb_beats[mbs] = macroblock_beats(beat);
        if (beat[110:109] != 0) frame_inter_mbs[frames] = frame_inter_mbs[frames] + 1;
        if (frame_broken_mb[frames] < 0 && !well_formed(i)) frame_broken_mb[frames] = m;
        i = i + mb_beats[mbs];
        mbs = mbs + 1;
      end

      // A broken frame ends where the next frame beat 0 starts, and has no pixels
      if (frame_broken_mb[frames] >= 0) begin
        while (i < ent_count && ent_mem[i][127:120] != 8'h10) i = i + 1;
        pixel = pixel - frame_pix_beats[frames];
        frame_pix_beats[frames] = 0;
      end
      frame_end[frames] = i;
      $display("  frame %0d: %0d x %0d MBs, %s, stream %0d, %0d inter MBs, beats %0d to %0d, pixel beats %0d to %0d%s",
               frames, frame_width[frames], frame_height[frames], frame_key[frames] ? "key" : "inter",
               frame_stream[frames], frame_inter_mbs[frames], frame_beat[frames], i - 1,
               frame_pix[frames], pixel - 1,
               frame_broken_mb[frames] >= 0 ? $sformatf(", malformed at MB %0d", frame_broken_mb[frames]) : "");
      frames = frames + 1;
    end
    if (i != ent_count) fail("vectors: the last macroblock runs past the entropy beats");
    if (pixel != pix_count) fail($sformatf("vectors: the tile table gives %0d pixel beats, the file %0d", pixel, pix_count));
  endtask

  // Apply both resets from power-up, then enable the unit
  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(negedge clk);
    core_live = 1;
    repeat (4) @(negedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1;
    repeat (6) @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1;
    repeat (2) @(negedge hclk);
    ahb_live = 1;
    wait_cycles(4);
    reg_write(CTRL, 32'h1);
    $display("cycle %0d: reset done, CTRL.enable = 1", cycle);
  endtask

  // Check the counters and flags after a clean stream
  task automatic check_clean_end(input int mb_count, input bit exact_stalls);
    logic [31:0] data;
    int waits;
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, mb_count, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h1, 32'hffffffff);
    reg_expect(STATUS, 32'h0, 32'h89);
    if (exact_stalls) reg_expect(STALL_PIX, 32'(pix_stalls), 32'hffffffff);
    reg_read(PERF_CYCLES, data, waits);
    if (data == 0 || longint'(data) > longint'(cycle)) fail($sformatf("PERF_CYCLES %0d after %0d cycles", data, cycle));
    $display("  PERF_CYCLES = %0d", data);
  endtask

  // Run the frames of the vectors back to back
  task automatic run_stream();
    int first_inter;
    int inter_mbs;
    int rows;
    longint window;
    logic [31:0] data;
    logic [31:0] busy_cycles;
    int waits;
    if (test == "stalls") begin
      ent_gaps = 1;
      pix_stall = 1;
      axi_stall = 1;
    end

    // Mark the first frame that is not a key frame
    first_inter = -1;
    inter_mbs = 0;
    for (int f = 0; f < frames; f++) begin
      if (first_inter < 0 && frame_key[f] == 0 && f > 0) first_inter = f;
      if (first_inter >= 0) inter_mbs = inter_mbs + frame_width[f] * frame_height[f];
    end
    // Stream every frame
    $display("cycle %0d: %0d frames, %0d MBs", cycle, frames, mbs);
    queue_frames(0, frames - 1);
    mark_index = (first_inter >= 0) ? placed(frame_beat[first_inter]) : -1;
    wait_done(CYCLE_LIMIT);
    wait_cycles(400);
    $display("cycle %0d: all %0d pixel beats match", cycle, pix_end);

    // Check the registers
    check_clean_end(mbs, 1);

    // Hold the fetch to the window rows: 47 for a whole-MB inter MB, 216 for SPLITMV
    // A row is one burst, or two single-beat bursts of which the second starts a page.
    rows = 0;
    for (int m = 0; m < mbs; m++)
      if (ent_mem[mb_beat[m]][110:109] != 0) rows = rows + ((ent_mem[mb_beat[m]][116:113] == 4'd9) ? 216 : 47);
    $display("  %0d bursts, %0d single beats at a page start, for %0d window rows", axi_bursts, u_axi.page_singles, rows);
    if (int'(axi_bursts) < rows || int'(axi_bursts) - u_axi.page_singles > rows)
      fail($sformatf("%0d bursts for %0d window rows", axi_bursts, rows));
    reg_read(PERF_CYCLES, busy_cycles, waits);
    reg_read(STALL_ENT, data, waits);
    $display("  STALL_ENT = %0d", data);
    if (data > busy_cycles) fail($sformatf("STALL_ENT %0d exceeds the busy cycles %0d", data, busy_cycles));
    reg_read(STALL_AXI, data, waits);
    $display("  STALL_AXI = %0d", data);
    if (data > busy_cycles) fail($sformatf("STALL_AXI %0d exceeds the busy cycles %0d", data, busy_cycles));
    $display("  STALL_PIX = %0d", pix_stalls);
    if (test == "stalls" && pix_stalls == 0) fail("the stall run never held pix_ready low");

    // Report throughput
    window = last_pix_cycle - first_valid_cycle;
    $display("cycles %0d for %0d MBs: %0d.%02d cycles per MB", window, mbs, window / mbs, (window * 100 / mbs) % 100);
    if (test == "workload") begin
      $display("FIGURE mb_cycles %0d", (window + mbs - 1) / mbs);
      $display("FIGURE cycles %0d", window);
      if (first_inter >= 0) begin
        window = last_pix_cycle - mark_cycle;
        $display("FIGURE mb_cycles_inter %0d", (window + inter_mbs - 1) / inter_mbs);
      end
      $display("FIGURE workload_start_ns %0d", $rtoi(first_valid_ns));
      $display("FIGURE workload_end_ns %0d", $rtoi(last_pix_ns) + 1);
    end
  endtask

  // Corrupt frame f at macroblock m in one of several ways
  task automatic queue_malformed(input int f, input int m, input int kind);
    logic [127:0] beat;
    logic [24:0] mask;
    int block;
    for (int i = frame_beat[f]; i < frame_end[f]; i++) begin
      beat = ent_mem[i];
      case (kind)
        0: if (i == mb_beat[m]) beat[127:124] = 4'd0;
        1: if (i == mb_beat[m]) beat[116:113] = 4'd12;
        2: if (i == mb_beat[m]) begin
          beat[116:113] = 4'd0;
          beat[110:109] = 2'd2;
        end
        3: if (i == mb_beat[m]) beat[117] = !beat[117];
        4: ;
        5: if (i == mb_beat[m]) beat = ent_mem[frame_beat[f]];
        6: if (i == mb_beat[m] + 1) beat[123:120] = 4'd0;
        default: ;
      endcase
      append(beat);

      // Add a coefficient beat for a block without coefficients
      if (kind == 4 && i == mb_beat[m] + 1) begin
        mask = ent_mem[mb_beat[m]][108:84];
        block = 0;
        while (block < 24 && mask[block]) block = block + 1;
        append({4'd3, 5'(block), 1'b0, 118'h0});
      end
    end
  endtask

  // AXI SLVERR, malformed messages, soft resets and a clean frame
  task automatic run_errors();
    int f;
    int smallest;
    int m;
    int x;
    int y;
    f = inter_frame();
    if (f < 0) fail("vectors: no frame with inter MBs for the SLVERR case");
    reg_write(IRQ_ENABLE, 32'h3);

    // Return SLVERR on the first beat of the frame's fifth burst
    $display("cycle %0d: frame %0d with one SLVERR beat", cycle, f);
    slverr_burst = axi_bursts + 4;
    queue_frames(f, f);
    wait_done(CYCLE_LIMIT);
    if (axi_bursts <= slverr_burst) fail("the frame issued too few bursts for the SLVERR case");
    reg_expect(ERROR, 32'h2, 32'hffffffff);
    reg_expect(STATUS, 32'h8, 32'h8);
    reg_expect(IRQ_STATUS, 32'h3, 32'hffffffff);
    expect_irq(1);
    slverr_burst = 32'hffffffff;
    soft_reset();
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
    reg_write(IRQ_STATUS, 32'h3);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
    expect_irq(0);

    // Send the frames of the vectors in order, with a soft reset after each malformed one
    for (int k = 0; k < frames; k++) begin
      if (frame_broken_mb[k] < 0) begin
        $display("cycle %0d: frame %0d", cycle, k);
        queue_frames(k, k);
        wait_done(CYCLE_LIMIT);
        wait_cycles(100);
        reg_expect(ERROR, 32'h0, 32'hffffffff);
        reg_write(IRQ_STATUS, 32'h3);
        continue;
      end
      x = frame_broken_mb[k] % frame_width[k];
      y = frame_broken_mb[k] / frame_width[k];
      $display("cycle %0d: frame %0d, malformed at MB (%0d, %0d)", cycle, k, x, y);
      pix_mode = PIX_FREE;
      for (int i = frame_beat[k]; i < frame_end[k]; i++) append(ent_mem[i]);
      wait_taken(20 * (frame_end[k] - frame_beat[k]) + 2000);
      wait_cycles(100);
      reg_expect(ERROR, 32'h1, 32'hffffffff);
      reg_expect(ERROR_POS, {1'b1, 12'h0, 3'(frame_stream[k]), 8'(y), 8'(x)}, 32'hffffffff);
      reg_expect(IRQ_STATUS, 32'h2, 32'h2);
      expect_irq(1);
      soft_reset();
      reg_expect(ERROR, 32'h0, 32'hffffffff);
      reg_write(IRQ_STATUS, 32'h3);
      expect_irq(0);
    end

    // Pick the frame with the fewest beats and more than one macroblock
    smallest = -1;
    for (int k = 0; k < frames; k++)
      if (frame_width[k] * frame_height[k] > 1 && frame_broken_mb[k] < 0
          && (smallest < 0 || frame_end[k] - frame_beat[k] < frame_end[smallest] - frame_beat[smallest]))
        smallest = k;
    if (smallest < 0) fail("vectors: no frame with two macroblocks");
    x = (frame_width[smallest] > 1) ? 1 : 0;
    y = (frame_height[smallest] > 1) ? 1 : 0;
    m = frame_mb[smallest] + y * frame_width[smallest] + x;

    // Send each malformed message, check the error, then soft reset
    for (int kind = 0; kind < 7; kind++) begin

      // Put the stray coefficient inside a macroblock that has coefficients
      if (kind == 4) begin
        m = -1;
        for (int k = frame_mb[smallest]; k < frame_mb[smallest] + frame_width[smallest] * frame_height[smallest]; k++)
          if (m < 0 && ent_mem[mb_beat[k]][108:84] != 0 && ent_mem[mb_beat[k]][108:84] != 25'h1ffffff) m = k;
        if (m < 0) begin
          $display("  case 4 skipped: no macroblock with some coefficients");
          m = frame_mb[smallest] + y * frame_width[smallest] + x;
          continue;
        end
        x = (m - frame_mb[smallest]) % frame_width[smallest];
        y = (m - frame_mb[smallest]) / frame_width[smallest];
      end
      $display("cycle %0d: frame %0d malformed (case %0d) at MB (%0d, %0d)", cycle, smallest, kind, x, y);
      pix_mode = PIX_FREE;
      queue_malformed(smallest, m, kind);
      wait_taken(20 * (frame_end[smallest] - frame_beat[smallest]) + 2000);
      wait_cycles(100);
      reg_expect(ERROR, 32'h1, 32'hffffffff);
      reg_expect(ERROR_POS, {1'b1, 12'h0, 3'(frame_stream[smallest]), 8'(y), 8'(x)}, 32'hffffffff);
      reg_expect(STATUS, 32'h8, 32'h8);
      reg_expect(IRQ_STATUS, 32'h2, 32'h2);
      expect_irq(1);
      soft_reset();
      reg_expect(ERROR, 32'h0, 32'hffffffff);
      reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
      reg_write(IRQ_STATUS, 32'h3);
      expect_irq(0);
      if (kind == 4) begin
        x = (frame_width[smallest] > 1) ? 1 : 0;
        y = (frame_height[smallest] > 1) ? 1 : 0;
        m = frame_mb[smallest] + y * frame_width[smallest] + x;
      end
    end

    // Send a clean frame after the last soft reset
    $display("cycle %0d: clean frame %0d", cycle, f);
    queue_frames(f, f);
    wait_done(CYCLE_LIMIT);
    wait_cycles(200);
    check_clean_end(frame_width[f] * frame_height[f], 0);
  endtask

  // Registers, crossings, CTRL.enable and hresetn in mid-traffic
  task automatic run_ahb();
    logic [31:0] data;
    int waits;
    int f;
    int stop_mb;
    int allowed;
    longint quiet;
    int seen;
    f = inter_frame();
    if (f < 0) f = 0;

    // Check reset values
    $display("cycle %0d: reset values", cycle);
    reg_expect(ID, 32'h56503852, 32'hffffffff);
    reg_expect(CTRL, 32'h1, 32'hffffffff);
    reg_expect(STATUS, 32'h0, 32'hffffffff);
    reg_expect(IRQ_ENABLE, 32'h0, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
    reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
    reg_expect(PERF_CYCLES, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
    reg_expect(STALL_AXI, 32'h0, 32'hffffffff);
    reg_expect(STALL_PIX, 32'h0, 32'hffffffff);

    // Write every register with ones and zeros
    $display("cycle %0d: read and write", cycle);
    reg_write(IRQ_ENABLE, 32'hffffffff);
    reg_expect(IRQ_ENABLE, 32'h3, 32'hffffffff);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_expect(IRQ_ENABLE, 32'h0, 32'hffffffff);
    reg_write(AXI_ATTR, 32'hffffffff);
    reg_expect(AXI_ATTR, 32'hf7f, 32'hffffffff);
    reg_write(AXI_ATTR, 32'h0);
    reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
    for (int r = 0; r <= 12; r++) begin
      if (r == 1 || r == 3 || r == 7) continue;
      reg_write(12'(4 * r), 32'hffffffff);
    end
    reg_expect(ID, 32'h56503852, 32'hffffffff);
    reg_expect(STATUS, 32'h0, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(ERROR_POS, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
    reg_write(CTRL, 32'hfffffffc);
    reg_expect(CTRL, 32'h0, 32'hffffffff);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, 32'hffffffff);

    // Unmapped offsets read 0 and alias nothing
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(AXI_ATTR, 32'h53a);
    for (int r = 13; r < 1024; r = r * 2 + 1) begin
      reg_write(12'(4 * r), 32'hffffffff);
      reg_expect(12'(4 * r), 32'h0, 32'hffffffff);
    end
    reg_write(12'hffc, 32'hffffffff);
    reg_expect(12'hffc, 32'h0, 32'hffffffff);
    reg_expect(IRQ_ENABLE, 32'h2, 32'hffffffff);
    reg_expect(AXI_ATTR, 32'h53a, 32'hffffffff);
    reg_expect(CTRL, 32'h1, 32'hffffffff);

    // Back-to-back transfers: write then read of one address, a core read then an hclk read
    $display("cycle %0d: back-to-back transfers", cycle);
    u_ahb.op_write[0] = 1;
    u_ahb.op_addr[0] = IRQ_ENABLE;
    u_ahb.op_wdata[0] = 32'h1;
    u_ahb.op_write[1] = 0;
    u_ahb.op_addr[1] = IRQ_ENABLE;
    u_ahb.op_write[2] = 0;
    u_ahb.op_addr[2] = STATUS;
    u_ahb.op_write[3] = 0;
    u_ahb.op_addr[3] = ID;
    u_ahb.op_write[4] = 1;
    u_ahb.op_addr[4] = IRQ_ENABLE;
    u_ahb.op_wdata[4] = 32'h0;
    u_ahb.op_write[5] = 0;
    u_ahb.op_addr[5] = IRQ_ENABLE;
    u_ahb.run(6, 0);
    if (u_ahb.op_rdata[1] != 32'h1) fail($sformatf("IRQ_ENABLE read right after its write gives %h", u_ahb.op_rdata[1]));
    if (u_ahb.op_rdata[2] != 32'h0) fail($sformatf("STATUS in a burst reads %h", u_ahb.op_rdata[2]));
    if (u_ahb.op_rdata[3] != 32'h56503852) fail($sformatf("ID after a core read gives %h", u_ahb.op_rdata[3]));
    if (u_ahb.op_rdata[5] != 32'h0) fail($sformatf("IRQ_ENABLE read right after its write gives %h", u_ahb.op_rdata[5]));
    $display("  core read took %0d wait states", u_ahb.op_waits[2]);

    // Stream a frame with AXI_ATTR set and interrupts masked
    $display("cycle %0d: frame %0d with AXI_ATTR 53a", cycle, f);
    irq_quiet = 1;
    wait_cycles(40);
    queue_frames(f, f);

    // Read STATUS while the frame is open
    while (program_read < placed(frame_beat[f]) + 10) wait_cycles(1);
    reg_read(STATUS, data, waits);
    $display("  STATUS = %h (%0d wait states)", data, waits);
    if (!data[0]) fail("STATUS.busy is 0 in mid-frame");
    if (data[3]) fail("STATUS.error is 1 in a clean stream");
    if (int'(data[6:4]) != frame_stream[f]) fail($sformatf("STATUS.stream_id %0d, the frame has %0d", data[6:4], frame_stream[f]));
    if (program_read < program_write && !data[7]) fail("STATUS.frame_open is 0 in mid-frame");

    // Turn CTRL.enable off in mid-stream
    while (program_read < placed((frame_beat[f] + frame_end[f]) / 2) - 8) wait_cycles(1);
    $display("cycle %0d: CTRL.enable = 0 at beat %0d", cycle, program_read);
    reg_write(CTRL, 32'h0);
    wait_cycles(5);
    ent_block = 1;
    wait_cycles(300);
    ent_block = 0;
    reg_write(CTRL, 32'h1);

    // Stop at a macroblock boundary, then reset the fabric domain alone
    stop_mb = frame_mb[f] + (3 * frame_width[f] * frame_height[f]) / 4;
    if (stop_mb <= frame_mb[f]) stop_mb = frame_mb[f] + 1;
    program_stop = placed(mb_beat[stop_mb]);
    while (program_read < program_stop) wait_cycles(1);
    if (taken_mbs_done != stop_mb - frame_mb[f])
      fail($sformatf("bench: %0d MBs taken whole, %0d queued before the stop", taken_mbs_done, stop_mb - frame_mb[f]));
    allowed = tiles_allowed(taken_mbs_done, frame_width[f]);
    $display("cycle %0d: hresetn low at MB %0d, %0d tiles due", cycle, stop_mb - frame_mb[f], allowed);
    @(negedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 0;
    ahb_live = 0;
    attr_check = 0;
    attr_expected = 0;

    // Allow a reset synchroniser in hclk, the crossing and the ready register
    repeat (3) @(negedge hclk);
    wait_cycles(5);
    ent_block = 1;
    @(negedge hclk);
    #(hclk_ns / 8.0);
    hresetn = 1;

    // Write in the first cycle after hresetn rises
    u_ahb.op_write[0] = 1;
    u_ahb.op_addr[0] = IRQ_ENABLE;
    u_ahb.op_wdata[0] = 32'h2;
    u_ahb.run(1, 1);
    ahb_live = 1;
    set_attributes(0);
    reg_expect(IRQ_ENABLE, 32'h2, 32'hffffffff);
    reg_expect(CTRL, 32'h0, 32'hffffffff);
    reg_expect(AXI_ATTR, 32'h0, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);

    // The core finishes the macroblocks it took, then waits
    quiet = 0;
    seen = pix_fired;
    while (quiet < 3000) begin
      wait_cycles(1);
      quiet = (pix_fired == seen) ? quiet + 1 : 0;
      seen = pix_fired;
    end
    if (in_tile) fail("pixel link stopped inside a tile");
    if (tile_number != allowed)
      fail($sformatf("after hresetn the core sent %0d tiles of the frame, its accepted MBs give %0d", tile_number, allowed));
    ent_block = 0;
    reg_write(CTRL, 32'h1);
    program_stop = PROG_MAX;
    wait_done(CYCLE_LIMIT);
    wait_cycles(200);

    // frame_done and W1C
    $display("cycle %0d: interrupts", cycle);
    reg_expect(IRQ_STATUS, 32'h1, 32'hffffffff);
    expect_irq(0);
    irq_quiet = 0;
    reg_write(IRQ_ENABLE, 32'h1);
    expect_irq(1);
    reg_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, 32'hffffffff);
    reg_write(IRQ_STATUS, 32'h2);
    reg_expect(IRQ_STATUS, 32'h1, 32'hffffffff);
    expect_irq(1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
    expect_irq(0);
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, frame_width[f] * frame_height[f], 32'hffffffff);
    reg_expect(STALL_PIX, 32'h0, 32'hffffffff);
  endtask

  // Idle with clocks running, then a frame whose first beat must be taken
  task automatic run_idle();
    int second;
    longint idle_from;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    int waits;
    second = (frames > 1) ? 1 : 0;

    // Idle before the first frame
    pix_mode = PIX_NONE;
    wait_cycles(1000);
    if (axi_bursts != 0) fail("AXI request before any frame");

    // First frame
    first_offer_cycle = -1;
    first_take_cycle = -1;
    queue_frames(0, 0);
    wait_done(CYCLE_LIMIT);
    if (first_take_cycle - first_offer_cycle > 16)
      fail($sformatf("first beat after idle taken %0d cycles after it was offered", first_take_cycle - first_offer_cycle));

    // Idle after a frame: the power window
    // With no frame open nothing waits for the entropy link, so STALL_ENT
    // must not move; it is read outside the window.
    wait_cycles(200);
    pix_mode = PIX_NONE;
    reg_read(STALL_ENT, stall_before, waits);
    wait_cycles(20);
    idle_from = longint'(cycle);
    $display("FIGURE idle_from_ns %0d", $rtoi($realtime) + 1);
    wait_cycles(5000);
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
    if (last_activity > idle_from) fail("link activity in the idle window");
    reg_read(STALL_ENT, stall_after, waits);
    if (stall_after != stall_before)
      fail($sformatf("STALL_ENT moved from %0d to %0d with no frame open", stall_before, stall_after));

    // Second frame after idle
    first_offer_cycle = -1;
    first_take_cycle = -1;
    queue_frames(second, second);
    wait_done(CYCLE_LIMIT);
    $display("first beat after idle taken %0d cycles after it was offered", first_take_cycle - first_offer_cycle);
    if (first_take_cycle - first_offer_cycle > 16)
      fail($sformatf("first beat after idle taken %0d cycles after it was offered", first_take_cycle - first_offer_cycle));
    wait_cycles(200);
    check_clean_end(frame_width[0] * frame_height[0] + frame_width[second] * frame_height[second], 1);
  endtask

  // Soft reset and core reset in mid-frame
  task automatic run_reset();
    int fa;
    int fb;
    int bursts_before;
    int waits;
    logic [31:0] data;
    fa = inter_frame();
    if (fa < 0) fail("vectors: no frame with inter MBs for the reset run");
    fb = (fa + 1) % frames;
    reg_write(IRQ_ENABLE, 32'h3);
    irq_quiet = 1;

    // Soft reset inside a tile, with bursts outstanding
    $display("cycle %0d: frame %0d, soft reset inside a tile with bursts outstanding", cycle, fa);
    queue_frames(fa, fa);
    while (!(in_tile && axi_outstanding > 0 && program_read > placed(frame_beat[fa]) + 5)) begin
      sync_clk();
      if (pix_pointer >= pix_end) fail("frame ended before a soft-reset point was found");
    end

    // Hold the tile open from this edge on: pix_ready was driven already
    pix_hold = 1;
    pix_ready = 0;
    axi_hold = 1;
    program_stop = program_read + int'(ent_valid);
    $display("cycle %0d: %0d bursts outstanding, tile beat %0d", cycle, axi_outstanding, tile_beat);
    u_ahb.write(CTRL, 32'h3);
    no_new_tile = 1;
    wait_cycles(40);
    bursts_before = axi_bursts;
    pix_hold = 0;
    fork
      begin
        wait_cycles(80);
        axi_hold = 0;
      end
      soft_reset_wait();
    join
    if (axi_bursts != bursts_before) fail("AXI request issued during the soft reset");
    reg_expect(ERROR, 32'h0, 32'hffffffff);
    reg_expect(PERF_MBS, 32'h0, 32'hffffffff);
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);

    // Beats up to the next frame beat 0 are discarded
    $display("cycle %0d: rest of frame %0d and stray beats, to be discarded", cycle, fa);
    pix_mode = PIX_NONE;
    no_new_tile = 0;
    bursts_before = axi_bursts;
    program_stop = PROG_MAX;
    append({4'd1, 4'd2, 120'h0});
    append(ent_mem[frame_beat[fb] + 3]);
    append(ent_mem[mb_beat[frame_mb[fb]]]);
    append({4'd3, 5'd0, 1'b0, 118'h0});
    wait_taken(20 * (frame_end[fa] - frame_beat[fa]) + 2000);
    wait_cycles(100);
    if (axi_bursts != bursts_before) fail("AXI request while discarding");

    // A clean frame after the soft reset
    $display("cycle %0d: frame %0d after the soft reset", cycle, fb);
    queue_frames(fb, fb);
    irq_quiet = 0;
    wait_done(CYCLE_LIMIT);
    wait_cycles(200);
    check_clean_end(frame_width[fb] * frame_height[fb], 0);
    reg_write(IRQ_STATUS, 32'h3);
    expect_irq(0);

    // Core reset alone in mid-frame, with a core read on the way
    $display("cycle %0d: frame %0d, rst_n in mid-frame", cycle, fa);
    queue_frames(fa, fa);
    while (!(tile_number > 0 && program_read > placed((frame_beat[fa] + frame_end[fa]) / 2))) wait_cycles(1);
    irq_quiet = 1;
    fork
      begin
        sync_clk();
        rst_n = 0;
        pix_mode = PIX_NONE;
        program_read = program_write;
      end
      begin
        reg_read(PERF_MBS, data, waits);
        $display("  PERF_MBS read across rst_n: %h, %0d wait states", data, waits);
      end
    join
    wait_cycles(20);
    reg_read(ERROR_POS, data, waits);
    if (data != 0 || waits > 8) fail($sformatf("ERROR_POS in core reset: %h after %0d wait states", data, waits));
    reg_read(STATUS, data, waits);
    if ((data & ~32'h4) != 0 || waits > 8) fail($sformatf("STATUS in core reset: %h after %0d wait states", data, waits));
    $display("  STATUS in core reset = %h", data);

    // Offer a frame beat in the first cycle after rst_n rises
    $display("cycle %0d: rst_n high with frame %0d beat 0 offered", cycle, fb);
    sync_clk();
    queue_frames(fb, fb);
    rst_n = 1;
    ent_valid = 1;
    ent_data = program_beat[program_read];
    wait_cycles(100);
    irq_quiet = 0;
    reg_expect(IRQ_STATUS, 32'h0, 32'hffffffff);
    wait_done(CYCLE_LIMIT);
    wait_cycles(200);
    check_clean_end(frame_width[fb] * frame_height[fb], 0);
  endtask

  // Wait for a soft reset already written to complete
  task automatic soft_reset_wait();
    logic [31:0] data;
    int waits;
    int polls;
    polls = 0;
    do begin
      reg_read(CTRL, data, waits);
      polls = polls + 1;
      if (polls > 5000) fail("CTRL.soft_reset never cleared");
    end while (data[1]);
    if (axi_outstanding != 0) fail($sformatf("soft reset done with %0d bursts outstanding", axi_outstanding));
    if (in_tile) fail("soft reset done in the middle of a tile");
    $display("cycle %0d: soft reset done", cycle);
  endtask

  // Run the selected test
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    hclk_ns = 2.0 * period_ns;
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    test = "workload";
    void'($value$plusargs("test=%s", test));
    vectors = "tb/vectors";
    void'($value$plusargs("vectors=%s", vectors));
    base = test;
    void'($value$plusargs("stream=%s", base));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Start every bench variable from a known value
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    ent_valid = 0;
    ent_data = 0;
    pix_ready = 0;
    cycle = 0;
    last_activity = 0;
    core_live = 0;
    ahb_live = 0;
    after_reset = 0;
    irq_quiet = 0;
    failures = 0;
    random_state = 32'h2545f491 ^ 32'(seed * 104729);
    if (random_state == 0) random_state = 1;
    activity_seen = 0;
    program_write = 0;
    program_read = 0;
    program_stop = PROG_MAX;
    queued_base = 0;
    queued_origin = 0;
    ent_taken = 0;
    ent_gaps = 0;
    ent_block = 0;
    ent_fired = 0;
    mark_index = -1;
    mark_cycle = -1;
    first_valid_cycle = -1;
    first_valid_ns = 0;
    first_offer_cycle = -1;
    first_take_cycle = -1;
    taken_frame = '0;
    taken_frame_known = 0;
    taken_frame_beat = 0;
    taken_width = 1;
    taken_mb_left = 0;
    taken_mbs_done = 0;
    pix_mode = PIX_NONE;
    pix_pointer = 0;
    pix_end = 0;
    pix_stall = 0;
    pix_hold = 0;
    pix_seen_valid = 0;
    pix_seen_ready = 0;
    pix_seen = 0;
    in_tile = 0;
    tile_beat = 0;
    tile_length = 0;
    tile_number = 0;
    no_new_tile = 0;
    pix_stalls = 0;
    last_pix_cycle = 0;
    last_pix_ns = 0;
    pix_fired = 0;
    axi_stall = 0;
    axi_hold = 0;
    slverr_burst = 32'hffffffff;
    attr_expected = 0;
    attr_check = 1;
    attr_generation = 0;

    $display("test %s, vectors %s/%s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, vectors, base, seed,
             period_ns, hclk_ns);
    load_vectors();
    power_up();
    case (test)
      "workload", "intra", "inter", "split", "filter", "maxwidth", "streams", "stalls": run_stream();
      "errors": run_errors();
      "ahb": run_ahb();
      "idle": run_idle();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Finish
    wait_cycles(20);
    if (failures != 0 || axi_errors != 0 || ahb_errors != 0) fail("errors in the link checkers");
    $display("cycle %0d: %0d entropy beats, %0d bursts, %0d pixel beats, %0d AHB transfers", cycle, ent_fired,
             axi_bursts, pix_fired, ahb_transfers);
    $display("BENCH PASS");
    $finish;
  end

endmodule
