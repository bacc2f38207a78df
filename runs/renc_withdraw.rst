Re-encoder requests at a stop
=============================

The re-encoder raised a read or write-back request, counted it and latched its address from the
job's map base in one edge, and the AXI master took it only once its own address register was
free and, for a write, no fetch of the same 128 B was in flight. Nothing touched a request that the
master had not yet taken. So a request queued behind a burst that waited for ARREADY or AWREADY,
or a write-back held behind a fetch of its line, went out after an ABORT or a RENC_EN clear, and
a request that waited across a MAP_BASE write went out at the old base. The plan's Abort and
disable and the interface's MAP_BASE rule both forbid this.

Change
------

Behind ``CMP_RENC_WITHDRAW`` (``design_metal.json`` and ``design_fast.json``), the re-encoder
withdraws and uncounts an untaken request when its job stops, raises none in the cycle that the
abort arrives, and loads the base of a waiting request again every cycle (commit 84df31f).
``design.json`` is unchanged, and its synthesis still gives release 1.0's netlist, so the frozen
block, the ECO layout, the native build and the spare base keep the fault.

The bench's ``renc_stop`` test (commit f1f750c) holds ARREADY, AWREADY or a fetch that a
write-back waits behind across the stop or the base write, and judges the AXI ports and STATUS
from two edges after the write lands:

================================================  ===========================  ==================
Case                                              Without the define           With it (10, 9 ns)
================================================  ===========================  ==================
ABORT, old-code read waiting for ARREADY          burst 1 read after the stop  pass
RENC_EN clear, same                               read after the stop          pass
ABORT, write-back held behind a fetch             16 beats written after it    pass
RENC_EN clear, same                               burst after the stop         pass
MAP_BASE write, read waiting for ARREADY          next read at the old base    pass
ABORT or RENC_EN clear, write waiting on AWREADY  pass                         pass
================================================  ===========================  ==================

Seeds 1 to 10 gave the same outcome in the simulator. ``make bench-withdraw-negative`` runs the
test on the RTL without the define and passes only on those five case failures. The AWREADY cases
pass without the define too. The bench's memory model takes write data only after it has
accepted the address, so while the second write burst waits, the re-encoder's write stays active
and no third burst can be queued behind it. Those two cases check the rule but cannot show the
fault; the held-behind-a-fetch cases show the write side of it.

Metal revision, rebuilt
-----------------------

The change adds 388 synthesized cells (93,372 against 92,984) and changes the load enables of 44
address registers, against the 25 gates that the frame event took on spares, so the revision is
built again: ``make metal`` synthesizes ``design_metal.json`` with the frozen flow's settings and
runs the frozen flow and the kit-update ECO in ``build/metal/`` (commit 9f0605e).

The first build (DEF ec06898d) passed ``signoff run --only slack,electrical,clocks`` with +0.089 ns
of setup at ss, +0.082 ns of hold at ff, 0.359 ns of port skew and 146.2 ps of clock-pin slew at
tt, but its floorplan check failed on the final layout:

.. code-block:: text

   FAIL chain 7 ends on u_reencode.g_candidate\[1\].u_candidate.partial_q\[167\]$_DFF_P_, a synchronizer's first stage or a constant register

Placement's repair had fed that register's data from a tie cell through a buffer, so the stitcher
saw a buffer and let it end the chain, and the tie step then gave it a tie cell of its own. A
stitcher that follows buffers back to a tie cell (commit cfdce01) moved chain 7's end, and the
layout that followed from the new placement missed setup in the kit-update ECO: its three repair
rounds ended at -0.215 ns, worst on the re-encoder's clock-gate enable, with the repair finding no
step worth its area:

.. code-block:: text

   kit eco round 3: 0 slew or capacitance violations, setup -0.215 ns, hold 0.025 ns
   [WARNING RSZ-0062] Unable to repair all setup violations.

The same RTL had given +0.031 ns in the ECO with the first placement, so the placement's small
change, not the logic, moved the ECO's result. We went back to the first stitcher (commit c972ab7),
which rebuilds the first layout, and mend the one tied chain end on the routed layout instead: a
scripted stage after the ECO (``metal/chain_end.tcl``) swaps the last two flops of such a chain,
moving only their scan pins and the scan output's first load, repairs hold on the new scan wires
at the fast corner with the scaled rules, and routes only the changed nets.

