Late kit update by ECO
======================

The foundry's late kit update bans the dlygate and dlymetal delay cells and every drive-16 cell, and
raises wire capacitance 12% on met1 to met3 and 8% on met4 and met5. We took it by ECO on the
signed-off frozen layout (``6_final``, DEF sha256 f148db07...), with ``make kit-eco`` at commit
042569f (final DEF sha256 4d24797d...). That build ran with the ECO's folder moved aside
(``KIT_ECO_DIR`` set on the command line) while sign-off judged an earlier layout, and was moved to
``build/kit_eco`` afterwards. Every figure here uses the scaled extraction rules unless it says otherwise. The ECO's own
sign-off configuration is ``signoff/bormio_cmp_eco.toml``.

Set-up from the kit
-------------------

``make kit-setup`` (``eco/kit_setup.py``) reads the installed kit in place and writes its products to
``build/kit_eco``, with a manifest of every input and output and its sha256.

- Banned list, from the Liberty cell names: 16 cells (three dlygate, three dlymetal, six drive-16
  and four lpflow drive-16). The ECO's dont-use list adds the eight clkdlybuf4s cells, which are never
  used as stand-ins.
- Scaled copies of the three OpenRCX rule sets that sign-off reads (min, nom, max). The rules count
  li1 as layer 1, so layers 2 to 4 (met1 to met3) take 1.12 and layers 5 and 6 (met4, met5) take 1.08.
  The coupling and fringe columns of the OVER, UNDER, DIAGUNDER and OVERUNDER tables are scaled, and
  the resistance column and the RESOVER tables are left alone. 730 of the 1,184 rows of each file
  change. The platform's pattern rules and the layer RC for estimates are scaled the same way.
- ``make kit-rcx-check`` extracts the three longest nets of each layer with the kit's and the scaled
  rules. The mean ratio is 1.120 to 1.121 on met1 to met3 and 1.082 to 1.088 on met4 and met5 at
  every corner. Nets on met4 and met5 read a little over 1.08 because about a fifth of their
  capacitance lies in the tables of the layers below them. The check fails on an unscaled copy of
  the max rules (``kit-rcx-check-negative``, five FAIL lines at a ratio of 1.0000).

Damage on the frozen layout
---------------------------

Sign-off's slack, electrical and clock checks ran first on the unchanged frozen layout with the
scaled rules at every corner and mode (``signoff run signoff/bormio_cmp_eco.toml --only
slack,electrical,clocks -D layout=build/flow/6_final``). All three passed:

=============================  ===================  ===================
Figure                         Kit's rules          Scaled rules
=============================  ===================  ===================
Setup at ss (func)             +0.264 ns            +0.139 ns
Hold at ff (func and shift)    +0.144 ns            +0.146 ns
Hold at tt                     +0.279 ns            +0.283 ns
Setup at ss (shift)            +11.619 ns           +11.372 ns
Clock-pin slew at tt           139.2 ps             145.9 ps (limit 150)
clk mean arrival at ss         5.750 ns             5.988 ns
Port skew                      0.214 ns             0.231 ns
=============================  ===================  ===================

The worst setup path at ss with the scaled rules is
``u_reencode.decoded[74]`` to ``u_reencode.difference[117]`` (+0.139 ns), a stage whose wires run
over 2 mm, and the next two end in the candidates' inverse transform and row sums (+0.150 ns). The
worst hold path at ff is ``u_display_ctrl.fraction_pipe[2][4]`` to ``[3][4]`` (+0.146 ns). So the
added capacitance alone costs 0.125 ns of setup and leaves hold and electrical rules met. What the
ECO has to do is replace the banned cells without losing that.

Replacement
-----------

``eco/plan.py`` reads the frozen DEF with the scaled max rules and decides what replaces each of the
1,338 banned instances. It writes an edit list of plain database commands, which the replace stage
applies to the frozen database, legalizing only the changed cells, before it routes the touched nets
again.

