Run 12: release 1.1 layout run
==============================

Run 12 is the second layout run of release 1.1, from an empty build folder with ``make THREADS=8``: synthesis to
global route on the flow of 2018f20 (the preview of ``runs/11_layout.rst``), then detailed routing and the final
stages on e6783be, whose stage inputs up to the routed database are those of 2018f20. Its final database failed
sign-off's IR check by 0.03 points, and the layout of release 1.1 is run 12's routed database with the ECO stage of
e2bec8a (``flow/eco_ir.tcl``) taken on it, which now belongs to the flow (below).

Tree stage judged again
-----------------------

The preview to global route ended with the clock tree target failing on placement estimates: a register spread of
165.7 ps at the tree stage (bound 160) and SRAM bank 4's FF lead at 34.2 ps (floor 36). The target estimated clock
wires with the platform's default resistance, while the flow builds and repairs the tree with clock wires on M5
(``set_wire_rc -clock -layer M5``). The two estimates were compared with the routed truth on run 11, whose tree
differs from run 12's only in the loop fix and the spare placement (latency at SS, midway between early and late
arrival, as sign-off takes it)::

    run 11, tree stage, target's estimate   437.6 to 573.7 ps, spread 136.1; latest: window output gate's leaves (572)
    run 11, tree stage, flow's estimate     419.7 to 524.5 ps, spread 104.8; earliest: window output gate's leaf 35
    run 11, routed (6_final.spef)           377.5 to 509.7 ps, spread 132.2; earliest: window output gate's leaf 35,
                                            latest: lane 5's first-stage gate group (509.7), as in the flow's estimate

The target's estimate put the window output gate's leaves at the late end, where the routed layout has them at the
early end; the flow's estimate ranks the extremes as the routed layout does, and read 27 ps under its spread. On
run 12's tree stage the flow's estimate gives 401.8 to 517.4 ps (115.5 ps) with lane 18's first-stage gate group and
two spare flops at the early end and the input snapshot and sequence gates at the late end; the target's estimate
had put two spare flops and the reset synchroniser's first stage earliest (411.6 ps) and the window output gate's
leaves latest (572 ps). The SRAM leads in the flow's estimate are 52.8 to 72.0 ps at FF (bank 4 the least).

So the tree stage was left as it is, and the clock tree target now estimates clock wires on the flow's clock wire
layer before routing (``checks/targets.tcl`` reads it from ``flow/backend.tcl``). On run 12's tree and global-route
databases it then reads::

    4_cts   SS 401.8 to 517.4 ps (spread 115.5), SRAM FF leads 52.8 to 72.0 ps, reference register -0.4 / -5.9 ps
    5_1_grt SS 403.1 to 516.3 ps (spread 113.1)

and fails only on the reference register, which is chosen from the final layout. A routed spread of about 143 ps
is expected from run 11's 27 ps gap; the final database decides (below).

ECO stage: the untouched nets held as special wiring
----------------------------------------------------

Run 11's repaired ECO stage still routed on the whole routed design, and the router's first pass over the die took
40 minutes and 24 GB for three changed nets. The route session is now a scratch session: it reads the edited design
from its DEF (``5_3_eco_edit.def``, written by the edit session), makes every net that the change leaves alone
special, with each segment, via and patch of its wire drawn as a special box, gives the changed nets the guides that
the edit session's incremental global route left in the database, and routes. The router holds special wiring as it
holds the power grid, so no other net can move. The changed nets' wiring is then copied, path by path, into the
edited database, which the router never opened, and every other net's wire is compared with the start database's.

Three faults met on the way, each visible in the session: the database's own shape of a segment under a
non-default rule (the clock nets) stopped the session, so segments are drawn from their points; a special box of
shape type NONE is read by the router with each end extended by half the width again, so the boxes are written as
core wiring, which it reads as drawn; and the wire's shape of a patch is empty, so patches are read from the wire's
operands. The last one was found by sign-off's LVS check on the first rehearsal, which reported 11 database shapes
at the origin missing from the GDS: the patches of the rerouted nets had been copied as empty boxes.

On a scratch copy of run 11's final database with the spare buffer ``spare_g3_09_buf`` wired into net ``_09013_``
(``make ECO=1 ECO_FROM=... ECO_EDIT=...``, 4 threads), the whole ECO stage took 7 min 37 s: extraction, the edit
(3 nets to route, 0 cells moved), and the route session, which held 63,458 nets (1,144,079 boxes) and read::

    [INFO DRT-0199]   Number of violations = 9.        (first pass, 25 s, 3.2 GB peak)
    [INFO DRT-0199]   Number of violations = 0.        (second pass)
    nets_rerouted 3
    nets_moved 0
    nets_unrouted 0

``signoff run signoff/esfahan_cnr_eco.toml --only frozen`` on the result passed 10 of 10 items (ports, pins, outline,
placement, base layers, clock tree, logic, M8, V8, M9) with ``nets_rerouted=3``. With the start database's wire of
``_09014_`` removed, the route session fails as it must::

    Error: eco_route.tcl, 300 ECO route left 0 markers, 0 nets unrouted () and 1 other nets changed (_09014_)

