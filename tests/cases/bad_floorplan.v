module bormio_cmp(pix_valid, pix_data, drv_valid, axi_awid, sns_valid, apb_psel, clk, scan_in, scan_out);
  input pix_valid;
  input [1:0] pix_data;
  output drv_valid;
  output [0:0] axi_awid;
  input sns_valid;
  input apb_psel;
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
endmodule
