Runs
====

All runs are of the full design at K = 3 on sky130hd, 100 MHz, on 8 threads.

=========================  ==========  =========  ========  ========  ===========  =====  ==========
Run                        Stage       WNS (ns)   TNS (ns)  Hold      Overflow     DRC    Die (mm2)
=========================  ==========  =========  ========  ========  ===========  =====  ==========
trial, K = 4, commit 0a5158b  placement   -12.44     -1402.8   n/a       n/a          n/a    6.76
trial, commit 6e0337c      placement   -0.95      -16.0     n/a       n/a          n/a    6.76
flow, commit 603407c       placement   -3.75      -19.9     n/a       n/a          n/a    6.76
flow, commit 603407c       clock tree  +0.23      0         +0.150    n/a          n/a    6.76
flow, commit 603407c       routed      +0.28      0         +0.096    0            0      6.76
sign-off, commit 603407c   whole run   +0.32      n/a       -2.80     n/a          0      6.76
=========================  ==========  =========  ========  ========  ===========  =====  ==========

Placement slack is before timing repair, with ideal clocks. The routed figures are the flow's own
extraction; the sign-off figures are its extraction at every corner and mode (hold -2.80 ns is shift
mode at ss, see below).

Trial placement
---------------

The first placement of the K = 4 netlist missed by 12.4 ns on the re-encoder's bilinear base, where
one column select fanned out to hundreds of product bits before a long carry chain, and by 7.6 ns on
its vertical step. The re-encoder was split to four adder levels a stage, with duplicated selects.
The next trial missed by 0.95 ns, and 0.75 ns of it was the gain grid's read data crossing more than
1 mm to the decode streams before a subtract. That word now passes one more register. After the
clock tree and repair the design met setup and hold in the functional mode.

Sign-off, commit 603407c
------------------------

The whole sign-off run passed 23 checks, including bench, coverage (99.5% lines, 99.2% branches),
mutants, equivalence, rtl, crossings, routing, antenna, DRC and LVS. It failed:

- slack: shift mode only. ``u_apb_bridge.write_data_q[25]`` to ``bus_wdata_q[25]`` missed hold by
  2.80 ns, because the shift constraints timed pclk to clk as synchronous across trees of different
  insertion delay, and the APB outputs missed output hold by 2.32 ns against clk. The shift
  constraints now time APB against pclk and leave out pclk-to-clk hold. A sign-off run of slack
  alone on the same layout then passed all 45 items.
- electrical: 85 pins over the 0.5 ns slew limit at ss, worst 0.647 ns.
- gatesim, power, ir: the bench required ``scan_out`` low, which the stitched netlist breaks. The
  check was wrong against the interface specification and is removed.
- structure: the lockup latch was not listed. It is now.
- record: no row yet in runs/signoff.csv.
