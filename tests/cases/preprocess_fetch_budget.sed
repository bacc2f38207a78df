/^  localparam logic \[11:0\] BURST_CYCLES = 12'd48;$/c\
`ifdef CMP_FAST_GRADE\
  localparam logic [11:0] BURST_CYCLES = 12'd44;\
`else\
  localparam logic [11:0] BURST_CYCLES = 12'd48;\
`endif
