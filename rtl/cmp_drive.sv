// Drive code of one colour: gamma times gain, plus threshold, clamped.
module cmp_drive (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,

  // stage 7
  input  logic [11:0] gamma,
  input  logic [11:0] gain,              // Q1.11
  input  logic [11:0] threshold,         // signed

  // stage 11
  output logic [11:0] drive
);

  logic drive_clk;

  cmp_clock_gate u_gate_drive (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  // STAGE 8: PARTIAL PRODUCTS

  // The map values cross the die into this stage, so it only forms four 12x3 products.
  logic [14:0] partial [4];
  logic [11:0] threshold_8;

  always_ff @(posedge drive_clk) begin
    for (int n = 0; n < 4; n++) begin
      partial[n] <= 15'(gamma) * 15'(gain[3*n +: 3]);
    end
    threshold_8 <= threshold;
  end

  // STAGE 9: PRODUCT

  logic [23:0] product;
  logic [11:0] threshold_9;

  always_ff @(posedge drive_clk) begin
    product     <= 24'(partial[0]) + (24'(partial[1]) << 3) + (24'(partial[2]) << 6)
                                   + (24'(partial[3]) << 9);
    threshold_9 <= threshold_8;
  end

  // STAGE 10: ROUND

  logic [12:0] scaled;                   // m, 0 to 8188
  logic [11:0] threshold_10;

  always_ff @(posedge drive_clk) begin
    scaled       <= 13'((product + 24'd1024) >> 11);
    threshold_10 <= threshold_9;
  end

  // STAGE 11: OFFSET, CLAMP

  logic signed [14:0] offset;

  assign offset = $signed({2'b00, scaled}) + 15'($signed(threshold_10));

  always_ff @(posedge drive_clk) begin
    if (offset < 0) begin
      drive <= 12'd0;
    end else if (offset > 15'sd4095) begin
      drive <= 12'd4095;
    end else begin
      drive <= offset[11:0];
    end
  end

endmodule
