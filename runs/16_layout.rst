Run 16: release 1.2 layout run
==============================

Run 16 is release 1.2's layout run and the source of ``views/``: commit 2ad681b from synthesis to global route,
then ``make THREADS=8 signoff`` with the hold ECO of 4495dad and the ECO route fix of 5f61434, on an empty build
folder (8 threads, 15 cores). Against run 15 it draws the rail end pieces at the M8 minimum width, ends with the
hold ECO on the routed database, and takes the views' reference register chosen on run 15. It is not a release
run.

Layout
------

Run 16's stage databases equal run 15's in content at every stage up to detailed routing except in the special
wiring, where the M8 pieces are narrower (``runs/16_digests.txt``, written by ``make digests``; run 15's digests
were compared from the repeat folder). The tree stage mirrored 17,223 cells, as every repeat did, and the detailed
router's passes left 15,210, 2,131, 1,154, 44, 4, 4 and 0 markers, run 15's sequence, in 3,721 s (24.3 GB).

The first hold ECO stopped::

    Error: eco_route.tcl, 321 ECO route left 2 markers, 0 nets unrouted () and 1 other nets changed (_43834_)

The repair found 18 endpoints within the 12 ps margin and inserted hold buffers (18 cells added or moved). Two
new wires shorted on M2 against ``net11377``, a held net that passes the new buffer, and the edit session itself had
changed the wire of ``_43834_``, whose pins had not changed. The ECO round now routes again every net whose M1 to M3
wiring passes within 0.5 um of a new, moved or resized cell, and every net whose wire the edit changed. The second
ECO route took 468 nets (431 beside a changed cell, ``_43834_`` among the rest) and ended::

    nets_rerouted 468
    nets_moved 0
    nets_unrouted 0
    drc_violations 0

The ECO stage ran once more from run 16's routed database in fresh sessions (``flow/repeat.sh eco``, 847 s, load
4.8): its ``5_3_eco`` database equals run 16's in content. A first repeat, beside two sign-off runs, was stopped by
the kernel's out-of-memory killer at 14.8 GB.

Sign-off
--------

``make THREADS=8 signoff`` ended ``SIGNOFF FAIL esfahan_cnr (not signed off): 29 passed; failed: rebuilt; not
applicable: frozen, antenna, levels, faults``, the failure being the views not yet taken from this layout (the
abstract, scan chain description and SDCs apart from the reference register equalled release 1.1's). Every own
check passed: targets 19 of 19 (clock tree: registers 396.7 to 497.3 ps at SS, spread 100.6 ps; SRAM leads 112.6 to
122.8 ps SS, 59.9 to 67.4 ps FF; reference register -0.3 ps SS, -0.4 ps FF from the mean), scan shift (12 chains of
744), four-state reset, abstract and grid runs (2.4 um of 4.2). ``make release-views`` then took the views.

=======================================  ===================================  ===================================
figure                                   run 14 (release 1.1)                 run 16
=======================================  ===================================  ===================================
setup, func                              +8.1 / +160.2 / +222.3 ps            +16.2 / +156.8 / +227.0 ps
                                         (SS / TT / FF)                       (SS / TT / FF)
setup, shift                             +259.8 / +274.6 / +282.2 ps          +260.0 / +274.8 / +282.3 ps
hold                                     +27.5 / +18.0 / +8.9 ps              +27.0 / +19.9 / +6.6 ps
IR drop, estimate                        VDD 0.65%, VSS 0.74% (with the       VDD 0.60%, VSS 0.64%, at SRAM pins
                                         named-buffer stage)                  (no named-buffer stage)
power, estimate                          79.08 mW                             79.08 mW
DRC                                      0 judged                             0 judged (258 rules, 68 windows)
routing                                  380,111 um, 638,205 vias, 0 markers  381,305 um, 642,488 vias, 0 markers
cell area, placed cells                  9,476.9 um2, 62,926                  9,515.1 um2, 63,287
worst slew                               269.0 ps SS                          265.5 ps SS
mutants                                  29 of 30, 19 of 20                   29 of 30, 19 of 20
rail runs                                up to 4.8 um (grid check fails)      up to 2.4 um of 4.2
=======================================  ===================================  ===================================

Stage times on 8 threads: global placement 279 s, tree 404 + 54 s, global route 592 s, detailed route 3,721 s,
hold ECO 826 s (second attempt), views 262 s; sign-off about 20 minutes beside the ECO rehearsal.

Bus coupling
------------

``make coupling`` on run 16's final database::

                          WNS block      WNS bus    TNS block      TNS bus   credit taken
    setup func SS              14.7        -11.7          0.0        -67.0           21.5
    setup shift SS            260.0        260.0          0.0          0.0            0.0
    hold func FF                6.5          1.1          0.0          0.0            0.0
    hold shift FF               6.5          1.1          0.0          0.0            0.0
    Credit check: 10 setup paths, timer's credit against the spread at the common pin within 0.000 ps
    verdict with the bus coupling: setup not met (WNS -11.7 ps), hold met (WNS 1.1 ps)

Hold is met with the buses (+1.1 ps), from -5.4 ps on run 15: the ECO's 12 ps margin covers it. Setup misses by
11.7 ps, against 5.5 ps on run 15. The worst paths are now ``gen_lane[12].u_lane.distance_rows[626]`` and its
neighbours, from ``gen_lane[12].candidate_patch[32]`` and ``[41]``: their own slack fell from 31.1 to 14.7 ps,
since the hold ECO buffered the scan input that ``candidate_patch[41]`` drives and routed the lane's nets near the
new cells again. Their bus loss is clock delay: ``clk`` (70.0 ps summed over 13 paths), ``clknet_0_clk`` (52.4 ps),
then the gated ``u_window.output_clk`` tree (33.3 ps and more on its branches). The planted check reads
+21.4 ps at the root's loads and a drop of 35.3 ps in setup WNS, as on run 15; it passes.

Two conditions were tried with ``COUPLING_QUIET`` on the same extractions. With the trunk's tracks quiet (``clk``,
``clknet_0_clk``; tracks k = 603 to 813), setup still misses by 2.1 ps with the buses, on one endpoint. With the
nine clock nets at the top of the ranking quiet (the trunk, ``clknet_leaf_40_clk`` and six nets of the
``u_window.output_clk`` tree, whose wiring spans x = 53.2 to 173.0 um, tracks k = 277 to 901), setup is met by
3.2 ps and hold by 1.6 ps. Lowering those clock runs (M3 and M4) changes the clock insertion and the SRAM leads, and
needs a layout run; it is open.

ECO rehearsal
-------------

On a copy of run 16's final database in a checkout and build folder of their own, ``runs/16_eco_edit.tcl`` wires
the spare buffer ``spare_g0_10_buf`` in ahead of pin B of ``_49454_`` (net ``_14321_``, 0.9 um away in its row)
through the flow's ECO stage (``make ECO=1 ECO_FROM=... ECO_EDIT=runs/16_eco_edit.tcl``, 4 threads): 0 cells added,
moved or resized, 3 nets routed again, 0 markers, 0 other nets moved. ``signoff run signoff/esfahan_cnr_eco.toml``
with its own ``--out`` and its ``[frozen]`` table started from that copy of run 16's final database ended::

    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed
    goal nets_rerouted 3 (at most 20)

with setup +16.2 ps and hold +6.6 ps as before the change, DRC, LVS and routing passing and the record check 16 of
16 (about 26 minutes on 4 threads). The rehearsal is not released.
