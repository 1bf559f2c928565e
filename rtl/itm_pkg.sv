// Shared types and constants of the inverse tone mapper
package itm_pkg;

  // Active configuration, pixel domain
  typedef struct packed {
    logic        linked;
    logic [11:0] zone_width;
    logic [11:0] zone_height;
    logic [8:0]  filter_strength;
    logic [11:0] cut_zone_threshold;
    logic [7:0]  cut_count_threshold;
    logic [7:0]  saturation;
    logic [7:0]  highlight_strength;
    logic [11:0] highlight_knee;
    logic [15:0] epsilon;
    logic [15:0] gain_low;
    logic [15:0] gain_high;
  } cfg_t;

  localparam cfg_t CFG_DEFAULT = '{
    linked:              1'b0,
    zone_width:          12'd240,
    zone_height:         12'd270,
    filter_strength:     9'd64,
    cut_zone_threshold:  12'd512,
    cut_count_threshold: 8'd32,
    saturation:          8'd80,
    highlight_strength:  8'd64,
    highlight_knee:      12'd2048,
    epsilon:             16'd256,
    gain_low:            16'd2048,
    gain_high:           16'd10240
  };

  localparam int CFG_BITS = $bits(cfg_t);

  // Video timing
  localparam int DEFAULT_LINE_PERIOD = 3889;
  localparam int POST_RESET_CLOCKS   = 1024;

  // Status from the pixel domain
  typedef struct packed {
    logic        short_blank;
    logic        link_late;
    logic        scene_cut;
    logic        hist_ready;
    logic        own_cut;
    logic [15:0] frame_count;
    logic [15:0] scene_cuts;
    logic [11:0] last_mean;
    logic [11:0] last_max;
  } status_t;

endpackage
