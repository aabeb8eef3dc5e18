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
constrain the macro. To rebuild and take the views:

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
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF with the clock insertion on `clk`, netlist, SPEF and the SDC of each mode, in `build/esfahan_cnr/views` (about 6 minutes, or 2 with `-j3`) |
| `make release-views` | the views above copied to `views/`, where sign-off compares them with the ones it rebuilds, and the port timing table `views/ports.rst` |
| `make integration` | the trial integration in a parent floorplan, from `views/` and the ASAP7 kit alone (`integration/README.md`); not part of CI |
| `make clock-spread` | where the registers' clock latency spread comes from, and how much of it lies between launch and capture of the worst 100 setup and hold paths (`build/esfahan_cnr/reports/clock_spread_6_final.txt`) |
| `make own-checks` | floorplan and layout targets, the scan shift simulation, the four-state reset simulation on the final netlist, and the abstract against the final database (`make check-abstract`) |
| `make check-targets-selftest`, `check-targets-selftest-clock STAGE=6_final`, `scan-shift-selftest`, `reset-x-selftest`, `check-abstract-selftest`, `integration-selftest` | each own check on a damaged input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Status

Run 10 is release 1.0 (above): a clean rebuild that closes the block under the present limits, as run 8 did, and
whose views are the committed ones. `signoff/pending` is empty. Design review R12 (the clock insertion in the views)
is closed by the trial integration; R14 (the south pins off the platform's M5 tracks) stays open until a layout run
snaps the pins.

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. Runs 6 to 10 called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Trial integration (`make integration`, `runs/10_release.rst`): the run on the release views passes (above). After routing,
  the parent's tree reaches the neighbours' registers about 70 ps (SS) and 40 ps (FF) before the block's reference
  register, although the tree builder balanced them to within 4 ps with its placement estimates; the boundary timing
  passes all the same. A parent should check the arrival once its tree is routed. The trial has no parent M2 rails,
  no IR analysis of the parent's grid and one instance only, since the views allow R0 alone.
- The 27 south-edge pins (`clk`, `rst_n`, scan) lie on the M5 grid of the technology LEF, 12 nm off the ASAP7
  platform's M5 tracks, because the floorplan snaps them with the layer's LEF offset. OpenROAD's detailed router
  finds no access point on them from the platform's tracks, so the integration notes ask the parent to lay its M5
  tracks at offset 0. Next layout run: snap the pins to the block's own M5 track grid in `flow/floorplan.tcl`.
- OpenROAD's global router widens the abstract's M7 obstructions by the largest spacing-table value, which closes the
  reserved 96 nm channels in its capacity model. The trial lays the over-the-block nets' guides by script and lets
  the detailed router find the channels. A parent using another flow must check that its router sees them.
- The block's clock nets use a double-spacing rule on M7, which the abstract does not express: a parent wire on a
  reserved track next to a block clock wire keeps only the minimum spacing to it.
- OpenROAD's clock-tree synthesis averages the rise and fall values of the clock-tree path arcs, and the fall
  insertion is up to 40 ps later, so a tree built by it reaches the `clk` pin up to about 20 ps early at SS. Each
  corner's view takes the register nearest the mean in a one-corner session, which can differ by a few picoseconds
  from the register that the hand-off SDC names for all corners.
- The Liberty views are written in the functional mode, so `scan_en` has no arc in them; the parent holds it to the
  shift SDC's budget.
- The ECO stage (`make ECO=1 final`) is not used: its incremental detailed route of run 7's one-buffer repair
  flooded with markers (724,861 at 30% of the first iteration), and the cause is not traced. Runs 8 and 10 needed
  no ECO.
- Two runs of the same inputs at the same thread count, runs 8 and 10, came out equal up to placement and differed
  at the tree stage, whose detailed placement mirrored 16,647 and 16,646 cells. A rebuild can therefore give views a
  few picoseconds off the committed ones, and sign-off's rebuilt check fails until `make release-views` takes them
  again. The source of the difference in the detailed placer is not traced.
- The register spread (105.8 ps at SS in run 10, bound 160 ps) comes from many gates; its upper end is a gate group of lane
  5's first stage behind five chain buffers. A further cut would need the tree builder to balance gated branches
  itself, for example a tree per gate group with its own latency target.
- Four mutants survive without any effect at the ports. Each is redundant logic, and the specification lists them
  with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.
- Detailed routing takes 2.7 to 3.2 hours on 8 threads; a rebuild from a clean checkout with `make signoff` takes
  about 4 hours, sign-off included.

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
