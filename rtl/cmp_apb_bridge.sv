// APB slave in pclk with a four-phase request and acknowledge into clk.
module cmp_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // STATE

  logic        request_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] write_data_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        ack_pclk;
  logic        alive_pclk;
  logic        open_transfer;                // selected and not yet answered
  logic        launch;
  logic        answer;
  logic        refuse;

  logic        request_clk;
  logic        alive_q;                      // a request has been seen low since rst_n
  logic        ack_q;
  logic        busy_q;                       // access in cmp_regs
  logic        wanted_q;                     // its request is still held
  logic        bus_valid_q;
  logic        bus_write_q;
  logic [11:2] bus_addr_q;
  logic [31:0] bus_wdata_q;
  logic [31:0] read_data_q;
  logic        error_q;
  logic        accept;

  // PCLK SIDE

  // clk-side flags, both held high through presetn so that nothing is launched
  // or refused until their real values have crossed
  cmp_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_sync_pclk (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({alive_q, ack_q}),
    .q     ({alive_pclk, ack_pclk})
  );

  // A transfer is launched as early as its setup phase. A new request goes out only
  // while the returned acknowledge is low, so it never meets an old acknowledge.
  assign open_transfer = apb_psel && !request_q && !pready_q;
  assign launch        = open_transfer && alive_pclk && !ack_pclk;
  assign answer        = request_q && ack_pclk;
  assign refuse        = ((open_transfer && apb_penable) || (request_q && !ack_pclk)) && !alive_pclk;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= answer || refuse;

      if (launch) begin
        request_q <= 1'b1;
      end else if (answer || refuse) begin
        request_q <= 1'b0;
      end

      if (answer) begin
        pslverr_q <= error_q;
      end else if (refuse) begin
        pslverr_q <= 1'b1;
      end
    end
  end

  // Payload and read data change only at a launch or an answer, so a reset of
  // either side never exposes a partly cleared address or data.
  always_ff @(posedge pclk) begin
    if (launch) begin
      write_q      <= apb_pwrite;
      address_q    <= apb_paddr[11:2];
      write_data_q <= apb_pwdata;
    end

    if (answer) begin
      prdata_q <= read_data_q;
    end else if (refuse) begin
      prdata_q <= 32'h0;
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // CLK SIDE

  // The request reads high through rst_n, so a request left over from before the
  // reset is never taken as a new one.
  cmp_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_clk)
  );

  assign accept = alive_q && request_clk && !ack_q && !busy_q;

  // A request withdrawn by presetn while its access is in flight gets no
  // acknowledge, because the pclk side may already have launched the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_q     <= 1'b0;
      ack_q       <= 1'b0;
      busy_q      <= 1'b0;
      wanted_q    <= 1'b0;
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= accept;

      if (!request_clk) begin
        alive_q <= 1'b1;
      end

      if (accept) begin
        busy_q <= 1'b1;
      end else if (bus_done) begin
        busy_q <= 1'b0;
      end

      if (accept) begin
        wanted_q <= 1'b1;
      end else if (bus_done || !request_clk) begin
        wanted_q <= 1'b0;
      end

      if (bus_done && wanted_q && request_clk) begin
        ack_q <= 1'b1;
      end else if (!request_clk) begin
        ack_q <= 1'b0;
      end
    end
  end

  // payload into clk, response out
  always_ff @(posedge clk) begin
    if (accept) begin
      bus_write_q <= write_q;
      bus_addr_q  <= address_q;
      bus_wdata_q <= write_data_q;
    end

    if (bus_done) begin
      read_data_q <= bus_rdata;
      error_q     <= bus_error;
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_write = bus_write_q;
  assign bus_addr  = bus_addr_q;
  assign bus_wdata = bus_wdata_q;

endmodule
