# Trial integration

The trial places one Esfahan-CNR macro in a small parent floorplan of the ISP pipe, as a neighbour would see it,
and checks the hand-off views against the parent's flow. It reads only the views and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, never the block's databases.

## Commands

| command | what it does |
|---|---|
| `make integration TRIAL_VIEWS=DIR INTEGRATION_OUT=DIR` | the trial on the views in `TRIAL_VIEWS` (`views` by default), results in `INTEGRATION_OUT` (`build/integration` by default) |
| `make integration-supplies TRIAL_VIEWS=DIR INTEGRATION_OUT=DIR` | the parent netlist, the floorplan and the layout checks on it, without tree, routing or timing |
| `make integration-selftest TRIAL_VIEWS=DIR INTEGRATION_OUT=DIR` | the supply trial on the views, whose supply pins must pass, and on a copy with the `VSS` strap pins moved a tenth of a pitch east, whose run must fail on them |

`BUS_NETS` sets the number of parent nets over the block (256 by default, 32 in the self-test),
`ROUTE_ITERATIONS` the detailed router's last iteration (16), and `INTEGRATION_THREADS` the OpenROAD threads (4).
The views folder holds `esfahan_cnr.lef`, the three Liberty views, `esfahan_cnr_func.sdc` and, where the abstract
comes with it, `abstract_grid.txt`.

## Steps

| step | script | output |
|---|---|---|
| parent netlist | `parent.py` | `parent.v`, `parent_floorplan.tcl` (outline, block origin and orientation) |
| floorplan | `floorplan.tcl` | `1_floorplan.odb`: the macro on the placement grid, the neighbours' registers, rows, rails and the M9 mesh |
| clock tree | `cts.tcl` | `2_cts.odb`: the parent's tree, balanced with the macro's insertion from its Liberty view, its sink clusters at most 20 um across |
| control tree | `cts.tcl` with `INTEGRATION_CTS_CONTROL=1` | `2_cts_control.odb`: the same tree built with `-no_insertion_delay`, the macro's clock pin taken as any other sink |
| control timing | `timing.tcl` on `2_cts.odb` and `2_cts_control.odb`, SS and FF | `control.txt`: the boundary items of both trees with placement estimates |
| route | `route.tcl` | `3_route.odb`, `3_route.spef`, `route_drc.rpt` |
| layout checks | `checks.tcl` | items a to d |
| timing | `timing.tcl`, once for SS and once for FF | item e and the clock arrival figures |
| picture | `image.tcl` | `trial.png`: the routed trial without the supply nets |
| summary | `summary.py` | figures, results and the closing `integration: PASS` or `integration: FAIL` |

## Parent

The generator places the macro in R0 on the origin step of the abstract's grid report, or on the platform's own
step where the views have no report. A second, mirrored instance is added only where the report lists a mirrored
orientation as legal. The colour conversion stage's output registers stand 50 um west of the stream input pins and
its ready register 50 um west of `s_axis_tready`. The sharpening stage's registers stand 50 um east of the stream
output pins. `scan_en` and `scan_in` are tied low, and `rst_n` reaches the block through one buffer. A row of
toggling flops north of the block drives a row of flops south of it, one net each.

The parent's clock tree keeps each sink cluster within 20 um (`-sink_clustering_max_diameter 20`). With the
builder's default, the leaf buffers of the east stream registers hung on one unbuffered net of about 220 um, and
at the tree stage the neighbours' arrivals spread over 121 ps at FF, which failed the insertion control's hold at
FF on the tree balanced with the insertion; with 20 um they spread over 12 ps.

The parent's tracks are the platform's own on every layer, as `make_tracks.tcl` lays them, and the block's pins
must lie on them. Its M5 strap pairs keep 1 um clear of the block's M5 pins. The bus columns keep 10 um inside the
outline's west and east edges, so that no bus net finds a shorter way around the block.

The parent is routed globally with CUGR (`global_route -use_cugr`), which spaces each obstruction rectangle by its
own width, so the abstract's minimum-width M7 slices leave the reserved tracks open. FastRoute, the default
engine, widens every obstruction of a block by the layer's largest spacing (72 nm on M7) and closes the top
routing layer wherever the layer below is obstructed. It gives the channels over the block no capacity and takes
the bus nets around the block.

The rails are on M1 only and reach the M9 mesh through M5 and M6 straps at 10.8 um. The mesh runs at the
block's strap pitch and offset, and over each block it is drawn again across the whole outline, on the supply
pins.

## Checks

| item | passes when |
|---|---|
| pin tracks | every signal pin of the block lies on a track of the parent on its layer |
| a. router markers | the detailed router leaves no marker |
| b. nets over the block | every bus net crosses the outline on M7 alone, on the reserved tracks, with no via inside the outline |
| c. shapes on block obstructions | no parent wire, via or supply shape overlaps an obstruction of the abstract |
| d. M9 supply pins | every M9 shape of `VDD` and `VSS` lies wholly within a parent M9 strap of its net |
| neighbour distance | the registers on the stream pins stand 40 to 60 um from their pins |
| e. setup, hold | every path between the neighbours' registers and the stream pins meets setup and hold, at SS and FF |
| e. port budgets | the parent's share of each such path fits the port's delay in `esfahan_cnr_func.sdc` |
| f. insertion control | at the tree stage, with placement estimates, every boundary item passes on the tree balanced with the macro's insertion, and at least one fails on the control tree |

A step that does not run to its end fails the run.
