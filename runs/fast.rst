Release 1.3: the 111 MHz grade
==============================

The grade is the metal revision's RTL with ``CMP_FAST_GRADE``, synthesized and laid out on the
updated kit with ``clk`` at 9.0 ns in the slot of the 100 MHz block (``make fast``). The plan's
release 1.3 section gives the budgets that this record measures against.

Trial
-----

The trial ran before any RTL change: ``design_fast.json`` with the define still unused, synthesized
at 9.0 ns, placed with the native build's placement script, and given the native build's designed
tree (commit of this section, ``make fast-cts`` then ``make fast-classes``).

- Synthesis: 91,845 cells, 24,446 registers, 4,325,776 um2 with the macros. The floorplan check's
  starting utilization is 55.3% (1.252 mm2 of scan cells over 2.264 mm2), against the native
  netlist's 56.3%.
- Placement: -1.154 ns before setup repair and +0.029 ns after it, with ideal clocks. The repair
  aims at zero in the native script, so the placement gate of +0.45 ns is missed by the trial.
- Trial tree: after the tree stage's own repair, -0.095 ns at ss with propagated clocks, 12
  endpoints under zero.

The class table counts every endpoint under +0.45 ns after the trial tree, at ss with the scaled
layer values on the placement's wire estimate, with propagated clocks, the 5% derates, 0.3 ns of
uncertainty and the port budgets counted from the reference pin nearest the mean arrival
(``fast/classes.py``, build/fast/trial/classes.rpt). Depth counts the cells after the launching
register, and wire is the Manhattan length between the cells along the worst path. The 91 classes
by stage are grouped here by unit:

===============  =====================  =======  =========  ==========  =====  =========  ====================================
From             To                     Classes  Endpoints  Worst (ns)  Depth  Wire (um)  Worst stage pair
===============  =====================  =======  =========  ==========  =====  =========  ====================================
re-encoder       AXI master             4        28         -0.095      18     1,196      ``write_beat`` to ``axi_wdata``
fetcher          base grid SRAMs        2        3          -0.063      27     3,563      ``buffer_busy`` to SRAM pins
re-encoder       re-encoder             24       97         -0.054      26     3,128      ``base`` to ``residual``
candidates       candidates             11       134        -0.051      14     1,852      ``distance_q`` to ``square_q``
candidates       port                   1        1          -0.040      17     4,749      ``square_q`` to ``scan_out[7]``
decode           decode                 2        3          +0.027      21     145        ``col_sign2`` to ``residual``
port             AXI master             9        112        +0.085      8      586        ``axi_wready`` to ``axi_wdata``
display control  decode                 15       41         +0.130      24     895        ``fraction_pipe`` to ``h_product``
re-encoder       re-encoder clock gate  1        1          +0.143      16     4,067      ``busy`` to the gate
port             re-encoder             3        3          +0.170      8      2,839      ``scan_in`` to ``late_base``
fetcher          fetcher                1        27         +0.179      23     1,207      ``buffer_drained`` to ``store_data``
port             sense buffer           3        3          +0.217      11     2,152      ``sns_last`` to ``sns_ready_q``
re-encoder       port                   1        1          +0.313      15     3,844      ``middle_residual`` to ``scan_out``
decode           drive                  2        5          +0.314      17     498        ``value`` to ``partial``
re-encoder       candidates             5        12         +0.342      19     360        ``late_residual`` to ``distance_q``
fetcher          fetcher clock gate     1        1          +0.347      21     2,563      ``buffer_busy`` to the gate
grid reader      decode                 4        10         +0.352      19     260        ``weight_delay`` to ``step_low``
drive            drive                  1        1          +0.413      18     144        ``scaled`` to ``drive``
fetcher          AXI master             1        1          +0.414      23     1,778      ``budget`` to ``axi_araddr``
===============  =====================  =======  =========  ==========  =====  =========  ====================================

The classes fall into four kinds:

