Release 1.2: spare base and metal revision
==========================================

Release 1.2 puts islands of spare cells into the ECO layout's base layers and takes the frame
event (EVENTS and IRQ_EN bit 8) on them in metal and via layers alone. Both layouts start from the
ECO layout's signed-off database, which ``make kit-eco`` rebuilt with its DEF digest (4d24797d...),
and ``make`` gave the frozen DEF (f148db07...) again after this work's scripts were committed. The
specification's release 1.2 section gives the mapping, the reach table, the island content and the
spare flops' rules, and the interface specification the register change.

Runs
----

=====================================  =======  ===========================================
Step                                   Commit   Command
=====================================  =======  ===========================================
Spare base, islands and routing        9060e42  ``make spare`` (build/spare/islands.log)
Metal revision, mapping and routing    32e99c9  ``make metal`` (build/metal/plan.log)
Spare base, whole sign-off             776d987  ``signoff run signoff/bormio_cmp_spare.toml --record``
Metal revision, whole sign-off         b60bf88  ``signoff run signoff/bormio_cmp_metal.toml --record``
Project scripts, spare base            b60bf88  ``make spare-checks``
Project scripts, metal revision        b60bf88  ``make metal-checks``, ``make metal-paths-negative``
Function checks, metal design file     b60bf88  ``make signoff-function-metal`` in a clean clone
CI, clean clone, empty HOME            0b68484  ``.ci/run``
Clean clone, first attempt             793fedc  ``make signoff SIGNOFF_LAYOUTS="spare metal" SIGNOFF_FLAGS=--release``
Project scripts, both layouts          5cbc67b  ``make spare-checks metal-checks`` in that clone
Release runs, clean clone              5cbc67b  ``make signoff SIGNOFF_LAYOUTS="spare metal" SIGNOFF_FLAGS=--release``
CI, clean clone, empty HOME            5cbc67b  ``.ci/run``
=====================================  =======  ===========================================

The layouts that the whole runs and the scripts read were built with the scripts of commit 9060e42
(spare base, DEF sha256 62a6b9d06bf2) and 32e99c9 (metal revision, DEF sha256 527249654056). Later
commits change no layout script, only the make rules around them, the documents and records.

Spare base
----------

``spare/islands.py`` read the ECO layout's final DEF, extracted it with the scaled rules at ss and
tt, and placed 99 islands (13 dense, 86 on the 170 um grid) on runs of fill cells, 4,567 fill
cells taken off. The spare stage placed 2,983 cells, changed 742 nets and took up the wires of
333, and routed them again with 0 router violations and 0 antenna violations.

==========  ======  ==========  ====================================
Kind        Count   Area (um2)  Use
==========  ======  ==========  ====================================
nand2_2     396     2,477       4 an island
nor2_2      396     2,477       4 an island
inv_2       396     1,486       4 an island
and2_2      198     1,486       2 an island
or2_2       198     1,239       2 an island
a21oi_2     198     1,734       2 an island
o21ai_2     198     1,734       2 an island
mux2_2      198     2,230       2 an island
buf_4       198     1,486       2 an island, for long runs
diode_2     198     495         2 an island, for new nets' antennas
conb_1      198     743         2 an island, ties
xnor2_2     99      1,610       1 an island
sdfrtp_1    112     3,503       1 an island, 2 in a dense island
Total       2,983   22,703
==========  ======  ==========  ====================================

Spare-cell leakage at tt is 8.3 nW and their power on the workload 0.162 mW, almost all of it the
112 flops' clocks (sign-off's power instance table). The chains hold 3,085, 3,070, 3,068, 3,067,
3,069, 3,062, 3,068 and 3,066 flops, 0.75% apart (floorplan check).

Metal revision
--------------

``metal/plan.py`` traced the existing nets and mapped the change onto 25 spare gates and two spare
flops in four islands next to the register file (spare_004 to spare_007). Every new output wire is
within its kind's reach at ss with the scaled rules: the longest against its reach are the o21ai's
5 of 81 um, a nor2's 58 of 93 um and the registers' 56 and 78 of 133 um. The metal stage changed
57 nets, took up the wires of 32, and routed them with 0 router violations. The antenna check after
routing found no net over the ratio, so no island diode was connected.

Sign-off's [frozen] check on the metal revision, against the spare base: 0 cells added, removed,
resized or moved, base layers, ports, pins, pin order and outline unchanged, 78 nets rerouted.
Equiv proved the routed netlist equal to the RTL with the define synthesized again (24,445 of
24,445 registers, 251 outputs), and rtl proved it against that RTL (23,085 of 24,445 next states by
proof, the rest by 64 random runs of 20,000 cycles with no difference). Antennas: 0 nets over.

