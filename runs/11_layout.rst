Run 11: release 1.1 layout run, stopped by a clock loop
========================================================

Run 11 is the first layout run of release 1.1, on commit a0337ef (the frozen RTL, pins on the platform's tracks,
spare cells), from an empty build folder with ``make THREADS=8 place``, ``route`` and ``-j3 final gds``. It routed
clean, but the tree stage had closed a loop of two clock buffers, and 18 registers had no clock. Its layout is not
released. The tree stage and the spare placement are fixed in 33ab92c, and the layout run is to be repeated.

Pins on the platform's tracks
-----------------------------

``flow/floorplan.tcl`` now snaps the south pins to the block's M5 track grid from ``make_tracks`` (offset 12 nm,
pitch 48 nm) instead of the technology LEF's offset of 0. The new ``pin_tracks`` target holds every signal pin's
centre on a track of its layer. On release 1.0's floorplan, rebuilt from the same synthesized database with the
floorplan script of b6f157f, it fails as it must::

    FAIL pin_tracks: 74 of 101 signal pins on their layer's tracks; 27 off: clk M5 at 129.600 um;
      rst_n M5 at 129.984 um; scan_en M5 at 129.216 um; scan_in[0] M5 at 10.752 um

On run 11 it passes at the floorplan, the placement and the final database (101 of 101). The self-test moves
``scan_in[0]`` by 12 nm, and ``pin_tracks`` fails alone.

Spare cells
-----------

The placement stage placed 58 groups of ten spares (580, 1.06% of the cells) on a 14 x 7 grid over the whole core
outside the SRAM row. ``signoff run --early`` on ``3_3_place.odb`` passed with them (lock, placement, exceptions,
constrained and sdc), and the new ``spare_cells`` target passed at placement and on the final database. The routed
picture showed the fault of that grid: the logic fills the strip below the SRAM row from about 40 to 180 um and
the region east of the row, and groups in the empty south-west and north-east corners stood 30 to 60 um from any
logic, with clock wires run out to their flops. 33ab92c keeps a grid point only where the globally placed cells fill
a tenth of its tile (16 x 8 grid, 56 groups, 560 spares, 1.02%); on a scratch placement stage from run 11's
stitched database the target passes with 37 of 49,484 logic cells outside the SRAM row farther than 20 um from a
group (port buffers on the edges).

Clock loop
----------

``make check-targets STAGE=6_final`` failed the clock tree target::

    FAIL clock_tree: register latency SS 377.5 to 509.7 ps (mean 432.4, spread 132.2, bound 160), ...
      no clock at 18 pins: u_input.upcoming_flush[1]$_DFF_P_/CLK, u_input.upcoming_input$_DFF_P_/CLK, ...

The 18 registers hang on ``clknet_4_4__leaf_clk_regs`` and ``clknet_4_5__leaf_clk_regs``, and each of the two
buffers that drive them is fed from the other's leaf. The tree stage's step that moves free-running leaves to the
mean made the loop, one leaf after the other::

    clkbuf_4_5__f_clk_regs -29 ps off the mean, fed from clknet_4_4__leaf_clk_regs, 3.6 um away, 0 links, target 421 ps
    clkbuf_4_4__f_clk_regs -30 ps off the mean, fed from clknet_4_5__leaf_clk_regs, 5.9 um away, 0 links, target 422 ps

Its candidates left out only the leaf's own net, not the nets below it, and the first move had hung
``clkbuf_4_5__f_clk_regs`` below ``clkbuf_4_4__f_clk_regs``. The spares' 58 flops on the root changed the tree
enough to meet this case; runs 8 and 10 did not. In 33ab92c the candidates leave out the leaf's whole branch, and the
stage ends with a check that every clock buffer reaches the port, which fails on run 11's tree-stage database
(``clock loop through clkbuf_4_4__f_clk_regs on clknet_4_5__leaf_clk_regs``). A scratch tree stage with the fix on
run 11's placed database fed ``clkbuf_4_4__f_clk_regs`` from ``clknet_3_2_0_clk_regs`` instead.

The flow's own timing report hid the fault: registers without a clock launch and capture nothing, so the final
report showed no negative slack in either mode. Only the clock tree target names unclocked pins.

Where rebuilds part
-------------------

