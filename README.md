# Esfahan-CNR

Esfahan-CNR is the chroma noise suppressor of the ISP: a non-local means filter that replaces the Cb and Cr of each
sample of a 4:2:0 pyramid level by a weighted mean of 20 neighbours whose 3x3 luma patches look alike, one sample
per clock at 1.0 GHz. It is one flat hard macro in ASAP7 with six 256x128 SRAMs as line buffers, AXI4-Stream input
and output, and 12 scan chains. The specification is `doc/specification.rst`, the ports, formats and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

![routed layout](runs/final.png)

## Targets and results

Figures come from run 5: the flow of commit 0a63997 rebuilt from synthesis to GDS, and the whole `signoff run`
on its final layout (`runs/05_signoff_clean.rst`); earlier figures name their run in `runs/index.rst`. Every figure
that includes the SRAM rests on its typical-only timing view and is an estimate, power and IR drop too.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, 5% OCV, 30 ps uncertainty | setup WNS +17.7 ps SS, +143.1 ps TT, +212.6 ps FF; TNS 0 | sign-off, run 5 |
| clock, shift mode | 200 MHz | setup WNS +253.2 ps SS, +268.5 ps TT, +275.0 ps FF; TNS 0 | sign-off, run 5 |
| hold, both modes | met at every corner | worst +25.9 ps SS, +14.5 ps TT, +8.3 ps FF | sign-off, run 5 |
| clock tree | port registers near the mean, slew at most 60 ps; SRAM lead in its window, register spread at most 160 ps at SS | clocks check passes; insertion 419.3 ps mean at SS, registers 393.4 to 603.5 ps (210 ps), worst slew 54.3 ps | sign-off and own target, run 5 |
| slew, capacitance, fanout | Liberty's limits | no pin over a limit | sign-off, run 5 |
| DRC | no rule beyond a stock block's | 0 markers judged (45,013 in stock rules) | sign-off, run 5 |
| LVS, routing | clean | pass, 0 router markers, no overflow | sign-off, run 5 |
| static IR drop | 1% a rail from the M9 pins (the block's share of 3%) | 0.67% (4.7 mV) VDD, 0.64% VSS, estimate | sign-off, run 5 |
| power, workload at TT | none | 78.4 mW, SRAMs 41.0 mW, estimate | sign-off, run 5 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,544 at N = 20 (8,930 flip-flops); 61,469 placed | runs 1, 5 |
| die | 2:1, area 33,580 to 33,600 um2 | 259.2 x 129.6 um (33,592 um2), core 254.88 x 125.28 um | runs 2, 5 |
| utilization | 50% within 2 points at the start | 49.1% at the start, 55.9% final (cells, taps and SRAMs) | runs 2, 5 |
| SLVT share | at most 25% | 7.4% | run 5 |
| scan | 12 chains balanced within one flop | 12 x 744, shift simulation passes on the final netlist | run 5 |
| reset | no control output unknown after reset | 0 of 133 cycles unknown, final netlist | run 5 |
| reserved M7 tracks | one in three empty | 1,350 blocked, 0 shapes on them after routing | run 5 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | sign-off, run 5 |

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

Run 5 (flow of commit 0a63997) ended `SIGNOFF PASS esfahan_cnr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` under the limits of that time. The limits have changed since: the die area is now a goal
(33,580 to 33,600 um2, run 5's outline, which the floorplan now writes as fixed numbers), and the static IR drop
limit is the block's 1% share of the 3% budget (see the specification, Routing layers and power). Run 5 measured
33,592 um2 and 0.67% VDD, 0.64% VSS, inside both.

The flow has changed since run 5 in the tree stage only: each clock gate whose registers sit more than 30 ps off
the mean is fed again towards the mean, and the SRAM clock pins are aimed at a 120 ps lead in up to three passes.
At the tree stage this cut the register spread at SS from 180 to 96 ps in the flow's estimate. The project's
clock_tree target now holds each SRAM's lead to the window that the specification derives (2 to 160 ps at SS, 36 to
160 ps at FF) and the register spread at SS to 160 ps. No layout of the changed flow has been through detailed
routing and sign-off yet, so the figures above are still run 5's and the clock_tree target is open.

The RTL is frozen at commit b753ea5, the last commit that changes `rtl/`. A later RTL change needs a reason from a
report, a review or a failing test.

## Open items

- The clock_tree target has not passed on a final layout. On run 5's tree the register spread was 197 to 210 ps at
  SS, over the 160 ps bound, and the SRAM leads at the tree stage of the unchanged flow were 25 to 36 ps at FF,
  under the window's 36 ps.
- The ECO stage (`make ECO=1 final`) was run once on the routed database of run 5. It found nothing to repair and
  rerouted no net, so its incremental detailed route has not been exercised on a real change. Its first run, on
  run 4, inserted 339 hold buffers against a 20 ps margin and was stopped in detailed routing.
- Four mutants survive without any effect at the ports. Each is redundant logic, and the specification lists them
  with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path, the power and the IR drop are estimates.
- The sign-off deck ran on 68 of the die's 338 windows, as the command draws them.
- Detailed routing takes 2.7 hours on 8 threads, most of it in the first two iterations; a rebuild from a clean
  checkout with `make signoff` takes about 4 hours 20 minutes, sign-off included.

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