The new paths at every corner in both modes, with the scaled rules (``make metal-paths``,
build/metal/checks/paths.rpt). Setup and hold are the worst over the change's four endpoints (the
two new registers' D pins, ``u_regs.irq_q`` and ``u_regs.rdata_q[8]``), slew the worst over the
33 load pins of its 27 changed nets. The negative case, the same layout held to 0.05 ns of slew,
fails as it must (``make metal-paths-negative``).

=====  ======  ==========  =========  =========
Mode   Corner  Setup (ns)  Hold (ns)  Slew (ns)
=====  ======  ==========  =========  =========
func   ss      +1.854      +1.326     0.419
func   tt      +6.071      +0.630     0.243
func   ff      +7.530      +0.366     0.167
shift  ss      +31.827     +1.091     0.418
shift  tt      +36.052     +0.507     0.243
shift  ff      +37.503     +0.285     0.167
=====  ======  ==========  =========  =========

The worst slew is at ``u_regs.map_base_q[35]``'s scan input, which the new FRAME_START register's
output also drives. The project's scripts passed on the metal revision: banned count 0, floorplan
check, scan flush on 8 of 8 chains with the spare flops, clock-tree report, dout load (3.57 fF of
wire, 5.25 fF in all), four-state reset simulation on the netlist and on the RTL with the define,
routed equivalence against that RTL (EQUIVALENT), hand-off views with the pin list equal to
release 1.0's, and the clock-tree paths (integration notes).

Attempts and fixes
------------------

Each fix below was judged by sign-off's own checks on the routed layout (``--only``), and went
into the scripts before the whole runs.

- The first spare base read 24 pins over the 0.5 ns slew limit at ss, worst 0.870 ns at
  ``spare_009_sdfrtp1_1/SCD``, driven by a hold buffer (clkbuf_1, ``hold68870``) that now drove a
  spare 100 um away. Others were a register's Q with its own loads (0.641 ns), a spare's Q into its
  neighbour's scan input (0.625 ns) and a scan-enable buffer (0.580 ns). A spare now takes a chain
  neighbour only within 90 um of it and of its scan source, a source of drive 2 or more under
  0.3 ns, and a scan enable under 0.35 ns. Sign-off then read 0 pins over.
- That base read 160.05 ps of clock-pin slew at tt against 150 ps on 57 pins of three leaves. The
  worst leaf had been put at 124.9 ps before and 140.9 ps after its spare (1.6 ps a fF), and rose by
  35 ps. Leaves are now judged at 3 ps a fF and 0.25 fF a um against 140 ps, and sign-off's clocks
  check passed (16 of 16).
- The floorplan check found 460 spare cells inside the macros' keep-out rings, where only buffers
  and clock cells may stand. Fill inside the rings is no longer used.
- The first metal revision drove a new net from each new register's Q, which took the spare off
  its chain: the scan flush lost chain 1 (2,496 flops on no chain). A new register's loads now
  join the net that its Q already drives, and the flush passes on all eight chains.
- The first mapping (22 gates) put a nor2, the o21ai and both registers over their reach (164, 103,
  213 and 230 um). The decode now ends in or2 and inv, each register drives a buf_4, and gates are
  placed from the loads back within their reach.

Before and after
----------------

====================================  ==============  ==============  ==============
Figure                                ECO layout      Spare base      Metal
====================================  ==============  ==============  ==============
Setup slack at ss, func (ns)          +0.149          +0.146          +0.146
Hold slack at ff (ns)                 +0.096          +0.096          +0.096
Shift setup at ss (ns)                +11.366         +11.355         +11.355
Port register skew, clk at ss (ns)    0.206           0.203           0.200
Clock-pin slew at tt (ps)             143.8           145.3           144.7
Power on the workload at tt (mW)      186.12          186.35          186.35
Clock power (mW)                      17.66           17.75           17.75
Leakage (mW)                          0.1969          0.1969          0.1969
Standard-cell area (um2)              1,564,250       1,586,953       1,586,953
Placed cells                          134,552         137,535         137,535
Static IR drop (%)                    0.297           0.297           0.297
Wire length (mm)                      6,670.9         6,705.8         6,707.1
Cells added, against its start        2583            2785            0
Cells removed, resized, moved         378, 1063, 229  0, 0, 0         0, 0, 0
Nets rerouted                         6,679           1,679           78
====================================  ==============  ==============  ==============

The ECO layout's column is its own whole sign-off (commit 042569f), whose frozen figures count
against the frozen block; the spare base's count against the ECO layout and the metal revision's
against the spare base. Power is sign-off's estimate on the bench workload of each design file.

Sign-off report excerpts
------------------------