- Wire-bound: the re-encoder's write data into the AXI master (1.2 to 1.7 mm), the re-encoder's
  ``base`` to ``residual`` (3.1 mm), the candidates' stages (1.2 to 1.9 mm inside candidate 1), the
  fetcher's grid-port request (3.6 mm). Their depth is moderate and their wire long, so they are
  left to placement, which repairs to 0.5 ns in the grade.
- Fan-out-bound: display control's fraction, grid cell and row selects and the grid reader's weight,
  each one register driving all six decoders (0.3 to 1.3 mm, 19 to 29 levels, of which about 0.9 ns
  is the buffer tree). Each decoder gets its own copy.
- Logic-bound in a stage: the decoders' ``col_sign2`` to ``residual`` (21 levels over 145 um, a
  three-term sum with two conditional negations) and ``v_left_5`` to ``base``. The negations and the
  rounding constant move into stage 5.
- Ports: the scan ports, whose last and first flops were up to 4.7 mm from the north pins, and the
  AXI and sense inputs that fan out from the pin (below).

The RTL changes in the plan's growth budget follow from this table. None is in the re-encoder.

Port paths
~~~~~~~~~~

The worst path of each port group after the trial tree (``make fast-ports``,
build/fast/trial/ports.rpt). Launch and capture are the clock arrivals at the two ends with the
derates: for an input, the launch is the reference pin's late arrival, against which the budget
counts, and the capture the port register's early arrival. Buffers is the delay of the buffers and
inverters along the path.

==========  ====  ==========================================  =======  =======  ======  =======  =====  ======
Ports       Side  Register                                    Launch   Capture  Budget  Buffers  Wire   Slack
                                                              (ns)     (ns)     (ns)    (ns)     (um)   (ns)
==========  ====  ==========================================  =======  =======  ======  =======  =====  ======
pix_*       in    ``gamma[1][14]``                            8.267    7.566    4.0     1.801    201    +1.757
drv_*       out   ``drv_data[5]``                             8.362    8.267    4.5     0.982    819    +2.250
axi_*       in    ``u_axi_master.axi_wdata[58]``              8.267    7.460    5.0     1.416    586    +0.085
axi_*       out   ``u_axi_master.axi_araddr[23]``             8.390    8.267    5.0     1.816    3,049  +0.746
sns_*       in    ``u_sense_buf.sns_ready_q``                 8.267    7.581    4.0     1.665    2,152  +0.217
sns_*       out   ``u_sense_buf.sns_ready_q``                 8.379    8.267    4.0     2.241    4,734  +1.535
scan_out*   out   candidate 1 ``square_q[672]``               8.345    8.267    5.0     2.890    5,610  -0.040
irq         out   ``u_regs.irq_q``                            8.271    8.267    5.0     1.089    1,439  +1.877
==========  ====  ==========================================  =======  =======  ======  =======  =====  ======

Each input pays 0.69 to 0.81 ns between the reference pin's late arrival and its register's early
arrival, because the port registers sit on early leaves near the west edge and the two derates
split apart over 8 ns of tree. Buffering from the pin takes 1.4 to 1.8 ns where a pin fans out to a
bus of registers (``axi_wready`` to 64 data registers, ``sns_last``). Neither can come from logic.
The scan ports lose most: the last flop of chain 7 and the first flops of the southern chains are
up to 5.6 mm of wire from the north pins, so the grade ends and starts each chain at a flop beside
its pins. The AXI and sense inputs are left to placement, which now repairs to 0.5 ns.

Attempts
--------

Attempt 1: display path, placement margin, scan ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL changes of the growth budget (commit df0b8f1), placement repaired to 0.5 ns with ideal
clocks, and each chain started and ended at the flop beside its scan pins (commit 266cfb4).

- Synthesis: 91,615 cells, 24,523 registers (+77 on the trial), 1.254 mm2 of scan cells, 55.4%.
- Placement: +0.900 ns with ideal clocks, against the gate's +0.45 (the trial read +0.029).
- Tree stage: +0.187 ns after its repair and its area recovery to 0.3 ns of margin. After the tree
  no endpoint is under zero and 145 are under +0.45 ns, worst ``write_beat`` to ``axi_wdata``
  (+0.040 ns).
