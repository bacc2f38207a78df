Sign-off run on commit 95d1792
==============================

``make signoff`` ran on commit 95d1792, which differs from e34c8db only in the shift-mode hold
exception (now limited to the D pins of the bridge's clk-side payload registers and first
synchronizer stage, so that the scan chain's hop through the lockup latch is timed). Synthesis and
layout were rebuilt from it and came out identical (final DEF sha256 f148db07...). The run took
54 min 11 s on 8 cores, the command itself about 44 min, and ended::

    SIGNOFF PASS bormio_cmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of the run on e34c8db (signoff_e34c8db.rst) except the excepted endpoints,
1,496 against 1,497. In shift mode hold is +0.638 ns at ss, +0.279 ns at tt and +0.144 ns at ff,
and setup +18.566 ns at ss. The figures went to runs/signoff.csv.

The project's scripts ran after the command in the same make call, all on this layout::

    check_floorplan: pass   (OPEN region density 70.2% is over 60%, listed as region_density)
    SCAN FLUSH PASS 8 chains
    clock tree Result: PASS (clk 5.125 to 6.257 ns at ss, skew 0.593 ns, worst slew 0.238 ns)
    768 of 768 pins on 12 macros ... worst wire 3.36 fF (limit 22) ... 5.65 fF with the 12% margin (limit 27.56): PASS
    XPROP PASS

Region density stays the one open target, so the design is not signed off as a whole.
