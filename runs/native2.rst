Release 1.1, second build
=========================

The second native build keeps the kit set-up, synthesis of 8b88e62 with the dont-use list, the
floorplan, pins, macros, grid, eight scan chains, gate copies by region and leaf sizing from the
tt slew. It replaces the clock distribution above the leaves, adds a routed area recovery and a
slew guard to the routed ECO, and puts ``pclk``'s tree behind a clkbuf_8 at its pin. Each change
rests on a cause traced on the first build's routed layout (commit 356265d, runs/native.rst),
and the specification's section on the second build gives the distribution, its estimate and the
budgets. The picture of the native layout, runs/bormio_cmp_native_layout.png, is of this build
(``make runs/bormio_cmp_native_layout.png``). ``make`` and ``make kit-eco`` gave the DEF digests of
release 1.0 again on this machine after the second build's scripts were committed (f148db07... and
4d24797d...).

Traces on the first build
-------------------------

Each trace reads the first build's layout at commit 356265d (final DEF sha256 e0d991353cef, the
DEF that sign-off read) and sign-off's own outputs of its ``--record`` run. The runs are one-off
sessions at 4 threads, outside ``make``.

Clock-run capacitance
~~~~~~~~~~~~~~~~~~~~~

The final layout was extracted with the scaled max rules in the router, as the routed ECO does,
and in OpenROAD from the DEF, as sign-off does, with one input changed at a time. Both
reproduce their SPEFs net for net before any change.

============================================  ==========  ==========  ==========
Extraction, against sign-off's                Clock runs  Trunk       All nets
============================================  ==========  ==========  ==========
Sign-off's way (DEF, cut values)              1.000       1.000       1.000
Sign-off's way, power grid removed            0.911       0.880       0.918
Router, as the routed ECO                     0.907       0.911       1.064
Router with sign-off's cut values             0.907       0.911       1.064
Router, power grid removed                    0.879       0.864       1.054
Router, pattern rules (route stage)           0.834       0.806       1.009
Global-route estimate                         1.100       0.848       1.066
============================================  ==========  ==========  ==========

Sign-off reads the 140 runs 10% heavier than the router (12,077 against 10,950 fF, trunk 424
against 386 fF). Two thirds of that is coupling to the power grid, which sign-off's extractor
credits with 8.9% of the runs' capacitance and the router's with 3.0%. The last 3.5% sits on met3
and was not traced further. The DEF or the database, the process corner, the timing mode, the
coupling threshold and the reach of neighbours change nothing. Sign-off's cut resistances change
only resistance. The first record's third was the route stage's pattern-rule extraction, which
reads the runs 21% below sign-off at the median and 30% at the 90th percentile.

Fix: the runs keep the ordinary clock layers, the route stage's timing report reads the max rules,
and the balance is judged on the global-route estimate, which reads the runs 10% above sign-off.

Slew at ``rebuffer39986/A``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO did not hold the pin under 0.45 ns. Its own extraction read 0.4960 ns, the repair
of its first round warned that it could not meet the margin on ``wire78442/X`` (a buf_12, the
largest size left), and the rounds stopped because they count only misses of the 0.5 ns limit.
The router's timer with sign-off's SPEF reads 0.5213 ns, OpenROAD's 0.5215 ns, so the timers agree
and the shift is extraction:

=================================  ==============  ==============
net71322 at ss                     Routed ECO      Sign-off
=================================  ==============  ==============
Total capacitance                  220.56 fF       227.64 fF
Coupling capacitance               74.87 fF        94.31 fF
Resistance                         1,390.8 ohm     1,428.6 ohm
Slew at ``rebuffer39986/A``        0.4960 ns       0.5215 ns
=================================  ==============  ==============

Over every pin above 0.3 ns at ss (5,635 pins), sign-off's slew over the routed ECO's is 0.990 at
the median, 1.064 at the 90th percentile, 1.143 at the 99th and 1.335 at most, and 1.089 at the
median on the pins of the clock runs (1.228 at most). The 54 cell pins over 0.4 ns in the ECO read
at most 1.083 times as much in sign-off, so a margin of 10% that is actually held covers them.

Fix: a slew guard at the end of the routed ECO finds every pin over the limit less the margin,
sizes its driver up one step, or, where the driver has the largest allowed size, puts a repeater
half way to the load, and routes again, up to two rounds. The clock touch-up works to 0.40 ns in
place of 0.45 ns and repeats until no clock cell is over it.

