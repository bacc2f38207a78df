Slew and the routed ECO
=======================

The whole sign-off run on commit 603407c found 85 pins over the SDC's 0.5 ns slew limit at ss
(worst 0.647 ns on ``_089132_/X``), while the flow had reported none. The flow repaired slew on
placement and global-route estimates only, and its final timing used the platform's extraction
rules, while sign-off extracts with the kit's own rules (maximum at ss, minimum at ff).

Changes
-------

- Routing repairs slew and capacitance on the global routes before setup and hold, with margins
  of 25% and 20% (commit e8aa3dc).
- A new stage, ``flow/eco.tcl``, reads the routed layout with the kit's maximum rules at ss and
  minimum rules at ff, repairs slew and capacitance with a 15% margin, repairs hold under 0.1 ns
  and setup under 0.1 ns where needed, takes up the wires of every net whose cells were added,
  moved or resized, and routes them again. Rounds repeat until one finds nothing, at most two.
- The flow check reads this stage and now also fails on a slew, capacitance or fanout miss.

Development of the stage
------------------------

The first trials, on the layout before the tie fix, each ran the stage once:

=================================================  ==========  ==========  ==================
Variant                                            Setup (ns)  Hold (ns)   Slew or cap misses
=================================================  ==========  ==========  ==================
Before the stage, on the kit's rules               +0.364      +0.110      3 nets
Setup repair in every round                        +0.223      -0.047      not read
Hold repair, one round                             +0.029      +0.144      1 net
Four rounds                                        -0.711      +0.144      2 nets
Global-route slew repair first, then one round     +0.090      +0.103      0
=================================================  ==========  ==========  ==================

Setup repair with nothing to repair still resized about 10,000 cells, and every round's new
buffers left nets whose detailed routes ran far around congestion (a 75 um connection routed in
1,187 um), which the next round then buffered again. Repairing slew on the global routes first left
only a few nets for the stage, and one round cleared them. Setup repair now runs only when setup is
below its margin.

Sign-off runs of slack and electrical
-------------------------------------

=============================  ============  ============  ====================================
Layout                         Setup (ns)    Hold (ns)     Slew at ss
=============================  ============  ============  ====================================
commit 603407c                 +0.32         -2.80 shift   85 pins over, worst 0.647 ns
commit e8aa3dc (ECO stage)     +0.231        +0.127        66 pins over, worst 1.186 ns
commit 6447dd0 (tie fix)       +0.264        +0.144        none over
=============================  ============  ============  ====================================

The 66 pins at commit e8aa3dc were all on constant nets driven through trees of buffers and
inverters (see the placement record), which the flow's timing does not judge. After the tie fix the
flow's own figures are setup +0.145 ns, hold +0.144 ns and no slew, capacitance or fanout miss;
sign-off read setup +0.264 ns and hold +0.144 ns, and every electrical item passed.
