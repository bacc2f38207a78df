Area added by placement
=======================

The scan netlist of bormio_cmp enters placement with 1,321,923 um2 of standard cells, of which
47,737 um2 are buffers and inverters. The frozen placement (``build/flow/3_place.def``) ends with
1,555,821 um2, so the stage adds 233,898 um2 (17.7%). Buffers and inverters alone grow by
212,087 um2 to 259,824 um2. We broke this growth down by the step that made it and by the kind of
net it sits on, to see whether a flow setting is behind it.

Runs
----

Every figure below comes from one of these runs of the placement stage on the frozen floorplan,
8 threads, seed 1, at commit 9169f24 (the frozen layout). The experiment folders are not kept.

=======  ===================================================
Run      Change against the frozen placement script
=======  ===================================================
R1       none, with a checkpoint and census after each step
R2       ``global_placement -keep_resize_below_overflow 0``
R3       ``sky130_fd_sc_hd__clkinv_*`` added to the dont-use list
R4       a lower price of area against period in the
         optimizer settings (half the default)
=======  ===================================================

At each checkpoint R1 writes the database and a DEF, and compares the instances with those of the
previous checkpoint by name: a new name is an added cell, a lost name a removed one, and a changed
master a resize. R1 ends with a DEF, netlist and reports identical to
the frozen ones (same DEF hash, 173,995 instances, design area 4,782,631 um2), so the checkpoints
do not disturb the result. R2 to R4 use the same checkpointed script with one line changed.

By step
-------

================================  ======  ========  =======  ========  =======  =======  ========
Step (R1 census)                  Added   um2       Removed  um2       Resized  um2      Net um2
================================  ======  ========  =======  ========  =======  =======  ========
Timing-driven global placement    36,315  218,979   1,199    -11,459   13,374   +15,878  +223,398
Scan stitching                    1       15        8        -30       0        0        -15
Ties and constant trees           638     2,395     105      -727      0        0        +1,668
``buffer_ports``                  412     1,547     0        0         0        0        +1,547
``repair_design``                 2,529   18,609    452      -1,697    1,232    -988     +15,924
``repair_timing -setup``          4,993   31,619    7,321    -48,913   21,041   +8,671   -8,623
Legalization                      0       0         0        0         0        0        0
Placement stage                                                                          +233,898
================================  ======  ========  =======  ========  =======  =======  ========

Global placement makes 96% of the growth. Its timing-driven mode repairs the netlist twice while
the cells are still spreading, and keeps both repairs, since the keep threshold stands at its
default of 1 (at 0 both are trial runs and are taken back). The log of R1 shows that the first
pass, at an overflow near 0.3, adds all of it: 233,091 um2 (+18.74%), against -313 um2 for the
second pass.

The three timing iterations that follow only weight nets. All 36,315 cells of that pass are
buffers and inverters named ``rebuffer``, and the pass also removes 1,199 of the netlist's own
buffers and inverters and resizes 13,374 gates. Of its buffers 31,804 (189,374 um2 at their final
sizes) are still in the final placement. Together with 2,297 that the setup repair adds, they are
the 34,101 ``rebuffer`` cells (204,972 um2) of the frozen placement.

The setup repair takes area back. It removes 4,425 buffers of global placement and 978 of
``repair_design``, and rebuilds 1,583 cones of logic (2,696 new gates against 1,918 removed). After
it the worst slack is +0.325 ns, and +0.261 ns after legalization, as in the frozen log.

By net class
------------

A Python script on the checkpoint DEFs (a one-off, not kept in the repository) follows every driver that is not a buffer or inverter
through its tree of buffers and inverters to the pins beyond. Each buffer or inverter is classed by
the pins downstream of it, and any other cell by the tree that it drives. The first matching class
counts, in the order of the table. The net column sums, over all steps, the added cells, the removed
cells (classed at the checkpoint before) and the resizes. The kept column holds the cells of the
final placement that the floorplan lacks.