The ``pclk`` path of the hand-off models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed in OpenSTA with the hand-off's own SPEF, the model's ``pclk`` path equals the tree under the
model's constraints (1.106 and 1.213 ns at ss, against 1.1064 and 1.2126 ns in the Liberty), with
its minimum on the scan lock-up latch. The registers were measured under the functional
constraints, whose buf_4 driving cell charges 103 fF of pin wire to a root buffer 496 um from the
pin. At ss that adds 0.328 ns of driver delay and 0.194 ns at the root buffer from the slower edge,
0.52 ns at every sink (0.26 ns at tt, 0.16 ns at ff). ``clk`` escapes it, with its root 25 um from
the pin. Note that the first record's ``pclk`` rows (1.383 to 1.571 ns at ss) do not come from its
layout: its own report and this trace give 1.574 to 1.872 ns.

Fix: ``pclk``'s tree starts at a clkbuf_8 at the pin, and ``native-clock-tree-paths`` places each
model behind the driving cell of the functional constraints before it reads the model's table. On
the first build that brings the model to within 0.008 ns of the registers at every corner.

Placement estimate against sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net that placement buffered (59,796 nets of the 38,696 placement cells left in the final
layout) was estimated on the final placement as placement estimates it, and compared with
sign-off's ss SPEF. Extraction over estimate, by half-perimeter of the pins:

=============  =======  ==================  ==================  ==================
Length (um)    Nets     Total C, p50 / p90  Wire C, p50 / p90   Slew, p50 / p90
=============  =======  ==================  ==================  ==================
under 25       29,298   1.007 / 1.087       1.026 / 1.311       1.006 / 1.057
25 to 50       7,705    1.049 / 1.167       1.119 / 1.340       1.042 / 1.137
50 to 100      8,598    1.082 / 1.242       1.180 / 1.385       1.074 / 1.205
100 to 200     6,110    1.137 / 1.334       1.222 / 1.443       1.126 / 1.295
200 to 400     7,302    1.181 / 1.390       1.225 / 1.475       1.171 / 1.367
over 400       783      1.166 / 1.439       1.187 / 1.479       1.171 / 1.473
all            59,796   1.042 / 1.228       1.113 / 1.381       1.032 / 1.205
=============  =======  ==================  ==================  ==================

The estimate is below the extraction, not above it. The routed length is 1.005 times the Steiner
length at the median, so the gap is capacitance a micron: 0.216 fF on the routed wire against the
0.193 fF of met1 that the estimate gives every signal wire. The 90th percentile over the nets
above 100 um needs 0.29 fF a micron. Placed with that value, the same netlist took 122,972 um2
more at placement (design area 4,933,264 against 4,810,292 um2). That value is not taken: it buys
margin on every net with area that sign-off's slew limit does not ask for on most of them.

Margins census
~~~~~~~~~~~~~~

``make native-margins`` on the first build's layout (the ``frozen-margins`` steps on its DEF, 13.6
minutes) ended with "Result: complete": worst setup +0.069 ns (func, ss) and hold +0.034 ns (ff),
no banned or delay cell, 11 nets within 10% of a limit at ss, the worst ``rebuffer39986/A`` at
0.5052 ns on the census's own extraction, and SRAM reads at +3.955 ns or more.

Distribution
------------

The topology was chosen from ``make native-tree-estimate`` on the native placement, before the tree
was built (specification, second build): the hub tree reaches the registers at 8.60 ns at ss with
48.4 mm of distribution wire in 151 cells (5.19 mW), the band spine with ribs at 8.76 ns with 84.3
mm in 207 cells (8.46 mW). The hub tree was built. On the native placement the script finds 2,023
free clock pins and twelve gates with 22,361 registers, cuts 44 regions, groups their taps around
five hubs, and ends the trunk at the feed at (1,070, 1,671) um, in the channel south of the third
macro row. From the clock tree stage's log::

    clock_tree: feed at 1070 1671 um, trunk 2140 um in 4 stages, 5 hubs with runs of 1660 um in
    3 stages, 44 taps with runs of 900 um in 2 stages

