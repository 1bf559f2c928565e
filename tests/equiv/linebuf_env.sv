// Luma line buffer, assuming that the first valid pixel after power-up starts a line.
// luma_stream_check proves that the window stream keeps this rule.
module linebuf_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        luma_valid,
  input  logic        luma_sol,
  input  logic        luma_synth,
  input  logic        luma_top,
  input  logic [11:0] luma,
  output logic        column_valid,
  output logic        column_sol,
  output logic [11:0] column_top,
  output logic [11:0] column_middle,
  output logic [11:0] column_bottom
);

  logic started;

  always_ff @(posedge clk) begin
    if (luma_valid) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started && luma_valid) begin
      assume (luma_sol);
    end
  end

  itm_luma_linebuf u_luma_linebuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .luma_valid    (luma_valid),
    .luma_sol      (luma_sol),
    .luma_synth    (luma_synth),
    .luma_top      (luma_top),
    .luma          (luma),
    .column_valid  (column_valid),
    .column_sol    (column_sol),
    .column_top    (column_top),
    .column_middle (column_middle),
    .column_bottom (column_bottom)
  );

endmodule
