Run 14: release 1.1 release run on the retaken views
====================================================

Run 14 is release 1.1's second release run: a clean clone of d5f5c7a, whose ``views/`` were taken from run 13's
layout (``13_release.rst``), on an empty build folder, with ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``. Its
stage inputs equal run 13's; the views are not taken again. Beside it, ``make integration`` ran on the committed
views in a checkout of its own (4 threads).

Release run
-----------

The release run ended ``SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults`` with
``release: true`` in its report, every own check passing and make exiting 0, in 1 h 56 min of wall time (peak
25.0 GB, 15 cores, 8 threads). The rebuilt check found all 7 views equal to the committed ones (the three Liberty
views, the abstract, both SDCs and the scan chain description) without their being taken again, and the record
check held 16 of 16 figures within the record's bounds. The make log and ``report.json`` were read in full.

Run 14 followed run 13, not run 12, at the tree stage: its closing mirroring gave ``Mirrored 17127 instances`` and an
HPWL of 332,194.5 um after it, as run 13's did, and the detailed router's passes left 15,883, 2,089, 1,125, 13 and 0
markers, run 13's sequence. The IR stage moved the same two buffers (``clkbuf_leaf_3_clk`` and ``delaybuf_28_clk``)
and rerouted the same 4 nets, none moved. Every sign-off figure below equals run 13's. Run 13's stage databases
were not kept, so the two runs were compared by their logs, figures and views, not byte for byte.

Own checks (from the make log): floorplan and layout targets 19 of 19, among them ``pin_tracks`` (101 of 101),
``spare_cells`` (56 groups, 560 spares, 0.90% of 62,260 cells), ``reserved_tracks_empty`` (0 shapes near 1,350
reserved tracks), ``slvt_share`` (8.6%) and ``clock_tree`` (registers 380.2 to 487.8 ps at SS, spread 107.6 ps;
reference register -0.6 ps SS, -0.2 ps FF from the mean; SRAM leads 103.1 to 116.1 ps SS, 58.6 to 61.4 ps FF); scan
shift simulation on the final netlist (12 chains of 744, 1,504 cycles, 0 failed); four-state reset simulation (0 of
133 cycles with an unknown control output, stripe 64 of 64 beats); abstract check (PASS, 101 of 101 pins with a
clear path).

=======================================  ==========================================================================
figure                                   run 14, sign-off
=======================================  ==========================================================================
setup, func                              +8.1 ps SS, +160.2 ps TT, +222.3 ps FF; TNS 0
setup, shift                             +259.8 ps SS, +274.6 ps TT, +282.2 ps FF
hold                                     +8.9 ps (FF, worst of both modes)
IR drop                                  VSS 0.744% (5.21 mV), estimate
power, workload at TT                    79.08 mW, estimate (41.03 mW in the SRAMs)
DRC                                      0 judged; 44,505 stock markers not judged (68 of 338 windows)
routing                                  380,111 um, 638,205 vias, nothing on M7, 0 router markers
cells, utilization                       62,926 placed, 56.45%
coverage, mutants                        100% lines, 98.6% branches; 96.7% (29 of 30), 95.0% control (19 of 20)
stripe                                   44,051 cycles
=======================================  ==========================================================================

Stage times on 8 threads: synthesis 33 s, global placement 186 s, tree stage 438 s, global route 574 s, detailed
route 3,610 s (24.4 GB), IR stage 233 s, reports 247 s, views 264 s; sign-off 879 s.

Record run
----------

``signoff run signoff/esfahan_cnr.toml --record -j 6`` on run 14's build folder, from a checkout of its own with its
own output folder, ended ``SIGNOFF PASS esfahan_cnr: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` (rebuilt 7 of 7) and wrote 14 figures to ``runs/signoff.csv``, which is now release 1.1's record (setup
+8.133 ps, hold +8.858 ps, power 79.08 mW, wire 380,111 um, cell area 9,476.87 um2). Release 1.0's record, from run
8, is in the history of that file.

Trial integration on the committed views
----------------------------------------

``make integration INTEGRATION_THREADS=4`` on d5f5c7a's ``views/`` (run 13's) ended ``integration: PASS`` in
1,368 s (1,339 s in routing), from ``results.txt``::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 256 nets, 256 of them cross the outline, 256 of 256 bus nets, M7 33177.6 um, 0 vias, 0 M7 shapes off the reserved tracks
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 426.0 ps over 72 paths, at u_cnr/s_axis_tdata[20] through u_cnr/s_axis_tdata[20]
    PASS e. hold at SS: worst boundary slack 157.8 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at SS: least margin 216.5 ps at s_axis_tdata[8] (183.5 ps of 400)
    PASS e. setup at FF: worst boundary slack 687.6 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 48.5 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at FF: least margin 313.1 ps at s_axis_tdata[8] (86.9 ps of 400)
    PASS f. insertion control: with the insertion all 6 boundary items pass, without it 2 of 6 fail (hold at SS, hold at FF)
    integration: PASS

Item f is the insertion control: with the views' insertion all 6 boundary items pass at the tree stage (hold +145.4 ps
SS, +65.3 ps FF); on the tree built without it, hold fails at ``u_cnr/s_axis_tvalid`` by 132.4 ps at SS and 99.9 ps at
FF, as the control requires. Clock arrival, from
``figures.txt`` (neighbours against the block's reference register):

=================================================  ============================  ============================
tree and parasitics                                SS                            FF
=================================================  ============================  ============================
balanced with the insertion, placement estimates   418.6 to 433.6 ps, -31.5 ps   229.2 to 240.8 ps, -30.0 ps
``-no_insertion_delay``, placement estimates       331.9 to 341.4 ps, -380.0 ps  183.8 to 191.4 ps, -210.1 ps
balanced with the insertion, routed, extracted     387.5 to 409.7 ps, -58.5 ps   236.2 to 255.0 ps, -18.9 ps
=================================================  ============================  ============================

Against the trial on run 12's views (``13_release.rst``), the boundary slacks moved by at most 2.2 ps (hold at SS,
160.0 to 157.8 ps) and the port budgets not at all.

.. image:: 14_trial.png

Bus coupling
------------

``make coupling`` on run 14's final database (excerpt of ``build/esfahan_cnr/reports/coupling.txt``)::

    PASS coupling-check: net6350 couples 0.0000 fF to the bus nets and grows from 20.6776 to 21.9155 fF
    bus nets, one on each reserved track                 1350
    block nets coupled to a bus net                      3599
    clock nets among them                                451
    bus coupling of the block nets, fF                   288.6695
    grounded rise taken as coupling, fF                  533.0828 on 18220 nets
    data wiring on M7 beside a reserved track, um        0.0 on 0 nets
    clock wiring on M7 beside a reserved track, um       0.0 on 0 nets
                          WNS block      WNS bus    TNS block      TNS bus
    setup func SS               7.7          8.1          0.0          0.0
    setup shift SS            259.9        259.9          0.0          0.0
    hold func FF                8.6         11.2          0.0          0.0
    hold shift FF               8.6         11.2          0.0          0.0
    verdict with the bus coupling: setup met (WNS 8.1 ps), hold met (WNS 11.2 ps)

The block's own columns come from the flow's extraction with every coupling kept, so they read 0.4 ps under
sign-off's setup slack (+8.1 ps) and 0.3 ps under its hold slack (+8.9 ps).
