// Ring register file: shadow registers, status, indexed histogram access and the crossings.
// Writes land in the shadow registers, clamped to their legal ranges, and a COMMIT write hands
// the shadows to the configuration transfer. Reads return the shadows, the status copied from
// the pixel domain and the fetched histogram counts.
module itm_ring_regs (
  input  logic              ring_clk,
  input  logic [2:0]        ring_rst_n,
  input  logic [7:0]        read_address,
  output logic [15:0]       read_data,
  input  logic              write_enable,
  input  logic [7:0]        write_address,
  input  logic [15:0]       write_data,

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

  import itm_pkg::*;

  localparam logic [15:0] BLOCK_ID = 16'h17E1;

  localparam logic [7:0] ADDR_ID                  = 8'h00;
  localparam logic [7:0] ADDR_CONTROL             = 8'h01;
  localparam logic [7:0] ADDR_ZONE_WIDTH          = 8'h02;
  localparam logic [7:0] ADDR_ZONE_HEIGHT         = 8'h03;
  localparam logic [7:0] ADDR_FILTER_STRENGTH     = 8'h04;
  localparam logic [7:0] ADDR_CUT_ZONE_THRESHOLD  = 8'h05;
  localparam logic [7:0] ADDR_CUT_COUNT_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDR_SATURATION          = 8'h07;
  localparam logic [7:0] ADDR_HIGHLIGHT_STRENGTH  = 8'h08;
  localparam logic [7:0] ADDR_HIGHLIGHT_KNEE      = 8'h09;
  localparam logic [7:0] ADDR_EPSILON             = 8'h0A;
  localparam logic [7:0] ADDR_GAIN_LOW            = 8'h0B;
  localparam logic [7:0] ADDR_GAIN_HIGH           = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT              = 8'h0F;
  localparam logic [7:0] ADDR_STATUS              = 8'h10;
  localparam logic [7:0] ADDR_FRAME_COUNT         = 8'h11;
  localparam logic [7:0] ADDR_SCENE_CUTS          = 8'h12;
  localparam logic [7:0] ADDR_LAST_MEAN           = 8'h13;
  localparam logic [7:0] ADDR_LAST_MAX            = 8'h14;
  localparam logic [7:0] ADDR_HIST_INDEX          = 8'h20;
  localparam logic [7:0] ADDR_HIST_OWN_HI         = 8'h21;
  localparam logic [7:0] ADDR_HIST_OWN_LO         = 8'h22;
  localparam logic [7:0] ADDR_HIST_PARTNER_HI     = 8'h23;
  localparam logic [7:0] ADDR_HIST_PARTNER_LO     = 8'h24;
  localparam logic [7:0] ADDR_LINK_GO             = 8'h25;
  localparam logic [7:0] ADDR_OWN_CUT             = 8'h26;

  cfg_t        shadows;
  logic        overrun;
  logic [6:0]  hist_index;
  logic [7:0]  partner_high;
  logic        commit;
  logic        commit_pending;
  logic        access_start;
  logic [1:0]  access_kind;
  logic        access_busy;
  logic [23:0] own_count;
  logic        reload_done;
  status_t     status_ring;
  logic [15:0] status_word;

  // Write decode
  logic write_status;
  logic write_index;
  logic write_partner_low;
  logic write_link_go;

  assign commit = write_enable && write_address == ADDR_COMMIT;
  assign write_status = write_enable && write_address == ADDR_STATUS;
  assign write_index = write_enable && write_address == ADDR_HIST_INDEX;
  assign write_partner_low = write_enable && write_address == ADDR_HIST_PARTNER_LO;
  assign write_link_go = write_enable && write_address == ADDR_LINK_GO;

  // Shadow registers with their clamps
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n[0]) begin
      shadows <= CFG_DEFAULT;
    end else if (write_enable) begin
      case (write_address)
        ADDR_CONTROL:             shadows.linked <= write_data[0];
        ADDR_ZONE_WIDTH:          shadows.zone_width <= (write_data[11:3] == '0) ? 12'd8 : write_data[11:0];
        ADDR_ZONE_HEIGHT:         shadows.zone_height <= (write_data[11:0] == '0) ? 12'd1 : write_data[11:0];
        ADDR_FILTER_STRENGTH:     shadows.filter_strength <= (write_data > 16'd256) ? 9'd256 : write_data[8:0];
        ADDR_CUT_ZONE_THRESHOLD:  shadows.cut_zone_threshold <= write_data[11:0];
        ADDR_CUT_COUNT_THRESHOLD: shadows.cut_count_threshold <= write_data[7:0];
        ADDR_SATURATION:          shadows.saturation <= write_data[7:0];
        ADDR_HIGHLIGHT_STRENGTH:  shadows.highlight_strength <= write_data[7:0];
        ADDR_HIGHLIGHT_KNEE:      shadows.highlight_knee <= write_data[11:0];
        ADDR_EPSILON:             shadows.epsilon <= (write_data == '0) ? 16'd1 : write_data;
        ADDR_GAIN_LOW:            shadows.gain_low <= write_data;
        ADDR_GAIN_HIGH:           shadows.gain_high <= write_data;
        default:                  ;
      endcase
    end
  end

  // Commit overrun and access registers
  // A sticky bit set in the same cycle as its clear stays set.
  assign access_start = (write_index || write_partner_low || write_link_go) && !access_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n[0]) begin
      overrun <= 1'b0;
      hist_index <= '0;
      partner_high <= '0;
    end else begin
      overrun <= (commit && commit_pending) || (overrun && !(write_status && write_data[1]));
      if (write_index && !access_busy) begin
        hist_index <= write_data[6:0];
      end
      if (write_enable && write_address == ADDR_HIST_PARTNER_HI) begin
        partner_high <= write_data[7:0];
      end
    end
  end

  always_comb begin
    access_kind = 2'd0;
    if (write_partner_low) begin
      access_kind = 2'd1;
    end
    if (write_link_go) begin
      access_kind = 2'd2;
    end
  end

  // Read mux
  assign status_word = {9'd0, access_busy, status_ring.hist_ready, status_ring.scene_cut,
                        status_ring.link_late, status_ring.short_blank, overrun, commit_pending};

  always_comb begin
    case (read_address)
      ADDR_ID:                  read_data = BLOCK_ID;
      ADDR_CONTROL:             read_data = {15'd0, shadows.linked};
      ADDR_ZONE_WIDTH:          read_data = {4'd0, shadows.zone_width};
      ADDR_ZONE_HEIGHT:         read_data = {4'd0, shadows.zone_height};
      ADDR_FILTER_STRENGTH:     read_data = {7'd0, shadows.filter_strength};
      ADDR_CUT_ZONE_THRESHOLD:  read_data = {4'd0, shadows.cut_zone_threshold};
      ADDR_CUT_COUNT_THRESHOLD: read_data = {8'd0, shadows.cut_count_threshold};
      ADDR_SATURATION:          read_data = {8'd0, shadows.saturation};
      ADDR_HIGHLIGHT_STRENGTH:  read_data = {8'd0, shadows.highlight_strength};
      ADDR_HIGHLIGHT_KNEE:      read_data = {4'd0, shadows.highlight_knee};
      ADDR_EPSILON:             read_data = shadows.epsilon;
      ADDR_GAIN_LOW:            read_data = shadows.gain_low;
      ADDR_GAIN_HIGH:           read_data = shadows.gain_high;
      ADDR_STATUS:              read_data = status_word;
      ADDR_FRAME_COUNT:         read_data = status_ring.frame_count;
      ADDR_SCENE_CUTS:          read_data = status_ring.scene_cuts;
      ADDR_LAST_MEAN:           read_data = {4'd0, status_ring.last_mean};
      ADDR_LAST_MAX:            read_data = {4'd0, status_ring.last_max};
      ADDR_HIST_INDEX:          read_data = {9'd0, hist_index};
      ADDR_HIST_OWN_HI:         read_data = {8'd0, own_count[23:16]};
      ADDR_HIST_OWN_LO:         read_data = own_count[15:0];
      ADDR_HIST_PARTNER_HI:     read_data = {8'd0, partner_high};
      ADDR_OWN_CUT:             read_data = {15'd0, status_ring.own_cut};
      default:                  read_data = 16'd0;
    endcase
  end

  // Crossings
  itm_config_cdc u_config (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n[1]),
    .shadows        (shadows),
    .commit         (commit),
    .commit_pending (commit_pending),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .sof_accepted   (sof_accepted),
    .cfg_active     (cfg_active),
    .reload_done    (reload_done)
  );

  itm_status_cdc u_status (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n[2]),
    .clear_short_blank (write_status && write_data[2]),
    .clear_link_late   (write_status && write_data[3]),
    .status_ring       (status_ring),
    .pix_clk           (pix_clk),
    .pix_rst_n         (pix_rst_n),
    .capture_enable    (reload_done),
    .status            (status)
  );

  itm_access_cdc u_access (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n[2]),
    .start            (access_start),
    .op               (access_kind),
    .index            (hist_index),
    .data             ({partner_high, write_data}),
    .busy             (access_busy),
    .own_count        (own_count),
    .pix_clk          (pix_clk),
    .pix_rst_n        (pix_rst_n),
    .serve_enable     (reload_done),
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
