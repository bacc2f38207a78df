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

  // JOB CONTROL
  logic       gain;
  logic [1:0] colour;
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

  assign gain = job_map >= 3'd3;
  assign colour = (job_map == 3'd0 || job_map == 3'd3) ? 2'd0
                : (job_map == 3'd1 || job_map == 3'd4) ? 2'd1 : 2'd2;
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
  logic        grid_ready;
  logic [9:0]  grid_field;
  logic [15:0][9:0]  top_point;    // P(i, j)
  logic [15:0][10:0] drop;         // P(i, j + 1) - P(i, j)

  assign grid_sel = gain;
  assign grid_addr = {grid_row + 4'(grid_asked[4]), grid_asked[3:0]};
  assign grid_ready = grid_got[5];
  assign grid_field = (colour == 2'd0) ? grid_rdata[9:0]
                    : (colour == 2'd1) ? grid_rdata[19:10] : grid_rdata[29:20];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_req <= 1'b0;
      grid_asked <= '0;
      grid_got <= '0;
    end else if (job_start) begin
      grid_req <= ~job_abort;
      grid_asked <= '0;
      grid_got <= '0;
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
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (grid_rvalid && grid_got == 6'(i)) begin
        top_point[i] <= grid_field;
      end
      if (grid_rvalid && grid_got == 6'(16 + i)) begin
        drop[i] <= {~gain & grid_field[9], grid_field} - {~gain & top_point[i][9], top_point[i]};
      end
    end
  end

  // OLD AND NEW CODES
  // Slot b mod 64 holds the old code of block b until it is read, then its new code.
  logic [63:0][31:0] codes;
  logic [63:0]       faulty;       // old code came with an error response
  logic [7:0]        codes_in;     // old codes received
  logic              code_write;
  logic [31:0]       new_code;

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (r_valid && codes_in[5:1] == 5'(slot / 2)) begin
        codes[slot] <= r_data[32 * (slot % 2) +: 32];
        faulty[slot] <= r_resp != 2'b00;
      end else if (code_write && blocks_done[5:0] == 6'(slot)) begin
        codes[slot] <= new_code;
      end
    end
  end

  // OLD CODE READS
  logic can_read;

  assign can_read = running & ~ar_valid & (read_issued != 4'd8) & (read_issued < write_sent + 4'd2);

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
  assign sb_rd = issue_read;
  assign sb_addr = {issue_block, issue_phase[0]};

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
  // Each half is columns 2h and 2h + 1 of all four rows. An abort empties the pipeline.
  logic [6:1] half_valid;
  logic [6:1] half_high;
  logic [2:1] half_last;           // final sense read of the strip

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= '0;
      half_last <= '0;
    end else begin
      half_valid <= {half_valid[5:1], issue_read} & {6{~job_abort}};
      half_last <= {half_last[1], issue_read & issue_phase[0] & (issue_block == 8'd239)};
    end
  end

  always_ff @(posedge gated_clk) begin
    half_high <= {half_high[5:1], issue_phase[0]};
  end

  assign last_read_back = half_valid[2] & half_last[2];

  // HALF STAGE 0: GRID POINTS AND OLD CODE
  logic [10:0] point;              // P(i, j)
  logic [10:0] point_drop;         // P(i, j + 1) - P(i, j)
  logic [11:0] point_step;         // change of P(i, j) to column i + 1
  logic [11:0] drop_step;          // change of the drop to column i + 1
  logic [3:0]  block_column;       // block within its grid cell
  logic [31:0] old_code;

  always_ff @(posedge gated_clk) begin
    logic [3:0]  grid_column;
    logic [10:0] left_point;
    logic [10:0] right_point;

    grid_column = issue_block[7:4];
    left_point = {~gain & top_point[grid_column][9], top_point[grid_column]};
    right_point = {~gain & top_point[grid_column + 4'd1][9], top_point[grid_column + 4'd1]};
    point <= left_point;
    point_drop <= drop[grid_column];
    point_step <= 12'(signed'(right_point)) - 12'(signed'(left_point));
    drop_step <= 12'(signed'(drop[grid_column + 4'd1])) - 12'(signed'(drop[grid_column]));
    block_column <= issue_block[3:0];
    old_code <= codes[issue_block[5:0]];
  end

  // HALF STAGE 1: VERTICAL STEP AND OLD RESIDUAL
  logic [3:0][21:0]  left_value;   // v(i) of each row
  logic [3:0][21:0]  slope;        // v(i + 1) - v(i)
  logic [7:0][15:0]  old_residual;
  logic [3:0]        fine_column;

  always_ff @(posedge gated_clk) begin
    logic [5:0][15:0] dequantized;
    logic [2:0]       q;

    for (int r = 0; r < 4; r++) begin
      left_value[r] <= (22'(signed'(point)) <<< 9)
                     + 22'(signed'({1'b0, weight_y[r]}) * signed'(point_drop));
      slope[r] <= (22'(signed'(point_step)) <<< 9)
                + 22'(signed'({1'b0, weight_y[r]}) * signed'(drop_step));
    end

    q = old_code[2:0];
    dequantized[0] = 16'(signed'(old_code[9:3])) << q;
    dequantized[1] = 16'(signed'(old_code[14:10])) << q;
    dequantized[2] = 16'(signed'(old_code[19:15])) << q;
    dequantized[3] = 16'(signed'(old_code[23:20])) << q;
    dequantized[4] = 16'(signed'(old_code[27:24])) << q;
    dequantized[5] = 16'(signed'(old_code[31:28])) << q;

    for (int n = 0; n < 8; n++) begin
      logic [15:0] sum;
      sum = '0;
      for (int k = 0; k < 6; k++) begin
        if (MINUS[ROW_FREQ[k]][n / 2] ^ MINUS[COL_FREQ[k]][{half_high[1], 1'(n % 2)}]) begin
          sum = sum - dequantized[k];
        end else begin
          sum = sum + dequantized[k];
        end
      end
      old_residual[n] <= sum;
    end

    fine_column <= block_column;
  end

  // HALF STAGE 2: BILINEAR BASE, SENSED VALUES
  logic [7:0][11:0] base;
  logic [7:0][15:0] old_residual_2;
  logic [7:0][15:0] sensed;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic [5:0]         fx;
      logic signed [28:0] h;

      fx = {fine_column, half_high[2], 1'(n % 2)};
      h = (29'(signed'(left_value[n / 2])) <<< 6)
        + 29'(signed'({1'b0, fx}) * signed'(slope[n / 2])) + 29'sd4096;
      base[n] <= 12'(h >>> 13);
      sensed[n] <= sb_rdata[32 * (n / 2) + 16 * (n % 2) +: 16];
    end
    old_residual_2 <= old_residual;
  end

  // HALF STAGE 3: OLD DECODED VALUE
  logic [7:0][11:0] base_3;
  logic [7:0][11:0] decoded;
  logic [7:0][16:0] difference;    // S - D

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic [11:0] value;
      value = saturate(20'(signed'({~gain & base[n][11], base[n]})) + 20'(signed'(old_residual_2[n])),
                       gain);
      decoded[n] <= value;
      difference[n] <= 17'(signed'(sensed[n])) - 17'(signed'({~gain & value[11], value}));
    end
    base_3 <= base;
  end

  // HALF STAGE 4: BLEND
  logic [7:0][11:0] base_4;
  logic [7:0][11:0] target;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      logic signed [25:0] product;
      product = signed'({1'b0, job_weight}) * signed'(difference[n]);
      target[n] <= saturate(20'(signed'({~gain & decoded[n][11], decoded[n]})) + 20'(product >>> 8),
                            gain);
    end
    base_4 <= base_3;
  end

  // HALF STAGE 5: RESIDUAL
  logic [7:0][11:0] base_5;
  logic [7:0][11:0] target_5;
  logic [7:0][12:0] residual;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 8; n++) begin
      residual[n] <= {~gain & target[n][11], target[n]} - {~gain & base_4[n][11], base_4[n]};
    end
    base_5 <= base_4;
    target_5 <= target;
  end

  // HALF STAGE 6: FORWARD TRANSFORM
  // The second half has the column signs of the first, negated for v = 1 and v = 2.
  logic [5:0][16:0]  partial;
  logic [7:0][11:0]  staged_base;
  logic [7:0][11:0]  staged_target;
  logic [7:0][12:0]  staged_residual;
  logic [5:0][16:0]  staged_partial;
  logic              block_load;
  logic [15:0][11:0] block_base;
  logic [15:0][11:0] block_target;
  logic [15:0][12:0] block_residual;
  logic [5:0][16:0]  block_transform;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      partial[k] = '0;
      for (int n = 0; n < 8; n++) begin
        if (MINUS[ROW_FREQ[k]][n / 2] ^ MINUS[COL_FREQ[k]][n % 2]) begin
          partial[k] = partial[k] - 17'(signed'(residual[n]));
        end else begin
          partial[k] = partial[k] + 17'(signed'(residual[n]));
        end
      end
    end
  end

  assign block_load = half_valid[6] & half_high[6];

  always_ff @(posedge gated_clk) begin
    if (!half_high[6]) begin
      staged_base <= base_5;
      staged_target <= target_5;
      staged_residual <= residual;
      staged_partial <= partial;
    end
    if (block_load) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 2; c++) begin
          block_base[4 * r + c] <= staged_base[2 * r + c];
          block_target[4 * r + c] <= staged_target[2 * r + c];
          block_residual[4 * r + c] <= staged_residual[2 * r + c];
          block_base[4 * r + c + 2] <= base_5[2 * r + c];
          block_target[4 * r + c + 2] <= target_5[2 * r + c];
          block_residual[4 * r + c + 2] <= residual[2 * r + c];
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
  // Candidates take the pixels two clocks after the coefficients, from a second copy of the
  // block, because the next block may already be loaded by then.
  logic              block_full;
  logic [2:0]        search_phase;
  logic [2:1]        load_delay;
  logic [15:0][11:0] late_base;
  logic [15:0][11:0] late_target;
  logic [15:0][12:0] late_residual;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_full <= 1'b0;
      search_phase <= '0;
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[1], block_load};
      if (job_abort) begin
        block_full <= 1'b0;
      end else if (block_load) begin
        block_full <= 1'b1;
        search_phase <= '0;
      end else if (block_full) begin
        if (search_phase == 3'(PERIOD - 1)) begin
          block_full <= 1'b0;
        end else begin
          search_phase <= search_phase + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_delay[2]) begin
      late_base <= block_base;
      late_target <= block_target;
      late_residual <= block_residual;
    end
  end

  // CANDIDATES
  logic [K-1:0][27:0] error;
  logic [K-1:0][31:0] code;

  for (genvar n = 0; n < K; n++) begin : g_candidate
    logic [2:0] setting;

    assign setting = 3'(search_phase * 3'(K) + 3'(n));

    cmp_candidate u_candidate (
      .clk       (gated_clk),
      .gain      (gain),
      .setting   (setting),
      .transform (block_transform),
      .residual  (late_residual),
      .target    (late_target),
      .base      (late_base),
      .error     (error[n]),
      .code      (code[n])
    );
  end

  // Phase of each result, six clocks behind the block register
  logic [6:1]      result_valid;
  logic [6:1][2:0] result_phase;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[5:1], block_full} & {6{~job_abort}};
    end
  end

  always_ff @(posedge gated_clk) begin
    result_phase <= {result_phase[5:1], search_phase};
  end

  // LEAST-ERROR SELECT
  // Pairs compare first, lower setting on the left, so a tie keeps the lower setting.
  logic [3:0]        entry_valid;
  logic [3:0][27:0]  entry_error;
  logic [3:0][31:0]  entry_code;
  logic              pair_low_right;
  logic              pair_high_right;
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

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (n < K) begin
        entry_valid[n] = 4'(result_phase[6]) * 4'(K) + 4'(n) < 4'd8;
        entry_error[n] = error[n % K];
        entry_code[n] = code[n % K];
      end else begin
        entry_valid[n] = 1'b0;
        entry_error[n] = '0;
        entry_code[n] = '0;
      end
    end

    pair_low_right = entry_valid[1] & (~entry_valid[0] | (entry_error[1] < entry_error[0]));
    low_error = pair_low_right ? entry_error[1] : entry_error[0];
    low_code = pair_low_right ? entry_code[1] : entry_code[0];
    low_valid = entry_valid[0] | entry_valid[1];

    pair_high_right = entry_valid[3] & (~entry_valid[2] | (entry_error[3] < entry_error[2]));
    high_error = pair_high_right ? entry_error[3] : entry_error[2];
    high_code = pair_high_right ? entry_code[3] : entry_code[2];
    high_valid = entry_valid[2] | entry_valid[3];

    final_right = high_valid & (~low_valid | (high_error < low_error));
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= result_valid[6] & ~job_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    winner_error <= final_right ? high_error : low_error;
    winner_code <= final_right ? high_code : low_code;
    winner_first <= result_phase[6] == 3'd0;
    winner_last <= result_phase[6] == 3'(PERIOD - 1);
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_done <= '0;
    end else if (job_start) begin
      blocks_done <= '0;
    end else if (code_write) begin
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
  assign can_write = running & ~aw_valid & ~w_active & (write_issued != 4'd8)
                   & (blocks_done >= burst_end);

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
    end
  end

  assign write_slot = {write_buffer, write_beat, 1'b0};
  assign w_valid = w_active;
  assign w_data = {codes[write_slot + 6'd1], codes[write_slot]};
  assign w_strb = {{4{~faulty[write_slot + 6'd1]}}, {4{~faulty[write_slot]}}};
  assign w_last = write_beat == aw_len[3:0];

endmodule
