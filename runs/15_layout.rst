Run 15: release 1.2 layout run with rail end stacks
===================================================

Run 15 is the first full layout run of release 1.2's flow, on commit d4d5881 with an empty build folder (8 threads,
15 cores, with stage repeats running beside it): rail end stacks and M8 pieces in the grid, the tree stage's
closing mirroring in a session of its own, no named-buffer IR stage, and a GDS without dates. Its layout gave the
coupling bound, the rail run bound and the stage repeat table. It is not released.

Grid
----

The grid stage added 2,047 rail end stacks and 1,687 M8 pieces to release 1.1's 30,154 rail stacks and 3,654 SRAM
pin stacks. Two faults of the first drafts were found on the grid database before the run went on: end stacks under
the row of an M8 strap that ends at the last M9 strap, 4.8 um short of the core's east edge, landed on no M8
(the grid check found them), and the SRAM pins' stacks had taken the pieces for straps (504 extra stacks, some past
a piece's end). Both were fixed in d4d5881.

``make grid-runs`` on the final database passed: 1,422 rail segments, the longest run 2.4 um, between two regular
stacks, against the bound of 4.2 um. On release 1.1's grid, built again from this run's scan database with the end
stacks left out (``make grid-runs-selftest``), it fails 391 of 1,422 segments: the core's east edge (4.8 um), and
the east ends of the channel between banks 2 and 3 (4.3 um). The west end of the channel between banks 4 and 5,
where run 12 missed IR, reads 3.536 um there and passes the derived bound, because that miss came from two large
clock buffers at the end of the run, a load that a per-um bound does not describe. Run 15 has its own stack within
1 um of that end.

The bound comes from this run's sign-off power and IR outputs (``flow/rail_current.py``, specification, Supply
grid)::

    VDD densest_window_at_um 104.436 32.130 current_ua_per_um 17.925 drop_above_mv 2.374 ... bound_um 4.30
    VSS densest_window_at_um 103.788 31.860 current_ua_per_um 18.064 drop_above_mv 2.475 ... bound_um 4.24

Sign-off
--------

``make THREADS=8 signoff`` ended ``SIGNOFF FAIL esfahan_cnr (not signed off): 27 passed; failed: drc, slack,
rebuilt``::

    fail rule/M8.L.1: 408 of 'Minimum feature length of M8 : 40nm' at (76.70, 58.29) ...
    fail rule/M8.S.5: 145 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' ...
    fail hold/func/FF: -0.002063 ns (at least 0), gen_lane[12].candidate_patch[41]$_DFF_P_/QN to u_window.column_luma[267]$_DFF_P_/SI

- DRC: the pieces were 96 nm wide. Where a stack's 40 nm M8 patch met one, it left steps of 28 nm (M8.L.1), and a
  width from 80 to 120 nm asks 80 nm of spacing at its ends (M8.S.5). The pieces now have the M8 minimum width.
  Signals stop at M6, so the width of the pieces changes no other stage's content (run 16).
- Hold: one scan input missed by 2.1 ps at FF, seen by the flow's final report as well (-2.1 ps). The flow's ECO
  round now repairs hold on the routed database by default, with a margin of 12 ps that also covers the bus
  coupling (below).
- Rebuilt: the views had not been taken from this layout.
- The own clock tree target failed on the reference register alone, 7.2 ps off the mean at SS (goal 5); ``make
  reference-register`` chose ``gen_lane[19].u_lane.stage3_cr_triple[11]$_DFF_P_`` (0.20 ps at worst over SS, TT
  and FF). Every other own check passed.

IR passed without the named-buffer stage: VDD 0.60% (4.17 mV), VSS 0.64% (4.51 mV), both at SRAM pins (estimates).
Setup +17.0 ps SS, +156.6 ps TT, +226.0 ps FF; hold +23.4 ps SS, +7.9 ps TT; 0 router markers, 381,180 um of wire,
640,882 vias; power 79.08 mW (estimate). Detailed routing took 4,031 s beside the repeats (24.2 GB), and global
route showed no overflow anywhere, the channel mouths included. The detailed router reported no pin access error.

