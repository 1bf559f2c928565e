`timescale 1ns/1ps

// Four-state reset check: from an uninitialised design, both resets must leave every
// control output known
module itm_reset_x_tb;

  localparam real PIX_PERIOD = 0.952;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CLOCKS = 8;
  localparam int SETTLE_CLOCKS = 4;
  localparam int CHECK_PIX_CLOCKS = 2500;
  localparam int MAX_REPORTS = 10;

  logic pix_clk;
  logic ring_clk;
  logic pix_rst_n;
  logic ring_rst_n;
  logic vo_valid;
  logic vo_sol;
  logic vo_sof;
  logic [11:0] vo_r;
  logic [11:0] vo_g;
  logic [11:0] vo_b;
  logic ring_out_valid;
  logic ring_out_start;
  logic [7:0] ring_out_data;
  logic [16:0] scan_out;

  itm dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .vi_valid(1'b0),
    .vi_sol(1'b0),
    .vi_sof(1'b0),
    .vi_r(10'd0),
    .vi_g(10'd0),
    .vi_b(10'd0),
    .vo_valid(vo_valid),
    .vo_sol(vo_sol),
    .vo_sof(vo_sof),
    .vo_r(vo_r),
    .vo_g(vo_g),
    .vo_b(vo_b),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_start(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int pix_count = 0;
  int ring_count = 0;
  int pix_released = 0;
  int ring_released = 0;
  bit done = 1'b0;

  initial begin
    pix_clk = 1'b0;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Both resets from the first edge. The fault build never asserts the pixel reset, so
  // the check must fail on it.
  initial begin
`ifdef RESET_X_FAULT
    pix_rst_n = 1'b1;
`else
    pix_rst_n = 1'b0;
`endif
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CLOCKS) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = ring_count;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    pix_released = pix_count;
  end

  // Outputs are sampled just before each rising edge. The reduction stands in for
  // $isunknown, which Icarus gets wrong on vectors wider than 32 bits.
  always @(negedge pix_clk) begin
    pix_count++;
    if (pix_released > 0 && pix_count >= pix_released + SETTLE_CLOCKS) begin
      if (^{vo_valid, vo_sol, vo_sof, vo_r, vo_g, vo_b} === 1'bx) begin
        errors++;
        if (errors <= MAX_REPORTS)
          $display("RESET X FAIL: pixel clock %0d after release: vo_valid %b vo_sol %b vo_sof %b vo_r %h vo_g %h vo_b %h",
                   pix_count - pix_released, vo_valid, vo_sol, vo_sof, vo_r, vo_g, vo_b);
      end
      if (pix_count == pix_released + SETTLE_CLOCKS + CHECK_PIX_CLOCKS)
        done = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    ring_count++;
    if (ring_released > 0 && ring_count >= ring_released + SETTLE_CLOCKS) begin
      if (^{ring_out_valid, ring_out_start} === 1'bx) begin
        errors++;
        if (errors <= MAX_REPORTS)
          $display("RESET X FAIL: ring clock %0d after release: ring_out_valid %b ring_out_start %b",
                   ring_count - ring_released, ring_out_valid, ring_out_start);
      end
    end
  end

  initial begin
    wait (done);
    if (errors == 0) begin
      $display("RESET X PASS: %0d pixel clocks and %0d ring clocks checked", CHECK_PIX_CLOCKS,
               ring_count - ring_released - SETTLE_CLOCKS + 1);
      $finish;
    end
    $display("RESET X FAIL: %0d unknown outputs", errors);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #(PIX_PERIOD * (CHECK_PIX_CLOCKS + 1000) + RING_PERIOD * (RESET_RING_CLOCKS + 10));
    $display("RESET X FAIL: watchdog");
    $fatal(1);
  end

endmodule
