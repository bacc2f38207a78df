// Quantize, reconstruct and sum the squared errors of one block for one quantizer setting.
module cmp_candidate (
  input  logic              clk,
  input  logic              gain,        // map is a gain map, else a threshold map
  input  logic [2:0]        setting,     // q
  input  logic [5:0][16:0]  transform,   // Y in zigzag order
  input  logic [15:0][12:0] residual,    // T - B, three cycles after transform
  input  logic [15:0][11:0] target,      // T, with residual
  input  logic [15:0][11:0] base,        // B, with residual
  output logic [27:0]       error,       // eight cycles after transform
  output logic [31:0]       code
);

  localparam int WIDTHS [6]    = '{7, 5, 5, 4, 4, 4};
  localparam logic [3:0] MINUS [4] = '{4'b0000, 4'b1100, 4'b0110, 4'b1010};  // H(u, n) < 0 at bit n

  // QUANTIZE
  // (Y + (8 << q)) >>> (q + 4) equals ((Y >>> (q + 3)) + 1) >>> 1, which shifts ahead of the add.
  logic [5:0][6:0] level;
  logic [31:0]     code_quantized;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic signed [14:0] coarse;
      logic signed [14:0] rounded;
      logic signed [14:0] high;
      logic signed [14:0] low;

      coarse = 15'(signed'(transform[k]) >>> ({1'b0, setting} + 4'd3));
      rounded = (coarse + 15'sd1) >>> 1;
      high = 15'sd1 <<< (WIDTHS[k] - 1);
      low = -high;
      high = high - 15'sd1;
      if (rounded > high) begin
        level[k] = 7'(high);
      end else if (rounded < low) begin
        level[k] = 7'(low);
      end else begin
        level[k] = 7'(rounded);
      end
    end
  end

  always_ff @(posedge clk) begin
    code_quantized <= {level[5][3:0], level[4][3:0], level[3][3:0], level[2][4:0], level[1][4:0],
                       level[0], setting};
  end

  // RECONSTRUCT
  // R(r, c) = A(r) + H(1, c) B(r) + H(2, c) L5, with A(r) = L0 + H(1, r) L2 + H(2, r) L3 and
  // B(r) = L1 + H(1, r) L4. The levels are summed first and shifted by q last.
  logic [3:0][8:0]   row_even;     // A(r)
  logic [3:0][6:0]   row_odd;      // B(r)
  logic [31:0]       code_rows;
  logic [15:0][15:0] inverse_q;
  logic [31:0]       code_inverse;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      row_even[r] <= 9'(signed'(code_quantized[9:3]))
                   + (MINUS[1][r] ? -9'(signed'(code_quantized[19:15])) : 9'(signed'(code_quantized[19:15])))
                   + (MINUS[2][r] ? -9'(signed'(code_quantized[23:20])) : 9'(signed'(code_quantized[23:20])));
      row_odd[r] <= 7'(signed'(code_quantized[14:10]))
                  + (MINUS[1][r] ? -7'(signed'(code_quantized[27:24])) : 7'(signed'(code_quantized[27:24])));
    end
    code_rows <= code_quantized;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      logic [8:0] sum;
      sum = row_even[p / 4]
          + (MINUS[1][p % 4] ? -9'(signed'(row_odd[p / 4])) : 9'(signed'(row_odd[p / 4])))
          + (MINUS[2][p % 4] ? -9'(signed'(code_rows[31:28])) : 9'(signed'(code_rows[31:28])));
      inverse_q[p] <= 16'(signed'(sum)) << code_rows[2:0];
    end
    code_inverse <= code_rows;
  end

  // ERROR MAGNITUDES
  // T - V is E - R unless B + R saturates. Both differences are formed in 13 bits, which
  // is exact whenever no saturation occurs.
  logic [15:0][11:0] distance;
  logic [15:0][11:0] distance_q;
  logic [31:0]       code_distance;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic signed [16:0] sum;
      logic               over;
      logic               under;
      logic [12:0]        forward_difference;
      logic [11:0]        backward_difference;
      logic [11:0]        to_top;
      logic [11:0]        to_bottom;

      sum = 17'(signed'({~gain & base[p][11], base[p]})) + 17'(signed'(inverse_q[p]));
      over = gain ? (sum > 17'sd4095) : (sum > 17'sd2047);
      under = gain ? (sum < 17'sd0) : (sum < -17'sd2048);
      forward_difference = residual[p] - inverse_q[p][12:0];
      backward_difference = inverse_q[p][11:0] - residual[p][11:0];
      to_top = target[p] ^ {gain, 11'h7FF};
      to_bottom = target[p] ^ {~gain, 11'h000};
      if (over) begin
        distance[p] = to_top;
      end else if (under) begin
        distance[p] = to_bottom;
      end else if (forward_difference[12]) begin
        distance[p] = backward_difference;
      end else begin
        distance[p] = forward_difference[11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    distance_q <= distance;
    code_distance <= code_inverse;
  end

  // SQUARES IN CARRY-SAVE FORM
  // Folded square rows: bit x[i] at 2i and the products x[i]x[j], j > i, at i+j+1. Row i+7
  // fits beside row i because their spans do not overlap.
  logic [31:0][23:0] square_q;
  logic [31:0][27:0] square_rows;
  logic [31:0]       code_square;

  for (genvar p = 0; p < 16; p++) begin : g_square
    logic [11:0][23:0] folded;
    logic [6:0][23:0]  rows;
    logic [1:0][23:0]  sums;

    always_comb begin
      for (int i = 0; i < 12; i++) begin
        folded[i] = '0;
        folded[i][2 * i] = distance_q[p][i];
        for (int j = i + 1; j < 12; j++) begin
          folded[i][i + j + 1] = distance_q[p][i] & distance_q[p][j];
        end
      end
      for (int i = 0; i < 5; i++) begin
        rows[i] = folded[i] | folded[i + 7];
      end
      rows[5] = folded[5];
      rows[6] = folded[6];
    end

    cmp_reencode_compress #(
      .ROWS    (7),
      .OUTPUTS (2),
      .WIDTH   (24)
    ) u_square (
      .rows (rows),
      .sums (sums)
    );

    always_ff @(posedge clk) begin
      square_q[2 * p]     <= sums[0];
      square_q[2 * p + 1] <= sums[1];
    end
  end

  for (genvar n = 0; n < 32; n++) begin : g_extend
    assign square_rows[n] = {4'd0, square_q[n]};
  end

  always_ff @(posedge clk) begin
    code_square <= code_distance;
  end

  // ERROR SUM
  // Three register stages of four full-adder levels or one carry-propagate add each.
  logic [6:0][27:0] partial;
  logic [6:0][27:0] partial_q;
  logic [1:0][27:0] pair;
  logic [1:0][27:0] pair_q;
  logic [31:0]      code_partial;
  logic [31:0]      code_pair;

  cmp_reencode_compress #(
    .ROWS    (32),
    .OUTPUTS (7),
    .WIDTH   (28)
  ) u_tree (
    .rows (square_rows),
    .sums (partial)
  );

  always_ff @(posedge clk) begin
    partial_q <= partial;
    code_partial <= code_square;
  end

  cmp_reencode_compress #(
    .ROWS    (7),
    .OUTPUTS (2),
    .WIDTH   (28)
  ) u_pair (
    .rows (partial_q),
    .sums (pair)
  );

  always_ff @(posedge clk) begin
    pair_q <= pair;
    code_pair <= code_partial;
  end

  always_ff @(posedge clk) begin
    error <= pair_q[0] + pair_q[1];
    code <= code_pair;
  end

endmodule
