`timescale 1ns/1ps

// Top-level testbench of the inverse tone mapper, driven by the case files of tests/cases
module itm_tb;

  localparam int VIDEO_DEPTH = 8192;
  localparam int PIXEL_DEPTH = 65536;
  localparam int LINE_DEPTH = 4096;
  localparam int INPUT_LINE_DEPTH = 65536;
  localparam int RING_DEPTH = 8192;
  localparam int READ_DEPTH = 4096;
  localparam int RING_LATENCY = 3;
  localparam int MAX_REPORTS = 20;
  localparam int WATCHDOG_CLOCKS = 20000;
  localparam int MAX_CASES = 64;

  // Video commands
  localparam logic [7:0] OP_LINE = 8'h01;
  localparam logic [7:0] OP_PIX_RESET = 8'h02;
  localparam logic [7:0] OP_IGNORE = 8'h03;
  localparam logic [7:0] OP_LINES = 8'h05;
  localparam logic [7:0] OP_FLAGS = 8'h06;
  localparam logic [7:0] OP_VIDEO_END = 8'h0F;

  // Ring commands
  localparam logic [7:0] OP_FRAME = 8'h10;
  localparam logic [7:0] OP_RING_RESET = 8'h11;
  localparam logic [7:0] OP_READS = 8'h12;
  localparam logic [7:0] OP_RING_IDLE = 8'h13;
  localparam logic [7:0] OP_RING_END = 8'h1F;

  // Case files. Video commands are {op, argument[23:0], clock[31:0]}, output lines
  // {flags, width[11:0], source line[15:0], start clock[27:0], pixel index, alternative index},
  // ring commands {op, not before clock[23:0], gaps and length[31:0], bytes[31:0]}
  logic [63:0] video_command [0:VIDEO_DEPTH-1];
  logic [29:0] pixel_in [0:PIXEL_DEPTH-1];
  logic [127:0] out_line [0:LINE_DEPTH-1];
  logic [35:0] pixel_out [0:PIXEL_DEPTH-1];
  logic [127:0] ring_command [0:RING_DEPTH-1];
  logic [15:0] read_value [0:READ_DEPTH-1];

  // Clocks
  realtime pix_half;
  realtime ring_half;
  logic pix_clk;
  logic ring_clk;

  // Design ports
  logic pix_rst_n;
  logic vi_valid;
  logic vi_sol;
  logic vi_sof;
  logic [9:0] vi_r;
  logic [9:0] vi_g;
  logic [9:0] vi_b;
  logic vo_valid;
  logic vo_sol;
  logic vo_sof;
  logic [11:0] vo_r;
  logic [11:0] vo_g;
  logic [11:0] vo_b;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_start;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  itm dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .vi_valid(vi_valid),
    .vi_sol(vi_sol),
    .vi_sof(vi_sof),
    .vi_r(vi_r),
    .vi_g(vi_g),
    .vi_b(vi_b),
    .vo_valid(vo_valid),
    .vo_sol(vo_sol),
    .vo_sof(vo_sof),
    .vo_r(vo_r),
    .vo_g(vo_g),
    .vo_b(vo_b),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state: the cases of tests/cases/NAME.list in turn, or the case NAME alone
  string test_name;
  string case_names [0:MAX_CASES-1];
  int case_total;
  string case_name;
  int failed_cases;
  string failed_names;
  bit clocks_on;
  bit case_running;
  realtime watchdog_time;
  int pixel_reset_clocks;
  int ring_reset_clocks;
  int errors;
  int reports;
  bit ring_done;

  // Video side, in pix_clk rising edges: now is the edge that samples what the negedge drives
  int unsigned now;
  int video_count;
  int video_index;
  int pixel_index;
  int in_lines;
  int unsigned in_sol [0:INPUT_LINE_DEPTH-1];
  int line_left;
  bit line_first;
  bit line_sof;
  int reset_left;
  int unsigned ignore_until;
  int unsigned end_clock;
  int out_lines;
  int out_index;
  int variant;
  bit print_rate;
  logic [31:0] junk;

  // Figures, over every case of the run
  int latency_max;
  bit rate_open;
  int unsigned rate_sol;
  int rate_count;
  longint rate_clocks;
  longint rate_pixels;
  longint run_rate_clocks;
  longint run_rate_pixels;

  // Ring side, in ring_clk rising edges
  int unsigned ring_now;
  int ring_count;
  int ring_index;
  int read_count;
  int read_index;
  bit frame_active;
  logic [31:0] frame_bytes;
  logic [15:0] frame_gaps;
  int frame_length;
  int frame_byte;
  int gap_left;
  int ring_reset_left;
  int ring_idle_left;
  logic [9:0] ring_expect [0:7];
  int byte_position;
  bit target_read;
  logic [15:0] captured;

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("BENCH FAIL %s: %s", case_name, message);
    reports++;
  endfunction

  function automatic int unsigned line_start(int k);
    return int'(out_line[k][91:64]);
  endfunction

  function automatic int line_width(int k);
    return int'(out_line[k][119:108]);
  endfunction

  // A $finish under Verilator lets the calling process run on to its next wait, so
  // the process is held here to keep a later line from following the verdict
  task automatic stop(string message);
    $display("%s", message);
    $finish;
    wait (1'b0);
  endtask

  // Case names, one a line after the generator's header
  task automatic read_list();
    int list;
    string line;

    case_total = 0;
    list = $fopen({"tests/cases/", test_name, ".list"}, "r");
    if (list == 0) begin
      case_names[0] = test_name;
      case_total = 1;
      return;
    end
    while ($fgets(line, list) != 0) begin
      while (line.len() > 0 && (line[line.len() - 1] == 8'h0a || line[line.len() - 1] == 8'h0d || line[line.len() - 1] == 8'h20))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.substr(0, 1) == "//")
        continue;
      if (case_total == MAX_CASES)
        stop($sformatf("BENCH FAIL %s: more than %0d cases in the list", test_name, MAX_CASES));
      case_names[case_total] = line;
      case_total++;
    end
    $fclose(list);
    if (case_total == 0)
      stop($sformatf("BENCH FAIL %s: the list names no case", test_name));
  endtask

  // Case files and the power-up resets they start with
  task automatic load_case();
    for (int i = 0; i < VIDEO_DEPTH; i++)
      video_command[i] = '0;
    for (int i = 0; i < PIXEL_DEPTH; i++) begin
      pixel_in[i] = '0;
      pixel_out[i] = '0;
    end
    for (int i = 0; i < LINE_DEPTH; i++)
      out_line[i] = '0;
    for (int i = 0; i < RING_DEPTH; i++)
      ring_command[i] = '0;
    for (int i = 0; i < READ_DEPTH; i++)
      read_value[i] = '0;

    $readmemh({"tests/cases/", case_name, ".video"}, video_command);
    $readmemh({"tests/cases/", case_name, ".pixels"}, pixel_in);
    $readmemh({"tests/cases/", case_name, ".lines"}, out_line);
    $readmemh({"tests/cases/", case_name, ".expect"}, pixel_out);
    $readmemh({"tests/cases/", case_name, ".ring"}, ring_command);
    $readmemh({"tests/cases/", case_name, ".reads"}, read_value);

    video_count = 0;
    while (video_count < VIDEO_DEPTH && video_command[video_count][63:56] != OP_VIDEO_END)
      video_count++;
    ring_count = 0;
    while (ring_count < RING_DEPTH && ring_command[ring_count][127:120] != OP_RING_END)
      ring_count++;
    if (video_count == VIDEO_DEPTH || ring_count == RING_DEPTH)
      stop($sformatf("BENCH FAIL %s: case files missing or without an end command", case_name));
    end_clock = video_command[video_count][31:0];

    // Power-up as the interface specification requires: both resets asserted together
    // from the start for at least 4 ring clocks
    pixel_reset_clocks = 0;
    ring_reset_clocks = 0;
    for (int i = 0; i < video_count; i++)
      if (video_command[i][63:56] == OP_PIX_RESET && video_command[i][31:0] == 1) begin
        pixel_reset_clocks = int'(video_command[i][55:32]) + 1;
        break;
      end
    for (int i = 0; i < ring_count; i++)
      if (ring_command[i][127:120] != OP_READS) begin
        if (ring_command[i][127:120] == OP_RING_RESET && ring_command[i][119:96] == 0)
          ring_reset_clocks = int'(ring_command[i][95:64]);
        break;
      end
    if (ring_reset_clocks < 4 || real'(pixel_reset_clocks) * 2.0 * pix_half < 4.0 * 2.0 * ring_half)
      stop($sformatf("BENCH FAIL %s: case error: power-up resets of %0d pixel and %0d ring clocks, under 4 ring clocks",
                     case_name, pixel_reset_clocks, ring_reset_clocks));
  endtask

  // Inputs idle and resets asserted, each side at a falling edge of its own clock
  function automatic void reset_video();
    pix_rst_n = 1'b0;
    vi_valid = 1'b0;
    vi_sol = 1'b0;
    vi_sof = 1'b0;
    vi_r = '0;
    vi_g = '0;
    vi_b = '0;
  endfunction

  function automatic void reset_ring();
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = '0;
  endfunction

  // Counters and state of a case, as at time zero
  function automatic void start_case();
    errors = 0;
    reports = 0;
    ring_done = 1'b0;
    now = 1;
    video_index = 0;
    pixel_index = 0;
    in_lines = 0;
    line_left = 0;
    line_first = 1'b0;
    line_sof = 1'b0;
    reset_left = 0;
    ignore_until = 0;
    out_lines = 0;
    out_index = 0;
    variant = -1;
    print_rate = 1'b0;
    junk = 32'h1f2e3d4c;
    rate_open = 1'b0;
    rate_sol = 0;
    rate_count = 0;
    rate_clocks = 0;
    rate_pixels = 0;
    ring_now = 1;
    ring_index = 0;
    read_count = 0;
    read_index = 0;
    frame_active = 1'b0;
    frame_bytes = '0;
    frame_gaps = '0;
    frame_length = 0;
    frame_byte = 0;
    gap_left = 0;
    ring_reset_left = 0;
    ring_idle_left = 0;
    byte_position = 4;
    target_read = 1'b0;
    captured = '0;
    for (int i = 0; i < 8; i++)
      ring_expect[i] = '0;
    for (int i = 0; i < INPUT_LINE_DEPTH; i++)
      in_sol[i] = 0;
  endfunction

  // Checks at the end of a case
  function automatic void finish_case();
    if (out_index < out_lines)
      fail($sformatf("%0d of %0d output lines were not seen", out_lines - out_index, out_lines));
    if (!ring_done)
      fail($sformatf("ring commands left at the end, %0d of %0d done", ring_index, ring_count));
    if (read_index != read_count)
      fail($sformatf("%0d ring reads expected, %0d seen", read_count, read_index));
    if (print_rate) begin
      if (rate_clocks == 0)
        fail("no whole output line period for the pixel rate");
      run_rate_clocks += rate_clocks;
      run_rate_pixels += rate_pixels;
    end

    if (errors > 0) begin
      failed_cases++;
      failed_names = {failed_names, " ", case_name};
    end
    if (case_total > 1) begin
      if (errors == 0)
        $display("CASE %s pass", case_name);
      else
        $display("CASE %s FAIL, %0d mismatches", case_name, errors);
    end
  endfunction

  // Sequence of the cases
  initial begin
    real period;

    pix_half = 0.476;
    ring_half = 5.0;
    if ($value$plusargs("period_ns=%f", period))
      pix_half = period / 2.0;
    if ($value$plusargs("ring_period_ns=%f", period))
      ring_half = period / 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    read_list();

    failed_cases = 0;
    failed_names = "";
    latency_max = 0;
    run_rate_clocks = 0;
    run_rate_pixels = 0;
    case_running = 1'b0;
    now = 0;
    reset_video();
    reset_ring();
    scan_en = 1'b0;
    scan_in = '0;

    for (int k = 0; k < case_total; k++) begin
      case_name = case_names[k];
      load_case();
      watchdog_time = $realtime + 2.0 * pix_half * (end_clock + WATCHDOG_CLOCKS);

      // Both resets asserted as at power-up, with the clocks running, then the clocks
      // stopped low. They start again together so that the case sees the same phase
      // between them as at time zero.
      if (k > 0) begin
        reset_video();
        @(negedge ring_clk);
        reset_ring();
        fork
          repeat (pixel_reset_clocks) @(negedge pix_clk);
          repeat (ring_reset_clocks) @(negedge ring_clk);
        join
        clocks_on = 1'b0;
        #(4.0 * (pix_half + ring_half));
      end

      start_case();
      clocks_on = 1'b1;
      case_running = 1'b1;
      wait (!case_running);
      finish_case();
    end

    if (latency_max > 0)
      $display("FIGURE latency_clocks %0d", latency_max);
    if (run_rate_clocks > 0)
      $display("FIGURE pixel_rate %0.6f", real'(run_rate_pixels) / real'(run_rate_clocks));
    if (failed_cases == 0)
      $display("BENCH PASS");
    else if (case_total == 1)
      $display("BENCH FAIL %s: %0d mismatches", case_name, errors);
    else
      $display("BENCH FAIL %s: %0d of %0d cases failed:%s", test_name, failed_cases, case_total, failed_names);
    $finish;
  end

  // Clocks, low until the first case starts them
  initial begin
    pix_clk = 1'b0;
    forever begin
      wait (clocks_on);
      #(pix_half) pix_clk = 1'b1;
      #(pix_half) pix_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      wait (clocks_on);
      #(ring_half) ring_clk = 1'b1;
      #(ring_half) ring_clk = 1'b0;
    end
  end

  // Watchdog, against the time allowed to the case under way
  initial begin
    forever begin
      #(2.0 * pix_half * WATCHDOG_CLOCKS);
      if ($realtime > watchdog_time) begin
        $display("BENCH FAIL %s: watchdog at clock %0d", case_name, now);
        $finish;
      end
    end
  end

  // Video output check, for the outputs that edge now samples
  task automatic check_video();
    logic [127:0] record;
    int unsigned start;
    int width;
    int x;
    bit expect_valid;
    bit expect_sol;
    bit expect_sof;
    logic [35:0] expect_rgb;
    logic [35:0] other_rgb;
    logic [35:0] got_rgb;
    int src;

    got_rgb = {vo_r, vo_g, vo_b};
    if (now < ignore_until) begin
      rate_open = 1'b0;
      return;
    end

    while (out_index < out_lines && line_start(out_index) + line_width(out_index) <= now)
      out_index++;

    expect_valid = 1'b0;
    expect_sol = 1'b0;
    expect_sof = 1'b0;
    expect_rgb = '0;
    other_rgb = '0;
    x = 0;
    record = out_line[out_index];
    if (out_index < out_lines) begin
      start = line_start(out_index);
      width = line_width(out_index);
      if (now >= start && now < start + width) begin
        x = int'(now - start);
        expect_valid = 1'b1;
        expect_sol = (x == 0);
        expect_sof = (x == 0) && record[120];
        if (expect_sof)
          variant = -1;
        expect_rgb = pixel_out[record[63:32] + x];
        if (record[121]) begin
          other_rgb = pixel_out[record[31:0] + x];
          if (variant < 0 && expect_rgb != other_rgb) begin
            if (got_rgb == expect_rgb)
              variant = 0;
            else if (got_rgb == other_rgb)
              variant = 1;
          end
          if (variant == 1)
            expect_rgb = other_rgb;
        end
      end
    end

    if (vo_valid !== expect_valid || vo_sol !== expect_sol || vo_sof !== expect_sof || got_rgb !== expect_rgb)
      fail($sformatf("video clock %0d line %0d x %0d: expected valid %b sol %b sof %b rgb %03h %03h %03h, got valid %b sol %b sof %b rgb %03h %03h %03h",
                     now, out_index, x, expect_valid, expect_sol, expect_sof,
                     expect_rgb[35:24], expect_rgb[23:12], expect_rgb[11:0],
                     vo_valid, vo_sol, vo_sof, vo_r, vo_g, vo_b));

    // Latency, first pixel of a line against the same pixel at the input pins
    if (expect_sol && vo_sol === 1'b1) begin
      src = int'(record[107:92]);
      if (int'(now - in_sol[src]) > latency_max)
        latency_max = int'(now - in_sol[src]);
    end

    // Pixel rate over whole output line periods
    if (vo_sol === 1'b1) begin
      if (rate_open && vo_sof !== 1'b1) begin
        rate_clocks += 64'(now - rate_sol);
        rate_pixels += 64'(rate_count);
      end
      rate_open = 1'b1;
      rate_sol = now;
      rate_count = 0;
    end
    if (vo_valid === 1'b1)
      rate_count++;
  endtask

  // Video commands due at the edge now
  task automatic run_video_commands();
    logic [63:0] command;
    logic [7:0] op;

    while (video_index < video_count && video_command[video_index][31:0] <= now) begin
      command = video_command[video_index];
      op = command[63:56];
      if (command[31:0] < now)
        fail($sformatf("video command %0d due at clock %0d is late", video_index, command[31:0]));
      case (op)
        OP_LINE: begin
          if (line_left != 0)
            fail($sformatf("case error: line at clock %0d overlaps the previous line", now));
          line_left = int'(command[43:32]);
          line_first = 1'b1;
          line_sof = command[44];
          in_sol[in_lines] = now;
          in_lines++;
        end
        OP_PIX_RESET: reset_left = int'(command[55:32]);
        OP_IGNORE: if (now + 32'(command[55:32]) > ignore_until) ignore_until = now + 32'(command[55:32]);
        OP_LINES: out_lines = int'(command[55:32]);
        OP_FLAGS: print_rate = command[32];
        default: fail($sformatf("unknown video command %h", command));
      endcase
      video_index++;
    end
  endtask

  // Video input drive, for the edge now
  task automatic drive_video();
    pix_rst_n = (reset_left == 0);
    if (reset_left > 0)
      reset_left--;

    junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
    if (line_left > 0) begin
      vi_valid = 1'b1;
      vi_sol = line_first;
      vi_sof = line_first && line_sof;
      {vi_r, vi_g, vi_b} = pixel_in[pixel_index];
      pixel_index++;
      line_left--;
      line_first = 1'b0;
    end else begin
      vi_valid = 1'b0;
      vi_sol = 1'b0;
      vi_sof = 1'b0;
      {vi_r, vi_g, vi_b} = junk[29:0];
    end
  endtask

  initial begin
    forever begin
      @(negedge pix_clk);
      if (case_running) begin
        run_video_commands();
        check_video();
        drive_video();
        if (now == end_clock) begin
          case_running = 1'b0;
          now = 0;
        end else begin
          now++;
        end
      end
    end
  end

  // Ring output check: every byte comes out RING_LATENCY clocks after it went in
  task automatic check_ring();
    logic [9:0] expected;

    if (ring_now < RING_LATENCY)
      return;
    expected = ring_expect[(ring_now - RING_LATENCY) % 8];
    if (ring_out_valid !== expected[9] || ring_out_start !== expected[8] || (expected[9] && ring_out_data !== expected[7:0]))
      fail($sformatf("ring clock %0d: expected valid %b start %b data %02h, got valid %b start %b data %02h",
                     ring_now, expected[9], expected[8], expected[7:0], ring_out_valid, ring_out_start, ring_out_data));
  endtask

  // Ring input drive and the bytes the design should forward for it
  task automatic drive_ring();
    logic [127:0] command;
    logic [7:0] op;
    logic [9:0] expected;

    while (!frame_active && ring_reset_left == 0 && ring_idle_left == 0 && ring_index < ring_count) begin
      command = ring_command[ring_index];
      op = command[127:120];
      if (op == OP_READS) begin
        read_count = int'(command[31:0]);
        ring_index++;
      end else if (32'(command[119:96]) > now) begin
        break;
      end else if (op == OP_FRAME) begin
        frame_active = 1'b1;
        frame_bytes = command[31:0];
        frame_gaps = command[95:80];
        frame_length = int'(command[66:64]);
        frame_byte = 0;
        gap_left = int'(frame_gaps[15:12]);
        ring_index++;
      end else if (op == OP_RING_RESET) begin
        ring_reset_left = int'(command[95:64]);
        ring_index++;
      end else if (op == OP_RING_IDLE) begin
        ring_idle_left = int'(command[95:64]);
        ring_index++;
      end else begin
        fail($sformatf("unknown ring command %h", command));
        ring_index++;
      end
    end
    if (!frame_active && ring_reset_left == 0 && ring_idle_left == 0 && ring_index == ring_count)
      ring_done = 1'b1;

    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data = junk[15:8];
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else if (ring_idle_left > 0) begin
      ring_idle_left--;
    end else if (frame_active) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_start = (frame_byte == 0);
        ring_in_data = frame_bytes[31 - 8 * frame_byte -: 8];
        frame_byte++;
        if (frame_byte == frame_length)
          frame_active = 1'b0;
        else
          gap_left = int'(frame_gaps[15 - 4 * frame_byte -: 4]);
      end
    end

    // Forwarded byte: hop count decremented, read data of the target replaced
    expected = '0;
    if (!ring_rst_n) begin
      byte_position = 4;
      target_read = 1'b0;
    end else if (ring_in_valid) begin
      expected[9] = 1'b1;
      expected[8] = ring_in_start;
      expected[7:0] = ring_in_data;
      if (ring_in_start) begin
        byte_position = 0;
        target_read = ring_in_data[7] && ring_in_data[6:0] == 7'd0;
        expected[6:0] = ring_in_data[6:0] - 7'd1;
      end else if (byte_position < 4) begin
        byte_position++;
        if (target_read && byte_position == 2) begin
          if (read_index < read_count)
            captured = read_value[read_index];
          else
            fail($sformatf("ring clock %0d: more target reads than expected values", ring_now));
          read_index++;
          expected[7:0] = captured[15:8];
        end else if (target_read && byte_position == 3) begin
          expected[7:0] = captured[7:0];
        end
      end
    end
    ring_expect[ring_now % 8] = expected;
  endtask

  initial begin
    forever begin
      @(negedge ring_clk);
      if (case_running) begin
        check_ring();
        drive_ring();
        ring_now++;
      end
    end
  end

endmodule
