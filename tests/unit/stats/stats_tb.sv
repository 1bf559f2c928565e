// Unit bench of the statistics units and the curve generator, driven by a model script
`timescale 1ns / 1ps

module stats_tb;
  import itm_pkg::*;

  localparam int SOF_LEAD = 6;
  localparam int DONE_DELAY = 6;
  localparam int OUTPUT_DEPTH = 78;
  localparam int PIPELINE_OFFSET = 8;
  localparam int TIMEOUT = 200000;
  localparam longint WATCHDOG_CLOCKS = 5000000;

  typedef enum int {
    OP_CONFIG = 1,
    OP_FRAME,
    OP_BLANK,
    OP_LINK,
    OP_WAIT_IDLE,
    OP_CHECK_CURVE,
    OP_CHECK_STATUS,
    OP_CHECK_IDLE,
    OP_ACCESS_IDLE,
    OP_END
  } op_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = ~clk;

  // Stimulus
  cfg_t        cfg = CFG_DEFAULT;
  logic        luma_valid = 1'b0;
  logic        luma_sol = 1'b0;
  logic        luma_sof = 1'b0;
  logic [11:0] luma = '0;
  logic        in_frame_done = 1'b0;
  logic        out_frame_done = 1'b0;
  logic        sof_seen = 1'b0;
  logic        access_request = 1'b0;
  logic        access_write = 1'b0;
  logic [6:0]  access_bin = '0;
  logic [23:0] access_data = '0;
  logic        link_go = 1'b0;
  logic        link_cut = 1'b0;
  logic        curve_read = 1'b0;
  logic [7:0]  curve_index = '0;

  // Connections
  logic [7:0]  frame_tag;
  logic [23:0] frame_pixels;
  logic [23:0] access_read_data;
  logic        access_done;
  logic        hist_select;
  logic        hist_read;
  logic [6:0]  hist_read_bin;
  logic        hist_write;
  logic [6:0]  hist_write_bin;
  logic [63:0] hist_write_word;
  logic [63:0] bin_word;
  logic        zone_select;
  logic        zone_enable;
  logic        zone_write;
  logic [7:0]  zone_address;
  logic [63:0] zone_write_word;
  logic [63:0] zone_word;
  logic        curve_request;
  logic        curve_write;
  logic [7:0]  curve_address;
  logic [31:0] curve_write_word;
  logic        curve_grant;
  logic [31:0] curve_word;
  status_t     status;

  itm_histogram u_hist (
    .clk             (clk),
    .rst_n           (rst_n),
    .luma_valid      (luma_valid),
    .luma            (luma),
    .frame_tag       (frame_tag),
    .port_select     (hist_select),
    .port_read       (hist_read),
    .port_read_bin   (hist_read_bin),
    .port_write      (hist_write),
    .port_write_bin  (hist_write_bin),
    .port_write_word (hist_write_word),
    .bin_word        (bin_word)
  );

  itm_zone_stats u_zone (
    .clk             (clk),
    .rst_n           (rst_n),
    .luma_valid      (luma_valid),
    .luma_sol        (luma_sol),
    .luma_sof        (luma_sof),
    .luma            (luma),
    .zone_width      (cfg.zone_width),
    .zone_height     (cfg.zone_height),
    .frame_tag       (frame_tag),
    .frame_pixels    (frame_pixels),
    .port_select     (zone_select),
    .port_enable     (zone_enable),
    .port_write      (zone_write),
    .port_address    (zone_address),
    .port_write_word (zone_write_word),
    .zone_word       (zone_word)
  );

  itm_curve_generator u_gen (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg              (cfg),
    .in_frame_done    (in_frame_done),
    .out_frame_done   (out_frame_done),
    .sof_seen         (sof_seen),
    .frame_tag        (frame_tag),
    .frame_pixels     (frame_pixels),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_bin       (access_bin),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_done      (access_done),
    .link_go          (link_go),
    .link_cut         (link_cut),
    .hist_select      (hist_select),
    .hist_read        (hist_read),
    .hist_read_bin    (hist_read_bin),
    .hist_write       (hist_write),
    .hist_write_bin   (hist_write_bin),
    .hist_write_word  (hist_write_word),
    .bin_word         (bin_word),
    .zone_select      (zone_select),
    .zone_enable      (zone_enable),
    .zone_write       (zone_write),
    .zone_address     (zone_address),
    .zone_write_word  (zone_write_word),
    .zone_word        (zone_word),
    .curve_request    (curve_request),
    .curve_write      (curve_write),
    .curve_address    (curve_address),
    .curve_write_word (curve_write_word),
    .curve_grant      (curve_grant),
    .curve_word       (curve_word),
    .status           (status)
  );

  itm_curve_ram u_curve (
    .clk            (clk),
    .curve_read     (curve_read),
    .curve_index    (curve_index),
    .curve_word     (curve_word),
    .gen_request    (curve_request),
    .gen_write      (curve_write),
    .gen_address    (curve_address),
    .gen_write_word (curve_write_word),
    .gen_grant      (curve_grant)
  );

  // Script and bookkeeping
  logic [31:0] script [0:262143];
  int          pc = 0;
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;
  longint      last_pixel = 0;
  longint      watchdog_limit = WATCHDOG_CLOCKS;
  string       vectors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int take();
    take = int'(script[pc]);
    pc = pc + 1;
  endfunction

  task automatic expect_equal(longint actual, longint expected, string what);
    checks = checks + 1;
    if (actual != expected) begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("MISMATCH %s: got %0d, expected %0d (cycle %0d)", what, actual, expected, cycle);
      end
    end
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Output side lookups, checked against the RAM contents at the lookup
  logic [31:0] lookup_expected [$];

  always @(posedge clk) begin
    if (curve_read) begin
      lookup_expected.push_back(u_curve.u_sram.u_macro.mem[curve_index]);
    end
  end

  logic [1:0] lookup_pending = 2'b00;

  always @(posedge clk) begin
    lookup_pending <= {lookup_pending[0], curve_read};
    if (lookup_pending[1]) begin
      expect_equal(curve_word, lookup_expected.pop_front(), "curve lookup");
    end
  end

  task automatic output_lines(int width, int height, int period, longint first_sol);
    for (int line = 0; line < height; line++) begin
      wait_until(first_sol + longint'(line + 1) * period - PIPELINE_OFFSET + OUTPUT_DEPTH);
      for (int x = 0; x < width; x++) begin
        curve_read <= 1'b1;
        curve_index <= 8'($urandom);
        @(posedge clk);
      end
      curve_read <= 1'b0;
    end
    out_frame_done <= 1'b1;
    @(posedge clk);
    out_frame_done <= 1'b0;
  endtask

  // Statistics seen in the RAMs when the frame has drained
  task automatic check_statistics(int expected_hist [128], longint expected_sum [128], int expected_max [128]);
    logic [63:0] word;
    for (int b = 0; b < 128; b++) begin
      word = u_hist.u_sram.u_macro.mem[b];
      expect_equal(word[63:56] == frame_tag ? longint'(word[55:32]) : 0, expected_hist[b], $sformatf("bin %0d", b));
    end
    for (int z = 0; z < 128; z++) begin
      word = u_zone.u_sram.u_macro.mem[{frame_tag[0], 7'(z)}];
      expect_equal(word[63:56] == frame_tag ? longint'(word[43:0]) : 0, expected_sum[z], $sformatf("zone %0d sum", z));
      expect_equal(word[63:56] == frame_tag ? longint'(word[55:44]) : 0, expected_max[z], $sformatf("zone %0d max", z));
    end
  endtask

  task automatic run_frame();
    int     width;
    int     height;
    int     period;
    int     script_lines;
    int     pixels [$];
    int     expected_hist [128];
    longint expected_sum [128];
    int     expected_max [128];
    longint first_sol;
    longint last_sol;
    width = take();
    height = take();
    period = take();
    script_lines = take();
    for (int i = 0; i < width * script_lines; i++) begin
      pixels.push_back(take());
    end
    for (int b = 0; b < 128; b++) begin
      expected_hist[b] = take();
    end
    for (int z = 0; z < 128; z++) begin
      expected_sum[z] = longint'(take()) & 64'hFFFF_FFFF;
      expected_sum[z] = expected_sum[z] | (longint'(take()) << 32);
      expected_max[z] = take();
    end

    watchdog_limit = watchdog_limit + longint'(height) * period;
    sof_seen <= 1'b1;
    @(posedge clk);
    sof_seen <= 1'b0;
    repeat (SOF_LEAD - 1) @(posedge clk);
    first_sol = cycle + 1;
    fork
      output_lines(width, height, period, first_sol);
    join_none
    for (int line = 0; line < height; line++) begin
      last_sol = cycle + 1;
      for (int x = 0; x < width; x++) begin
        luma_valid <= 1'b1;
        luma_sol <= x == 0;
        luma_sof <= x == 0 && line == 0;
        luma <= 12'(pixels[(line % script_lines) * width + x]);
        @(posedge clk);
      end
      luma_valid <= 1'b0;
      luma_sol <= 1'b0;
      luma_sof <= 1'b0;
      if (line != height - 1) begin
        repeat (period - width) @(posedge clk);
      end
    end
    last_pixel = cycle;

    fork
      begin
        wait_until(last_sol + period - DONE_DELAY);
        in_frame_done <= 1'b1;
    @(posedge clk);
    in_frame_done <= 1'b0;
        repeat (20) @(posedge clk);
        check_statistics(expected_hist, expected_sum, expected_max);
      end
    join_none
  endtask

  task automatic access(bit write, int bin, int data, output int read_data);
    int waited;
    access_request <= 1'b1;
    access_write <= write;
    access_bin <= 7'(bin);
    access_data <= 24'(data);
    @(posedge clk);
    access_request <= 1'b0;
    waited = 0;
    while (!access_done && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    expect_equal(access_done, 1, "access done");
    read_data = int'(access_read_data);
    @(posedge clk);
  endtask

  task automatic run_link();
    int cut;
    int own [128];
    int partner [128];
    int read_data;
    int waited;
    cut = take();
    for (int b = 0; b < 128; b++) begin
      own[b] = take();
    end
    for (int b = 0; b < 128; b++) begin
      partner[b] = take();
    end
    waited = 0;
    while (!status.hist_ready && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    expect_equal(status.hist_ready, 1, "histogram ready");
    for (int b = 0; b < 128; b++) begin
      access(1'b0, b, 0, read_data);
      expect_equal(read_data, own[b], $sformatf("linked read of bin %0d", b));
    end
    for (int b = 0; b < 128; b++) begin
      access(1'b1, b, partner[b], read_data);
    end
    link_cut <= cut[0];
    link_go <= 1'b1;
    @(posedge clk);
    link_go <= 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (u_gen.state != u_gen.IDLE && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    expect_equal(u_gen.state == u_gen.IDLE, 1, "generator idle");
  endtask

  task automatic check_curve();
    for (int i = 0; i < 256; i++) begin
      expect_equal(u_curve.u_sram.u_macro.mem[i], take(), $sformatf("curve word %0d", i));
    end
    expect_equal(u_gen.top, take(), "curve top");
  endtask

  // Abandon and overlap events
  // SHORT_BLANK and LINK_LATE leave the generator as one-clock events, so the
  // check compares the number of them since the last check with the model's 0 or 1.
  int short_blank_events = 0;
  int link_late_events = 0;
  int short_blank_checked = 0;
  int link_late_checked = 0;
  always @(posedge clk) begin
    if (status.short_blank) short_blank_events <= short_blank_events + 1;
    if (status.link_late) link_late_events <= link_late_events + 1;
  end

  task automatic check_status();
    expect_equal(short_blank_events - short_blank_checked, take(), "short blank events");
    expect_equal(link_late_events - link_late_checked, take(), "link late events");
    short_blank_checked = short_blank_events;
    link_late_checked = link_late_events;
    expect_equal(status.scene_cut, take(), "scene cut");
    expect_equal(status.own_cut, take(), "own cut");
    expect_equal(status.frame_count, take(), "frame count");
    expect_equal(status.scene_cuts, take(), "scene cuts");
    expect_equal(status.last_mean, take(), "last mean");
    expect_equal(status.last_max, take(), "last max");
  endtask

  initial begin
    int op;
    int read_data;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= given");
    end
    $readmemh(vectors, script);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (POST_RESET_CLOCKS) @(posedge clk);

    op = take();
    while (op != OP_END) begin
      case (op)
        OP_CONFIG: begin
          cfg.linked <= take() != 0;
          cfg.zone_width <= 12'(take());
          cfg.zone_height <= 12'(take());
          cfg.filter_strength <= 9'(take());
          cfg.cut_zone_threshold <= 12'(take());
          cfg.cut_count_threshold <= 8'(take());
          cfg.gain_low <= 16'(take());
          cfg.gain_high <= 16'(take());
          @(posedge clk);
        end
        OP_FRAME: run_frame();
        OP_BLANK: wait_until(last_pixel + take() - SOF_LEAD);
        OP_LINK: run_link();
        OP_WAIT_IDLE: wait_idle();
        OP_CHECK_CURVE: check_curve();
        OP_CHECK_STATUS: check_status();
        OP_CHECK_IDLE: expect_equal(u_gen.state == u_gen.IDLE, 1, "generator idle at vi_sof");
        OP_ACCESS_IDLE: begin
          access(1'b0, 5, 0, read_data);
          expect_equal(read_data, 0, "access outside the exchange");
        end
        default: $fatal(1, "bad script word %0d at %0d", op, pc - 1);
      endcase
      op = take();
    end
    wait_idle();

    if (errors == 0) begin
      $display("PASS %s: %0d checks, %0d cycles", vectors, checks, cycle);
    end
    else begin
      $fatal(1, "FAIL %s: %0d of %0d checks failed", vectors, errors, checks);
    end
    $finish;
  end

  // Watchdog, moved out by every frame's length
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $fatal(1, "watchdog at cycle %0d", cycle);
    end
  end

endmodule
