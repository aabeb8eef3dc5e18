# Esfahan-CNR

Esfahan-CNR is the chroma noise suppressor of the ISP: a non-local means filter that replaces the Cb and Cr of each
sample of a 4:2:0 pyramid level by a weighted mean of 20 neighbours whose 3x3 luma patches look alike, one sample
per clock at 1.0 GHz. It is one flat hard macro in ASAP7 with six 256x128 SRAMs as line buffers, AXI4-Stream input
and output, and 12 scan chains. The specification is `doc/specification.rst`, the ports, formats and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

![routed layout](runs/final.png)

## Release 1.2

Release 1.2 is one full layout run of the RTL frozen at b753ea5 with a grid that supplies every rail segment, the
coupling analysis as a bound, a hold ECO on the routed database, and a flow whose stages repeat. Release 1.1
(commit d5f5c7a, signed off by run 14) is kept in `runs/14_release.rst`, and release 1.0 (run 10) in
`runs/10_release.rst`.

Release 1.2 is signed off by run 17 (`runs/17_release.rst`), its release run: a clean clone of f67f57d on an empty
build folder, `make THREADS=8 signoff SIGNOFF_FLAGS=--release`, ended SIGNOFF PASS (30 checks, release) with the
committed views, taken from the layout run (run 16, `runs/16_layout.rst`), equal to the rebuilt ones without being
taken again, and every own check passing. Its 13 stage databases equal run 16's in content (`make digests` against
`runs/16_digests.txt`), and its final GDS and netlist equal run 16's byte for byte. The record run on its layout
ended SIGNOFF PASS and gives `runs/signoff.csv`; the trial integration on the committed views passes.

What changed against release 1.1:

- Grid (design review R21, R24, R25): every rail end with no stack of its net within 1 um gets a stack on a free
  M7 track, joined by an M8 piece at the minimum width to the nearest M9 strap of its net where no M8 strap lies
  above it (2,047 end stacks, 1,687 pieces). The M9 pins, the abstract and the SRAM pin edges are as released.
  `make grid-runs` holds every rail segment to a run of at most 4.2 um from a stack, a bound derived in the
  specification (Supply grid) from sign-off's per-instance power and IR drop; the longest run is 2.4 um, and
  release 1.1's grid fails the check at 391 of 1,422 segments. The named-buffer IR stage (`flow/eco_ir.tcl`) is gone,
  and sign-off's IR check passes without it.
- Coupling (R20, R23, R27): `make coupling` now gives each block net a late and an early parasitic set, reads them
  on late and early paths, and gives setup paths only the block's own reconvergence credit. It fails when a figure
  with the buses beats the same figure without them, and when a planted coupling on the clock root net does not
  lower setup WNS by that net's late-minus-early delay; both checks fail on their bad inputs
  (`make coupling-selftest-bound`). The nets are ranked by their share of the bus delay.
- Hold ECO: the flow ends with an ECO round on the routed database that repairs hold with a 12 ps margin, which
  covers the bus coupling's hold loss (run 15 missed hold by 2.1 ps at FF without it, and by 5.4 ps with the buses).
- Repeats (R22, R26): the tree stage's closing mirroring runs in a session of its own from the saved tree, the GDS
  is written without dates, and `make views` writes the checksums of the final GDS and netlist to
  `views/esfahan_cnr_checksums.txt`. Each stage ran again from one saved input in fresh sessions (run 15's repeat
  table): synthesis to placement five times, the tree stage five times, global route five times, detailed route
  twice (one under load), the final stage three times, all equal in content; the release run then repeated the
  layout run at every stage. Sign-off's rebuilt check now compares the checksums too (added after the release run;
  sign-off on the release run's build folder with it passes 8 of 8, and a changed checksum fails it).
- The views' reference register was chosen again on run 15's layout (`make reference-register`).

Bus coupling on the released layout (runs 16 and 17, equal reports): hold is met with a bus on every reserved track
(+1.1 ps), and setup misses the bound by 11.7 ps (+14.7 ps without the buses). The loss lies on clock nets, the
trunk from the `clk` pin and the gated `u_window.output_clk` tree; with the reserved tracks over the nine leading
clock nets held quiet (k = 277 to 901), setup is met by 3.2 ps. The integration notes state that condition. On a
scratch copy, a BUFx24 at the `clk` pin took the miss from 11.7 to 7.3 ps; lowering the trunk's layers after the
tree was built broke the tree's balance (`runs/17_release.rst`). Neither is in this release.

