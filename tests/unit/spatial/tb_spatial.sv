// Unit bench of the spatial path: video input, line buffers, mask and output timing
module tb_spatial #(
  parameter int LUMA_LATENCY = 8
);

  localparam int POST_DEPTH = 26;
  localparam int MAX_CLOCKS = 1 << 17;
  localparam int MAX_REPORTS = 10;

  logic [63:0] stimulus [MAX_CLOCKS];
  logic [63:0] expected [MAX_CLOCKS];
  logic [31:0] settings [4];

  logic        clk;
  logic        pix_rst_n;
  logic        reset_pin;
  logic        rst_n;
  logic        vi_valid;
  logic        vi_sol;
  logic        vi_sof;
  logic [9:0]  vi_r;
  logic [9:0]  vi_g;
  logic [9:0]  vi_b;
  logic [11:0] vi_luma;
  logic [11:0] luma_pipe [LUMA_LATENCY+2];

  logic        in_valid;
  logic        in_sol;
  logic        in_sof;
  logic [9:0]  in_r;
  logic [9:0]  in_g;
  logic [9:0]  in_b;
  logic [11:0] in_x;
  logic [11:0] in_y;
  logic [11:0] line_period;
  logic        sof_accepted;
  logic        in_frame_done;
  logic        window_valid;
  logic        window_sol;
  logic        window_first;
  logic        window_synth;
  logic        window_top;
  logic        window_last;

  logic        out_valid;
  logic        out_sol;
  logic        out_sof;
  logic [9:0]  out_r;
  logic [9:0]  out_g;
  logic [9:0]  out_b;
  logic [11:0] out_luma;
  logic [7:0]  out_mask;
  logic        out_frame_done;

  // Reset tree of the top: pin register and one fan-out stage
  always_ff @(posedge clk) begin
    reset_pin <= pix_rst_n;
    rst_n <= reset_pin;
  end

  // Luma stands in for the linearizer and luma units
  always_ff @(posedge clk) begin
    luma_pipe[0] <= vi_luma;
    for (int i = 1; i < LUMA_LATENCY + 2; i++) begin
      luma_pipe[i] <= luma_pipe[i-1];
    end
  end

  itm_video_in u_video_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .vi_valid      (vi_valid),
    .vi_sol        (vi_sol),
    .vi_sof        (vi_sof),
    .vi_r          (vi_r),
    .vi_g          (vi_g),
    .vi_b          (vi_b),
    .in_valid      (in_valid),
    .in_sol        (in_sol),
    .in_sof        (in_sof),
    .in_r          (in_r),
    .in_g          (in_g),
    .in_b          (in_b),
    .in_x          (in_x),
    .in_y          (in_y),
    .line_period   (line_period),
    .sof_accepted  (sof_accepted),
    .in_frame_done (in_frame_done),
    .window_valid  (window_valid),
    .window_sol    (window_sol),
    .window_first  (window_first),
    .window_synth  (window_synth),
    .window_top    (window_top),
    .window_last   (window_last)
  );

  itm_spatial #(
    .LUMA_LATENCY (LUMA_LATENCY),
    .POST_DEPTH   (POST_DEPTH)
  ) u_spatial (
    .clk                (clk),
    .rst_n              (rst_n),
    .epsilon            (settings[1][15:0]),
    .highlight_knee     (settings[2][11:0]),
    .highlight_strength (settings[3][7:0]),
    .in_valid           (in_valid),
    .in_sol             (in_sol),
    .in_sof             (in_sof),
    .in_r               (in_r),
    .in_g               (in_g),
    .in_b               (in_b),
    .window_valid       (window_valid),
    .window_sol         (window_sol),
    .window_first       (window_first),
    .window_synth       (window_synth),
    .window_top         (window_top),
    .window_last        (window_last),
    .luma               (luma_pipe[LUMA_LATENCY+1]),
    .out_valid          (out_valid),
    .out_sol            (out_sol),
    .out_sof            (out_sof),
    .out_r              (out_r),
    .out_g              (out_g),
    .out_b              (out_b),
    .out_luma           (out_luma),
    .out_mask           (out_mask),
    .out_frame_done     (out_frame_done)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Drive and check on the falling edge
  string       directory;
  int          clocks;
  int          errors;
  int          outputs;
  logic [63:0] actual;
  logic [63:0] mask_bits;

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "tb_spatial: no +case=DIRECTORY given");
    end
    for (int i = 0; i < MAX_CLOCKS; i++) begin
      stimulus[i] = 'x;
    end
    $readmemh({directory, "/config.hex"}, settings);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    clocks = int'(settings[0]);
    if (clocks <= 0 || clocks > MAX_CLOCKS || $isunknown(stimulus[clocks-1])) begin
      $fatal(1, "tb_spatial: case %s has %0d clocks or a short stimulus file", directory, clocks);
    end

    errors = 0;
    outputs = 0;
    pix_rst_n = 1'b0;
    vi_valid = 1'b0;
    vi_sol = 1'b0;
    vi_sof = 1'b0;
    for (int cycle = 0; cycle < clocks; cycle++) begin
      @(negedge clk);
      actual = '0;
      actual[63] = sof_accepted;
      actual[62] = in_frame_done;
      actual[61] = out_frame_done;
      actual[52] = out_valid;
      actual[51] = out_sol;
      actual[50] = out_sof;
      actual[49:20] = {out_r, out_g, out_b};
      actual[19:8] = out_luma;
      actual[7:0] = out_mask;
      mask_bits = expected[cycle][52] ? 64'hE01F_FFFF_FFFF_FFFF : 64'hE01C_0000_0000_0000;
      if (out_valid) begin
        outputs++;
      end
      if ((actual & mask_bits) !== (expected[cycle] & mask_bits)) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("cycle %0d: got %016h expected %016h", cycle, actual & mask_bits,
                   expected[cycle] & mask_bits);
        end
      end
      {pix_rst_n, vi_valid, vi_sol, vi_sof} = stimulus[cycle][45:42];
      {vi_r, vi_g, vi_b} = stimulus[cycle][41:12];
      vi_luma = stimulus[cycle][11:0];
    end

    if (errors != 0 || outputs == 0) begin
      $fatal(1, "FAIL %s: %0d mismatches, %0d output pixels", directory, errors, outputs);
    end
    $display("PASS %s: %0d clocks, %0d output pixels", directory, clocks, outputs);
    $finish;
  end

endmodule
