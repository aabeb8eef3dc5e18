# Esfahan-CNR

Esfahan-CNR is the chroma noise suppressor of the ISP: a non-local means filter that replaces the Cb and Cr of each
sample of a 4:2:0 pyramid level by a weighted mean of 20 neighbours whose 3x3 luma patches look alike, one sample
per clock at 1.0 GHz. It is one flat hard macro in ASAP7 with six 256x128 SRAMs as line buffers, AXI4-Stream input
and output, and 12 scan chains. The specification is `doc/specification.rst`, the ports, formats and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

![routed layout](runs/final.png)

## Targets and results

Figures come from run 7: a clean checkout rebuilt from synthesis to GDS with the flow of commit f8314e4, and the
whole `signoff run` on its final layout at commit b3a117b (`runs/07_closing.rst`); earlier figures name their run in
`runs/index.rst`. Every figure that includes the SRAM rests on its typical-only timing view and is an estimate, power
and IR drop too.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +11.8 ps SS, +158.7 ps TT, +226.1 ps FF; TNS 0 | sign-off, run 7 |
| clock, shift mode | 200 MHz | setup WNS +253.2 ps SS, +268.5 ps TT, +275.0 ps FF; TNS 0 | sign-off, run 7 |
| hold, both modes | met at every corner | worst +24.4 ps SS, +18.2 ps TT, +10.5 ps FF | sign-off, run 7 |
| clock tree | port registers near the mean, slew at most 60 ps; each SRAM's lead in its window (2 to 160 ps SS, 36 to 160 ps FF); register spread at most 160 ps at SS | clocks check passes; registers 379.8 to 485.8 ps at SS (106 ps), mean 424.0 ps; SRAM leads 96.4 to 155.0 ps SS, 55.2 to 77.2 ps FF; worst clock slew 48.5 ps; port registers within 37.5 ps of the mean | sign-off and own target, run 7 |
| slew, capacitance, fanout | Liberty's limits | FAIL: 17 pins at SS, 9 at TT, 21 at FF over the 320 ps slew limit, worst 333.8 ps at FF, all on one placement buffer's net (`net8399`) | sign-off, run 7 |
| DRC | no rule beyond a stock block's | 0 markers judged (44,541 in 19 stock rules not judged; 68 of 338 windows) | sign-off, run 7 |
| LVS, routing | clean | LVS passes; routing passes, 0 router markers, no overflow | sign-off, run 7 |
| static IR drop | 1% a rail from the M9 pins (the block's share of 3%) | 0.65% (4.5 mV) VDD, 0.64% (4.5 mV) VSS, estimate | sign-off, run 7 |
| power, workload at TT | none | 78.2 mW, estimate | sign-off, run 7 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,544 at N = 20 (8,930 flip-flops); 61,596 placed | runs 1, 7 |
| die | 2:1, area 33,580 to 33,600 um2 | 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um | runs 2, 7 |
| utilization | 50% within 2 points at the start | 49.1% at the start, 56.0% final (cells, taps and SRAMs) | run 7 |
| SLVT share | at most 25% | 7.1% | run 7 |
| scan | 12 chains balanced within one flop | 12 x 744, shift simulation passes on the final netlist | run 7 |
| reset | no control output unknown after reset | 0 of 133 cycles unknown, final netlist | run 7 |
| reserved M7 tracks | one in three empty | 1,350 blocked, 0 shapes on them after routing | run 7 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | sign-off, run 7 |

## Build and test

The tools come with the machine: `signoff` (the sign-off command, which the project needs and does not contain),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the detail-placed database with its constraint and grid checks, `signoff run --early` on it, and the floorplan and scan targets (16 to 23 minutes on 8 threads) |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching and placement repair |
| `make signoff` | every stage to `6_final.gds`, the full `signoff run signoff/esfahan_cnr.toml`, and the project's own checks |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, in `build/esfahan_cnr/views` (about 7 minutes on the database of run 5) |
| `make clock-spread` | where the registers' clock latency spread comes from, and how much of it lies between launch and capture of the worst 100 setup and hold paths (`build/esfahan_cnr/reports/clock_spread_6_final.txt`) |
| `make own-checks` | floorplan and layout targets, the scan shift simulation and the four-state reset simulation on the final netlist |
| `make check-targets-selftest`, `check-targets-selftest-clock STAGE=6_final`, `scan-shift-selftest`, `reset-x-selftest` | each own check on a damaged input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Status

Run 7 is the closing run under the present limits: the fixed outline (its die area, 33,592 um2, inside the goal of
33,580 to 33,600 um2) and the block's 1% share of the static IR drop budget (see the specification, Routing layers
and power). The whole `signoff run signoff/esfahan_cnr.toml` on its final layout ends `SIGNOFF FAIL esfahan_cnr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record`. Every
other sign-off check passes, among them timing in both modes at every corner, clocks, IR drop, LVS and routing. The
project's own checks all pass on the final database and netlist: 17 of 17 layout targets, clock_tree among them, the
scan shift simulation and the four-state reset simulation. `signoff/pending` lists the six electrical items below.

The one failing check is electrical: the fast corner's 320 ps slew limit is exceeded by up to 13.8 ps at 21 inputs on
one placement buffer's 50-load net (`net8399`), after extraction. Run 5 had no slew miss with the same repair, and run
4 missed on the same net. The ECO stage (`make ECO=1 final`), run on run 7's routed database, found this one net
(`RSZ-0034 Found 1 slew violations`) and inserted one buffer, but its incremental detailed route of the two changed
nets reached 724,861 markers at 30% of the first iteration and was stopped, as in run 4 (731,118 at 40%). So the
repair is known and small, and the stage that should carry it to the routed layout does not work.

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. Runs 6 and 7 called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test.

## Open items

- Sign-off fails on the slew of `net8399` (above), and `make signoff` exits with an error. Next steps: find why the
  ECO stage's detailed route floods with markers although every other net keeps its wires (not yet traced; the
  guides of the untouched nets are a first suspect), or repair this net before detailed routing with a larger slew
  margin on it.
- Design review R12: the port budgets count from the block's mean clock insertion, and the Liberty views do not yet
  carry that insertion as clock-tree path arcs for the parent's tree. The trial integration is to cover it.
- The ECO stage's incremental detailed route fails on a real change (run 7's one-buffer repair): 724,861 markers at 30%
  of the first iteration.
- The register spread (106 ps at SS) is now spread over many gates: its upper end is 12 registers of lane 5's first
  stage, 60 ps over the mean behind a gate with five chain buffers on its path, and the next registers reach 482 ps
  (`runs/07_closing.rst`). A further cut would need the tree builder to balance the gated branches itself, for
  example by building the tree per gate group with its own latency target. The SRAM lead of bank 1 is 155.0 ps at
  SS, 5 ps inside the window's high end.
- Four mutants survive without any effect at the ports. Each is redundant logic, and the specification lists them
  with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.
- Detailed routing takes 2.7 to 3.2 hours on 8 threads, most of it in the first two iterations; a rebuild from a clean
  checkout with `make signoff` takes about 5 hours, sign-off included.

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
| `runs/` | run table, run records, pictures and report excerpts |
| `doc/` | specification, interface, design review and integration notes |
