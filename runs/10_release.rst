Release 1.0: open strap columns, clean rebuild, release run and trial integration
==================================================================================

This record covers the changes that run 9's trial integration called for, a development trial on run 8's views
with the new abstract, the clean rebuild (run 10) whose views are the release views, its release run, and the trial
integration on those views.

Abstract with open strap columns (b14a091)
------------------------------------------

Run 9's trial found 94 parent M9 straps on the abstract's M9 obstruction between the ends of the strap pins and the
outline. ``flow/abstract.tcl`` now leaves each strap's column, one M9 spacing wider than the strap on each side,
open from the south edge to the north edge. ``make check-abstract`` has two new items: the columns are open from
edge to edge, and the layout has no M9 shape of another net in a column (the block's signal routing stops at M7).
On the previous abstract the first item fails, as it must::

    FAIL M9 strap columns open from edge to edge 0 of 94 (x 251.910, x 246.510, x 241.110, x 235.710, x 230.310 and 89 more)

On the new one both pass (94 of 94, 0). ``make check-abstract-selftest`` now damages a second copy, with one strap
column obstructed, and the check fails on it (``93 of 94 (x 130.410)``). Rebuilt from run 8's final database, the
abstract lost its 188 M9 obstruction rectangles beyond the strap ends and is 90,909 bytes; the Liberty views, the
SDCs and the grid report came out byte for byte equal.

Trial integration scripts (60f674c to b171333)
----------------------------------------------

- ``bus_0``, the westmost bus net, was the net that did not cross in run 9: its column stood 0.5 um inside the
  outline and the router took the reserved track just west of it. The bus columns now keep 3 um inside the west and
  east edges, and item b names any bus net that does not cross.
- Two of run 9's markers were ``rst_n``'s wire against a parent M5 strap pair that stood over the pin. The parent's
  M5 strap pairs now keep 1 um clear of the block's M5 pins (offset 1.404 um from the core in this floorplan).
- Item f, the insertion control: the tree stage is timed at SS and FF with placement estimates, once for the tree
  that OpenROAD's clock-tree synthesis balanced with the macro's insertion and once for the same tree built with
  ``-no_insertion_delay``, which takes the macro's ``clk`` pin for any other sink. The item passes when every
  boundary item passes on the first and at least one fails on the second.
- A picture of the routed trial, ``trial.png``.

Development trial on run 8's views
----------------------------------

``make integration INTEGRATION_THREADS=7`` with the scripts of c23c32b on the views of b14a091 (run 8's Liberty and
SDC views and the new abstract) ended ``integration: PASS`` in 3,008 s, 2,927 s of it in routing (run 9: 5,486 s
for two router iterations on 4 threads). The router's markers went 176, 11, 11, 0.

==================================  ==========================================  ==========================================
item                                development trial, run 8's views            run 9
==================================  ==========================================  ==========================================
pin tracks                          0 of 101 off (parent M5 at offset 0)         the same
a. router markers                   0                                           11 (two router iterations)
b. nets over the block              256 of 256 cross, M7 only, 0 vias           255 of 256
c. shapes on block obstructions     0                                           94 (M9 past the strap ends)
d. M9 supply pins                   94 of 94                                    94 of 94
e. setup, hold at SS                +417.0, +139.6 ps                           +388.1, +116.5 ps
e. setup, hold at FF                +670.1, +47.7 ps                            +656.9, +30.8 ps
e. least budget margin, SS and FF   224.9 ps, 316.8 ps                          223.5 ps, 316.1 ps
f. insertion control                passes: hold fails without the insertion    not run
neighbours against the reference    -71.4 ps SS, -41.8 ps FF                    -89.0 ps SS, -47.8 ps FF
==================================  ==========================================  ==========================================

The neighbours' row compares the mean clock arrival at the parent's boundary registers with the block's ``clk`` pin
arrival plus the mean of its min and max clock-tree path arcs, on the routed and extracted trial.

Clean rebuild (run 10)
----------------------

A clean checkout of dd70db9 on an empty build folder ran ``make THREADS=8 route``. Its stage inputs equal those of
run 8 after run 8's move to 864a9df. Synthesis, floorplan, scan, grid and placement came out byte for byte equal to
run 8's databases. The tree stage differs: its closing detailed placement mirrored 16,646 instances, against 16,647
in run 8 (HPWL 330,185.4 um against 330,184.1 um), so the layouts differ from there on. Those two lines are the
only difference between the two runs' tree-stage logs, apart from times and memory. The router's markers went 15,742,
1,992, 1,294, 36, 3, 3, 0 (run 8: 15,638, 2,012, 1,371, 53, 0).

After routing, the checkout was brought to b171333 (no stage input before the views changed) for
``make THREADS=8 -j3 final gds views``. The abstract and the grid report came out equal to the committed ones; the
three Liberty views and both SDCs differed (the port table's figures by up to 4.0 ps), and became the release views in 33d5b4b through
``make release-views``. The release run then ran on 33d5b4b side by side with the trial integration below.

The release run, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` on 33d5b4b (excerpt)::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 521 s
    PASS  slack        36 of 36 items passed, 525 s
    PASS  clocks       10 of 10 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  routing      6 of 6 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 1984 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 44675 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2025 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the three Liberty views, the abstract and both SDCs under ``views/`` equal to the ones built from
this layout, and ``record`` found all 16 recorded figures within their bounds of run 8's record. The own checks then
passed: 17 of 17 targets on ``6_final``, among them ``clock_tree`` (register latency SS 379.8 to 485.6 ps, mean
422.5, spread 105.8; SRAM leads SS 96.6 to 143.2 ps, FF 54.5 to 67.3 ps), the scan shift simulation (12 chains of
744), the four-state reset simulation (controls unknown in 0 of 133 cycles) and the abstract against the database.
``make signoff`` exited 0 after 2,761 s (sign-off and own checks, beside the trial integration).

Sign-off's figures, with extracted parasitics, 5% OCV and the SRAM's typical view at every corner, so every SRAM path,
the power and the IR drop are estimates:

==================================  ============================  ============================
figure                              run 10                        run 8
==================================  ============================  ============================
setup WNS func SS, TT, FF           +10.5, +160.4, +228.2 ps      +10.6, +160.2, +226.8 ps
setup WNS shift SS, TT, FF          +253.2, +268.5, +275.0 ps     +253.2, +268.5, +275.0 ps
hold WNS SS, TT, FF                 +28.5, +16.6, +9.4 ps         +28.1, +15.1, +8.7 ps
worst slew SS, FF                   280.9, 251.9 ps (limit 320)   274.7, 251.7 ps
clock slew, port registers (SS)     44.7 ps, 37.4 ps of 50        46.3 ps, 37.5 ps
register spread at SS               105.8 ps (bound 160)          106.4 ps
wire length, vias                   377,414 um, 628,079           377,409 um, 628,131
DRC markers judged, stock rules     0, 44,675 not judged            0, 45,037
static IR drop VDD, VSS             0.64% (4.51 mV), 0.64%        0.65% (4.53 mV), 0.64%
power at TT, workload               78.2 mW                       78.2 mW
mutants                             27 of 30, 19 of 20            the same
==================================  ============================  ============================

Die, core, placed cells (61,595), utilization (56.0%) and SLVT share (7.1%) are those of run 8.

Trial integration on the release views
--------------------------------------

``make integration INTEGRATION_THREADS=7`` ran on the committed release views of 33d5b4b (scripts of b171333), beside
the release run, and ended ``integration: PASS`` in 3,363 s, 3,282 s of it in routing (markers 176, 11, 11, 0)::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 256 nets, 256 of 256 bus nets cross the outline, M7 33177.6 um, 0 vias, 0 M7 shapes off the reserved tracks
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 420.2 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at SS: worst boundary slack 142.3 ps over 72 paths, at u_cnr/m_axis_tready through u_cnr/m_axis_tready
    PASS e. port budgets at SS: least margin 225.3 ps at s_axis_tdata[6] (174.7 ps of 400)
    PASS e. setup at FF: worst boundary slack 673.4 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 49.5 ps over 72 paths, at u_cnr/m_axis_tready through u_cnr/m_axis_tready
    PASS e. port budgets at FF: least margin 317.0 ps at s_axis_tdata[6] (83.0 ps of 400)
    PASS f. insertion control: with the insertion all 6 boundary items pass, without it 2 of 6 fail (hold at SS, hold at FF)
    integration: PASS

Clock arrival, from the trial's figures (the reference is the block's ``clk`` pin arrival plus the mean of the
view's min and max clock-tree path arcs):

===========================================  ===================================  ===================================
tree and parasitics                          SS                                   FF
===========================================  ===================================  ===================================
balanced with the insertion, placement       neighbours +3.2 ps from the          +3.6 ps; hold +31.0 ps
estimates                                    reference; hold +93.6 ps
``-no_insertion_delay``, placement           -236.4 ps; hold -49.2 ps at          -121.3 ps; hold -60.4 ps at
estimates                                    ``u_cnr/m_axis_tready``              ``u_cnr/m_axis_tready``
balanced with the insertion, routed and      -71.3 ps; hold +142.3 ps             -41.7 ps; hold +49.5 ps
extracted
===========================================  ===================================  ===================================

The tree builder's debug lines give the average arrivals it balanced at SS: the register tree at 468.5 ps and the
macro tree at 508.6 ps with the insertion, after which it inserted one delay buffer (``delaybuf_0_clk``). Routed and
extracted, the neighbours' mean arrival is 380.8 ps at SS and 219.0 ps at FF, against 456.4 and 265.1 ps with
placement estimates, while the block's pin arrival hardly moves (69.0 to 68.0 ps at SS), so the neighbours come out
early of the reference. The boundary passes with
either tree of the insertion and fails without it, which is design review R12's case.

The self-test, ``make integration-selftest`` with the scripts of 309da51 on the views of b14a091, failed on the
damaged copy as required (``FAIL d. M9 supply pins: 47 of 94``) and passed on the views.

.. image:: trial.png

The routed trial without the supply nets: the macro, the bus nets over it on the reserved M7 tracks, the stream
registers west and east, and the parent's tree.

Release run on run 8's layout
-----------------------------

While run 10 routed, ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran on b171333 with run 8's build folder,
whose views then equalled the committed ones (run 8's Liberty and SDC views, the new abstract). It ended
``SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults``, every own check passed,
and make exited 0. That layout is not the release, since its views are no longer the committed ones.

Not done
--------

- ``runs/signoff.csv`` is still run 8's record: no ``--record`` run was made on run 10's layout, and its release run
  compared its figures with run 8's record.
- The south M5 pins are still 12 nm off the platform's M5 tracks (design review R14); the trial lays the parent's
  M5 tracks at offset 0, as the integration notes ask.