==============  =============  =====  ==================================================
Role            Banned cell    Count  Replaced by
==============  =============  =====  ==================================================
Clock tree      clkbuf_16      516    two clkbuf_8, the sinks split by place at the
                                      median of their longer spread
Clock tree      clkbuf_16      27     one clkbuf_8 (a trunk whose few loads lie together)
Data            inv_16         137    inv_12
Data            bufinv_16      99     inv_12
Data            clkbuf_16      85     buf_12
Data            clkinv_16      59     inv_12
Data            bufbuf_16      27     buf_12
Data            buf_16         10     buf_12
Delay           dlygate4sd3_1  302    removed, loads joined to the input net
Delay           dlygate4sd1_1  50     removed
Delay           dlygate4sd2_1  26     removed
==============  =============  =====  ==================================================

Every drive-16 data cell's load, at the scaled rules, was under 88% of its drive-12 stand-in's
limit, so none needed splitting. The banned cells stood in 71 of the 300 um tiles, 1,030 of them in
the two west columns (runs/frozen_margins.rst). ``build/kit_eco/1_plan.csv`` lists every instance
with its tile and replacement.

Two clock-slew passes followed. Each reads the layout again and mends every clock net whose slew at
ss is over 0.45 ns in the tree, or 0.24 ns at register and macro clock pins (the frozen tree read
0.238 ns there for 139 ps at tt): a net whose loads lie apart gets a copy of its driver with half of
them, and a trunk whose loads lie together gets a clkbuf_8 repeater at the point nearest the middle
of its wire that lies clear of every macro.

The weaker buffers need more stages on the long wires, so the branches slowed by different amounts,
from 0.13 to 2.71 ns at the registers and 1.18 ns at the median. The re-encoder's branch, whose gate
subtree covers the die, slowed most. The balance pass measures the clock arrival at every sink
against the frozen layout at the scaled rules, takes the 90th percentile of the shift as the target
(1.99 ns on ``clk``, 0.24 ns on ``pclk``), and pads each early branch at the highest tree cell whose
whole subtree allows it, with chains of clkbuf_2. A port register more than 0.15 ns beyond the
target has its clock pin moved up to the net that feeds its leaf buffer, unless that leaf is a clock
gate. A third clock-slew pass then takes the nets of the balance. In the run recorded here the first
clock-slew pass added 13 repeaters and 7 copies, the second and third one copy each, and the balance
184 padding buffers on 138 branches and moved one port register (``g_candidate[1].pair_q[29]``,
2.71 ns of shift, a scan-out register).

It took five runs to reach this, each judged by sign-off's slack, electrical and clock checks or by
the flow's slack at the scaled rules:

========================  ============================================================================
Run                       Result
========================  ============================================================================
No balance                The port registers ended 0.5 ns ahead of the tree's mean arrival, from which
                          the port budgets count. Hold repair put 15 buffers on one output path, and
                          setup missed by 0.27 ns on the drive and AXI write outputs (flow).
Balance to the 90th       Flow setup +0.007 ns. Sign-off: port skew 0.609 ns against 0.5 at
percentile                ``g_candidate[1].pair_q[29]`` (a scan-out register deep in the re-encoder's
                          branch), two clock pins at 0.534 and 0.549 ns against 0.5 behind a
                          repeater that the legalizer had carried out of a macro back to its load,
                          and hold -0.046 ns at ff on 24 AXI and pixel inputs, because the repair
                          rounds had kept the port budgets of the tree before extraction.
Balance to the largest    Every branch padded to the slowest. Setup -0.561 ns at the re-encoder's clock
shift                     gate, whose enable registers came 2.7 ns later while the gate itself hardly
                          moved (flow).
90th percentile, port     Flow setup +0.004 ns. Sign-off (commit 40d3539) passed every check it reached
registers moved           but slack: setup -0.082 ns at ss from ``u_reencode.wr_error`` to the
                          re-encoder's clock-gate enable, one endpoint. Its clock gate stands early
                          in the tree while the enable's registers were padded later, and the
                          repair's own timing had it at +0.004 ns.