=======================================================  =========  ========  ========
Net class (R1)                                           Net um2    Kept      Kept um2
                                                                    cells
=======================================================  =========  ========  ========
Band to macro (a pin of an SRAM in the tree)             +16,493    1,930     16,267
Scan enable (``scan_en``, 24,455 loads)                  +24,003    3,330     24,001
Resets (most loads ``RESET_B`` or ``SET_B``)             +833       117       830
Enables (most loads ``DE`` or clock gate ``GATE``)       +13,018    1,758     13,111
Selects (most loads mux ``S`` pins)                      +13        3         13
Scan chain (most loads ``SCD``)                          +2,177     294       2,270
Carry chains (``COUT``, ``maj3`` or ``CIN``)             +6,251     1,240     6,315
Ports                                                    +5,603     883       5,482
Constants (tie cells)                                    +597       186       698
Other nets with 32 loads or more                         +25,301    5,170     36,197
Other nets                                               +139,610   24,036    132,696
Total                                                    +233,898   38,947    237,880
=======================================================  =========  ========  ========

Synthesis maps the muxes into AND-OR gates, so few select nets end on ``S`` pins. The large
fanout nets in the class of 32 loads or more behave as selects all the same. The biggest are the
code-row selects of the re-encoder candidates (``u_candidate.code_rows[2]``, about 350 loads on
``o21ai``, ``o22ai`` and ``nand2`` inputs, 50 buffers each).

The other nets take 60% of the growth, and most of them are short. Among their kept cells
55,214 um2 sit on trees whose pins span less than 100 um (48,541 um2 of it with one to three
loads), and 30,932 um2 on trees longer than 1 mm. After global placement in R1 there are 6,308
single buffers on one-load nets under 100 um, mostly ``buf_1`` and ``buf_2`` behind an
``a221oi_2``, ``xnor2_1``, ``o22ai_1``, ``o21ai_0`` or ``xor2_1``. These gates are weak at the slow
corner. With 0.3 ns at the input, the Liberty of ss_100C_1v60 gives them an output slew of 0.40 to
0.62 ns into 10 fF (one load and about 45 um of wire) and 0.70 to 1.14 ns into 20 fF. The SDC limit is 0.5 ns, and ``repair_design`` keeps 12% of it in
hand. The growth is therefore mostly the slew limit at ss against the small gates that synthesis
chose, and R2 below shows that the later repairs add it again when global placement leaves it
out.

Clock inverters in data paths
-----------------------------

The ``clkinv`` cells come from the repair inside timing-driven global placement, which adds 2,474 of
them, 23,855 um2 of its 218,979 um2 (R1). The setup repair
removes 225 and adds 71. The frozen placement holds 1,658 ``clkinv`` (15,338 um2). Of these 1,449
(13,862 um2) are new cells, and the others are inverters of the netlist, resized to ``clkinv`` or
kept from synthesis, which gave the floorplan 38 (459 um2). No checkpoint of R1, nor the clock tree
or final layout, holds 27,000 um2 of them. The nearest figures are 25,620 um2 after global placement
and 22,316 um2 in the final layout, which includes the clock tree's own.

They sit on the same nets as the other buffers: 11,257 um2 on other nets, 4,860 on band-to-macro
wires, 3,523 on large fanout nets, 2,654 in the ``scan_en`` tree, 783 on enables and 621 on ports.
Of the 2,474, 2,306 (93%) are driven by or drive another new inverter, so they are stages of the
inverter chains that the repair builds in place of buffers.

The dont-use list bars only the probe and ``lpflow`` cells, so ``clkinv`` is an ordinary choice for
the repair. It wins on the worse edge. At ss an ``inv`` of the kit has a weak rising edge, while a
``clkinv`` is balanced, so at the same area ``clkinv_4`` matches ``inv_6`` and ``clkinv_8`` matches
``inv_12`` with about 22% less input capacitance, which loads the stage before it less.

