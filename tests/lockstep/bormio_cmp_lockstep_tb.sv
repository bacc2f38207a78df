module bormio_cmp_lockstep_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 10.25;      // pclk edges drift across clk and never meet its edges
  localparam int  READ_LATENCY = 12;         // edges from AR handshake to the first R beat
  localparam int  RESPONSE_DELAY = 5;        // edges from the last W beat to its B
  localparam int  LINE = 960;
  localparam int  ROWS = 1080;
  localparam int  STRIP_PIXELS = 4 * LINE;
  localparam int  SENSE_VALUES = 3840;

  // PLAN
  // Edges are counted from the first rising edge of clk. Frame starts are the edges that sample
  // pix_sof.

  localparam longint SHORT_START = 12_000;
  localparam longint SHORT_PERIOD = 20_000;
  localparam int     SHORT_FRAMES = 6;
  localparam int     SHORT_LINES = 12;
  localparam int     BREAK_LINES = 3;
  localparam int     RESTART_FRAME = 3;
  localparam int     JOB_FRAME = 4;
  localparam longint FULL_START = SHORT_START + SHORT_FRAMES * SHORT_PERIOD;
  localparam longint NEXT_START = FULL_START + ROWS * LINE;
  localparam int     NEXT_LINES = 12;
  localparam longint END_EDGE = NEXT_START + NEXT_LINES * LINE + 1_500;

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

  // CLOCKS

  longint edges = 0;                         // rising edges of clk so far

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #2.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Returns at the first falling edge of clk after the given edge.
  task automatic wait_edge(longint target);
    do begin
      @(negedge clk);
    end while (edges < target);
  endtask

  // CONTENT

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h2C1B_3C6D + b * 32'h297A_2D39 + 32'h68E3_1DA4;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Codes keep q at 0 to 3 so that most blocks stay inside the value range.
  function automatic logic [31:0] dram_code(logic [31:0] address);
    logic [31:0] code;
    code = mix(address, 32'h5eed_c0de);
    code[2] = 1'b0;
    return code;
  endfunction

  function automatic logic [9:0] grid_point(int grid, int word, int colour);
    logic [31:0] h;
    h = mix(32'(word), 32'(grid * 3 + colour));
    if (grid == 0) begin
      return 10'(int'(h % 160) - 80);
    end
    return 10'(448 + int'(h % 128));
  endfunction

  function automatic logic [31:0] grid_word(int grid, int word);
    return {2'b00, grid_point(grid, word, 2), grid_point(grid, word, 1), grid_point(grid, word, 0)};
  endfunction

  function automatic logic [35:0] pixel_word(int frame, int y, int x);
    logic [31:0] low;
    logic [31:0] high;
    low = mix(32'(frame * ROWS + y), 32'(x));
    high = mix(low, 32'(frame));
    return {high[3:0], low};
  endfunction

  function automatic logic [15:0] sense_value(int job, int map, int index);
    logic [31:0] h;
    h = mix(32'(job), 32'(index));
    if (map < 3) begin
      return 16'(int'(h % 601) - 300);
    end
    return 16'(1700 + int'(h % 701));
  endfunction

  // LOGS

  int     cycle_log;
  int     axi_log;
  string  defines = "";
  int     frame_starts = 0;
  int     apb_errors = 0;
  int     jobs_armed = 0;

  initial begin
    string cycle_path;
    string axi_path;
