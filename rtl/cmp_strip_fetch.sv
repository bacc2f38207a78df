// Strip fetcher: reads the next strip of all six maps into the strip stores.
module cmp_strip_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // display control
  input  logic         load_start,       // pulse: drop the load in progress, load load_strip
  input  logic [8:0]   load_strip,
  input  logic         load_stop,        // pulse: drop the load in progress
  input  logic         deadline_valid,
  input  logic [11:0]  pixels_left,      // before the strip's first line
  input  logic [131:0] map_base,         // map m at [22*m +: 22]
  output logic [5:0]   map_done,
  output logic [5:0]   map_error,
  output logic         idle,
  output logic         fetch_error,

  // AXI read, ID 0
  output logic         ar_valid,
  output logic [31:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic         urgent,
  input  logic         ar_ready,
  input  logic         r_valid,
  input  logic [63:0]  r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  // strip stores, port 0
  output logic [5:0]   store_write,
  output logic [53:0]  store_addr,       // map m at [9*m +: 9]
  output logic [191:0] store_data        // map m at [32*m +: 32]
);

  localparam int BUFFERS = 4;
  localparam logic [11:0] BURST_CYCLES = 12'd48;
  localparam logic [11:0] STRIP_CYCLES = 12'd2304;   // 48 bursts of 48 cycles

  logic fetch_clk;
  logic wake;

  assign wake = !idle || load_start || load_stop || r_valid;

  cmp_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (wake),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // BURST ORDER

  // Burst b of maps 0 to 5, then burst b + 1, so that consecutive bursts go to different maps.
  logic        load_active;
  logic [8:0]  strip;
  logic [2:0]  burst;
  logic [2:0]  map;
  logic [11:0] budget;                   // bursts not yet issued, times 48
  logic [1:0]  issue_ptr;
  logic        accept;
  logic        last_burst;
  logic        drop;

  logic [BUFFERS-1:0] buffer_busy;

  assign drop       = load_start || load_stop;
  assign ar_valid   = load_active && !buffer_busy[issue_ptr];
  assign accept     = ar_valid && ar_ready;
  assign last_burst = (burst == 3'd7) && (map == 3'd5);
  assign ar_len     = (burst == 3'd7) ? 8'd7 : 8'd15;
  assign urgent     = deadline_valid && (budget > pixels_left);

  logic [8:0]  strip_next;
  logic [2:0]  burst_next;
  logic [2:0]  map_next;
  logic [21:0] base_next;

  always_comb begin
    strip_next = strip;
    burst_next = burst;
    map_next   = map;
    if (load_start) begin
      strip_next = load_strip;
      burst_next = 3'd0;
      map_next   = 3'd0;
    end else if (accept) begin
      if (map == 3'd5) begin
        map_next   = 3'd0;
        burst_next = burst + 3'd1;
      end else begin
        map_next = map + 3'd1;
      end
    end
  end

  always_comb begin
    base_next = '0;
    for (int m = 0; m < 6; m++) begin
      if (map_next == 3'(m)) begin
        base_next = map_base[22*m +: 22];
      end
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      strip       <= 9'd0;
      burst       <= 3'd0;
      map         <= 3'd0;
      budget      <= 12'd0;
    end else begin
      strip <= strip_next;
      burst <= burst_next;
      map   <= map_next;
      if (load_start) begin
        load_active <= 1'b1;
        budget      <= STRIP_CYCLES;
      end else if (load_stop || (accept && last_burst)) begin
        load_active <= 1'b0;
        budget      <= 12'd0;
      end else if (accept) begin
        budget <= budget - BURST_CYCLES;
      end
    end
  end

  // The address follows the next state, so a new map base is used from the next burst on.
  always_ff @(posedge fetch_clk) begin
    ar_addr <= {base_next + 22'(strip_next), burst_next, 7'd0};
  end

  // BURST BUFFERS

  // Buffers are taken in issue order and filled in the same order, since ID 0 data returns in
  // order. A dropped burst still takes its beats, but writes nothing.
  logic [1:0]  fill_ptr;
  logic [63:0] buffer_data [BUFFERS][16];
  logic [BUFFERS-1:0] buffer_current;
  logic [BUFFERS-1:0] buffer_short;
  logic [BUFFERS-1:0] buffer_complete;
  logic [2:0]  buffer_map [BUFFERS];
  logic [2:0]  buffer_burst [BUFFERS];
  logic [BUFFERS-1:0] buffer_half;
  logic [4:0]  buffer_beats [BUFFERS];
  logic [5:0]  buffer_drained [BUFFERS];
  logic [BUFFERS-1:0] buffer_write;
  logic [BUFFERS-1:0] buffer_free;
  logic [31:0] buffer_word [BUFFERS];
  logic [8:0]  buffer_addr [BUFFERS];

  for (genvar j = 0; j < BUFFERS; j++) begin : gen_buffer
    logic [5:0] words;
    logic       filling;

    assign words   = buffer_short[j] ? 6'd16 : 6'd32;
    assign filling = r_valid && (fill_ptr == 2'(j));

    // one word a cycle, behind the beats that have arrived
    assign buffer_write[j] = buffer_busy[j] && buffer_current[j] && (buffer_drained[j] != words)
                          && (buffer_drained[j][5:1] < buffer_beats[j]);
    assign buffer_free[j]  = buffer_busy[j] && buffer_complete[j]
                          && (!buffer_current[j] || (buffer_drained[j] == words));
    assign buffer_word[j]  = buffer_drained[j][0] ? buffer_data[j][buffer_drained[j][4:1]][63:32]
                                                  : buffer_data[j][buffer_drained[j][4:1]][31:0];
    assign buffer_addr[j]  = {buffer_half[j], buffer_burst[j], buffer_drained[j][4:0]};

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_busy[j]     <= 1'b0;
        buffer_current[j]  <= 1'b0;
        buffer_complete[j] <= 1'b0;
        buffer_beats[j]    <= 5'd0;
        buffer_drained[j]  <= 6'd0;
      end else begin
        if (accept && (issue_ptr == 2'(j))) begin
          buffer_busy[j]     <= 1'b1;
          buffer_current[j]  <= !drop;
          buffer_complete[j] <= 1'b0;
          buffer_beats[j]    <= 5'd0;
          buffer_drained[j]  <= 6'd0;
        end else begin
          if (buffer_free[j]) begin
            buffer_busy[j] <= 1'b0;
          end
          if (drop) begin
            buffer_current[j] <= 1'b0;
          end
          if (filling) begin
            if (!buffer_beats[j][4]) begin
              buffer_beats[j] <= buffer_beats[j] + 5'd1;
            end
            if (r_last) begin
              buffer_complete[j] <= 1'b1;
            end
          end
          if (buffer_write[j]) begin
            buffer_drained[j] <= buffer_drained[j] + 6'd1;
          end
        end
      end
    end

    always_ff @(posedge fetch_clk) begin
      if (accept && (issue_ptr == 2'(j))) begin
        buffer_map[j]   <= map;
        buffer_burst[j] <= burst;
        buffer_half[j]  <= strip[0];
        buffer_short[j] <= (burst == 3'd7);
      end
      if (filling && !buffer_beats[j][4]) begin
        buffer_data[j][buffer_beats[j][3:0]] <= r_data;
      end
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr <= 2'd0;
      fill_ptr  <= 2'd0;
    end else begin
      if (accept) begin
        issue_ptr <= issue_ptr + 2'd1;
      end
      if (r_valid && r_last) begin
        fill_ptr <= fill_ptr + 2'd1;
      end
    end
  end

  // LOAD PROGRESS

  logic [3:0] bursts_done [6];
  logic       fill_current;
  logic [2:0] fill_map;

  assign fill_current = buffer_current[fill_ptr] && !drop;
  assign fill_map     = buffer_map[fill_ptr];
  assign fetch_error  = r_valid && (r_resp != 2'b00);

  for (genvar m = 0; m < 6; m++) begin : gen_progress
    logic finished;

    always_comb begin
      finished = 1'b0;
      for (int j = 0; j < BUFFERS; j++) begin
        if (buffer_free[j] && buffer_current[j] && (buffer_map[j] == 3'(m))) begin
          finished = 1'b1;
        end
      end
    end

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        bursts_done[m] <= 4'd0;
        map_error[m]   <= 1'b0;
      end else if (drop) begin
        bursts_done[m] <= 4'd0;
        map_error[m]   <= 1'b0;
      end else begin
        if (finished) begin
          bursts_done[m] <= bursts_done[m] + 4'd1;
        end
        if (fetch_error && fill_current && (fill_map == 3'(m))) begin
          map_error[m] <= 1'b1;
        end
      end
    end

    assign map_done[m] = (bursts_done[m] == 4'd8);
  end

  // STRIP STORE WRITE PORTS

  // At most one buffer of the load in progress holds a given map, so the ports need no arbiter.
  logic [5:0]  port_write;
  logic [53:0] port_addr;
  logic [191:0] port_data;

  always_comb begin
    port_write = '0;
    port_addr  = '0;
    port_data  = '0;
    for (int j = 0; j < BUFFERS; j++) begin
      for (int m = 0; m < 6; m++) begin
        if (buffer_write[j] && (buffer_map[j] == 3'(m))) begin
          port_write[m]          = 1'b1;
          port_addr[9*m +: 9]    = port_addr[9*m +: 9] | buffer_addr[j];
          port_data[32*m +: 32]  = port_data[32*m +: 32] | buffer_word[j];
        end
      end
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= '0;
    end else begin
      store_write <= port_write;
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int m = 0; m < 6; m++) begin
      if (port_write[m]) begin
        store_addr[9*m +: 9]   <= port_addr[9*m +: 9];
        store_data[32*m +: 32] <= port_data[32*m +: 32];
      end
    end
  end

  assign idle = !load_active && !(|buffer_busy) && !(|store_write);

endmodule
