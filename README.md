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

Release 1.1 is to be one full layout run of the frozen RTL with the integration fixes below, followed by a release
run from a clean checkout whose rebuilt views must equal the committed ones without being taken again. Its first
layout run, run 11 (`runs/11_layout.rst`, commit a0337ef), routed clean but is not released: its tree stage closed a
loop of two clock buffers, and 18 registers had no clock. The flow on `main` now carries:

- every pin on the platform's tracks of its layer, held by the `pin_tracks` target (design review R14);
- 56 groups of spare cells (560, about 1% of the cells) over the logic, held by the `spare_cells` target;
- the tree stage's fix for the loop, and a check that ends the stage on any clock loop;
- block signals and clocks on M2 to M6, so that no block wire runs beside a reserved M7 track (R18);
- views with `scan_en` arcs from the shift mode in each corner's Liberty, a scan chain description, and one fixed
  reference register (R15);
- an abstract whose M7 obstruction is drawn in minimum-width slices, and a trial integration on the platform's stock
  tracks with `global_route -use_cugr` (R17);
- `make coupling`, the bus coupling analysis over the reserved tracks (R18);
- an ECO stage repaired at the cause of the marker floods (R16).

The committed `views/` are still release 1.0's. A rebuild of `main` gives other views (another layout, the new
abstract, the `scan_en` arcs and the chain description), so sign-off's rebuilt check fails on `main` until release
1.1's views are taken. Left for release 1.1: the layout run with these changes, `make coupling` on it, the ECO dry run
with its [frozen] sign-off configuration, the trial integration on the new views, the release run from a clean
checkout, and a `--record` run on its layout.

## Targets and results