- Routing: 0 DRC violations, 0 antenna violations. Routed setup -0.529 ns, then the routed ECO's
  three rounds gave +0.077 ns on the router's extraction. Its area recovery took 79,700 um2 and
  setup to -0.045 ns, and the last rounds ended at -0.076 ns.
- ``signoff run signoff/bormio_cmp_fast.toml --only slack,electrical`` (build/signoff/fast_a1):
  setup -0.381 ns at ss, 159 endpoints under zero, hold +0.014 ns, and 19 clock pins over the
  0.5 ns slew limit.

The misses, from sign-off's endpoint table:

==========================================================  =========  ========
Class                                                       Endpoints  Worst
                                                                       (ns)
==========================================================  =========  ========
``sns_valid`` to ``u_sense_buf.write_data_q`` (enable)      16         -0.381
``axi_rvalid`` to ``u_axi_master.r_id_q``, ``r_last``,      23         -0.342
``r_data``, ``r_valid_q``
``axi_arready`` to the outstanding counters                 5          -0.330
``axi_wready`` to ``axi_wdata``, ``axi_wstrb``, spare       107        -0.213
data and strobes, ``axi_wlast``
``pixel_sol`` to strip store 4                              1          -0.125
fetcher ``store_write`` to base grids 0 and 1               3          -0.109
sense buffer to the re-encoder's and its own gate copies    2          -0.074
``axi_awready``, ``sns_last``                               2          -0.045
==========================================================  =========  ========

The ports lose because placement could not see their cost. With ideal clocks each input had its
budget from the clock edge, so placement left ``u_sense_buf.write_data_q`` beside the sense-buffer
macros, 4 mm from the ``sns_*`` pins, behind 3.5 ns of buffers, and the tree then took 0.96 ns
between the reference pin's late arrival (8.25 ns) and the register's early arrival (7.29 ns). The
slew misses sit on one net: the routed touch-up copied the sense buffer's leaf root in band 16
twice and placed the second copy at its loads' centre, 480 um from the gate copy that drives both,
and the gate copy's net then read 0.79 ns. The area recovery cost 0.12 ns of setup for area that
the grade has no goal on.

Attempt 2: input budgets at placement, no area recovery, near copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change answers one cause of attempt 1 (commit adc93a8):

- Placement reads the functional inputs' budgets 0.8 ns tighter (pixel and sense 4.8 ns, AXI
  5.8 ns), the cost that the trial tree put on them, so that placement and its repair see the port
  paths as they will be after the tree. Sign-off still reads the true budgets.
- The tree stage and the routed ECO size no cell down, since the grade has no area goal.
- A touch-up copy of a leaf-tree cell stands within 50 um of the cell.

Results:

- Placement: +0.611 ns with ideal clocks and the tightened inputs. ``u_sense_buf.write_data_q``
  now stands 130 um from ``sns_valid``.
- Tree stage: +0.142 ns after its repair. After the tree the port classes are at +0.36 ns and
  above, and the worst class is the re-encoder's ``write_beat`` to ``axi_wdata`` (-0.135 ns, 1.6
  mm), since the AXI master's data registers moved to their pins.
- Routing: setup -0.444 ns, then -0.336 ns after the routed ECO on the router's extraction.
- ``signoff run signoff/bormio_cmp_fast.toml --only slack,electrical`` (build/signoff/fast_a2):
  electrical passes, hold +0.002 ns, setup -0.317 ns at ss with 7 endpoints under zero (-0.80 ns
  in all), and no port among them.

==========================================================  =========  ========
Class                                                       Endpoints  Worst
                                                                       (ns)
==========================================================  =========  ========
fetcher ``buffer_busy`` to base grid 0 ``csb1``             1          -0.317
sense buffer ``receiving_q`` to its gate copy in band 0     1          -0.135
candidate 1 ``code_quantized`` to ``row_even``              2          -0.102
re-encoder ``write_buffer`` to ``axi_wdata``                2          -0.070
display control ``row_pipe`` to decode 0 ``sum_rows``       1          -0.052
==========================================================  =========  ========

