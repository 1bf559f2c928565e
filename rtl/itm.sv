// SDR-to-HDR inverse tone mapper
//
// Input pixels are reduced to a 12-bit linear luma, which feeds the statistics and the
// 3x3 window of the highlight mask. The RGB line buffer returns each pixel one line later, aligned
// with its mask, and the output path linearizes it again, applies the curve gain, saturation
// compensation and highlight boost, converts it to BT.2020 and encodes it as PQ.
module itm
  import itm_pkg::*;
  import itm_arith_pkg::*;
#(
  parameter int LINEAR_BITS = 14
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,

  input  logic        vi_valid,
  input  logic        vi_sol,
  input  logic        vi_sof,
  input  logic [9:0]  vi_r,
  input  logic [9:0]  vi_g,
  input  logic [9:0]  vi_b,

  output logic        vo_valid,
  output logic        vo_sol,
  output logic        vo_sof,
  output logic [11:0] vo_r,
  output logic [11:0] vo_g,
  output logic [11:0] vo_b,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int INPUT_LUMA_DEPTH = LUMA_DEPTH;
  localparam int LOOKUP_DEPTH = LIN_DEPTH + 1;
  localparam int OUTPUT_DEPTH = LIN_DEPTH + EXPANSION_DEPTH + MATRIX_DEPTH + PQ_DEPTH;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Pixel reset tree
  logic [3:0] pix_rst_tree_n;

  itm_reset_tree #(
    .COPIES (4)
  ) u_pix_reset (
    .clk       (pix_clk),
    .rst_pin_n (pix_rst_n),
    .rst_n     (pix_rst_tree_n)
  );

  // Video input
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

  itm_video_in u_video_in (
    .clk           (pix_clk),
    .rst_n         (pix_rst_tree_n[0]),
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

  // Configuration and status
  cfg_t    cfg;
  status_t status;
  logic        access_request;
  logic        access_op;
  logic [6:0]  access_index;
  logic [23:0] access_data;
  logic        access_done;
  logic [23:0] access_read_data;
  logic        link_go;
  logic        link_cut;

  itm_ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_start   (ring_out_start),
    .ring_out_data    (ring_out_data),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_tree_n[3]),
    .sof_accepted     (sof_accepted),
    .cfg_active       (cfg),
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

  // Input luma
  logic [11:0] luma;

  itm_luma u_luma (
    .clk     (pix_clk),
    .in_code ({in_b, in_g, in_r}),
    .y12     (luma)
  );

  logic luma_valid;
  logic luma_sol;
  logic luma_sof;

  itm_flag_delay #(
    .WIDTH (3),
    .DEPTH (INPUT_LUMA_DEPTH)
  ) u_luma_flags (
    .clk       (pix_clk),
    .rst_n     (pix_rst_tree_n[1]),
    .flags_in  ({in_sof, in_sol, in_valid}),
    .flags_out ({luma_sof, luma_sol, luma_valid})
  );

  // Window, mask and RGB line buffer
  logic        pixel_valid;
  logic        pixel_sol;
  logic        pixel_sof;
  logic [9:0]  pixel_r;
  logic [9:0]  pixel_g;
  logic [9:0]  pixel_b;
  logic [11:0] pixel_luma;
  logic [7:0]  pixel_mask;
  logic        pixel_frame_done;

  itm_spatial #(
    .LUMA_LATENCY (INPUT_LUMA_DEPTH),
    .POST_DEPTH   (0)
  ) u_spatial (
    .clk                (pix_clk),
    .rst_n              (pix_rst_tree_n[1]),
    .epsilon            (cfg.epsilon),
    .highlight_knee     (cfg.highlight_knee),
    .highlight_strength (cfg.highlight_strength),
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
    .luma               (luma),
    .out_valid          (pixel_valid),
    .out_sol            (pixel_sol),
    .out_sof            (pixel_sof),
    .out_r              (pixel_r),
    .out_g              (pixel_g),
    .out_b              (pixel_b),
    .out_luma           (pixel_luma),
    .out_mask           (pixel_mask),
    .out_frame_done     (pixel_frame_done)
  );

  // Output linearizer
  logic [EXP_BITS-1:0]         out_exponent;
  logic [2:0][LINEAR_BITS-1:0] out_mantissa;
  logic [LIN_DEPTH-1:0][11:0]  luma_pipe;
  logic [LIN_DEPTH-1:0][7:0]   mask_pipe;

  itm_linearizer #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_lin_b (
    .clk          (pix_clk),
    .in_code      ({pixel_b, pixel_g, pixel_r}),
    .out_exponent (out_exponent),
    .out_mantissa (out_mantissa)
  );

  always_ff @(posedge pix_clk) begin
    luma_pipe <= {luma_pipe[LIN_DEPTH-2:0], pixel_luma};
    mask_pipe <= {mask_pipe[LIN_DEPTH-2:0], pixel_mask};
  end

  // Curve gain, saturation and highlight boost
  logic [EXP_BITS-1:0]         gain_exponent;
  logic [2:0][LINEAR_BITS-1:0] gain_mantissa;
  logic [7:0]                  curve_index;
  logic [31:0]                 curve_word;
  logic                        curve_read;

  itm_expansion #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_expansion (
    .clk                (pix_clk),
    .in_exponent        (out_exponent),
    .in_mantissa        (out_mantissa),
    .y12                (luma_pipe[LIN_DEPTH-1]),
    .mask8              (mask_pipe[LIN_DEPTH-1]),
    .saturation         (cfg.saturation),
    .highlight_strength (cfg.highlight_strength),
    .curve_index        (curve_index),
    .curve_word         (curve_word),
    .out_exponent       (gain_exponent),
    .out_mantissa       (gain_mantissa)
  );

  itm_flag_delay #(
    .WIDTH (1),
    .DEPTH (LOOKUP_DEPTH)
  ) u_lookup_flag (
    .clk       (pix_clk),
    .rst_n     (pix_rst_tree_n[2]),
    .flags_in  (pixel_valid),
    .flags_out (curve_read)
  );

  // Color matrix and PQ encoding
  logic [EXP_BITS-1:0]         wide_exponent;
  logic [2:0][LINEAR_BITS-1:0] wide_mantissa;
  logic [2:0][11:0]            pq_code;

  itm_color_matrix #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_matrix (
    .clk          (pix_clk),
    .in_exponent  (gain_exponent),
    .in_mantissa  (gain_mantissa),
    .out_exponent (wide_exponent),
    .out_mantissa (wide_mantissa)
  );

  itm_pq_encoder #(
    .LINEAR_BITS (LINEAR_BITS)
  ) u_pq (
    .clk          (pix_clk),
    .in_exponent  (wide_exponent),
    .in_mantissa  (wide_mantissa),
    .out_code     (pq_code)
  );

  // Output registers
  logic output_valid;
  logic output_sol;
  logic output_sof;
  logic output_frame_done;

  itm_flag_delay #(
    .WIDTH (4),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_flags (
    .clk       (pix_clk),
    .rst_n     (pix_rst_tree_n[2]),
    .flags_in  ({pixel_frame_done, pixel_sof, pixel_sol, pixel_valid}),
    .flags_out ({output_frame_done, output_sof, output_sol, output_valid})
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_tree_n[2]) begin
      vo_valid <= 1'b0;
      vo_sol   <= 1'b0;
      vo_sof   <= 1'b0;
    end
    else begin
      vo_valid <= output_valid;
      vo_sol   <= output_sol;
      vo_sof   <= output_sof;
    end
  end

  // Data is cleared with the flags, so no pixel leaves during a reset
  logic output_live;

  assign output_live = output_valid & pix_rst_tree_n[2];

  always_ff @(posedge pix_clk) begin
    vo_r <= output_live ? pq_code[0] : 12'd0;
    vo_g <= output_live ? pq_code[1] : 12'd0;
    vo_b <= output_live ? pq_code[2] : 12'd0;
  end

  // Statistics and curve generator
  logic [7:0]  frame_tag;
  logic [23:0] frame_pixels;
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

  itm_histogram u_histogram (
    .clk             (pix_clk),
    .rst_n           (pix_rst_tree_n[1]),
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

  itm_zone_stats u_zone_stats (
    .clk             (pix_clk),
    .rst_n           (pix_rst_tree_n[1]),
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

  itm_curve_generator u_curve_generator (
    .clk              (pix_clk),
    .rst_n            (pix_rst_tree_n[1]),
    .cfg              (cfg),
    .in_frame_done    (in_frame_done),
    .out_frame_done   (output_frame_done),
    .sof_seen         (sof_accepted),
    .frame_tag        (frame_tag),
    .frame_pixels     (frame_pixels),
    .access_request   (access_request),
    .access_write     (access_op),
    .access_bin       (access_index),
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

  itm_curve_ram u_curve_ram (
    .clk            (pix_clk),
    .curve_read     (curve_read),
    .curve_index    (curve_index),
    .curve_word     (curve_word),
    .gen_request    (curve_request),
    .gen_write      (curve_write),
    .gen_address    (curve_address),
    .gen_write_word (curve_write_word),
    .gen_grant      (curve_grant)
  );

endmodule
