// Netlist patch of release 1.1 on release 1.0's routed database. Every input is a
// register of that database, taken from its QN pin and inverted here, or the old net
// of a pin that the patch takes over. Every output drives the pins named for it in
// the sites file, and the instances mirror the RTL so that register names match.
module itm_eco1_patch (
  input  logic       clk,

  // Registers, inverted
  input  logic       rst_n_qn,
  input  logic [2:0] state_qn,
  input  logic       sof_accepted_qn,
  input  logic [7:0] frame_tag_qn,
  input  logic       luma_valid_qn,
  input  logic       histogram_read_valid_qn,
  input  logic       histogram_data_valid_qn,
  input  logic       histogram_add_valid_qn,
  input  logic       histogram_write_valid_qn,
  input  logic [7:0] bin_tag_qn,
  input  logic       zone_previous_valid_qn,
  input  logic       zone_job_pending_qn,
  input  logic       zone_read_valid_qn,
  input  logic       zone_merge_valid_qn,
  input  logic       zone_add_valid_qn,
  input  logic       zone_write_valid_qn,
  input  logic [7:0] zone_tag_qn,

  // Old nets of the pins taken over
  input  logic       old_histogram_read,
  input  logic [6:0] old_histogram_read_address,
  input  logic       old_histogram_write,
  input  logic [6:0] old_histogram_write_address,
  input  logic [7:0] old_histogram_write_tag,
  input  logic       old_histogram_read_issued_next,
  input  logic       old_zone_enable,
  input  logic       old_zone_write,
  input  logic [7:0] old_zone_address,
  input  logic [7:0] old_zone_write_tag,
  input  logic       old_mean_pending_next,

  // New values of those pins
  output logic       histogram_read,
  output logic [6:0] histogram_read_address,
  output logic       histogram_write,
  output logic [6:0] histogram_write_address,
  output logic [7:0] histogram_write_tag,
  output logic       histogram_read_issued_next,
  output logic       zone_enable,
  output logic       zone_write,
  output logic [7:0] zone_address,
  output logic [7:0] zone_write_tag,
  output logic       zone_read_issued_next,
  output logic       mean_pending_next
);

  logic rst_n;
  logic hist_select;
  logic zone_select;

  // The reset is inverted by a cell, not an expression. Synthesis would otherwise fold
  // the inversion into the registers, whose names then differ from the full netlist's.
  INVx1_ASAP7_75t_L u_reset_inverter (
    .A (rst_n_qn),
    .Y (rst_n)
  );

  itm_eco1_curve_generator u_curve_generator (
    .state                 (~state_qn),
    .sof_seen              (~sof_accepted_qn),
    .old_mean_pending_next (old_mean_pending_next),
    .hist_select           (hist_select),
    .zone_select           (zone_select),
    .mean_pending_next     (mean_pending_next)
  );

  itm_eco1_histogram u_histogram (
    .clk                  (clk),
    .rst_n                (rst_n),
    .frame_tag            (~frame_tag_qn),
    .port_select          (hist_select),
    .luma_valid           (~luma_valid_qn),
    .read_valid           (~histogram_read_valid_qn),
    .data_valid           (~histogram_data_valid_qn),
    .add_valid            (~histogram_add_valid_qn),
    .write_valid          (~histogram_write_valid_qn),
    .bin_tag              (~bin_tag_qn),
    .old_read             (old_histogram_read),
    .old_read_address     (old_histogram_read_address),
    .old_write            (old_histogram_write),
    .old_write_address    (old_histogram_write_address),
    .old_write_tag        (old_histogram_write_tag),
    .old_read_issued_next (old_histogram_read_issued_next),
    .ram_read             (histogram_read),
    .ram_read_address     (histogram_read_address),
    .ram_write            (histogram_write),
    .ram_write_address    (histogram_write_address),
    .ram_write_tag        (histogram_write_tag),
    .read_issued_next     (histogram_read_issued_next)
  );

  itm_eco1_zone_stats u_zone_stats (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_tag        (~frame_tag_qn),
    .port_select      (zone_select),
    .luma_valid       (~luma_valid_qn),
    .previous_valid   (~zone_previous_valid_qn),
    .job_pending      (~zone_job_pending_qn),
    .read_valid       (~zone_read_valid_qn),
    .merge_valid      (~zone_merge_valid_qn),
    .add_valid        (~zone_add_valid_qn),
    .write_valid      (~zone_write_valid_qn),
    .zone_tag         (~zone_tag_qn),
    .old_enable       (old_zone_enable),
    .old_write        (old_zone_write),
    .old_address      (old_zone_address),
    .old_write_tag    (old_zone_write_tag),
    .ram_enable       (zone_enable),
    .ram_write        (zone_write),
    .ram_address      (zone_address),
    .ram_write_tag    (zone_write_tag),
    .read_issued_next (zone_read_issued_next)
  );

endmodule
