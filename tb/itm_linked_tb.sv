`timescale 1ns/1ps

// Two linked mappers on the two halves of each frame, with the testbench as the ring host
module itm_linked_tb;

  localparam int MAPPERS = 2;
  localparam int BINS = 128;
  localparam int SETUP_DEPTH = 64;
  localparam int PIXEL_DEPTH = 8192;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_REPORTS = 20;
  localparam int ACCESS_CLOCKS = 10;
  localparam int READY_POLLS = 100;
  // Both resets held together for at least 4 ring clocks at power-up (48 pixel clocks)
  localparam int STARTUP_CLOCKS = 48;
  localparam int GO_LEAD_CLOCKS = 2500;
  localparam realtime WATCHDOG_NS = 400000.0;

  // Registers and STATUS bits
  localparam logic [7:0] ADDR_COMMIT = 8'h0F;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_HIST_INDEX = 8'h20;
  localparam logic [7:0] ADDR_HIST_OWN_HI = 8'h21;
  localparam logic [7:0] ADDR_HIST_OWN_LO = 8'h22;
  localparam logic [7:0] ADDR_HIST_PARTNER_HI = 8'h23;
  localparam logic [7:0] ADDR_HIST_PARTNER_LO = 8'h24;
  localparam logic [7:0] ADDR_LINK_GO = 8'h25;
  localparam logic [7:0] ADDR_OWN_CUT = 8'h26;
  localparam int COMMIT_PENDING = 0;
  localparam int LINK_LATE = 3;
  localparam int HIST_READY = 5;
  localparam int ACCESS_BUSY = 6;

  // Case files. The setup holds width, height, line period, frames, the number of
  // configuration writes, the writes as {address, value}, and one flag word per frame:
  // bit 0 exchanged, bit 1 combined cut, bits 2 and 3 each mapper's own cut.
  logic [31:0] setup [0:SETUP_DEPTH-1];
  logic [29:0] pixel_in [0:PIXEL_DEPTH-1];
  logic [35:0] pixel_out [0:PIXEL_DEPTH-1];
  logic [23:0] expected_count [0:2*MAX_FRAMES*BINS-1];

  // Clocks and resets
  realtime pix_half;
  realtime ring_half;
  logic pix_clk;
  logic ring_clk;
  logic pix_rst_n;
  logic ring_rst_n;

  // Video, with one timing for both halves
  logic vi_valid;
  logic vi_sol;
  logic vi_sof;
  logic [MAPPERS-1:0][9:0] vi_r;
  logic [MAPPERS-1:0][9:0] vi_g;
  logic [MAPPERS-1:0][9:0] vi_b;
  logic [MAPPERS-1:0] vo_valid;
  logic [MAPPERS-1:0] vo_sol;
  logic [MAPPERS-1:0] vo_sof;
  logic [MAPPERS-1:0][11:0] vo_r;
  logic [MAPPERS-1:0][11:0] vo_g;
  logic [MAPPERS-1:0][11:0] vo_b;

  // One ring port for each mapper
  logic [MAPPERS-1:0] ring_in_valid;
  logic [MAPPERS-1:0] ring_in_start;
  logic [MAPPERS-1:0][7:0] ring_in_data;
  logic [MAPPERS-1:0] ring_out_valid;
  logic [MAPPERS-1:0] ring_out_start;
  logic [MAPPERS-1:0][7:0] ring_out_data;
  logic [MAPPERS-1:0][16:0] scan_out;

  for (genvar m = 0; m < MAPPERS; m++) begin : g_mapper
    itm dut (
      .pix_clk(pix_clk),
      .pix_rst_n(pix_rst_n),
      .vi_valid(vi_valid),
      .vi_sol(vi_sol),
      .vi_sof(vi_sof),
      .vi_r(vi_r[m]),
      .vi_g(vi_g[m]),
      .vi_b(vi_b[m]),
      .vo_valid(vo_valid[m]),
      .vo_sol(vo_sol[m]),
      .vo_sof(vo_sof[m]),
      .vo_r(vo_r[m]),
      .vo_g(vo_g[m]),
      .vo_b(vo_b[m]),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in_valid(ring_in_valid[m]),
      .ring_in_start(ring_in_start[m]),
      .ring_in_data(ring_in_data[m]),
      .ring_out_valid(ring_out_valid[m]),
      .ring_out_start(ring_out_start[m]),
      .ring_out_data(ring_out_data[m]),
      .scan_en(1'b0),
      .scan_in(17'd0),
      .scan_out(scan_out[m])
    );
  end

  // Run state
  int errors;
  int reports;
  int width;
  int height;
  int period;
  int frames;
  int frame_pixels;
  int setup_flags;
  bit same_input;
  int unsigned now;
  int out_frame [MAPPERS];
  int out_pixel [MAPPERS];
  int returned_count [MAPPERS];
  int ring_position [MAPPERS];
  logic [MAPPERS-1:0][31:0] ring_bytes;
  logic [MAPPERS-1:0][31:0] returned;

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("BENCH FAIL linked_pair: %s", message);
    reports++;
  endfunction

  // Clocks
  initial begin
    real value;

    pix_half = 0.476;
    ring_half = 5.0;
    if ($value$plusargs("period_ns=%f", value))
      pix_half = value / 2.0;
    if ($value$plusargs("ring_period_ns=%f", value))
      ring_half = value / 2.0;
    pix_clk = 1'b0;
    ring_clk = 1'b0;
  end

  initial begin
    #0;
    forever #(pix_half) pix_clk = ~pix_clk;
  end

  initial begin
    #0;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL linked_pair: watchdog at pixel clock %0d", now);
    $finish;
  end

  // Ring host: one frame on every mapper's port in the same clocks, answered once all
  // have come back
  task automatic ring_frames(input logic [MAPPERS-1:0][31:0] frame_in, output logic [MAPPERS-1:0][31:0] frame_out);
    int count [MAPPERS];
    bit waiting;

    for (int m = 0; m < MAPPERS; m++)
      count[m] = returned_count[m];
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_in_valid = '1;
      ring_in_start = {MAPPERS{k == 0}};
      for (int m = 0; m < MAPPERS; m++)
        ring_in_data[m] = frame_in[m][31 - 8 * k -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = '0;
    ring_in_start = '0;
    ring_in_data = '0;
    for (int k = 0; k < 8; k++) begin
      waiting = 1'b0;
      for (int m = 0; m < MAPPERS; m++)
        if (returned_count[m] == count[m])
          waiting = 1'b1;
      if (!waiting)
        break;
      @(negedge ring_clk);
    end
    for (int m = 0; m < MAPPERS; m++) begin
      frame_out[m] = returned[m];
      if (returned_count[m] != count[m] + 1)
        fail($sformatf("mapper %0d: ring frame %08h did not come back", m, frame_in[m]));
      else if (frame_out[m][31:24] != {frame_in[m][31], frame_in[m][30:24] - 7'd1} || frame_out[m][23:16] != frame_in[m][23:16])
        fail($sformatf("mapper %0d: ring frame %08h came back as %08h", m, frame_in[m], frame_out[m]));
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [MAPPERS-1:0][15:0] value);
    logic [MAPPERS-1:0][31:0] frame_in;
    logic [MAPPERS-1:0][31:0] frame_out;

    for (int m = 0; m < MAPPERS; m++)
      frame_in[m] = {8'h00, address, value[m]};
    ring_frames(frame_in, frame_out);
    for (int m = 0; m < MAPPERS; m++)
      if (frame_out[m][15:0] != value[m])
        fail($sformatf("mapper %0d: write of %04h to %02h came back as %04h", m, value[m], address, frame_out[m][15:0]));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [MAPPERS-1:0][15:0] value);
    logic [MAPPERS-1:0][31:0] frame_in;
    logic [MAPPERS-1:0][31:0] frame_out;

    for (int m = 0; m < MAPPERS; m++)
      frame_in[m] = {8'h80, address, 16'h0000};
    ring_frames(frame_in, frame_out);
    for (int m = 0; m < MAPPERS; m++)
      value[m] = frame_out[m][15:0];
  endtask

  task automatic ring_idle(int clocks);
    repeat (clocks) @(negedge ring_clk);
  endtask

  // Ring output, collected into whole frames
  always @(negedge ring_clk) begin
    for (int m = 0; m < MAPPERS; m++) begin
      if (ring_out_valid[m] === 1'b1) begin
        if (ring_out_start[m] === 1'b1)
          ring_position[m] = 0;
        ring_bytes[m] = {ring_bytes[m][23:0], ring_out_data[m]};
        ring_position[m]++;
        if (ring_position[m] == 4) begin
          returned[m] = ring_bytes[m];
          returned_count[m]++;
        end
      end
    end
  end

  // Video input, both halves with the same timing
  task automatic drive_frame(int f);
    int base;

    for (int y = 0; y < height; y++) begin
      for (int t = 0; t < period; t++) begin
        @(negedge pix_clk);
        vi_valid = (t < width);
        vi_sol = (t == 0);
        vi_sof = (t == 0) && (y == 0);
        for (int m = 0; m < MAPPERS; m++) begin
          base = (2 * f + m) * frame_pixels + y * width;
          {vi_r[m], vi_g[m], vi_b[m]} = (t < width) ? pixel_in[base + t] : 30'd0;
        end
      end
    end
  endtask

  task automatic wait_pixels(int clocks);
    repeat (clocks) @(negedge pix_clk);
  endtask

  // Output check, every pixel of each mapper against the model, and one mapper against
  // the other in every clock
  always @(negedge pix_clk) begin
    logic [35:0] got;
    logic [35:0] expect_rgb;
    int x;

    now++;
    if (pix_rst_n === 1'b1 && now > STARTUP_CLOCKS + 4) begin
      for (int m = 0; m < MAPPERS; m++) begin
        got = {vo_r[m], vo_g[m], vo_b[m]};
        if (vo_valid[m] !== 1'b1) begin
          if (vo_valid[m] !== 1'b0 || vo_sol[m] !== 1'b0 || vo_sof[m] !== 1'b0 || got !== '0)
            fail($sformatf("mapper %0d clock %0d: idle output valid %b sol %b sof %b rgb %09h",
                           m, now, vo_valid[m], vo_sol[m], vo_sof[m], got));
        end else if (out_frame[m] >= frames) begin
          fail($sformatf("mapper %0d clock %0d: output pixel after the last frame", m, now));
        end else begin
          x = out_pixel[m] % width;
          expect_rgb = pixel_out[(2 * out_frame[m] + m) * frame_pixels + out_pixel[m]];
          if (got !== expect_rgb || vo_sol[m] !== (x == 0) || vo_sof[m] !== (out_pixel[m] == 0))
            fail($sformatf("mapper %0d frame %0d line %0d x %0d: expected sol %b sof %b rgb %09h, got sol %b sof %b rgb %09h",
                           m, out_frame[m], out_pixel[m] / width, x, x == 0, out_pixel[m] == 0, expect_rgb,
                           vo_sol[m], vo_sof[m], got));
          out_pixel[m]++;
          if (out_pixel[m] == frame_pixels) begin
            out_pixel[m] = 0;
            out_frame[m]++;
          end
        end
      end
      if (vo_valid[0] !== vo_valid[1] || vo_sol[0] !== vo_sol[1] || vo_sof[0] !== vo_sof[1])
        fail($sformatf("clock %0d: output timing differs between the mappers", now));
      if (same_input && {vo_r[0], vo_g[0], vo_b[0]} !== {vo_r[1], vo_g[1], vo_b[1]})
        fail($sformatf("clock %0d: same input, different outputs %03h %03h %03h and %03h %03h %03h", now,
                       vo_r[0], vo_g[0], vo_b[0], vo_r[1], vo_g[1], vo_b[1]));
    end
  end

  // Host exchange after frame f: own counts read and checked, each written as the
  // other's partner count, then LINK_GO with the combined cut
  task automatic exchange(int f, int flags);
    logic [MAPPERS-1:0][15:0] status;
    logic [MAPPERS-1:0][15:0] own_cut;
    logic [MAPPERS-1:0][15:0] high;
    logic [MAPPERS-1:0][15:0] low;
    logic [MAPPERS-1:0][15:0] partner_high;
    logic [MAPPERS-1:0][23:0] count;
    logic cut;
    int polls;

    // Wait for both histograms
    polls = 0;
    do begin
      ring_idle(20);
      ring_read(ADDR_STATUS, status);
      polls++;
    end while (!(status[0][HIST_READY] && status[1][HIST_READY]) && polls < READY_POLLS);
    if (polls == READY_POLLS)
      fail($sformatf("frame %0d: HIST_READY not seen, status %04h %04h", f, status[0], status[1]));

    ring_read(ADDR_OWN_CUT, own_cut);
    for (int m = 0; m < MAPPERS; m++)
      if (own_cut[m] != 16'(flags >> (2 + m) & 1))
        fail($sformatf("frame %0d mapper %0d: OWN_CUT %04h, expected %0d", f, m, own_cut[m], flags >> (2 + m) & 1));
    cut = own_cut[0][0] | own_cut[1][0];

    partner_high = '0;
    for (int b = 0; b < BINS; b++) begin
      ring_write(ADDR_HIST_INDEX, {MAPPERS{16'(b)}});
      ring_idle(ACCESS_CLOCKS - 3);
      if (b == 0) begin
        ring_read(ADDR_STATUS, status);
        if (status[0][ACCESS_BUSY] || status[1][ACCESS_BUSY])
          fail($sformatf("frame %0d: ACCESS_BUSY after a fetch, status %04h %04h", f, status[0], status[1]));
      end
      ring_read(ADDR_HIST_OWN_HI, high);
      ring_read(ADDR_HIST_OWN_LO, low);
      for (int m = 0; m < MAPPERS; m++) begin
        count[m] = {high[m][7:0], low[m]};
        if (count[m] != expected_count[(2 * f + m) * BINS + b])
          fail($sformatf("frame %0d mapper %0d bin %0d: own count %0d, expected %0d", f, m, b, count[m],
                         expected_count[(2 * f + m) * BINS + b]));
      end

      // Each mapper takes the other's count
      if (partner_high != {16'(count[0][23:16]), 16'(count[1][23:16])}) begin
        partner_high = {16'(count[0][23:16]), 16'(count[1][23:16])};
        ring_write(ADDR_HIST_PARTNER_HI, partner_high);
      end
      ring_write(ADDR_HIST_PARTNER_LO, {count[0][15:0], count[1][15:0]});
      ring_idle(ACCESS_CLOCKS - 6);
    end

    if (cut != 1'(flags >> 1))
      fail($sformatf("frame %0d: combined cut %0d, expected %0d", f, cut, flags >> 1 & 1));
    ring_write(ADDR_LINK_GO, {MAPPERS{16'(cut)}});
  endtask

  // Sequence
  initial begin
    logic [MAPPERS-1:0][15:0] status;
    int polls;
    int base;

    errors = 0;
    reports = 0;
    now = 0;
    same_input = 1'b0;
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    vi_valid = 1'b0;
    vi_sol = 1'b0;
    vi_sof = 1'b0;
    vi_r = '0;
    vi_g = '0;
    vi_b = '0;
    ring_in_valid = '0;
    ring_in_start = '0;
    ring_in_data = '0;
    ring_bytes = '0;
    returned = '0;
    for (int m = 0; m < MAPPERS; m++) begin
      out_frame[m] = 0;
      out_pixel[m] = 0;
      returned_count[m] = 0;
      ring_position[m] = 4;
    end

    $readmemh("tests/cases/linked_pair.setup", setup);
    $readmemh("tests/cases/linked_pair.pixels", pixel_in);
    $readmemh("tests/cases/linked_pair.expect", pixel_out);
    $readmemh("tests/cases/linked_pair.hist", expected_count);
    width = int'(setup[0]);
    height = int'(setup[1]);
    period = int'(setup[2]);
    frames = int'(setup[3]);
    frame_pixels = width * height;
    if ($isunknown(setup[4]) || frames < 1 || frames > MAX_FRAMES || 2 * frames * frame_pixels > PIXEL_DEPTH) begin
      $display("BENCH FAIL linked_pair: case files missing or too large");
      $finish;
    end

    // Both resets, then the post-reset window and the reload
    wait_pixels(STARTUP_CLOCKS);
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_pixels(1100);
    polls = 0;
    do begin
      ring_idle(20);
      ring_read(ADDR_STATUS, status);
      polls++;
    end while ((status[0][COMMIT_PENDING] || status[1][COMMIT_PENDING]) && polls < READY_POLLS);
    if (polls == READY_POLLS)
      fail($sformatf("reload still pending, status %04h %04h", status[0], status[1]));

    // Linked configuration, committed ahead of the first frame
    for (int i = 0; i < int'(setup[4]); i++)
      ring_write(setup[5 + i][23:16], {MAPPERS{setup[5 + i][15:0]}});
    ring_write(ADDR_COMMIT, {MAPPERS{16'd1}});
    ring_idle(20);

    // Frames, each followed by the exchange and the build
    for (int f = 0; f < frames; f++) begin
      setup_flags = int'(setup[5 + int'(setup[4]) + f]);
      base = 2 * f * frame_pixels;
      same_input = 1'b1;
      for (int i = 0; i < frame_pixels; i++)
        if (pixel_in[base + i] != pixel_in[base + frame_pixels + i])
          same_input = 1'b0;
      drive_frame(f);
      @(negedge pix_clk);
      vi_valid = 1'b0;
      vi_sol = 1'b0;
      vi_sof = 1'b0;
      if (setup_flags[0]) begin
        exchange(f, setup_flags);
        wait_pixels(GO_LEAD_CLOCKS);
      end else begin
        wait_pixels(2 * period + 200);
      end
    end

    // No build may have been late
    ring_read(ADDR_STATUS, status);
    if (status[0][LINK_LATE] || status[1][LINK_LATE])
      fail($sformatf("LINK_LATE set, status %04h %04h", status[0], status[1]));
    for (int m = 0; m < MAPPERS; m++)
      if (out_frame[m] != frames || out_pixel[m] != 0)
        fail($sformatf("mapper %0d: %0d frames and %0d pixels out, expected %0d frames", m, out_frame[m], out_pixel[m], frames));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL linked_pair: %0d mismatches", errors);
    $finish;
  end

endmodule