=========  ========  ========  ===================  ==================
Cell       Area um2  Input fF  Worse edge delay ns  Worse edge slew ns
=========  ========  ========  ===================  ==================
inv_4      6.256     8.97      0.266                0.226
clkinv_4   8.758     10.29     0.241                0.186
inv_6      8.758     13.24     0.228                0.172
inv_8      11.261    17.61     0.204                0.139
clkinv_8   16.266    20.36     0.182                0.114
inv_12     16.266    26.02     0.185                0.112
=========  ========  ========  ===================  ==================

The figures are for ss_100C_1v60 with 0.2 ns at the input and 50 fF of load, read from the kit's
Liberty. Barring the cells (R3) removes all of them from the placed
netlist and costs 2,506 um2, with the setup slack unchanged (table below). We see no reason to bar
them, and a bar in the layout settings would also reach the clock tree.

Experiments
-----------

Three one-line changes were run on the checkpointed script. The slack before repair and after
``repair_timing`` comes from ``report_worst_slack`` in each run's log, and the placed slack from the
same command after legalization.

=====  =====================  ==========  ===========  ============  ===========  ============
Run    Change                 Design      Net growth   WNS before    WNS after    WNS placed
                              area um2    um2          repair ns     repair ns    ns
=====  =====================  ==========  ===========  ============  ===========  ============
R1     none (frozen)          4,782,631   +233,898     -2.826        +0.325       +0.261
R2     keep no repair in      4,781,955   +233,223     -7.116        +0.330       -9.940
       global placement
R3     ``clkinv`` barred      4,785,137   +236,404     -1.969        +0.369       +0.255
R4     lower area price       4,782,803   +234,071     -1.239        +0.428       +0.376
=====  =====================  ==========  ===========  ============  ===========  ============

In R2 global placement leaves the netlist alone, and the same area comes back later.
``repair_design`` finds 9,614 slew and 1,980 capacitance violations and inserts 15,301 buffers
(+106,792 um2 net), and the setup repair upsizes 43,868 cells and adds 13,865 buffers
(+122,485 um2 net). The class shares hardly move (scan enable 25,007 um2 kept, band to macro
16,557 um2). Legalization then breaks R2. The cells that repair had put into the keep-out rings
(523 moved in the first pass, against 96 in R1) leave long nets behind, and the placed design
misses setup by 9.940 ns (TNS -85.210 ns), with 700 pins over the slew limit and 35 over the
capacitance limit. The worst path runs through a rebuilt ``nor2_1`` driving 0.136 pF with a 3.86 ns
slew.

R3 and R4 change the design area by +2,506 um2 and +172 um2, 1.1% and 0.1% of the growth. Their
slack before repair is 0.9 and 1.6 ns better than in R1, but that is one path before the setup
repair, which brings all three to within 0.12 ns of each other. A change of netlist or price
alters the whole course of global placement much as another seed does, and we ran one seed each.

Recommendation
--------------

No placement setting that we tried moves the added area by more than 2,506 um2 (1.1%). Keeping the
repair of global placement, its default, gives the same area as repairing afterwards and better
timing, so we leave it. We record the growth as a known weakness of the netlist, not of the flow. It
is the price of the 0.5 ns slew limit at ss on the small gates that synthesis uses, of the
24,455-load scan enable, and of the wires between the logic bands and the SRAMs. If the area is
wanted back, the lever is in synthesis (driver sizes chosen against the slew limit, or the weakest
sizes such as ``o21ai_0`` barred), which we have not tried.

Not checked
-----------

- Each variant ran on one seed, so slack differences under about 0.2 ns are not significant.
- We did not time the short one-load buffers one by one. That they serve the slew limit rests on
  the Liberty figures above and on R2, where ``repair_design`` adds such buffers on the final
  placement too.
- No variant was taken through the clock tree, routing or sign-off.
- The frozen placement leaves one net over the slew limit (``rebuffer2651/A``, 1.41 ns, in
  ``3_place_electrical.rpt``), which R3 and R4 do not have. We did not follow it.