The flow's scripts iterate only over ordered lists (one ``glob``, sorted), Tcl dictionaries and the database's
own order, so the differences between rebuilds come from the tools. Two tree stages run side by side on this
machine from run 11's placed database, 8 threads each, gave byte-equal databases (16,998 instances mirrored in
both). Two global-route stages side by side from that tree-stage database gave databases that differ in bytes
(8 bytes longer from byte 32,958,863 on) but hold equal instances, masters, locations, orientations, database ids,
connectivity and route guides in the same order, and their logs differ only in times and memory. The differing
record was not identified. Runs 8 and 10, which parted at the tree stage, were made in different sessions on
machines that were not recorded; this one is an Intel Xeon at 2.00 GHz with 15 processors and AVX-512, and every
stage now writes the host to ``logs/hosts.txt``, so a later parting can be tied to its host or not.

Bus coupling
------------

``make coupling`` on run 11's final database (about 9 minutes on 4 threads) put a minimum-width M7 wire, a net of
its own, on each of the 1,350 reserved tracks. The extraction check passed::

    PASS coupling-check: clknet_4_1__leaf_clk_regs couples 7.3320 fF to the bus nets and grows from 13.3076 to
      16.6566 fF, and each of the 11 nets with 1 um or more beside a reserved track couples to one

==========================  =========  =========  =========  =========
ps                          WNS block  WNS bus    TNS block  TNS bus
==========================  =========  =========  =========  =========
setup func SS               3.7        -0.7       0.0        -0.7
setup shift SS              258.5      258.5      0.0        0.0
hold func FF                2.5        -10.1      0.0        -58.6
hold shift FF               2.5        -10.1      0.0        -58.6
==========================  =========  =========  =========  =========

The block's own figures here keep every coupling; on the flow's ``6_final.spef``, which drops those under OpenRCX's
default threshold (1.8% of the capacitance), the same sessions give +8.0 ps setup and +3.1 ps hold. The block had
78.2 um of clock wiring on M7 beside reserved tracks on three nets (``clknet_4_1__leaf_clk_regs`` 44.8 um,
``clknet_3_3_0_u_window.column_clk`` 32.2 um) and 90.7 um of data wiring on 24 nets, and 3,754 block nets coupled
318.8 fF to the buses in all, most of it where M6 and M8 wires cross them. Hold failed on nine ``u_window`` flag
registers, whose capture clock came 21 ps later with the buses against 7 ps for the launch clock. Setup lost up to
4.5 ps on lane paths (``gen_lane[2].u_lane.distance_rows[673]`` from +3.8 to -0.7 ps). The fixes for the next run:
signals and clocks stop at M6 (the global route had used 165 of 363,965 M7 resources), and global route repairs
setup with a 15 ps margin instead of 10. With no block wiring on M7, the extraction check probes the nets that cross
under the reserved tracks on M6 (1,466 on run 11).

Views
-----

``make views`` with the new view scripts on a copy of run 11's final database wrote each corner's Liberty with the
shift mode's ``scan_en`` arcs (``scan_en`` hold about 260 ps at SS), the scan chain description (12 chains of 744,
no spare, 744 inversions each) and both SDCs naming ``gen_lane[14].u_lane.stage3_cr_triple[3]$_DFF_P_``, which
``make reference-register`` ranked first (0.25 ps from the mean at worst over SS, TT and FF). The clock tree target
found it -0.3 ps (SS) and +0.2 ps (FF) from the mean. Named instead, a register of lane 5's first stage failed the
target as it must (``reference register 42.3 ps off the mean at SS, goal 5``). These views are not released.

Trial integration on stock tracks
---------------------------------

The trial ran with release 1.0's Liberty and SDC views and the new abstract from run 11 (M7 obstruction in 32 nm
slices), on the platform's tracks with ``global_route -use_cugr``, 256 bus nets and 4 threads (4,477 s):

==========================================  ===========================================
item                                        result
==========================================  ===========================================
pin tracks                                  0 of 101 off, with the parent's stock M5 tracks
a. router markers                           0
b. bus nets over the block                  256 of 256 on reserved tracks, 0 vias
c. shapes on block obstructions             0
d. M9 supply pins                           94 of 94
e. setup, hold, least budget margin at SS   +372.3, +102.3, 216.1 ps
e. setup, hold, least budget margin at FF   +652.7, +25.0, 314.6 ps
f. insertion control                        FAIL: hold at FF -51.8 ps with the insertion, at the tree stage
==========================================  ===========================================

With the bus rows 3 um inside the edges, one bus net went round the block on M3 (255 of 256) and item f passed; at
the tree stage f passed with the rows at 3, 6, 8 and 15 um and failed at 10, 12 and 20 um, which points at the
parent's clock clustering, not traced. FastRoute, the default, gave 0 of 32 bus nets over the block with every
abstract that covers M6 to M8 (909,477 M7 resources in each case), because it widens a block's obstructions by the
largest spacing (72 nm on M7) and carries M6's obstructions up to the top routing layer.

