Run 17: release 1.2 release run
===============================

Run 17 is release 1.2's release run: a clean clone of f67f57d, whose ``views/`` were taken from run 16's layout
(``16_layout.rst``), on an empty build folder, with ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` (8 threads,
15 cores). The views were not taken again. Beside it ran the trial integration on the committed views, in a
checkout of its own (4 threads), and three coupling fix trials on scratch copies of run 16's final database (4
threads each, one at a time). After it came the record run and ``make coupling`` on its layout, in a checkout of
their own with the build folder linked to run 17's.

Release run
-----------

The release run ended ``SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults`` with
``release: true`` in its ``report.json``, every own check passing, in 2 h 27 min of wall time (peak resident set
25,143,120 kB in detailed routing). The make log ends with the own checks' last line and holds no make error; the exit
status itself was not captured, since the run was started in the background without it. The rebuilt check found all 7
views equal to the committed ones (the three Liberty views with 0 entries differing, the abstract, both SDCs and the
scan chain description) without their being taken again, and the record check held 16 of 16 figures within the bounds
of release 1.1's record. The make log was read from the sign-off summary to its end, and the rebuilt, record, slack,
IR, DRC, routing and power items of ``report.json``.

Run 17 repeats run 16 at every stage. ``make digests`` on its build folder gives the same content digests as
``runs/16_digests.txt`` for all 13 stage databases (synthesis, floorplan, scan, grid, global placement, stitch,
placement, tree, mirroring, global route, detailed route, hold ECO, final). The tree stage mirrored 17,223 cells,
the detailed router's passes left 15,210, 2,131, 1,154, 44, 4, 4 and 0 markers, run 16's sequence, and the hold
ECO repaired the same 18 cells and routed the same 468 nets again. The final GDS and netlist have the SHA-256 sums
in ``views/esfahan_cnr_checksums.txt``, written from run 16::

    87c2b2ddb9d8746ce6a95cd3ebd18f4f29bf5ab560dce979dda6f12e9d668e37  build/esfahan_cnr/6_final.gds
    7653704a45e58c5d2d7593c6b9b731049c7bd7dd077c5438ee2034564668ad2b  build/esfahan_cnr/6_final.v

Own checks (from the make log): floorplan and layout targets 19 of 19, among them ``pin_tracks`` (101 of 101),
``spare_cells`` (56 groups, 560 spares, 0.89% of 62,621 cells), ``reserved_tracks_empty`` (0 shapes near 1,350
reserved tracks), ``slvt_share`` (6.7%) and ``clock_tree`` (registers 396.7 to 497.3 ps at SS, spread 100.6 ps;
reference register -0.3 ps SS, -0.4 ps FF from the mean; SRAM leads 112.6 to 122.8 ps SS, 59.9 to 67.4 ps FF);
scan shift simulation on the final netlist (12 chains of 744, 1,504 cycles, 0 failed); four-state reset
simulation (0 of 133 cycles with an unknown control output); abstract check (PASS, 101 of 101 pins with a clear
path); grid runs (1,422 rail segments, longest run 2.4 um of 4.2).

Stage times on 8 threads: synthesis 40 s, global placement 198 s, placement 84 s, tree 457 + 56 s, global route 665 s,
detailed route 4,203 s (beside the trials; run 16: 3,721 s), hold ECO 30 + 153 + 830 s, final 45 s, reports 161 and
157 s, views 5 minutes; sign-off 936 s.

Release 1.1 against release 1.2
-------------------------------

Run 14 is release 1.1's release run and run 17 release 1.2's. Sign-off's figures unless the row says otherwise;
figures that rest on the SRAM's typical-only view (every SRAM path, power, IR) are estimates.

=======================================  ===================================  ===================================
figure                                   run 14 (release 1.1)                 run 17 (release 1.2)
=======================================  ===================================  ===================================
setup, func (SS / TT / FF)               +8.1 / +160.2 / +222.3 ps            +16.2 / +156.8 / +227.0 ps
setup, shift (SS / TT / FF)              +259.8 / +274.6 / +282.2 ps          +260.0 / +274.8 / +282.3 ps
hold (SS / TT / FF)                      +27.5 / +18.0 / +8.9 ps              +27.0 / +19.9 / +6.6 ps
IR drop, estimate                        VDD 0.65%, VSS 0.74%, with the       VDD 0.60% (4.17 mV), VSS 0.64%
                                         named-buffer IR stage                (4.51 mV), no named-buffer stage
supply grid (``make grid-runs``)         fails: 391 of 1,422 segments, up     passes: 1,422 segments, longest run
                                         to 4.8 um (release 1.1's grid)       2.4 um of 4.2
power, estimate                          79.08 mW                             79.08 mW
DRC                                      0 judged                             0 judged (258 rules, 68 windows)
routing                                  380,111 um, 638,205 vias, 0 markers  381,305 um, 642,488 vias, 0 markers
cell area, placed cells                  9,476.9 um2, 62,926                  9,515.1 um2, 63,287
clock tree, registers at SS              380.2 to 487.8 ps (107.6 ps)         396.7 to 497.3 ps (100.6 ps)
mutants                                  29 of 30, 19 of 20                   29 of 30, 19 of 20
bus coupling, setup func SS (block /     +7.7 / +8.1 ps (release 1.1's        +14.7 / -11.7 ps (bound)
bus)                                     split, not a bound)
bus coupling, hold FF (block / bus)      +8.6 / +11.2 ps (split)              +6.5 / +1.1 ps (bound)
repeat of the layout run                 run 13 by logs and figures; its      run 16 in content at all 13 stage
                                         databases were not kept              databases; GDS and netlist equal
                                                                              byte for byte
trial integration on the views           PASS                                 PASS
=======================================  ===================================  ===================================

Record run
----------

``signoff run signoff/esfahan_cnr.toml --record -j 6`` on run 17's build folder, from a checkout of its own with
its own output folder, ended ``SIGNOFF PASS esfahan_cnr: 29 passed; not applicable: frozen, antenna, levels,
faults, record`` (rebuilt 7 of 7) and wrote 14 figures to ``runs/signoff.csv``, which is now release 1.2's record
(setup +16.186 ps, hold +6.55 ps, power 79.08 mW, wire 381,305 um, cell area 9,515.13 um2). Release 1.1's record,
from run 14, is in the history of that file.

Checksums in the rebuilt check
------------------------------

Since run 17 repeated run 16 at every stage database and gave its GDS and netlist byte for byte, the sign-off
configuration now lists ``views/esfahan_cnr_checksums.txt`` under ``[[rebuilt]]`` as well. ``signoff run
signoff/esfahan_cnr.toml --only rebuilt`` with that configuration on run 17's build folder (own output folder)
gave ``PASS rebuilt 8 of 8``; with one digit of the committed GDS checksum changed in a scratch checkout it gave
``FAIL rebuilt 7 of 8 ... fail views/esfahan_cnr_checksums.txt: differs``. The release run and the record run
ran with the configuration before this change.

Then ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` ran on a clone of 13b2555, the commit with the new
configuration, with its build folder linked to run 17's. No stage database was built again (their inputs' content
was unchanged); the final reports and the views were written again, since their make rules go by file dates and the
clone's scripts were newer. It ended::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults
    ...
    make exit 0

