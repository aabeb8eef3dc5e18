=============================
Esfahan-CNR integration notes
=============================

Esfahan-CNR is delivered as a flat hard macro with its own power grid up to M9. Each ISP pipe places one instance.
The views are built by ``make views`` from the final database into ``build/esfahan_cnr/views``. The release's
Liberty views, abstract, constraints and scan chain description are committed under ``views/`` by
``make release-views``, and sign-off compares them with the ones rebuilt from the layout. These notes describe the
views of release 1.2, taken from run 16's layout and signed off by its release run (run 17), which rebuilt the
layout from a clean checkout equal to run 16's at every stage and these views equal to the committed ones; release
1.1's views are at commit d5f5c7a. The abstract, pins and scan chains are release 1.1's; the Liberty views and SDCs
follow the new layout and reference register, and ``views/esfahan_cnr_checksums.txt`` holds the SHA-256 sums of
the final GDS and netlist, which sign-off's rebuilt check compares with a rebuild's.

=========================  ===================================================================================
view                       contents
=========================  ===================================================================================
``esfahan_cnr.gds``        the routed layout with fill. The SRAM cells are empty and are replaced by the memory
                           compiler's layout at the top.
``esfahan_cnr.lef``        abstract: outline, pins, supply straps and obstructions (see Abstract)
``esfahan_cnr_SS.lib``     timing model at the slow corner, with the clock insertion on ``clk``
``esfahan_cnr_TT.lib``     timing model at the typical corner
``esfahan_cnr_FF.lib``     timing model at the fast corner
``esfahan_cnr_func.sdc``   the functional constraints as the block reads them
``esfahan_cnr_shift.sdc``  the scan shift constraints as the block reads them
``esfahan_cnr_scan_chains   the 12 scan chains: ports, length, cell order and inversions (see Scan)
.txt``
``esfahan_cnr.v``          netlist without fill and tap cells
``esfahan_cnr.spef``       parasitics of the final layout
=========================  ===================================================================================

Views by mode
=============

The parent times both modes with the same three Liberty views. The functional mode takes the clock and the port
budgets from ``esfahan_cnr_func.sdc``, and scan shift the 200 MHz clock and the budgets of
``esfahan_cnr_shift.sdc``. Each view holds the functional mode's arcs and, on ``scan_en``, the setup and hold arcs of
the shift mode, taken from a model of each corner written in the shift mode; the two models are otherwise equal
within 1% or 0.5 ps, which ``make views`` checks. ``scan_en`` reaches every scan flop and clock gate through a large
buffer tree, so its hold arc is large (about 260 ps at SS in run 11): the parent's ``scan_en`` must hold that long
after the block's ``clk`` pin, and in the functional mode it is held low by case analysis.

Each Liberty view is written in a session that holds only its own corner, because a session with several corners
gives the fast view the slow clock-to-output. The models are written without the inputs' driving cell, since the
timing model would otherwise count it into every arc. The SRAM has only a typical timing view, so every arc that
passes through an SRAM is an estimate at SS and FF.

Placement
=========

The outline is 259.2 x 129.6 um with the core 2.16 um inside it. The macro must be placed in R0 with its origin on a
2.88 um step in x and an 8.64 um step in y from the parent's origin, which keeps every routing layer's tracks, the
reserved M7 tracks among them, on the parent's ASAP7 track grid. In x the 8.64 um step also keeps the standard-cell
site grid. No mirrored orientation keeps the grids: MX puts M6 and M8 half a pitch off in y, and MY puts M7 and M9
off in x and swaps the order of the ``VDD`` and ``VSS`` straps. The abstract therefore has no SYMMETRY statement, and
the second pipe's instance is placed in R0 as well.

Pins
====

==========  =====  =================================================================================================
edge        layer  pins
==========  =====  =================================================================================================
west        M4     ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[1:0]``,
                   ``s_axis_tready`` (37), below the SRAM row
east        M4     ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[1:0]``,
                   ``m_axis_tready`` (37), in the middle 60 um of the edge
south       M5     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]`` (27)
north       none
==========  =====  =================================================================================================

The LEF gives each pin's rectangle. Every pin is centred on a track of the ASAP7 platform's track grid for its layer
(``make_tracks``: M4 at offset 12 nm and pitch 48 nm in y, M5 at offset 12 nm and pitch 48 nm in x), so a parent
that lays the platform's tracks unchanged reaches every pin. The parent's M5 supply straps should keep clear of the
south pins, so that each pin's wire can leave the edge on its own track. Every pin is reached on its own layer from
outside the outline, since the abstract obstructs every cut layer from V1 to V8 over the outline.

Abstract
========

The abstract obstructs M1 to M6 and M8 over the whole outline, except for each signal pin and a channel from the pin
to the edge, one minimum spacing wider than the pin on each side. M7 is obstructed except for the reserved tracks.
``VDD`` and ``VSS`` are pins on the M9 straps, and the M9 between the straps is obstructed. Each strap's column,
one M9 spacing wider than the strap on each side, is open from the south edge of the outline to the north edge, so
that a parent strap laid on the pin can run on past the strap's ends; the block has no other M9 shape. Every
obstruction on a routing layer carries the layer's minimum width as DESIGNRULEWIDTH, so that the parent's router
applies the minimum spacing to it and not the wide-metal rule. ``make check-abstract`` compares the abstract with
the final database. The abstract is about 205 kB.