The stage gives DEF d986fc41, on which every project script of the metal revision passed in the
working tree at commit 70bc8d8 (``make bench-revision-negative bench-withdraw-negative
metal-banned-negative metal-checks``): no banned instance, utilization 55.9% at the floorplan and
69.7% placed on average with the densest tile at +6.0 points, 8 chains of 3,055 and 3,056 flops
flushed, the clock-tree report, dout load 3.46 fF of wire and 5.15 fF in all, four-state reset
simulation on the netlist and on the RTL with the defines, equivalence with the RTL (EQUIVALENT),
and the pin list equal to release 1.0's, with each negative case failing as it must.

Release run of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bormio_cmp_metal.toml --record`` on the figure checks alone wrote the rebuilt
revision's figures (commit 70bc8d8). A clean clone of commit b8347fb rebuilt the revision with
``make gds metal`` to the same DEF (d986fc41), was pulled to 70bc8d8, and ``signoff run
signoff/bormio_cmp_metal.toml --release`` there ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 519 s
   PASS  frozen       6 of 6 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  lvs          11 of 11 items passed, 1812 s
   PASS  drc          3 of 3 items passed, 2865 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=186.25 period_ns=10 setup_slack_ns=0.088635 hold_slack_ns=0.08247 ...
   SIGNOFF PASS bormio_cmp_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The [frozen] check against the revision's own frozen-flow layout counted 3,849 cells added, 412
removed, 1,526 resized and 317 moved by the ECO and the chain-end stage, with no change of ports,
pins, pin order, outline or logic beyond the three listed cells. One control mutant survived:

.. code-block:: text

   note: survivor 109 (control): rtl/cmp_reencode.sv:231: u_reencode.grid_written stuck at 1 in 'grid_written && grid_index == 5'(i)', in the logic of u_reencode.top_point

We read it as equivalent, though sign-off did not prove it. ``grid_field`` and ``grid_index``
load together on each grid word, so with the mutant ``top_point[5]`` reloads the value that it
already holds. The only other case is a job start after a job stopped with index 5 in the
register, and there the new job writes ``top_point[5]`` again before index 21 reads it. No bench
test can catch it, so it stays listed here and control mutants read 95% (limit 70%). The grade's
release run on commit 8620564 gave the same 95%.

Figures of the rebuilt revision against release 1.2's first metal revision:

===============================  ====================  ====================
Figure                           b60bf88 (whole run)   70bc8d8 (release)
===============================  ====================  ====================
Setup at ss                      +0.146 ns             +0.089 ns
Hold at ff                       +0.096 ns             +0.082 ns
Shift setup at ss                +11.355 ns            +12.016 ns
Port skew at ss                  0.200 ns              0.359 ns
Clock-pin slew at tt             144.7 ps              146.1 ps
Clock mean, skew at ss (paths)   7.904, 1.140 ns       8.173, 1.413 ns
Power on the workload (est.)     186.35 mW             186.25 mW
Clock power                      17.75 mW              17.56 mW
Static drop                      0.297%                0.295%
Cell area                        1,586,953 um2         1,575,858 um2
Synthesized cells                92,984                93,360
Coverage, lines and branches     99.8%, 99.6%          99.84%, 99.59%
Mutants, all and control         100%, 100%            100%, 95%
===============================  ====================  ====================

The clock rows come from ``make metal-clock-tree-paths`` over the register clock pins, the rest
from sign-off.

111 MHz grade, rebuilt
----------------------

``make fast`` rebuilt the grade with the define. The re-encoder's bilinear base, which had missed by
43 ps after three attempts, now meets setup, and the AXI read registers no longer sit on an early
leaf. The quick run on the rebuilt layout (``signoff run --only slack,electrical,clocks``) missed
only hold at tt:

.. code-block:: text

   fail hold/func/tt_025C_1v80: -0.000823 ns (at least 0), axi_bvalid to u_axi_master.b_id_q[0]$_DFFE_PP_/DE; 5 of 59727 endpoints miss

The B-channel registers sit on a leaf 0.41 ns after the reference pin of the AXI input budget,
and the routed ECO repairs hold at ff alone. A scripted stage after the last routed ECO puts one
buf_2 in front of their enables and routes only its nets (``fast/input_delay.tcl``, commit
2ab2a63). With five enables behind it, the lighter input net brought the sixth 48 ps early at tt
(-0.0486 ns), so the buffer takes all six (commit 30f02b4):

