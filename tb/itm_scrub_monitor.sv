// Counts of the frame-tag scrub's steps for the run record, which decide no pass or fail

module itm_scrub_monitor #(
  parameter string NAME = "scrub",
  parameter int ADDRESS_BITS = 7
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    port_select,
  input logic                    pixel_valid,
  input logic [ADDRESS_BITS-1:0] pixel_address,
  input logic                    idle,
  input logic                    waiting,
  input logic                    ready,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address
);

  int steps = 0;
  int writes = 0;
  int wraps = 0;
  int by_reset = 0;
  int by_generator = 0;
  int by_pixel = 0;
  int by_pixel_second = 0;
  int by_pixel_third = 0;
  int by_pixel_same = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (waiting || ready) begin
        by_reset <= by_reset + 1;
      end
    end
    else if (idle && ready) begin
      steps <= steps + 1;
      if (write) begin
        writes <= writes + 1;
      end
      if (address == '1) begin
        wraps <= wraps + 1;
      end
    end
    else if (!idle && (waiting || ready)) begin
      if (port_select) begin
        by_generator <= by_generator + 1;
      end
      else begin
        by_pixel <= by_pixel + 1;
        if (waiting) begin
          by_pixel_second <= by_pixel_second + 1;
        end
        else begin
          by_pixel_third <= by_pixel_third + 1;
        end
        if (pixel_valid && pixel_address == address) begin
          by_pixel_same <= by_pixel_same + 1;
        end
      end
    end
  end

  // Printed in the clock before the bench's verdict, so that the verdict stays the last line
  always @(posedge clk) begin
    if (itm_tb.now == itm_tb.end_clock) begin
      $display("SCRUB %s: %0d steps, %0d writes, %0d wraps, abandoned by a pixel %0d (second clock %0d, third %0d, same word %0d), by the generator %0d, by a reset %0d",
               NAME, steps, writes, wraps, by_pixel, by_pixel_second, by_pixel_third, by_pixel_same, by_generator, by_reset);
    end
  end

endmodule

// The zone statistics' pixel may end a run into any zone, so no word is compared there
bind itm_histogram itm_scrub_monitor #(
  .NAME         ("histogram"),
  .ADDRESS_BITS (7)
) u_scrub_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .port_select   (port_select),
  .pixel_valid   (luma_valid),
  .pixel_address (luma[11:5]),
  .idle          (u_scrub.idle),
  .waiting       (u_scrub.waiting),
  .ready         (u_scrub.ready),
  .write         (u_scrub.write),
  .address       (u_scrub.address)
);

bind itm_zone_stats itm_scrub_monitor #(
  .NAME         ("zone RAM"),
  .ADDRESS_BITS (8)
) u_scrub_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .port_select   (port_select),
  .pixel_valid   (1'b0),
  .pixel_address (8'd0),
  .idle          (u_scrub.idle),
  .waiting       (u_scrub.waiting),
  .ready         (u_scrub.ready),
  .write         (u_scrub.write),
  .address       (u_scrub.address)
);
