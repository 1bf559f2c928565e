// Builds the expansion curve in vertical blanking. We first compare this frame's
// zones with the last for a scene cut and form one reciprocal of the pixel count.
// Phase 1 turns the cdf into filtered gains at the 257 segment boundaries and parks
// them in the older half of the zone RAM, and phase 2 copies them into the curve RAM
// once the last output pixel has left, unless a vi_sof came first. A frame that ends
// while the generator is still busy has its build started as soon as the generator is idle.
module itm_curve_generator
  import itm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  cfg_t        cfg,
  input  logic        in_frame_done,
  input  logic        out_frame_done,
  input  logic        sof_seen,
  output logic [7:0]  frame_tag,
  input  logic [23:0] frame_pixels,

  // Linked mode
  input  logic        access_request,
  input  logic        access_write,
  input  logic [6:0]  access_bin,
  input  logic [23:0] access_data,
  output logic [23:0] access_read_data,
  output logic        access_done,
  input  logic        link_go,
  input  logic        link_cut,

  // Histogram port
  output logic        hist_select,
  output logic        hist_read,
  output logic [6:0]  hist_read_bin,
  output logic        hist_write,
  output logic [6:0]  hist_write_bin,
  output logic [63:0] hist_write_word,
  input  logic [63:0] bin_word,

  // Zone RAM port
  output logic        zone_select,
  output logic        zone_enable,
  output logic        zone_write,
  output logic [7:0]  zone_address,
  output logic [63:0] zone_write_word,
  input  logic [63:0] zone_word,

  // Curve RAM port
  output logic        curve_request,
  output logic        curve_write,
  output logic [7:0]  curve_address,
  output logic [31:0] curve_write_word,
  input  logic        curve_grant,
  input  logic [31:0] curve_word,

  output status_t     status
);

  localparam logic [15:0] UNIT_GAIN = 16'd1024;
  localparam logic [4:0]  DRAIN_LAST = 5'd23;
  localparam logic [8:0]  SCAN_END = 9'd261;
  localparam logic [7:0]  SUM_LAST = 8'd131;
  localparam logic [8:0]  BUILD_END = 9'd275;
  localparam logic [35:0] RECIPROCAL_DIVIDEND = 36'h1_FFFF_FFFF;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    DRAIN,
    SCAN,
    LINK_WAIT,
    WAIT,
    BUILD,
    REWRITE
  } state_t;

  typedef enum logic [2:0] {
    SUM_IDLE,
    SUM_READ,
    SUM_NORMALIZE,
    SUM_DIVIDE,
    SUM_DONE
  } sum_state_t;

  state_t      state;
  sum_state_t  sum_state;
  logic [8:0]  init_address;
  logic [4:0]  drain_count;
  logic        output_done;
  logic        build_linked;
  logic        build_cut;
  logic        build_half;
  logic        abandon;
  logic        overrun;
  logic        build_owed;
  logic        owed_dropped;
  logic        sum_start;
  logic        divide_done;
  logic        divide_reciprocal;
  logic [35:0] quotient;

  logic        short_blank;
  logic        link_late;
  logic        scene_cut;
  logic        own_cut;
  logic [15:0] frame_count;
  logic [15:0] scene_cuts;
  logic [11:0] last_mean;
  logic [11:0] last_max;

  // A vi_sof before phase 2 abandons the build, and one during phase 2 overruns it.
  // A build still owed to a frame that ended during phase 2 is abandoned like a started one.
  assign abandon = sof_seen & (state == DRAIN || state == SCAN || state == LINK_WAIT || state == WAIT || state == BUILD);
  assign overrun = sof_seen && state == REWRITE;
  assign owed_dropped = sof_seen && build_owed;
  assign sum_start = (state == DRAIN && drain_count == DRAIN_LAST && !build_linked) || (state == LINK_WAIT && link_go);

  // Bin count as the sum, the build and the linked read see it
  logic        bin_current;
  logic [23:0] bin_own;
  logic [24:0] bin_count;
  logic [24:0] count;

  assign bin_current = bin_word[63:56] == frame_tag;
  assign bin_own = bin_current ? bin_word[55:32] : 24'd0;
  assign bin_count = {1'b0, bin_own} + (bin_current && build_linked ? {1'b0, bin_word[31:8]} : 25'd0);

  always_ff @(posedge clk) begin
    count <= bin_count;
  end

  // Scene-cut limit, threshold times zone area by shift and add during the drain
  logic [35:0] limit;
  logic [35:0] limit_next;
  logic [35:0] limit_multiplicand;
  logic [11:0] limit_multiplier;
  logic [3:0]  limit_count;
  logic        limit_second;
  logic        limit_done;

  assign limit_next = limit_multiplier[0] ? limit + limit_multiplicand : limit;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      limit <= 36'd0;
      limit_multiplicand <= {24'd0, cfg.zone_width < 12'd8 ? 12'd8 : cfg.zone_width};
      limit_multiplier <= cfg.zone_height == 12'd0 ? 12'd1 : cfg.zone_height;
      limit_count <= 4'd0;
      limit_second <= 1'b0;
      limit_done <= 1'b0;
    end
    else if (!limit_done) begin
      limit_count <= limit_count + 4'd1;
      if (limit_count == 4'd11 && !limit_second) begin
        limit <= 36'd0;
        limit_multiplicand <= limit_next;
        limit_multiplier <= cfg.cut_zone_threshold;
        limit_count <= 4'd0;
        limit_second <= 1'b1;
      end
      else begin
        limit <= limit_next;
        limit_multiplicand <= {limit_multiplicand[34:0], 1'b0};
        limit_multiplier <= {1'b0, limit_multiplier[11:1]};
        limit_done <= limit_count == 4'd11;
      end
    end
  end

  // Scan of the zone RAM, this frame's word and last frame's word of each zone
  logic [8:0]  scan_cycle;
  logic        scan_read;
  logic [7:0]  scan_address;
  logic [7:0]  last_tag;
  logic [43:0] now_sum;
  logic [43:0] last_sum;
  logic [44:0] difference;
  logic [45:0] above_limit;
  logic [45:0] below_limit;
  logic        changed;
  logic [7:0]  changed_zones;
  logic [11:0] frame_max;
  logic [35:0] frame_sum;
  logic [35:0] now_addend;
  logic [36:0] frame_sum_next;
  logic        scan_odd;

  assign last_tag = frame_tag - 8'd1;
  assign scan_odd = scan_cycle[0];
  assign last_sum = zone_word[63:56] == last_tag ? zone_word[43:0] : 44'd0;
  assign above_limit = {10'd0, limit} - {difference[44], difference};
  assign below_limit = {difference[44], difference} + {10'd0, limit};
  assign now_addend = now_sum[43:36] != 8'd0 ? {36{1'b1}} : now_sum[35:0];
  assign frame_sum_next = {1'b0, frame_sum} + {1'b0, now_addend};

  always_ff @(posedge clk) begin
    scan_read <= state == SCAN && !scan_cycle[8];
    scan_address <= {scan_odd ? ~frame_tag[0] : frame_tag[0], scan_cycle[7:1]};
    if (state != SCAN) begin
      scan_cycle <= 9'd0;
      changed_zones <= 8'd0;
      frame_max <= 12'd0;
      frame_sum <= 36'd0;
    end
    else begin
      scan_cycle <= scan_cycle + 9'd1;
      if (scan_odd && scan_cycle >= 9'd3 && scan_cycle <= 9'd257) begin
        now_sum <= zone_word[63:56] == frame_tag ? zone_word[43:0] : 44'd0;
        if (zone_word[63:56] == frame_tag && zone_word[55:44] > frame_max) begin
          frame_max <= zone_word[55:44];
        end
      end
      if (!scan_odd && scan_cycle >= 9'd4 && scan_cycle <= 9'd258) begin
        difference <= {1'b0, now_sum} - {1'b0, last_sum};
      end
      if (scan_odd && scan_cycle >= 9'd5 && scan_cycle <= 9'd259) begin
        frame_sum <= frame_sum_next[36] ? {36{1'b1}} : frame_sum_next[35:0];
        changed <= above_limit[45] || below_limit[45];
      end
      if (!scan_odd && scan_cycle >= 9'd6 && scan_cycle <= 9'd260 && changed) begin
        changed_zones <= changed_zones + 8'd1;
      end
    end
  end

  // Sum of the bins, then the total shifted left until its top bit is set
  logic [7:0]  sum_cycle;
  logic        sum_read;
  logic [6:0]  sum_bin;
  logic [31:0] total;
  logic [4:0]  shift;
  logic [16:0] reciprocal;

  always_ff @(posedge clk) begin
    sum_read <= sum_state == SUM_READ && !sum_cycle[7];
    sum_bin <= sum_cycle[6:0];
    if (!rst_n || abandon || state == IDLE) begin
      sum_state <= SUM_IDLE;
    end
    else if (sum_start) begin
      sum_state <= SUM_READ;
      sum_cycle <= 8'd0;
      total <= 32'd0;
      shift <= 5'd0;
    end
    else begin
      case (sum_state)
        SUM_READ: begin
          sum_cycle <= sum_cycle + 8'd1;
          if (sum_cycle >= 8'd4) begin
            total <= total + {7'd0, count};
          end
          if (sum_cycle == SUM_LAST) begin
            sum_state <= SUM_NORMALIZE;
          end
        end
        SUM_NORMALIZE: begin
          if (total[31] || shift == 5'd31) begin
            sum_state <= SUM_DIVIDE;
          end
          else begin
            total <= {total[30:0], 1'b0};
            shift <= shift + 5'd1;
          end
        end
        SUM_DIVIDE: begin
          if (divide_done && divide_reciprocal) begin
            sum_state <= SUM_DONE;
            reciprocal <= quotient[16:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Restoring divider, shared by the reciprocal and the frame mean
  logic        divide_busy;
  logic [5:0]  divide_count;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [24:0] partial;
  logic [25:0] trial;
  logic        mean_pending;
  logic        mean_start;
  logic        reciprocal_start;

  assign partial = {remainder, quotient[35]};
  assign trial = {1'b0, partial} - {2'b0, divisor};
  assign reciprocal_start = sum_state == SUM_DIVIDE && !divide_busy && !divide_done;
  assign mean_start = mean_pending && !divide_busy && !divide_done && !reciprocal_start;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
    end
    else begin
      divide_done <= divide_busy && divide_count == 6'd35;
      if (reciprocal_start || mean_start) begin
        divide_busy <= 1'b1;
      end
      else if (divide_count == 6'd35) begin
        divide_busy <= 1'b0;
      end
    end
    if (reciprocal_start || mean_start) begin
      divide_count <= 6'd0;
      divide_reciprocal <= reciprocal_start;
      quotient <= reciprocal_start ? RECIPROCAL_DIVIDEND : frame_sum;
      divisor <= reciprocal_start ? {7'd0, total[31:15]} : frame_pixels;
      remainder <= 24'd0;
    end
    else if (divide_busy) begin
      divide_count <= divide_count + 6'd1;
      quotient <= {quotient[34:0], ~trial[25]};
      remainder <= trial[25] ? partial[23:0] : trial[23:0];
    end
  end

  // Phase 1, one bin every second clock through a fixed pipeline
  logic [8:0]  build_cycle;
  logic        build_hist_read;
  logic [6:0]  build_hist_bin;
  logic        build_clear;
  logic [6:0]  build_clear_bin;
  logic        build_curve_read;
  logic [7:0]  build_curve_address;
  logic        build_zone_write;
  logic [7:0]  build_zone_address;
  logic [6:0]  gain_pair;
  logic [31:0] cdf;
  logic [31:0] cdf_shifted;
  logic [16:0] cdf_high;
  logic [25:0] fraction_low;
  logic [24:0] fraction_high;
  logic [33:0] fraction_product;
  logic [15:0] fraction;
  logic [23:0] square_low;
  logic [23:0] square_high;
  logic [31:0] square_product;
  logic [15:0] square;
  logic signed [16:0] gain_span;
  logic signed [25:0] span_low;
  logic signed [25:0] span_high;
  logic signed [33:0] span_product;
  logic [15:0] gain_new;
  logic [15:0] gain_old;
  logic [16:0] gain_pair_sum;
  logic [15:0] gain_odd;
  logic [15:0] gain_even;
  logic [8:0]  weight;
  logic [15:0] old_value;
  logic signed [16:0] step_difference;
  logic [15:0] step_old;
  logic signed [22:0] step_low;
  logic signed [20:0] step_high;
  logic [15:0] step_old_multiplied;
  logic signed [25:0] step_product;
  logic [15:0] step_old_summed;
  logic signed [17:0] step_scaled;
  logic [15:0] filtered;
  logic [15:0] filtered_even;
  logic [15:0] top;
  logic [15:0] top_new;

  assign cdf_shifted = cdf << shift;
  assign fraction_product = {8'd0, fraction_low} + {fraction_high, 9'd0};
  assign square_product = {8'd0, square_low} + {square_high, 8'd0};
  assign gain_pair_sum = {1'b0, gain_new} + {1'b0, gain_old};
  assign old_value = build_cycle == 9'd270 ? top : curve_word[31:16];
  assign step_scaled = step_product[25:8];

  // Bin b is read at cycle 2b + 1 and cleared at 2b + 2, boundary i is filtered at
  // cycle i + 14 and its gain leaves the filter at i + 18.
  always_ff @(posedge clk) begin
    build_hist_read <= state == BUILD && !build_cycle[0] && build_cycle <= 9'd254;
    build_hist_bin <= build_cycle[7:1];
    build_clear <= state == BUILD && build_cycle[0] && build_cycle <= 9'd255;
    build_clear_bin <= build_cycle[7:1];
    build_curve_read <= state == BUILD && build_cycle >= 9'd11 && build_cycle <= 9'd266;
    build_curve_address <= 8'(build_cycle - 9'd11);
    build_zone_write <= state == BUILD && !build_cycle[0] && build_cycle >= 9'd18 && build_cycle <= 9'd272;
    build_zone_address <= {build_half, gain_pair};
    if (state != BUILD) begin
      build_cycle <= 9'd0;
      gain_pair <= 7'd0;
      cdf <= 32'd0;
      gain_span <= $signed({1'b0, cfg.gain_high}) - $signed({1'b0, cfg.gain_low});
      weight <= build_cut || cfg.filter_strength > 9'd256 ? 9'd256 : cfg.filter_strength;
    end
    else begin
      build_cycle <= build_cycle + 9'd1;
      if (!build_cycle[0] && build_cycle >= 9'd4 && build_cycle <= 9'd258) begin
        cdf <= cdf + {7'd0, count};
      end
      if (build_zone_write) begin
        gain_pair <= gain_pair + 7'd1;
      end
    end

    // cdf as a 16-bit fraction, its square, and the gain
    cdf_high <= cdf_shifted[31:15];
    fraction_low <= cdf_high * reciprocal[8:0];
    fraction_high <= cdf_high * reciprocal[16:9];
    fraction <= fraction_product[32:17];
    square_low <= fraction * fraction[7:0];
    square_high <= fraction * fraction[15:8];
    square <= square_product[31:16];
    span_low <= gain_span * $signed({1'b0, square[7:0]});
    span_high <= gain_span * $signed({1'b0, square[15:8]});
    span_product <= {{8{span_low[25]}}, span_low} + {span_high, 8'd0};
    if (build_cycle[0] && build_cycle >= 9'd11 && build_cycle <= 9'd267) begin
      gain_new <= build_cycle == 9'd267 ? cfg.gain_high : cfg.gain_low + span_product[31:16];
      gain_old <= gain_new;
    end
    if (!build_cycle[0] && build_cycle >= 9'd12 && build_cycle <= 9'd268) begin
      gain_odd <= gain_pair_sum[16:1];
      gain_even <= gain_new;
    end

    // Filter against the old curve, odd boundary then even boundary
    step_difference <= $signed({1'b0, build_cycle[0] ? gain_odd : gain_even}) - $signed({1'b0, old_value});
    step_old <= old_value;
    step_low <= step_difference * $signed({1'b0, weight[4:0]});
    step_high <= step_difference * $signed({1'b0, weight[8:5]});
    step_old_multiplied <= step_old;
    step_product <= {{3{step_low[22]}}, step_low} + {step_high, 5'd0};
    step_old_summed <= step_old_multiplied;
    filtered <= step_old_summed + step_scaled[15:0];
    if (!build_cycle[0]) begin
      filtered_even <= filtered;
    end
    if (state == BUILD && build_cycle == BUILD_END - 9'd1) begin
      top_new <= filtered;
    end
  end

  // Phase 2, curve words from 255 down to 0, two for each zone word
  logic [8:0]  rewrite_item;
  logic        rewrite_valid;
  logic [31:0] rewrite_word;
  logic [7:0]  rewrite_address;
  logic [15:0] rewrite_next;
  logic [15:0] rewrite_even;
  logic        rewrite_first;
  logic        pair_issued;
  logic        pair_ready;
  logic        pair_read;
  logic [6:0]  pair_index;
  logic        rewrite_load;
  logic        rewrite_finished;
  logic [15:0] rewrite_value;
  logic [16:0] rewrite_slope;
  logic [15:0] rewrite_slope_saturated;

  // The next zone word is read in the clock that takes the odd word, so a pair
  // lasts two clocks. That read follows the curve grant within the clock.
  assign rewrite_load = state == REWRITE && !rewrite_item[8] && (!rewrite_valid || curve_grant) && (!rewrite_item[0] || pair_ready);
  assign pair_read = rewrite_first || (rewrite_load && rewrite_item[0] && rewrite_item != 9'd1);
  assign pair_index = rewrite_first ? 7'd127 : rewrite_item[7:1] - 7'd1;
  assign rewrite_value = rewrite_item[0] ? zone_word[15:0] : rewrite_even;
  assign rewrite_slope = {1'b0, rewrite_next} - {1'b0, rewrite_value};
  assign rewrite_finished = rewrite_item[8] && (!rewrite_valid || curve_grant);

  always_comb begin
    if (rewrite_slope[16] && !rewrite_slope[15]) begin
      rewrite_slope_saturated = 16'h8000;
    end
    else if (!rewrite_slope[16] && rewrite_slope[15]) begin
      rewrite_slope_saturated = 16'h7FFF;
    end
    else begin
      rewrite_slope_saturated = rewrite_slope[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state != REWRITE) begin
      rewrite_item <= 9'd255;
      rewrite_valid <= 1'b0;
      rewrite_next <= top_new;
      rewrite_first <= 1'b1;
      pair_issued <= 1'b0;
      pair_ready <= 1'b0;
    end
    else begin
      rewrite_first <= 1'b0;
      pair_issued <= pair_read;
      if (pair_issued) begin
        pair_ready <= 1'b1;
      end
      else if (rewrite_load && rewrite_item[0]) begin
        pair_ready <= 1'b0;
      end
      if (rewrite_load) begin
        rewrite_item <= rewrite_item - 9'd1;
        rewrite_valid <= 1'b1;
        rewrite_word <= {rewrite_value, rewrite_slope_saturated};
        rewrite_address <= rewrite_item[7:0];
        rewrite_next <= rewrite_value;
        if (rewrite_item[0]) begin
          rewrite_even <= zone_word[31:16];
        end
      end
      else if (curve_grant) begin
        rewrite_valid <= 1'b0;
      end
    end
  end

  // Linked-mode access to one bin, served only while the build waits for LINK_GO
  logic        access_read;
  logic        access_store;
  logic [6:0]  access_bin_held;
  logic        access_write_held;
  logic [23:0] access_data_held;
  logic [63:0] access_word;
  logic [2:0]  access_step;

  always_ff @(posedge clk) begin
    access_read <= access_request && state == LINK_WAIT;
    access_store <= access_step[2] && access_write_held && state == LINK_WAIT;
    access_word <= {frame_tag, bin_own, access_data_held, 8'd0};
    if (access_request) begin
      access_bin_held <= access_bin;
      access_write_held <= access_write;
      access_data_held <= access_data;
    end
    if (!rst_n) begin
      access_step <= 3'd0;
      access_done <= 1'b0;
    end
    else begin
      access_step <= {access_step[1:0], access_request && state == LINK_WAIT};
      access_done <= access_step[2] || (access_request && state != LINK_WAIT);
      if (access_step[2]) begin
        access_read_data <= access_write_held ? access_data_held : bin_own;
      end
      else if (access_request && state != LINK_WAIT) begin
        access_read_data <= 24'd0;
      end
    end
  end

  // RAM ports
  assign hist_select = state == INIT || state == SCAN || state == LINK_WAIT || state == WAIT || state == BUILD;
  assign hist_read = sum_read || build_hist_read || access_read;
  assign hist_read_bin = state == BUILD ? build_hist_bin : state == LINK_WAIT ? access_bin_held : sum_bin;
  assign hist_write = state == INIT || build_clear || access_store;
  assign hist_write_bin = state == INIT ? init_address[6:0] : state == BUILD ? build_clear_bin : access_bin_held;
  assign hist_write_word = state == INIT ? 64'd0 : state == BUILD ? {frame_tag, 56'd0} : access_word;

  assign zone_select = state != IDLE && state != DRAIN;
  assign zone_enable = state == INIT || scan_read || build_zone_write || pair_read;
  assign zone_write = state == INIT || build_zone_write;
  assign zone_address = state == INIT ? init_address[7:0] : state == SCAN ? scan_address : state == BUILD ? build_zone_address : {build_half, pair_index};
  assign zone_write_word = state == INIT ? 64'd0 : {frame_tag, 24'd0, filtered_even, filtered};

  assign curve_request = state == INIT || build_curve_read || rewrite_valid;
  assign curve_write = state == INIT || state == REWRITE;
  assign curve_address = state == INIT ? init_address[7:0] : state == BUILD ? build_curve_address : rewrite_address;
  assign curve_write_word = state == INIT ? {UNIT_GAIN, 16'd0} : rewrite_word;

  // Main sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT;
      init_address <= 9'd0;
      frame_tag <= 8'd0;
      output_done <= 1'b0;
      top <= UNIT_GAIN;
      mean_pending <= 1'b0;
      build_owed <= 1'b0;
      short_blank <= 1'b0;
      link_late <= 1'b0;
      scene_cut <= 1'b0;
      own_cut <= 1'b0;
      frame_count <= 16'd0;
      scene_cuts <= 16'd0;
      last_mean <= 12'd0;
      last_max <= 12'd0;
    end
    else begin
      if (sof_seen) begin
        frame_tag <= frame_tag + 8'd1;
      end
      if (out_frame_done) begin
        output_done <= 1'b1;
      end
      else if (in_frame_done) begin
        output_done <= 1'b0;
      end
      if (in_frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
      if (mean_start || abandon) begin
        mean_pending <= 1'b0;
      end
      if (divide_done && !divide_reciprocal) begin
        last_mean <= quotient[35:12] != 24'd0 ? 12'hFFF : quotient[11:0];
      end
      build_owed <= !sof_seen && state != IDLE && (build_owed || in_frame_done);

      // Blanking events, one clock each
      // A dropped owed build takes its mode from the active set, which is still that of its frame.
      short_blank <= ((abandon || overrun) && !build_linked) || (owed_dropped && !cfg.linked);
      link_late <= ((abandon || overrun) && build_linked) || (owed_dropped && cfg.linked);

      case (state)
        INIT: begin
          if (curve_grant) begin
            init_address <= init_address + 9'd1;
            if (init_address == 9'd255) begin
              state <= IDLE;
            end
          end
        end
        IDLE: begin
          if (in_frame_done || (build_owed && !sof_seen)) begin
            state <= DRAIN;
            drain_count <= 5'd0;
            build_linked <= cfg.linked;
            build_half <= ~frame_tag[0];
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (scan_cycle == SCAN_END) begin
            state <= build_linked ? LINK_WAIT : WAIT;
            own_cut <= changed_zones >= cfg.cut_count_threshold;
            last_max <= frame_max;
            // A vi_sof in this clock abandons the build, and the mean with it
            mean_pending <= ~abandon;
            if (!build_linked) begin
              build_cut <= changed_zones >= cfg.cut_count_threshold;
              scene_cut <= changed_zones >= cfg.cut_count_threshold;
              if (changed_zones >= cfg.cut_count_threshold) begin
                scene_cuts <= scene_cuts + 16'd1;
              end
            end
          end
        end
        LINK_WAIT: begin
          if (link_go) begin
            state <= WAIT;
            build_cut <= link_cut;
            scene_cut <= link_cut;
            if (link_cut) begin
              scene_cuts <= scene_cuts + 16'd1;
            end
          end
        end
        WAIT: begin
          if (output_done && sum_state == SUM_DONE) begin
            state <= BUILD;
          end
        end
        BUILD: begin
          if (build_cycle == BUILD_END) begin
            state <= REWRITE;
            top <= top_new;
          end
        end
        REWRITE: begin
          if (rewrite_finished) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (abandon) begin
        state <= IDLE;
      end
    end
  end

  assign status.short_blank = short_blank;
  assign status.link_late = link_late;
  assign status.scene_cut = scene_cut;
  assign status.hist_ready = state == LINK_WAIT;
  assign status.own_cut = own_cut;
  assign status.frame_count = frame_count;
  assign status.scene_cuts = scene_cuts;
  assign status.last_mean = last_mean;
  assign status.last_max = last_max;

endmodule
