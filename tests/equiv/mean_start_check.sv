// Schedule of the shared divider in the curve generator, bound into the frozen module.
// The last assertion is the claim that a pending mean never meets a reciprocal starting
// in the same clock. The others are the invariants that make it inductive.
module mean_start_check (
  input logic       rst_n,
  input logic [2:0] state,
  input logic [2:0] sum_state,
  input logic [8:0] scan_cycle,
  input logic [7:0] sum_cycle,
  input logic [4:0] shift,
  input logic       divide_busy,
  input logic       divide_done,
  input logic [5:0] divide_count,
  input logic       divide_reciprocal,
  input logic       mean_pending,
  input logic       build_linked,
  input logic [4:0] drain_count,
  input logic [8:0] build_cycle,
  input logic       reciprocal_start
);

  // Encodings of state_t and sum_state_t
  localparam logic [2:0] INIT = 3'd0;
  localparam logic [2:0] IDLE = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] SCAN = 3'd3;
  localparam logic [2:0] LINK_WAIT = 3'd4;
  localparam logic [2:0] WAIT = 3'd5;
  localparam logic [2:0] BUILD = 3'd6;
  localparam logic [2:0] REWRITE = 3'd7;
  localparam logic [2:0] SUM_IDLE = 3'd0;
  localparam logic [2:0] SUM_READ = 3'd1;
  localparam logic [2:0] SUM_NORMALIZE = 3'd2;
  localparam logic [2:0] SUM_DIVIDE = 3'd3;
  localparam logic [2:0] SUM_DONE = 3'd4;

  logic divider_idle;

  assign divider_idle = !divide_busy && !divide_done;

  always_comb begin
    // Encodings and divider
    assert (sum_state <= SUM_DONE);
    assert (!(divide_busy && divide_done));
    assert (!divide_busy || divide_count <= 6'd35);

    // A mean is pending for one clock after the scan, with the divider free. A vi_sof
    // in the scan's last clock leaves it pending in IDLE, and the mean then runs into
    // the next frame's drain.
    assert (!mean_pending || state == LINK_WAIT || state == WAIT || state == IDLE);
    assert (!mean_pending || (divider_idle && (sum_state == SUM_IDLE || sum_state == SUM_DONE)));

    // Before the scan, only such a mean can run
    assert (state != INIT || (divider_idle && sum_state == SUM_IDLE));
    assert (state != IDLE || ((divider_idle || !divide_reciprocal)
                              && (sum_state == SUM_IDLE || sum_state == SUM_DONE)));
    if (state == DRAIN) begin
      assert (sum_state == SUM_IDLE && (divider_idle || !divide_reciprocal));
      assert (!divide_busy || {1'b0, divide_count} >= drain_count);
    end

    // The sum runs in step with the scan and is done by clock 202 of 262. A mean
    // carried over from the drain ends by clock 12.
    if (state == SCAN) begin
      assert (scan_cycle <= 9'd261);
      assert (!divide_busy || divide_reciprocal || {4'd0, divide_count} >= {1'b0, scan_cycle} + 10'd24);
      assert (!divide_done || divide_reciprocal || scan_cycle <= 9'd12);
    end
    if (state == SCAN && build_linked) begin
      assert (sum_state == SUM_IDLE && (divider_idle || !divide_reciprocal));
    end
    if (state == SCAN && !build_linked) begin
      assert (sum_state != SUM_IDLE);
      assert (sum_state != SUM_READ || (shift == 5'd0 && scan_cycle <= 9'd131
                                        && {1'b0, sum_cycle} == scan_cycle
                                        && (divider_idle || !divide_reciprocal)));
      assert (sum_state != SUM_NORMALIZE || (divider_idle && scan_cycle == 9'd132 + {4'd0, shift}));
      assert (sum_state != SUM_DIVIDE || !divider_idle || scan_cycle <= 9'd164);
      assert (sum_state != SUM_DIVIDE || !divide_busy
              || (divide_reciprocal && scan_cycle <= 9'd165 + {3'd0, divide_count}));
      assert (sum_state != SUM_DIVIDE || !divide_done || (divide_reciprocal && scan_cycle <= 9'd201));
      assert (sum_state != SUM_DONE || divider_idle);
    end

    // In build and rewrite only an early mean division can still run
    if (state == BUILD) begin
      assert (sum_state == SUM_DONE);
      assert (!divide_busy || (build_cycle <= 9'd35 && {3'd0, divide_count} >= build_cycle));
      assert (!divide_done || build_cycle <= 9'd36);
    end
    if (state == REWRITE) begin
      assert (sum_state == SUM_DONE && divider_idle);
    end

    // The claim
    assert (!(mean_pending && divider_idle && reciprocal_start));
  end

endmodule

bind itm_curve_generator mean_start_check u_mean_start_check (
  .state     (3'(state)),
  .sum_state (3'(sum_state)),
  .*
);