The same, 0.1 ns of       The run below (commit 042569f).
setup kept in hand
========================  ============================================================================

Repair
------

Three rounds at the scaled extraction (maximum rules at ss, minimum at ff) repaired slew and
capacitance, setup by sizing first, and hold to the constraints' own margin, and routed the touched
nets again (``build/kit_eco/2_repair.log``):

=====  ======================  =========  =========  ===========
Round  Slew or cap violations  Setup      Hold       Hold buffers
=====  ======================  =========  =========  ===========
1      29                      -0.235 ns  -0.486 ns  1,831
2      6                       -0.133 ns  +0.100 ns  0
3      0                       +0.101 ns  +0.100 ns  0
=====  ======================  =========  =========  ===========

Setup is repaired to 0.1 ns in hand (``eco/settings.mk``). The flow's closing figures are setup
+0.100 ns, hold +0.100 ns, no slew, capacitance or fanout violation, no router violation and no
antenna violation.

Hold repair added 1,831 buffers (824 clkbuf_1, 668 clkbuf_2, 237 clkbuf_4, 67 buf_1, 18 buf_2, 10
bufbuf_8, 5 buf_6 and 2 buf_4), 8,816 um2, in place of the 378 delay cells' 3,689 um2. Against the
frozen layout the ECO added 2,609 cells (17,348 um2: the hold buffers, 516 clock copies of 7,102 um2,
184 padding buffers, 22 repeaters and copies of the slew passes, and a few antenna and slew cells),
removed the 378 delay cells and resized 1,754. Standard-cell area grew from 1,560,170 to
1,564,250 um2 (+0.26%).

The frozen layout also holds 82 clkdlybuf4s cells from its own hold repair (63 clkdlybuf4s50_1, 15
clkdlybuf4s25_2 and 4 clkdlybuf4s25_1). They are not banned, so they stay. The ECO adds none,
because the family is on its dont-use list, and the repair's sizing turned one of them (the input
buffer ``input48517``) into a clkbuf_1, which leaves 81 in the ECO netlist.

Spread and overflow
-------------------

The floorplan check on the ECO layout (``make kit-eco-check-floorplan``) reads 69.2% placed density
on average, against 66.3% at the frozen placement, and 74.3% in the densest tile, +5.1 points, within
the 10 points of the spread rule. Chains, pins, keep-outs and layers pass as before. No incremental
global route of the ECO ended with an edge over its full capacity. The largest left 60 edges over
the adjusted capacity, each with free tracks, and the detailed router closed with no violation.

Clock tree
----------