`ifdef CMP_FRAME_EVENT
    defines = {defines, " CMP_FRAME_EVENT"};
`endif
`ifdef CMP_FAST_GRADE
    defines = {defines, " CMP_FAST_GRADE"};
`endif
`ifdef CMP_RENC_WITHDRAW
    defines = {defines, " CMP_RENC_WITHDRAW"};
`endif
    if (!$value$plusargs("cycle_log=%s", cycle_path) || !$value$plusargs("axi_log=%s", axi_path)) begin
      $fatal(1, "+cycle_log=FILE and +axi_log=FILE are required");
    end
    cycle_log = $fopen(cycle_path, "w");
    axi_log = $fopen(axi_path, "w");
    if (cycle_log == 0 || axi_log == 0) begin
      $fatal(1, "cannot open the logs");
    end
    $fdisplay(cycle_log, "# lockstep cycles defines%s", defines);
    $fdisplay(cycle_log, "# columns cycle running quiet drv_valid drv_sof drv_sol drv_data",
              " axi_arvalid axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_rready",
              " axi_awvalid axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst",
              " axi_wvalid axi_wdata axi_wstrb axi_wlast axi_bready",
              " sns_ready irq scan_out apb_pready apb_pslverr apb_prdata apb_paddr apb_pwrite",
              " ctrl status events irq_en job progress map_base0 map_base1 map_base2 map_base3",
              " map_base4 map_base5");
    $fdisplay(axi_log, "# lockstep axi defines%s", defines);
  end

  // AXI SLAVE
  // A memory with fixed latencies. Read bursts return in AR order with their beats back to back,
  // and the ready pattern follows the edge count alone.

  typedef struct {
    logic [3:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    longint      due;
  } read_burst_t;

  typedef struct {
    logic [31:0] address;
    logic [7:0]  length;
  } write_burst_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strobe;
    logic        last;
  } write_beat_t;

  typedef struct {
    longint      due;
    logic [1:0]  response;
  } response_t;

  logic [63:0]  memory [bit [28:0]];
  read_burst_t  reads [$];
  write_burst_t write_bursts [$];
  write_beat_t  write_beats [$];
  response_t    responses [$];
  int           read_beat = 0;
  int           write_beat = 0;
  logic [31:0]  read_fault = '1;             // ID 1 beat answered with SLVERR
  logic [31:0]  write_fault = '1;            // burst answered with SLVERR

  function automatic logic [63:0] dram_beat(logic [31:0] address);
    if (memory.exists(address[31:3])) begin
      return memory[address[31:3]];
    end
    return {dram_code({address[31:3], 3'b100}), dram_code({address[31:3], 3'b000})};
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rid     <= '0;
      axi_rdata   <= '0;
      axi_rresp   <= '0;
      axi_rlast   <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bid     <= '0;
      axi_bresp   <= '0;
    end else begin
      longint now;
      now = edges + 1;

      // handshakes of this edge
      if (axi_arvalid && axi_arready) begin
        reads.push_back('{axi_arid, axi_araddr, axi_arlen, now + READ_LATENCY});
        $fdisplay(axi_log, "%0d AR %h %h %h %h %h", now, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
      end
      if (axi_rvalid && axi_rready) begin
        $fdisplay(axi_log, "%0d R %h %h %h %b", now, axi_rid, axi_rdata, axi_rresp, axi_rlast);
        if (axi_rlast) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (axi_awvalid && axi_awready) begin
        write_bursts.push_back('{axi_awaddr, axi_awlen});
        $fdisplay(axi_log, "%0d AW %h %h %h %h %h", now, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
      end
      if (axi_wvalid && axi_wready) begin
        write_beats.push_back('{axi_wdata, axi_wstrb, axi_wlast});
        $fdisplay(axi_log, "%0d W %h %h %b", now, axi_wdata, axi_wstrb, axi_wlast);
      end
      if (axi_bvalid && axi_bready) begin
        $fdisplay(axi_log, "%0d B %h %h", now, axi_bid, axi_bresp);
        void'(responses.pop_front());
      end

      // write beats into memory once their burst address is known
      while (write_bursts.size() != 0 && write_beats.size() != 0) begin
        logic [31:0] address;
        logic [63:0] word;
        write_beat_t beat;
        beat = write_beats.pop_front();
        address = write_bursts[0].address + 32'(8 * write_beat);
        word = dram_beat(address);
        for (int lane = 0; lane < 8; lane++) begin
          if (beat.strobe[lane]) begin
            word[8*lane +: 8] = beat.data[8*lane +: 8];
          end
        end
        memory[address[31:3]] = word;
        if (beat.last || write_beat == int'(write_bursts[0].length)) begin
          responses.push_back('{now + RESPONSE_DELAY, (write_bursts[0].address == write_fault) ? 2'b10 : 2'b00});
          void'(write_bursts.pop_front());
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // outputs for the next edge
      if (reads.size() != 0 && now + 1 >= reads[0].due) begin
        logic [31:0] address;
        address = reads[0].address + 32'(8 * read_beat);
        axi_rvalid <= 1'b1;
        axi_rid    <= reads[0].id;
        axi_rdata  <= dram_beat(address);
        axi_rresp  <= (reads[0].id == 4'd1 && address == read_fault) ? 2'b10 : 2'b00;
        axi_rlast  <= read_beat == int'(reads[0].length);
      end else begin
        axi_rvalid <= 1'b0;
      end
      if (responses.size() != 0 && now + 1 >= responses[0].due) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= 4'd1;
        axi_bresp  <= responses[0].response;
      end else begin
        axi_bvalid <= 1'b0;
      end
      axi_arready <= ((now + 1) % 13) != 6;
      axi_awready <= ((now + 1) % 7) != 2;
      axi_wready  <= ((now + 1) % 9) != 4;
    end
  end

  // CYCLE LOG
  // Every falling edge of clk from reset release on records the state after the rising edge
  // before it.

  logic        logging = 1'b0;
  logic        running;
  logic        quiet;
  logic [31:0] reg_ctrl;
  logic [31:0] reg_status;
  logic [31:0] reg_events;
  logic [31:0] reg_irq_en;
  logic [31:0] reg_job;
  logic [31:0] reg_progress;
  logic [31:0] reg_map_base [6];

  always_comb begin
    reg_ctrl     = {30'h0, dut.u_regs.renc_en_q, dut.u_regs.disp_en_q};
    reg_status   = {26'h0, dut.u_regs.draining, dut.u_regs.job_busy, dut.u_regs.sense_busy,
                    dut.u_regs.comp_active, dut.u_regs.renc_idle, dut.u_regs.disp_idle};
    reg_events   = 32'(dut.u_regs.events_q);
    reg_irq_en   = 32'(dut.u_regs.irq_en_q);
    reg_job      = {7'h0, dut.u_regs.job_weight_q, 3'h0, dut.u_regs.job_strip_q, 1'b0, dut.u_regs.job_map_q};
    reg_progress = {7'h0, dut.u_regs.strip_shown, 8'h0, dut.u_regs.blocks_done};
    for (int m = 0; m < 6; m++) begin
      reg_map_base[m] = {dut.u_regs.map_base_q[22*m +: 22], 10'h0};
    end
  end

  // A job runs from its arm until the re-encoder is idle. The bus is quiet with the fetcher idle
  // and nothing open on any channel.
  always @(negedge clk) begin
    if (logging) begin
      running = dut.u_regs.job_busy || !dut.u_regs.renc_idle;
      quiet = dut.fetch_idle && reads.size() == 0 && write_bursts.size() == 0 && write_beats.size() == 0
              && responses.size() == 0 && !axi_arvalid && !axi_awvalid && !axi_wvalid;
      $fdisplay(cycle_log, "%0d %b %b %b %b %b %h %b %h %h %h %h %h %b %b %h %h %h %h %h %b %h %h %b %b %b %b %h %b %b %h %h %b %h %h %h %h %h %h %h %h %h %h %h %h",
                edges, running, quiet, drv_valid, drv_sof, drv_sol, drv_data,
                axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready,
                axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready,
                sns_ready, irq, scan_out, apb_pready, apb_pslverr, apb_prdata, apb_paddr, apb_pwrite,
                reg_ctrl, reg_status, reg_events, reg_irq_en, reg_job, reg_progress,
                reg_map_base[0], reg_map_base[1], reg_map_base[2], reg_map_base[3],
                reg_map_base[4], reg_map_base[5]);
    end
  end

  // Where each MAP_BASE write lands against the nearest compensated frame start of the plan.
  function automatic longint nearest_start(longint at);
    longint starts [$];
    longint best;
    for (int k = 0; k < SHORT_FRAMES; k++) begin
      starts.push_back(SHORT_START + k * SHORT_PERIOD);
    end
    starts.push_back(FULL_START);
    starts.push_back(NEXT_START);
    best = starts[0];
    foreach (starts[k]) begin
      if ((at > starts[k] ? at - starts[k] : starts[k] - at) < (at > best ? at - best : best - at)) begin
        best = starts[k];
      end
    end
    return best;
  endfunction

  logic [31:0] base_seen [6] = '{default: '0};

  always @(negedge clk) begin
    if (logging) begin
      for (int m = 0; m < 6; m++) begin
        if (reg_map_base[m] !== base_seen[m]) begin
          longint start;
          start = nearest_start(edges);
          $display("MAP_BASE %0d = %h at edge %0d, frame start %0d %s %0d", m, reg_map_base[m], edges, start,
                   edges < start ? "-" : "+", edges < start ? start - edges : edges - start);
          base_seen[m] = reg_map_base[m];
        end
      end
    end
  end

  // PIXEL STREAM
  // A value driven after edge e is sampled at edge e + 1.

  task automatic slot(logic valid, logic sof, logic sol, logic [35:0] data);
    @(negedge clk);
    pix_valid = valid;
    pix_sof   = sof;
    pix_sol   = sol;
    pix_data  = data;
    if (valid && sof) begin
      frame_starts++;
    end
  endtask

  task automatic blank_until(longint start);
    if (edges + 2 > start) begin
      $error("pixel plan late: frame start %0d planned, edge %0d now", start, edges);
    end
    while (edges + 2 < start) begin
      slot(1'b0, 1'b0, 1'b0, pixel_word(0, 0, int'(edges)));
    end
  endtask

  // A bubble falls before every pixel whose position hits the pattern, when one is given.
  task automatic frame(int index, int lines, int bubble_every);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < LINE; x++) begin
        if (bubble_every != 0 && (x * 7 + y) % bubble_every == 3) begin
          slot(1'b0, 1'b0, 1'b0, ~pixel_word(index, y, x));
        end
        slot(1'b1, y == 0 && x == 0, x == 0, pixel_word(index, y, x));
      end
    end
  endtask

  initial begin : pixels
    slot(1'b0, 1'b0, 1'b0, '0);

    // Short frames end with a pix_sof out of place, which stops compensation and reloads strip 0.
    for (int k = 0; k < SHORT_FRAMES; k++) begin
      blank_until(SHORT_START + k * SHORT_PERIOD);
      frame(2 * k, SHORT_LINES, 61);
      frame(2 * k + 1, BREAK_LINES, 0);
    end

    blank_until(FULL_START);
    frame(100, ROWS, 0);
    frame(101, NEXT_LINES, 0);
    forever begin
      slot(1'b0, 1'b0, 1'b0, '0);
    end
  end

  // SENSE LINK
  // A value is taken at the rising edge after a falling edge that saw sns_ready high.

  event sense_start;
  int   sense_job;
  int   sense_map;

  initial begin : sense
    sns_valid = 1'b0;
    sns_last  = 1'b0;
    sns_data  = '0;
    forever begin
      int index;
      logic ready;
      @(sense_start);
      index = 0;
      ready = 1'b0;
      while (index < SENSE_VALUES) begin
        @(negedge clk);
        if (sns_valid && ready) begin
          index++;
        end
        sns_valid = index < SENSE_VALUES;
        sns_last  = index == SENSE_VALUES - 1;
        sns_data  = sense_value(sense_job, sense_map, index);
        ready     = sns_ready;
      end
      sns_valid = 1'b0;
      sns_last  = 1'b0;
    end
  end

  // APB

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EVENTS = 12'h008;
  localparam logic [11:0] IRQ_EN = 12'h00C;
  localparam logic [11:0] JOB = 12'h010;
  localparam logic [11:0] CMD = 12'h014;
  localparam logic [11:0] PROGRESS = 12'h018;
  localparam logic [11:0] MAP_BASE = 12'h020;
  localparam logic [11:0] GRID0 = 12'h400;
  localparam logic [11:0] GRID1 = 12'h800;

  logic [31:0] base [6];                     // what software last wrote

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 200) begin
        $fatal(1, "APB access to %h never ended", address);
      end
    end while (!apb_pready);
    rdata = apb_prdata;
    if (apb_pslverr) begin
      apb_errors++;
      $display("PSLVERR on the %s of %h at edge %0d", write ? "write" : "read", address, edges);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, address, data, unused);
  endtask

  task automatic read_reg(logic [11:0] address);
    logic [31:0] unused;
    apb(1'b0, address, 32'h0, unused);
  endtask

  function automatic logic [31:0] other_base(int map, int step);
    return 32'h1000_0000 + 32'(step % 4) * 32'h0100_0000 + 32'(map) * 32'h0010_0000;
  endfunction

  // A MAP_BASE write launched at the given offset from a frame start, or at once when the
  // previous access is still running.
  task automatic base_write_at(longint start, int offset, int map, int step);
    wait_edge(start + offset);
    base[map] = other_base(map, step);
    write_reg(MAP_BASE + 12'(4 * map), base[map]);
  endtask

  task automatic arm_job(int map, int strip, int weight);
    write_reg(EVENTS, 32'h0000_01FF);
    write_reg(JOB, {7'h0, 9'(weight), 3'h0, 9'(strip), 1'b0, 3'(map)});
    sense_job = jobs_armed;
    sense_map = map;
    jobs_armed++;
    write_reg(CMD, 32'h1);
    -> sense_start;
  endtask

  initial begin : software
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
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    logging = 1'b1;

    // SET-UP
    for (int w = 0; w < 256; w++) begin
      write_reg(GRID0 + 12'(4 * w), grid_word(0, w));
      write_reg(GRID1 + 12'(4 * w), grid_word(1, w));
    end
    for (int m = 0; m < 6; m++) begin
      base[m] = other_base(m, 0);
      write_reg(MAP_BASE + 12'(4 * m), base[m]);
    end
    write_reg(IRQ_EN, 32'h0000_01FF);
    write_reg(CTRL, 32'h3);
    if (edges > SHORT_START - 2_000) begin
      $error("set-up ran to edge %0d, too close to the first frame", edges);
    end

    // SHORT FRAMES
    // Offsets are launch edges from the frame start, and each write lands 5 to 7 edges later.
    for (int k = 0; k < SHORT_FRAMES; k++) begin
      longint start;
      start = SHORT_START + k * SHORT_PERIOD;
      case (k)
        0: begin
          base_write_at(start, -40, 0, 1);
          base_write_at(start, 15, 4, 1);
          base_write_at(start, 45, 5, 1);
          base_write_at(start, 300, 2, 1);
          base_write_at(start, 760, 3, 1);
        end
        1: begin
          base_write_at(start, -9, 0, 2);
          base_write_at(start, 14, 1, 1);
          base_write_at(start, 37, 4, 2);
          base_write_at(start, 59, 5, 2);
          base_write_at(start, 1_500, 1, 2);
        end
        2: begin
          base_write_at(start, -3, 1, 3);
          base_write_at(start, 20, 2, 2);
          base_write_at(start, 42, 3, 2);
          base_write_at(start, 690, 0, 3);
          base_write_at(start, 2_500, 5, 3);
        end
        RESTART_FRAME: begin
          // display restart with new bases, after the pix_sof out of place
          wait_edge(start + 14_700);
          write_reg(CTRL, 32'h2);
          wait_edge(start + 15_400);
          read_reg(STATUS);
          base_write_at(start, 15_500, 0, 0);
          base_write_at(start, 15_520, 3, 3);
          write_reg(CTRL, 32'h3);
        end
        JOB_FRAME: begin
          // The job's reads meet the strip 1 load, and no base changes while it runs.
        end
        default: begin
          base_write_at(start, -20, 3, 0);
          base_write_at(start, 2, 2, 3);
          base_write_at(start, 24, 0, 1);
          base_write_at(start, 46, 4, 3);
          base_write_at(start, 68, 5, 0);
        end
      endcase
      if (k + 1 == JOB_FRAME) begin
        wait_edge(start + SHORT_PERIOD - 3_600);
        arm_job(2, 100, 200);
      end
      wait_edge(start + SHORT_PERIOD - 1_000);
      read_reg(EVENTS);
      read_reg(PROGRESS);
      write_reg(EVENTS, 32'h0000_01FF);
    end

    // FULL FRAME
    wait_edge(FULL_START + 30_000);
    arm_job(1, 200, 128);
    wait_edge(FULL_START + 33_000);
    read_reg(PROGRESS);
    read_reg(STATUS);
    wait_edge(FULL_START + 36_000);
    read_reg(EVENTS);

    // The second job meets a read error and a write error.
    wait_edge(FULL_START + 80_000);
    read_fault  = base[4] + 32'(230 * 1024 + 8 * 37);
    write_fault = base[4] + 32'(230 * 1024 + 3 * 128);
    arm_job(4, 230, 256);
    wait_edge(FULL_START + 83_500);
    read_reg(PROGRESS);
    read_reg(EVENTS);

    // Bases for the next frame, written in strip 268 after the load of strip 269.
    wait_edge(FULL_START + 268 * STRIP_PIXELS + 1_000);
    read_reg(PROGRESS);
    for (int m = 0; m < 6; m++) begin
      base[m] = other_base(m, 2);
      write_reg(MAP_BASE + 12'(4 * m), base[m]);
    end
    read_reg(PROGRESS);

    // Writes about the next frame start, one of them a clearing write to EVENTS.
    wait_edge(NEXT_START - 200);
    write_reg(EVENTS, 32'h0000_01FF);
    wait_edge(NEXT_START - 9);
    write_reg(EVENTS, 32'h0000_0100);
    base_write_at(NEXT_START, 10, 0, 3);
    base_write_at(NEXT_START, 40, 5, 3);
    base_write_at(NEXT_START, 3_000, 2, 0);
    read_reg(EVENTS);

    wait_edge(END_EDGE);
    $fdisplay(cycle_log, "# end cycles %0d planned %0d frame_starts %0d jobs %0d apb_errors %0d", edges, END_EDGE,
              frame_starts, jobs_armed, apb_errors);
    $fdisplay(axi_log, "# end");
    $fclose(cycle_log);
    $fclose(axi_log);
    $display("lockstep run: %0d edges, %0d frame starts, %0d jobs, %0d PSLVERR", edges, frame_starts,
             jobs_armed, apb_errors);
    $finish;
  end

endmodule
