// AXI4 master shared by the strip fetcher (ID 0) and the re-encoder (ID 1).
module cmp_axi_master (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4 write
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // AXI4 read
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // strip fetcher, ID 0
  input  logic        fetch_ar_valid,
  input  logic [31:0] fetch_ar_addr,
  input  logic [7:0]  fetch_ar_len,
  input  logic        fetch_urgent,
  output logic        fetch_ar_ready,
  output logic        fetch_r_valid,

  // re-encoder, ID 1
  input  logic        renc_ar_valid,
  input  logic [31:0] renc_ar_addr,
  input  logic [7:0]  renc_ar_len,
  output logic        renc_ar_ready,
  output logic        renc_r_valid,
  input  logic        renc_aw_valid,
  input  logic [31:0] renc_aw_addr,
  input  logic [7:0]  renc_aw_len,
  output logic        renc_aw_ready,
  input  logic        renc_w_valid,
  input  logic [63:0] renc_w_data,
  input  logic [7:0]  renc_w_strb,
  input  logic        renc_w_last,
  output logic        renc_w_ready,
  output logic        renc_b_valid,
  output logic [1:0]  renc_b_resp,

  // read data for both
  output logic [63:0] r_data,
  output logic [1:0]  r_resp,
  output logic        r_last,

  output logic        stray_beat
);

  assign axi_awid    = 4'd1;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'b01;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
    end
  end

  // READ ADDRESS

  // Requests alternate burst by burst, and an urgent fetch goes first.
  logic read_id;
  logic last_was_fetch;
  logic grant_fetch;
  logic grant_renc;

  assign grant_fetch = !axi_arvalid && fetch_ar_valid
                    && (fetch_urgent || !renc_ar_valid || !last_was_fetch);
  assign grant_renc  = !axi_arvalid && renc_ar_valid && !grant_fetch;

  assign fetch_ar_ready = grant_fetch;
  assign renc_ar_ready  = grant_renc;
  assign axi_arid       = {3'd0, read_id};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid    <= 1'b0;
      last_was_fetch <= 1'b0;
    end else begin
      if (grant_fetch || grant_renc) begin
        axi_arvalid    <= 1'b1;
        last_was_fetch <= grant_fetch;
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fetch) begin
      read_id    <= 1'b0;
      axi_araddr <= fetch_ar_addr;
      axi_arlen  <= fetch_ar_len;
    end else if (grant_renc) begin
      read_id    <= 1'b1;
      axi_araddr <= renc_ar_addr;
      axi_arlen  <= renc_ar_len;
    end
  end

  // READ DATA

  logic       r_valid_q;
  logic [3:0] r_id_q;
  logic [2:0] fetch_outstanding;
  logic [2:0] renc_outstanding;
  logic       read_issued;
  logic       fetch_beat;
  logic       renc_beat;
  logic       stray_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_id_q <= axi_rid;
      r_data <= axi_rdata;
      r_resp <= axi_rresp;
      r_last <= axi_rlast;
    end
  end

  assign read_issued   = axi_arvalid && axi_arready;
  assign fetch_beat    = r_valid_q && (r_id_q == 4'd0) && (fetch_outstanding != 3'd0);
  assign renc_beat     = r_valid_q && (r_id_q == 4'd1) && (renc_outstanding != 3'd0);
  assign stray_read    = r_valid_q && !fetch_beat && !renc_beat;
  assign fetch_r_valid = fetch_beat;
  assign renc_r_valid  = renc_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_outstanding <= 3'd0;
      renc_outstanding  <= 3'd0;
    end else begin
      fetch_outstanding <= fetch_outstanding + 3'(read_issued && !read_id)
                                             - 3'(fetch_beat && r_last);
      renc_outstanding  <= renc_outstanding + 3'(read_issued && read_id)
                                            - 3'(renc_beat && r_last);
    end
  end

  // FETCHES IN FLIGHT

  // A write burst waits while a fetch of the same 128 B is requested or in flight, so the
  // fetch sees either the old or the new codes of a block.
  logic [24:0] fetch_line [4];
  logic [3:0]  fetch_line_valid;
  logic [1:0]  line_push_ptr;
  logic [1:0]  line_pop_ptr;
  logic        write_hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_line_valid <= '0;
      line_push_ptr    <= 2'd0;
      line_pop_ptr     <= 2'd0;
    end else begin
      if (fetch_beat && r_last) begin
        fetch_line_valid[line_pop_ptr] <= 1'b0;
        line_pop_ptr                   <= line_pop_ptr + 2'd1;
      end
      if (grant_fetch) begin
        fetch_line_valid[line_push_ptr] <= 1'b1;
        line_push_ptr                   <= line_push_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fetch) begin
      fetch_line[line_push_ptr] <= fetch_ar_addr[31:7];
    end
  end

  always_comb begin
    write_hazard = fetch_ar_valid && (fetch_ar_addr[31:7] == renc_aw_addr[31:7]);
    for (int n = 0; n < 4; n++) begin
      if (fetch_line_valid[n] && (fetch_line[n] == renc_aw_addr[31:7])) begin
        write_hazard = 1'b1;
      end
    end
  end

  // WRITE ADDRESS

  assign renc_aw_ready = !axi_awvalid && !write_hazard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else begin
      if (renc_aw_valid && renc_aw_ready) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (renc_aw_valid && renc_aw_ready) begin
      axi_awaddr <= renc_aw_addr;
      axi_awlen  <= renc_aw_len;
    end
  end

  // WRITE DATA

  // A spare register behind the output keeps w_ready a register output at full rate.
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_strb;
  logic        spare_last;
  logic        w_take;
  logic        w_output_free;

  assign renc_w_ready  = !spare_valid;
  assign w_take        = renc_w_valid && !spare_valid;
  assign w_output_free = !axi_wvalid || axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (w_output_free) begin
        axi_wvalid  <= spare_valid || w_take;
        spare_valid <= 1'b0;
      end else if (w_take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // WLAST is a control output, so it is known from reset on like the valids.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wlast <= 1'b0;
    end else if (w_output_free) begin
      if (spare_valid) begin
        axi_wlast <= spare_last;
      end else if (w_take) begin
        axi_wlast <= renc_w_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_output_free) begin
      if (spare_valid) begin
        axi_wdata <= spare_data;
        axi_wstrb <= spare_strb;
      end else if (w_take) begin
        axi_wdata <= renc_w_data;
        axi_wstrb <= renc_w_strb;
      end
    end else if (w_take) begin
      spare_data <= renc_w_data;
      spare_strb <= renc_w_strb;
      spare_last <= renc_w_last;
    end
  end

  // WRITE RESPONSE

  logic       b_valid_q;
  logic [3:0] b_id_q;
  logic [3:0] writes_outstanding;
  logic       stray_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid) begin
      b_id_q      <= axi_bid;
      renc_b_resp <= axi_bresp;
    end
  end

  assign renc_b_valid = b_valid_q && (b_id_q == 4'd1) && (writes_outstanding != 4'd0);
  assign stray_write  = b_valid_q && !renc_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_outstanding <= 4'd0;
    end else begin
      writes_outstanding <= writes_outstanding + 4'(axi_awvalid && axi_awready)
                                               - 4'(renc_b_valid);
    end
  end

  assign stray_beat = stray_read || stray_write;

endmodule