The worst two pay the tree's skew. The base grids' read-port clock pins hang from a clkbuf_4 of
the channel region and arrive at 5.99 ns, against 8.19 ns at the fetcher and display-control
registers that drive their selects, and decode 0's registers arrive at 6.67 ns against 8.10 ns at
``row_pipe``. The routed ECO's rounds left the worst path as it was (no cell changed in its last
rounds), since its launch and capture differ by the tree and not by logic.

Attempt 3: delayed base-grid read clocks, a last routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted stage on attempt 2's routed database (commit 68bef04, ``make fast-fix``): two clkbuf_2
in front of each base grid's read-port clock pin, placed at the pin, which move it from 5.99 ns
to about 6.6 ns at ss. The base grids' read data kept over 4.0 ns of setup slack and their inputs
over 0.56 ns of hold at ff, so neither needs the time. The native build's routed ECO then ran once
more on the result.

- Router's extraction: -0.231 ns after the delay chains, -0.146 ns after the ECO (TNS -0.560 ns).
- Whole sign-off, below: setup -0.043 ns on 3 endpoints. The base grid path is at +0.005 ns.

Whole sign-off
--------------

``signoff run signoff/bormio_cmp_fast.toml --record`` on commit 8ef685c (build/signoff/fast):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -0.042521 ns (at least 0), u_reencode.far_sum[51]$_DFF_P_/Q
           to u_reencode.base[70]$_DFF_P_/D; 3 of 59774 endpoints miss, by 0.1226 ns in all
   PASS  corners      15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk: 0.62314 ns (at most 0.5),
           u_axi_master.r_resp[1]$_DFFE_PP_/CLK at 7.305, mean 7.928; 3 of 463 port registers over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  macros       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed

Two checks miss. Setup misses by 0.043 ns on the re-encoder's bilinear base (``far_sum`` and
``near_sum`` to ``base``), a 25-bit sum of three terms: 6.7 ns of logic and wire over 40 cells,
with its late launch 0.95 ns after its early capture once the derates are in. The trial's table
named this class as logic-bound (33 to 36 levels) and the grade left the re-encoder's stages as
they were, so the three attempts, all on placement, the tree and the routed ECO, brought it from
-0.519 ns at routing to -0.043 ns and no further. The router's repair noted that it stopped where
a further step cost more area than it gained, which the grade, with no area goal, could trade
differently. Port skew misses by 0.123 ns: attempt 2 moved the AXI read registers to their west
pins, where ``u_axi_master.r_resp[1]`` and two more sit on a leaf 0.62 ns before the mean arrival.
No attempt on the tree followed. Both stand in signoff/pending with the clock-tree report's port
limit.

Project scripts
---------------

On the layout of attempt 3 (commit 8ef685c), with the scaled rules wherever they extract:

==========================================  ======================================================
Script                                      Result
==========================================  ======================================================
``make fast-banned``                        0 banned instances at all 8 stages (synthesis, floorplan,
                                            placement, tree, routing, routed ECO, delayed clocks,
                                            final)
``make fast-banned-negative``               fails as it must: 1,338 on the frozen layout
``make fast-check-floorplan-placed``        pass: 55.4% at the floorplan, 68.8% placed on average,
                                            densest tile +6.0 points
``make fast-check-floorplan``               pass: 72.5% on average, densest tile +6.1 points,
                                            chains 3,052 to 3,068 (0.52%), 355 west and 104 north
                                            pins
``make fast-scan-flush``                    SCAN FLUSH PASS, 8 of 8 chains, 0 mismatches
``make fast-clock-tree-report``             FAIL, 1 finding: ``u_axi_master.r_resp[1]`` 0.622 ns
                                            from the mean (limit 0.5 ns). Latest 8.648 ns and skew
                                            1.325 ns at ss (estimate 8.6 and 1.3 ns), register
                                            clock-pin slew 143.5 ps at tt, sink slew 0.227 ns at ss
``make fast-clock-tree-report-negative``    fails as it must on an estimate of 7.6 and 0.3 ns
``make fast-dout-load``                     pass: worst wire 3.65 fF (22), worst load 5.33 fF
                                            (27.56) at the scaled rules