Stage repeats
-------------

Each stage ran again in fresh sessions from run 15's saved input, at 8 threads (``flow/repeat.sh``), and each
database was compared with run 15's by the digest of its content (``flow/repeat_table.py``): cells with masters,
places and orientations, pins, net connections, wires and vias, special wiring, via definitions and guides.

==================================  =======  ==============================  ==================  =========
stage, from                         repeats  seconds each                    load (1 min)        result
==================================  =======  ==============================  ==================  =========
synthesis to placement, RTL         4        346 to 509                      11.5 to 13.7        all equal
tree and mirroring, ``3_3_place``   5        511 to 688                      9.2 to 15.1         all equal
global route, ``4_cts``             5        700 to 952                      9.7 to 18.6         all equal
detailed route, ``5_1_grt``         1        3,942 (run 15's own: 4,031)     7.4 to 20           equal
fill, final views and GDS,          3        69 to 75, GDS and netlist       19.4 to 20.9        all equal,
``5_2_route``                                checksums                                           checksums too
==================================  =======  ==============================  ==================  =========

Every tree stage mirrored 17,223 cells. The fifth run of synthesis to placement was stopped by an edit of the
harness and ran again after the grid's piece width changed; that run equals run 16's databases, which differ from
run 15's in the pieces alone. Run 15's own detailed route and the repeat both ran under a load of 7 to 20 on 15
cores, and they left the same marker sequence (15,210, 2,131, 1,154, 44, 4, 4, 0). The ECO stage was not repeated
in this run, since run 15 had none.

Bus coupling
------------

``make coupling`` on run 15's final database (``build/esfahan_cnr/reports/coupling.txt``)::

                          WNS block      WNS bus    TNS block      TNS bus   credit taken
    setup func SS              16.1         -5.5          0.0         -6.7           21.5
    setup shift SS            260.0        260.0          0.0          0.0            0.0
    hold func FF               -2.2         -5.4         -2.4        -10.6            0.0
    hold shift FF              -2.2         -5.4         -2.4        -10.6            0.0
    Planted check: clknet_0_clk with 40 fF more in its late set alone; late-minus-early delay at its loads +21.42 ps,
      setup WNS (func SS) -19.1 ps against 16.1 ps, a drop of 35.26 ps
    Credit check: 10 setup paths, timer's credit against the spread at the common pin within 0.000 ps

The two worst setup endpoints miss with the buses: ``u_input.row[12]`` (-5.5 ps) and
``gen_lane[17].u_lane.distance_rows[675]`` (-1.2 ps). Nets by their share of the bus delay over 15 of the twenty
worst setup paths, summed: ``clk`` 81.0 ps, ``clknet_0_clk`` 60.6 ps, ``u_window.output_clk`` 21.2 ps. The trunk
from the ``clk`` pin runs on M4 and M5 to the root buffer at (146.6, 63.7) and on M6 from x = 115.9 to 145.9 um;
its vertical M5 runs lie under reserved tracks and its M6 run crosses under 156 of them. With those two nets' tracks
held quiet (``COUPLING_QUIET="clk clknet_0_clk"``), setup is met by 4.1 ps with the buses (credit taken 11.8 ps),
which gives the condition in the integration notes. Lowering the trunk (M3 and M4) changes the clock insertion
and needs a layout run; it is open.

Hold with the buses lost up to 10.8 ps on the paths within 12 ps of the limit (``u_input.skid_count[0]``,
+13.5 ps alone, +2.6 ps with the buses), and 13 ps on paths with 28 ps or more to spare, which set the ECO's hold
margin of 12 ps.

``make coupling-selftest-bound`` on the same extractions: release 1.1's split fails the bound check (setup shift WNS
260.1 against 260.0 ps, hold func WNS +0.4 against -2.2 ps), as run 14's figures would (+8.1 against +7.7 ps setup,
+11.2 against +8.6 ps hold); and full reconvergence credit fails the planted check (WNS down by 11.6 ps, not by
21.4 ps).
