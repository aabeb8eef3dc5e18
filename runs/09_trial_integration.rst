Trial integration of release 1.0
=================================

``make integration TRIAL_VIEWS=views ROUTE_ITERATIONS=1`` ran the trial on the committed release views (the
scripts as committed after 8cc9230) with 256 parent nets over the block, 4 threads. The detailed router was held to
its first two iterations to fit the time; the run took 5,486 s, 5,451 s of it in detailed routing, on a machine
shared with other jobs. It ended ``integration: FAIL``::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    FAIL a. router markers: 11 markers
    FAIL b. nets over the block: 255 nets, 255 of 256 bus nets cross the outline, M7 33048.0 um, 0 vias, 0 M7 shapes off the reserved tracks
    FAIL c. shapes on block obstructions: 94 parent shapes on obstructions: M9 94 (VDD supply first)
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 388.1 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at SS: worst boundary slack 116.5 ps over 72 paths, at u_cnr/m_axis_tready through u_cnr/m_axis_tready
    PASS e. port budgets at SS: least margin 223.5 ps at s_axis_tdata[6] (176.5 ps of 400)
    PASS e. setup at FF: worst boundary slack 656.9 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 30.8 ps over 72 paths, at u_cnr/m_axis_tready through u_cnr/m_axis_tready
    PASS e. port budgets at FF: least margin 316.1 ps at s_axis_tdata[6] (83.9 ps of 400)

The pins are on track only because the parent's M5 tracks were laid at offset 0, as the integration notes ask
(design review R14). The 11 markers are 9 V3 cut-spacing markers where the stream-pin wires enter the west and east
edges and 2 M5 spacing markers between the parent's ``rst_n`` wire and its supply near the pin; with only two router
iterations some may clear. One bus net of 256 does not cross the outline (not yet identified); inside the outline
the bus nets use M7 alone on the reserved tracks, with no via.

Item c is a fault of the abstract: it obstructs M9 between the ends of the strap pins and the outline (y 0 to
2.11 um and 127.49 to 129.6 um), so a parent strap that reaches a pin from outside the outline must cross an
obstruction. The next abstract is to leave the strap columns open to the edge or to extend the pins.

Boundary timing passes at both corners, but the parent's tree did not balance the macro's ``clk`` pin to its
insertion: at SS the pin is reached at 68.2 ps, which with the Liberty insertion (352.7 to 415.6 ps) puts the
block's reference register at about 452 ps, while the neighbours' registers are reached at 311.8 to 394.8 ps (mean
363.4 ps), 89 ps early. At FF they are 48 ps early. OpenROAD's clock-tree synthesis, which reads the insertion from
the Liberty arcs, did not take it into account here; the cause is not traced. Design review R12 stays open.

The self-test (``make integration-selftest``, the VSS strap pins moved 0.54 um east, netlist, floorplan and layout
checks only) fails on the supply pins as required: 47 of 94 pin shapes covered, ``integration: FAIL``.

Not done: the default 16 router iterations, the M2 rails of the parent (their via arrays took the router past
9.7 GB), IR analysis of the parent grid, and a mirrored instance (the grid report allows only R0).
