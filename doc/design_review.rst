Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show. Their findings
are kept here under our own identifiers (DR-1 to DR-16 follow the order of the review), together
with three cases from a second reading of the plan (DR-17 to DR-19), five faults of the ECO
plan found once the frozen layout stood (DR-20 to DR-24), and five faults from a reading of the
release 1.1 plan, which builds the design again on the updated kit (DR-25 to DR-29), and five from
a reading of its second build's plan with the first build's records (DR-30 to DR-34), five
from a reading of the release 1.2 plan for spare cells and a metal revision (DR-35 to DR-39), and
six from a reading of the release 1.3 plan for a 111 MHz grade (DR-40 to DR-45). Runs named
in the last column are runs of the top-level testbench (``+test=NAME``) or records under
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 16-beat fetch burst is 32 words for one strip store. Throttling RREADY for it also stalls
       the re-encoder's interleaved beats.
     - serious
     - RREADY held high. Each reader issues a burst only with room for all of it (fetcher four
       16x64 buffers, re-encoder two 32-code buffers). Consecutive fetch bursts go to different maps.
     - ``axi_review`` (both IDs interleaved back to back, RREADY never low); ``workload``
       pixels per cycle
   * - DR-2
     - Strict display priority starves the re-encoder (7 to 8 cycles a block instead of 2 at K = 4).
     - serious
     - Burst-by-burst round robin, with absolute fetch priority only when the strip would otherwise
       be late.
     - ``workload`` (no blanking, job running): pixels per cycle and re-encode cycles per block
   * - DR-3
     - Block-by-block write-back keeps a strip's fetch waiting up to 1,912 cycles, so it underruns.
     - serious
     - Write-back in 32-code bursts. A write burst waits while a fetch of the same 128 B is in flight.
     - ``axi_review`` (re-encoding the strip being fetched: no underrun, old or new code per block)
   * - DR-4
     - Live SRAM pins face the core edge, with no room for their capture flops.
     - serious
     - 60 um channels between macros and 60 um clearance to the core edge on every face.
     - Floorplan check (clearances, pin sides); trial placement record
   * - DR-5
     - 960 B is 7.5 bursts of 128 B, so the burst plan did not give 720 beats.
     - minor
     - Seven 16-beat bursts and one 8-beat burst for fetch, old-code reads and write-back.
     - The bench's AXI slave checks length, alignment and 4 KB on every burst, in every run
   * - DR-6
     - ``rst_n`` alone in mid-traffic leaves stale AXI bursts that the next fetch takes as its own.
     - serious
     - ``rst_n`` is asserted with the DRAM port's reset (integration rule). A beat with no burst
       outstanding is dropped and sets STRAY_BEAT.
     - ``resets`` (slave reset with ``rst_n``); ``axi_review`` (stray beat)
   * - DR-7
     - No rule for starting compensation: enabling mid-frame or a sync error gives spurious errors.
     - serious
     - On enable and after a sync error the fetcher loads strip 0. Compensation begins at the first
       ``pix_sof`` after it is loaded, and pixels pass uncompensated until then.
     - ``enable_sync`` (enable mid-frame, reset mid-frame, sync-error recovery)
   * - DR-8
     - Disabling does not make a unit idle. A base-grid write then hits a word being read.
     - serious
     - Disable is a request. Units finish issued bursts, then set idle bits. Base-grid writes wait
       for both idle bits, else PSLVERR.
     - ``axi_review`` (disable mid-burst); ``errors`` (base-grid write while busy)
   * - DR-9
     - A sense strip that ends early or runs long has no outcome, and re-arming overwrites rows
       still being read.
     - serious
     - Exactly 3,840 values. A misplaced ``sns_last`` sets SENSE_ERR and nothing is written back.
       Arming is refused until the job has read the buffer. Fields latched at arm.
     - ``sense_review`` (short, long and re-armed strips)
   * - DR-10
     - Re-encoder AXI errors and out-of-range job fields corrupt DRAM.
     - serious
     - Blocks with an old-code read error are not written back. Read and write errors set sticky
       bits and the interrupt. Out-of-range fields end with PSLVERR.
     - ``errors`` (RRESP, BRESP, out-of-range job)
   * - DR-11
     - Reset pins are unbounded, and no reset has a minimum length.
     - minor
     - A maximum delay on each reset pin in each mode, a crossing entry per mode, and a minimum
       length for each reset in the specification.
     - Sign-off's constrained and crossings checks in both modes; ``resets`` at minimum length
   * - DR-12
     - The six-row stack did not fit the 56% outline.
     - serious
     - Utilization defined over the core less macros and their keep-out rings. Channels on every
       face. An alternative arrangement if trial placement fails.
     - Floorplan check (utilization); trial placement record
   * - DR-13
     - The west band was overfilled (84% at placement) while channels stayed empty.
     - serious
     - Corrected after the frozen layout. The absolute 60% bound could not be met, since placement
       adds 0.22 mm2 (17%) of buffers and inverters and the average over the free area alone is
       67%. The rule is now that no 300 um tile stands more than 10 points above the placed
       average, and global routing leaves no overflow.
     - ``check-floorplan`` (frozen placement 66.3% average, densest tile 70.2%, +3.9 points),
       seen to fail on a placement with the band packed (``check-floorplan-negative``);
       ``check-flow`` for overflow
   * - DR-14
     - The stage budget had no wire allowance.
     - serious
     - 8.0 ns a stage, at most five adder levels and four where wires exceed 1 mm. Squares in
       carry-save form. The crossing stage is named in the display table.
     - Placed timing at the slow corner within 5% of the period (+0.261 ns after the placement's
       setup repair); worst paths in runs/placement.rst
   * - DR-15
     - The ECO margin sat on paths that the ECO barely moves, while dout nets near their limit fail.
     - serious
     - Capture flops within 90 um of the dout pins (under 22 fF of wire). 12% capacitance and slew
       margin on every net in the frozen run.
     - ``dout-load`` on the final layout (worst wire 3.36 fF, worst load with 12% margin 5.65 fF);
       ``kit-eco-dout-load`` and the ECO's sign-off at the new capacitance (runs/kit_eco.rst)
   * - DR-16
     - 56% is not sign-off's utilization figure, which counts macros and taps.
     - minor
     - The plan's definition, computed by the floorplan check.
     - Floorplan check, seen to fail on the kept bad floorplan (``check-floorplan-negative``)
   * - DR-17
     - After an abort the sense link holds the aborted job's first value, so the next job takes the
       old strip's 3,840 values and blends them into another map with no error.
     - serious
     - After an abort the sense writer drains the link through that strip's ``sns_last`` and
       refuses arming meanwhile. CMD.DRAIN_END ends a drain for a measurement never started. The
       front end's link is reset with ``rst_n``.
     - ``sense_review`` (abort before and after the first value, then a new job)
   * - DR-18
     - Compensation restarted by itself after ``rst_n`` from map bases that the reset had cleared,
       driving wrong codes with no error.
     - serious
     - ``rst_n`` clears both enables, and only a later DISP_EN starts the fetcher. The restart on
       the end of ``rst_n`` is removed from the specification.
     - ``enable_sync`` (``rst_n`` alone, compensation stays off until DISP_EN)
   * - DR-19
     - ``presetn`` during an APB write can let the clk side capture the write flag with a partly
       cleared address and data, and write the wrong register.
     - serious
     - The bridge's payload registers have no reset and change only when a request or response is
       launched. The APB side launches a request only while the acknowledge is low.
     - ``apb_resets`` (``presetn`` in each cycle of a write, no other register changes)
   * - DR-20
     - The scaled extraction could hit the wrong file, layers or columns. The flow's pattern rules
       scaled for every corner put about 65% more coupling on met1 at ff than the kit's minimum
       rules. The kit's rules count li1 as layer 1, and coupling is about 95% of a min-spaced met1
       wire's capacitance.
     - serious
     - The three rule sets that sign-off reads (min, nom, max) are scaled, layers 2 to 4 by 1.12
       and 5 and 6 by 1.08, in the coupling and fringe columns only. The layer RC for estimates
       is scaled the same way, and every ECO figure and view uses the scaled rules.
     - ``kit-rcx-check`` (ratio per layer at each corner), seen to fail on an unscaled copy
       (``kit-rcx-check-negative``); the ECO's sign-off with the scaled rules at each corner
   * - DR-21
     - A one-for-one swap of the clock tree's drive-16 buffers fails the 150 ps clock slew at tt,
       since clkbuf_8 has about half the drive.
     - serious
     - Each clkbuf_16 with more than four loads becomes two clkbuf_8 with its sinks split by place.
       One on a trunk is swapped, and a clkbuf_8 repeater is added where the wire then needs one.
       Branches that the weaker buffers left early are padded back to the tree's common shift, so
       that the arrivals keep their frozen order against the mean. Hold is repaired after the tree
       work.
     - The ECO's sign-off clocks check; ``kit-eco-clock-tree-report`` against the frozen
       ``clock-tree-report`` (runs/kit_eco.rst)
   * - DR-22
     - The ECO's setup margin was planned on paths it barely moves, and repeated setup repair on
       the routed frozen layout had already moved the wrong way.
     - serious
     - The unchanged frozen layout is timed with the scaled rules first. Drive-16 data cells
       become drive-12 where the load allows. Repair sizes first, in few rounds.
     - Before-and-after table at ss with the worst paths (runs/kit_eco.rst)
   * - DR-23
     - Hold repair without delay cells needs five to nine buffers for each dlygate, in tiles
       already near 70%.
     - serious
     - Banned cells counted by tile on the frozen layout. Hold repaired to the constraints' own
       margin. Spread and overflow judged again after the ECO.
     - runs/frozen_margins.rst (count by kind, role and tile); ``kit-eco-check-floorplan`` and
       the router's report on the ECO layout (runs/kit_eco.rst)
   * - DR-24
     - The ECO's names and start collided with the frozen flow, whose own routed timing ECO
       (``eco``, ``5_eco``, ``ECO_*``) cleared 85 slew misses that a start before it would drop.
       ``make signoff`` ran only the frozen configuration.
     - serious
     - The kit-update ECO has ``make kit-eco``, ``build/kit_eco/`` and names of its own, starts
       from the signed-off final database, and ``make signoff`` runs both configurations.
     - ``make`` rebuilding the frozen layout with the same DEF digest; the ECO's [frozen] check
   * - DR-25
     - Leaf clusters of 48 registers, the size that the clock-tree record recommends, load a
       clkbuf_8 with 85 fF of clock pins alone (1.78 fF each), while the tt Liberty gives
       clkbuf_8 150 ps at about 81 fF. That run read 269 ps of leaf slew at the tree stage, where
       the frozen tree read 208 ps and later 139 ps at tt once routed.
     - serious
     - Leaves sized from the tt slew, with at most about 80 fF of clock pins and scaled wire on a
       clkbuf_8 (20 to 24 registers), and an aim of 0.24 ns at the register pins at ss.
     - Sign-off's clocks check on the native layout; ``native-clock-tree-report`` with the leaf
       loads (runs/native.rst)
   * - DR-26
     - The insertion estimate priced a repeater stage at 0.25 ns. 400 um of scaled met4 and the
       next input load a clkbuf_8 with 68 to 86 fF, which takes 0.39 to 0.44 ns at ss, and the
       frozen tree's last leaf level alone took 0.43 to 0.45 ns.
     - medium
     - Repeater spacing set by the slew at ss (600 um of met4, since routed runs of 750 um read
       0.6 ns) and every stage delay taken from the ss Liberty with the scaled rules. The aim is at most 6.0 ns latest arrival and
       0.5 ns skew at ss, with the ECO layout's 8.96 ns and 1.14 ns as the floor.
     - ``native-clock-tree-paths``, level by level against the estimate in the specification
       (runs/native.rst)
   * - DR-27
     - Bounding standard-cell area at 1,500,000 um2 needed 64,250 um2 back. Only 48,541 um2 of
       the placement growth sits on short trees of one to three loads, the tree saves at most
       about 10,000 um2, and upsizing a weak driver costs more than its buffer (a221oi_2 to
       a221oi_4 adds 11.26 um2, a buf_1 takes 3.75 um2). The classes that synthesis does not touch
       keep 10% of the scan netlist, so an 8% growth aim fails too.
     - serious
     - Release 1.1 does not push area. Its bound is the ECO layout's 1,564,250 um2, and o21ai_0 is
       barred because o21ai_1 has the same area.
     - Sign-off's goal on cell area in the native configuration; the placement growth by step and
       class (runs/native.rst)
   * - DR-28
     - Upsizing the 6,308 weak drivers in synthesis adds about 41,000 um2 (3.1%), which takes the
       floorplan check from 55.9% to about 57.6% against its 57% on the fixed outline.
     - medium
     - Synthesis keeps the netlist within the check, about 1.9% of growth. The check runs on the
       native floorplan as on the frozen one.
     - ``native-check-floorplan-placed`` on the native build, in CI
   * - DR-29
     - The port budgets count from the block's mean clock arrival, which moves from 7.90 ns to
       about 5 ns at ss, and by about 1.7 and 1.15 ns at tt and ff. With the chip's tree still
       balanced to the ECO layout, the hub's hold on the drive and AXI outputs loses about 1.15 ns
       at ff, and the AXI inputs keep about 1.9 ns of their 5.0 ns at ss. [frozen] keeps only
       geometry, so it cannot show the interfaces unchanged.
     - serious
     - Release 1.1 is an interface-timing change. The integration notes and the hand-off Liberty
       give its insertion at every corner, and the chip's tree is balanced again against them.
     - The hand-off models' clock paths against the clock-tree report at each corner
       (``native-clock-tree-paths``); the integration notes' table
   * - DR-30
     - A geometric H-tree from the core's centre puts its centre, both first branch points and 12
       of 16 taps on macros. The SRAMs block met4 over their width and met5 carries the grid's
       straps every 13.6 um, so the arms move into the channels and every tap ends 4.4 to 5 mm
       from the pin, about 7.1 ns at ss and 7.5 ns derated with four leaf levels in the band. Met5
       or a wide rule moves a stage by 2 to 11 ps against about 2 kohm of driver.
     - serious
     - The topology is chosen from a level-by-level estimate with the channel routes and the first
       build's routed stages, between a hub tree on the channels and a band spine with ribs. The
       aim is 7.5 ns at ss. Met5 and wide rules are not used as delay levers.
     - ``native-tree-estimate`` (specification, second build) against ``native-clock-tree-paths``
       level by level (runs/native2.rst)
   * - DR-31
     - Equal leaf depth is not equal delay. A band region of about 2,500 registers takes 2.29 ns
       below its copy in four levels, a capture strip made four levels deep with single-load
       buffers 1.34 ns. A copy's clock leads its enable's launching registers by 1.86 to 2.29 ns
       plus the derates on 2.2 mm of unshared arms, so one more leaf level takes the first build's
       worst end (+0.064 ns, ``rd_error`` to a far copy's enable) to about -0.37 ns.
     - serious
     - Leaf trees balanced to one delay at ss, by levels of fanout two at the top of the small
       trees and one trim buffer at most, with their cost in the budgets. Each gating check has a
       budget in the specification.
     - Sign-off's slack at ss on the gating checks; the clock-tree report's skew over all and port
       registers (runs/native2.rst)
   * - DR-32
     - The clock's share of the 185.0 mW bound is about 16.5 mW. From the first build's 24.3 mW,
       taking out 819 to 905 padding cells saves 4.8 to 5.3 mW and shared arms in place of 48 mm of
       runs 1.8 to 2.6 mW, which leaves 16.4 to 17.7 mW before the small trees' extra levels, and
       185.1 to 187.5 mW in all.
     - serious
     - A power budget from the first build's instance table, written before building. It does not
       close (about 190 mW expected), and the miss is written down with its cause.
     - Sign-off's power goal; the budget against the measured table (runs/native2.rst)
   * - DR-33
     - After padding and hold, the placement's layer values and the routed recovery must return
       20,500 to 21,600 um2, and layer values set at a class mean leave half of each class short.
       The first build's routed ECO extracted with sign-off's ss rules yet let a pin through at
       0.45 ns that sign-off read at 0.5215 ns, so dropping the slew margin fails the slew item.
     - serious
     - The placement estimate correlated net by net with sign-off's extraction (it is below the
       extraction, and its 90th percentile would add 122,972 um2), the cause of the slew shift
       traced to the margin that the ECO did not hold and to extraction (p99 1.143), a slew guard
       that holds the margin, and a routed recovery whose yield is measured.
     - Sign-off's electrical check and area goal; the correlation and recovery tables
       (runs/native2.rst)
   * - DR-34
     - The plan released on SIGNOFF PASS alone, while the requirements also need the project's
       scripts to pass, and it ended the area and power attempts after one.
     - serious
     - Release 1.1 replaces the ECO layout only on SIGNOFF PASS with every project script passing.
       Attempts are counted by item, the first build as one for area and power, and the new
       distribution starts its own count. An item missed after three stays pending with its best
       figure and cause.
     - The release rule in the README; signoff/pending (runs/native2.rst)
   * - DR-35
     - Spare sdfrtp_1 are scan flops. Left off the chains, about 220 of them fail the scan flush
       and the floorplan check's count of flops on no chain, on both layouts, and a spare held in
       reset cannot shift, so it cannot be stitched in later.
     - serious
     - Every spare flop is stitched into a chain in the spare base, ahead of an existing flop and on
       its leaf, never at a chain's end, with no chain more than 1% longer. Scan enable on
       ``scan_en``'s net, data tied low, reset held inactive. The metal change rewires only data,
       reset and clock.
     - The scan flush and the floorplan check's chain count on both layouts (runs/release_1_2.rst)
   * - DR-36
     - A tied clock leaves register clock pins unclocked, which sign-off's constrained check fails.
       On the nearest leaf, the worst leaf (143.8 ps at tt against 150 ps, about 1.6 ps a fF) has
       room for about 4 fF, and 220 flops on running leaves take 1.2 to 1.6 mW against the 0.88 mW
       under the locked 187.0 mW.
     - serious
     - No tied clock. Each spare's leaf is chosen by script from its tt slew headroom (at most
       145 ps after the spare) and its workload activity, one spare a leaf, and the flop count is
       set from a budget of 5.5 uW a running-leaf flop before building.
     - Sign-off's constrained, clocks and power checks on the spare base; the clock-tree report
       (runs/release_1_2.rst)
   * - DR-37
     - After synthesis only registers and ports keep their names, so the change needs about 29
       rebuilt gates against one or two of each kind an island. At the scaled rules a nor2_2 into
       150 um of wire reaches 0.64 ns of slew at ss, and the change's fixed ends lie 0.5 to 1 mm
       apart.
     - serious
     - Island content and pitch from a gate-level mapping and a reach table at ss with the scaled
       rules. Several of each small gate and two buffers an island, denser islands near the bridge,
       register file, ``irq``, pixel input registers and control state machines. Existing nets are
       found by tracing named registers' D cones.
     - The mapping and reach tables in the specification; sign-off's electrical and slack checks on
       the metal revision (runs/release_1_2.rst)
   * - DR-38
     - The flow mends antennas by inserting and placing diodes, which base_layers forbids. New nets
       end on small gates (sdfrtp_1 D 0.144 um2), so about 82 um of met2 or 36 um of met3 on the
       gate side breaks the ratio of 400.
     - serious
     - Two diode_2 in every island. The metal stage checks antennas after routing and connects a
       free island diode to each violating net, with no insertion, placement or fill command.
     - Sign-off's antenna and frozen checks on the metal revision (runs/release_1_2.rst)
   * - DR-39
     - A revision field in ID reads as another K: with K = 3 a planned 0x0B0C_0113 is taken as
       K = 19 by software, like the bench, that reads K from bits 7:0 and checks bits 31:8.
     - serious
     - ID stays 0x0B0C_0100 + K. Software recognises the metal revision by IRQ_EN bit 8 reading
       back 1 after a write of 1, which release 1.0 ignores. The bench checks its design file's
       revision that way.
     - The bench on both design files; sign-off's bench and gatesim on the metal revision
       (runs/release_1_2.rst)
   * - DR-40
     - The grade needs more flops than the floorplan check's 57% leaves. The native netlist filled
       56.3% of the 2.264 mm2 free, about 15,500 um2 short of the limit, and the cuts named for
       the re-encoder (176 flops a candidate, 224 across ``decoded`` to ``difference``) come to
       about 19,800 um2.
     - serious
     - The budget is written in flops and um2 from the trial's own utilization before any RTL
       change. Wire-bound classes go to placement, each remaining cut is costed at its narrowest
       point, and an expected miss is written before synthesis if the total is over the headroom.
     - The growth budget in the specification (trial 55.3%, 38,500 um2 free, 79 flops planned);
       the floorplan check on the grade's placement (runs/fast.rst)
   * - DR-41
     - The trial and the placement gate were judged with ideal clocks. Before the tree the port
       budgets have no reference pin, the clock carries no derate and the gate copies do not exist,
       and both native builds lost 0.41 to 0.46 ns from +0.525 ns at placement.
     - serious
     - The class table is written after a trial tree with propagated clocks, OCV, uncertainty and
       reference pins, and placement must leave +0.45 ns with ideal clocks before the tree.
     - The trial's class table and port trace; the placement and sign-off slack of each attempt
       (runs/fast.rst)
   * - DR-42
     - Nothing compares the grade's port behaviour with the metal revision's where the bench is
       blind. A change under the grade's define in the fetcher, AXI master, display control or
       registers that moves the fetch schedule by one edge passes the bench and routed equivalence.
     - serious
     - The define is confined to the display datapath and the re-encoder. A script shows that the
       other units preprocess the same under both design files, and a lockstep run of both RTLs
       compares every output every cycle, the AXI transactions in order and content while a job
       runs.
     - ``make fast-preprocess`` and ``make fast-lockstep`` with their negative cases, in CI
       (runs/fast.rst)
   * - DR-43
     - The slot left out the power grid's ends. The met5 straps are the block's power pins where
       the chip grid joins it, the hand-off pin list skips power terminals, and the static-drop
       check feeds the grid at the block's own strap ends.
     - serious
     - The grid and its met5 strap ends are part of the slot, and the hand-off compares the power
       pins' shapes with release 1.0's as well as the pin list.
     - ``make fast-handoff`` and its negative case ``make fast-power-pins-negative``
       (runs/fast.rst)
   * - DR-44
     - The native clock-tree report would fail the grade by construction: it holds release 1.1's
       aims of 7.5 ns and 0.5 ns, which this floorplan missed after three attempts and which the
       grade keeps by keeping the pin.
     - serious
     - The grade's report has its own limits: sink slew at every corner, register clock-pin slew
       under 150 ps at tt, port registers within 0.5 ns of the mean arrival, and the latest
       arrival and skew within 0.3 ns of the written estimate.
     - ``make fast-clock-tree-report`` and its negative case (runs/fast.rst)
   * - DR-45
     - CI already takes about 50 minutes, and a third design file adds its function checks and
       its flow.
     - lesser
     - The three design files' function checks run side by side, with the grade's flow through
       placement, and CI stays under an hour alone or the README gives the figure.
     - ``make ci`` on a clean clone (README)