Figures come from run 10, the release run (`runs/10_release.rst`), as given by the sign-off command unless the row
says otherwise; earlier figures name their run in `runs/index.rst`. Every figure that includes the SRAM rests on its
typical-only timing view and is an estimate, power and IR drop too.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +10.5 ps SS, +160.4 ps TT, +228.2 ps FF; TNS 0 | sign-off, run 10 |
| clock, shift mode | 200 MHz | setup WNS +253.2 ps SS, +268.5 ps TT, +275.0 ps FF; TNS 0 | sign-off, run 10 |
| hold, both modes | met at every corner | worst +28.5 ps SS, +16.6 ps TT, +9.4 ps FF | sign-off, run 10 |
| clock tree | port registers near the mean, slew at most 60 ps; each SRAM's lead in its window (2 to 160 ps SS, 36 to 160 ps FF); register spread at most 160 ps at SS | clocks check passes; registers 379.8 to 485.6 ps at SS (105.8 ps), mean 422.5 ps; SRAM leads 96.6 to 143.2 ps SS, 54.5 to 67.3 ps FF; worst clock slew 44.7 ps; port registers within 37.4 ps of the mean | sign-off and own target, run 10 |
| slew, capacitance, fanout | Liberty's limits | 0 pins over; worst slew 280.9 ps at SS, 251.9 ps at FF against 320 ps | sign-off, run 10 |
| DRC | no rule beyond a stock block's | 0 markers judged (44,675 in 19 stock rules not judged; 68 of 338 windows) | sign-off, run 10 |
| LVS, routing | clean | LVS passes; routing passes, 0 router markers, no overflow | sign-off, run 10 |
| static IR drop | 1% a rail from the M9 pins (the block's share of 3%) | 0.64% (4.51 mV) VDD, 0.64% (4.50 mV) VSS, estimate | sign-off, run 10 |
| power, workload at TT | none | 78.2 mW, estimate | sign-off, run 10 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,544 at N = 20 (8,930 flip-flops); 61,595 placed | runs 1, 10 |
| die | 2:1, area 33,580 to 33,600 um2 | 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um | runs 2, 10 |
| utilization | 50% within 2 points at the start | 49.1% at the start, 56.0% final (cells, taps and SRAMs) | run 10 |
| SLVT share | at most 25% | 7.1% | run 10 |
| scan | 12 chains balanced within one flop | 12 x 744, shift simulation passes on the final netlist | run 10 |
| reset | no control output unknown after reset | 0 of 133 cycles unknown, final netlist | run 10 |
| reserved M7 tracks | one in three empty | 1,350 blocked, 0 shapes on them after routing, all open in the abstract | run 10 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | sign-off, run 10 |
| hand-off views | equal to the ones rebuilt from the layout | Liberty, abstract (91 kB) and both SDCs equal | sign-off rebuilt, run 10 |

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
| `make ECO=1 ECO_FROM=DB ECO_EDIT=SCRIPT final` | an ECO round on a routed or final database: extraction in its own session, the edits of `SCRIPT` (or timing repair), and a detailed route of the changed nets alone, in a scratch session read from the DEF with every other net held as special wiring, under a marker limit (`ECO_MARKER_LIMIT`, 5,000); their wiring is copied into the edited database (about 8 minutes for a spare buffer) |
| `make check-targets-selftest`, `check-targets-selftest-clock STAGE=6_final`, `scan-shift-selftest`, `reset-x-selftest`, `check-abstract-selftest`, `integration-selftest`, `coupling-selftest` | each own check on a damaged input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Status

Run 10 is release 1.0 (above), and its figures are the ones in the targets table; they come from commit 33d5b4b.
Release 1.1 is in progress (above): run 11 found a clock loop in the tree stage and is not released, and the next
layout run carries the fixes. `signoff/pending` is empty. Design review R12 is closed; R14 to R19 are open until
release 1.1's runs cover them (`doc/design_review.rst`).

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. Runs 6 to 11 called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Release 1.1's layout run, its `make coupling`, the ECO dry run, the trial on its views and the release run are not
  done (above). Until then the committed views are release 1.0's, with the south pins 12 nm off the platform's M5
  tracks (the integration notes of release 1.0 asked the parent to lay its M5 tracks at offset 0), no `scan_en`
  arcs, and the wider M7 obstructions.
- Bus coupling (`make coupling`): on run 11 the block missed setup by 0.7 ps and hold by 10.1 ps with a switching
  bus on every reserved track, from block wiring on M7 beside them; signals and clocks now stop at M6, and the
  analysis is to be repeated on the next layout. The analysis doubles the coupling on every clock net, launch and
  capture alike, and takes no timing windows. The flow's own extraction drops couplings below OpenRCX's default
  threshold (1.8% of the capacitance on run 11) rather than grounding them; sign-off extracts on its own.
- OpenROAD's default global router (FastRoute) can't reach the reserved channels with any abstract that covers the
  block's M6 to M8; the parent needs `global_route -use_cugr`, and CUGR keeps each channel open with 1 nm to spare.
  CUGR also put two parent clock nets on reserved tracks in the trial. The trial on stock tracks (release 1.0's
  Liberty and SDC, run 11's abstract) passed every boundary item, but its insertion control (item f) failed at FF
  with the bus rows 10 um inside the edges and passed at 3, 6, 8 and 15 um at the tree stage; the cause in the
  parent's clustering is not traced.
- ECO stage: the flood's cause is traced and the stage repaired, shown on ORFS's gcd. On a copy of run 11 with one
  spare buffer wired in (three nets changed), the route session's first pass had 793 markers at 80% after 37
  minutes and 24 GB, no flood but a pass over the whole die, whose markers are not traced; it was stopped there. The
  ECO sign-off configuration (`signoff/esfahan_cnr_eco.toml`) has only been validated. It takes the design's name, so its record check compares with `runs/signoff.csv`; it must be
  run with its own `--out`.
- Rebuild differences: on one machine, two tree stages side by side gave byte-equal databases and two global-route
  stages logically equal ones (their files differ in one unidentified record). Runs 8 and 10 parted at the tree stage
  on hosts that were not recorded; stages now record their host. Detailed routing was not compared side by side
  (25 GB each). The views' fixed reference register is to keep a rebuild within sign-off's tolerance; only the
  release run shows whether it does.
- The flow of 2018f20, run to global route, has no overflow on M2 to M6 and +11.4 ps at the slow corner, but the
  clock tree target reads a register spread of 164.6 ps (bound 160, lane 18's gate group early) and SRAM bank 4's
  FF lead at the window's floor, with placement estimates (`runs/11_layout.rst`); to be settled before the next
  detailed route.
- Run 11's tree stage closed a loop of two clock buffers that only the clock tree target found; the flow's timing
  reports showed no negative slack, since unclocked registers launch and capture nothing.
- OpenROAD's clock-tree synthesis averages the rise and fall values of the clock-tree path arcs, and the fall
  insertion is up to 40 ps later, so a tree built by it reaches the `clk` pin up to about 20 ps early at SS.
- `write_timing_model` gave clock-to-output arcs up to 28 ps short at SS when no timing update preceded it; the
  view sessions now update timing first. The cause is not traced.
- The trial integration has no parent M2 rails, no IR analysis of the parent's grid and one instance only, since the
  views allow R0 alone. After routing, the parent's tree reached the neighbours about 70 ps (SS) and 40 ps (FF)
  before the block's reference register in run 10's trial.
- The register spread (105.8 ps at SS in run 10, bound 160 ps) comes from many gates; its upper end is a gate group of lane
  5's first stage behind five chain buffers. A further cut would need the tree builder to balance gated branches
  itself, for example a tree per gate group with its own latency target.
- Four mutants survive without any effect at the ports. Each is redundant logic, and the specification lists them
  with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.
- Detailed routing takes 2.7 to 3.2 hours on 8 threads (run 11: 2.96 hours); a rebuild from a clean checkout with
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