``make fast-xprop-rtl``, ``fast-xprop``     XPROP PASS on the RTL with both defines and on the
                                            routed netlist
``make fast-equivalence``                   EQUIVALENT against the RTL with both defines
``make fast-preprocess``                    PREPROCESS PASS, 11 files the same
``make fast-preprocess-negative``           fails as it must: ``DIFFERENT rtl/cmp_strip_fetch.sv``
``make fast-lockstep``                      LOCKSTEP PASS, 1,181,810 cycles, 0 mismatches
``make fast-lockstep-negative``             fails as it must: 25,746 mismatches, the first on
                                            ``axi_arvalid``
``make fast-handoff``                       pin list equal to release 1.0's byte for byte, and the
                                            VDD and VSS pins' 698 rectangles equal to release 1.0's
``make fast-power-pins-negative``           fails as it must on one strap moved by 0.34 um
``make fast-clock-tree-paths``              written (doc/integration.rst)
==========================================  ======================================================

Budgets against use
-------------------

=========================================  ======================  ============================
Budget                                     Planned                 Used
=========================================  ======================  ============================
Growth in registers                        79 flops, about 2,100   77 flops (24,446 to 24,523)
                                           um2
Scan cell area at the floorplan            1.290 mm2 (57%)         1.255 mm2 (55.4%)
Placed slack with ideal clocks             at least +0.45 ns       +0.900 (attempt 1), +0.611
                                                                   with the tighter inputs
                                                                   (attempt 2)
Tree: latest arrival at ss                 8.6 ns, within 0.3 ns   8.648 ns
Tree: skew at ss                           1.3 ns, within 0.3 ns   1.325 ns
Tree: port-register spread                 0.5 ns                  0.623 ns (missed)
Tree: register clock-pin slew at tt        150 ps                  143.5 ps
=========================================  ======================  ============================

Worst paths
-----------

From the whole sign-off's endpoint tables (build/signoff/fast/timing):

=====================================================  ======  ==========  ==========
Path                                                   Corner  Check       Slack (ns)
=====================================================  ======  ==========  ==========
``u_reencode.far_sum[51]`` to ``u_reencode.base[70]``  ss      setup       -0.043
``u_strip_fetch.buffer_busy`` to base grid 0 ``csb1``  ss      setup       +0.005
``u_reencode.write_buffer`` to ``axi_wdata``           ss      setup       +0.053
``u_reencode.weight_y`` to ``vertical_middle``         ss      setup       +0.057
``u_reencode.drop[168]`` to ``drop[167]`` (scan)       ff      hold        +0.015
``u_drive_1.product[23]`` to ``top_point[155]``        ff      hold        +0.017
(scan)
``drv_sol`` from ``sol_pipe[11]``                      ff      hold        +0.022
shift mode, worst                                      ss      setup       +11.866
=====================================================  ======  ==========  ==========

Against the 100 MHz layouts
---------------------------

=================================  ======================  ======================  ======================
Figure                             Native 2 (ac39b7d),     Metal revision          Grade (8ef685c),
                                   10 ns                   (b60bf88), 10 ns        9.0 ns
=================================  ======================  ======================  ======================
Setup at ss                        +0.117 ns               +0.146 ns               -0.043 ns
Hold at ff                         +0.036 ns               +0.096 ns               +0.015 ns
Shift setup                        +11.770 ns              +11.355 ns              +11.866 ns
Port skew                          0.250 ns                0.200 ns                0.623 ns
Clock-pin slew at tt               139.5 ps                144.7 ps                143.2 ps
Clock insertion at ss              6.50 to 8.49 ns         7.07 to 8.96 ns         6.63 to 8.65 ns
Skew at ss, all registers          1.30 ns                 1.14 ns                 1.33 ns
Synthesized cells                  93,314                  92,984                  91,603
Standard-cell area                 1,506,700 um2           1,586,953 um2           1,638,167 um2
Power, workload at tt (est.)       195.0 mW                186.35 mW               225.9 mW
Clock power at tt (est.)           27.4 mW                 17.7 mW                 38.6 mW
Static drop (est.)                 0.306%                  0.297%                  0.348%
=================================  ======================  ======================  ======================

