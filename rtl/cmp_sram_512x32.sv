// 512x32 two-port SRAM with registered read data on both ports.
module cmp_sram_512x32 (
  input  logic        clk,
  // port 0, read and write
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  // port 1, read
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // The macro drives dout after the falling edge, so these registers have half a cycle
  // and are placed at the dout pins.
  always_ff @(posedge clk) begin
    dout0_q <= dout0;
    dout1_q <= dout1;
  end

  assign rdata0 = dout0_q;
  assign rdata1 = dout1_q;

endmodule