ECO stage
---------

Runs 4 and 7 flooded the detailed router of the ECO stage (731,118 and 724,861 markers 30% into the first pass).
The cause: ``extract_parasitics`` rewrites every routed net's wire as one path through its vias, and the detailed
router reads each segment after a downward via of such a path on the via's upper layer, so in the same session all
old wiring shows as shorts and opens. On ORFS's gcd, a routed copy rerouted with no change gave 4 markers without
extraction and 5,684 after it; on run 11's routed database, extraction rewrote the wiring of all 63,460 nets. The
repaired stage extracts in a session of its own, makes the edit in a second (fillers removed, untouched cells
locked, only the changed nets' wires destroyed) and routes in a third under a watchdog that stops the router above
``ECO_MARKER_LIMIT`` markers.

On a scratch copy of run 11's final database (with the settings of its own run, routing to M7), wiring the spare
buffer ``spare_g3_09_buf`` into net ``_09013_`` changed three nets (``_09013_``, ``spare_g3_09_lo`` and the buffer's
new output net), and the route session's first pass read::

    Completing 20% with 0 violations.      elapsed time = 00:08:34, memory = 18465.89 (MB).
    Completing 40% with 342 violations.    elapsed time = 00:15:45
    Completing 80% with 793 violations.    elapsed time = 00:36:55, memory = 24328.75 (MB).

That is no flood, but the pass still covers the whole die at the cost of a full first pass (about 40 minutes and
24 GB on 8 threads), and where its markers come from is not traced. The run was stopped there, so the ECO dry run and
its sign-off configuration are still to be done, on the next layout run. The ECO notes of the sign-off command
describe a faster method that holds the untouched nets as special wiring and splices the changed nets' routes back.

The next layout, to global route
--------------------------------

The flow of 2018f20 (tree-stage fix, spares over the logic, routing on M2 to M6, 15 ps setup margin at global
route) ran from an empty build folder to ``5_1_grt.odb`` on 8 threads, to judge the changes before a detailed route.
The tree stage ended without a clock loop. Global route had no overflow on M2 to M6 (18.4% of the resources, M6
11.9%), and its repair left the slow corner at +11.4 ps (run 11: +8.0 ps). The clock tree target failed on two
items with placement estimates, at the tree stage and at global route alike::

    FAIL clock_tree: register latency SS 413.0 to 577.6 ps (mean 491.6, spread 164.6, bound 160), ...
      u_line_buffer.gen_bank[4].u_bank.u_sram 120 read registers SS 82.5 FF 36.6; ...
      reference register -17.4 ps off the mean at SS, goal 5; register spread 164.6 ps over the bound of 160 ps

Run 11's tree stage read a spread of 136.1 ps on the same estimate, and its final layout 132.2 ps. The earliest
registers now are lane 18's ``distance_rows`` group, about 404 ps at SS against a mean of 489 ps, and SRAM bank 4's
lead at FF (34.2 ps at the tree stage, 36.6 ps at global route) stands at the window's floor of 36 ps. The reference
register was chosen on run 11 and is to be chosen again from the next final layout. These come before the next
detailed route: the gate group of lane 18 is to be brought to the mean in the tree stage, and bank 4's lead checked.

Layout figures
--------------

==================================  ===========================================  ============================
figure                              run 11                                       run 10
==================================  ===========================================  ============================
placed cells, SLVT share            55,456 at placement, 6.9%                    not in its record
flow slack at placement             +48.2 ps                                     not in its record
global route                        0 overflow, M7 demand 165 of 363,965         0 overflow (run 7)
router markers                      15,849, 2,144, 1,314, 29, 0                  15,742, 1,992, 1,294, 36,
                                                                                 3, 3, 0
antenna violations                  0                                            0
utilization (cells, taps, SRAMs)    56.5%                                        56.0%
clock insertion at SS, spread       mean 432.4 ps, 132.2 ps (18 registers        422.5 ps, 105.8 ps
                                    unclocked)
==================================  ===========================================  ============================

Wall time and peak memory
-------------------------

=================  =========  ===========
stage              seconds    peak memory
=================  =========  ===========
1_synth            98         373 MB
3_1_global         464        913 MB
3_3_place          208        814 MB
4_cts              982        1.9 GB
5_1_grt            1,911      2.7 GB
5_2_route          10,655     25.6 GB
6_final            98         1.3 GB
6_report_func      313        4.2 GB
=================  =========  ===========

Picture
-------

.. image:: 11_final.png

Routed layout of run 11's ``6_final.odb``: the spare groups in the empty corners and their clock wires are the
isolated cells outside the logic.
