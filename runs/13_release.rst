Run 13: release 1.1 release run
===============================

Run 13 is release 1.1's first release run: a clean clone of 23def7d on an empty build folder, with
``make THREADS=8 signoff SIGNOFF_FLAGS=--release``, which builds every stage from synthesis to the GDS, takes the
flow's IR stage on the routed database, writes the views to ``build/esfahan_cnr/views`` and runs the whole sign-off
against the committed ``views/``, which were taken from run 12 (``runs/12_layout.rst``) and not taken again. The
stage inputs of run 13 equal those of run 12 up to the tree stage.

Where the rebuild parted from run 12
------------------------------------

Each stage database of run 13 was compared byte for byte with run 12's (``cmp``):

==========================  ============================================================================
stage                       run 13 against run 12
==========================  ============================================================================
``1_synth.odb``, ``.v``     equal
``2_1_floorplan.odb``       equal
``2_2_scan.odb``            equal
``2_3_grid.odb``            equal
``3_1_global.odb``          equal
``3_2_stitch.odb``          equal
``3_3_place.odb``           equal
``4_cts.odb``               differs: one cell, ``_59081_`` (NAND2x1 at 60.912, 3.240 um), is MY in run 13
                            and R0 in run 12; every other instance's place, orientation and master and
                            every net's connections are equal
==========================  ============================================================================

The two tree-stage logs differ only in the closing ``optimize_mirroring`` (``Mirrored 17127 instances``, HPWL after
332,194.5 um, against 17,126 and 332,194.6 um); the HPWL before it is the same, 337,038.2 um. From there on every
stage input differs, and the detailed router's first pass left 15,883 markers against run 12's 15,788.

A third run of the tree stage on run 12's ``3_3_place.odb`` (the same script, 8 threads, with the database written
just before and just after the closing mirroring) gave a ``4_cts.odb`` byte for byte equal to run 12's. Six runs
of ``optimize_mirroring`` alone on its saved pre-mirroring database, at 8 threads, gave the same 17,126 flips and
``_59081_`` in R0 every time, and seven runs on run 12's tree-stage database at 2 and 8 threads, with and without
address-space randomisation, gave equal results. So two of three tree stages on equal inputs came out equal, and
the third parted inside the stage's own session in one mirroring decision, which a saved database does not
reproduce. The cause lies inside OpenROAD's session state ahead of its mirroring step and is not traced; the flow's
own scripts iterate in fixed orders. Run 13's tree stage ran beside short tree-building experiments of the trial
integration, and the third one beside run 13's detailed routing, so neither ran alone on the machine.

Sign-off of run 13
------------------

The release run ended ``SIGNOFF FAIL esfahan_cnr (not signed off): 29 passed; failed: rebuilt`` and make exited 2
(log and report read in full). The rebuilt check compared 7 views: the abstract, both SDCs and the scan chain
description were equal to the committed ones, and the three Liberty views differed, since the layout had parted from
run 12's at the tree stage (above). The largest differences, run 13 against run 12's committed views, were 26% in an
input pin capacitance (``s_axis_tdata[22]``, 2.05 against 2.59 fF) and 14.6 ps in a hold constraint
(``s_axis_tdata[19]`` at SS), over about 445 lines of each Liberty file. The fixed reference register kept the SDC
views equal, as intended; the Liberty views follow the layout itself and cannot be equal once the layouts part.

Every other check passed, and every own check passed: the floorplan and layout targets (19 of 19), the clock tree
target (registers 380.2 to 487.8 ps at SS, spread 107.6 ps, mean 429.2 ps; reference register -0.6 ps SS and
-0.2 ps FF from the mean; SRAM leads 103.1 to 116.1 ps SS, 58.6 to 61.4 ps FF), the scan shift simulation (12 chains
of 744), the four-state reset simulation (135 cycles, 0 of 133 control outputs unknown after reset) and the abstract
check. The record comparison held 16 of 16 figures within bounds.

=========================================  ==================================================================
figure                                      run 13 (sign-off unless named)
=========================================  ==================================================================
setup, func                                 +8.1 ps SS, +160.2 ps TT, +222.3 ps FF; TNS 0
setup, shift                                +259.8 ps SS, +274.6 ps TT, +282.2 ps FF
hold, both modes                            +27.5 ps SS, +18.0 ps TT, +8.9 ps FF
worst slew                                  269.0 ps SS, 250.6 ps FF (limit 320 ps)
clock slew                                  46.6 ps
port registers from the mean (func, SS)     within 36.7 ps
IR drop                                     VDD 0.649% (4.54 mV), VSS 0.744% (5.21 mV), estimate
power, workload at TT                       79.08 mW, estimate
DRC                                         0 judged; 44,505 stock markers in 18 rules not judged (68 of 338 windows)
routing                                     380,111 um of wire, 638,205 vias, nothing on M7, 0 router markers
cells, utilization                          62,926 placed (560 spares), 56.45%
mutants                                     28 of 30, 19 of 20 in control
=========================================  ==================================================================

Detailed routing left 15,883, 2,089, 1,125, 13 and 0 markers after its passes and took 9,882 s (peak 24.2 GB). The
IR stage rerouted 4 nets, moved no other, and left 0 markers (342 s).

