// One map's decode stream: block code, inverse transform, bilinear base and sum.
module cmp_decode #(
  parameter int MAP = 0                  // threshold R, G, B are 0 to 2, gain R, G, B 3 to 5
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,

  // stage 3: code from the strip store
  input  logic [31:0] code,
  input  logic        block_load,        // first pixel of a block
  input  logic [1:0]  grid_cell,         // i & 3

  // stage 4: position in block and cell
  input  logic [1:0]  row,
  input  logic [1:0]  column,
  input  logic [5:0]  fraction,          // fx

  // stage 6
  input  logic        neutral,

  // vertical interpolation from base-grid port 1
  input  logic [31:0] grid_word,
  input  logic        vert_top,          // grid_word holds P(k, j)
  input  logic        vert_bottom,       // grid_word holds P(k, j + 1)
  input  logic        vert_multiply,
  input  logic [8:0]  vert_weight,       // wy, with vert_multiply
  input  logic        vert_write,
  input  logic [1:0]  vert_slot,         // k & 3, with vert_write

  // stage 7
  output logic [11:0] value
);

  localparam bit GAIN = (MAP >= 3);
  localparam int FIELD = 10 * (MAP % 3);

  logic decode_clk;

  cmp_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

`ifdef CMP_FAST_GRADE
  // LOCAL SELECTS
  // This grade takes the grid cell, fraction and vertical weight one stage early and registers them
  // here on the free-running clock, so each decoder has its own copy beside its logic.
  logic [1:0] grid_cell_q;
  logic [5:0] fraction_q;
  logic [8:0] vert_weight_q;

  always_ff @(posedge clk) begin
    grid_cell_q   <= grid_cell;
    fraction_q    <= fraction;
    vert_weight_q <= vert_weight;
  end

`endif
  // VERTICAL INTERPOLATION

  logic signed [10:0] grid_point;
  logic signed [10:0] point_top;
  logic signed [10:0] point_base;       // P(k, j)
  logic signed [10:0] point_step;       // P(k, j + 1) - P(k, j)
  logic signed [10:0] point_base_b;
  logic signed [19:0] step_low;
  logic signed [19:0] step_high;
  logic signed [19:0] slot [4];         // v(k) for k & 3

  // Threshold points are signed, gain points unsigned.
  assign grid_point = GAIN ? {1'b0, grid_word[FIELD +: 10]}
                           : {grid_word[FIELD + 9], grid_word[FIELD +: 10]};

  always_ff @(posedge decode_clk) begin
    if (vert_top) begin
      point_top <= grid_point;
    end

    if (vert_bottom) begin
      point_base <= point_top;
      point_step <= grid_point - point_top;
    end

    if (vert_multiply) begin
      point_base_b <= point_base;
`ifdef CMP_FAST_GRADE
      step_low     <= point_step * $signed({1'b0, vert_weight_q[4:0]});
      step_high    <= point_step * $signed({1'b0, vert_weight_q[8:5]});
`else
      step_low     <= point_step * $signed({1'b0, vert_weight[4:0]});
      step_high    <= point_step * $signed({1'b0, vert_weight[8:5]});
`endif
    end

    if (vert_write) begin
      slot[vert_slot] <= (20'(point_base_b) <<< 9) + step_low + (step_high <<< 5);
    end
  end

  // STAGE 4: DEQUANTIZE, PICK v(i) AND v(i + 1)

  logic        [2:0]  q;
  logic signed [13:0] coef0;
  logic signed [11:0] coef1;
  logic signed [11:0] coef2;
  logic signed [10:0] coef3;
  logic signed [10:0] coef4;
  logic signed [10:0] coef5;
  logic signed [19:0] v_left;
  logic signed [20:0] v_diff;

  assign q = code[2:0];

  always_ff @(posedge decode_clk) begin
    if (block_load) begin
      coef0 <= 14'($signed(code[9:3]))   <<< q;
      coef1 <= 12'($signed(code[14:10])) <<< q;
      coef2 <= 12'($signed(code[19:15])) <<< q;
      coef3 <= 11'($signed(code[23:20])) <<< q;
      coef4 <= 11'($signed(code[27:24])) <<< q;
      coef5 <= 11'($signed(code[31:28])) <<< q;
    end

`ifdef CMP_FAST_GRADE
    v_left <= slot[grid_cell_q];
    v_diff <= 21'(slot[grid_cell_q + 2'd1]) - 21'(slot[grid_cell_q]);
`else
    v_left <= slot[grid_cell];
    v_diff <= 21'(slot[grid_cell + 2'd1]) - 21'(slot[grid_cell]);
`endif
  end

  // STAGE 5: ROW TERMS, HORIZONTAL PRODUCT

  // H(1, r) is positive for rows 0 and 1, and H(2, r) for rows 0 and 3. Columns follow the
  // same pattern.
  logic               row_sign1;
  logic               row_sign2;
  logic signed [16:0] sum_rows;          // L0 + H(1,r) L2 + H(2,r) L3
  logic signed [16:0] sum_cols;          // L1 + H(1,r) L4
  logic signed [16:0] term_col2;         // L5
  logic signed [26:0] h_product;

  assign row_sign1 = !row[1];
  assign row_sign2 = (row[1] == row[0]);

`ifdef CMP_FAST_GRADE
  // The column signs are applied here, so that stage 6 is a plain sum of three terms. The base's
  // rounding constant 4096 rides on v(i) as 64 << 6.
  logic               col_sign1;
  logic               col_sign2;
  logic signed [20:0] v_left_5;          // v(i) + 64

  assign col_sign1 = !column[1];
  assign col_sign2 = (column[1] == column[0]);

  always_ff @(posedge decode_clk) begin
    sum_rows  <= 17'(coef0) + (row_sign1 ? 17'(coef2) : -17'(coef2))
                            + (row_sign2 ? 17'(coef3) : -17'(coef3));
    sum_cols  <= (col_sign1 ? 17'(coef1) : -17'(coef1))
               + ((col_sign1 == row_sign1) ? 17'(coef4) : -17'(coef4));
    term_col2 <= col_sign2 ? 17'(coef5) : -17'(coef5);
    h_product <= 27'(v_diff) * $signed({1'b0, fraction_q});
    v_left_5  <= 21'(v_left) + 21'sd64;
  end

  // STAGE 6: RESIDUAL, BASE

  logic signed [16:0] residual;
  logic signed [26:0] h_sum;
  logic signed [13:0] base;

  assign h_sum = (27'(v_left_5) <<< 6) + h_product;

  always_ff @(posedge decode_clk) begin
    residual <= sum_rows + sum_cols + term_col2;
    base     <= 14'(h_sum >>> 13);
  end
`else
  logic               col_sign1;
  logic               col_sign2;
  logic signed [19:0] v_left_5;

  always_ff @(posedge decode_clk) begin
    sum_rows  <= 17'(coef0) + (row_sign1 ? 17'(coef2) : -17'(coef2))
                            + (row_sign2 ? 17'(coef3) : -17'(coef3));
    sum_cols  <= 17'(coef1) + (row_sign1 ? 17'(coef4) : -17'(coef4));
    term_col2 <= 17'(coef5);
    col_sign1 <= !column[1];
    col_sign2 <= (column[1] == column[0]);
    h_product <= 27'(v_diff) * $signed({1'b0, fraction});
    v_left_5  <= v_left;
  end

  // STAGE 6: RESIDUAL, BASE

  logic signed [16:0] residual;
  logic signed [26:0] h_sum;
  logic signed [13:0] base;

  assign h_sum = (27'(v_left_5) <<< 6) + h_product + 27'sd4096;

  always_ff @(posedge decode_clk) begin
    residual <= sum_rows + (col_sign1 ? sum_cols : -sum_cols)
                         + (col_sign2 ? term_col2 : -term_col2);
    base     <= 14'(h_sum >>> 13);
  end
`endif

  // STAGE 7: SUM, SATURATE

  logic signed [17:0] total;
  logic        [11:0] saturated;

  assign total = 18'(base) + 18'(residual);

  always_comb begin
    if (GAIN) begin
      if (total < 0) begin
        saturated = 12'd0;
      end else if (total > 18'sd4095) begin
        saturated = 12'd4095;
      end else begin
        saturated = total[11:0];
      end
    end else begin
      if (total < -18'sd2048) begin
        saturated = 12'h800;
      end else if (total > 18'sd2047) begin
        saturated = 12'h7ff;
      end else begin
        saturated = total[11:0];
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    if (neutral) begin
      value <= GAIN ? 12'd2048 : 12'd0;
    end else begin
      value <= saturated;
    end
  end

endmodule
