Sign-off run on commit e34c8db
==============================

The whole sign-off (``signoff run signoff/bormio_cmp.toml -j 8 --record``) ran on the frozen RTL
and the layout of the flow at commit 6447dd0, with the IR-drop feed points of commit e34c8db. It
took 40 min 32 s on 8 cores and ended::

    SIGNOFF PASS bormio_cmp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed in both modes (``func`` and ``shift``) at ss, tt and ff. The figures went to
runs/signoff.csv.

Excerpts
--------

From the command's summary and report (``build/signoff/full/report.json``)::

    PASS bench        12 of 12 items passed
    PASS coverage     lines 99.837 % (1223 of 1225), branches 99.586 % (481 of 483)
    PASS mutants      all 100 % (30 of 30 caught), control 100 % (20 of 20 caught)
    PASS equiv        24443 of 24443 registers' next states proved equal to the synthesised netlist
    PASS slack        setup/func/ss_100C_1v60 0.26375 ns, u_reencode.g_candidate[0].u_candidate.code_quantized[3]
                      to u_reencode.g_candidate[0].u_candidate.row_even[35]
                      hold/func/ff_n40C_1v95 0.14397 ns, u_display_ctrl.fraction_pipe[2][4] to fraction_pipe[3][4]
                      setup/shift/ss_100C_1v60 18.566 ns, hold/shift/ff_n40C_1v95 0.14397 ns
    PASS electrical   slew/func/ss_100C_1v60 0 pins over; worst u_base_grid_1.u_macro/addr0[7] 0.344 ns (at most 0.5)
    PASS clocks       port_skew/func/ss_100C_1v60/clk 0.2141 ns (at most 0.5); clock slew at tt 139.24 ps (at most 150)
    PASS power        184 mW on the run test=workload, mode func, corner tt_025C_1v80
    PASS ir           drop/VDD 0.29389 % (at most 3), 5.29 mV at u_strip_store_0.u_macro
                      drop/VSS 0.28989 % (at most 3), 5.22 mV
    PASS routing      0 violations, 0 of 140349 signal nets open, 0 shorts, 0 nets above met5
    PASS drc          ran 236 KLayout rules
    PASS lvs          0 opens, 0 shorts

Notes of the run
----------------

- The SRAMs have a typical-only Liberty, so every path through them, their power and the IR drop
  are estimates. The LVS treats them as black boxes.
- The IR drop is static, with the grid fed only at the 232 strap ends of each rail, as the plan
  gives.
- Power comes from the ``workload`` run without cell delays, so glitch power is left out.
- The RTL check compared 1,361 of 74,284 points (in the decode streams' horizontal products) on
  20,000 random cycles, not by proof. CI proves the routed netlist equal to the RTL with the equivalence checker.
- Equivalence and the RTL check compare with ``scan_en`` and ``test_mode`` low, and leave the scan
  outputs out. The scan shift simulation covers the chains.

What the command does not judge
-------------------------------

The project's own scripts ran on the same layout (DEF sha256 f148db07...):

=====================  =====================================================================
Script                 Result
=====================  =====================================================================
check-floorplan        utilization 55.9%, pins, keep-outs, capture registers within 18 um,
                       8 chains of 3,055 and 3,056 flops: pass. Region density 70.2%: open
scan-flush             8 chains flushed with two patterns, 0 mismatches: pass
clock-tree-report      clk 5.125 to 6.257 ns at ss, skew 0.593 ns, worst clock-pin slew
                       0.238 ns: pass
dout-load              768 of 768 pins, worst wire 3.36 fF, worst load 5.04 fF (5.65 fF
                       with 12% margin): pass
xprop                  no control output unknown after reset: pass
=====================  =====================================================================

The region-density target (60% in every tile at placement) is the one item still open, so the
design is not signed off as a whole. See region_density.rst.
