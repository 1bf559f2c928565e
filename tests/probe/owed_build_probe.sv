// Probe for the edges of a build owed to a frame that ends during the rewrite of the
// curve before it (tests/probe/owed_build.sh). Bound into the top-level bench, it prints
// pin and generator events with the bench's edge numbers: 'now' is the edge that samples
// what the bench drives, so the edge of a rising clock is now - 1 once now has moved on.
// Generator signals are printed as sampled at each edge, before the edge updates them.
module owed_probe_gen (
  input logic clk,
  input logic [2:0] state,
  input logic sof_seen,
  input logic in_frame_done,
  input logic out_frame_done,
  input logic build_owed,
  input logic abandon,
  input logic overrun,
  input logic owed_dropped,
  input logic rewrite_finished,
  input logic hist_ready,
  input logic short_blank,
  input logic link_late,
  input logic output_done,
  input logic link_go
);
  logic [2:0] last_state = 3'd0;
  int unsigned edge_now;
  always @(posedge clk) begin
    edge_now = itm_tb.now - 1;
    if (state != last_state) $display("EV %0d state %0d", edge_now, state);
    last_state <= state;
    if (sof_seen) $display("EV %0d sof_seen", edge_now);
    if (in_frame_done) $display("EV %0d in_frame_done", edge_now);
    if (out_frame_done) $display("EV %0d out_frame_done", edge_now);
    if (abandon) $display("EV %0d abandon", edge_now);
    if (overrun) $display("EV %0d overrun", edge_now);
    if (owed_dropped) $display("EV %0d owed_dropped", edge_now);
    if (rewrite_finished) $display("EV %0d rewrite_finished", edge_now);
    if (short_blank) $display("EV %0d short_blank_event", edge_now);
    if (link_late) $display("EV %0d link_late_event", edge_now);
    if (link_go) $display("EV %0d link_go", edge_now);
  end
endmodule

module owed_probe_top (
  input logic clk,
  input logic vi_sol,
  input logic vi_sof,
  input logic vi_valid,
  input logic vo_valid,
  input logic vo_sol,
  input logic [11:0] vo_r
);
  int unsigned edge_now;
  always @(posedge clk) begin
    edge_now = itm_tb.now - 1;
    if (vi_valid && vi_sof) $display("EV %0d pin_vi_sof", edge_now);
    else if (vi_valid && vi_sol) $display("EV %0d pin_vi_sol", edge_now);
    if (vo_valid && vo_sol) $display("EV %0d pin_vo_sol r=%0d", edge_now, vo_r);
  end
  // vo pins change after the edge: print the value that the edge launches, at the next edge
  logic last_vo_valid = 0;
  always @(negedge clk) begin
    if (vo_valid != last_vo_valid) $display("EVN %0d vo_valid=%0d r=%0d", itm_tb.now - 1, vo_valid, vo_r);
    last_vo_valid <= vo_valid;
  end
endmodule

bind itm_curve_generator owed_probe_gen p_gen (
  .clk(clk), .state(state), .sof_seen(sof_seen), .in_frame_done(in_frame_done),
  .out_frame_done(out_frame_done), .build_owed(build_owed), .abandon(abandon), .overrun(overrun),
  .owed_dropped(owed_dropped), .rewrite_finished(rewrite_finished), .hist_ready(status.hist_ready),
  .short_blank(short_blank), .link_late(link_late), .output_done(output_done), .link_go(link_go));
bind itm owed_probe_top p_top (.clk(pix_clk), .vi_sol(vi_sol), .vi_sof(vi_sof), .vi_valid(vi_valid),
  .vo_valid(vo_valid), .vo_sol(vo_sol), .vo_r(vo_r));

module owed_probe_ring (input logic clk, input logic short_blank, input logic link_late);
  logic last_sb = 0, last_ll = 0;
  always @(posedge clk) begin
    if (short_blank != last_sb) $display("EVR pix %0d STATUS.SHORT_BLANK=%0d", itm_tb.now - 1, short_blank);
    if (link_late != last_ll) $display("EVR pix %0d STATUS.LINK_LATE=%0d", itm_tb.now - 1, link_late);
    last_sb <= short_blank;
    last_ll <= link_late;
  end
endmodule
bind itm_ring_regs owed_probe_ring p_ring (.clk(ring_clk), .short_blank(status_ring.short_blank), .link_late(status_ring.link_late));
