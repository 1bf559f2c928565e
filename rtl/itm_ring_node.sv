// Register ring node of the inverse tone mapper.
// Every byte is forwarded three ring clocks after it arrives: two alignment registers, which
// match the depth of the ring reset tree, and the output register. The node decrements the hop
// count in byte 0, and when the count arrives as 0 it reads the addressed register at byte 1
// and replaces bytes 2 and 3, or writes bytes 2 and 3 to it at byte 3.
module itm_ring_node (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              ring_in_valid,
  input  logic              ring_in_start,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic              ring_out_start,
  output logic [7:0]        ring_out_data,

  input  logic              pix_clk,
  input  logic              pix_rst_n,
  input  logic              sof_accepted,
  output itm_pkg::cfg_t     cfg_active,
  input  itm_pkg::status_t  status,
  output logic              access_request,
  output logic              access_op,
  output logic [6:0]        access_index,
  output logic [23:0]       access_data,
  input  logic              access_done,
  input  logic [23:0]       access_read_data,
  output logic              link_go,
  output logic              link_cut
);

  localparam logic [2:0] POSITION_IDLE = 3'd4;

  logic [3:0]  ring_reset_n;

  logic        pin_valid;
  logic        pin_start;
  logic [7:0]  pin_data;
  logic        byte_valid;
  logic        byte_start;
  logic [7:0]  byte_data;

  logic [2:0]  position;
  logic [2:0]  byte_position;
  logic        target;
  logic        read_frame;
  logic        replace;
  logic [7:0]  address;
  logic [7:0]  write_high;
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic [7:0]  node_data;

  itm_reset_tree #(.COPIES(4)) u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_reset_n)
  );

  // Alignment registers
  // No reset here, so that a byte arriving with the first high ring_rst_n reaches the node
  // in the first cycle the reset tree releases it.
  always_ff @(posedge ring_clk) begin
    pin_valid <= ring_in_valid;
    pin_start <= ring_in_start;
    pin_data <= ring_in_data;
    byte_valid <= pin_valid;
    byte_start <= pin_start;
    byte_data <= pin_data;
  end

  // Frame position
  assign byte_position = byte_start ? 3'd0 : position;
  assign replace = target && read_frame;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n[0]) begin
      position <= POSITION_IDLE;
      target <= 1'b0;
      read_frame <= 1'b0;
    end else if (byte_valid) begin
      if (byte_position != POSITION_IDLE) begin
        position <= byte_position + 3'd1;
      end
      if (byte_position == 3'd0) begin
        target <= byte_data[6:0] == 7'd0;
        read_frame <= byte_data[7];
      end
    end
  end

  // Address, write data and read capture
  always_ff @(posedge ring_clk) begin
    if (byte_valid && byte_position == 3'd1) begin
      address <= byte_data;
      read_value <= register_value;
    end
    if (byte_valid && byte_position == 3'd2) begin
      write_high <= byte_data;
    end
  end

  // Outgoing byte
  always_comb begin
    case (byte_position)
      3'd0:    node_data = {byte_data[7], byte_data[6:0] - 7'd1};
      3'd2:    node_data = replace ? read_value[15:8] : byte_data;
      3'd3:    node_data = replace ? read_value[7:0] : byte_data;
      default: node_data = byte_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n[0]) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_start <= byte_valid && byte_start;
      ring_out_data <= node_data;
    end
  end

  // Register file
  itm_ring_regs u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n[3:1]),
    .read_address     (byte_data),
    .read_data        (register_value),
    .write_enable     (byte_valid && byte_position == 3'd3 && target && !read_frame),
    .write_address    (address),
    .write_data       ({write_high, byte_data}),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .sof_accepted     (sof_accepted),
    .cfg_active       (cfg_active),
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

endmodule
