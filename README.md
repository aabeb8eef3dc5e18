# Esfahan-CNR

Esfahan-CNR is the chroma noise suppressor of the ISP: a non-local means filter that replaces the Cb and Cr of each
sample of a 4:2:0 pyramid level by a weighted mean of 20 neighbours whose 3x3 luma patches look alike, one sample
per clock at 1.0 GHz. It is one flat hard macro in ASAP7 with six 256x128 SRAMs as line buffers, AXI4-Stream input
and output, and 12 scan chains. The specification is `doc/specification.rst`, the ports, formats and registers are
in `doc/interface.rst`, the design review is `doc/design_review.rst`, and the hand-off views are described in `doc/integration.rst`.

![placed layout](runs/place.png)

## Targets and results

Figures come from the flow and scripts of commit 29966d9, run with 8 threads; each names its run in
`runs/index.rst`. Timing figures marked "flow" are the flow's own view at the slow corner (SS) with estimated or
global-route parasitics; only the sign-off command's figures count for sign-off. Every figure that includes the SRAM
rests on its typical-only timing view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| clock, func mode | 1.0 GHz at SS, with 5% OCV and 30 ps uncertainty | WNS +49.1 ps placed, +7.5 ps after global route (flow, estimate) | runs 2, 3 |
| clock, shift mode | 200 MHz | WNS +241.5 ps placed (flow) | run 2 |
| hold | met at SS and FF | met after global route (flow, estimate) | run 3 |
| stripe time, 1,024 x 40 | under 45,000 cycles | 44,051 cycles | sign-off bench |
| cells at first synthesis | about 50,000, N in 12, 16, 20, 24 | 51,544 at N = 20 (8,930 flip-flops) | run 1 |
| die | 2:1 | 259.2 x 129.6 um, core 254.88 x 125.28 um | run 2 |
| starting utilization | 50% within 2 points | 49.1% (cells 7,264.9 um2, SRAMs 8,426.9 um2) | run 2 |
| SLVT share | at most 25% | 7.0% placed, 7.5% after global route | runs 2, 3 |
| scan | 12 chains balanced within one flop | 12 x 744 flip-flops | run 2 |
| reserved M7 tracks | one in three empty | 1,350 blocked, 0 shapes on them | run 2 |
| RTL coverage | 90% of lines and branches | 100% of lines, 98.6% of branches | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| global route overflow | none | none, 16.6% of resources used | run 3 |
| static IR drop | 3% a rail | not measured yet | |

## Build and test

The tools come with the machine: `signoff` (the sign-off command, which the project needs and does not contain),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the detail-placed database with its constraint and grid checks, `signoff run --early` on it, and the floorplan and scan targets (23 minutes on 8 threads) |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, chain stitching and placement repair |
| `make signoff` | every stage to `6_final.gds`, the full `signoff run signoff/esfahan_cnr.toml`, and the project's own checks |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make own-checks` | floorplan and layout targets, the scan shift simulation and the four-state reset simulation on the final netlist |
| `make check-targets-selftest`, `scan-shift-selftest`, `reset-x-selftest` | each own check on a damaged input, which must fail |

`.ci/run` runs `make ci` with an empty home folder. Stages are redone when the content of their inputs or the thread
count changes (`THREADS`, 8 by default), so a run at another thread count rebuilds from synthesis.

## Timing across levels

The block is one flat level with no partitions, so flat timing across a hierarchy has nothing to add beyond the
sign-off command's own timing of the flat netlist.

## Open items

Closed: the specification, interface and review documents, the reference model, the RTL at full size, the
testbench (10 runs, every review finding that names a run), coverage and mutants in CI, constraints for both modes,
and the flow through global routing with the floorplan, grid, scan and placement targets met.

Open:

- Detailed routing, the final database, GDS, the full sign-off run in both modes at SS, TT and FF, and the own checks
  on the final netlist have not been run to completion yet, so nothing is signed off.
- The RTL is not frozen.
- Three mutants survive without any effect at the ports. Each is redundant logic, and the specification lists them
  with their reasons under Mutant survivors.
- The SRAM has only a typical timing view, so every SRAM path is an estimate at SS and FF.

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