===========================  ====================  ==================  ==================
Figure                       Before (8ef685c)      Rebuilt, no stage   Rebuilt, 6 enables
===========================  ====================  ==================  ==================
Setup at ss                  -0.043 ns             +0.081 ns           +0.081 ns
Hold, worst corner           +0.015 ns (ff)        -0.0008 ns (tt)     +0.022 ns (tt)
Port skew                    0.623 ns              0.246 ns            (whole run)
Clock-pin slew at tt         143.2 ps              133.3 ps            (whole run)
===========================  ====================  ==================  ==================

``make fast-clock-tree-report`` passed on the rebuilt layout, with the port spread within 0.5 ns
and the latest arrival and skew within 0.3 ns of the estimate. The setup, port skew and clock-tree
report rows left signoff/pending.

Release run of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 7ee308d rebuilt the grade with ``make fast`` to the working tree's DEF
(dca39efa). ``signoff run signoff/bormio_cmp_fast.toml --record --only design,bench,size,
placement,routing,power,slack,exceptions,constrained,sdc,goals,record`` wrote its figures (commit
8620564), and a combined ``--release --record`` run is refused by the command ("CI and releases
compare figures with the record; write it in a run of your own"). ``signoff run
signoff/bormio_cmp_fast.toml --release`` on that clone, pulled to 8620564, then ended:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1505 s
   PASS  clocks       16 of 16 items passed, 2180 s
   PASS  power        4 of 4 items passed, 2186 s
   PASS  mutants      2 of 2 items passed, 2549 s
   PASS  lvs          11 of 11 items passed, 3216 s
   PASS  drc          3 of 3 items passed, 5317 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=217.07 period_ns=9 setup_slack_ns=0.081365 hold_slack_ns=0.021662 ...
   SIGNOFF PASS bormio_cmp_fast: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone without the locked copy beside it, and passes in the
working tree. Figures of the release run against the grade's earlier whole run:

===============================  ====================  ====================
Figure                           8ef685c (whole run)   8620564 (release)
===============================  ====================  ====================
Setup at ss                      -0.043 ns             +0.081 ns
Hold, worst corner               +0.015 ns             +0.022 ns (tt)
Shift setup at ss                +11.866 ns            +11.468 ns
Port skew                        0.623 ns              0.246 ns
Clock-pin slew at tt             143.2 ps              133.3 ps
Clock latency, skew at ss        8.648, 1.325 ns       7.831, 1.267 ns
Power on the workload (est.)     225.9 mW              217.1 mW
Clock power                      38.6 mW               29.9 mW
Static drop                      0.348%                0.335%
Cell area                        1,638,167 um2         1,606,698 um2
Synthesized cells                91,603                91,831
Coverage, lines and branches     99.84%, 99.59%        99.84%, 99.59%
Mutants, all and control         100%, 100%            100%, 95%
===============================  ====================  ====================

Constant outputs
----------------

The structure check now allows a constant output on ``axi_arid[3]``, ``axi_arid[2]`` and
``axi_arid[1]`` alone (commit 5700774). It passed, with 17 listed constant outputs, on each layout
that was built this round: the release runs of the metal revision (70bc8d8) and the grade (8620564),
and ``signoff run --only structure`` on the frozen block (DEF f148db07), the ECO layout (4d24797d)
and the native layout (634a8373) in the working tree at commit 70bc8d8, and on the spare base
(62a6b9d0), rebuilt by ``make spare`` in a clone at commit f13b675, which already holds the
narrowed allow. Each DEF equals the one of its earlier whole sign-off.

Frozen block and ECO layout, release bars again
-----------------------------------------------

A clean clone of commit ff67037 ran ``make signoff SIGNOFF_LAYOUTS="frozen eco"
SIGNOFF_FLAGS=--release``. It rebuilt the frozen block and the ECO layout to DEFs f148db07 and
4d24797d, ran sign-off with the release bars on both configurations, and then ran the project's
scripts on each layout. The make ended with status 0:

.. code-block:: text

   SIGNOFF PASS bormio_cmp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS bormio_cmp_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The figures equal their records (frozen setup +0.264 ns and hold +0.144 ns, 183.94 mW; ECO
+0.149 ns and +0.096 ns, 186.08 mW). The scripts passed on both layouts: the floorplan checks, scan
flush, clock-tree report, dout load (3.36 fF and 3.57 fF of wire), four-state reset simulation,
the extraction check, the banned count, and routed equivalence (EQUIVALENT). The two negative cases
failed as they must (extraction check 0 of 5 layers scaled, 1,338 banned instances on the frozen
layout).

