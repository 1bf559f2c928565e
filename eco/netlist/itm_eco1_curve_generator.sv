// Curve generator's share of release 1.1: the RAM port selects and the LAST_MEAN fix
module itm_eco1_curve_generator (
  input  logic [2:0] state,
  input  logic       sof_seen,
  input  logic       old_mean_pending_next,
  output logic       hist_select,
  output logic       zone_select,
  output logic       mean_pending_next
);

  // State codes of release 1.0, which synthesis left in binary
  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] SCAN = 3'd3;
  localparam logic [2:0] LINK_WAIT = 3'd4;
  localparam logic [2:0] WAIT = 3'd5;
  localparam logic [2:0] BUILD = 3'd6;

  logic abandon;

  assign hist_select = state == INIT || state == SCAN || state == LINK_WAIT || state == WAIT || state == BUILD;
  assign zone_select = state != IDLE && state != DRAIN;
  assign abandon = sof_seen & (state == DRAIN || state == SCAN || state == LINK_WAIT || state == WAIT || state == BUILD);

  // The abandon wins over the mean set in the scan's last clock
  assign mean_pending_next = old_mean_pending_next & ~abandon;

endmodule