What is signed off: everything in the targets table with "sign-off" in its source, by run 17. What rests on
estimates: every SRAM path, power and IR drop (the SRAM has a typical-only view). What is not met: the coupling
bound's setup with full-swing buses on every reserved track (Open items).

The flow on main after 2c90bb2 carries the work toward release 1.3 (below) and no longer rebuilds release 1.2's
layout. To rebuild release 1.2 and take its views, from a clean checkout of 2c90bb2 (`git checkout 2c90bb2`), whose
flow is f67f57d's with the checksums in the rebuilt check:

    mkdir -p /var/cache/esfahan_cnr/build && ln -sfn /var/cache/esfahan_cnr/build build
    make THREADS=8 signoff SIGNOFF_FLAGS=--release   # layout, views and sign-off, about 2 hours on 8 threads
    make digests                                     # content digest of every stage database, to compare runs
    make release-views                               # only for a new layout: copies the views to views/
    make integration                                 # the trial integration on views/, about 25 minutes

## Toward release 1.3

Release 1.3 is to stand a switching bus on every reserved M7 track without a quiet-track condition. The flow on
main has three changes for it, none yet in a released layout: a BUFx24 at the `clk` pin, fixed with the floorplan,
whose output `clk_root` is the tree's root (the spares, the tree target and `make coupling` follow it); the clock
gates with 100 or more registers moved over their registers before the tree; and 25 ps of setup kept at the tree,
global route and hold ECO stages, with the ECO repairing hold alone and holding the nets of near-critical paths out
of its nearby reroute. `make coupling-layers` splits the bus loss by layer and by clock class.

Run 18 (`runs/18_layout.rst`, commit 8e7be4c) is the first layout run with them, and is not released. The bus loss
on the leading paths fell from 26.4 to 11.4 ps (the `clk` net's share from 70 to 10 ps, the gated trees' from 139
to 54 ps), but the routed tree spread to 167.0 ps (bound 160) and setup missed by 1.3 ps without the buses and
13.6 ps with them; hold is met with them (+2.0 ps). Its input buffer was left without supply connections, which
CI's supply check found and 6e4d4f9 fixes.