Every tap is reached through twelve clkbuf_8: five on the trunk, four on its hub's run and three on
its tap's run (157 cells). Runs shorter than their level's length zigzag in the band and the south
row. In the narrow channels the rings find no free place at the stage length, so those runs come
out short: on sign-off's extraction the hub of the capture strips ends its run at 3.98 ns and the
band's hubs at 4.35 and 4.39 ns, and the taps receive the clock between 5.06 and 5.92 ns. The
branches below the taps take that up, with 862 level buffers and 70 trim buffers (356 levels on the
placement's estimate and 506 more on the global routes). The branches' latest registers then lie
between 7.97 and 8.49 ns for 90% of the 72 branches; the earliest branch ends at 6.50 ns.

Measured against the estimate, on the final layout at ss with sign-off's extraction and the
derates (``native-clock-tree-paths``), along the path to the latest register
(``u_decode_1.point_top[9]``, 16 levels):

=================================  =============  =============
Arrival at                         Estimate (ns)  Measured (ns)
=================================  =============  =============
Feed buffer, after the trunk       2.590          2.285
Run buffers at the feed            2.967          2.682
Hub buffer, after its run          4.735          4.387
Run buffers at the hub             5.283          4.855
Tap buffer, after its run          6.340          5.839
Gate copy                          6.704          6.238
Latest register                    8.604          8.489
=================================  =============  =============

The distribution reads 0.3 to 0.5 ns faster than the estimate, which took the first build's
slowest routed stages, and the copy and leaf tree 0.35 ns slower (2.25 against 1.9 ns), since this
branch is a decode gate's copy whose registers spread over two regions. The latest arrival is
within 0.12 ns of the estimate.

Attempts
--------

The new distribution counts its own attempts at the tree's aims, and power and area count the
first build as their first. Each attempt was judged on the global routes and then on the routed
layout with the clock-tree report (``native-clock-tree-report``, sign-off's extraction, late
latencies with the derates). Builds that were not committed are marked with the commit none in
runs/runs.rst.

==  ================================================  ===========  =========  ==========  ==========
#   Change, and the cause it answers                  Latest (ns)  Skew (ns)  Port skew   Power (mW)
==  ================================================  ===========  =========  ==========  ==========
1   Hub tree, levels of clkbuf_4 on the placement's   8.450        1.367      not run     not run
    estimate, one trim a branch
2   Levels again on the global routes, which read     8.444        1.335      not run     not run
    the distribution 1 ns slower than the placement
    estimate and unevenly (channels early)
3   Small gate groups clustered, clkbuf_8 levels for  8.489        1.304      0.250 ns    195.0
    slew, pclk root at the pin, routed recovery,
    clock touch-up repeated, slew guard
3a  As 3 without levels                               not run      not run    0.698 ns    187.3
3b  As 3 with levels of clkbuf_2 grown for slew       not run      not run    not run     190.1
==  ================================================  ===========  =========  ==========  ==========

Latest and skew are the clock-tree report's (late latencies over the register clock pins, with
the derates), port skew and power sign-off's. Sign-off's own clock skew figure over all registers
reads 1.246 ns for attempt 3 and 1.840 ns for 3a. Attempt 3 is the layout of this record. Its two
variants were built to find where the power goes.
Without levels the leaf trees differ by up to 1.9 ns, and 164 of 462 port registers fall outside
sign-off's 0.5 ns of the mean (sign-off's clocks, slack and power checks with ``--only``, and the
router's setup read 0.006 ns short there). With small-cell levels the levels draw 4.1 mW in place
of 8.7 mW, but sign-off read nine sense-input ends up to 0.086 ns short, where the router had read
+0.097 ns after its recovery. Neither variant passes the checks that attempt 3 passes, so attempt
3 is kept, and power stays open after three attempts.

The skew over all registers stays over the aim because of a few branches that no level can deepen:
a gate group of one or two registers, or the SRAM clock pins at the south capture strips. Their
registers reach their clock about 1 ns before the latest.

Area
----

Cells are classed by the prefix of their names, taps, fill, decap and diodes left out, as in
sign-off's cell area (the sums are within 250 um2 of sign-off's figure). Final layouts, cells in
parentheses:

======================  =====================  =====================
Class (um2)             First build (356265d)  Second build
======================  =====================  =====================
Netlist logic           1,246,975 (86,161)     1,227,908 (86,240)
Repair buffers          247,421 (37,840)       187,480 (31,813)
Rebuilt logic           49,106 (7,830)         44,861 (7,243)
Distribution            2,122 (166)            2,362 (183)
Gate copies             1,194 (53)             1,059 (47)
Leaf trees              26,283 (1,946)         26,293 (1,944)
Levels                  0                      11,864 (862)
Padding or trim         6,148 (819)            510 (70)
Hold buffers            11,225 (2,130)         4,123 (1,096)
Total                   1,590,473              1,506,459
Sign-off's cell area    1,590,628              1,506,700
======================  =====================  =====================

By stage, in the same accounting:

=================================  ===============  ===============
Stage                              First build      Second build
=================================  ===============  ===============
Placed                             1,526,871        1,526,871
Clock tree                         1,559,376        1,559,299
Routed                             1,590,414        1,589,006
Routed ECO, before the recovery    1,590,628        about 1,590,000
Final                              1,590,628        1,506,656
=================================  ===============  ===============

