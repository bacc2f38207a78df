module bormio_cmp_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam real SHIFT_NS = 40.0;
  localparam int  MARGIN = 64;                 // shifts beyond the longest chain in each pattern

  // DUT PORTS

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

  // SHIFT CLOCK
  // The tester drives clk and pclk from one source, so both rise together.

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_NS / 2);
      clk  = 1'b1;
      pclk = 1'b1;
      #(SHIFT_NS / 2);
      clk  = 1'b0;
      pclk = 1'b0;
    end
  end

  // PATTERNS
  // The first pattern is a PRBS31 sequence with its own seed on each chain, so a chain that reaches the
  // wrong port or repeats a neighbour's data can't match. The second is 0011 repeated, shifted long
  // enough to pass out whole behind the first.

  localparam logic [30:0] SEEDS [CHAINS] = '{
    31'h2A5F_19C3, 31'h7104_E2B9, 31'h1C3D_5A07, 31'h6E91_0F4D,
    31'h35B2_C861, 31'h0D7A_93E5, 31'h5F08_364B, 31'h4B6C_D179
  };
  localparam int UNCOUNTED_LONGEST = 4096;     // assumed where the netlist gives no length at all

  function automatic logic [30:0] prbs31(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // NETLIST COUNTS

  int  netlist_length [CHAINS];
  bit  netlist_known [CHAINS];
  int  unchained;
  bit  unchained_known;
  int  longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      netlist_known[chain] = $value$plusargs($sformatf("scan_length_%0d=%%d", chain), netlist_length[chain]);
      if (netlist_known[chain] && netlist_length[chain] > longest) begin
        longest = netlist_length[chain];
      end
    end
    if (longest == 0) begin
      longest = UNCOUNTED_LONGEST;
    end
    unchained_known = $value$plusargs("scan_unchained=%d", unchained);
  end

  // SHIFT
  // Each bit is driven and scan_out sampled at the falling edge, half a cycle away from the capturing edge.
  // A chain of length L then shows at shift t the bit driven at shift t - L.

  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   first_pattern_shifts;
  int   shifts;

  initial begin
    logic [30:0] state [CHAINS];

    $timeformat(-9, 1, " ns", 12);
    pix_valid   = 1'b0;
    pix_sof     = 1'b0;
    pix_sol     = 1'b0;
    pix_data    = '0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    axi_arready = 1'b0;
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
    rst_n       = 1'b1;
    presetn     = 1'b1;
    scan_en     = 1'b1;
    test_mode   = 1'b1;
    scan_in     = '0;
    state       = SEEDS;

    // Wait for the lengths, which another initial block reads at time 0.
    #0;
    first_pattern_shifts = longest + MARGIN;
    shifts = first_pattern_shifts + 2 * longest + MARGIN;

    // A stalled run must end as a failure and never be taken for a short chain.
    fork
      begin
        #((shifts + 100) * SHIFT_NS);
        $display("SCAN FLUSH FAIL time-out at %t", $realtime);
        $fatal(1, "the shift did not finish");
      end
    join_none

    for (int shift = 0; shift < shifts; shift++) begin
      if (shift > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        seen[chain].push_back(scan_out[chain]);
        if (shift < first_pattern_shifts) begin
          value = state[chain][30];
          state[chain] = prbs31(state[chain]);
        end else begin
          value = ((shift - first_pattern_shifts) % 4) >= 2;
        end
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
    end

    check_chains();
    $finish;
  end

  // CHECKS

  // The shortest length at which every later bit out equals the bit sent that many shifts before,
  // or -1 where none does.
  function automatic int measured_length(int chain);
    for (int length = 1; length <= first_pattern_shifts; length++) begin
      bit aligned = 1'b1;
      for (int shift = length; shift < shifts; shift++) begin
        if (seen[chain][shift] !== sent[chain][shift - length]) begin
          aligned = 1'b0;
          break;
        end
      end
      if (aligned) begin
        return length;
      end
    end
    return -1;
  endfunction

  task automatic check_chains();
    int    failed = 0;
    string failed_names = "";
    string unchained_note = "";

    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured = measured_length(chain);
      int    compared = 0;
      int    mismatches = 0;
      int    unknown = 0;
      int    first_bad = -1;
      bit    pass;
      string counts;

      if (netlist_known[chain]) begin
        for (int shift = netlist_length[chain]; shift < shifts; shift++) begin
          compared++;
          if ($isunknown(seen[chain][shift])) begin
            unknown++;
          end
          if (seen[chain][shift] !== sent[chain][shift - netlist_length[chain]]) begin
            mismatches++;
            if (first_bad < 0) begin
              first_bad = shift;
            end
          end
        end
      end

      pass = netlist_known[chain] && measured == netlist_length[chain] && compared > 0
             && mismatches == 0 && unknown == 0;
      counts = $sformatf("chain %0d: %s by shifting, %s in the netlist, %0d bits compared, %0d mismatches, %0d unknown",
                         chain, measured < 0 ? "no length" : $sformatf("%0d flops", measured),
                         netlist_known[chain] ? $sformatf("%0d", netlist_length[chain]) : "no chain",
                         compared, mismatches, unknown);
      $display("%s %s", counts, pass ? "PASS" : "FAIL");
      if (first_bad >= 0) begin
        $display("  first mismatch at shift %0d: sent %b at shift %0d, out %b", first_bad,
                 sent[chain][first_bad - netlist_length[chain]], first_bad - netlist_length[chain],
                 seen[chain][first_bad]);
      end
      if (!pass) begin
        failed++;
        failed_names = {failed_names, failed_names == "" ? "" : " ", $sformatf("%0d", chain)};
      end
    end

    if (!unchained_known) begin
      unchained_note = ", scan flops on no chain not counted";
    end else if (unchained != 0) begin
      unchained_note = $sformatf(", %0d scan flops on no chain", unchained);
    end

    if (failed == 0 && unchained_note == "") begin
      $display("SCAN FLUSH PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains%s%s", failed, CHAINS,
               failed_names == "" ? "" : {" (", failed_names, ")"}, unchained_note);
      $error("scan flush failed");
    end
  endtask

endmodule
