// Control and status registers, map bases, job, events and the base-grid window.
module cmp_regs #(
  parameter int K = 4,
  parameter int EVENTS = 8                   // 9 with FRAME_START
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [11:2]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,
  output logic         disp_en,
  output logic         renc_en,
  output logic [131:0] map_base,
  output logic [2:0]   job_map,
  output logic [8:0]   job_strip,
  output logic [8:0]   job_weight,
  output logic         cmd_arm,
  output logic         cmd_abort,
  output logic         cmd_drain_end,
  input  logic         disp_idle,
  input  logic         renc_idle,
  input  logic         comp_active,
  input  logic         sense_busy,
  input  logic         job_busy,
  input  logic         draining,
  input  logic [8:0]   strip_shown,
  input  logic [7:0]   blocks_done,
  input  logic [EVENTS-1:0] event_set,
  output logic         irq,
  output logic         grid_en,
  output logic         grid_we,
  output logic         grid_sel,
  output logic [7:0]   grid_addr,
  output logic [31:0]  grid_wdata,
  input  logic [31:0]  grid_rdata0,
  input  logic [31:0]  grid_rdata1
);

  localparam logic [31:0] ID_VALUE = 32'h0B0C_0100 + 32'(K);

  // STATE

  logic         disp_en_q;
  logic         renc_en_q;
  logic [EVENTS-1:0] events_q;
  logic [EVENTS-1:0] irq_en_q;
  logic [2:0]   job_map_q;
  logic [8:0]   job_strip_q;
  logic [8:0]   job_weight_q;
  logic [131:0] map_base_q;
  logic         cmd_arm_q;
  logic         cmd_abort_q;
  logic         cmd_drain_end_q;
  logic         irq_q;
  logic         grid_en_q;
  logic         grid_we_q;
  logic         grid_sel_q;
  logic [7:0]   grid_addr_q;
  logic [31:0]  grid_wdata_q;
  logic [3:1]   grid_wait_q;                 // grid read in flight, by cycle
  logic [31:0]  grid_data_q;
  logic         done_q;
  logic [31:0]  rdata_q;
  logic         error_q;

  // DECODE

  logic        is_ctrl;
  logic        is_events;
  logic        is_irq_en;
  logic        is_job;
  logic        is_cmd;
  logic        is_map_base;
  logic        is_register;
  logic        is_grid;
  logic        write;
  logic        job_in_range;
  logic        abort_bit;
  logic        arm_bit;
  logic        arm_refused;
  logic        grid_locked;
  logic        error;
  logic [31:0] register_data;

  assign is_ctrl     = bus_addr == 10'd0;
  assign is_events   = bus_addr == 10'd2;
  assign is_irq_en   = bus_addr == 10'd3;
  assign is_job      = bus_addr == 10'd4;
  assign is_cmd      = bus_addr == 10'd5;
  assign is_map_base = bus_addr[11:5] == 7'd1 && bus_addr[4:2] <= 3'd5;
  assign is_register = bus_addr[11:5] == 7'd0 || is_map_base;
  assign is_grid     = bus_addr[11] != bus_addr[10];

  assign write = bus_valid && bus_write;

  assign job_in_range = bus_wdata[2:0] <= 3'd5 && bus_wdata[12:4] <= 9'd269
                        && bus_wdata[24:16] <= 9'd256;

  // ABORT in the same write cancels ARM, so the arm is not refused either
  assign abort_bit   = bus_wdata[1];
  assign arm_bit     = bus_wdata[0] && !abort_bit;
  assign arm_refused = arm_bit && (!renc_en_q || sense_busy || draining);
  assign grid_locked = !(disp_idle && renc_idle);

  assign error = !(is_register || is_grid)
                 || (bus_write && is_job && !job_in_range)
                 || (bus_write && is_cmd && arm_refused)
                 || (bus_write && is_grid && grid_locked);

  // READ MUX
  always_comb begin
    register_data = 32'h0;
    case (bus_addr)
      10'd0:   register_data = {30'h0, renc_en_q, disp_en_q};
      10'd1:   register_data = {26'h0, draining, job_busy, sense_busy, comp_active, renc_idle,
                                disp_idle};
      10'd2:   register_data = 32'(events_q);
      10'd3:   register_data = 32'(irq_en_q);
      10'd4:   register_data = {7'h0, job_weight_q, 3'h0, job_strip_q, 1'b0, job_map_q};
      10'd6:   register_data = {7'h0, strip_shown, 8'h0, blocks_done};
      10'd7:   register_data = ID_VALUE;
      10'd8:   register_data = {map_base_q[0 +: 22], 10'h0};
      10'd9:   register_data = {map_base_q[22 +: 22], 10'h0};
      10'd10:  register_data = {map_base_q[44 +: 22], 10'h0};
      10'd11:  register_data = {map_base_q[66 +: 22], 10'h0};
      10'd12:  register_data = {map_base_q[88 +: 22], 10'h0};
      10'd13:  register_data = {map_base_q[110 +: 22], 10'h0};
      default: register_data = 32'h0;
    endcase
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_en_q       <= 1'b0;
      renc_en_q       <= 1'b0;
      events_q        <= '0;
      irq_en_q        <= EVENTS'(8'hFF);
      job_map_q       <= 3'd0;
      job_strip_q     <= 9'd0;
      job_weight_q    <= 9'd0;
      map_base_q      <= '0;
      cmd_arm_q       <= 1'b0;
      cmd_abort_q     <= 1'b0;
      cmd_drain_end_q <= 1'b0;
      irq_q           <= 1'b0;
    end else begin
      cmd_arm_q       <= write && is_cmd && arm_bit && !arm_refused;
      cmd_drain_end_q <= write && is_cmd && bus_wdata[2] && !arm_refused;
      cmd_abort_q     <= (write && is_cmd && abort_bit)
                         || (write && is_ctrl && renc_en_q && !bus_wdata[1]);

      if (write && is_ctrl) begin
        disp_en_q <= bus_wdata[0];
        renc_en_q <= bus_wdata[1];
      end

      // an event in the cycle of its clearing write wins
      events_q <= (events_q & ~({EVENTS{write && is_events}} & bus_wdata[EVENTS-1:0])) | event_set;

      if (write && is_irq_en) begin
        irq_en_q <= bus_wdata[EVENTS-1:0];
      end

      if (write && is_job && job_in_range) begin
        job_map_q    <= bus_wdata[2:0];
        job_strip_q  <= bus_wdata[12:4];
        job_weight_q <= bus_wdata[24:16];
      end

      for (int m = 0; m < 6; m++) begin
        if (write && is_map_base && bus_addr[4:2] == 3'(m)) begin
          map_base_q[22*m +: 22] <= bus_wdata[31:10];
        end
      end

      irq_q <= |(events_q & irq_en_q);
    end
  end

  // BASE-GRID PORT 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_en_q   <= 1'b0;
      grid_we_q   <= 1'b0;
      grid_wait_q <= 3'b000;
    end else begin
      grid_en_q   <= bus_valid && is_grid && !(bus_write && grid_locked);
      grid_we_q   <= write && is_grid && !grid_locked;
      grid_wait_q <= {grid_wait_q[2:1], grid_en_q && !grid_we_q};
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid && is_grid) begin
      grid_sel_q   <= bus_addr[11];
      grid_addr_q  <= bus_addr[9:2];
      grid_wdata_q <= bus_wdata;
    end
  end

  // RESPONSE
  // The grid word passes a register of its own before the response mux, because the base grids
  // stand more than a millimetre from the bridge and the select would otherwise travel there and back.
  always_ff @(posedge clk) begin
    if (grid_wait_q[2]) begin
      grid_data_q <= grid_sel_q ? grid_rdata1 : grid_rdata0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (bus_valid && !(is_grid && !bus_write)) || grid_wait_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (grid_wait_q[3]) begin
      rdata_q <= grid_data_q;
      error_q <= 1'b0;
    end else if (bus_valid) begin
      rdata_q <= register_data;
      error_q <= error;
    end
  end

  // OUTPUTS

  assign bus_done      = done_q;
  assign bus_rdata     = rdata_q;
  assign bus_error     = error_q;
  assign disp_en       = disp_en_q;
  assign renc_en       = renc_en_q;
  assign map_base      = map_base_q;
  assign job_map       = job_map_q;
  assign job_strip     = job_strip_q;
  assign job_weight    = job_weight_q;
  assign cmd_arm       = cmd_arm_q;
  assign cmd_abort     = cmd_abort_q;
  assign cmd_drain_end = cmd_drain_end_q;
  assign irq           = irq_q;
  assign grid_en       = grid_en_q;
  assign grid_we       = grid_we_q;
  assign grid_sel      = grid_sel_q;
  assign grid_addr     = grid_addr_q;
  assign grid_wdata    = grid_wdata_q;

endmodule
