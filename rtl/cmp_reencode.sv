// Re-encoder: blends a sensed strip into its old codes and writes back the least-error codes.
module cmp_reencode #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // job
  input  logic         job_start,
  input  logic [2:0]   job_map,
  input  logic [8:0]   job_strip,
  input  logic [8:0]   job_weight,
  input  logic [21:0]  job_base,
  input  logic         job_abort,
  output logic         busy,
  output logic         buffer_free,
  output logic         job_done,
  output logic         rd_error,
  output logic         wr_error,
  output logic [7:0]   blocks_done,
  // base grid port 1
  output logic         grid_req,
  output logic         grid_sel,
  output logic [7:0]   grid_addr,
  input  logic         grid_gnt,
  input  logic         grid_rvalid,
  // Bits 31:30 of a grid word are spare and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  grid_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // sense buffer port 1
  output logic         sb_rd,
  output logic [8:0]   sb_addr,
  input  logic [127:0] sb_rdata,
  // AXI read, ID 1
  output logic         ar_valid,
  output logic [31:0]  ar_addr,
  output logic [7:0]   ar_len,
  input  logic         ar_ready,
  input  logic         r_valid,
  input  logic [63:0]  r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,
  // AXI write, ID 1
  output logic         aw_valid,
  output logic [31:0]  aw_addr,
  output logic [7:0]   aw_len,
  input  logic         aw_ready,
  output logic         w_valid,
  output logic [63:0]  w_data,
  output logic [7:0]   w_strb,
  output logic         w_last,
  input  logic         w_ready,
  input  logic         b_valid,
  input  logic [1:0]   b_resp
);

  localparam int PERIOD = (8 + K - 1) / K;   // clocks a block

  localparam int ROW_FREQ [6] = '{0, 0, 1, 2, 1, 0};
  localparam int COL_FREQ [6] = '{0, 1, 0, 0, 1, 2};
  localparam logic [3:0] MINUS [4] = '{4'b0000, 4'b1100, 4'b0110, 4'b1010};  // H(u, n) < 0 at bit n

  function automatic logic [11:0] saturate(input logic signed [19:0] value, input logic gain_map);
    logic [11:0] result;
    result = value[11:0];
    if (gain_map) begin
      if (value < 20'sd0) begin
        result = 12'h000;
      end else if (value > 20'sd4095) begin
        result = 12'hFFF;
      end
    end else begin
      if (value < -20'sd2048) begin
        result = 12'h800;
      end else if (value > 20'sd2047) begin
        result = 12'h7FF;
      end
    end
    return result;
  endfunction

  // CLOCK GATE
  logic gated_clk;

  cmp_clock_gate u_gate_reencode (
    .clk         (clk),
    .enable      (job_start | busy | buffer_free | job_done | rd_error | wr_error),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // JOB FIELDS
  // The job fields are held for the whole job, so local copies are taken at the start to keep
  // the wide datapath loads off the inputs.
  logic            gain;
  logic [3:0]      gain_copy;      // decode, blend, candidates, grid
  logic [1:0]      colour;
  logic [3:0][8:0] weight;         // one copy a row

  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      gain <= job_map >= 3'd3;
      gain_copy <= {4{job_map >= 3'd3}};
      colour <= (job_map == 3'd0 || job_map == 3'd3) ? 2'd0
              : (job_map == 3'd1 || job_map == 3'd4) ? 2'd1 : 2'd2;
      weight <= {4{job_weight}};
    end
  end

  // JOB CONTROL
  logic       stopping;
  logic       running;
  logic       abort_now;
  logic       quiet;
  logic       end_normal;
  logic       end_abort;
  logic       sense_released;
  logic       last_read_back;    // final sense word captured
  logic [3:0] read_issued;
  logic [3:0] read_finished;
  logic [3:0] write_issued;
  logic [3:0] write_sent;
  logic [3:0] write_answered;
  logic       w_active;
  logic [5:0] grid_asked;
  logic [5:0] grid_got;

  assign running = busy & ~stopping;
  assign abort_now = job_abort & (busy | job_start);

  assign quiet = ~ar_valid & (read_issued == read_finished) & ~aw_valid & ~w_active
               & (write_issued == write_answered) & ~grid_req & (grid_asked == grid_got);
  assign end_normal = busy & (write_answered == 4'd8);
  assign end_abort = busy & stopping & quiet;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stopping <= 1'b0;
      job_done <= 1'b0;
      buffer_free <= 1'b0;
      sense_released <= 1'b0;
    end else begin
      job_done <= end_normal;

      if (job_start) begin
        busy <= 1'b1;
        stopping <= job_abort;
      end else if (end_normal || end_abort) begin
        busy <= 1'b0;
      end else if (abort_now) begin
        stopping <= 1'b1;
      end

      buffer_free <= ~sense_released & (abort_now | last_read_back);
      if (job_start) begin
        sense_released <= job_abort;
      end else if (abort_now || last_read_back) begin
        sense_released <= 1'b1;
      end
    end
  end

  // STRIP GEOMETRY
  logic [3:0]      grid_row;       // j = 4 s / 72
  logic [4:0]      row_offset;     // (4 s mod 72) / 4
  logic [3:0][8:0] weight_y;       // wy of each row

  always_ff @(posedge gated_clk) begin
    if (job_start) begin
      grid_row <= 4'(job_strip / 9'd18);
      row_offset <= 5'(job_strip % 9'd18);
    end
    for (int r = 0; r < 4; r++) begin
      logic [12:0] scaled;
      scaled = 13'({row_offset, 2'(r)}) << 6;
      weight_y[r] <= 9'(scaled / 13'd9);
    end
  end

  // BASE GRID LOAD
  // Grid words come from the far side of the top, so the field is registered before the
  // subtraction and the point arrays are written one clock after grid_got counts the word.
  logic        grid_ready;
  logic        grid_written;       // field register holds a word
  logic [4:0]  grid_index;
  logic [9:0]  grid_field;
  logic [15:0][9:0]  top_point;    // P(i, j)
  logic [15:0][10:0] drop;         // P(i, j + 1) - P(i, j)

  assign grid_sel = gain;
  assign grid_addr = {grid_row + 4'(grid_asked[4]), grid_asked[3:0]};
  assign grid_ready = grid_got[5];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_req <= 1'b0;
      grid_asked <= '0;
      grid_got <= '0;
      grid_written <= 1'b0;
    end else if (job_start) begin
      grid_req <= ~job_abort;
      grid_asked <= '0;
      grid_got <= '0;
      grid_written <= 1'b0;
    end else begin
      if (grid_req && grid_gnt) begin
        grid_asked <= grid_asked + 6'd1;
        if (grid_asked == 6'd31 || stopping || job_abort) begin
          grid_req <= 1'b0;
        end
      end
      if (grid_rvalid) begin
        grid_got <= grid_got + 6'd1;
      end
      grid_written <= grid_rvalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grid_rvalid) begin
      grid_index <= grid_got[4:0];
      grid_field <= (colour == 2'd0) ? grid_rdata[9:0]
                  : (colour == 2'd1) ? grid_rdata[19:10] : grid_rdata[29:20];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (grid_written && grid_index == 5'(i)) begin
        top_point[i] <= grid_field;
      end
      if (grid_written && grid_index == 5'(16 + i)) begin
        drop[i] <= {~gain_copy[3] & grid_field[9], grid_field}
                 - {~gain_copy[3] & top_point[i][9], top_point[i]};
      end
    end
  end

  // OLD AND NEW CODES
  // Slot b mod 64 holds the old code of block b until it is read, then its new code.
  logic [63:0][31:0] codes;
  logic [63:0]       faulty;       // old code came with an error response
  logic [7:0]        codes_in;     // old codes received
  logic              code_store;
  logic [31:0]       stored_code;

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (r_valid && codes_in[5:1] == 5'(slot / 2)) begin
        codes[slot] <= r_data[32 * (slot % 2) +: 32];
        faulty[slot] <= r_resp != 2'b00;
      end else if (code_store && blocks_done[5:0] == 6'(slot)) begin
        codes[slot] <= stored_code;
      end
    end
  end

  // OLD CODE READS
  logic can_read;

`ifdef CMP_RENC_WITHDRAW
  logic withdraw_read;

  // A request that the AXI master has not taken when the job stops is withdrawn and uncounted,
  // so the stopped job issues no further burst.
  assign withdraw_read = (stopping | abort_now) & ar_valid & ~ar_ready;
  assign can_read = running & ~abort_now & ~ar_valid & (read_issued != 4'd8)
                  & (read_issued < write_sent + 4'd2);
`else
  assign can_read = running & ~ar_valid & (read_issued != 4'd8) & (read_issued < write_sent + 4'd2);
`endif

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      read_issued <= '0;
      read_finished <= '0;
      codes_in <= '0;
      rd_error <= 1'b0;
    end else begin
      rd_error <= r_valid & (r_resp != 2'b00);

      if (job_start) begin
        read_issued <= '0;
        read_finished <= '0;
        codes_in <= '0;
      end else begin
        if (can_read) begin
          ar_valid <= 1'b1;
          read_issued <= read_issued + 4'd1;
`ifdef CMP_RENC_WITHDRAW
        end else if (withdraw_read) begin
          ar_valid <= 1'b0;
          read_issued <= read_issued - 4'd1;
`endif
        end else if (ar_ready) begin
          ar_valid <= 1'b0;
        end
        if (r_valid) begin
          codes_in <= codes_in + 8'd2;
          if (r_last) begin
            read_finished <= read_finished + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (can_read) begin
      ar_addr <= {job_base + 22'(job_strip), read_issued[2:0], 7'd0};
      ar_len <= (read_issued == 4'd7) ? 8'd7 : 8'd15;
`ifdef CMP_RENC_WITHDRAW
    end else if (ar_valid) begin
      ar_addr[31:10] <= job_base + 22'(job_strip);
`endif
    end
  end

  // BLOCK ISSUE
  logic [7:0] issue_block;
  logic [2:0] issue_phase;
  logic       issue_start;
  logic       issue_read;

  assign issue_start = running & grid_ready & (issue_phase == 3'd0) & (issue_block < codes_in)
                     & (issue_block != 8'd240);
  assign issue_read = issue_start | (running & (issue_phase == 3'd1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_block <= '0;
      issue_phase <= '0;
    end else if (job_start) begin
      issue_block <= '0;
      issue_phase <= '0;
    end else if (issue_phase == 3'd0) begin
      if (issue_start) begin
        issue_phase <= 3'd1;
      end
    end else begin
      issue_phase <= (issue_phase == 3'(PERIOD - 1)) ? 3'd0 : issue_phase + 3'd1;
      if (issue_phase == 3'd1) begin
        issue_block <= issue_block + 8'd1;
      end
    end
  end

  // HALF-BLOCK PIPELINE CONTROL
  // Each half is columns 2h and 2h + 1 of all four rows. Stage n registers are loaded n clocks
  // after the half is issued. An abort empties the pipeline.
  localparam int DEPTH = 14;

  logic [DEPTH:1]      half_valid;
  logic [DEPTH:1]      half_high;
  logic [7:1]          half_last;  // final sense read of the strip
  logic [5:1][7:0]     half_block;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= '0;
      half_last <= '0;
    end else begin
      half_valid <= {half_valid[DEPTH-1:1], issue_read} & {DEPTH{~job_abort}};
      half_last <= {half_last[6:1], issue_read & issue_phase[0] & (issue_block == 8'd239)};
    end
  end

  always_ff @(posedge gated_clk) begin
    half_high <= {half_high[DEPTH-1:1], issue_phase[0]};
    half_block <= {half_block[4:1], issue_block};
  end

  // The sense buffer is read late, so that its words meet the decoded values.
  assign sb_rd = half_valid[5];
  assign sb_addr = {half_block[5], half_high[5]};
  assign last_read_back = half_valid[7] & half_last[7];

  // STAGE 1: GRID COLUMN SELECTS
  logic [1:0][3:0] left_column;    // copy 0 for points, copy 1 for drops
  logic [1:0][3:0] right_column;

  always_ff @(posedge gated_clk) begin
    left_column <= {2{issue_block[7:4]}};
    right_column <= {2{issue_block[7:4] + 4'd1}};
  end

  // STAGE 2: GRID POINTS
  logic [1:0][10:0] point;         // P(i, j), P(i + 1, j)
  logic [1:0][10:0] point_drop;    // P(k, j + 1) - P(k, j)

  always_ff @(posedge gated_clk) begin
    point[0] <= {~gain_copy[3] & top_point[left_column[0]][9], top_point[left_column[0]]};
    point[1] <= {~gain_copy[3] & top_point[right_column[0]][9], top_point[right_column[0]]};
    point_drop[0] <= drop[left_column[1]];
    point_drop[1] <= drop[right_column[1]];
  end

  // STAGE 3: VERTICAL PARTIAL PRODUCTS
  // wy is cut into three 3-bit digits, so each product is three rows.
  logic [3:0][1:0][21:0] vertical_low;
  logic [3:0][1:0][13:0] vertical_middle;
  logic [3:0][1:0][13:0] vertical_high;

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int side = 0; side < 2; side++) begin
        vertical_low[r][side] <= (22'(signed'(point[side])) <<< 9)
                               + 22'(signed'(point_drop[side]) * signed'({1'b0, weight_y[r][2:0]}));
        vertical_middle[r][side] <= 14'(signed'(point_drop[side]) * signed'({1'b0, weight_y[r][5:3]}));
        vertical_high[r][side] <= 14'(signed'(point_drop[side]) * signed'({1'b0, weight_y[r][8:6]}));
      end
    end
  end

  // STAGE 4: VERTICAL STEP
  // Both sides carry 64 more than v(k). The offset cancels in the slope and becomes the
  // rounding constant 4096 of the horizontal step.
  logic [3:0][1:0][21:0] vertical;

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int side = 0; side < 2; side++) begin
        vertical[r][side] <= vertical_low[r][side] + (22'(signed'(vertical_middle[r][side])) <<< 3)
                           + (22'(signed'(vertical_high[r][side])) <<< 6) + 22'd64;
      end
    end
  end

  // STAGE 5: SLOPE
  logic [3:0][21:0] left_value;    // v(i) + 64 of each row
  logic [3:0][21:0] slope;         // v(i + 1) - v(i)
  logic [3:0][4:0]  fine_copy;     // {block column, half}, one copy a row

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      left_value[r] <= vertical[r][0];
      slope[r] <= vertical[r][1] - vertical[r][0];
      fine_copy[r] <= {half_block[4][3:0], half_high[4]};
    end
  end

  // STAGE 6: HORIZONTAL PARTIAL SUMS
  // Only bits 24:13 of h are kept, so the sums are carried modulo 2^25.
  logic [3:0][24:0] near_sum;      // fx bits 2:1
  logic [3:0][24:0] far_sum;       // fx bits 5:3
  logic [3:0][21:0] slope_6;

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      logic [24:0] wide_slope;
      wide_slope = 25'(signed'(slope[r]));
      near_sum[r] <= (25'(signed'(left_value[r])) <<< 6)
                   + (fine_copy[r][0] ? wide_slope <<< 1 : 25'd0)
                   + (fine_copy[r][1] ? wide_slope <<< 2 : 25'd0);
      far_sum[r] <= 25'(signed'(slope[r]) * signed'({1'b0, fine_copy[r][4:2]})) <<< 3;
      slope_6[r] <= slope[r];
    end
  end

  // STAGE 7: BILINEAR BASE
  logic [14:7][7:0][11:0] base;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic [24:0] h;
      if (n % 2 == 0) begin
        h = near_sum[n / 2] + far_sum[n / 2];
      end else begin
        h = near_sum[n / 2] + far_sum[n / 2] + 25'(signed'(slope_6[n / 2]));
      end
      base[7][n] <= 12'(h >> 13);
    end
    for (int s = 8; s <= 14; s++) begin
      base[s] <= base[s - 1];
    end
  end

  // OLD CODE STAGES 4 TO 7
  // R(r, c) = A(r) + H(1, c) B(r) + H(2, c) L5, with A(r) = L0 + H(1, r) L2 + H(2, r) L3 and
  // B(r) = L1 + H(1, r) L4. The levels are summed first and shifted by q last.
  logic [1:0][5:0]  code_slot;     // two copies of the read select
  logic [31:0]      old_code;
  logic [3:0][8:0]  row_even;      // A(r)
  logic [3:0][6:0]  row_odd;       // B(r)
  logic [3:0]       last_level;    // L5
  logic [2:0]       old_q;
  logic [7:0][15:0] old_residual;

  always_ff @(posedge gated_clk) begin
    code_slot <= {2{half_block[3][5:0]}};
    old_code <= {codes[code_slot[1]][31:16], codes[code_slot[0]][15:0]};

    for (int r = 0; r < 4; r++) begin
      row_even[r] <= 9'(signed'(old_code[9:3]))
                   + (MINUS[1][r] ? -9'(signed'(old_code[19:15])) : 9'(signed'(old_code[19:15])))
                   + (MINUS[2][r] ? -9'(signed'(old_code[23:20])) : 9'(signed'(old_code[23:20])));
      row_odd[r] <= 7'(signed'(old_code[14:10]))
                  + (MINUS[1][r] ? -7'(signed'(old_code[27:24])) : 7'(signed'(old_code[27:24])));
    end
    last_level <= old_code[31:28];
    old_q <= old_code[2:0];

    for (int n = 0; n < 8; n++) begin
      logic [8:0] sum;
      logic [1:0] column;
      column = {half_high[6], 1'(n % 2)};
      sum = row_even[n / 2]
          + (MINUS[1][column] ? -9'(signed'(row_odd[n / 2])) : 9'(signed'(row_odd[n / 2])))
          + (MINUS[2][column] ? -9'(signed'(last_level)) : 9'(signed'(last_level)));
      old_residual[n] <= 16'(signed'(sum)) << old_q;
    end
  end

  // STAGE 8: OLD DECODED VALUE, SENSED VALUES
  logic [7:0][11:0] decoded;
  logic [7:0][15:0] sensed;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      decoded[n] <= saturate(20'(signed'({~gain_copy[0] & base[7][n][11], base[7][n]}))
                             + 20'(signed'(old_residual[n])), gain_copy[0]);
      sensed[n] <= sb_rdata[32 * (n / 2) + 16 * (n % 2) +: 16];
    end
  end

  // STAGE 9: DIFFERENCE
  logic [7:0][11:0] decoded_9;
  logic [7:0][16:0] difference;    // S - D

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      difference[n] <= 17'(signed'(sensed[n])) - 17'(signed'({~gain_copy[0] & decoded[n][11], decoded[n]}));
    end
    decoded_9 <= decoded;
  end

  // STAGE 10: BLEND PRODUCTS
  // The weight is cut into three 3-bit digits, as wy is.
  logic [7:0][27:0] blend_low;     // 256 D + w[2:0] (S - D)
  logic [7:0][19:0] blend_middle;
  logic [7:0][19:0] blend_high;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      blend_low[n] <= (28'(signed'({~gain_copy[1] & decoded_9[n][11], decoded_9[n]})) <<< 8)
                    + 28'(signed'(difference[n]) * signed'({1'b0, weight[n / 2][2:0]}));
      blend_middle[n] <= 20'(signed'(difference[n]) * signed'({1'b0, weight[n / 2][5:3]}));
      blend_high[n] <= 20'(signed'(difference[n]) * signed'({1'b0, weight[n / 2][8:6]}));
    end
  end

  // STAGE 11: BLEND SUM
  logic [7:0][27:0] blended;       // 256 D + w (S - D)

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      blended[n] <= blend_low[n] + (28'(signed'(blend_middle[n])) <<< 3)
                  + (28'(signed'(blend_high[n])) <<< 6);
    end
  end

  // STAGE 12: TARGET AND RESIDUAL
  logic [14:12][7:0][11:0] target;
  logic [14:12][7:0][12:0] residual;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic [11:0] value;
      value = saturate(20'(signed'(blended[n]) >>> 8), gain_copy[1]);
      target[12][n] <= value;
      residual[12][n] <= {~gain_copy[1] & value[11], value}
                       - {~gain_copy[1] & base[11][n][11], base[11][n]};
    end
    for (int s = 13; s <= 14; s++) begin
      target[s] <= target[s - 1];
      residual[s] <= residual[s - 1];
    end
  end

  // STAGE 13: COLUMN BUTTERFLIES
  logic [3:0][13:0] pair_sum;
  logic [3:0][13:0] pair_difference;

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 4; r++) begin
      pair_sum[r] <= 14'(signed'(residual[12][2 * r])) + 14'(signed'(residual[12][2 * r + 1]));
      pair_difference[r] <= 14'(signed'(residual[12][2 * r])) - 14'(signed'(residual[12][2 * r + 1]));
    end
  end

  // STAGE 14: FORWARD TRANSFORM OF A HALF
  // Column signs are those of columns 0 and 1, so v = 2 takes the pair difference.
  logic [5:0][16:0] partial;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      logic [16:0] sum;
      sum = '0;
      for (int r = 0; r < 4; r++) begin
        logic [16:0] term;
        term = (COL_FREQ[k] == 2) ? 17'(signed'(pair_difference[r])) : 17'(signed'(pair_sum[r]));
        if (MINUS[ROW_FREQ[k]][r]) begin
          sum = sum - term;
        end else begin
          sum = sum + term;
        end
      end
      partial[k] <= sum;
    end
  end

  // BLOCK REGISTER
  // The second half has the column signs of the first, negated for v = 1 and v = 2.
  logic [7:0][11:0]  staged_base;
  logic [7:0][11:0]  staged_target;
  logic [7:0][12:0]  staged_residual;
  logic [5:0][16:0]  staged_partial;
  logic              block_load;
  logic [15:0][11:0] block_base;
  logic [15:0][11:0] block_target;
  logic [15:0][12:0] block_residual;
  logic [5:0][16:0]  block_transform;

  assign block_load = half_valid[DEPTH] & half_high[DEPTH];

  always_ff @(posedge gated_clk) begin
    if (!half_high[DEPTH]) begin
      staged_base <= base[14];
      staged_target <= target[14];
      staged_residual <= residual[14];
      staged_partial <= partial;
    end
    if (block_load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 2; c++) begin
          block_base[4 * r + c] <= staged_base[2 * r + c];
          block_target[4 * r + c] <= staged_target[2 * r + c];
          block_residual[4 * r + c] <= staged_residual[2 * r + c];
          block_base[4 * r + c + 2] <= base[14][2 * r + c];
          block_target[4 * r + c + 2] <= target[14][2 * r + c];
          block_residual[4 * r + c + 2] <= residual[14][2 * r + c];
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (COL_FREQ[k] != 0) begin
          block_transform[k] <= staged_partial[k] - partial[k];
        end else begin
          block_transform[k] <= staged_partial[k] + partial[k];
        end
      end
    end
  end

  // SEARCH CONTROL
  // Candidates take the pixels three clocks after the coefficients, from a third copy of the
  // block, because the next block may be loaded two clocks after this one.
  logic                block_full;
  logic [2:0]          search_phase;
  logic [K-1:0][2:0]   setting;
  logic [3:1]          load_delay;
  logic [15:0][11:0]   middle_base;
  logic [15:0][11:0]   middle_target;
  logic [15:0][12:0]   middle_residual;
  logic [15:0][11:0]   late_base;
  logic [15:0][11:0]   late_target;
  logic [15:0][12:0]   late_residual;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_full <= 1'b0;
      search_phase <= '0;
      setting <= '0;
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[2:1], block_load};
      if (job_abort) begin
        block_full <= 1'b0;
      end else if (block_load) begin
        block_full <= 1'b1;
        search_phase <= '0;
        for (int n = 0; n < K; n++) begin
          setting[n] <= 3'(n);
        end
      end else if (block_full) begin
        if (search_phase == 3'(PERIOD - 1)) begin
          block_full <= 1'b0;
        end else begin
          search_phase <= search_phase + 3'd1;
          for (int n = 0; n < K; n++) begin
            setting[n] <= setting[n] + 3'(K);
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    middle_base <= block_base;
    middle_target <= block_target;
    middle_residual <= block_residual;
    if (load_delay[3]) begin
      late_base <= middle_base;
      late_target <= middle_target;
      late_residual <= middle_residual;
    end
  end

  // CANDIDATES
  localparam int LATENCY = 8;      // transform to error

  logic [K-1:0][27:0] error;
  logic [K-1:0][31:0] code;

  for (genvar n = 0; n < K; n++) begin : g_candidate
    cmp_candidate u_candidate (
      .clk       (gated_clk),
      .gain      (gain_copy[2]),
      .setting   (setting[n]),
      .transform (block_transform),
      .residual  (late_residual),
      .target    (late_target),
      .base      (late_base),
      .error     (error[n]),
      .code      (code[n])
    );
  end

  // Phase of each result, behind the block register by the candidate latency
  logic [LATENCY:1]      result_valid;
  logic [LATENCY:1][2:0] result_phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[LATENCY-1:1], block_full} & {LATENCY{~job_abort}};
    end
  end

  always_ff @(posedge gated_clk) begin
    result_phase <= {result_phase[LATENCY-1:1], search_phase};
  end

  // LEAST-ERROR SELECT
  // Pairs compare first, lower setting on the left, so a tie keeps the lower setting. The pair
  // results are registered ahead of the final compare.
  logic [3:0]        entry_valid;
  logic [3:0][27:0]  entry_error;
  logic [3:0][31:0]  entry_code;
  logic              pair_low_right;
  logic              pair_high_right;
  logic              pair_valid;
  logic [2:0]        pair_phase;
  logic [27:0]       low_error;
  logic [31:0]       low_code;
  logic              low_valid;
  logic [27:0]       high_error;
  logic [31:0]       high_code;
  logic              high_valid;
  logic              final_right;
  logic [27:0]       winner_error;
  logic [31:0]       winner_code;
  logic              winner_valid;
  logic              winner_first;
  logic              winner_last;
  logic [27:0]       best_error;
  logic [31:0]       best_code;
  logic              code_write;
  logic [31:0]       new_code;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (n < K) begin
        entry_valid[n] = 4'(result_phase[LATENCY]) * 4'(K) + 4'(n) < 4'd8;
        entry_error[n] = error[n % K];
        entry_code[n] = code[n % K];
      end else begin
        entry_valid[n] = 1'b0;
        entry_error[n] = '0;
        entry_code[n] = '0;
      end
    end

    pair_low_right = entry_valid[1] & (~entry_valid[0] | (entry_error[1] < entry_error[0]));
    pair_high_right = entry_valid[3] & (~entry_valid[2] | (entry_error[3] < entry_error[2]));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      pair_valid <= result_valid[LATENCY] & ~job_abort;
      winner_valid <= pair_valid & ~job_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    low_error <= pair_low_right ? entry_error[1] : entry_error[0];
    low_code <= pair_low_right ? entry_code[1] : entry_code[0];
    low_valid <= entry_valid[0] | entry_valid[1];
    high_error <= pair_high_right ? entry_error[3] : entry_error[2];
    high_code <= pair_high_right ? entry_code[3] : entry_code[2];
    high_valid <= entry_valid[2] | entry_valid[3];
    pair_phase <= result_phase[LATENCY];
  end

  assign final_right = high_valid & (~low_valid | (high_error < low_error));

  always_ff @(posedge gated_clk) begin
    winner_error <= final_right ? high_error : low_error;
    winner_code <= final_right ? high_code : low_code;
    winner_first <= pair_phase == 3'd0;
    winner_last <= pair_phase == 3'(PERIOD - 1);
  end

  // Running best over the clocks of a block
  assign code_write = winner_valid & winner_last & ~job_abort;
  assign new_code = (winner_error < best_error) ? winner_code : best_code;

  always_ff @(posedge gated_clk) begin
    if (winner_valid && (winner_first || winner_error < best_error)) begin
      best_error <= winner_error;
      best_code <= winner_code;
    end
  end

  // The chosen code is registered before it fans out to the 64 code slots.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_store <= 1'b0;
    end else begin
      code_store <= code_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    stored_code <= new_code;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
    end else if (job_start) begin
      blocks_done <= '0;
    end else if (code_store) begin
      blocks_done <= blocks_done + 8'd1;
    end
  end

  // WRITE BACK
  logic       can_write;
  logic [7:0] burst_end;
  logic       write_buffer;        // buffer of the burst being written
  logic [3:0] write_beat;
  logic [5:0] write_slot;

  assign burst_end = (write_issued == 4'd7) ? 8'd240 : {write_issued[2:0] + 3'd1, 5'd0};

`ifdef CMP_RENC_WITHDRAW
  logic withdraw_write;

  // An untaken write-back burst, waiting for the channel or held behind a fetch of its line, is
  // withdrawn in the same way, so no codes are written after the stop.
  assign withdraw_write = (stopping | abort_now) & aw_valid & ~aw_ready;
  assign can_write = running & ~abort_now & ~aw_valid & ~w_active & (write_issued != 4'd8)
                   & (blocks_done >= burst_end);
`else
  assign can_write = running & ~aw_valid & ~w_active & (write_issued != 4'd8)
                   & (blocks_done >= burst_end);
`endif

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_active <= 1'b0;
      write_issued <= '0;
      write_sent <= '0;
      write_answered <= '0;
      write_beat <= '0;
      wr_error <= 1'b0;
    end else begin
      wr_error <= b_valid & (b_resp != 2'b00);

      if (job_start) begin
        write_issued <= '0;
        write_sent <= '0;
        write_answered <= '0;
      end else begin
        if (can_write) begin
          aw_valid <= 1'b1;
          write_issued <= write_issued + 4'd1;
`ifdef CMP_RENC_WITHDRAW
        end else if (withdraw_write) begin
          aw_valid <= 1'b0;
          write_issued <= write_issued - 4'd1;
`endif
        end else if (aw_ready) begin
          aw_valid <= 1'b0;
        end

        if (aw_valid && aw_ready) begin
          w_active <= 1'b1;
          write_beat <= '0;
        end else if (w_active && w_ready) begin
          write_beat <= write_beat + 4'd1;
          if (w_last) begin
            w_active <= 1'b0;
            write_sent <= write_sent + 4'd1;
          end
        end

        if (b_valid) begin
          write_answered <= write_answered + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (can_write) begin
      aw_addr <= {job_base + 22'(job_strip), write_issued[2:0], 7'd0};
      aw_len <= (write_issued == 4'd7) ? 8'd7 : 8'd15;
      write_buffer <= write_issued[0];
`ifdef CMP_RENC_WITHDRAW
    end else if (aw_valid) begin
      aw_addr[31:10] <= job_base + 22'(job_strip);
`endif
    end
  end

  assign write_slot = {write_buffer, write_beat, 1'b0};
  assign w_valid = w_active;
  assign w_data = {codes[write_slot + 6'd1], codes[write_slot]};
  assign w_strb = {{4{~faulty[write_slot + 6'd1]}}, {4{~faulty[write_slot]}}};
  assign w_last = write_beat == aw_len[3:0];

endmodule
