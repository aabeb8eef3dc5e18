=========================
Esfahan-CNR design review
=========================

The table keeps the faults found in the architecture before design work began (R1 to R10), one found later in the
reset scheme (R11), two from the review of the revision at RTL freeze (R12, R13), one found in the hand-off views
(R14), five from the review of the revision for release 1.1 (R15 to R19), and eight from the review of release 1.1
as it landed and of the plan for release 1.2 (R20 to R27), four from the review of the plan for release 1.3
(R28 to R31), and one found in the tree stage's logs during release 1.3's second layout run (R32). Each was shown with a concrete failing
case, and each fix is part of the specification, the flow or the integration notes. No requirement was eased. R4's fix was superseded by R11's, which removes the asynchronous path to the ports. The
handshake outcome of R4 is now set by the synchronised reset, as given in the interface document's reset sequence.

Run names are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The read register reloads in the cycle after every read whatever the stall, while the bank sequencer stepped
       on ``advance`` and the window shifted only on samples. One stall cycle after the read of word w + 1 replaced
       sample 3 of word w by column 4w + 7, and a one-beat configuration packet in mid-row stepped the sequencer
       without a shift, so every later read came one column early.
     - serious
     - The bank slots and the sample select step on the window shift. A 30-bit hold register per bank keeps sample 3
       when the next word lands before it is used.
     - stall, gaps and random runs, each bit-identical to the reference model
   * - R2
     - Stripe B opens at level 1, and 500 beats later firmware writes level 2 for stripe C. The lanes first saw B at
       its centre (0, 0), 3W + 4 beats after the opening, and took level 2 from the register file, so all of B used
       C's table. A write near that point landed on either side depending on upstream gaps.
     - serious
     - The input stage copies width, height and the active level's shift and weights into one snapshot at the
       opening beat, and later stages load only from it. One snapshot suffices because the next stripe opens at
       least (H + 3) Wp + 3 shifts later.
     - snapshot run
   * - R3
     - A lone 16 x 8 stripe. After the three flush rows the newest column is 15, so centres (13, 7) to (15, 7) need
       three more shifts that only the next stripe's beats could give, and those wait for the flush. The last stripe
       of a frame never completes.
     - serious
     - The flush ends with three drain shifts under the right clamp, at a cost of 3 cycles a stripe.
     - lone run, the lone stripe at the end of every case, and the workload run's ``stripe_cycles``
   * - R4
     - With ``s_axis_tvalid`` and the registered ``s_axis_tready`` high, ``rst_n`` falls 300 ps into a cycle. The
       port register holds ready high to the next edge, where upstream retires a beat that the reset then drops.
       ``m_axis_tvalid`` hands over a beat of the abandoned stripe the same way.
     - serious
     - First fixed by ANDing both ports with the asynchronously asserted synchroniser output under a
       ``set_max_delay`` from ``rst_n``. Superseded by R11: the reset now begins at a clock edge, handshakes before
       it belong to running logic, and none completes from the third edge after ``rst_n`` falls until the reset ends.
     - reset run
   * - R5
     - Clock-gate enables were ``advance`` and the stage valid. During reset the valid bits clear, the window's gate
       stays shut, and its counters, row rotation, flush phase and framing flag keep the abandoned stripe's values,
       so after a reset at row 12, column 100 the next stripe starts with the old rotation. In four-state simulation
       the gate latch passes an unknown enable at power-up and the gated registers stay unknown.
     - serious
     - Every ``cnr_clock_gate`` enable is the stage enable OR the synchronised reset.
     - reset run (a full stripe after the reset checked against the model), four-state reset simulation on the
       netlist
   * - R6
     - ``scan_en`` was held at 0 in func and at 1 in shift. Sign-off rejects an enable that keeps one value in every
       mode, and with the test enable at 1 static timing passes no rising edge through ASAP7's ICG, so the shift mode
       left almost every flip-flop unclocked and without hold repair. Timed at sign-off, a hop between gate branches
       40 ps apart misses hold by about 17 ps at FF.
     - serious
     - Shift mode leaves ``scan_en`` free with an input delay. Only func holds it.
     - signoff run, timing in shift mode (constrained and hold), scan shift simulation through every chain on the
       final netlist
   * - R7
     - With all weights 0 and a centre chroma of 512, the formula without the centre term gave 63 div 126 = 0
       instead of 512.
     - minor
     - S includes 63 times the centre's chroma, as one more input of the Cb and Cr trees.
     - identity run, the reference model's unit cases
   * - R8
     - A 4,000 x 3,000 sensor at level 3 on the chroma grid gives stripes 250 wide, which a multiple-of-4 width rule
       rejects, while any width up to 1,024 is required.
     - minor
     - Any width from 8 to 1,024. Each row is padded to a multiple of 4 with up to three shifts that repeat the edge
       and give no output.
     - widths run
   * - R9
     - The SRAM's Liberty gives about 3 mW per macro at 1 GHz, below the 4 mW at which the IR target counts each
       SRAM.
     - minor
     - No change. Sign-off adds 4 mW to each SRAM on top of its Liberty power, so every SRAM counts at 4 mW or more.
     - signoff run, power and IR drop
   * - R10
     - Recomputed at SS with clock-to-Q and OCV, register to ``m_axis`` outputs leaves about 350 ps, not the 440 ps
       of the first budget table.
     - minor
     - Budget table corrected. Every port path remains one to three gates.
     - signoff run, timing in func (port budgets)
   * - R11
     - The block alone is reset in mid-traffic with ``s_axis_tready`` and ``m_axis_tvalid`` high, and ``rst_n``
       falls 700 ps after a clock edge. The asynchronously asserted synchroniser pulls both ports low about 800 ps
       after the edge, but the colour-conversion stage needs ready settled by 550 ps (450 ps output delay) and the
       sharpening stage needs valid by 500 ps, so their registers can go metastable or see half a transfer. The
       ``set_max_delay`` bounded the delay from ``rst_n`` but not its phase.
     - serious
     - Assertion is synchronised as well as release. The port ANDs and every synchronous reset take the
       synchroniser's clocked output, so the ports change only after a clock edge and are timed as ordinary outputs.
       The ``set_max_delay`` to the ports is removed.
     - reset run, signoff run with port timing in func, four-state reset simulation on the netlist
   * - R12
     - The constraints count port delays from the mean register arrival (419.3 ps at SS in run 5), while the
       hand-off Liberty puts that insertion inside its arcs (``m_axis_tvalid`` clock to output 680 ps at SS, 488 ps
       at TT, 377 ps at FF). A parent that balances its tree to the macro's ``clk`` pin like any other sink gives the
       sharpening stage ``m_axis_tvalid`` about 210 ps late at SS, and the ``s_axis`` inputs miss hold at FF by over
       100 ps, since the port registers are clocked about 235 ps after the pin.
     - serious
     - The hand-off is to state the insertion as part of the interface: each corner's Liberty view carries it on
       ``clk`` as clock-tree path arcs, the integration notes tell the parent to balance the macro's ``clk`` pin as
       a sink with that insertion, and a trial integration builds the parent's tree by clock-tree synthesis from the
       views, with no latency set by hand. Each view's max and min clock-tree path arcs on ``clk`` are the late and
       early arrival at the reference register of the port budgets (414.6 and 353.7 ps on the rising edge at SS in
       run 10).
     - closed: trial integration on the release views (``runs/10_release.rst``). The parent's tree, built by
       OpenROAD's clock-tree synthesis from the views with no latency set, put the neighbours within 4 ps of the
       block's reference register at SS and FF at the tree stage; the same tree built with the insertion ignored
       (``-no_insertion_delay``) left them about 240 ps (SS) and 120 ps (FF) early and failed hold at the block's
       ``m_axis_tready`` at both corners, as found here. After routing, the neighbours were about 70 ps (SS) and
       40 ps (FF) early, from the builder's estimate of the parent's own tree, and the boundary setup, hold and
       port budgets passed at both corners.
   * - R13
     - ``rst_n`` falls 700 ps into a cycle, and the port ANDs on an asynchronously asserted synchroniser output
       would change ready and valid outside the neighbours' timing.
     - serious
     - Already handled by R11: assertion is synchronised as well as release, so the port ANDs change only after a
       clock edge. No further change.
     - reset run, four-state reset simulation on the netlist, port budgets in the signoff run
   * - R14
     - The 27 south-edge pins (``clk``, ``rst_n``, scan) lie on the technology LEF's M5 grid, 12 nm off the ASAP7
       platform's M5 tracks. A parent built with the platform's tracks gets no access point on ``clk`` from
       OpenROAD's detailed router (DRT-0073), so the macro can't be clocked.
     - serious
     - The integration notes ask the parent to lay its M5 tracks at offset 0 and pitch 48 nm, which puts the pins
       on track and touches no standard cell. The next layout run is to snap the pins to the platform's tracks.
     - fixed in the flow: the floorplan snaps every pin to the platform's track grid of its layer, and the
       ``pin_tracks`` target holds all 101 there (run 11: 101 of 101; release 1.0's floorplan: 27 off). The trial
       integration on stock tracks reached every pin with 0 router markers. Closed: run 13, release 1.1's first
       release run from a clean clone, passed the target (101 of 101, ``runs/13_release.rst``), and the trial on its
       views reached every pin (``runs/14_release.rst``).
   * - R15
     - Two clean rebuilds of the same inputs (runs 8 and 10) differ from the tree stage on (16,647 and 16,646
       mirrored cells), and a third parted from run 10 in detailed routing (1,993 markers after the second pass
       against 1,992). Its SDC views named another reference register and its FF Liberty's ``clk`` min clock-tree
       path fall moved by 3.5 ps, so sign-off's rebuilt check failed on a clean ``make signoff``.
     - serious
     - The flow's scripts iterate only in fixed orders. On one machine, two tree stages side by side gave
       byte-equal databases, and two global-route stages gave logically equal ones (run 11); the stages now record
       their host. The views name one fixed reference register, chosen from the final layout and held by the clock
       tree target within 5 ps of the mean, so a rebuild that moves arrivals by a picosecond names the same register.
     - Cause recorded (``runs/13_release.rst``): run 13, a clean rebuild of run 12's inputs, was byte-equal to run
       12 up to placement and parted in the tree stage's closing mirroring step, one cell (``_59081_``) mirrored
       more; a third tree stage was equal to run 12, and the mirroring step alone, run 13 times from saved
       databases, always gave run 12's result. The cause lies inside OpenROAD's session state and is not traced.
       The fixed reference register held: the SDC views, abstract and chain description were equal, and only the
       Liberty views, which follow the layout, differed. Views taken again from run 13. Closed by run 14
       (``runs/14_release.rst``), the release run from a clean clone of d5f5c7a: it took run 13's branch at the
       tree stage (17,127 mirrored cells), and the rebuilt check found 7 of 7 views equal without their being taken
       again; SIGNOFF PASS. A rebuild that takes run 12's branch would still fail the check on the Liberty views,
       as the README lists
   * - R16
     - Runs 4 and 7 rerouted one or two nets with the ECO stage, and the detailed router reported over 700,000
       markers 30% into its first pass (731,118 and 724,861).
     - serious
     - Cause: ``extract_parasitics`` rewrites every routed net's wire as one path through its vias, which the
       detailed router then reads with segments on the wrong layer, so in the same session all old wiring shows as
       shorts and opens (gcd: 4 markers without extraction, 5,684 after it with no change). The stage now extracts
       in a session of its own, edits with fillers removed and untouched cells locked, reroutes only the changed
       nets in a third session, and stops the router above a marker limit. That route still passed over the
       whole die (40 minutes and 24 GB for three nets on run 11), so the route session now reads the edited design
       from its DEF, holds every untouched net as special wiring, routes the changed nets alone and copies their
       wiring into the edited database.
     - ECO dry run on a scratch copy of run 12's final database (``runs/12_layout.rst``): one spare buffer wired
       in, 3 nets rerouted, 0 nets moved, route session 8 markers then 0; ``signoff run
       signoff/esfahan_cnr_eco.toml``: SIGNOFF PASS. The release run (run 14, ``runs/14_release.rst``) took the
       stage on its routed database for the IR fix: 4 nets rerouted, 0 moved, 0 markers; SIGNOFF PASS. Closed
   * - R17
     - The trial deletes the kit's M7 tracks, lays one in three over the whole parent, and lays the bus nets' guides
       by script, because OpenROAD's global router closes the abstract's 96 nm channels.
     - serious
     - The trial keeps the platform's tracks on every layer. FastRoute can't reach the channels with any abstract
       that covers the block's M6 to M8 (it widens block obstructions by the largest spacing and carries M6's up to
       M7); the abstract's M7 obstruction is drawn in minimum-width slices, which CUGR spaces by their own width, and
       ``global_route -use_cugr`` is the one parent step, stated in the integration notes as a limitation of
       FastRoute.
     - closed: trial integration on stock tracks on run 12's views (``runs/13_release.rst``) and again on run 13's
       views, the committed ones (``runs/14_release.rst``), integration:
       PASS: 0 markers, 256 of 256 bus nets over the block on reserved tracks alone, boundary setup, hold and port
       budgets met at SS and FF, and the insertion control passes once the parent's tree keeps sink clusters within
       20 um (before that, one unbuffered 220 um parent clock net spread the neighbours over 121 ps at the tree
       stage and item f failed hold at FF by 46.8 ps)
   * - R18
     - A bus switching against a block M7 wire on the next track doubles the coupling for setup, and one switching
       with it removes it for hold. At about 0.11 fF/um, 100 um of block M7 beside a bus leaves about 11 fF unseen.
     - serious
     - ``make coupling`` puts a minimum-width wire, a net of its own, on every reserved track and times setup and
       hold with the bus coupling doubled or removed, after a check that the extraction sees the wires. On run 11
       the block missed setup by 0.7 ps and hold by 10.1 ps, from 78 um of clock and 91 um of data wiring on M7
       beside reserved tracks. Signals and clocks now stop at M6. The extraction grounds most of the overlap where
       a block M6 wire crosses under a bus wire, so each net's rise in capacitance over its own extraction, less
       its coupling, is counted as coupling too.
     - closed by run 12 with its IR stage (``make coupling``): no block wire on M7, 290 fF coupled and 534 fF of
       grounded rise counted as coupling; setup met by 11.8 ps (func, SS), hold by 11.4 ps (FF) with the buses; on
       run 14, the release layout: setup met by 8.1 ps, hold by 11.2 ps (``runs/14_release.rst``)
   * - R19
     - The frozen check compares whole layers and cell-level items, and the router moves neighbours and clock
       trunks too, so a claim that only the moved pins' nets changed had no check behind it.
     - serious, moot after R15
     - The pin move is part of the full layout run. For later ECOs the ECO configuration
       (``signoff/esfahan_cnr_eco.toml``) keeps ports, pins, outline, placement, base layers and clock tree, holds
       ``nets_rerouted`` by a goal, and the routing session holds every untouched net's wiring as special wiring,
       so that no other net can move; the session compares every other net's wire with the start database's.
     - ECO rehearsal on run 12 (``runs/12_layout.rst``): frozen 10 of 10 with 0 changes, ``nets_rerouted`` 3 of
       at most 20, SIGNOFF PASS; closed with release 1.1's release run (run 14, SIGNOFF PASS)
   * - R20
     - ``make coupling`` on run 14 read setup +8.1 ps with the buses against +7.7 ps without (func, SS) and hold
       +11.2 against +8.6 ps (FF): every clock net took the doubled coupling, launch and capture alike, so the
       capture clock gained in setup and the launch clock in hold, and the notes let the parent run buses on every
       reserved track on these figures.
     - serious
     - Each block net gets a late set (its bus coupling and grounded rise counted twice) and an early set (both
       taken off); the timer reads the late set on late paths and the early set on early ones. The report fails
       when a WNS or TNS with the buses is better than the same figure without them.
     - Run 15 (``runs/15_layout.rst``): the bound reads setup -5.5 ps with the buses against +16.1 ps without
       (func, SS), hold -5.4 against -2.2 ps (FF, before the hold ECO); run 16 (``runs/16_layout.rst``): setup -11.7
       against +14.7 ps, hold +1.1 against +6.5 ps. Release 1.1's split on run 15's layout (``make
       coupling-selftest-bound``) fails the check, as run 14's figures do. Run 14's database was not kept. Run 17,
       release 1.2's release run: the same report as run 16's, line for line (``runs/17_release.rst``); closed
   * - R21
     - ``flow/eco_ir.tcl`` moved two named clock buffers by run 12's coordinates; their rail segment, at the west
       end of the channel between banks 4 and 5, reached the grid only through the stacks under one M9 strap
       3.5 um away.
     - serious
     - Every rail end with no stack of its net within 1 um gets one, joined by an M8 piece to the nearest M9 strap
       of its net where no M8 strap lies above it; the named-buffer stage is gone from the flow.
     - ``make grid-runs``: every rail segment within the bound (run 15: longest run 2.4 um of 4.2); sign-off's IR
       check on run 15 without the stage passes: VDD 0.60% (4.17 mV), VSS 0.64% (4.51 mV), both at SRAM pins
       (estimates); the same on run 17, the release run, whose flow has no such stage; closed
   * - R22
     - Of four tree stages on equal inputs two mirrored 17,126 cells and two 17,127, and the Liberty views of the
       two branches differ beyond the rebuilt check's tolerance; the GDS and netlist of a rebuild were tied to the
       signed-off ones by nothing.
     - serious
     - The tree stage's closing mirroring runs in a session of its own from the saved tree. The GDS carries no
       dates, and ``make views`` writes the checksums of the final GDS and netlist.
     - Repeat table of run 15 (``runs/15_layout.rst``): every stage from synthesis to the final GDS gave equal
       content in every repeat, the tree stage five times (17,223 mirrored cells each time). Run 17, the release
       run from a clean clone (``runs/17_release.rst``): all 13 stage databases equal to run 16's in content, GDS
       and netlist equal byte for byte, the 7 views rebuilt equal; the checksums are now in the rebuilt check
       (``signoff run --only rebuilt``: 8 of 8, and a changed checksum fails it); closed
   * - R23
     - With min and max parasitics, reconvergence credit takes back the whole late-minus-early difference of the
       common clock path, bus coupling included, although the buses are not timed to clk.
     - serious
     - Setup paths keep the credit of the block's own run at their common clock pin (read from the timer's arrival
       spread there, shown equal to its credit on the ten worst pairs); hold keeps its full credit. A planted copy
       with 40 fF more on the clock root net alone must lower setup WNS by at least that net's late-minus-early
       delay.
     - Run 15: credit check within 0.000 ps on 10 pairs; planted check: +21.4 ps at the root's loads, WNS down by
       35.3 ps. With full credit the planted check fails (``make coupling-selftest-bound``). The bound took up to
       21.5 ps of credit back on the worst setup paths, most of it on ``clk`` and ``clknet_0_clk``. Run 17: credit
       check within 0.000 ps, planted check +21.42 ps, WNS down by 35.26 ps; closed
   * - R24
     - A stack spacing from peak current needs hundreds of thousands of stacks and is not what sign-off judges.
     - serious
     - The bound comes from the static current per um of the densest 5.4 um of any rail (sign-off's per-instance
       power) and the 1% share less the drop above the rails: 4.2 um (specification, Supply grid).
     - ``make grid-runs`` on run 15 and in CI; sign-off's IR check; global route with no overflow (run 15: 0 in
       total, the channel mouths included). Run 17: grid runs 2.4 um of 4.2, IR VDD 0.60%, VSS 0.64% (estimates);
       closed
   * - R25
     - Four rail ends lay 3.5 to 4.8 um from the nearest stack of their net, with that net's nearest strap past the
       end, so a stack alone would reach nothing.
     - serious
     - An M8 piece at the rail's row from the end stack to the nearest M9 strap of its net, at the M8 minimum width
       (run 15's 96 nm pieces broke M8.L.1 and M8.S.5); M9, the abstract and the SRAM pin edge stay as they were.
     - ``make grid-runs`` at every rail end (run 15); release 1.1's grid fails it at 391 of 1,422 segments
       (``make grid-runs-selftest``); run 15's detailed route reported no pin access error; the DRC of the narrow
       pieces passed on run 16 (0 markers judged), and on run 17, the release run; closed
   * - R26
     - Two agreeing runs don't show that a stage repeats, and a byte comparison fails databases with equal content.
     - serious
     - ``flow/repeat.sh`` runs a stage in fresh sessions from one saved input at 8 threads and compares a digest of
       each database's content (``flow/db_digest.py``: cells, places, orientations, nets, wires, vias, special
       wiring and guides); the checksums gate the rebuilt check only once every stage repeats.
     - Repeat table of run 15: synthesis to placement 5 times, tree 5, global route 5, detailed route twice (one
       under a load of 7 to 20), final stage 3 times, all equal; run 16's hold ECO stage once more, equal; run 17
       repeated run 16 at all 13 stage databases from a clean clone, with detailed routing beside three trials;
       closed
   * - R27
     - On run 14 all bus coupling came from M6 wires crossing under the buses, so spacing or moving clocks to M4 act
       on coupling that is not there or move the views' insertion.
     - serious
     - The report ranks nets by their share of the bus delay on the twenty worst paths of each check. The fix
       follows the ranking, tried with ``make coupling`` on a copy first.
     - Run 15: the clock trunk (``clk``, 81 ps, and ``clknet_0_clk``, 61 ps, summed over 15 paths) leads setup;
       with its tracks quiet (``COUPLING_QUIET``) setup is met by 4.1 ps. Run 16: with the trunk quiet it misses by
       2.1 ps, with the nine leading clock nets quiet (tracks k = 277 to 901) it is met by 3.2 ps, the integration
       notes' condition. Trials on copies of run 16 (``runs/17_release.rst``): the leading clock nets routed
       again on M2 to M4 after the tree was built broke its balance (setup -17.0 ps, hold -17.6 ps without the
       buses); a BUFx24 at the ``clk`` pin took the setup bound from -11.7 to -7.3 ps and passed the clock tree
       target. Open: the fix needs a layout run
   * - R28
     - With an input buffer fixed at the ``clk`` pin, ``flow/spares.tcl`` would hang the 56 spare flops on the
       port's stub, ahead of the buffer; ``checks/targets.tcl`` would take the input buffer for a built tree and
       judge the clock tree target on CI's placed database; ``flow/coupling.tcl`` would stop with
       "clkbuf_0_clk is not driven by the clock port", and its planted check would plant below the top of the trunk.
     - serious
     - The floorplan places and fixes ``clk_input_buf`` (BUFx24) over the pin; its output ``clk_root`` is the
       tree's root, found by name (``clock_root_net`` in ``flow/lib.tcl``). The spares, the free-running nets of
       the tree stage and the coupling root all start from it; the clock tree target looks for the tree builder's
       root buffer ``clkbuf_0_clk_root`` and counts the spare flops clocked below it; the spare target fails a
       spare flop on the port's net.
     - Trial D and run 18 (``runs/18_layout.rst``): clock tree target 19 of 19 at the tree stage but for the
       reference register, and PASS on trial D's final database (spare flops clocked below the root buffer 55 of
       55); planted check on ``clknet_0_clk_root`` (trial D +21.59 ps, WNS down by 27.72 ps; run 18 +17.10 and
       20.81 ps); CI on the placed database with the input buffer, whose supply check found the buffer unconnected
       at a8eb073 and passes at 6e4d4f9. Run 19: spare flops clocked below the root buffer 55 of 55; its planted
       check failed (setup WNS unmoved by 19.63 ps on ``clknet_0_clk_root``). Open until a released layout
   * - R29
     - One clock layer range and one clock wire estimate move every clock net. ``set_wire_rc -clock -layer M5``
       and ``set_routing_layers -clock M4-M6`` apply to all clock nets; nine trunk nets rewired under a built tree
       cost 17.0 ps of setup and 17.6 ps of hold without the buses, and a change of the clock wire estimate alone
       put an SRAM lead 1.8 ps under its floor at FF on run 12.
     - serious
     - The global router and the estimator apply the clock range and the clock wire estimate only to clock nets
       without a register load (the leaves take the signal range). Two trials moved the inner nets to M3 and M4
       before routing: all 673 of them (global route setup -280 ps, spread 200 ps), and the 96 that span 40 um or
       more (-326 ps against -50 ps on the flow's range), because the weak clock gate outputs among them took
       22 fF and 148 ps on those layers. The flow keeps M4 to M6 for inner clock nets; the trunk nets carry the
       tree builder's double-spacing rule (double width is not on the M2 to M5 width tables).
     - Trials C and D at global route, and ``make coupling-layers`` (per-layer coupling on release 1.2: M5 0.0168 fF/um, M6
       0.0071 as grounded rise, M4 0.0023, M2 and M3 none). Open: ``clknet_0_clk_root`` (24 um M4, 7 um M5, 20 um
       M6) leads run 18's ranking
   * - R30
     - The last stage spends the setup that the bound needs. The hold ECO's ``-setup_margin 0`` and its reroute
       of 468 nets took the leading lane 12 paths from 31.1 to 14.7 ps on run 16, after the earlier stages' 20 and
       15 ps margins.
     - serious
     - The tree, global route and ECO stages keep 25 ps of setup for hold repair; the ECO repairs setup first,
       on the routed parasitics, by sizing, threshold and pin swaps alone up to an 8 ps margin, then hold
       (``repair_timing -hold -setup_margin 25``), and holds the nets of paths within 50 ps of setup out of its
       nearby reroute, and its log counts them.
     - Run 18's ECO log: 146 paths within 50 ps on 1,303 nets, none routed again for a pin change, 33 held beside
       a changed cell; routed setup -0.7 ps before the ECO and -1.3 ps after it. Run 19's: 500 paths on 3,342
       nets, none routed again for a pin change, 23 held; -14.0 ps before, -14.4 ps after. Run 20's, with the
       setup repair on run 19's routed layout: 12 cells resized (10 threshold swaps) and 4 pin swaps, 59 hold
       buffers, 1,686 nets routed again with 0 markers; sign-off setup +6.7 ps at SS, hold +2.1 ps at FF. Open:
       the bound with the buses was not run on run 20
   * - R31
     - The checksums gate a release run of stages that have not been shown to repeat. Release 1.3 changes the
       floorplan, tree, routes and ECO, the stages that parted before (mirroring 17,126 or 17,127 cells; release
       1.0's third rebuild in detailed routing).
     - serious
     - The repeat table of the changed stages goes in the layout run's record before its views are taken.
     - Trial D (6 threads at the tree stage) and run 18 (8 threads) gave the same clock figures before the tree
       stage's repair (spread 97.6 ps, port skew 29.4 ps at SS) from separate build folders. Run 19
       (``runs/19_layout.rst``): the tree stage repeated four times and the global route stage four times from its
       saved inputs, every database equal to run 19's. Open: detailed route, ECO and final stage repeats, for a
       layout that is released
   * - R32
     - The tree stage's balancing steps read a pin's clock arrival from a timing graph that an edit had left out of
       date. Such a read came back empty: candidate nets were passed over when a pin was hung again, and an SRAM's
       read registers fell back to the mean of all registers, so an SRAM 44 ps off its lead was taken as met. The
       gates were balanced in one pass, and in run 18 29 gates ended 30 to 48 ps off the mean (the window's output
       gate, with 870 registers, at -47.9 ps); a free-running leaf fed anew lost most of its own delay and went
       from 55 ps late to 96 ps early.
     - serious
     - ``flow/clock_balance.tcl``: each read updates the timing first; gates and free-running leaves are balanced in
       passes, measured again after each, and fed only from free-running nets that drive clock buffers alone; the
       gates are measured again after the SRAMs are hung, and the SRAMs hung again; an SRAM's read registers are
       found through repair buffers.
     - Run 19 (``runs/19_layout.rst``): tree stage spread 91.7 ps (run 18: 97.6), the window's output gate at
       -6.9 ps, routed spread 129.5 ps (run 18: 167.0), SRAM leads at FF 44.4 to 79.8 ps; a probe read an
       arrival as empty before a timing update and 445.6 ps after it. Open: the balance to the mean leaves the
       lanes' stage 1 gates early after routing (run 19's setup -14.4 ps)
