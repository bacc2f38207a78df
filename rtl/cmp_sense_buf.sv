// Sense link writer into the four sense-buffer macros, and re-encode job sequencing.
module cmp_sense_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sns_valid,
  input  logic         sns_last,
  input  logic [15:0]  sns_data,
  output logic         sns_ready,
  input  logic         arm,
  input  logic [2:0]   arm_map,
  input  logic [8:0]   arm_strip,
  input  logic [8:0]   arm_weight,
  input  logic         abort,
  input  logic         drain_end,
  output logic         job_start,
  output logic [2:0]   job_map,
  output logic [8:0]   job_strip,
  output logic [8:0]   job_weight,
  output logic         job_abort,
  input  logic         renc_busy,
  input  logic         renc_buffer_free,
  input  logic         sb_rd,
  input  logic [8:0]   sb_addr,
  output logic [127:0] sb_rdata,
  output logic         sense_busy,
  output logic         job_busy,
  output logic         draining,
  output logic         sense_error
);

  // STATE

  logic        receiving_q;                  // armed, strip not yet complete
  logic        draining_q;
  logic        pending_q;                    // strip complete, waiting for the re-encoder
  logic        running_q;                    // re-encoder holds a job of ours
  logic        reading_q;                    // re-encoder still reads the buffer
  logic        sns_ready_q;
  logic        job_start_q;
  logic        job_abort_q;
  logic        sense_error_q;
  logic [1:0]  row_q;
  logic [9:0]  column_q;
  logic [2:0]  armed_map_q;
  logic [8:0]  armed_strip_q;
  logic [8:0]  armed_weight_q;
  logic [2:0]  job_map_q;
  logic [8:0]  job_strip_q;
  logic [8:0]  job_weight_q;
  logic [3:0]  write_row_q;                  // one-hot macro write enables
  logic        write_odd_q;
  logic [8:0]  write_address_q;
  logic [15:0] write_data_q;

  logic        take;
  logic        at_end;
  logic        strip_done;
  logic        strip_error;
  logic        start;
  logic        job_end;
  logic        receiving_next;
  logic        draining_next;

  // CLOCK GATE

  logic gated_clk;
  logic gate_enable;

  // A sense error always comes with a buffer write, so write_row_q also wakes
  // the edge that clears sense_error_q.
  assign gate_enable = arm || abort || drain_end || receiving_q || draining_q || pending_q
                       || running_q || reading_q || job_abort_q || (|write_row_q);

  cmp_clock_gate u_gate_sense (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LINK

  assign take        = sns_valid && sns_ready_q;
  assign at_end      = row_q == 2'd3 && column_q == 10'd959;
  assign strip_done  = receiving_q && take && sns_last && at_end;
  assign strip_error = receiving_q && take && (sns_last != at_end);

  // A strip cut short by its own sns_last needs no drain. An abort drains whenever
  // a job was receiving, because the front end may have started without a value
  // arriving yet (DRAIN_END covers one that never started).
  always_comb begin
    receiving_next = receiving_q;
    draining_next  = draining_q;

    if (arm) begin
      receiving_next = 1'b1;
    end else if (receiving_q && (abort || strip_done || strip_error)) begin
      receiving_next = 1'b0;
    end

    if (receiving_q && (abort || strip_error) && !(take && sns_last)) begin
      draining_next = 1'b1;
    end else if (draining_q && take && sns_last) begin
      draining_next = 1'b0;
    end

    if (drain_end) begin
      draining_next = 1'b0;
    end
  end

  // JOB SEQUENCING

  // A complete strip can wait here for the previous job's write-back. The re-encoder
  // raises busy the cycle after job_start, so that cycle is not taken as a job end.
  assign start   = pending_q && !renc_busy && !abort;
  assign job_end = running_q && !job_start_q && !renc_busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving_q   <= 1'b0;
      draining_q    <= 1'b0;
      pending_q     <= 1'b0;
      running_q     <= 1'b0;
      reading_q     <= 1'b0;
      sns_ready_q   <= 1'b0;
      job_start_q   <= 1'b0;
      job_abort_q   <= 1'b0;
      sense_error_q <= 1'b0;
      write_row_q   <= 4'b0000;
    end else begin
      receiving_q   <= receiving_next;
      draining_q    <= draining_next;
      sns_ready_q   <= receiving_next || draining_next;
      job_start_q   <= start;
      job_abort_q   <= abort && running_q;
      sense_error_q <= strip_error;

      if (strip_done && !abort) begin
        pending_q <= 1'b1;
      end else if (start || abort) begin
        pending_q <= 1'b0;
      end

      if (start) begin
        running_q <= 1'b1;
      end else if (job_end) begin
        running_q <= 1'b0;
      end

      if (start) begin
        reading_q <= 1'b1;
      end else if (renc_buffer_free || job_end) begin
        reading_q <= 1'b0;
      end

      for (int r = 0; r < 4; r++) begin
        write_row_q[r] <= receiving_q && take && row_q == 2'(r);
      end
    end
  end

  // position in the strip
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q    <= 2'd0;
      column_q <= 10'd0;
    end else if (arm) begin
      row_q    <= 2'd0;
      column_q <= 10'd0;
    end else if (receiving_q && take) begin
      if (column_q == 10'd959) begin
        row_q    <= row_q + 2'd1;
        column_q <= 10'd0;
      end else begin
        column_q <= column_q + 10'd1;
      end
    end
  end

  // job fields, latched at arm and handed on at start
  always_ff @(posedge gated_clk) begin
    if (arm) begin
      armed_map_q    <= arm_map;
      armed_strip_q  <= arm_strip;
      armed_weight_q <= arm_weight;
    end

    if (start) begin
      job_map_q    <= armed_map_q;
      job_strip_q  <= armed_strip_q;
      job_weight_q <= armed_weight_q;
    end

    if (receiving_q && take) begin
      write_odd_q     <= column_q[0];
      write_address_q <= column_q[9:1];
      write_data_q    <= sns_data;
    end
  end

  // SENSE BUFFERS

  logic [3:0]  write_mask;
  logic [31:0] write_word;

  assign write_mask = write_odd_q ? 4'b1100 : 4'b0011;
  assign write_word = {write_data_q, write_data_q};

  cmp_sram_512x32 u_sense_buffer_0 (
    .clk    (clk),
    .en0    (write_row_q[0]),
    .we0    (write_row_q[0]),
    .wmask0 (write_mask),
    .addr0  (write_address_q),
    .wdata0 (write_word),
    .rdata0 (),
    .en1    (sb_rd),
    .addr1  (sb_addr),
    .rdata1 (sb_rdata[31:0])
  );

  cmp_sram_512x32 u_sense_buffer_1 (
    .clk    (clk),
    .en0    (write_row_q[1]),
    .we0    (write_row_q[1]),
    .wmask0 (write_mask),
    .addr0  (write_address_q),
    .wdata0 (write_word),
    .rdata0 (),
    .en1    (sb_rd),
    .addr1  (sb_addr),
    .rdata1 (sb_rdata[63:32])
  );

  cmp_sram_512x32 u_sense_buffer_2 (
    .clk    (clk),
    .en0    (write_row_q[2]),
    .we0    (write_row_q[2]),
    .wmask0 (write_mask),
    .addr0  (write_address_q),
    .wdata0 (write_word),
    .rdata0 (),
    .en1    (sb_rd),
    .addr1  (sb_addr),
    .rdata1 (sb_rdata[95:64])
  );

  cmp_sram_512x32 u_sense_buffer_3 (
    .clk    (clk),
    .en0    (write_row_q[3]),
    .we0    (write_row_q[3]),
    .wmask0 (write_mask),
    .addr0  (write_address_q),
    .wdata0 (write_word),
    .rdata0 (),
    .en1    (sb_rd),
    .addr1  (sb_addr),
    .rdata1 (sb_rdata[127:96])
  );

  // OUTPUTS

  assign sns_ready   = sns_ready_q;
  assign job_start   = job_start_q;
  assign job_map     = job_map_q;
  assign job_strip   = job_strip_q;
  assign job_weight  = job_weight_q;
  assign job_abort   = job_abort_q;
  assign sense_error = sense_error_q;
  assign sense_busy  = receiving_q || pending_q || reading_q;
  assign job_busy    = receiving_q || pending_q || running_q;
  assign draining    = draining_q;

endmodule