Reserved M7 tracks
==================

One M7 track in three, over the whole outline, carries no shape of the block and is left for the ISP's frame-buffer
buses passing over it. The reserved tracks lie at x = 0.016 um + k x 0.192 um in the block's frame, k = 0 to 1349,
and run the full height of the outline. The abstract leaves a channel of 96 nm around each (64 nm for the first,
at the west edge), which takes one parent wire of the default width with the minimum spacing on both sides. The
block's own signals and clocks stop at M6, and its M7 holds only the supply's via stacks, so a bus on a reserved
track runs beside no block signal; it couples to the block only where block wires on M6 and M8 cross under and
over it.

The coupling to the buses is bounded by ``make coupling``. A copy of the final database gets a minimum-width M7
wire, a net of its own, on every reserved track, and both copies are extracted with the platform's rules and every
coupling kept. The extraction grounds most of the overlap where a block wire on M6 crosses under a bus wire, so each
block net's rise in capacitance over its own extraction, less its coupling, is taken as coupling too. Each block net
then gets a late set, with that coupling and rise counted twice (a bus switching against it), and an early set
with both taken off (a bus switching with it). The timer reads the late set on late paths and the early set on
early ones: for setup, the launch clock and data late and the capture clock early; for hold, the reverse. The buses
are not timed to clk, so a setup path keeps only the reconvergence credit of the block's own run at its common clock
pin, and bus coupling on the shared clock trunk earns none. Hold keeps the full credit. The report fails when a
figure with the buses is better than the same figure without them, and a planted copy with more capacitance on the
clock root net alone must lower setup WNS by at least that net's late-minus-early delay.

On run 16, the layout of the committed views (run 17, its release run, gives the same report line for line), no
block wire runs on M7; 3,598 block nets (459 of them clocks)
couple 294 fF to the buses and a further 528 fF of grounded rise on 18,493 nets is counted as coupling. Hold is met
with the buses by 1.1 ps (FF). Setup misses the bound by 11.7 ps (func, SS; +14.7 ps without the buses), and the
loss lies on clock nets: the trunk from the ``clk`` pin (``clk``, ``clknet_0_clk``) and the gated
``u_window.output_clk`` tree. With the reserved tracks over the trunk (k = 603 to 813) held quiet, setup still
misses by 2.1 ps; with the tracks over the nine clock nets at the top of the ranking held quiet (k = 277 to 901, x =
53.2 to 173.0 um), it is met by 3.2 ps. So the block's setup is not yet shown to hold with full-swing buses on every
reserved track. Until a layout run moves those clock runs off M5 and M6 (README, Open items), a parent that needs
the block's full margin must keep tracks k = 277 to 901 on a supply or on signals that do not switch while clk rises
at the block; buses on the other 725 tracks are covered by the analysis. The analysis takes no timing windows. On a
scratch copy, a buffer at the block's ``clk`` pin (not in this release) took the miss from 11.7 to 7.3 ps, since
the parent's driver then sees a short stub in place of the 62 um run under the reserved tracks
(``runs/17_release.rst``).

OpenROAD's default global router (FastRoute) can't reach the channels: it widens each obstruction of a CLASS BLOCK
master by the layer's largest spacing (72 nm on M7), which merges the 96 nm channels at their 192 nm pitch, and it
carries the obstructions of M6 up to the top routing layer, and M6 is obstructed over the whole block. No abstract
that covers the block's M6 to M8 truthfully changes that. OpenROAD's CUGR global router (``global_route
-use_cugr``) spaces each obstruction rectangle by the rule of its own width, so the abstract draws the M7 obstruction
in abutting slices of the minimum width (32 nm), which leave every reserved track open with 1 nm to spare (47 nm
needed of 48 nm). The trial integration's parent keeps the platform's tracks on every layer and routes globally with
``-use_cugr``; that option is the one parent step the block needs. A parent bus should stand at least 10 um inside
the block's west and east edges, or CUGR may take it round the block.

Supplies
========

``VDD`` and ``VSS`` are block pins on 47 M9 straps each, 1.6 um wide at a 5.4 um pitch for each net and running
from y = 2.11 um to 127.49 um. The first ``VDD`` strap spans x = 2.71 to 4.31 um and the first ``VSS`` strap
x = 5.41 to 7.01 um, so a net's straps lie at its first strap plus multiples of 5.4 um. The parent's M9 mesh must
run over these straps, at the same pitch and offset in the macro's frame, to join them by overlap. A parent strap may
run over the whole height of the outline and beyond it, in the strap's open column.