After the patch fix, ``signoff run signoff/esfahan_cnr_eco.toml --only routing,lvs,drc,frozen`` on that copy's
final database and GDS (43 min on 4 threads) passed all four: frozen 10 of 10 (``nets_rerouted=3``), LVS 7 of 7
(0 database shapes missing from the GDS, 0 shorts, 0 of 63,524 nets open), routing 6 of 6 (0 router markers) and
DRC 3 of 3 (258 rules). Run 11's layout has the clock loop, so the full ECO rehearsal is run on run 12 (below).

Layout
------

Times on 8 threads (Intel Xeon at 2.00 GHz, 15 processors): synthesis 92 s, global placement 462 s, placement
186 s, tree 1,023 s, global route 1,550 s, detailed route 10,192 s (24.8 GB peak), final 77 s, the two reports
238 s each. The detailed router's passes left 15,788, 2,112, 1,256, 37 and 0 markers (run 11: 15,849 to 0 in as
many), and no antenna violation. The flow's final report: 62,820 cells, 7,723 buffers, SLVT share 8.6%,
utilization 56.5%; clock insertion at SS 379.9 to 480.7 ps (mean 428.5 ps), port registers within 37.7 ps of
each other at SS.

The own targets on ``6_final.odb`` passed 19 of 19. The clock tree target reads a register spread of 100.7 ps at SS
(bound 160 ps; 115.5 ps in the flow's estimate at the tree stage), SRAM leads of 103.7 to 116.3 ps at SS and 58.0
to 64.5 ps at FF, and the reference register within 0.1 ps of the mean (below). ``make reference-register`` ranked
``u_input.gen_level[3].gen_word[2].weight_word_q[4]$_DFF_P_`` first (0.12 ps at worst over SS, TT and FF; run
11's register stood 2.70 ps off), and it is now the views' register in ``flow/view_reference.tcl``.

Sign-off on run 12's final layout
---------------------------------

``make THREADS=8 signoff`` on commit e858e4c (the views taken from run 12 and committed) ended::

    SIGNOFF FAIL esfahan_cnr (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults
    fail drop/VSS: 1.0346 % (at most 1), 7.24 mV at clkbuf_leaf_3_clk (116.478, 79.92)

with setup +12.0 ps and hold +8.0 ps, power 79.08 mW (estimate), the record check 16 of 16 against
``runs/signoff.csv`` and rebuilt 7 of 7, and every own check passing. The worst drop sits at the west end of the
channel between SRAM banks 4 and 5, where the clock tree's leaf buffer ``clkbuf_leaf_3_clk`` (BUFx16f) stands on
the same VSS rail as ``delaybuf_28_clk`` (BUFx24), the buffer that clocks banks 4 and 5. The channel's rows meet the
M8 straps' via stacks only under the M9 strap at x = 118.8 to 120.4 um (stacks at about 119.3 and 119.9 um), so
both buffers drew their current through 3 um of M1 and M2 rail; release 1.0's tree had no such pair there (0.64%).

The fix is an ECO on the routed database, as a scripted stage of the flow: ``flow/eco_ir.tcl`` moves the two
buffers over the stacks in their rows, the edit session legalises them with every other cell locked (it held cells
by master alone before, which would have locked the moved ones too), and the route session reroutes the four
clock nets that touch them: 6 markers in the first pass, 0 in the second, 0 other nets moved. Copying the clock
nets' wiring needed the non-default rule, which the copy now carries. ``make`` takes the stage by default
(``ECO=1``, ``ECO_EDIT=flow/eco_ir.tcl``), so a rebuild from a clean checkout takes it too. The stage ran on
run 12's routed database in a folder of its own (``ECO_FROM`` naming run 12's ``5_2_route.odb``), then the final
stages, the views and the own checks.

Sign-off on run 12 with the IR stage
------------------------------------

``signoff run signoff/esfahan_cnr.toml -j 6`` on commit e2bec8a, with the views taken from this layout and
committed (32 min)::

    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults
    pass drop/VDD: 0.64943 % (at most 1), 4.55 mV at clkbuf_2_0_0_gen_lane[11].u_lane.stage1_clk (147.204, 53.73)
    pass drop/VSS: 0.74571 % (at most 1), 5.22 mV at delaybuf_29_clk (116.694, 68.58)
    figures: setup_slack_ns=0.01201 hold_slack_ns=0.00868 power_mw=79.081 wire_length_um=3.8012e+05

Setup at SS +12.0 ps (func) and +259.9 ps (shift), hold +8.7 ps at FF; the record check 16 of 16 against
``runs/signoff.csv`` (release 1.0's record) and rebuilt 7 of 7; mutants 28 of 30 and 19 of 20. ``make own-checks`` passed: the scan shift
simulation (12 chains, 1,504 cycles), the reset simulation (135 cycles, 0 unknown), the abstract check, and the
own targets on the final database, 19 of 19 (clock tree: registers 380.0 to 488.2 ps at SS, spread 108.2 ps; SRAM leads
57.9 to 60.9 ps at FF; reference register -0.8 / -0.5 ps from the mean at SS / FF). The views moved by up to 3.7
ps against those of run 12 without the stage (Liberty only; abstract, SDC and chain description equal) and were
taken again (e2bec8a). This is a development run on the layout that the views come from; the release run from a
clean checkout is still to be made.

Bus coupling
------------

``make coupling`` on run 12's final database (before the IR stage) first failed its extraction check::

    coupling-check net net6350 bus_coupling_ff 0.0000 total_ff 21.5601 without_bus_ff 20.3202 bus_nets 1350 of 1350
    FAIL coupling-check: net6350 has no coupling to a bus net
    FAIL coupling-check: 65 of 1178 nets with 1 um or more beside a reserved track have no coupling to a bus net

No block wire runs on M7 any more, so the check probes the M6 nets that cross under reserved tracks. The extraction
(OpenRCX with the platform's rules, every coupling kept) grounds most of the overlap between a block M6 wire and
the bus wire above it instead of coupling it: over the 1,414 crossing nets the bus wires added 363 fF of ground
capacitance against 112 fF of coupling, and ``net6350`` (138.6 um of M6 under reserved tracks) gained 1.24 fF, all of
it grounded. The analysis doubled or removed only the coupling, so it missed three quarters of the bus's share on
those nets. ``flow/coupling_spef.py`` now takes each block net's rise in capacitance over its own extraction, less
its coupling, as coupling too, spread over the net's ground capacitance: once more for setup and on clock nets for
hold, and taken off data nets for hold. The check counts a net as seen when the bus wires add capacitance to it;
on the copy without bus wires it still fails (1,178 of 1,178 nets gain nothing). With that, run 12 reads::

    block nets coupled to a bus net                      3655 (453 clock nets)
    bus coupling of the block nets, fF                   288.7669
    grounded rise taken as coupling, fF                  533.7362 on 18255 nets
    data and clock wiring on M7 beside a reserved track  0.0 um
                          WNS block      WNS bus
    setup func SS              11.5         11.8
    setup shift SS            259.9        260.0
    hold func FF                7.8         11.2
    hold shift FF               7.8         11.2

Setup and hold are met with the buses. The analysis doubles the coupling on every clock net, launch and capture
alike, which is why hold reads better with the buses than without; it takes no timing windows. On the layout with the IR stage, ``make
coupling`` reads setup +11.8 ps (func) and +260.0 ps (shift) at SS, hold +11.4 ps at FF in both modes (+8.4 ps
without the buses), with 3,656 coupled nets, 289.6 fF coupled and 534.2 fF of grounded rise; the extraction check
passes. The report is excerpted in ``runs/12_coupling.txt``.

ECO rehearsal on run 12
-----------------------

On a scratch copy of run 12's final database with the IR stage, ``runs/12_eco_edit.tcl`` wires the spare buffer
``spare_g0_10_buf`` in ahead of pin B of ``_49454_`` (net ``_14321_``, +322 ps of setup and +103 ps of hold slack,
4 um from the spare), through the flow's ECO stage (``make ECO=1 ECO_FROM=... ECO_EDIT=runs/12_eco_edit.tcl final
gds`` in a build folder of its own, 3 threads). The route session held 63,135 nets, left 8 markers after its first
pass and 0 after the second, and moved no other net; 3 nets were rerouted. ``signoff run
signoff/esfahan_cnr_eco.toml`` in a checkout of its own, with its own ``--out``, ended::

    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: antenna, rebuilt, levels, faults
    frozen 10 of 10: ports, pins, outline, placement, base_layers, clock_tree, logic, M8, V8, M9 with 0 changes
    goal nets_rerouted 3 (at most 20); cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

with setup +12.0 ps and hold +8.7 ps as before the change, LVS, DRC and routing passing, and the record check 16 of
16 (42 min on 4 threads). The rehearsal is not released.

Trial integration on the committed views
----------------------------------------

``make integration`` on the views of e2bec8a (4 threads, 56 min, most of it in detailed routing) ended
``integration: FAIL (f. insertion control)``. Every other item passed::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 258 nets, 258 of them cross the outline, 256 of 256 bus nets, 0 vias
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS e. setup at SS 390.0 ps, hold at SS 98.5 ps, setup at FF 649.5 ps, hold at FF 27.9 ps (boundary paths)
    PASS e. port budgets: least margin 224.7 ps at SS, 316.7 ps at FF
    FAIL f. with the insertion, hold at FF: worst boundary slack -46.8 ps over 72 paths, at sharp_reg_tdata_22/D
      through u_cnr/m_axis_tdata[22]      (tree stage, placement estimates)

The routed parent meets every boundary item at both corners with the views' insertion; the control fails because
at the tree stage, on placement estimates, the tree balanced with the insertion already misses hold at FF on the
sharpening stage's registers behind the output pins, as the trial of run 11's abstract on stock tracks did. The
cause in the parent's tree at that stage is not traced, so the control does not show what it is meant to show.

CI
--

``.ci/run`` on a clean clone of e2bec8a with an empty home folder passed (about 30 minutes, while three other runs
shared the machine); later commits change only README, doc/ and runs/.
