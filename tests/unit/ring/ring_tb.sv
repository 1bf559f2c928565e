// Unit testbench of the ring node, register file, crossings and reset trees
`timescale 1ns/1ps

module ring_tb;

  import itm_pkg::*;

  localparam int WINDOW_CLOCKS = 1100;

  // Clocks
  logic ring_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #5 ring_clk = !ring_clk;

  // Pixel edges never meet ring edges: they sit at 0.3 ns + k * 0.952 ns.
  initial begin
    #0.3;
    forever begin
      pix_clk = !pix_clk;
      #0.476;
    end
  end

  // Pins and pixel-side stimulus
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [7:0]  ring_out_data;
  logic        pix_rst_pin_n = 1'b0;
  logic [0:0]  pix_rst_n;
  logic        sof_accepted = 1'b0;
  cfg_t        cfg_active;
  status_t     status = '0;
  logic        access_request;
  logic        access_op;
  logic [6:0]  access_index;
  logic [23:0] access_data;
  logic        access_done = 1'b0;
  logic [23:0] access_read_data = '0;
  logic        link_go;
  logic        link_cut;

  itm_reset_tree #(.COPIES(1)) u_pix_reset (
    .clk       (pix_clk),
    .rst_pin_n (pix_rst_pin_n),
    .rst_n     (pix_rst_n)
  );

  itm_ring_node dut (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n[0]),
    .sof_accepted     (sof_accepted),
    .cfg_active       (cfg_active),
    .status           (status),
    .access_request   (access_request),
    .access_op        (access_op),
    .access_index     (access_index),
    .access_data      (access_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .link_go          (link_go),
    .link_cut         (link_cut)
  );

  // Trace for the model comparison
  int trace;
  int errors = 0;

  function automatic logic [23:0] own_count_of(logic [6:0] index);
    return 24'(index * 24'h2F1B + 24'h41C3);
  endfunction

  always @(posedge ring_clk) begin
    $fdisplay(trace, "ring %0t %0d %0d %0d %0d %0d %0d %0d", $realtime, ring_rst_n, ring_in_valid,
              ring_in_start, ring_in_data, ring_out_valid, ring_out_start, ring_out_data);
  end

  logic        last_reset = 1'b1;
  cfg_t        last_cfg = '0;
  status_t     last_status = '0;
  logic        sof_before = 1'b0;

  always @(posedge pix_clk) begin
    if (pix_rst_n[0] !== last_reset) begin
      $fdisplay(trace, "prst %0t %0d", $realtime, pix_rst_n[0]);
      last_reset = pix_rst_n[0];
    end
    if (sof_accepted) begin
      $fdisplay(trace, "sof %0t", $realtime);
    end
    if (cfg_active !== last_cfg || sof_before) begin
      $fdisplay(trace, "cfg %0t %h", $realtime, cfg_active);
      last_cfg = cfg_active;
    end
    sof_before = sof_accepted;
    if (status !== last_status) begin
      $fdisplay(trace, "status %0t %h", $realtime, status);
      last_status = status;
    end
  end

  // Histogram responder
  int          done_delay = 0;
  logic [6:0]  served_index;
  int          partner_writes = 0;
  int          go_count = 0;
  logic [23:0] last_partner;
  logic        last_cut;

  always @(posedge pix_clk) begin
    access_done <= 1'b0;
    if (access_request) begin
      $fdisplay(trace, "hreq %0t %0d %0d %0d", $realtime, access_op, access_index, access_data);
      served_index = access_index;
      done_delay = 3;
      if (access_op) begin
        partner_writes++;
        last_partner = access_data;
      end
    end else if (done_delay > 0) begin
      done_delay--;
      if (done_delay == 0) begin
        access_done <= 1'b1;
        access_read_data <= own_count_of(served_index);
      end
    end
    if (link_go) begin
      $fdisplay(trace, "go %0t %0d", $realtime, link_cut);
      go_count++;
      last_cut = link_cut;
    end
  end

  // Output bytes
  logic [7:0] out_bytes [$];
  logic       out_starts [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes.push_back(ring_out_data);
      out_starts.push_back(ring_out_start);
    end
  end

  // Ring driving
  int gap_max = 0;

  task automatic ring_cycle(input logic valid, input logic start, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_start = start;
    ring_in_data = valid ? data : 8'($urandom);
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_cycle(1'b0, $urandom_range(1), 8'h00);
    end
  endtask

  task automatic send_bytes(input logic [7:0] bytes [], input logic first_start);
    foreach (bytes[i]) begin
      if (gap_max > 0) begin
        ring_idle($urandom_range(gap_max));
      end
      ring_cycle(1'b1, (i == 0) && first_start, bytes[i]);
    end
  endtask

  task automatic transfer(input logic read, input logic [6:0] hop, input logic [7:0] address,
                          input logic [15:0] value, output logic [15:0] result);
    logic [7:0] bytes [];
    bytes = new[4];
    bytes[0] = {read, hop};
    bytes[1] = address;
    bytes[2] = value[15:8];
    bytes[3] = value[7:0];
    out_bytes.delete();
    out_starts.delete();
    send_bytes(bytes, 1'b1);
    ring_idle(1);
    while (out_bytes.size() < 4) begin
      @(posedge ring_clk);
    end
    #1;
    result = {out_bytes[2], out_bytes[3]};
    if (out_bytes[0] !== {read, hop - 7'd1} || out_starts[0] !== 1'b1) begin
      $display("ERROR: frame header %h start %0d", out_bytes[0], out_starts[0]);
      errors++;
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] result;
    transfer(1'b0, 7'd0, address, value, result);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [15:0] value);
    transfer(1'b1, 7'd0, address, 16'hA5A5, value);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      $display("ERROR: register %h reads %h, expected %h at %0t", address, value, expected, $realtime);
      errors++;
    end
  endtask

  // Pixel-side driving
  task automatic sof_pulse();
    @(negedge pix_clk);
    sof_accepted = 1'b1;
    @(negedge pix_clk);
    sof_accepted = 1'b0;
  endtask

  task automatic expect_cfg(input cfg_t expected, input string what);
    if (cfg_active !== expected) begin
      $display("ERROR: %s: active %h, expected %h at %0t", what, cfg_active, expected, $realtime);
      errors++;
    end
  endtask

  task automatic pixel_reset(input int cycles);
    @(negedge pix_clk);
    pix_rst_pin_n = 1'b0;
    repeat (cycles) @(negedge pix_clk);
    pix_rst_pin_n = 1'b1;
    repeat (WINDOW_CLOCKS) @(negedge pix_clk);
  endtask

  // Pixel clocks from the end of a pixel reset to the reloaded set in the pending register
  task automatic measure_reload();
    int clocks;
    @(negedge pix_clk);
    pix_rst_pin_n = 1'b0;
    repeat (3) @(negedge pix_clk);
    pix_rst_pin_n = 1'b1;
    clocks = 0;
    while (!dut.u_regs.u_config.pending_valid && clocks < WINDOW_CLOCKS) begin
      @(negedge pix_clk);
      clocks++;
    end
    $display("reload after %0d pixel clocks", clocks);
    if (clocks >= POST_RESET_CLOCKS) begin
      $display("ERROR: reload slower than the post-reset window");
      errors++;
    end
    repeat (WINDOW_CLOCKS - clocks) @(negedge pix_clk);
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic status_event(input bit short_blank, input bit link_late);
    @(negedge pix_clk);
    status.short_blank = short_blank;
    status.link_late = link_late;
    @(negedge pix_clk);
    status.short_blank = 1'b0;
    status.link_late = 1'b0;
  endtask

  // Configuration sets
  function automatic cfg_t config_set(input int seed);
    cfg_t value;
    value.linked = 1'(seed);
    value.zone_width = 12'(8 + seed * 37 % 4000);
    value.zone_height = 12'(1 + seed * 11 % 4000);
    value.filter_strength = 9'(seed * 19 % 257);
    value.cut_zone_threshold = 12'(seed * 101);
    value.cut_count_threshold = 8'(seed * 7);
    value.saturation = 8'(seed * 13);
    value.highlight_strength = 8'(seed * 5);
    value.highlight_knee = 12'(seed * 211);
    value.epsilon = 16'(1 + seed * 1009 % 60000);
    value.gain_low = 16'(seed * 733);
    value.gain_high = 16'(seed * 977);
    return value;
  endfunction

  task automatic write_set(input cfg_t value);
    write_reg(8'h01, 16'(value.linked));
    write_reg(8'h02, 16'(value.zone_width));
    write_reg(8'h03, 16'(value.zone_height));
    write_reg(8'h04, 16'(value.filter_strength));
    write_reg(8'h05, 16'(value.cut_zone_threshold));
    write_reg(8'h06, 16'(value.cut_count_threshold));
    write_reg(8'h07, 16'(value.saturation));
    write_reg(8'h08, 16'(value.highlight_strength));
    write_reg(8'h09, 16'(value.highlight_knee));
    write_reg(8'h0A, value.epsilon);
    write_reg(8'h0B, value.gain_low);
    write_reg(8'h0C, value.gain_high);
  endtask

  task automatic commit();
    write_reg(8'h0F, 16'h0001);
  endtask

  task automatic settle();
    #400;
  endtask

  // Tests
  task automatic test_registers();
    logic [15:0] value;
    expect_reg(8'h00, 16'h17E1);
    expect_reg(8'h02, 16'd240);
    expect_reg(8'h03, 16'd270);
    expect_reg(8'h0A, 16'd256);
    expect_reg(8'h0C, 16'd10240);
    expect_reg(8'h10, 16'h0000);
    expect_reg(8'h0D, 16'h0000);

    // Clamps and unused bits
    write_reg(8'h02, 16'd3);
    expect_reg(8'h02, 16'd8);
    write_reg(8'h02, 16'h1234);
    expect_reg(8'h02, 16'h0234);
    write_reg(8'h03, 16'd0);
    expect_reg(8'h03, 16'd1);
    write_reg(8'h03, 16'h1000);
    expect_reg(8'h03, 16'd1);
    write_reg(8'h04, 16'd300);
    expect_reg(8'h04, 16'd256);
    write_reg(8'h04, 16'h0200);
    expect_reg(8'h04, 16'd256);
    write_reg(8'h04, 16'd256);
    expect_reg(8'h04, 16'd256);
    write_reg(8'h0A, 16'd0);
    expect_reg(8'h0A, 16'd1);
    write_reg(8'h01, 16'hFFFF);
    expect_reg(8'h01, 16'h0001);
    write_reg(8'h00, 16'h1234);
    expect_reg(8'h00, 16'h17E1);
    write_reg(8'h30, 16'h1234);
    expect_reg(8'h30, 16'h0000);

    // Frames for other blocks pass with the hop count decremented
    for (int hop = 1; hop < 128; hop += 9) begin
      transfer(1'b0, 7'(hop), 8'h07, 16'h00EE, value);
      if (value !== 16'h00EE) begin
        $display("ERROR: pass-through frame changed to %h", value);
        errors++;
      end
      transfer(1'b1, 7'(hop), 8'h00, 16'h5A5A, value);
      if (value !== 16'h5A5A) begin
        $display("ERROR: pass-through read changed to %h", value);
        errors++;
      end
    end
    expect_reg(8'h07, 16'd80);
    write_set(config_set(0));
  endtask

  task automatic test_gaps_and_abandon();
    logic [7:0] partial [];
    logic [15:0] value;
    gap_max = 3;
    repeat (6) begin
      write_reg(8'h09, 16'($urandom_range(4095)));
      read_reg(8'h09, value);
      read_reg(8'h00, value);
    end

    // A new start abandons the frame before it
    gap_max = 0;
    write_reg(8'h08, 16'd64);
    partial = new[3];
    partial[0] = 8'h00;
    partial[1] = 8'h08;
    partial[2] = 8'h00;
    send_bytes(partial, 1'b1);
    ring_idle(4);
    write_reg(8'h05, 16'd77);
    expect_reg(8'h08, 16'd64);
    expect_reg(8'h05, 16'd77);
    partial = new[2];
    partial[0] = 8'h80;
    partial[1] = 8'h00;
    send_bytes(partial, 1'b1);
    ring_idle(4);
    expect_reg(8'h05, 16'd77);

    // Bytes outside a frame pass unchanged
    partial = new[5];
    foreach (partial[i]) partial[i] = 8'(8'h40 + i);
    send_bytes(partial, 1'b0);
    ring_idle(4);
    gap_max = 2;
    write_set(config_set(0));
    gap_max = 0;
  endtask

  task automatic test_first_cycle_after_ring_reset();
    logic [7:0] bytes [4];
    bytes = '{8'h80, 8'h07, 8'h00, 8'h00};
    for (int cycles = 1; cycles <= 3; cycles++) begin
      write_reg(8'h07, 16'd99);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_start = 1'b1;
      ring_in_data = 8'h00;
      repeat (cycles - 1) @(negedge ring_clk);
      out_bytes.delete();

      // Byte 0 is sampled with the first high ring_rst_n
      foreach (bytes[i]) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_start = (i == 0);
        ring_in_data = bytes[i];
      end
      ring_idle(5);
      if (out_bytes.size() != 4 || {out_bytes[2], out_bytes[3]} !== 16'd80) begin
        $display("ERROR: read in the first cycle after ring reset failed");
        errors++;
      end
    end
    write_set(config_set(0));
  endtask

  task automatic test_commit();
    cfg_t first;
    cfg_t second;
    first = config_set(3);
    second = config_set(4);
    write_set(first);
    commit();
    expect_reg(8'h10, 16'h0001);
    settle();
    sof_pulse();
    #2;
    expect_cfg(first, "commit");
    settle();
    expect_reg(8'h10, 16'h0000);

    // Back-to-back commits
    write_set(second);
    commit();
    write_reg(8'h0B, 16'h0123);
    commit();
    expect_reg(8'h10, 16'h0003);
    write_reg(8'h10, 16'h0001);
    expect_reg(8'h10, 16'h0003);
    write_reg(8'h10, 16'h0002);
    expect_reg(8'h10, 16'h0001);
    sof_pulse();
    #2;
    expect_cfg(second, "first of two commits");
    settle();
    sof_pulse();
    #2;
    expect_cfg(second, "second commit ignored");
    commit();
    settle();
    sof_pulse();
    #2;
    second.gain_low = 16'h0123;
    expect_cfg(second, "commit after overrun");
    settle();
  endtask

  // Commit frame with the ring reset pin low for one cycle, delay cycles after byte 3
  task automatic commit_with_ring_reset(input int delay);
    logic [7:0] bytes [4];
    bytes = '{8'h00, 8'h0F, 8'h00, 8'h01};
    foreach (bytes[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = (i == 0);
      ring_in_data = bytes[i];
      ring_rst_n = !(i == 3 && delay == 0);
    end
    for (int i = 1; i <= delay; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_rst_n = (i != delay);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_rst_n = 1'b1;
  endtask

  // Ring reset at a sweep of points in the handshake, optionally with a frame start close by
  task automatic test_ring_reset_handshake();
    cfg_t previous;
    cfg_t committed;
    for (int delay = 0; delay < 10; delay++) begin
      committed = config_set(10 + delay);
      write_set(committed);
      previous = cfg_active;
      if (delay < 5) begin
        commit_with_ring_reset(delay);
        settle();
        sof_pulse();
        #2;
        expect_cfg(delay == 0 ? previous : committed, "ring reset after commit");
      end else begin
        commit();
        settle();
        sof_pulse();
        repeat (delay - 5) @(negedge ring_clk);
        ring_reset(2);
        settle();
        expect_cfg(committed, "ring reset after apply");
        expect_reg(8'h10, 16'h0000);
      end
      expect_reg(8'h02, 16'd240);
      settle();
    end

    // Frame start next to the ring reset
    for (int offset = 0; offset < 24; offset++) begin
      committed = config_set(30 + offset);
      write_set(committed);
      previous = cfg_active;
      commit();
      settle();
      fork
        ring_reset(1);
        begin
          #(offset * 1.3);
          sof_pulse();
        end
      join
      settle();
      sof_pulse();
      #2;
      expect_cfg(committed, "frame start next to ring reset");
      settle();
    end

    // Reset right after a frame start applied the set, while the handshake closes
    for (int offset = 0; offset < 12; offset++) begin
      committed = config_set(60 + offset);
      write_set(committed);
      commit();
      settle();
      sof_pulse();
      #(offset * 3.7);
      ring_reset(1);
      settle();
      expect_cfg(committed, "ring reset while closing");
      commit();
      settle();
      sof_pulse();
      #2;
      expect_cfg(CFG_DEFAULT, "commit after ring reset");
      settle();
      expect_reg(8'h10, 16'h0000);
    end
  endtask

  task automatic test_pixel_reset();
    cfg_t committed;
    cfg_t uncommitted;
    committed = config_set(80);
    uncommitted = config_set(81);

    // Reload of the last committed set, not the shadows
    write_set(committed);
    commit();
    settle();
    sof_pulse();
    settle();
    write_set(uncommitted);
    measure_reload();
    expect_cfg(CFG_DEFAULT, "pixel reset");
    expect_reg(8'h10, 16'h0000);
    sof_pulse();
    #2;
    expect_cfg(committed, "reload after pixel reset");
    settle();
    expect_reg(8'h10, 16'h0000);
    expect_reg(8'h0B, uncommitted.gain_low);

    // Defaults when nothing was committed since the ring reset
    ring_reset(2);
    write_set(uncommitted);
    pixel_reset(1);
    sof_pulse();
    #2;
    expect_cfg(CFG_DEFAULT, "reload with nothing committed");
    settle();

    // Pixel reset while a commit is pending
    commit();
    settle();
    pixel_reset(2);
    sof_pulse();
    #2;
    expect_cfg(uncommitted, "pending commit after pixel reset");
    settle();
    sof_pulse();
    #2;
    expect_cfg(uncommitted, "reload after pending commit");
    settle();
    expect_reg(8'h10, 16'h0000);

    // Pixel reset at points of the handshake close
    for (int offset = 0; offset < 40; offset += 3) begin
      committed = config_set(90 + offset);
      write_set(committed);
      commit();
      settle();
      sof_pulse();
      repeat (offset) @(negedge pix_clk);
      pixel_reset(1);
      sof_pulse();
      #2;
      expect_cfg(committed, "pixel reset while closing");
      settle();
      sof_pulse();
      settle();
    end

    // Pixel reset while the ring is in reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    pixel_reset(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    settle();
    sof_pulse();
    #2;
    expect_cfg(CFG_DEFAULT, "pixel reset during ring reset");
    settle();
    expect_reg(8'h10, 16'h0000);
  endtask

  task automatic test_status();
    status.frame_count = 16'd1234;
    status.scene_cuts = 16'd56;
    status.last_mean = 12'd789;
    status.last_max = 12'd4000;
    status.scene_cut = 1'b1;
    status.own_cut = 1'b1;
    settle();
    expect_reg(8'h11, 16'd1234);
    expect_reg(8'h12, 16'd56);
    expect_reg(8'h13, 16'd789);
    expect_reg(8'h14, 16'd4000);
    expect_reg(8'h26, 16'd1);
    expect_reg(8'h10, 16'h0010);
    status_event(1'b1, 1'b0);
    settle();
    expect_reg(8'h10, 16'h0014);
    status_event(1'b0, 1'b1);
    status.hist_ready = 1'b1;
    status.scene_cut = 1'b0;
    settle();
    expect_reg(8'h10, 16'h002C);
    write_reg(8'h10, 16'h0004);
    expect_reg(8'h10, 16'h0028);
    write_reg(8'h10, 16'h0008);
    expect_reg(8'h10, 16'h0020);
    status_event(1'b1, 1'b1);
    status_event(1'b1, 1'b0);
    settle();
    write_reg(8'h10, 16'h0000);
    expect_reg(8'h10, 16'h002C);
    ring_reset(1);
    settle();
    expect_reg(8'h10, 16'h0020);
    pixel_reset(2);
    settle();
    expect_reg(8'h11, 16'd1234);
    status_event(1'b1, 1'b0);
    status.frame_count = 16'd1235;
    settle();
    expect_reg(8'h10, 16'h0024);
    expect_reg(8'h11, 16'd1235);
    write_reg(8'h10, 16'h00FF);

    // A flag held high sets its bit once
    @(negedge pix_clk);
    status.link_late = 1'b1;
    settle();
    expect_reg(8'h10, 16'h0028);
    write_reg(8'h10, 16'h0008);
    settle();
    expect_reg(8'h10, 16'h0020);
    @(negedge pix_clk);
    status.link_late = 1'b0;
    settle();
    expect_reg(8'h10, 16'h0020);
    @(negedge pix_clk);
    status.link_late = 1'b1;
    settle();
    expect_reg(8'h10, 16'h0028);
    @(negedge pix_clk);
    status.link_late = 1'b0;
    write_reg(8'h10, 16'h00FF);
  endtask

  task automatic test_access();
    logic [15:0] high;
    logic [15:0] low;
    for (int index = 0; index < 128; index += 29) begin
      write_reg(8'h20, 16'(index));
      settle();
      read_reg(8'h21, high);
      read_reg(8'h22, low);
      if ({high[7:0], low} !== own_count_of(7'(index)) || high[15:8] !== 8'd0) begin
        $display("ERROR: bin %0d reads %h%h", index, high, low);
        errors++;
      end
    end
    expect_reg(8'h20, 16'd116);
    write_reg(8'h23, 16'h00AB);
    expect_reg(8'h23, 16'h00AB);
    write_reg(8'h24, 16'hCDEF);
    settle();
    if (partner_writes != 1 || last_partner !== 24'hABCDEF || served_index !== 7'd116) begin
      $display("ERROR: partner write %0d %h %0d", partner_writes, last_partner, served_index);
      errors++;
    end
    write_reg(8'h25, 16'h0001);
    settle();
    write_reg(8'h25, 16'h0000);
    settle();
    if (go_count != 2 || last_cut !== 1'b0) begin
      $display("ERROR: link go %0d %0d", go_count, last_cut);
      errors++;
    end

    // Back-to-back accesses: the second is ignored while the first is busy
    begin
      logic [7:0] first [];
      logic [7:0] second [];
      first = '{8'h00, 8'h20, 8'h00, 8'h03};
      second = '{8'h00, 8'h20, 8'h00, 8'h04};
      send_bytes(first, 1'b1);
      send_bytes(second, 1'b1);
      ring_idle(4);
    end
    expect_reg(8'h20, 16'd3);
    settle();
    expect_reg(8'h22, 16'(own_count_of(7'd3)));

    // Access across a pixel reset
    write_reg(8'h20, 16'd9);
    pixel_reset(1);
    settle();
    expect_reg(8'h22, 16'(own_count_of(7'd9)));
  endtask

  // Random traffic with random timing, checked against the model only
  task automatic test_random();
    logic [15:0] value;
    logic [7:0] address;
    int choice;
    gap_max = 2;
    repeat (300) begin
      choice = $urandom_range(99);
      address = 8'($urandom_range(8'h27));
      if (choice < 35) begin
        write_reg(address, 16'($urandom));
      end else if (choice < 70) begin
        read_reg(address, value);
      end else if (choice < 78) begin
        commit();
      end else if (choice < 86) begin
        sof_pulse();
      end else if (choice < 90) begin
        status.frame_count = 16'($urandom);
        status.hist_ready = 1'($urandom);
        status_event(1'($urandom), 1'($urandom));
      end else if (choice < 93) begin
        ring_reset($urandom_range(1, 3));
      end else if (choice < 95) begin
        pixel_reset($urandom_range(1, 3));
      end else if (choice < 98) begin
        transfer(1'($urandom), 7'($urandom_range(1, 127)), address, 16'($urandom), value);
      end else begin
        #($urandom_range(500));
      end
    end
    gap_max = 0;
  endtask

  initial begin
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "ring_trace.txt";
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("BENCH FAIL: cannot open %s", trace_name);
      $finish;
    end

    // Both resets at power-up
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    pix_rst_pin_n = 1'b1;
    repeat (WINDOW_CLOCKS) @(negedge pix_clk);

    test_registers();
    test_gaps_and_abandon();
    test_first_cycle_after_ring_reset();
    test_commit();
    test_ring_reset_handshake();
    test_pixel_reset();
    test_status();
    test_access();
    test_random();
    settle();
    $fdisplay(trace, "end %0t", $realtime);
    $fclose(trace);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
