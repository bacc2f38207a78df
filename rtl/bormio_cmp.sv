// Bormio-CMP top level: OLED threshold and mobility compensation for one half panel.
module bormio_cmp #(
  parameter int K = 3
) (
  // pixel and drive
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic [35:0] pix_data,
  output logic        drv_valid,
  output logic        drv_sof,
  output logic        drv_sol,
  output logic [35:0] drv_data,

  // AXI4 master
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

  // sense link
  input  logic        sns_valid,
  output logic        sns_ready,
  input  logic        sns_last,
  input  logic [15:0] sns_data,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // clocks, resets, interrupt, scan
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;

  cmp_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  cmp_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // The chains are stitched after placement and drive scan_out from then on.
  assign scan_out = 8'd0;

  // REGISTERS AND APB

`ifdef CMP_FRAME_EVENT
  localparam int EVENTS = 9;
`else
  localparam int EVENTS = 8;
`endif

  logic         bus_valid;
  logic         bus_write;
  logic [11:2]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_done;
  logic [31:0]  bus_rdata;
  logic         bus_error;
  logic         disp_en;
  logic         renc_en;
  logic [131:0] map_base;
  logic [2:0]   job_map;
  logic [8:0]   job_strip;
  logic [8:0]   job_weight;
  logic         cmd_arm;
  logic         cmd_abort;
  logic         cmd_drain_end;
  logic         disp_idle;
  logic         comp_active;
  logic         sense_busy;
  logic         job_busy;
  logic         draining;
  logic [8:0]   strip_shown;
  logic [7:0]   blocks_done;
  logic [EVENTS-1:0] event_set;
  logic         cfg_grid_en;
  logic         cfg_grid_we;
  logic         cfg_grid_sel;
  logic [7:0]   cfg_grid_addr;
  logic [31:0]  cfg_grid_wdata;
  logic [31:0]  cfg_grid_rdata0;
  logic [31:0]  cfg_grid_rdata1;
  logic         renc_busy;
  logic         renc_idle;

  // An armed job counts as busy, so a base-grid write can never meet the first grid read of a job
  // that starts in the same cycle.
  assign renc_idle = !renc_busy && !job_busy;

  cmp_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  cmp_regs #(
    .K      (K),
    .EVENTS (EVENTS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .disp_en       (disp_en),
    .renc_en       (renc_en),
    .map_base      (map_base),
    .job_map       (job_map),
    .job_strip     (job_strip),
    .job_weight    (job_weight),
    .cmd_arm       (cmd_arm),
    .cmd_abort     (cmd_abort),
    .cmd_drain_end (cmd_drain_end),
    .disp_idle     (disp_idle),
    .renc_idle     (renc_idle),
    .comp_active   (comp_active),
    .sense_busy    (sense_busy),
    .job_busy      (job_busy),
    .draining      (draining),
    .strip_shown   (strip_shown),
    .blocks_done   (blocks_done),
    .event_set     (event_set),
    .irq           (irq),
    .grid_en       (cfg_grid_en),
    .grid_we       (cfg_grid_we),
    .grid_sel      (cfg_grid_sel),
    .grid_addr     (cfg_grid_addr),
    .grid_wdata    (cfg_grid_wdata),
    .grid_rdata0   (cfg_grid_rdata0),
    .grid_rdata1   (cfg_grid_rdata1)
  );

  // PIXEL INPUT REGISTER (STAGE 1)

  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_sol;
  logic [35:0] gamma [1:11];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_valid <= 1'b0;
      pixel_sof   <= 1'b0;
      pixel_sol   <= 1'b0;
    end else begin
      pixel_valid <= pix_valid;
      pixel_sof   <= pix_sof;
      pixel_sol   <= pix_sol;
    end
  end

  always_ff @(posedge clk) begin
    gamma[1] <= pix_data;
    for (int s = 2; s <= 11; s++) begin
      gamma[s] <= gamma[s-1];
    end
  end

  // DISPLAY CONTROL

  logic [5:0]  map_done;
  logic [5:0]  map_error;
  logic        fetch_idle;
  logic        load_start;
  logic [8:0]  load_strip;
  logic        load_stop;
  logic        deadline_valid;
  logic [11:0] pixels_left;
  logic        grid_busy;
  logic        grid_enable;
  logic        grid_restart;
  logic [1:0]  grid_advance;
  logic        store_read;
  logic [8:0]  store_read_addr;
  logic        block_load;
  logic [1:0]  grid_cell;
  logic [1:0]  row;
  logic [1:0]  column;
  logic [5:0]  fraction;
  logic [5:0]  neutral;
  logic        decode_enable;
  logic        drive_enable;
  logic        out_valid;
  logic        out_sof;
  logic        out_sol;
  logic        out_comp;
  logic        underrun;
  logic        sync_error;

  cmp_display_ctrl u_display_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .disp_en         (disp_en),
    .pixel_valid     (pixel_valid),
    .pixel_sof       (pixel_sof),
    .pixel_sol       (pixel_sol),
    .map_done        (map_done),
    .map_error       (map_error),
    .fetch_idle      (fetch_idle),
    .load_start      (load_start),
    .load_strip      (load_strip),
    .load_stop       (load_stop),
    .deadline_valid  (deadline_valid),
    .pixels_left     (pixels_left),
    .grid_busy       (grid_busy),
    .grid_enable     (grid_enable),
    .grid_restart    (grid_restart),
    .grid_advance    (grid_advance),
    .store_read      (store_read),
    .store_read_addr (store_read_addr),
    .block_load      (block_load),
    .grid_cell       (grid_cell),
    .row             (row),
    .column          (column),
    .fraction        (fraction),
    .neutral         (neutral),
    .decode_enable   (decode_enable),
    .drive_enable    (drive_enable),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_sol         (out_sol),
    .out_comp        (out_comp),
    .disp_idle       (disp_idle),
    .comp_active     (comp_active),
    .strip_shown     (strip_shown),
    .underrun        (underrun),
    .sync_error      (sync_error)
  );

  // AXI MASTER AND STRIP FETCH

  logic         fetch_ar_valid;
  logic [31:0]  fetch_ar_addr;
  logic [7:0]   fetch_ar_len;
  logic         fetch_urgent;
  logic         fetch_ar_ready;
  logic         fetch_r_valid;
  logic         fetch_error;
  logic         renc_ar_valid;
  logic [31:0]  renc_ar_addr;
  logic [7:0]   renc_ar_len;
  logic         renc_ar_ready;
  logic         renc_r_valid;
  logic         renc_aw_valid;
  logic [31:0]  renc_aw_addr;
  logic [7:0]   renc_aw_len;
  logic         renc_aw_ready;
  logic         renc_w_valid;
  logic [63:0]  renc_w_data;
  logic [7:0]   renc_w_strb;
  logic         renc_w_last;
  logic         renc_w_ready;
  logic         renc_b_valid;
  logic [1:0]   renc_b_resp;
  logic [63:0]  r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         stray_beat;
  logic [5:0]   store_write;
  logic [53:0]  store_addr;
  logic [191:0] store_data;

  cmp_axi_master u_axi_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .fetch_ar_valid (fetch_ar_valid),
    .fetch_ar_addr  (fetch_ar_addr),
    .fetch_ar_len   (fetch_ar_len),
    .fetch_urgent   (fetch_urgent),
    .fetch_ar_ready (fetch_ar_ready),
    .fetch_r_valid  (fetch_r_valid),
    .renc_ar_valid  (renc_ar_valid),
    .renc_ar_addr   (renc_ar_addr),
    .renc_ar_len    (renc_ar_len),
    .renc_ar_ready  (renc_ar_ready),
    .renc_r_valid   (renc_r_valid),
    .renc_aw_valid  (renc_aw_valid),
    .renc_aw_addr   (renc_aw_addr),
    .renc_aw_len    (renc_aw_len),
    .renc_aw_ready  (renc_aw_ready),
    .renc_w_valid   (renc_w_valid),
    .renc_w_data    (renc_w_data),
    .renc_w_strb    (renc_w_strb),
    .renc_w_last    (renc_w_last),
    .renc_w_ready   (renc_w_ready),
    .renc_b_valid   (renc_b_valid),
    .renc_b_resp    (renc_b_resp),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .stray_beat     (stray_beat)
  );

  cmp_strip_fetch u_strip_fetch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load_start     (load_start),
    .load_strip     (load_strip),
    .load_stop      (load_stop),
    .deadline_valid (deadline_valid),
    .pixels_left    (pixels_left),
    .map_base       (map_base),
    .map_done       (map_done),
    .map_error      (map_error),
    .idle           (fetch_idle),
    .fetch_error    (fetch_error),
    .ar_valid       (fetch_ar_valid),
    .ar_addr        (fetch_ar_addr),
    .ar_len         (fetch_ar_len),
    .urgent         (fetch_urgent),
    .ar_ready       (fetch_ar_ready),
    .r_valid        (fetch_r_valid),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .store_write    (store_write),
    .store_addr     (store_addr),
    .store_data     (store_data)
  );

  // STRIP STORES

  logic [31:0] code [6];

  cmp_sram_512x32 u_strip_store_0 (
    .clk    (clk),
    .en0    (store_write[0]),
    .we0    (store_write[0]),
    .wmask0 (4'hf),
    .addr0  (store_addr[0 +: 9]),
    .wdata0 (store_data[0 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[0])
  );

  cmp_sram_512x32 u_strip_store_1 (
    .clk    (clk),
    .en0    (store_write[1]),
    .we0    (store_write[1]),
    .wmask0 (4'hf),
    .addr0  (store_addr[9 +: 9]),
    .wdata0 (store_data[32 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[1])
  );

  cmp_sram_512x32 u_strip_store_2 (
    .clk    (clk),
    .en0    (store_write[2]),
    .we0    (store_write[2]),
    .wmask0 (4'hf),
    .addr0  (store_addr[18 +: 9]),
    .wdata0 (store_data[64 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[2])
  );

  cmp_sram_512x32 u_strip_store_3 (
    .clk    (clk),
    .en0    (store_write[3]),
    .we0    (store_write[3]),
    .wmask0 (4'hf),
    .addr0  (store_addr[27 +: 9]),
    .wdata0 (store_data[96 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[3])
  );

  cmp_sram_512x32 u_strip_store_4 (
    .clk    (clk),
    .en0    (store_write[4]),
    .we0    (store_write[4]),
    .wmask0 (4'hf),
    .addr0  (store_addr[36 +: 9]),
    .wdata0 (store_data[128 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[4])
  );

  cmp_sram_512x32 u_strip_store_5 (
    .clk    (clk),
    .en0    (store_write[5]),
    .we0    (store_write[5]),
    .wmask0 (4'hf),
    .addr0  (store_addr[45 +: 9]),
    .wdata0 (store_data[160 +: 32]),
    .rdata0 (),
    .en1    (store_read),
    .addr1  (store_read_addr),
    .rdata1 (code[5])
  );

  // BASE GRIDS

  logic        grid0_read;
  logic        grid1_read;
  logic [7:0]  grid_read_addr;
  logic [31:0] grid0_rdata;
  logic [31:0] grid1_rdata;
  logic [31:0] grid0_word;
  logic [31:0] grid1_word;
  logic        renc_grid_req;
  logic        renc_grid_sel;
  logic [7:0]  renc_grid_addr;
  logic        renc_grid_gnt;
  logic        renc_grid_rvalid;
  logic [31:0] renc_grid_rdata;
  logic        vert_top;
  logic        vert_bottom;
  logic        vert_multiply;
  logic [8:0]  vert_weight;
  logic        vert_write;
  logic [1:0]  vert_slot;

  cmp_sram_256x32 u_base_grid_0 (
    .clk    (clk),
    .en0    (cfg_grid_en && !cfg_grid_sel),
    .we0    (cfg_grid_we),
    .wmask0 (4'hf),
    .addr0  (cfg_grid_addr),
    .wdata0 (cfg_grid_wdata),
    .rdata0 (cfg_grid_rdata0),
    .en1    (grid0_read),
    .addr1  (grid_read_addr),
    .rdata1 (grid0_rdata)
  );

  cmp_sram_256x32 u_base_grid_1 (
    .clk    (clk),
    .en0    (cfg_grid_en && cfg_grid_sel),
    .we0    (cfg_grid_we),
    .wmask0 (4'hf),
    .addr0  (cfg_grid_addr),
    .wdata0 (cfg_grid_wdata),
    .rdata0 (cfg_grid_rdata1),
    .en1    (grid1_read),
    .addr1  (grid_read_addr),
    .rdata1 (grid1_rdata)
  );

  cmp_grid_reader u_grid_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (grid_enable),
    .restart       (grid_restart),
    .advance       (grid_advance),
    .busy          (grid_busy),
    .grid0_read    (grid0_read),
    .grid1_read    (grid1_read),
    .grid_addr     (grid_read_addr),
    .grid0_rdata   (grid0_rdata),
    .grid1_rdata   (grid1_rdata),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .renc_req      (renc_grid_req),
    .renc_sel      (renc_grid_sel),
    .renc_addr     (renc_grid_addr),
    .renc_gnt      (renc_grid_gnt),
    .renc_rvalid   (renc_grid_rvalid),
    .renc_rdata    (renc_grid_rdata),
    .grid0_word    (grid0_word),
    .grid1_word    (grid1_word)
  );

  // DECODE STREAMS

  logic [11:0] map_value [6];

  cmp_decode #(
    .MAP (0)
  ) u_decode_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[0]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[0]),
    .grid_word     (grid0_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[0])
  );

  cmp_decode #(
    .MAP (1)
  ) u_decode_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[1]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[1]),
    .grid_word     (grid0_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[1])
  );

  cmp_decode #(
    .MAP (2)
  ) u_decode_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[2]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[2]),
    .grid_word     (grid0_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[2])
  );

  cmp_decode #(
    .MAP (3)
  ) u_decode_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[3]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[3]),
    .grid_word     (grid1_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[3])
  );

  cmp_decode #(
    .MAP (4)
  ) u_decode_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[4]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[4]),
    .grid_word     (grid1_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[4])
  );

  cmp_decode #(
    .MAP (5)
  ) u_decode_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .clock_enable  (decode_enable),
    .code          (code[5]),
    .block_load    (block_load),
    .grid_cell     (grid_cell),
    .row           (row),
    .column        (column),
    .fraction      (fraction),
    .neutral       (neutral[5]),
    .grid_word     (grid1_word),
    .vert_top      (vert_top),
    .vert_bottom   (vert_bottom),
    .vert_multiply (vert_multiply),
    .vert_weight   (vert_weight),
    .vert_write    (vert_write),
    .vert_slot     (vert_slot),
    .value         (map_value[5])
  );

  // DRIVE CALCULATORS

  logic [11:0] drive [3];

  cmp_drive u_drive_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (drive_enable),
    .gamma        (gamma[7][11:0]),
    .gain         (map_value[3]),
    .threshold    (map_value[0]),
    .drive        (drive[0])
  );

  cmp_drive u_drive_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (drive_enable),
    .gamma        (gamma[7][23:12]),
    .gain         (map_value[4]),
    .threshold    (map_value[1]),
    .drive        (drive[1])
  );

  cmp_drive u_drive_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .clock_enable (drive_enable),
    .gamma        (gamma[7][35:24]),
    .gain         (map_value[5]),
    .threshold    (map_value[2]),
    .drive        (drive[2])
  );

  // OUTPUT REGISTER (STAGE 12)

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drv_valid <= 1'b0;
      drv_sof   <= 1'b0;
      drv_sol   <= 1'b0;
    end else begin
      drv_valid <= out_valid;
      drv_sof   <= out_sof;
      drv_sol   <= out_sol;
    end
  end

  always_ff @(posedge clk) begin
    drv_data <= out_comp ? {drive[2], drive[1], drive[0]} : gamma[11];
  end

  // SENSE AND RE-ENCODE

  logic         sb_job_start;
  logic [2:0]   sb_job_map;
  logic [8:0]   sb_job_strip;
  logic [8:0]   sb_job_weight;
  logic         sb_job_abort;
  logic [21:0]  job_base;
  logic         renc_buffer_free;
  logic         sb_rd;
  logic [8:0]   sb_addr;
  logic [127:0] sb_rdata;
  logic         sense_error;
  logic         job_done;
  logic         renc_rd_error;
  logic         renc_wr_error;

  cmp_sense_buf u_sense_buf (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .sns_valid        (sns_valid),
    .sns_last         (sns_last),
    .sns_data         (sns_data),
    .sns_ready        (sns_ready),
    .arm              (cmd_arm),
    .arm_map          (job_map),
    .arm_strip        (job_strip),
    .arm_weight       (job_weight),
    .abort            (cmd_abort),
    .drain_end        (cmd_drain_end),
    .job_start        (sb_job_start),
    .job_map          (sb_job_map),
    .job_strip        (sb_job_strip),
    .job_weight       (sb_job_weight),
    .job_abort        (sb_job_abort),
    .renc_busy        (renc_busy),
    .renc_buffer_free (renc_buffer_free),
    .sb_rd            (sb_rd),
    .sb_addr          (sb_addr),
    .sb_rdata         (sb_rdata),
    .sense_busy       (sense_busy),
    .job_busy         (job_busy),
    .draining         (draining),
    .sense_error      (sense_error)
  );

  // live map base of the job's map
  always_comb begin
    job_base = '0;
    for (int m = 0; m < 6; m++) begin
      if (sb_job_map == 3'(m)) begin
        job_base = map_base[22*m +: 22];
      end
    end
  end

  cmp_reencode #(
    .K (K)
  ) u_reencode (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .job_start   (sb_job_start),
    .job_map     (sb_job_map),
    .job_strip   (sb_job_strip),
    .job_weight  (sb_job_weight),
    .job_base    (job_base),
    .job_abort   (sb_job_abort),
    .busy        (renc_busy),
    .buffer_free (renc_buffer_free),
    .job_done    (job_done),
    .rd_error    (renc_rd_error),
    .wr_error    (renc_wr_error),
    .blocks_done (blocks_done),
    .grid_req    (renc_grid_req),
    .grid_sel    (renc_grid_sel),
    .grid_addr   (renc_grid_addr),
    .grid_gnt    (renc_grid_gnt),
    .grid_rvalid (renc_grid_rvalid),
    .grid_rdata  (renc_grid_rdata),
    .sb_rd       (sb_rd),
    .sb_addr     (sb_addr),
    .sb_rdata    (sb_rdata),
    .ar_valid    (renc_ar_valid),
    .ar_addr     (renc_ar_addr),
    .ar_len      (renc_ar_len),
    .ar_ready    (renc_ar_ready),
    .r_valid     (renc_r_valid),
    .r_data      (r_data),
    .r_resp      (r_resp),
    .r_last      (r_last),
    .aw_valid    (renc_aw_valid),
    .aw_addr     (renc_aw_addr),
    .aw_len      (renc_aw_len),
    .aw_ready    (renc_aw_ready),
    .w_valid     (renc_w_valid),
    .w_data      (renc_w_data),
    .w_strb      (renc_w_strb),
    .w_last      (renc_w_last),
    .w_ready     (renc_w_ready),
    .b_valid     (renc_b_valid),
    .b_resp      (renc_b_resp)
  );

  // EVENTS

`ifdef CMP_FRAME_EVENT
  logic frame_start;

  assign frame_start = pixel_valid && pixel_sof && disp_en;
  assign event_set   = {frame_start, job_done, renc_wr_error, renc_rd_error, sense_error,
                        stray_beat, sync_error, fetch_error, underrun};
`else
  assign event_set = {job_done, renc_wr_error, renc_rd_error, sense_error,
                      stray_beat, sync_error, fetch_error, underrun};
`endif

endmodule
