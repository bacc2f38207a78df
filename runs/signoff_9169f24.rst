Sign-off run on commit 9169f24
==============================

``make signoff`` ran on commit 9169f24, which closes the frozen block: the locked limits now hold
the outline as a goal on the die area, the placed density is held to the spread rule, and
signoff/pending is empty. Synthesis and layout were rebuilt from a clean build folder and came out
identical to the earlier runs (final DEF sha256 f148db07...). The command took 64 min on 8 cores,
with the ECO's work running beside it, and ended::

    SIGNOFF PASS bormio_cmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures equal those of commit 95d1792 (signoff_95d1792.rst): setup +0.264 ns at ss, hold
+0.144 ns at ff, port skew 0.214 ns, clock-pin slew 139.2 ps at tt, IR drop 0.294% (est.), power
184 mW at tt (est.), coverage 99.84% of lines and 99.59% of branches, mutants 100%, and no DRC,
LVS, antenna or router fault. In shift mode setup reads +11.619 ns at ss, where version 1.5 of the
command read +18.566 ns on the same layout; hold is unchanged (+0.638, +0.279 and +0.144 ns at ss,
tt and ff). The figures went to runs/signoff.csv.

The goals::

    die_area_um2 = 6,757,127 (6,756,500 to 6,757,500)    die_aspect = 1.500 (1.495 to 1.505)
    bench_display_latency_cycles = 12 (at most 12)       bench_display_pixels_per_cycle = 1.0

The project's scripts ran after the command in the same make call, all on this layout::

    check_floorplan: pass   (placed density 66.3% on average, densest tile 70.2%, +3.9 points)
    SCAN FLUSH PASS 8 chains
    clock tree Result: PASS (clk 5.125 to 6.257 ns at ss, skew 0.593 ns, worst slew 0.238 ns)
    768 of 768 pins on 12 macros ... worst wire 3.36 fF (limit 22) ... 5.65 fF with the 12% margin (limit 27.56): PASS
    XPROP PASS

With SIGNOFF PASS, every project script passing and signoff/pending empty, the frozen block is
signed off.
