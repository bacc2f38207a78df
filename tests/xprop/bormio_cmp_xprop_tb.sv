module bormio_cmp_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 10.0;
  localparam real PCLK_NS = 20.013;           // off 20 ns a little, so the clocks drift past each other
  localparam int  RESET_CLK_CYCLES = 8;
  localparam int  RESET_PCLK_CYCLES = 4;
  localparam int  RUN_CYCLES = 400;

  // DUT PORTS
  // Nothing is initialised, so every input is X until the resets are applied.

  logic        pix_valid;
  logic        pix_sof;
  logic        pix_sol;
  logic [35:0] pix_data;
  logic        drv_valid;
  logic        drv_sof;
  logic        drv_sol;
  logic [35:0] drv_data;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        sns_valid;
  logic        sns_ready;
  logic        sns_last;
  logic [15:0] sns_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bormio_cmp dut (.*);

  // CLOCKS
  // Both clocks stay X for a few nanoseconds before they start.

  initial begin
    #(CLK_NS / 2);
    forever begin
      clk = 1'b0;
      #(CLK_NS / 2);
      clk = 1'b1;
      #(CLK_NS / 2);
    end
  end

  initial begin
    #4;
    forever begin
      pclk = 1'b0;
      #(PCLK_NS / 2);
      pclk = 1'b1;
      #(PCLK_NS / 2);
    end
  end

  // CHECKS

  bit      clk_checking;
  bit      pclk_checking;
  int      samples;
  int      qualified_samples;
  int      errors;
  int      unknown_count [string];
  realtime first_unknown [string];

  function automatic void expect_known(string name, logic [63:0] value, string clock_name);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        $display("%t X on %s at a falling edge of %s: %h", $realtime, name, clock_name, value);
      end
      unknown_count[name]++;
    end
  endfunction

  function automatic void expect_known_when(bit qualified, string name, logic [63:0] value, string clock_name);
    if (qualified) begin
      qualified_samples++;
      expect_known(name, value, clock_name);
    end
  endfunction

  always @(negedge clk) begin
    if (clk_checking) begin
      expect_known("drv_valid", drv_valid, "clk");
      expect_known("drv_sof", drv_sof, "clk");
      expect_known("drv_sol", drv_sol, "clk");
      expect_known("axi_awvalid", axi_awvalid, "clk");
      expect_known("axi_wvalid", axi_wvalid, "clk");
      expect_known("axi_wlast", axi_wlast, "clk");
      expect_known("axi_bready", axi_bready, "clk");
      expect_known("axi_arvalid", axi_arvalid, "clk");
      expect_known("axi_rready", axi_rready, "clk");
      expect_known("sns_ready", sns_ready, "clk");
      expect_known("irq", irq, "clk");

      // data only where its valid is high
      expect_known_when(drv_valid === 1'b1, "drv_data", drv_data, "clk");
      expect_known_when(axi_awvalid === 1'b1, "axi_awid", axi_awid, "clk");
      expect_known_when(axi_awvalid === 1'b1, "axi_awaddr", axi_awaddr, "clk");
      expect_known_when(axi_awvalid === 1'b1, "axi_awlen", axi_awlen, "clk");
      expect_known_when(axi_awvalid === 1'b1, "axi_awsize", axi_awsize, "clk");
      expect_known_when(axi_awvalid === 1'b1, "axi_awburst", axi_awburst, "clk");
      expect_known_when(axi_wvalid === 1'b1, "axi_wdata", axi_wdata, "clk");
      expect_known_when(axi_wvalid === 1'b1, "axi_wstrb", axi_wstrb, "clk");
      expect_known_when(axi_arvalid === 1'b1, "axi_arid", axi_arid, "clk");
      expect_known_when(axi_arvalid === 1'b1, "axi_araddr", axi_araddr, "clk");
      expect_known_when(axi_arvalid === 1'b1, "axi_arlen", axi_arlen, "clk");
      expect_known_when(axi_arvalid === 1'b1, "axi_arsize", axi_arsize, "clk");
      expect_known_when(axi_arvalid === 1'b1, "axi_arburst", axi_arburst, "clk");
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      expect_known("apb_pready", apb_pready, "pclk");
      expect_known("apb_pslverr", apb_pslverr, "pclk");
      expect_known_when(apb_pready === 1'b1, "apb_prdata", apb_prdata, "pclk");
    end
  end

  // IDLE INPUTS AND RESETS

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #3;
    pix_valid   = 1'b0;
    pix_sof     = 1'b0;
    pix_sol     = 1'b0;
    pix_data    = '0;
    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    axi_arready = 1'b1;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_rvalid  = 1'b0;
    sns_valid   = 1'b0;
    sns_last    = 1'b0;
    sns_data    = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    rst_n       = 1'b0;
    presetn     = 1'b0;

    // Each reset is held for its minimum length and released at a falling edge of its clock.
    // Checks begin with that edge, which sees the state that the reset left.
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        clk_checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        pclk_checking = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(negedge clk);
    #1;

    // RESULT
    $display("%0d samples of outputs, %0d of them qualified data, %0d unknown", samples, qualified_samples, errors);
    foreach (unknown_count[name]) begin
      $display("  %s unknown in %0d samples, first at %t", name, unknown_count[name], first_unknown[name]);
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("%0d samples of outputs were unknown after reset", errors);
    end
    $finish;
  end

endmodule