Spare base (``build/signoff/spare``)::

    PASS  routing      6 of 6 items passed, 1666 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  rtl          7 of 7 items passed, 2100 s
    PASS  lvs          11 of 11 items passed, 2434 s
    PASS  drc          3 of 3 items passed, 4066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bormio_cmp_spare: 30 passed; not applicable: rebuilt, levels, faults, record

Metal revision (``build/signoff/metal``)::

    PASS  ir           2 of 2 items passed, 2106 s
    PASS  routing      6 of 6 items passed, 2190 s
    PASS  rtl          7 of 7 items passed, 2617 s
    PASS  lvs          11 of 11 items passed, 2866 s
    PASS  drc          3 of 3 items passed, 4588 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bormio_cmp_metal: 30 passed; not applicable: rebuilt, levels, faults, record

Release runs
------------

The first clean clone (commit 793fedc, empty build folder) built synthesis, the frozen flow, the
kit-update ECO and the spare base, and then stopped at the metal plan. Its stamp hashes the slew
reach table, which was a prerequisite of the plan but not of the stamp, so in a clean build the
table did not exist yet when the stamp was written. The working build had the table from an
earlier ``make spare-reach``, which hid the fault. Commit 5cbc67b adds the prerequisite. In the
same clone, ``make metal`` then built the metal revision, and ``make spare-checks metal-checks
bench-revision-negative metal-paths-negative`` passed.

A second clone of 5cbc67b, again with an empty build folder, ran ``make signoff
SIGNOFF_LAYOUTS="spare metal" SIGNOFF_FLAGS=--release`` on 8 threads. It rebuilt every stage and
gave these digests (sha256, first 16 digits):

=============================  ================  ======================================
Output                         Clean clone       Recorded
=============================  ================  ======================================
Frozen final DEF               f148db078226d1fc  release 1.0 (f148db07...)
ECO final DEF                  4d24797d79c91829  release 1.0 (4d24797d...)
Spare base final DEF           62a6b9d06bf2d90c  whole run on 776d987 (62a6b9d06bf2)
Metal revision final DEF       527249654056163f  whole run on b60bf88 (527249654056)
Metal synthesis netlist        ce0d064c5911e293  working build of b60bf88
=============================  ================  ======================================

``signoff run --release`` then passed on both configurations, and the record check found every
figure equal to the recorded run's in runs/signoff.csv:

Spare base (``build/signoff/spare``, drc last at 3,845 s)::

    PASS  frozen       7 of 7 items passed, 884 s
            note: logic: frozen.except allows 224 changes
    PASS  power        4 of 4 items passed, 1370 s
    PASS  lvs          11 of 11 items passed, 2227 s
    PASS  drc          3 of 3 items passed, 3845 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bormio_cmp_spare: 31 passed; not applicable: rebuilt, levels, faults

Metal revision (``build/signoff/metal``, drc last at 4,721 s)::

    PASS  equiv        6 of 6 items passed, 1094 s
    PASS  frozen       5 of 5 items passed, 1099 s
    PASS  power        4 of 4 items passed, 1619 s
    PASS  rtl          7 of 7 items passed, 2627 s
    PASS  drc          3 of 3 items passed, 4721 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bormio_cmp_metal: 31 passed; not applicable: rebuilt, levels, faults

The project's scripts ran after each release run in the same make: for the spare base the
[frozen] exception list, banned count, floorplan check, scan flush, clock-tree report, dout load,
four-state reset simulation, routed equivalence and hand-off views; for the metal revision the
same with the RTL with the define, the clock-tree paths, the new paths and the negative cases of
the bench's revision check and the new paths. Every one passed, and make reported no failed
step. The results equal the working build's: no banned instance, scan flush of 8 chains with 0
mismatches, dout load 3.57 and 5.25 fF, four-state simulation passed and routed equivalence
EQUIVALENT on both netlists, pin lists equal to release 1.0's, and the new paths at +1.854 ns of
setup and 0.419 ns of slew at ss.

Not run or open
---------------

- ``make signoff`` from the release clone ran the spare and metal configurations only. The frozen
  and ECO configurations last ran whole with the release bars at release 1.0 (commit c0cded5), and
  the clone rebuilt both layouts with the same DEF digests. All five configurations from one clone
  take about six hours here and were not run together.
- CI on a clean clone of 0b68484 passed (22 steps) but took 47 minutes with a sign-off run
  sharing the machine, over its 30-minute aim. On a clean clone of the release commit 5cbc67b
  it passed again (22 steps, 0 failed) in 45 minutes, beside the metal revision's release run,
  and on a clean clone of 472994d (records only) in 50 minutes with the machine otherwise idle.
  The function checks of the two design files take 11 minutes each.
- The figures that rest on the SRAMs' typical-only views (power, IR drop, half-cycle reads) are
  estimates, as for the ECO layout.
