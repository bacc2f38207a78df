# DELAYED MACRO CLOCKS
# The base grids' read-port clocks sit on early leaves, 2.2 ns before the display control and
# fetcher registers that drive their selects and addresses, and the second attempt's worst path
# (fetcher buffer_busy to base grid 0 csb1) read -0.317 ns in sign-off. Two clkbuf_2 add about
# 0.6 ns at ss. Their read data keeps over 4.0 ns of setup slack, and their inputs over 0.56 ns of
# hold at ff.
FAST_DELAYED_CLOCK_PINS = u_base_grid_0.u_macro/clk1 u_base_grid_1.u_macro/clk1
FAST_DELAY_BUFFER = sky130_fd_sc_hd__clkbuf_2
FAST_DELAY_STAGES = 2

# DELAYED INPUT
# The AXI master's B-channel registers sit on a leaf 0.41 ns after the reference pin of the AXI
# input budget, and the routed ECO repairs hold at ff alone. At tt axi_bvalid reached five of
# their enables 0.8 ps early in sign-off. One buf_2 in front of all six enables adds about 0.1 ns,
# and the path keeps over 0.9 ns of setup at ss. With five alone, the lighter input net brought the
# sixth 48 ps early.
FAST_DELAYED_INPUT_PINS = u_axi_master.b_id_q[0]/DE u_axi_master.b_id_q[1]/DE u_axi_master.b_id_q[2]/DE \
                          u_axi_master.b_id_q[3]/DE u_axi_master.renc_b_resp[0]/DE u_axi_master.renc_b_resp[1]/DE
FAST_INPUT_DELAY_BUFFER = sky130_fd_sc_hd__buf_2