The requirements allow 3% of static IR drop a rail from the ISP's bumps to the cells, and the drops of the ISP's grid
and of the block add on that path. The block takes 1% a rail, measured from these M9 pins, and leaves 2% to the
ISP's grid from the bumps to the pins. The block's share is the smaller one since its own grid reaches M9 over the
whole outline and feeds only about 80 mW, while the ISP's grid carries every block's current from the bumps.
Sign-off holds the block to 1%. The ISP's grid must hold its own drop at this block's pins to 2%, at the block's
power in the Liberty views.

Clock
=====

``clk`` is the only clock, 1.0 GHz in the functional mode and 200 MHz during scan shift. The tree inside the block
is built, and the port budgets of the interface document count from the clock's arrival at one register near the
mean arrival (the reference register). The block's own constraints take the register nearest the mean in each
session. The views name one fixed register instead (``flow/view_reference.tcl``), chosen from the final layout by
``make reference-register`` and held by the clock tree target within 5 ps of the mean at SS and FF, so that a
rebuild whose arrivals move by a picosecond names the same register and gives the same insertion. Every arc of the
Liberty views starts at the ``clk`` pin, so it includes that insertion.

The parent must balance the macro's ``clk`` pin as a sink with the insertion of the reference register, so that the
neighbours' registers see the edge when the block's port registers do. Each Liberty view gives it on ``clk`` as a
max and a min clock-tree path arc, the late and the early arrival at the reference register at that corner.
OpenROAD's clock-tree synthesis reads the max arc (the mean of its rise and fall values) unless
``-no_insertion_delay`` is given. No clock latency is set on the pin by hand.

The tree builder balances the insertion against its own estimate of the parent tree. In the trial integration on
release 1.2's views (``runs/17_release.rst``), whose parent tree keeps sink clusters within 20 um, the neighbours'
registers were 7.8 ps (SS) and 18.2 ps (FF) early of the block's reference register at the tree stage, with
placement estimates, and 35.3 ps (SS) and 7.4 ps (FF) early after routing; the boundary timing passed with both
(release 1.1's views, ``runs/14_release.rst``: 31 and 30 ps at the tree stage, 58 and 19 ps after routing). With the
builder's default cluster size, one unbuffered 220 um net to the east registers' leaf buffers spread their arrivals
over 121 ps at the tree stage, and hold at FF failed there by 46.8 ps. The parent should keep its own tree's skew
at the stream registers small and check the neighbours' arrival against the block's pin arrival plus the insertion
once its tree is routed and extracted. A tree built with ``-no_insertion_delay``, which takes the pin for any other
sink, reached the block's reference register about 390 ps (SS) and 210 ps (FF) after the neighbours (run 17's
trial), and hold failed at both corners (at ``m_axis_tready`` at SS and ``s_axis_tvalid`` at FF).

The table is written by ``make release-views`` from the release views, which come from run 16's final layout (equal
to run 17's).

.. include:: ../views/ports.rst

The registers use the rising edge only. The fall values are 8 to 40 ps higher, so a tree built by OpenROAD, which
averages rise and fall, reaches the pin up to about 20 ps early (at SS) against the rising insertion. Every view and
both SDCs name the same reference register. The clock-to-output figures are at
the table's smallest load (1.44 fF), about 15 ps below those at the 8 fF of the interface document.

Reset
=====

``rst_n`` may be asserted and released at any time against ``clk``. The block synchronises both edges, and the reset
sequence at the ports is given in the interface document. ``clk`` must run during reset.

Scan
====

The block has 12 chains of 744 scan flip-flops each, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high
shifts every chain and opens every clock gate. The two reset synchroniser flip-flops and the spare flops are outside
the chains. ``esfahan_cnr_scan_chains.txt``, written by ``make views`` from the final database, lists each chain
with its ports, its length and its cells in shift order from ``scan_in`` to ``scan_out``, each with its pins and the
inversion of its input against ``scan_in``. Every ``SDFHx1`` inverts (it has only ``QN``), so 744 inversions leave
``scan_out`` in phase with ``scan_in``. The buffers between chain cells do not invert; they are listed apart in
``build/esfahan_cnr/reports/scan_chain_repeaters.txt``, since repair places them differently from one rebuild to
the next. The shift is simulated on the final netlist by ``make scan-shift``.

Spare cells
===========

The block holds 56 groups of spare cells for metal-only fixes, spread evenly over the logic outside the SRAM row,
about 16 um apart: two inverters, two buffers, a NAND2, a NOR2, an AOI21, an OAI21, an AO22 (a 2:1 mux
with one inverter) and a scan flip-flop each, 560 in all. Their names begin with ``spare_`` and end with the kind
(``spare_g<row>_<column>_nand2``, for example). Their inputs are tied low by the group's own tie cell, their outputs
are open, and each spare flop's clock is on the clock tree. They are in the netlist and the GDS, and have no effect
on the views. The specification's Spare cells section gives the mix, the count and their placement rules.

Estimates
=========

The SRAM has only a typical timing view. Every path through an SRAM, the Liberty arcs that include one, the block's
power and its IR drop are estimates at SS and FF, and are marked so in the run records.
