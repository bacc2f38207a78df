// Base-grid port 1: vertical interpolation reads ahead of the pixels, and the re-encoder's reads.
module cmp_grid_reader (
  input  logic        clk,
  input  logic        rst_n,

  // display control
  input  logic        enable,
  input  logic        restart,           // pulse: next production is v(0) of row 0
  input  logic [1:0]  advance,           // slots freed by the pixels at stage 3
  output logic        busy,

  // base grids, port 1
  output logic        grid0_read,
  output logic        grid1_read,
  output logic [7:0]  grid_addr,
  input  logic [31:0] grid0_rdata,
  input  logic [31:0] grid1_rdata,

  // decode streams
  output logic        vert_top,
  output logic        vert_bottom,
  output logic        vert_multiply,
  output logic [8:0]  vert_weight,
  output logic        vert_write,
  output logic [1:0]  vert_slot,

  // re-encoder
  input  logic        renc_req,
  input  logic        renc_sel,
  input  logic [7:0]  renc_addr,
  output logic        renc_gnt,
  output logic        renc_rvalid,
  output logic [31:0] renc_rdata,
  output logic [31:0] grid0_word,        // registered port 1 data for the decode streams
  output logic [31:0] grid1_word
);

  // PRODUCTION ORDER

  // Each production is v(k) of one line for all six maps: a read of row j, then of row j + 1.
  logic [3:0] column;                    // k
  logic [3:0] grid_row;                  // j, 0 to 14
  logic [6:0] line_offset;               // fy, 0 to 71
  logic [8:0] weight;                    // wy = floor(64 fy / 9)
  logic [3:0] weight_rest;               // 64 fy mod 9
  logic [2:0] free_slots;
  logic       second_read;
  logic       restart_pending;
  logic       clear;
  logic       issue;
  logic       last_column;

  assign clear       = (restart || restart_pending) && !second_read;
  assign issue       = enable && !clear && !second_read && (free_slots != 3'd0);
  assign last_column = (column == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column          <= 4'd0;
      grid_row        <= 4'd0;
      line_offset     <= 7'd0;
      weight          <= 9'd0;
      weight_rest     <= 4'd0;
      free_slots      <= 3'd4;
      second_read     <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart || restart_pending) && second_read;

      if (clear) begin
        column      <= 4'd0;
        grid_row    <= 4'd0;
        line_offset <= 7'd0;
        weight      <= 9'd0;
        weight_rest <= 4'd0;
        free_slots  <= 3'd4;
      end else begin
        free_slots <= free_slots - 3'(issue) + 3'(advance);
      end

      second_read <= issue;

      // next column, and the next line after column 15
      if (second_read) begin
        column <= column + 4'd1;
        if (last_column) begin
          if (line_offset == 7'd71) begin
            line_offset <= 7'd0;
            weight      <= 9'd0;
            weight_rest <= 4'd0;
            grid_row    <= (grid_row == 4'd14) ? 4'd0 : grid_row + 4'd1;
          end else if (weight_rest == 4'd8) begin
            line_offset <= line_offset + 7'd1;
            weight      <= weight + 9'd8;
            weight_rest <= 4'd0;
          end else begin
            line_offset <= line_offset + 7'd1;
            weight      <= weight + 9'd7;
            weight_rest <= weight_rest + 4'd1;
          end
        end
      end
    end
  end

  // PORT 1 ARBITER

  // The display reads first and the re-encoder waits.
  logic engine_read;

  assign engine_read = issue || second_read;
  assign renc_gnt    = renc_req && !engine_read;
  assign grid0_read  = engine_read || (renc_gnt && !renc_sel);
  assign grid1_read  = engine_read || (renc_gnt && renc_sel);
  assign grid_addr   = engine_read ? {second_read ? grid_row + 4'd1 : grid_row, column} : renc_addr;

  // READ DATA TIMING

  // The base grids stand more than 1 mm from the decode streams and the re-encoder, so their
  // read data is registered once more on its way there, one cycle after the wrapper's capture.
  always_ff @(posedge clk) begin
    grid0_word <= grid0_rdata;
    grid1_word <= grid1_rdata;
  end

  logic [2:0] top_delay;
  logic [4:0] bottom_delay;
  logic [2:0] renc_delay;
  logic [2:0] renc_sel_delay;
`ifdef CMP_FAST_GRADE
  logic [8:0] weight_delay [3];
`else
  logic [8:0] weight_delay [4];
`endif
  logic [1:0] slot_delay [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_delay    <= '0;
      bottom_delay <= '0;
      renc_delay   <= '0;
    end else begin
      top_delay    <= {top_delay[1:0], issue};
      bottom_delay <= {bottom_delay[3:0], second_read};
      renc_delay   <= {renc_delay[1:0], renc_gnt};
    end
  end

  always_ff @(posedge clk) begin
    renc_sel_delay  <= {renc_sel_delay[1:0], renc_sel};
    weight_delay[0] <= weight;
    weight_delay[1] <= weight_delay[0];
    weight_delay[2] <= weight_delay[1];
`ifndef CMP_FAST_GRADE
    weight_delay[3] <= weight_delay[2];
`endif
    slot_delay[0]   <= column[1:0];
    slot_delay[1]   <= slot_delay[0];
    slot_delay[2]   <= slot_delay[1];
    slot_delay[3]   <= slot_delay[2];
    slot_delay[4]   <= slot_delay[3];
  end

  assign vert_top      = top_delay[2];
  assign vert_bottom   = bottom_delay[2];
  assign vert_multiply = bottom_delay[3];
`ifdef CMP_FAST_GRADE
  // Each decoder registers its own copy of the weight, one stage later.
  assign vert_weight   = weight_delay[2];
`else
  assign vert_weight   = weight_delay[3];
`endif
  assign vert_write    = bottom_delay[4];
  assign vert_slot     = slot_delay[4];

  assign renc_rvalid = renc_delay[2];
  assign renc_rdata  = renc_sel_delay[2] ? grid1_word : grid0_word;

  assign busy = second_read || (|top_delay) || (|bottom_delay);

endmodule
