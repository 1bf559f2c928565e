// Status transfer from the pixel domain to the ring domain.
// The pixel side captures a snapshot of the statistics status whenever the previous four-phase
// handshake has closed, and the ring side copies it when the request arrives. Rising edges of
// the short-blank and link-late flags are collected between snapshots and set sticky bits on the
// ring side, which are cleared there by the register write, so no clear has to cross.
module itm_status_cdc (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              clear_short_blank,
  input  logic              clear_link_late,
  output itm_pkg::status_t  status_ring,

  input  logic              pix_clk,
  input  logic              pix_rst_n,
  input  logic              capture_enable,
  input  itm_pkg::status_t  status
);

  import itm_pkg::*;

  // Pixel side
  status_t snapshot;
  logic    snapshot_request;
  logic    snapshot_acknowledge_sync;
  logic    short_blank_before;
  logic    link_late_before;
  logic    short_blank_event;
  logic    link_late_event;
  logic    short_blank_seen;
  logic    link_late_seen;
  logic    capture;

  // Ring side
  logic    snapshot_request_sync;
  logic    snapshot_acknowledge;
  logic    take;

  // Handshake synchronizers, without reset as in the configuration transfer
  itm_sync #(.STAGES(3)) u_acknowledge_sync (
    .clk      (pix_clk),
    .rst_n    (1'b1),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_sync)
  );

  itm_sync #(.STAGES(2)) u_request_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  // Snapshot capture
  // After a pixel reset the capture waits for the reload handshake, which proves that the ring
  // side has seen the request low and no longer samples the old snapshot.
  assign capture = capture_enable && !snapshot_request && !snapshot_acknowledge_sync;

  // Events
  // The generator gives each abandon and overrun as a one-clock pulse. Only a rising edge counts,
  // so a flag held high sets a cleared sticky bit no more than once.
  assign short_blank_event = status.short_blank && !short_blank_before;
  assign link_late_event = status.link_late && !link_late_before;

  always_ff @(posedge pix_clk) begin
    if (capture) begin
      snapshot.short_blank <= short_blank_event || short_blank_seen;
      snapshot.link_late <= link_late_event || link_late_seen;
      snapshot.scene_cut <= status.scene_cut;
      snapshot.hist_ready <= status.hist_ready;
      snapshot.own_cut <= status.own_cut;
      snapshot.frame_count <= status.frame_count;
      snapshot.scene_cuts <= status.scene_cuts;
      snapshot.last_mean <= status.last_mean;
      snapshot.last_max <= status.last_max;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      snapshot_request <= 1'b0;
      short_blank_before <= 1'b0;
      link_late_before <= 1'b0;
      short_blank_seen <= 1'b0;
      link_late_seen <= 1'b0;
    end else begin
      snapshot_request <= capture || (snapshot_request && !snapshot_acknowledge_sync);
      short_blank_before <= status.short_blank;
      link_late_before <= status.link_late;
      short_blank_seen <= !capture && (short_blank_seen || short_blank_event);
      link_late_seen <= !capture && (link_late_seen || link_late_event);
    end
  end

  // Ring copy and sticky bits
  assign take = snapshot_request_sync && !snapshot_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_acknowledge <= 1'b0;
      status_ring <= '0;
    end else begin
      snapshot_acknowledge <= snapshot_request_sync;
      if (take) begin
        status_ring.scene_cut <= snapshot.scene_cut;
        status_ring.hist_ready <= snapshot.hist_ready;
        status_ring.own_cut <= snapshot.own_cut;
        status_ring.frame_count <= snapshot.frame_count;
        status_ring.scene_cuts <= snapshot.scene_cuts;
        status_ring.last_mean <= snapshot.last_mean;
        status_ring.last_max <= snapshot.last_max;
      end
      status_ring.short_blank <= (take && snapshot.short_blank) || (status_ring.short_blank && !clear_short_blank);
      status_ring.link_late <= (take && snapshot.link_late) || (status_ring.link_late && !clear_link_late);
    end
  end

endmodule
