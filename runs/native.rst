Release 1.1 on the updated kit
==============================

Release 1.1 builds the RTL frozen at 8b88e62 again with the kit update from synthesis on: the 16
banned cells, the eight clkdlybuf4s cells and o21ai_0 are dont-use at every stage, and every
estimate and extraction uses the scaled rules. ``make native`` builds it into ``build/native`` with
the frozen flow's floorplan, placement, routing and routed ECO scripts and a clock tree of its own
(``native/``). The figures below are from commit 356265d at 8 threads unless a line says otherwise.
The picture of the native layout is runs/bormio_cmp_native_layout.png (``make
runs/bormio_cmp_native_layout.png``, met2 and met3 shown at 5 um a pixel). Release 1.0 stays as it
was: ``make`` and ``make kit-eco`` gave their DEF digests again on this machine (f148db07... and
4d24797d...).

Synthesis and placement
-----------------------

====================================  ====================  ====================
Figure                                Frozen (release 1.0)  Native
====================================  ====================  ====================
Synthesized cells (sign-off's count)  92,934                93,314
Registers                             24,443                24,444
Netlist area, cells only              1,111,840 um2         1,121,584 um2
Scan netlist at the floorplan         1.265 mm2             1.275 mm2
Utilization, plan's definition        55.9%                 56.3%
Placed standard-cell area             1,499,209 um2         1,526,871 um2
Placed WNS before and after repair    -2.826 and +0.261 ns  -2.077 and +0.525 ns
====================================  ====================  ====================

The netlist grows 9,744 um2 against the frozen one. Of that, 1,935 um2 come from the banned cells
alone, 3,391 um2 from barring o21ai_0 and 4,418 um2 from the scaled layer values in synthesis's
wire estimate (three synthesis runs that add one change at a time, not kept).

Placement adds 27,662 um2 more than in the frozen flow. We placed the native netlist once more
with the platform's unscaled layer values (not kept): 1,501,839 um2, within 2,630 um2 of the frozen
placement. So the 12% of added wire capacitance, taken into the placement's estimate, is what costs
about 25,000 um2 of buffers, against the 0.5 ns slew limit at ss and the setup repair. Two other
changes moved the placed area by less than 0.1%: the optimizer's slack spent on area, with or
without a lower price of area against period, and slew and capacitance margins of 0 in place of 5%.

The first native placement left chain 7 ending on a register loaded from a constant through the
placer's buffers, which the floorplan check caught. Placement now flattens the constant trees before
the chains are stitched, so the stitcher sees the tie cell. It also repairs setup again after the
keep-out pass, because the rebuilt logic that the first repair placed in the channels was moved up
to 650 um and left the placed design at -54.7 ns.

Growth by stage and class
~~~~~~~~~~~~~~~~~~~~~~~~~

Cells are classed by the prefix that the step which made them gives their names (cell count in
parentheses). Taps, fill and decap are left out, as in sign-off's cell area.

=============================  ==================  ==================  ==================  ==================
Class (um2)                    Placed              Clock tree          Routed              Final
=============================  ==================  ==================  ==================  ==================
Netlist logic, sized           1,262,817 (88,855)  1,242,718 (86,400)  1,246,139 (86,061)  1,246,164 (86,061)
Placement and setup buffers    224,389 (35,836)    217,019 (34,237)    228,198 (35,641)    228,223 (35,641)
Rebuilt logic                  23,638 (3,834)      43,282 (7,091)      49,092 (7,830)      49,106 (7,830)
Slew and port buffers          15,756 (1,900)      16,732 (1,959)      19,161 (2,195)      19,198 (2,199)
Designed tree, gates           270 (12)            3,316 (219)         3,316 (219)         3,316 (219)
Leaf trees                     0                   26,283 (1,946)      26,283 (1,946)      26,283 (1,946)
Balance buffers                0                   4,587 (611)         6,148 (819)         6,148 (819)
Hold buffers                   0                   5,439 (971)         11,112 (2,100)      11,225 (2,130)
Antenna cells                  0                   0                   966 (162)           966 (162)
Total                          1,526,871           1,559,376           1,590,414           1,590,628
=============================  ==================  ==================  ==================  ==================

The same classes in release 1.0, placed and final:

=============================  ==================  ==================  ==================
Class (um2)                    Frozen, placed      Frozen, final       ECO, final
=============================  ==================  ==================  ==================
Netlist logic, sized           1,261,774 (89,965)  1,250,960 (87,208)  1,250,898 (87,208)
Placement and setup buffers    204,972 (34,101)    209,739 (32,516)    206,865 (32,513)
Rebuilt logic                  16,022 (2,696)      40,727 (6,582)      40,765 (6,582)
Slew and port buffers          16,172 (1,963)      20,985 (2,406)      20,034 (2,378)
Tree and gates                 270 (12)            26,183 (1,490)      28,393 (2,212)
Hold buffers and delay cells   0                   10,097 (1,938)      15,711 (3,437)
Antenna cells                  0                   1,480 (181)         1,583 (222)
Total                          1,499,209           1,560,170           1,564,250
=============================  ==================  ==================  ==================

The native layout ends 26,378 um2 (1.7%) over the ECO layout's 1,564,250 um2, the locked bound.
27,662 um2 of difference were already there after placement. After placement the native build adds
63,757 um2, against 60,961 um2 in the frozen flow: its tree with balance buffers takes 35,747 um2,
9,564 more than the frozen tree, and its hold buffers 11,225 um2, 1,128 more than the frozen hold
cells, while routing's repairs add less.

Clock tree
----------

The tree is built by ``native/clock_tree.tcl`` and described in the specification's section on
release 1.1. On the native placement it finds 2,023 free clock pins and twelve gates with 22,361
registers, cuts 32 regions, and places 166 cells of trunk, quadrant buffers, runs, taps and free
buffers and 53 gate copies. The builder adds 1,946 leaf-tree cells below them.

Three attempts
~~~~~~~~~~~~~~

1. Eight regions by median cuts of all registers and an H-tree of three levels with a buffer per
   arm, as planned. Two regions spanned the macro columns and their capture strips, up to 1.9 mm,
   and their leaf trees took 4.3 to 6.3 ns. Latency 1.9 to 11.6 ns on the placement's estimate.
2. Regions from the floorplan (band, south row, each capture strip) and four-way branch points at
   count-weighted centroids. The column regions sat three levels deep with arms sent out and back,
   and their taps arrived at 5.3 to 6.4 ns. Registers at 4.0 to 9.1 ns.
3. The distribution of the release: one buffer a quadrant at the centroid and a run to each tap,
   every gate cloned a region, balance chains on the placement's estimate and again on the global
   routes. The latest branch on the placement's estimate ended at 6.44 ns, the region at the
   south-east end of the south row, 4.6 mm from the pin. After routing, the latest bare branch
   reads 7.67 ns on the global routes, and the balance pads the rest to it.

The spacing of 750 um between repeaters read 0.61 ns of slew at the end of a routed run, so runs
now have a repeater every 600 um. Runs held to met4 and met5 between the grid's straps read up to
a third more capacitance in sign-off's extraction than in the router's, and their taps came 0.1 ns
later than the router saw, which failed hold at every corner. The runs now keep the ordinary clock
layers, and only the trunk stays on met4 and met5.

Measured tree
~~~~~~~~~~~~~

``make native-clock-tree-report`` and ``make native-clock-tree-paths`` on the final layout, scaled
rules, mode func (shift gives the same figures):

=====================================  ==============  ==============  ==============
Figure at ss                           Aim             Native          ECO layout
=====================================  ==============  ==============  ==============
clk insertion, latest late arrival     6.0 ns          8.410 ns        8.957 ns
clk insertion, earliest and mean       none            6.585, 7.470    7.073, 7.899
Skew over all registers                0.5 ns          1.132 ns        1.139 ns
Skew over port registers (462)         0.35 ns         0.973 ns        0.427 ns
Worst clock-pin slew                   0.24 ns         0.237 ns        none
Tree cells (clk)                       none            2,892           2,190
=====================================  ==============  ==============  ==============

The report's own check fails on the aims: latency 8.482 ns over 6 ns and skew 1.085 ns over 0.5 ns
at ss, skew 0.565 ns at tt (its figures over every sink, macros included).

The latest register is ``u_drive_0.threshold_9[5]`` at 8.410 ns, behind a copy of the drive gate in
band region 11, 23 levels down:

===========  ============  =====================================================
Part         Delay (ns)    Cells
===========  ============  =====================================================
Port, trunk  1.812         clk_trunk and two repeaters, 1,854 um on met4 and met5
Branch       2.656         quadrant buffer, run buffer, two repeaters, tap
Padding      3.096         13 clkbuf_4 of the balance on the global routes
Gate, leaf   0.846         sdlclkp_4 copy and one leaf clkbuf_8
===========  ============  =====================================================

Against the estimate of the specification (6.44 ns at ss for the south-east branch), the trunk
reads 1.81 ns where the estimate gave 1.39 (its stages drive 125 to 162 fF routed, not the
estimate's 100), and the stages of the runs 0.46 to 0.60 ns each. The padding is the main cause:
the balance on the global routes counts 0.2 ns a clkbuf_4, and routed they take 0.21 to 0.31 ns, so
a branch that was 2.6 ns early on the global routes got 13 and now ends last. The tree has 905
padding cells in all (clkbuf_4 driving one tree cell), 31% of its cells.

Hand-off models against the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make native-handoff`` writes a timing model at each corner in a session of its own, and
``make native-clock-tree-paths`` sets their clock tree paths beside the measured insertion:

=====  ======  ==============  ===============  ===============
Clock  Corner  Registers, min  Registers, mean  Model min, max
               and max (ns)    (ns)             (ns)
=====  ======  ==============  ===============  ===============
clk    ss      6.585, 8.410    7.470            6.609, 7.773
clk    tt      3.576, 4.492    4.012            3.533, 4.113
clk    ff      2.309, 2.916    2.609            2.289, 2.674
pclk   ss      1.383, 1.571    1.476            0.975, 1.017
pclk   tt      0.741, 0.847    0.803            0.523, 0.556
pclk   ff      0.479, 0.553    0.525            0.342, 0.371
=====  ======  ==============  ===============  ===============

The models' ``clk`` paths lie within the registers' spread at every corner; their maximum sits
0.4 to 0.6 ns under the latest register, since the models take no derate and a sharp input edge.
The ``pclk`` paths of the models read about 0.4 ns (ss) less than the registers' earliest arrival.
The ``pclk`` pin sees 80 to 93 fF, most of it the wire to its root buffer, and we have not
traced how the model counts that wire. The integration notes tell the chip to time ``pclk``
flat against the SPEF.

Worst paths
-----------

From the whole sign-off run on commit 356265d (scaled rules, every corner and mode). Slack passed
all 45 items.

=======================  ==========  ===============================================================
Check                    Slack (ns)  Path
=======================  ==========  ===============================================================
Setup, func, ss          +0.064      ``u_reencode.rd_error`` to the enable of the re-encoder's gate
                                     copy ``u_cell_south_3`` (clock gating check)
Setup, next              +0.176      ``scan_in[7]`` to a candidate's ``inverse_q``, and a candidate's
                                     ``distance_q`` to ``square_q`` (+0.177)
Hold, func, ff           +0.033      ``u_strip_fetch.buffer_data[1][109]`` to ``[1][237]``
Hold, func, tt           +0.055      ``axi_bvalid`` to ``u_axi_master.renc_b_resp[1]``
Setup, shift, ss         +12.833     ``rst_n`` to ``u_reencode.setting[5]``
=======================  ==========  ===============================================================

The clock gating check of the far gate copy is the worst setup end: its enable comes from a
register of the band, 1.9 mm away, and the copy's clock arrives early in the south-east region.

Hold repair
-----------

Hold was repaired with buffers alone, with a margin just under zero at the clock tree, the global
routes and the routed ECO, and a touch-up of one buf_1 in front of each end under 0.05 ns at ff.

=====================  ==========  ==========
Step                   Buffers     Area (um2)
=====================  ==========  ==========
Clock tree             971         5,439
Global routes          1,129       5,673
Routed ECO rounds      3           11
Touch-up               27          101
Final                  2,130       11,225
=====================  ==========  ==========

With a margin of zero the repair pads every end that meets hold narrowly as well, up to about
0.1 ns, which took 2,028 buffers in one routed round of an earlier build. Against release 1.0: the
frozen block has 1,938 hold cells (10,097 um2, 378 of them delay cells) and the ECO layout 3,437
(15,711 um2).

Placed density and routing
--------------------------

``make native-check-floorplan-placed`` on the native placement: utilization 56.3% at the floorplan
(1.275 mm2 over 2.264 mm2, within the check's 57%), placed density 67.5% on average and 71.6% in
the densest 300 um tile (+4.0 points, 0 of 27 tiles over the spread rule), no logic cell in the 12
keep-out rings, capture registers at most 18 um from their pins, chains of 3,055 and 3,056 flops.
``make native-check-floorplan`` on the final layout: 70.4% average, 75.9% densest (+5.5 points).
The global routes had no overflow at full capacity, and the router left no violation.

Sign-off
--------

``signoff run signoff/bormio_cmp_native.toml --record -j 7`` on commit 356265d ended with SIGNOFF
FAIL: 27 checks passed, three failed, and rebuilt, levels, faults and record had nothing to judge
(the run wrote 18 figures to runs/signoff.csv). From its report::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer39986/A 0.5215 ns (at most 0.5)
    PASS  slack        45 of 45 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.54574 ns (at most 0.5), ...square_q[675]$_DFF_P_/CLK at 7.077, mean 7.623
    FAIL  goals        6 of 8 items passed
            fail cell_area_um2: 1.5906e+06 (at most 1.5642e+06)
            fail power_mw: 192.88 (at most 185)

The clock-pin slew at tt passed at 147.4 ps. An earlier build with the leaves aimed at 0.24 ns at ss
read 154.5 ps there, and the aim is now 0.21 ns. Power is 192.9 mW at tt on the bench workload
(est.), against 186.1 mW for the ECO layout: the clock takes 24.3 mW against 17.7, and the other
parts are within 0.2 mW of the ECO's.

The project's scripts on the same layout (``make native-checks`` and ``make native-handoff``):

=================================  =============================================================
Script                             Result
=================================  =============================================================
native-banned                      0 banned instances in the netlist of every stage, synthesis to
                                   final; ``native-banned-negative`` fails on the frozen DEF (1,338)
native-check-floorplan-placed      pass (figures above)
native-check-floorplan             pass on the final layout
native-scan-flush                  8 of 8 chains flushed, 3,055 and 3,056 flops
native-clock-tree-report           FAIL on the aims: 8.482 ns over 6 ns, skew 1.085 ns over 0.5 ns
                                   at ss and 0.565 ns at tt; worst clock-pin slew 0.237 ns at ss
native-dout-load                   768 pins, worst wire 3.32 fF, worst load 5.00 fF at the
                                   scaled rules
native-xprop                       pass, no unknown control output after reset
native-equivalence                 EQUIVALENT, with the 53 gate copies
native-handoff                     views written; the pin list equals release 1.0's
=================================  =============================================================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit cee874b passed ``.ci/run``: 20 steps passed, none failed, in 41 minutes
beside a sign-off run on the same machine. The two native steps took 6.6 of them, and the clean
clone of release 1.0 had taken 25 minutes without them. Its native placement gave the same DEF
digest as ours (097bed7d...), and its frozen flow f148db07... again.

Release run
~~~~~~~~~~~

``signoff run signoff/bormio_cmp_native.toml --release -j 6`` on commit cee874b, the same layout,
ended with SIGNOFF FAIL: 28 checks passed, the record among them (its figures equal to
runs/signoff.csv), and clocks, electrical and goals failed on the same four items, which the
release bars do not accept as open. Release 1.1 is therefore not released, and the ECO layout of
release 1.0 stays the one to integrate.

Before and after
----------------

All at the scaled rules. Frozen figures are the frozen layout timed with the scaled rules where the
ECO record gives them, else the frozen block's own.

=================================  ===============  ===============  ===============
Figure                             Frozen           ECO layout       Native
=================================  ===============  ===============  ===============
Standard-cell area (um2)           1,560,170        1,564,250        1,590,628
Growth from placement on (um2)     60,961           65,041           63,757
Tree cells, clk                    1,490            2,190            2,892
clk insertion at ss (ns)           5.13 to 6.26     7.07 to 8.96     6.59 to 8.41
Skew, all registers at ss (ns)     0.59             1.14             1.13
Port register skew (sign-off, ns)  0.214            0.206            0.546
Hold cells                         1,938            3,437            2,130
Setup at ss (ns)                   +0.139           +0.149           +0.064
Hold at ff (ns)                    +0.146           +0.096           +0.033
Power at tt (mW, est.)             184.0            186.1            192.9
=================================  ===============  ===============  ===============

Not checked, and open
---------------------

- Cell area, power, port skew and one pin's slew fail sign-off, and the tree misses its aims. Each
  stands in signoff/pending with its cause. The native layout is not signed off, and the ECO layout
  stays the one to integrate.
- The placement's estimate and the global routes' estimate of the clock are the only ones that the
  balance reads. We did not balance on the routed extraction: a routed balance tried before the
  release build rebuilt 1,200 padding cells and cost a further repair round, and the global routes
  serve better. The padding's step of 0.2 ns is under the 0.21 to 0.31 ns that routed clkbuf_4 take.
- Sign-off's extraction read runs on met4 and met5 a third heavier than the router's. The runs now
  use the ordinary clock layers, and the trunk, which every branch shares, stays on met4 and met5.
  We did not trace why the two extractions differ there.
- ``make native-margins`` (the census of margins by net and stage) was not run on the native layout.
- Each setting was tried on one seed and one thread count (8), so differences under about 0.1 ns
  or 2,000 um2 are not significant.
- The figures resting on the SRAMs' typical-only views (half-cycle reads, power, IR drop) are
  estimates.