From ``make clock-tree-paths`` on the frozen layout with the kit's rules and ``make
kit-eco-clock-tree-paths`` on the ECO layout with the scaled rules (``clk``, ss, func; register
clock pins; the slew is sign-off's own figure at tt):

==========================  =====================  =====================
Figure                      Frozen                 ECO
==========================  =====================  =====================
Tree cells (clk)            1,476                  2,190
clkbuf_16                   534                    0
clkbuf_8                    845                    1,910
clkbuf_4                    85                     85
clkbuf_2 (padding)          0                      183
Clock gates                 12                     12
Insertion min, mean, max    5.125, 5.744, 6.257    7.073, 7.899, 8.957
Skew, all registers         0.593                  1.139
Skew, port registers        0.345                  0.427
clk pin capacitance (fF)    9.98                   6.43
Clock-pin slew at tt        139.2 ps               143.8 ps
==========================  =====================  =====================

The insertion grew by about 2.2 ns because clkbuf_8 needs two stages where clkbuf_16 needed one on
the long trunks, and the balance pass padded the faster branches back to the common shift. The skew
over all registers grew with it, mostly from the 10% of the re-encoder's registers beyond the
balance target. Port registers, against whose mean the budgets count, stay within 0.43 ns.

Half-cycle SRAM reads
---------------------

The read paths from the falling-edge dout pins to the capture registers, worst per macro at ss, from
the census (``scripts/frozen_margins.py``, scene func_slow): 3.575 ns at the frozen layout with the
kit's rules and 3.624 ns on the ECO layout with the scaled rules (``u_strip_store_3``, ``dout1[2]``).
The dout nets load at most 3.57 fF of wire and 5.25 fF in all at the scaled rules
(``kit-eco-dout-load``), against 22 fF and 27.56 fF.

Worst paths at the scaled rules
-------------------------------

==============  ========================================================  =========
Layout          Worst path                                                Slack
==============  ========================================================  =========
Frozen, setup   ``u_reencode.decoded[74]`` to ``difference[117]``, ss     +0.139 ns
ECO, setup      ``axi_bid[2]`` to ``u_axi_master.b_id_q[2]``, ss          +0.149 ns
Frozen, hold    ``fraction_pipe[2][4]`` to ``fraction_pipe[3][4]``, ff    +0.146 ns
ECO, hold       ``code_square[15]`` to ``code_partial[15]``, candidate 1  +0.096 ns
==============  ========================================================  =========

Before and after
----------------

=================================  ============  ============  ============
Figure                             Frozen, kit   Frozen,       ECO, scaled
                                   rules         scaled rules  rules
=================================  ============  ============  ============
Banned instances                   1,338         1,338         0
Setup at ss (func)                 +0.264 ns     +0.139 ns     +0.149 ns
Setup at ss (shift)                +11.619 ns    +11.372 ns    +11.366 ns
Hold at ff                         +0.144 ns     +0.146 ns     +0.096 ns
Hold at tt                         +0.279 ns     +0.283 ns     +0.194 ns
Clock-pin slew at tt               139.2 ps      145.9 ps      143.8 ps
Port skew                          0.214 ns      0.231 ns      0.206 ns
clk insertion at ss, max           6.26 ns       n/a           8.96 ns
Worst half-cycle SRAM read         3.575 ns      n/a           3.624 ns
dout load, worst                   5.04 fF       n/a           5.25 fF
Standard-cell area                 1.560 mm2     1.560 mm2     1.564 mm2
Placed density, average, densest   66.3%, 70.2%  same          69.2%, 74.3%
Slew, capacitance, fanout over     0             0             0
=================================  ============  ============  ============

The frozen columns come from the sign-off of 9169f24 and the check of the unchanged layout with the
scaled rules, the ECO column from the ECO's sign-off record below and its own scripts.

Sign-off
--------

``signoff run signoff/bormio_cmp_eco.toml -j 12 --record`` judged the ECO layout at commit 042569f
with the locked ECO limits, the scaled rules at each corner and the [frozen] table (ports, pins, pin
order, outline and logic kept from the signed-off frozen layout). It took 65 min and ended::

    SIGNOFF PASS bormio_cmp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures went to runs/signoff.csv. The project's scripts on the ECO layout all passed: no banned
instance (the count fails on the frozen netlist with 1,338), the floorplan check, the scan flush of
8 chains, the clock-tree report (worst sink slew 0.240 ns at ss against 0.5), the dout load at the
scaled rules, the four-state reset simulation of the routed netlist, and routed equivalence
(EQUIVALENT). ``make kit-eco-handoff`` wrote the ECO layout's views with the scaled rules.

What failed or went unchecked
-----------------------------

- Four ECO runs before the one recorded failed, as the table of runs above shows, each on a cause
  that the next one mended.
- The census of the ECO layout ran only its slow scene, for the SRAM read paths.
- The ECO layout was built with its folder set on the command line and then moved into
  ``build/kit_eco``. ``make kit-eco`` on commit c0cded5 redid every ECO stage in 18 min and gave
  the same final DEF (sha256 4d24797d...), and ``signoff run --release`` on the ECO configuration
  then ended with SIGNOFF PASS, 31 checks (release_1_0.rst).