The recovery's own count includes the taps, so its figure before it (1,645,967 um2) is given here
less the 55,952 um2 of taps that separate its final count from sign-off's.

The routed recovery is the lever. In the routed ECO it stepped 21,743 cells down in size and took
out 4,723 repair buffers with 0.3 ns of setup margin, and routed 45,231 nets again: 83,556 um2 by
its own count (1,645,967 to 1,562,411 um2 with taps), with 95 pins left over the slew margin and 22
over the limit, which the rounds after it and the touch-ups repaired with about 900 um2. Hold repair
took 1,096 buffers against the first build's 2,130, with the same margin just under zero. The levels
cost 11,864 um2, twice the padding that they replace.

The placement estimate was not raised (it would have added 122,972 um2 at placement), so placement
stands as in the first build: 1,526,871 um2.

Power
-----

From sign-off's instance table on the workload at tt (est.), the clock by class:

==================  =================  =================
Class (mW)          First build        Second build
==================  =================  =================
Leaf trees          13.68              12.81
Gate copies         0.40               0.29
Distribution        5.48               5.18
Padding or trim     4.72               0.39
Levels              0                  8.74
Clock               24.27              27.42
Registers           26.77              26.80
Other logic         10.73              9.65
SRAMs               131.11             131.11
Total               192.88             194.97
==================  =================  =================

The distribution draws what the estimate gave (5.18 against 5.19 mW). The levels draw 8.7 mW, far
over the 2.5 mW of the budget: each level buffer drives the wire down to half its branch's loads,
10 uW a cell, and the global routes asked for 506 of the 862. The routed recovery took 1.1 mW out
of the logic. The power goal is missed by 10.0 mW, 2.1 mW more than the first build. The variant
without levels read 187.3 mW and the one with small levels 190.1 mW, neither under 185.0.

Clock-gating checks
-------------------

Each copy's enable timed at ss on the routed ECO's extraction with the flow's constraints (the
derates included), in a one-off session on the final database. The worst five of 47:

=============================================  ==========  ============  ============  ========================
Copy                                           Slack (ns)  Copy clock    Launch clock  Launching register
                                                           (ns)          (ns)
=============================================  ==========  ============  ============  ========================
``u_reencode.u_gate_reencode.u_cell_south_3``  +0.304      5.661         7.962         ``u_reencode.job_done``
``u_strip_fetch.u_gate_fetch.u_cell_band_9``   +0.825      6.076         7.887         ``pixel_valid``
``u_sense_buf.u_gate_sense.u_cell_band_0``     +0.826      6.051         7.867         ``u_regs.cmd_abort_q``
``u_reencode.u_gate_reencode.u_cell_south_1``  +0.879      5.694         7.962         ``u_reencode.job_done``
``u_reencode.u_gate_reencode.u_cell_south_2``  +0.929      5.784         7.962         ``u_reencode.job_done``
=============================================  ==========  ============  ============  ========================

The copies' clock leads their launching registers by 1.8 to 2.3 ns, a little more than the
budget's 1.4 to 1.9 ns, because levels stand below the copies of the small branches. Every check
still meets with at least 0.30 ns (the first build's worst was +0.064 ns), so no launching register
takes its clock from a copy's tap.

Sign-off
--------

``signoff run signoff/bormio_cmp_native.toml --record -j 6`` on commit 1f0daf1 ended with SIGNOFF
OPEN: 29 checks passed, and goals was open on the power goal alone, which signoff/pending lists.
The run read a copy of the final layout (``-D layout=build/native_n4/6_final``, DEF sha256
634a83735390), because ``make native`` was rebuilding build/native at the same time. That rebuild
from the committed scripts gave the same DEF digest. From its report::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        7 of 8 items passed
            fail power_mw: 194.97 (at most 185) [open: ...]
    figures: cell_area_um2=1.5067e+06 power_mw=194.97 setup_slack_ns=0.11738 hold_slack_ns=0.036215

Setup is +0.117 ns at ss and hold +0.036 ns at ff, shift setup +11.770 ns, the port registers lie
within 0.250 ns of their mean at ss (0.5 ns allowed), and the clock-pin slew at tt is 139.5 ps.
Cell area is 1,506,656 um2 against 1,564,250, static drop 0.306%, and DRC, LVS, antennas and
routing are clean. Coverage (99.8% of lines, 99.6% of branches) and mutants (30 of 30) are those
of the RTL of release 1.0, which the native build shares.

The project's scripts on the same layout (``make native-checks``, ``native-banned-negative``,
``native-handoff``, ``native-tree-estimate``, ``native-margins`` and the picture, from build/native
after the rebuild):