Run 19 (`runs/19_layout.rst`, commit 4e141f4) is the second, and is not released either. The tree stage's
balancing, now in `flow/clock_balance.tcl`, read clock arrivals from an out-of-date timing graph and balanced the
gates in one pass (design review R32); with both fixed, the clock gates with 100 or more registers sized to ICGx3,
and the tree and global route stages each repeated four times with equal databases, the routed spread fell to
129.5 ps and the port register skew to 34.7 ps. Setup misses by 14.4 ps without the buses (sign-off's timing group,
run alone, reads the same, with hold met by 3.0 ps): all of the 100 worst paths run from the window's output
registers to the lanes' stage 1 registers, whose gates come out of routing up to 36 ps earlier than the tree stage
estimated. `make coupling` on it gave setup -17.1 ps on the block's own
extraction and -26.2 ps with the buses, hold +3.5 and -2.4 ps, but failed its own planted check (the setup WNS did
not move with 19.6 ps of planted delay on `clknet_0_clk_root`, which the worst path's launch clock does not pass),
so those figures are not established. The clock tree target fails on the reference register alone (-6.8 ps from
the mean, goal 5 ps), which is chosen again for each released layout.

Run 20 (`runs/20_layout.rst`, commit d475d45) is the layout that the flow on main builds, and is not released. Its
ECO stage repairs setup before hold, on the routed parasitics, by sizing, threshold swaps and pin swaps alone, with
an 8 ps margin. Up to detailed routing the flow is run 19's, and the routed database reads as run 19's (setup
-14.0 ps before the ECO, 500 paths within 50 ps of setup on 3,342 nets). The ECO resized 12 cells (10 threshold
swaps) and swapped pins on 4, and added 59 hold buffers. Sign-off reads setup +6.7 ps at SS and hold +2.1 ps at FF.
Sign-off's only failing check on it is rebuilt, whose seven items `signoff/pending` lists, because the committed
views are release 1.2's. The views' reference register was chosen again on it (`make reference-register`).
`make coupling` and the stage repeats were not run on run 20.

## Targets and results

Figures come from run 17, release 1.2's release run (`runs/17_release.rst`), as given by the sign-off command unless
the row says otherwise; run 17 repeats run 16, the layout run, in every figure. Release 1.1's figures (run 14) are
kept in `runs/14_release.rst`, with a before and after table in `runs/17_release.rst`. Every figure that includes
the SRAM rests on its typical-only timing view and is an estimate, power and IR drop too.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +16.2 ps SS, +156.8 ps TT, +227.0 ps FF; TNS 0 | sign-off, run 17 |
| clock, shift mode | 200 MHz | setup WNS +260.0 ps SS, +274.8 ps TT, +282.3 ps FF; TNS 0 | sign-off, run 17 |
| hold, both modes | met at every corner | worst +27.0 ps SS, +19.9 ps TT, +6.6 ps FF | sign-off, run 17 |
| clock tree | port registers near the mean, slew at most 60 ps; each SRAM's lead in its window (2 to 160 ps SS, 36 to 160 ps FF); register spread at most 160 ps at SS | clocks check passes; registers 396.7 to 497.3 ps at SS (100.6 ps); reference register -0.3 ps (SS) and -0.4 ps (FF) from the mean; SRAM leads 112.6 to 122.8 ps SS, 59.9 to 67.4 ps FF; worst clock slew 45.8 ps; port registers within 33.7 ps of the mean at SS | sign-off and own target, run 17 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 265.5 ps at SS against 320 ps | sign-off, run 17 |
| DRC | no rule beyond a stock block's | 0 markers judged (258 rules; 68 of 338 windows) | sign-off, run 17 |
| LVS, routing | clean | LVS passes; routing passes, 0 router markers, no overflow; 381,305 um of wire, 642,488 vias | sign-off, run 17 |
| static IR drop | 1% a rail from the M9 pins (the block's share of 3%) | 0.60% (4.17 mV) VDD, 0.64% (4.51 mV) VSS, at SRAM pins, without the named-buffer stage; estimate | sign-off, run 17 |
| supply grid | every rail point within 4.2 um of a stack (specification, Supply grid) | 1,422 of 1,422 rail segments, longest run 2.4 um | `make grid-runs`, run 17 |
| power, workload at TT | none | 79.1 mW, estimate | sign-off, run 17 |
| bus coupling | setup and hold met with a bus on every reserved track, as a bound | hold met (+1.1 ps, FF); setup not met (-11.7 ps, func SS; +14.7 ps without the buses), most of it on the clock trunk; see Open items | `make coupling`, runs 16 and 17 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,538 at N = 20 (sign-off's count); 63,287 placed with 560 spares | runs 1, 17 |
| die | 2:1, area 33,580 to 33,600 um2 | 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um | runs 2, 17 |
| utilization | 50% within 2 points at the start | 49.1% at the start, 56.6% final (cells, taps and SRAMs) | runs 12, 17 |
| SLVT share | at most 25% | 6.7% (4,239 of 63,287 cells) | own target, run 17 |
| scan | 12 chains balanced within one flop | 12 x 744, shift simulation passes on the final netlist | run 17 |
| reset | no control output unknown after reset | control outputs unknown in 0 of 133 cycles from the third edge after reset, final netlist | run 17 |
| reserved M7 tracks | one in three empty | 1,350 blocked, no block wire on M7 after routing, all open in the abstract | run 17 |
| pins on tracks | every pin on its layer's platform track | 101 of 101 | own target, run 17 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30 caught (2 proved equivalent, 2 set aside), 19 of 20 | sign-off, run 17 |
| hand-off views | equal to the ones rebuilt from the layout | 7 of 7 equal, taken from run 16 (`make release-views`) and not taken again (sign-off); GDS and netlist checksums equal (SHA-256 of run 17's files; sign-off at 13b2555 with the checksums listed, rebuilt 8 of 8) | sign-off, run 17 |
| rebuild | stage databases equal to the layout run's | 13 of 13 equal in content to run 16's (`make digests`) | run 17 |
| trial integration | passes on the committed views | PASS: 0 markers, 256 of 256 bus nets, boundary timing at SS and FF, insertion control | `make integration`, run 17 |

## Build and test

The tools come with the machine: `signoff` (the sign-off command, which the project needs and does not contain),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the detail-placed database with its constraint and grid checks, `signoff run --early` on it, the floorplan and scan targets and the rail runs (10 to 23 minutes on 8 threads) |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching and placement repair |
| `make signoff` | every stage to `6_final.gds`, the full `signoff run signoff/esfahan_cnr.toml`, and the project's own checks |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF with the clock insertion on `clk` and the shift mode's `scan_en` arcs, the scan chain description, netlist, SPEF and the SDC of each mode, in `build/esfahan_cnr/views` (about 4 minutes with `-j3`) |
| `make release-views` | the views above copied to `views/`, where sign-off compares them with the ones it rebuilds, and the port timing table `views/ports.rst` |
| `make integration` | the trial integration in a parent floorplan, from `views/` and the ASAP7 kit alone (`integration/README.md`); not part of CI |
| `make clock-spread` | where the registers' clock latency spread comes from, and how much of it lies between launch and capture of the worst 100 setup and hold paths (`build/esfahan_cnr/reports/clock_spread_6_final.txt`) |
| `make own-checks` | floorplan and layout targets, the scan shift simulation, the four-state reset simulation on the final netlist, the abstract against the final database (`make check-abstract`) and the rail runs (`make grid-runs`) |
| `make reference-register` | the registers nearest the mean clock arrival at SS, TT and FF on the final layout, to choose the views' reference register in `flow/view_reference.tcl` |
| `make coupling` | the bus coupling bound: a minimum-width wire on every reserved M7 track, extraction with and without them, late and early sets, setup at SS and hold at FF in both modes, the bound, credit and planted checks, and the nets by their share of the bus delay (`build/esfahan_cnr/reports/coupling.txt`, about 25 minutes with `COUPLING_JOBS=4`); `COUPLING_QUIET="NETS"` takes those nets' bus tracks as quiet; not part of CI |
| `make coupling-layers` | where the bus delay comes from, from the coupling folder: block wiring by layer with the bus coupling and resistance per um fitted over the block nets, and the bus delay of the twenty worst func setup paths by clock class (`clk`, trunk, gated, leaf, data) (`build/esfahan_cnr/reports/coupling_layers.txt`, seconds) |
| `make grid-runs` | each rail segment's longest run to a stack against the bound (`GRID_STAGE`, `6_final` by default; in CI on `3_3_place`) |
| `make digests` | a content digest of every stage database (`build/esfahan_cnr/digests.txt`), to hold one run against another |
| `flow/repeat.sh STAGE FROM DIR` | one stage (`place`, `tree`, `grt`, `route`, `eco`, `final`) run again in fresh sessions from a saved input, with the digests of what it saves; `flow/repeat_table.py` compares runs |
| `make ECO_FROM=DB ECO_EDIT=SCRIPT final` | an ECO round on a routed or final database (the flow takes one on its routed database, the hold repair; `ECO=0` leaves it out): extraction in its own session, the edits of `SCRIPT` (or timing repair with a 12 ps hold margin), and a detailed route of the changed nets alone, in a scratch session read from the DEF with every other net held as special wiring, under a marker limit (`ECO_MARKER_LIMIT`, 5,000); their wiring is copied into the edited database |
| `make check-targets-selftest`, `check-targets-selftest-clock STAGE=6_final`, `scan-shift-selftest`, `reset-x-selftest`, `check-abstract-selftest`, `grid-runs-selftest`, `integration-selftest`, `coupling-selftest`, `coupling-selftest-bound`, `coupling-layers-selftest` | each own check on a bad input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Status

Release 1.2 is signed off: run 17 (`runs/17_release.rst`), the release run from a clean clone of f67f57d, ended
SIGNOFF PASS with the committed views, and repeated the layout run (run 16) at every stage. The figures in this
README come from run 17, on the flow of f67f57d (whose layout stages are those of 2ad681b with the ECO stage of
5f61434; views committed in e7faf0d), unless a row names another run. After run 17, the sign-off configuration's
rebuilt check also compares `views/esfahan_cnr_checksums.txt`; with it, `make THREADS=8 signoff
SIGNOFF_FLAGS=--release` at 13b2555 on run 17's build folder ended SIGNOFF PASS (rebuilt 8 of 8) with every own check
passing and make exit 0 (`runs/17_release.rst`). At 2c90bb2, release 1.2's `signoff/pending` is empty. Open: the bus coupling bound's setup (R27, Open items).

Design review (`doc/design_review.rst`): R12, R14 to R19 and, with release 1.2, R20 to R26 are closed. R27 stays
open: the bound misses setup on clock nets. R28 to R32, for release 1.3, are open: runs 18 and 19 cover parts of
them (`runs/18_layout.rst`, `runs/19_layout.rst`), and none has a released layout.

Main holds release 1.3's flow changes, not yet signed off. `make signoff` on main builds run 20's layout. The
committed views (release 1.2's) do not match that layout, so sign-off's rebuilt check fails on seven items, which
`signoff/pending` lists with their figures; every other check of sign-off passes, and the record
(`runs/signoff.csv`) holds run 20's figures. The project's own checks pass on it, the clock tree target with the
reference register chosen again (-0.1 ps from the mean at SS, +0.2 ps at FF). `make THREADS=8 signoff` on the committed
files (d67e1ca) and run 20's build ended SIGNOFF OPEN (29 passed, rebuilt open) with every own check passing and
make exit 0 (`runs/20_layout.rst`). The layout figures of runs 18 and 19 are the flow's own, from commits
8e7be4c and 4e141f4; neither layout was signed off.

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. Runs 6 to 19 called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Release 1.3 (R28 to R32, `runs/18_layout.rst`, `runs/19_layout.rst`): two of the three layout attempts at the
  bound that the requirements allow have been made, and neither met setup as routed. Run 18 missed the clock tree target
  after routing (spread 167.0 ps) and setup by 1.3 ps, the bound by 13.6 ps. Run 19 met the spread (129.5 ps) and
  missed setup by 14.4 ps, the bound by 26.2 ps (not established: `make coupling`'s planted check failed on it),
  and hold with the buses by 2.4 ps. Run 20 is run 19's routed layout with setup repaired in the ECO stage: it
  meets setup (+6.7 ps) and hold (+2.1 ps) without the buses, and the bound was not measured on it. Best figure so
  far with the buses: run 18's setup -13.6 ps, hold +2.0 ps.
  Routing the trunk and the inner clock nets on M3 and M4 failed at global route in two trials (-280 and -326 ps).
  Balancing the tree again at global route, on routed parasitics, took run 19's setup there from -21.1 to
  -57.2 ps and its SRAM leads at SS from about 80 to between 26 and 70 ps, and was left out. A trial aiming the
  lanes' stage 1 gates 15 ps late and sizing the gates of 80 or more registers up left 40 gates more than 20 ps
  off their aim at the tree stage (run 19: 22), a spread of 156.7 ps and a crash in `repair_design`, and was not
  taken further (`runs/19_stage1_trial.patch`). What would be tried next: a gate balancing whose feeds are chosen
  from measured arrivals rather than the wire model, then useful skew on the window-to-lane paths, with the
  window's output gate hung from the trunk rather than from the builder's delay chain; then the repeat table, the
  ECO rehearsal and a release run. The planted check of `make coupling` assumes that the worst setup path's launch
  clock passes the root net `clknet_0_clk_root`; on run 19 the window's output gate hangs from the tree builder's
  delay chain on `clk_root`, ahead of the root buffer, so the check fails there although the analysis ran.
  Planting on `clk_root` itself stopped at the analysis's correction guard (54.1 ps against a third of the 150 ps
  window). The check needs a planted net, and a planted size, that fit this tree.
- Bus coupling (R27): with a switching bus on every reserved track the bound misses setup on the released layout by
  11.7 ps (run 15: 5.5 ps), on clock nets: the trunk from the `clk` pin (`clk`, `clknet_0_clk`) and the gated
  `u_window.output_clk` tree. With the tracks over the trunk quiet it still misses by 2.1 ps; with the tracks over
  the nine leading clock nets quiet (k = 277 to 901) it is met by 3.2 ps, the condition in the integration notes.
  Run 16's hold ECO also took 16 ps from the lane 12 paths that lead now. Trials on copies of run 16's layout
  (`runs/17_release.rst`): the leading clock nets routed again on lower layers after the tree was built lost the
  tree's balance (setup -17.0 ps, hold -17.6 ps without the buses); a BUFx24 at the `clk` pin, so that the parent's
  driver sees a 5 um stub and not 62 um of M5 under the reserved tracks, took the bound from -11.7 to -7.3 ps
  (hold +1.5 ps) and passed the clock tree target, with the registers' latency 8.6 ps later. What would be tried
  next, in a layout run: that buffer at the pin, and a layer range or route for `clknet_0_clk` (30 um of M6) and
  the `u_window.output_clk` root set before the tree is built and balanced; and a smaller reroute margin around
  the ECO's cells. The analysis takes no timing windows, and it takes each net's rise over its own extraction as
  coupling spread over its ground capacitance.
- Rail run bound: the bound (4.2 um) treats the densest 5.4 um of current as spread along the rail, so a few
  large cells at the far end of a long run draw more than it allows; release 1.1's miss at the west end of the
  channel between banks 4 and 5 (3.5 um, two large clock buffers) passes the bound. Every rail end now has its own
  stack, and sign-off's IR check judges the layout. The bound rests on SRAM power, which is an estimate.
- Repeats: the repeat table is run 15's, whose flow differs from run 16's in the grid's piece width alone; run 17
  repeated run 16 once more at every stage from a clean clone. That is evidence from these runs on this machine, at
  8 threads, not a proof that OpenROAD's stages repeat elsewhere. The release run's make exit status was not
  captured; the sign-off of its layout at 13b2555, with the checksums in the rebuilt check, exited 0. No release
  run from an empty folder has yet run with the checksums in the rebuilt check.
- ECO stage: the untouched nets are held as special wiring in a scratch session read from the DEF, which OpenROAD's
  detailed router would crash on if made in the session that read the database. A patch of a held net is read from
  the wire's raw operands, since the decoder's own reader of it takes output arguments that Tcl can't pass. Nets
  near a new, moved or resized cell are routed again with it (468 nets for the 18 cells of run 16's hold ECO).
- OpenROAD's default global router (FastRoute) can't reach the reserved channels with any abstract that covers the
  block's M6 to M8; the parent needs `global_route -use_cugr`, and CUGR keeps each channel open with 1 nm to spare.
  CUGR also put two parent clock nets on reserved tracks in the trial.
- The clock tree target estimates clock wires on the flow's clock wire layer before routing; on run 11 that
  estimate read the spread 27 ps under the routed one, and on run 12 15 ps over it (115.5 against 100.7 ps).
- OpenROAD's clock-tree synthesis averages the rise and fall values of the clock-tree path arcs, and the fall
  insertion is up to 40 ps later, so a tree built by it reaches the `clk` pin up to about 20 ps early at SS.
- `write_timing_model` gave clock-to-output arcs up to 28 ps short at SS when no timing update preceded it; the
  view sessions now update timing first. The cause is not traced.
- The trial integration has no parent M2 rails, no IR analysis of the parent's grid and one instance only, since the
  views allow R0 alone.
- Two mutants of the sign-off draw survive, each without any effect at the ports. Each is redundant logic, and the
  specification lists all of them with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and its simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Tcl script a stage, `settings.tcl`, and the make rules of the back end |
| `checks/` | the project's own checks and their self-tests |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | the release's Liberty views, abstract LEF and SDCs, and their port timing table, written by `make release-views` |
| `integration/` | the trial integration of the views in a parent floorplan |
| `runs/` | run table, run records, pictures and report excerpts |
| `doc/` | specification, interface, design review and integration notes |
