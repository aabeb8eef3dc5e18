# Esfahan-CNR

Esfahan-CNR is the chroma noise suppressor of the ISP: a non-local means filter that replaces the Cb and Cr of each
sample of a 4:2:0 pyramid level by a weighted mean of 20 neighbours whose 3x3 luma patches look alike, one sample
per clock at 1.0 GHz. It is one flat hard macro in ASAP7 with six 256x128 SRAMs as line buffers, AXI4-Stream input
and output, and 12 scan chains. The specification is `doc/specification.rst`, the ports, formats and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

![routed layout](runs/final.png)

## Release 1.0

Release 1.0 is the layout and views of commit 33d5b4b, signed off by run 10 (`runs/10_release.rst`): a clean
checkout rebuilt from synthesis to GDS on an empty build folder, whose release run
`make THREADS=8 signoff SIGNOFF_FLAGS=--release` ended `SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen,
antenna, levels, faults`, with every own check passing and `make signoff` exiting 0. The release run compared its
figures with the sign-off record `runs/signoff.csv`, which comes from a `--record` run on run 8's layout (the command
does not record in a release run). Run 10 repeats run 8 up to the tree stage, where one cell fewer was mirrored, so
the two layouts differ slightly; all 16 recorded figures were within the record's bounds.

Signed off: function (bench, coverage, mutants, gate-level simulation), logic equivalence and structure, timing in
both modes at SS, TT and FF with extracted parasitics, clocks, slew and capacitance, placement, grid, routing, DRC,
LVS, static IR drop against the block's 1% share, power, the die area goal, and the release views, which sign-off
rebuilt from the layout and found equal to those under `views/`. Everything that passes through an SRAM rests on
its typical-only timing view and is an estimate: the SRAM paths at SS and FF, the power and the IR drop.

The hand-off is `views/` (Liberty at SS, TT and FF with the port registers' clock insertion on `clk`, the abstract
LEF, and the SDC of each mode) together with the GDS, netlist and SPEF that `make views` writes to
`build/esfahan_cnr/views`. `doc/integration.rst` tells the ISP's top-level owner how to place, supply, clock and
constrain the macro. To rebuild release 1.0 and take the views, from a checkout of 33d5b4b:

    mkdir -p /var/cache/esfahan_cnr/build && ln -sfn /var/cache/esfahan_cnr/build build
    make THREADS=8 views                             # layout and views, about 3.5 hours on 8 threads
    make release-views                               # copies the views to views/ and writes views/ports.rst
    make THREADS=8 signoff SIGNOFF_FLAGS=--release   # sign-off and own checks, about 1 hour
    make integration                                 # the trial integration on views/, about 1 hour

A rebuild can give views a few picoseconds off the committed ones (see Open items), which `make release-views` takes
before the release run compares them.

The trial integration (`make integration`) on the committed views ends `integration: PASS`: 0 router markers, 256 of
256 parent nets over the block on the reserved M7 tracks alone, no parent shape on an obstruction, all 94 M9 supply
pins reached, and the boundary setup, hold and port budgets met at SS and FF; a tree built without the views'
insertion fails hold at both corners (design review R12, closed). Known weaknesses, with what would be tried next,
are listed under Open items below.

## Release 1.1, in progress

Release 1.1 is one full layout run of the frozen RTL with the integration fixes below, followed by a release run
from a clean checkout whose rebuilt views must equal the committed ones without being taken again. Its layout run
is run 12 (`runs/12_layout.rst`): run 11 (`runs/11_layout.rst`) routed clean but its tree stage closed a clock loop,
and run 12's final database then failed only sign-off's IR check (VSS 1.03%, limit 1%), which an ECO stage of the
flow fixes on the routed database. The committed `views/` are release 1.1's candidate views, taken from run 12 with
that stage, at commit e2bec8a. The flow on `main` carries:

