Release 1.0
===========

Release 1.0 is commit c0cded5. Both sign-off configurations were judged on it with the release
bars, which allow no open item and compare every figure with the record in runs/signoff.csv.

Builds
------

The frozen block's build folder was already current. ``make kit-eco`` then rebuilt every ECO stage
from the frozen ``6_final`` database in 18 min on 8 threads, because the stage stamps of the earlier
ECO build named another folder. The final DEF came out identical to the one recorded at commit
042569f (sha256 4d24797d...). ``make kit-eco-checks kit-eco-banned-negative`` then ran the project's
scripts on the rebuilt layout::

    PASS no banned instance
    check_floorplan: pass
    SCAN FLUSH PASS 8 chains
    Result: PASS
    ... worst wire 3.57 fF (limit 22), worst total 5.25 fF, 5.25 fF with the 0% margin (limit 27.56): PASS
    XPROP PASS
    FAIL 1338 banned instances        (the negative case, on the frozen netlist)

Routed equivalence of the ECO netlist with the RTL also passed (equivalent).

On the frozen layout (DEF sha256 f148db07..., the one signed off at commit 9169f24) the same make
targets as in ``make signoff`` ran on c0cded5 and passed: check-floorplan, scan-flush,
clock-tree-report, dout-load (worst wire 3.36 fF, 5.65 fF with the 12% margin), xprop, and the
extraction check of the scaled rules with its negative case (five FAIL lines on the unscaled copy).

A clean clone of c0cded5 passed ``.ci/run`` with an empty HOME (18 passed, 0 failed, 25 min), and
its frozen DEF digest was again f148db07...

Frozen configuration
--------------------

``signoff run signoff/bormio_cmp.toml --release -j 7`` took 67 min and ended::

    PASS  slack        45 of 45 items passed, 683 s
    PASS  clocks       16 of 16 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 3998 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bormio_cmp: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO configuration
-----------------

``signoff run signoff/bormio_cmp_eco.toml --release -j 7`` took 69 min, beside the CI run, and
ended::

    PASS  slack        45 of 45 items passed, 970 s
    PASS  corners      15 of 15 items passed, 974 s
    PASS  frozen       5 of 5 items passed, 991 s
    PASS  drc          3 of 3 items passed, 4142 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bormio_cmp_eco: 31 passed; not applicable: rebuilt, levels, faults

Figures
-------

Both runs gave the same figures as their record runs (commit 9169f24 for the frozen block, 042569f
for the ECO layout).

==============================  ===============  ===============
Figure (release run)            Frozen block     ECO layout
==============================  ===============  ===============
Setup at ss, func               +0.264 ns        +0.149 ns
Hold at ff, every mode          +0.144 ns        +0.096 ns
Setup at ss, shift              +11.619 ns       +11.366 ns
Clock-pin slew at tt            139.2 ps         143.8 ps
Port skew                       0.214 ns         0.206 ns
clk mean arrival at ss          5.750 ns         7.914 ns
IR drop (est.)                  0.294%           0.297%
Power at tt (est.)              184 mW           186 mW
Cell area                       1.560 mm2        1.564 mm2
==============================  ===============  ===============

The ECO figures use the scaled extraction rules at every corner.

What went unchecked
-------------------

- The hand-off views of both layouts were brought up to date with ``make handoff kit-eco-handoff``. The
  fast, typical and slow Liberty models were compared only by the first arc of one output
  (``drv_sof``: 8.54, 4.53 and 2.94 ns at ss, tt and ff on the ECO layout), which shows that each
  corner's model has its own delays.