Views taken again
-----------------

Since the cause of the parting lies inside OpenROAD and the flow cannot remove it, the views were taken again from
run 13's layout (``make release-views`` in the release checkout) and committed as d5f5c7a; the old views are in
that commit's parent. The release run is then made again from a clean clone of d5f5c7a (run 14,
``runs/14_release.rst``). A rebuild that parts from run 13 in the same way gives Liberty views off by as much as
the ones above, which the README lists as an open item.

Trial integration on run 12's views
-----------------------------------

``make integration`` on the views then committed (run 12's) with the scripts of 8e0f028 ended
``integration: PASS`` in 4,108 s (4,056 s in routing, 4 threads, beside run 13)::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 256 nets, 256 of them cross the outline, 256 of 256 bus nets, M7 33177.6 um, 0 vias, 0 M7 shapes off the reserved tracks
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 426.3 ps over 72 paths, at u_cnr/s_axis_tdata[20] through u_cnr/s_axis_tdata[20]
    PASS e. hold at SS: worst boundary slack 160.0 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at SS: least margin 216.5 ps at s_axis_tdata[8] (183.5 ps of 400)
    PASS e. setup at FF: worst boundary slack 687.1 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 50.5 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at FF: least margin 313.1 ps at s_axis_tdata[8] (86.9 ps of 400)
    PASS f. insertion control: with the insertion all 6 boundary items pass, without it 2 of 6 fail (hold at SS, hold at FF)
    integration: PASS

The same trial on 23def7d had ended ``integration: FAIL`` on item f alone: on the tree balanced with the insertion,
hold at FF failed by 46.8 ps at ``sharp_reg_tdata_22/D`` at the tree stage. The timing report showed the east
stream registers' leaf buffer at 209.5 ps, and the parent's tree (``integration/cts.tcl``, read with a script
over ``2_cts.odb``) hung the three leaf buffers of those registers on one unbuffered net of about 220 um from a
third-level buffer at (230.8, 14.8) um, so the neighbours' arrivals spread over 121 ps at FF (238.3 to 359.7 ps)
and 149 ps at SS. A buffer distance of 30 or 60 um (``-distance_between_buffers``) did not narrow the spread (110 and 160 ps at
FF); with sink clusters kept within
20 um (``-sink_clustering_max_diameter 20``) the neighbours spread over 12 ps at FF and 15 ps at SS, and the item
passes. That change is in the parent's tree only; the views are unchanged.

Clock arrival, from the trial's figures (the reference is the block's ``clk`` pin arrival plus the mean of the
view's min and max clock-tree path arcs):

===========================================  ===================================  ===================================
tree and parasitics                          SS                                   FF
===========================================  ===================================  ===================================
balanced with the insertion, placement       neighbours 418.6 to 433.6 ps, -31.4  229.2 to 240.8 ps, -29.9 ps; hold
estimates                                    ps from the reference; hold +147.5   +64.8 ps
``-no_insertion_delay``, placement           -379.9 ps; hold -132.8 ps at         -210.0 ps; hold -100.4 ps at
estimates                                    ``u_cnr/s_axis_tvalid``              ``u_cnr/s_axis_tvalid``
balanced with the insertion, routed and      387.5 to 409.7 ps, -58.4 ps; hold    236.2 to 255.0 ps, -18.8 ps; hold
extracted                                    +160.0 ps                            +50.5 ps
===========================================  ===================================  ===================================

.. image:: 13_trial.png

The routed trial without the supply nets: the macro, the bus nets over it on the reserved M7 tracks, the stream
registers west and east, and the parent's tree.

Before and after
----------------

Release 1.0's release run (run 10, ``10_release.rst``) against run 13, both sign-off figures:

==================================  ================================  ================================
figure                              run 10 (release 1.0)              run 13
==================================  ================================  ================================
setup, func, SS / TT / FF           +10.5 / +160.4 / +228.2 ps         +8.1 / +160.2 / +222.3 ps
hold, SS / TT / FF                  +28.5 / +16.6 / +9.4 ps            +27.5 / +18.0 / +8.9 ps
worst slew, SS / FF                 280.9 / 251.9 ps                   269.0 / 250.6 ps
register clock spread, SS           105.8 ps                           107.6 ps
wire, vias                          377,414 um, 628,079                380,111 um, 638,205
DRC stock markers not judged        44,675                             44,505
IR drop VDD / VSS (estimate)        0.64% / 0.64%                      0.649% / 0.744%
power (estimate)                    78.2 mW                            79.08 mW
mutants                             27 of 30, 19 of 20                 28 of 30, 19 of 20
cells placed, utilization           61,595, 56.0%                      62,926 (560 spares), 56.45%
pins on the platform's tracks       74 of 101                          101 of 101
views                               Liberty, abstract, SDCs            and scan_en arcs, chain description
rebuilt check                       pass                               fail (Liberty, tree-stage parting)
==================================  ================================  ================================

Not done
--------

The second run's tree stage was not repeated until it parted again, so how often a tree stage parts on equal inputs
rests on three runs (two equal). The sign-off of run 13's layout with the retaken views did not finish: run 13's build
folder was lost with its machine before it ended, so run 14 builds the layout again from a clean clone.
