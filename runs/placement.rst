Placement at RTL freeze
=======================

Runs of the placement stage on commits 8b88e62 to 6447dd0, K = 3, 8 threads, figures from
``build/flow/3_place.log`` and ``check-floorplan``.

Worst paths
-----------

Before this round the placed design missed setup by 3.75 ns on the APB read path, from the
bridge's address register through the response mux to ``u_regs.rdata_q``. The mux had met the
base-grid words at the grid macros, more than a millimetre east of the bridge, so the select
travelled there and back through an ``a21oi_1`` with 3.4 ns of slew::

    u_apb_bridge.bus_addr_q[4]   (190, 2802)   0.939
    _097469_/Y a21oi_1           (586, 2633)   6.727   slew 3.434
    _097716_/Y a21boi_4          (1190, 3144)  9.730
    u_regs.rdata_q[25]/D         (276, 2421)  12.523   slack -3.751

The grid word now passes a register of its own before the mux (commit 8b88e62), and a grid read
answers one cycle later. The next placement's worst path was the re-encoder's old decoded value
(``u_reencode.base[72]`` to ``decoded[77]``, -3.0 ns), where timing-driven placement had strung
fifteen pairs of inverters along an 8-bit ripple carry. A path like this is mended by sizing and
buffering, not by a new pipeline stage, so placement now ends with the setup repair that a place
optimization makes (commit cea2d57). Its report from before the repair is kept.

=====================================  =============  ============  ===========
Placement                              WNS before     WNS after     Design area
                                       repair (ns)    repair (ns)   (um2)
=====================================  =============  ============  ===========
commit 603407c (previous session)      -3.751         n/a           4,797,028
commit 8b88e62, grid word registered   -3.005         n/a           4,791,467
commit cea2d57, setup repair added     -2.826         +0.413        4,783,422
commit 6447dd0, constant trees fixed   -2.826         +0.261        4,782,631
=====================================  =============  ============  ===========

Slack is at ss with ideal clocks, 0.3 ns of uncertainty and the scan flip-flops and clock gates in.
The placed timing is therefore within 5% of the period. The worst paths after repair are in the
re-encoder's candidates (squares and inverse transform) and in the decode streams' column terms.

Scan chain check
----------------

With the setup repair in, the floorplan check reported chains 0 and 1 broken and 5,062 flops on no
chain. The chains were whole: repair had put a ``bufbuf_16`` on a chain net, and the check followed
only ``buf``, ``clkbuf`` and ``inv`` cells. It now follows every buffer, inverter and delay cell of
the kit, and reads eight chains of 3,055 and 3,056 flops (spread 0.03%). The scan shift simulation
confirms them.

Constant trees
--------------

A slack and electrical sign-off run (see the routed ECO record) found 66 pins over the slew limit
at ss, worst 1.186 ns, all on nets that carried a constant. Timing-driven placement had spread
the values of two tie cells over the die through trees of buffers and inverters, up to eight deep,
and the flow's timing treats such nets as constant and left their slew alone::

    rebuffer90 <- rebuffer89 (inv_4) <- rebuffer88 (inv_6) <- ... <- rebuffer1_50774 (conb_1)

Placement now deletes such trees (103 buffers and inverters), ties each tree net that has loads,
and lets ``repair_tie_fanout`` give every load a tie of its own.