The grade's cell area is 51,000 um2 above the metal revision's, since neither the tree stage nor
the routed ECO recovers area, and its power is 16% above the second native build's with the same
tree, against the 11% that the clock rate alone accounts for. The extra is in the clock (38.6 mW
against 27.4 mW). Sign-off's instance table at tt puts 17.98 mW in 1,770 balancing levels of
clkbuf_8, against the second native build's 862 levels and 8.7 mW, with 13.92 mW in the leaf trees
and 5.93 mW in the distribution. Why the grade's placement asks for twice the levels was not
traced.

The layout picture is runs/bormio_cmp_fast_layout.png (``make runs/bormio_cmp_fast_layout.png``).
The floorplan is the 100 MHz block's, with the logic band on the west, the strip stores beside it,
and the base grids and sense buffers behind.

What stays
----------

A clean clone of commit 350b353, after the grade's RTL, flow and script changes, built ``make``,
``make kit-eco``, ``make spare``, ``make metal``, ``make metal-synth`` and ``make native-synth``
with 8 threads and gave the release digests and the same netlists:

=====================================  ==================
Result                                 sha256
=====================================  ==================
``build/flow/6_final.def``             f148db078226d1fc
``build/kit_eco/3_final.def``          4d24797d79c91829
``build/spare/3_final.def``            62a6b9d06bf2d90c
``build/metal/3_final.def``            527249654056163f
``build/synth/bormio_cmp.v``           2c8da6a5908e6acb
``build/metal/synth/bormio_cmp.v``     ce0d064c5911e293
``build/native/synth/bormio_cmp.v``    6b540bb9012190b8
=====================================  ==================

A clean clone of commit 3858483 rebuilt the grade with ``make fast`` in 18 minutes to the same
databases: synthesis fcb96795..., placement 3fda822a..., final DEF c0f39b09..., the layout of the
whole sign-off above.

In the working tree, after the RTL change, ``make synth metal-synth native-synth`` gave the same
netlists as before it: 2c8da6a5 (``design.json``), ce0d064c (``design_metal.json``) and 6b540bb9
(the native build). The native build's stage scripts changed only behind settings that it does
not set (area recovery and the copies' reach), or where it would have stopped with an error (a
port among the hold touch-up's ends, a pin that reads INF). Its layout was not rebuilt here, and
its pending rows are as they were.

Sign-off from a clean clone
---------------------------

A clean clone of commit 3858483 ran ``make fast`` and then ``make signoff SIGNOFF_LAYOUTS=fast``
with 8 threads, beside CI. It rebuilt the grade to the same final DEF (c0f39b09...) and the frozen
block to f148db07.... Its ``signoff run signoff/bormio_cmp_fast.toml --record`` ended with SIGNOFF
OPEN, 27 checks passed and slack and clocks open on the rows of signoff/pending, with the same
figures as the run above: setup -0.042521 ns, port skew 0.62314 ns, hold +0.001154 ns at tt,
225.92 mW, 1,638,167 um2 of cells. The lock check does not apply in a clone without the locked
copy beside it, and passed in the working tree. The negative cases of the banned count, clock-tree
report, preprocessing, lockstep and power pins then failed as they must. Its banned count (0 at
every stage), floorplan checks, scan flush, dout load, four-state reset simulations, equivalence
(EQUIVALENT), preprocessing, lockstep and hand-off views (pin list and the 698 power-pin
rectangles equal to release 1.0's) passed, and its clock-tree report failed on the same port
register alone. The clock-tree paths were still running when this record was written, and passed
on the same layout in the working tree.

CI
--

``.ci/run`` on a clean clone of commit 3858483 with an empty HOME: 27 passed, 0 failed, in 2,742 s
(46 minutes), beside the clean-clone build and sign-off above. The three design files' function
checks took 13 minutes side by side, and the grade's flow through placement with its floorplan
check 5 minutes.

