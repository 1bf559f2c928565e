// Indexed histogram access and link start from the ring domain to the pixel domain.
// The ring side holds one request {op, index, data} under a four-phase handshake. The pixel side
// registers it when the request is first seen and issues either a bin access to the histogram or
// the link start pulse. It acknowledges when the histogram reports done, or at once for the link
// start, and the ring side then copies the held read data.
module itm_access_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [6:0]  index,
  input  logic [23:0] data,
  output logic        busy,
  output logic [23:0] own_count,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        serve_enable,
  output logic        access_request,
  output logic        access_op,
  output logic [6:0]  access_index,
  output logic [23:0] access_data,
  input  logic        access_done,
  input  logic [23:0] access_read_data,
  output logic        link_go,
  output logic        link_cut
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_GO   = 2'd2;

  // Ring side
  logic        request;
  logic [1:0]  held_op;
  logic [23:0] held_data;
  logic        acknowledge_sync;
  logic        finish;

  // Pixel side
  logic        request_sync;
  logic        request_seen;
  logic        copy;
  logic        acknowledge;
  logic [23:0] response;

  itm_sync #(.STAGES(3)) u_request_sync (
    .clk      (pix_clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_sync)
  );

  itm_sync #(.STAGES(2)) u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Held request
  // The index comes straight from the HIST_INDEX register, which only changes when a request starts.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      held_op <= op;
      held_data <= data;
    end
  end

  // Ring handshake and read data
  assign busy = request || acknowledge_sync;
  assign finish = request && acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      own_count <= '0;
    end else begin
      request <= start || (request && !acknowledge_sync);
      if (finish && held_op == OP_READ) begin
        own_count <= response;
      end
    end
  end

  // Pixel copy of the request
  // After a pixel reset nothing is served until the reload handshake has shown that the ring
  // side saw the acknowledge low, so an answered request is never answered twice.
  assign copy = serve_enable && request_sync && !request_seen;

  always_ff @(posedge pix_clk) begin
    if (copy) begin
      access_op <= held_op[0];
      access_index <= index;
      access_data <= held_data;
    end
  end

  assign link_cut = access_data[0];

  always_ff @(posedge pix_clk) begin
    if (access_done) begin
      response <= access_read_data;
    end
  end

  // Pulses and acknowledge
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      request_seen <= 1'b0;
      access_request <= 1'b0;
      link_go <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync && (request_seen || copy);
      access_request <= copy && held_op != OP_GO;
      link_go <= copy && held_op == OP_GO;
      acknowledge <= request_sync && (acknowledge || access_done || link_go);
    end
  end

endmodule