================================  ==================================================================
Script                            Result
================================  ==================================================================
native-banned                     0 banned instances in the netlist of each of the seven stages;
                                  ``native-banned-negative`` fails on the frozen DEF (1,338)
native-check-floorplan-placed     pass: 56.3% at the floorplan, 67.5% placed average, densest tile
                                  71.6% (+4.0 points), chains of 3,055 and 3,056 flops
native-check-floorplan            pass on the final layout: 66.7% average, 72.6% densest (+5.9)
native-scan-flush                 8 of 8 chains flushed, no mismatch and no unknown
native-clock-tree-report          FAIL on the aims: 8.489 ns over 7.5 ns and skew 1.304 ns over 0.5
                                  ns at ss, 0.692 ns at tt; worst clock-pin slew 0.228 ns at ss
native-dout-load                  768 pins, worst wire 3.83 fF, worst load 5.52 fF at the scaled
                                  rules
native-xprop                      pass, no unknown control output after reset
native-equivalence                EQUIVALENT, with the 47 gate copies
native-clock-tree-paths           written (figures above); the models fall inside the registers'
                                  spread at every corner for both clocks
native-handoff                    views written; the pin list equals release 1.0's
native-margins                    complete: worst setup +0.123 ns at ss, hold +0.037 ns at ff, no
                                  banned or delay cell, 55 nets within 12% of a limit (worst slew
                                  98.8% of 0.5 ns), SRAM reads at +3.899 ns or more
================================  ==================================================================

The census also lists 933 clock-buffer inputs over 150 ps at tt inside the tree (worst 259 ps at
``clk_tap_channel0_3_end/A``). Sign-off's 150 ps applies at the register and macro clock pins,
where the worst is 139.6 ps.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 1f0daf1 passed ``.ci/run`` with an empty HOME: 20 steps passed and none
failed, in 31 minutes, the last part of it beside the sign-off run. Its native placement gave the
same DEF digest as ours (097bed7d...), the digest of the first build's placement, since synthesis
and placement did not change. Later commits change only documents and records.

Before and after
----------------

All at the scaled rules, from the whole sign-off runs and the project's scripts.

=================================  ============  ============  ============  ============
Figure                             Frozen        ECO layout    First build   Second build
                                   (9169f24)     (042569f)     (356265d)     (1f0daf1)
=================================  ============  ============  ============  ============
Standard-cell area (um2)           1,560,170     1,564,250     1,590,628     1,506,656
Power, workload at tt (mW, est.)   184.0         186.1         192.9         195.0
Clock power (mW)                   about 16      17.7          24.3          27.4
Setup at ss (ns)                   +0.264        +0.149        +0.064        +0.117
Hold at ff (ns)                    +0.144        +0.096        +0.033        +0.036
Port register skew, sign-off (ns)  0.214         0.206         0.546         0.250
clk insertion at ss, latest (ns)   6.26          8.96          8.48          8.49
Skew over all registers (ns)       0.59          1.14          1.09          1.30
Clock-pin slew at tt (ps)          139.2         143.8         147.4         139.5
Worst data-pin slew at ss (ns)     under 0.5     under 0.5     0.5215        under 0.5
Hold cells                         1,938         3,437         2,130         1,096
=================================  ============  ============  ============  ============

The insertion and skew rows are the clock-tree report's (over the register clock pins, with the
derates) for both native builds, and those of their own records for the frozen and ECO layouts.
Hold cells count the delay cells of the frozen and ECO layouts too.

Not run or not checked
----------------------

- No ``--release`` run was made on the second build, since its power goal and the clock-tree aims
  stay open.
- ``make signoff`` over all three configurations was not run: it rebuilds and signs off every
  layout, about three and a half hours here. The native configuration's whole run above, the
  project's scripts on its layout, and ``make`` and ``make kit-eco`` with their release 1.0 digests
  were run instead; the frozen and ECO layouts are unchanged since their own whole runs.
- The variants 3a and 3b were judged with sign-off's ``--only power,slack,electrical,clocks`` and
  not with a whole run. The cause of the 0.086 ns that sign-off read below the router on 3b's
  sense-input ends was not traced.
- The trace scripts of the first build's layout ran outside ``make`` and are not kept; the figures
  above name what they read.
- The 3.5% of clock-run capacitance on met3 that sign-off's extractor reads above the router's,
  without the grid, was not traced.
