// Display control: pixel position, sync checks, compensation state and the stage controls.
module cmp_display_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        disp_en,

  // stage 1 input register
  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic        pixel_sol,

  // strip fetcher
  input  logic [5:0]  map_done,
  input  logic [5:0]  map_error,
  input  logic        fetch_idle,
  output logic        load_start,
  output logic [8:0]  load_strip,
  output logic        load_stop,
  output logic        deadline_valid,
  output logic [11:0] pixels_left,

  // grid reader
  input  logic        grid_busy,
  output logic        grid_enable,
  output logic        grid_restart,
  output logic [1:0]  grid_advance,

  // strip stores, port 1
  output logic        store_read,
  output logic [8:0]  store_read_addr,

  // decode streams
  output logic        block_load,        // stage 3
  output logic [1:0]  grid_cell,         // stage 3
  output logic [1:0]  row,               // stage 4
  output logic [1:0]  column,            // stage 4
  output logic [5:0]  fraction,          // stage 4
  output logic [5:0]  neutral,           // stage 6
  output logic        decode_enable,
  output logic        drive_enable,

  // output register
  output logic        out_valid,         // stage 11
  output logic        out_sof,
  output logic        out_sol,
  output logic        out_comp,

  // status and events
  output logic        disp_idle,
  output logic        comp_active,
  output logic [8:0]  strip_shown,
  output logic        underrun,
  output logic        sync_error
);

  localparam logic [9:0]  LINE_PIXELS = 10'd960;
  localparam logic [10:0] LAST_ROW    = 11'd1079;
  localparam logic [8:0]  LAST_STRIP  = 9'd269;

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    READY,
    ACTIVE,
    DRAIN
  } state_t;

  state_t state;

  // POSITION

  logic [9:0]  col_count;                // pixels so far in the line
  logic [10:0] row_count;                // row of the last pixel
  logic [9:0]  x;
  logic [10:0] y;

  assign x = pixel_sol ? 10'd0 : col_count;

  always_comb begin
    if (pixel_sof) begin
      y = 11'd0;
    end else if (pixel_sol) begin
      y = row_count + 11'd1;
    end else begin
      y = row_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_count <= 10'd0;
      row_count <= 11'd0;
    end else if (pixel_valid) begin
      col_count <= x + 10'd1;
      row_count <= y;
    end
  end

  // SYNC CHECKS

  logic line_full;
  logic frame_full;
  logic sync_fault;

  assign line_full  = (col_count == LINE_PIXELS);
  assign frame_full = line_full && (row_count == LAST_ROW);

  assign sync_fault = (pixel_sol && !line_full)
                   || (!pixel_sol && line_full)
                   || (pixel_sof && !frame_full)
                   || (pixel_sol && !pixel_sof && row_count == LAST_ROW)
                   || (pixel_sof && !pixel_sol);

  // COMPENSATION

  logic start;
  logic comp;
  logic strip_begin;
  logic drained;
  logic [8:0] strip;

  assign start       = (state == READY) && disp_en && pixel_valid && pixel_sof && pixel_sol;
  assign sync_error  = (state == ACTIVE) && disp_en && pixel_valid && sync_fault;
  assign comp        = pixel_valid && (start || ((state == ACTIVE) && disp_en && !sync_fault));
  assign strip_begin = comp && pixel_sol && (y[1:0] == 2'd0);
  assign strip       = y[10:2];
  assign drained     = fetch_idle && !grid_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (disp_en) begin
            state <= LOADING;
          end
        end
        LOADING: begin
          if (!disp_en) begin
            state <= DRAIN;
          end else if (&map_done) begin
            state <= READY;
          end
        end
        READY: begin
          if (!disp_en) begin
            state <= DRAIN;
          end else if (start) begin
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (!disp_en) begin
            state <= DRAIN;
          end else if (sync_error) begin
            state <= LOADING;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= disp_en ? LOADING : IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Strip 0 is loaded after an enable or a sync error, and strip s + 1 from the first pixel
  // of strip s.
  assign grid_restart = ((state == IDLE) && disp_en)
                     || ((state == DRAIN) && drained && disp_en)
                     || sync_error;
  assign load_start   = grid_restart || strip_begin;
  assign load_strip   = !strip_begin ? 9'd0 : (strip == LAST_STRIP) ? 9'd0 : strip + 9'd1;
  assign load_stop    = !disp_en && ((state == LOADING) || (state == READY) || (state == ACTIVE));

  assign grid_enable    = (state == LOADING) || (state == READY) || (state == ACTIVE);
  assign deadline_valid = (state == ACTIVE);
  assign disp_idle      = (state == IDLE);
  assign comp_active    = (state == ACTIVE);

  // STRIP CHECKS

  // A map whose strip has not finished loading, or came back with an error, shows neutral values.
  logic [5:0] neutral_strip;
  logic [5:0] neutral_next;
  logic [5:0] neutral_now;

  assign neutral_next = ~map_done | map_error;
  assign neutral_now  = strip_begin ? neutral_next : neutral_strip;
  assign underrun     = strip_begin && !(&map_done);

  always_ff @(posedge clk) begin
    if (strip_begin) begin
      neutral_strip <= neutral_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixels_left <= 12'd0;
      strip_shown <= 9'd0;
    end else begin
      if (strip_begin) begin
        pixels_left <= 12'd3839;
      end else if (comp && pixels_left != 12'd0) begin
        pixels_left <= pixels_left - 12'd1;
      end

      if (comp) begin
        strip_shown <= strip;
      end
    end
  end

  // STRIP STORE READ

  assign store_read      = comp && (x[1:0] == 2'd0);
  assign store_read_addr = {y[2], x[9:2]};

  // STAGE CONTROLS

  logic [1:0] advance;

  always_comb begin
    if (!comp || start) begin
      advance = 2'd0;
    end else if (pixel_sol) begin
      advance = 2'd2;
    end else if (x[5:0] == 6'd0) begin
      advance = 2'd1;
    end else begin
      advance = 2'd0;
    end
  end

  logic [11:2] valid_pipe;
  logic [11:2] sof_pipe;
  logic [11:2] sol_pipe;
  logic [11:2] comp_pipe;
  logic [3:2]  load_pipe;
  logic [1:0]  advance_pipe [2:3];
`ifdef CMP_FAST_GRADE
  logic [1:0]  grid_cell_pipe [2:2];
`else
  logic [1:0]  grid_cell_pipe [2:3];
`endif
  logic [1:0]  row_pipe [2:4];
  logic [1:0]  column_pipe [2:4];
`ifdef CMP_FAST_GRADE
  logic [5:0]  fraction_pipe [2:3];
`else
  logic [5:0]  fraction_pipe [2:4];
`endif
  logic [5:0]  neutral_pipe [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe      <= '0;
      sof_pipe        <= '0;
      sol_pipe        <= '0;
      comp_pipe       <= '0;
      load_pipe       <= '0;
      advance_pipe[2] <= 2'd0;
      advance_pipe[3] <= 2'd0;
    end else begin
      valid_pipe      <= {valid_pipe[10:2], pixel_valid};
      sof_pipe        <= {sof_pipe[10:2], pixel_sof};
      sol_pipe        <= {sol_pipe[10:2], pixel_sol};
      comp_pipe       <= {comp_pipe[10:2], comp};
      load_pipe       <= {load_pipe[2], store_read};
      advance_pipe[2] <= advance;
      advance_pipe[3] <= advance_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    grid_cell_pipe[2] <= x[7:6];
`ifndef CMP_FAST_GRADE
    grid_cell_pipe[3] <= grid_cell_pipe[2];
`endif
    row_pipe[2]      <= y[1:0];
    column_pipe[2]   <= x[1:0];
    fraction_pipe[2] <= x[5:0];
    neutral_pipe[2]  <= neutral_now;
    for (int s = 3; s <= 4; s++) begin
      row_pipe[s]      <= row_pipe[s-1];
      column_pipe[s]   <= column_pipe[s-1];
`ifndef CMP_FAST_GRADE
      fraction_pipe[s] <= fraction_pipe[s-1];
`endif
    end
`ifdef CMP_FAST_GRADE
    fraction_pipe[3] <= fraction_pipe[2];
`endif
    for (int s = 3; s <= 6; s++) begin
      neutral_pipe[s] <= neutral_pipe[s-1];
    end
  end

  assign block_load   = load_pipe[3];
`ifdef CMP_FAST_GRADE
  // Each decoder registers its own copy of the grid cell and the fraction, one stage later.
  assign grid_cell    = grid_cell_pipe[2];
  assign fraction     = fraction_pipe[3];
`else
  assign grid_cell    = grid_cell_pipe[3];
  assign fraction     = fraction_pipe[4];
`endif
  assign row          = row_pipe[4];
  assign column       = column_pipe[4];
  assign neutral      = neutral_pipe[6];
  assign grid_advance = (state == ACTIVE) ? advance_pipe[3] : 2'd0;

  // Decode registers load from stage 3 to 7 and drive registers from 7 to 11.
  assign decode_enable = (|comp_pipe[6:3]) || grid_busy;
  assign drive_enable  = |comp_pipe[10:7];

  assign out_valid = valid_pipe[11];
  assign out_sof   = sof_pipe[11];
  assign out_sol   = sol_pipe[11];
  assign out_comp  = comp_pipe[11];

endmodule