with every own check passing (targets 19 of 19, scan shift, four-state reset, abstract, grid runs). This is run
17's layout judged again under the committed configuration, with the exit status captured; it is not a second
rebuild from an empty folder.

Trial integration on the committed views
----------------------------------------

``make integration INTEGRATION_THREADS=4`` on f67f57d's ``views/`` (run 16's, which run 17 rebuilt equal) ended
``integration: PASS`` in 1,333 s (1,303 s in routing), from ``results.txt``::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 256 nets, 256 of them cross the outline, 256 of 256 bus nets, M7 33177.6 um, 0 vias, 0 M7 shapes off the reserved tracks
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 427.1 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at SS: worst boundary slack 144.5 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at SS: least margin 204.7 ps at s_axis_tdata[8] (195.3 ps of 400)
    PASS e. setup at FF: worst boundary slack 705.8 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 53.1 ps over 72 paths, at sharp_reg_tdata_22/D through u_cnr/m_axis_tdata[22]
    PASS e. port budgets at FF: least margin 309.8 ps at s_axis_tdata[8] (90.2 ps of 400)
    PASS f. insertion control: with the insertion all 6 boundary items pass, without it 2 of 6 fail (hold at SS, hold at FF)
    integration: PASS

In the control, the tree built without the insertion fails hold at ``u_cnr/m_axis_tready`` by 165.0 ps at SS and at
``u_cnr/s_axis_tvalid`` by 117.2 ps at FF, as it must. Clock arrival, from ``figures.txt`` (neighbours against the
block's reference register):

=================================================  ============================  ============================
tree and parasitics                                SS                            FF
=================================================  ============================  ============================
balanced with the insertion, placement estimates   449.3 to 464.2 ps, -7.8 ps    245.6 to 257.0 ps, -18.2 ps
``-no_insertion_delay``, placement estimates       331.9 to 341.4 ps, -386.5 ps  183.8 to 191.4 ps, -214.3 ps
balanced with the insertion, routed, extracted     417.5 to 439.8 ps, -35.3 ps   252.1 to 271.0 ps, -7.4 ps
=================================================  ============================  ============================

Against the trial on release 1.1's views (``14_release.rst``), the worst boundary slacks moved by at most 18.2 ps
(setup at FF, 687.6 to 705.8 ps), hold at SS went from 157.8 to 144.5 ps, and the least port budget margin at SS
from 216.5 to 204.7 ps.

.. image:: 17_trial.png

Bus coupling
------------

``make coupling`` on run 17's final database gave a report equal line for line to run 16's
(``16_layout.rst``)::

                          WNS block      WNS bus    TNS block      TNS bus   credit taken
    setup func SS              14.7        -11.7          0.0        -67.0           21.5
    setup shift SS            260.0        260.0          0.0          0.0            0.0
    hold func FF                6.5          1.1          0.0          0.0            0.0
    hold shift FF               6.5          1.1          0.0          0.0            0.0
    verdict with the bus coupling: setup not met (WNS -11.7 ps), hold met (WNS 1.1 ps)

The extraction check, credit check (within 0.000 ps on 10 pairs) and planted check (+21.42 ps at the root's loads,
WNS down by 35.26 ps) pass. Setup with the buses misses the bound on clock nets, led by ``clk`` (70.0 ps summed over
13 of the twenty worst paths), ``clknet_0_clk`` (52.4) and the gated ``u_window.output_clk`` tree; the condition on
the parent's buses stays as run 16 gave it (integration notes).

Coupling fix trials on run 16's layout
--------------------------------------

Run 16's bound missed setup on clock nets (design review R27). Three trials ran the flow's ECO stage on scratch
copies of run 16's final database, each in a checkout and build folder of its own (4 threads), followed by ``make
coupling`` on the result. None is released.

``runs/17_clock_layers.tcl`` routes the leading clock nets again under a lower clock layer range. With the range
set to M4-M5, and then to M2-M4 for eleven nets, the incremental global route kept the nets' old guides, and the
detailed router put them back where they were (``clk`` 62 um on M5, ``clknet_0_clk`` 30 um on M6): the bus
coupling of the block nets stayed at 294.3 fF, and the setup bound read -14.4 and -15.2 ps. With the guides
themselves moved from M6 to M4 and from M5 to M3 (``TRIAL_GUIDE_MAP="M6 M4 M5 M3"``), the nets left part of their
upper runs (``clk`` 22 um on M3 and 32 um on M5; ``clknet_0_clk`` 16 um on M6), but the tree lost its balance:
setup -17.0 ps and hold -17.6 ps without the buses, -30.9 and -26.0 ps with them. Moving the trunk lower after
the tree is built does not serve; a layer range for the trunk would have to be set before the tree is built and
balanced.

``runs/17_root_buffer.tcl`` puts a BUFx24 at the ``clk`` pin on the south edge, which takes the loads of the net
``clk`` (the root buffer ``clkbuf_0_clk`` and the SRAM delay chain's first buffer). The parent's driver of the
constraints (BUFx4) then drives a 5 um stub (0.68 fF, 0.15 fF of it to the bus wires) in place of 62 um of M5 under
the reserved tracks (10.3 fF, 1.2 fF to the bus wires), and the long run is driven by the new buffer. The ECO stage
placed it, routed 52 nets (50 of them beside the new cell) with 0 markers. Against run 16:

==========================================  =====================  =====================
figure (``make coupling``, ps)              run 16                 root buffer trial
==========================================  =====================  =====================
setup func SS, block / bus                  +14.7 / -11.7          +14.7 / -7.3
setup func SS, TNS with the buses           -67.0                  -20.7
hold func FF, block / bus                   +6.5 / +1.1            +6.5 / +1.5
share of ``clk`` in the bus delay (setup)   70.0 over 13 paths     9.9 over 15 paths
register latency at SS (own clock_tree)     396.7 to 497.3         405.3 to 505.9
==========================================  =====================  =====================

The own clock_tree target passes on the trial's layout (reference register -0.2 ps SS, -0.3 ps FF from the mean;
SRAM leads 112.6 to 122.8 ps SS, 59.9 to 67.4 ps FF, within their windows), and the registers' latency rises by
8.6 ps. The trial's coupling run had the wires step's check that ``clkbuf_0_clk`` is driven by the clock port turned
off in its scratch checkout, since the new buffer stands between them; the planted check still planted its 40 fF on
``clknet_0_clk`` and passed. With the root buffer, the bound still misses setup by 7.3 ps, now led by
``clknet_0_clk`` (30 um of M6 from the root buffer to the first branch) and the gated ``u_window.output_clk`` tree.
The buffer changes the views' clock insertion and needs a layout run and a release run of its own.
