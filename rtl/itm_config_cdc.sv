// Configuration transfer from the ring domain to the pixel domain.
// A commit copies the shadow registers into the staging set and raises a four-phase request.
// The pixel side copies the staging set into its pending set when it first sees the request,
// applies it at the next accepted frame start and only then acknowledges, so the request stays
// open, and the staging set held, until the set is in use. After its own reset the pixel side
// asks for a reload, which is answered with the staging set, or the defaults if nothing was
// committed since the last ring reset. A reload is acknowledged as soon as it is copied, so that
// it does not hold off commits until video starts.
module itm_config_cdc (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  itm_pkg::cfg_t   shadows,
  input  logic            commit,
  output logic            commit_pending,

  input  logic            pix_clk,
  input  logic            pix_rst_n,
  input  logic            sof_accepted,
  output itm_pkg::cfg_t   cfg_active,
  output logic            reload_done
);

  import itm_pkg::*;

  // Ring side
  cfg_t staging;
  logic staged_reload;
  logic staged_valid;
  logic request;
  logic acknowledge_sync;
  logic reload_request_sync;
  logic reload_acknowledge;
  logic reload_owed;
  logic idle;
  logic start;
  logic load_shadows;
  logic load_defaults;

  // Pixel side
  cfg_t pending;
  logic pending_valid;
  logic request_sync;
  logic request_seen;
  logic copy;
  logic apply;
  logic acknowledge;
  logic reload_wanted;
  logic reload_request;
  logic reload_acknowledge_sync;

  // Handshake signals into the ring domain
  // The synchronizers have no reset so that each side sees the true state of the other
  // through a reset of its own domain.
  itm_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  itm_sync #(.STAGES(2)) u_reload_request_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (reload_request),
    .data_out (reload_request_sync)
  );

  // Transfer start
  assign idle = !request && !acknowledge_sync;
  assign start = idle && (commit || reload_owed);
  assign load_shadows = idle && commit;
  assign load_defaults = idle && !commit && reload_owed && !staged_valid;
  assign commit_pending = request || acknowledge_sync;

  // Staging set, held while a transfer is open
  always_ff @(posedge ring_clk) begin
    if (load_shadows) begin
      staging <= shadows;
    end else if (load_defaults) begin
      staging <= CFG_DEFAULT;
    end
    if (start) begin
      staged_reload <= !commit;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged_valid <= 1'b0;
      request <= 1'b0;
      reload_acknowledge <= 1'b0;
      reload_owed <= 1'b0;
    end else begin
      staged_valid <= staged_valid || load_shadows;
      request <= start || (request && !acknowledge_sync);
      reload_acknowledge <= reload_request_sync;
      reload_owed <= !start && (reload_owed || (reload_request_sync && !reload_acknowledge));
    end
  end

  // Handshake signals into the pixel domain
  itm_sync #(.STAGES(3)) u_request_sync (
    .clk      (pix_clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  itm_sync #(.STAGES(3)) u_reload_acknowledge_sync (
    .clk      (pix_clk),
    .rst_n    (1'b1),
    .data_in  (reload_acknowledge),
    .data_out (reload_acknowledge_sync)
  );

  // Pending set
  // The copy is taken once, on the first cycle the request is seen, so that the staging set is
  // sampled well inside the time it is held. After a pixel reset it also waits for the reload
  // handshake, because until then a high request can be left over from a ring side that is
  // already in reset, and the reload cannot complete while the ring side is in reset.
  assign copy = reload_done && request_sync && !request_seen;
  assign apply = sof_accepted && pending_valid;

  always_ff @(posedge pix_clk) begin
    if (copy) begin
      pending <= staging;
    end
  end

  // Active set and acknowledge
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      cfg_active <= CFG_DEFAULT;
      pending_valid <= 1'b0;
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (apply) begin
        cfg_active <= pending;
      end
      pending_valid <= copy || (pending_valid && !sof_accepted);
      request_seen <= reload_done && request_sync;
      acknowledge <= request_sync && (acknowledge || (request_seen && (apply || staged_reload)));
    end
  end

  // Reload request after a pixel reset
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      reload_wanted <= 1'b1;
      reload_request <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      reload_wanted <= reload_wanted && reload_acknowledge_sync;
      reload_request <= !reload_acknowledge_sync && (reload_request || reload_wanted);
      reload_done <= reload_done || (reload_request && reload_acknowledge_sync);
    end
  end

endmodule