- every pin on the platform's tracks of its layer, held by the `pin_tracks` target (design review R14);
- 56 groups of spare cells (560, about 1% of the cells) over the logic, held by the `spare_cells` target;
- the tree stage's fix for the loop, and a check that ends the stage on any clock loop;
- block signals and clocks on M2 to M6, so that no block wire runs beside a reserved M7 track (R18);
- views with `scan_en` arcs from the shift mode in each corner's Liberty, a scan chain description, and one fixed
  reference register (R15);
- an abstract whose M7 obstruction is drawn in minimum-width slices, and a trial integration on the platform's stock
  tracks with `global_route -use_cugr` (R17);
- `make coupling`, the bus coupling analysis over the reserved tracks (R18): on run 12 with the IR stage, setup met by 11.8
  ps and hold by 11.4 ps with a switching bus on every reserved track;
- an ECO stage that routes only the changed nets, with every other net held as special wiring (R16, R19), taken by
  default with `flow/eco_ir.tcl`, the IR fix.

On commit e2bec8a, run 12's layout with the IR stage and the committed views ended `signoff run
signoff/esfahan_cnr.toml`: `SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults`,
with every own check passing (`runs/12_layout.rst`). That is a development run on the layout the views were taken
from, not the release run. Before the IR stage the same layout failed only `ir` (VSS 1.03%). `make coupling` meets
setup and hold with the buses. The ECO rehearsal on a scratch copy of that final database (one spare buffer wired
in, 3 nets rerouted, 0 other nets moved) ended `SIGNOFF PASS` (frozen 10 of 10, `nets_rerouted` 3) with `signoff/esfahan_cnr_eco.toml`.
The trial integration on the committed views, on the platform's stock tracks, passed every layout and boundary item
after routing (0 markers, 256 of 256 bus nets, setup and hold at SS and FF) and ended `integration: FAIL` on its
insertion control alone (item f, Open items).

Left for release 1.1: the release run from a clean checkout of this commit (`make THREADS=8 signoff
SIGNOFF_FLAGS=--release` on an empty build folder, without taking the views again), a `--record` run on its
layout, `make integration` on the committed views after it, and the before and after table against run 10.

## Targets and results

Figures come from run 12 with its IR stage, the layout of the committed views, on commit e2bec8a
(`runs/12_layout.rst`): a development sign-off run, as given by the sign-off command unless the row says otherwise.
Release 1.0's figures (run 10) are kept in `runs/10_release.rst`. Every figure that includes the SRAM rests on its
typical-only timing view and is an estimate, power and IR drop too.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +12.0 ps SS, +162.4 ps TT, +224.5 ps FF; TNS 0 | sign-off, run 12 |
| clock, shift mode | 200 MHz | setup WNS +259.9 ps SS, +274.6 ps TT, +282.2 ps FF; TNS 0 | sign-off, run 12 |
| hold, both modes | met at every corner | worst +27.9 ps SS, +18.0 ps TT, +8.7 ps FF | sign-off, run 12 |
| clock tree | port registers near the mean, slew at most 60 ps; each SRAM's lead in its window (2 to 160 ps SS, 36 to 160 ps FF); register spread at most 160 ps at SS | clocks check passes; registers 380.0 to 488.2 ps at SS (108.2 ps), mean 429.3 ps; SRAM leads 102.5 to 115.6 ps SS, 57.9 to 60.9 ps FF; worst clock slew 47.6 ps; port registers within 36.5 ps of the mean | sign-off and own target, run 12 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 270.7 ps at SS, 263.6 ps at FF against 320 ps | sign-off, run 12 |
| DRC | no rule beyond a stock block's | 0 markers judged (44,517 in 18 stock rules not judged; 68 of 338 windows) | sign-off, run 12 |
| LVS, routing | clean | LVS passes; routing passes, 0 router markers, no overflow | sign-off, run 12 |
| static IR drop | 1% a rail from the M9 pins (the block's share of 3%) | 0.65% (4.55 mV) VDD, 0.75% (5.22 mV) VSS, estimate | sign-off, run 12 |
| power, workload at TT | none | 79.1 mW, estimate | sign-off, run 12 |
| bus coupling | setup and hold met with a bus on every reserved track | setup +11.8 ps (func, SS), hold +11.4 ps (FF) | `make coupling`, run 12 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,538 at N = 20 (sign-off's count); 62,926 placed with 560 spares | runs 1, 12 |
| die | 2:1, area 33,580 to 33,600 um2 | 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um | runs 2, 12 |
| utilization | 50% within 2 points at the start | 49.1% at the start, 56.5% final (cells, taps and SRAMs) | run 12 |
| SLVT share | at most 25% | 8.6% | run 12 |
| scan | 12 chains balanced within one flop | 12 x 744, shift simulation passes on the final netlist | run 12 |
| reset | no control output unknown after reset | 0 of 135 cycles unknown, final netlist | run 12 |
| reserved M7 tracks | one in three empty | 1,350 blocked, 0 shapes on them after routing, all open in the abstract | run 12 |
| pins on tracks | every pin on its layer's platform track | 101 of 101 | own target, run 12 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, run 12 |
| hand-off views | equal to the ones rebuilt from the layout | Liberty, abstract, both SDCs and the chain description equal | sign-off rebuilt, run 12 |

## Build and test

The tools come with the machine: `signoff` (the sign-off command, which the project needs and does not contain),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the detail-placed database with its constraint and grid checks, `signoff run --early` on it, and the floorplan and scan targets (16 to 23 minutes on 8 threads) |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching and placement repair |
| `make signoff` | every stage to `6_final.gds`, the full `signoff run signoff/esfahan_cnr.toml`, and the project's own checks |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF with the clock insertion on `clk` and the shift mode's `scan_en` arcs, the scan chain description, netlist, SPEF and the SDC of each mode, in `build/esfahan_cnr/views` (about 4 minutes with `-j3`) |
| `make release-views` | the views above copied to `views/`, where sign-off compares them with the ones it rebuilds, and the port timing table `views/ports.rst` |
| `make integration` | the trial integration in a parent floorplan, from `views/` and the ASAP7 kit alone (`integration/README.md`); not part of CI |
| `make clock-spread` | where the registers' clock latency spread comes from, and how much of it lies between launch and capture of the worst 100 setup and hold paths (`build/esfahan_cnr/reports/clock_spread_6_final.txt`) |
| `make own-checks` | floorplan and layout targets, the scan shift simulation, the four-state reset simulation on the final netlist, and the abstract against the final database (`make check-abstract`) |
| `make reference-register` | the registers nearest the mean clock arrival at SS, TT and FF on the final layout, to choose the views' reference register in `flow/view_reference.tcl` |
| `make coupling` | the bus coupling analysis: a minimum-width wire on every reserved M7 track, extraction with and without them, setup at SS and hold at FF in both modes (`build/esfahan_cnr/reports/coupling.txt`, about 9 minutes on 4 threads); not part of CI |
| `make ECO_FROM=DB ECO_EDIT=SCRIPT final` | an ECO round on a routed or final database (the flow itself takes one on its routed database with `flow/eco_ir.tcl`, the IR fix; `ECO=0` leaves it out): extraction in its own session, the edits of `SCRIPT` (or timing repair), and a detailed route of the changed nets alone, in a scratch session read from the DEF with every other net held as special wiring, under a marker limit (`ECO_MARKER_LIMIT`, 5,000); their wiring is copied into the edited database (about 8 minutes for a spare buffer) |
| `make check-targets-selftest`, `check-targets-selftest-clock STAGE=6_final`, `scan-shift-selftest`, `reset-x-selftest`, `check-abstract-selftest`, `integration-selftest`, `coupling-selftest` | each own check on a damaged input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Status

Release 1.0 (above, run 10, commit 33d5b4b) is the signed-off release. Release 1.1 is in progress: its layout run,
run 12 with the flow's IR stage, passed a full development sign-off on commit e2bec8a, and its views are committed;
the figures in the targets table come from that run. The release run from a clean checkout is still to be made.
`signoff/pending` is empty. Design review R12 and R18 are closed; R14 closes with release 1.1's release run; R15,
R16, R17 and R19 are open (`doc/design_review.rst`).

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. Runs 6 to 12 called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Release 1.1's release run: `make THREADS=8 signoff SIGNOFF_FLAGS=--release` on an empty build folder from a clean
  checkout, without taking the views again, then `signoff run --record` in a checkout of its own and `make
  integration`. It takes about 4.5 hours; until it passes, the committed views rest on run 12 alone, and whether a
  rebuild reproduces them within sign-off's tolerance (R15) is not shown.
- Trial integration on the committed views: the insertion control (item f) fails at FF at the tree stage, hold
  -46.8 ps at `sharp_reg_tdata_22/D` through `m_axis_tdata[22]` on the tree balanced with the views' insertion, as
  on the stock-track trial of run 11's abstract, so the trial ends `integration: FAIL` although the routed parent
  passes every other item (0 markers, 256 of 256 bus nets, boundary setup and hold met at SS and FF). The cause in
  the parent's tree at the tree stage is not traced.
- ECO stage: the untouched nets are held as special wiring in a scratch session read from the DEF, which OpenROAD's
  detailed router would crash on if made in the session that read the database. A patch of a held net is read from
  the wire's raw operands, since the decoder's own reader of it takes output arguments that Tcl can't pass.
- The IR stage (`flow/eco_ir.tcl`) names the two buffers that it moves and stops if they are missing or elsewhere;
  a rebuild that parts from run 12 before detailed routing would stop there. The channels between SRAMs meet the
  grid's via stacks only under every M9 strap; a grid with stacks at each channel edge would remove the cause.
- Bus coupling: the extraction grounds most of the overlap where block M6 wires cross under the bus wires, and the
  analysis takes each net's rise over its own extraction as coupling, spread over its ground capacitance. The
  analysis doubles the coupling on every clock net, launch and capture alike, and takes no timing windows. The
  flow's own `6_final.spef` drops couplings below OpenRCX's default threshold (1.8% of the capacitance on run 11)
  rather than grounding them; sign-off extracts on its own.
- OpenROAD's default global router (FastRoute) can't reach the reserved channels with any abstract that covers the
  block's M6 to M8; the parent needs `global_route -use_cugr`, and CUGR keeps each channel open with 1 nm to spare.
  CUGR also put two parent clock nets on reserved tracks in the trial.
- Rebuild differences: on one machine, two tree stages side by side gave byte-equal databases and two global-route
  stages logically equal ones (their files differ in one unidentified record). Detailed routing was not compared
  side by side (25 GB each).
- The clock tree target estimates clock wires on the flow's clock wire layer before routing; on run 11 that
  estimate read the spread 27 ps under the routed one, and on run 12 15 ps over it (115.5 against 100.7 ps).
- OpenROAD's clock-tree synthesis averages the rise and fall values of the clock-tree path arcs, and the fall
  insertion is up to 40 ps later, so a tree built by it reaches the `clk` pin up to about 20 ps early at SS.
- `write_timing_model` gave clock-to-output arcs up to 28 ps short at SS when no timing update preceded it; the
  view sessions now update timing first. The cause is not traced.
- The trial integration has no parent M2 rails, no IR analysis of the parent's grid and one instance only, since the
  views allow R0 alone.
- Three mutants of run 12's draw survive (four of run 10's), each without any effect at the ports. Each is redundant
  logic, and the specification lists all of them with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.
- Detailed routing takes 2.7 to 3.2 hours on 8 threads (run 12: 2.83 hours); a rebuild from a clean checkout with
  `make signoff` takes about 4.5 hours, sign-off included.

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
