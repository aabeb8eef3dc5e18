=============================
Esfahan-CNR integration notes
=============================

Esfahan-CNR is delivered as a flat hard macro with its own power grid up to M9. Each ISP pipe places one instance.
The views below are built by ``make views`` from the final database into ``build/esfahan_cnr/views``.

=========================  ===================================================================================
view                       contents
=========================  ===================================================================================
``esfahan_cnr.gds``        the routed layout with fill. The SRAM cells are empty and are replaced by the memory
                           compiler's layout at the top.
``esfahan_cnr.lef``        abstract of the outline, pins and obstructions, M1 to M9
``esfahan_cnr_SS.lib``     timing model at the slow corner, written from the extracted block alone
``esfahan_cnr_TT.lib``     timing model at the typical corner
``esfahan_cnr_FF.lib``     timing model at the fast corner
``esfahan_cnr.v``          netlist without fill and tap cells
``esfahan_cnr.spef``       parasitics of the final layout
``esfahan_cnr_func.sdc``   the functional constraints as the block reads them
=========================  ===================================================================================

Each Liberty view is written in a session that holds only its own corner, because a session with several corners
gives the fast view the slow clock-to-output. The models are written without the inputs' driving cell, since the
timing model would otherwise count it into every arc. The SRAM has only a typical timing view, so every arc that
passes through an SRAM is an estimate at SS and FF.

From the final database of run 5 the abstract is 60 MB and each Liberty view about 83 kB. The clock-to-output of
``m_axis_tvalid`` in the views is 680 ps at SS, 488 ps at TT and 377 ps at FF at the smallest load, clock insertion
included.

Outline and pins
================

The outline is 259.2 x 129.6 um with the core 2.16 um inside it. The stream enters on the west edge below the SRAM
row and leaves on the east edge, and ``clk``, ``rst_n`` and the scan ports are on the south edge. The north edge has
no pins. Signal pins and wiring use M2 to M7.

One M7 track in three, over the whole outline, carries no shape of the block and is left for the ISP's frame-buffer
buses passing over it. The abstract gives the block's own shapes as obstructions, each widened by one minimum
spacing, so the reserved tracks stay free in it.

Supplies
========

``VDD`` and ``VSS`` are block pins on the M9 straps, 1.6 um wide at a 5.4 um pitch for each net. The top must reach
them from its own M9 mesh or bumps. The requirements allow 3% of static IR drop a rail from the ISP's bumps to the
cells, and the drops of the ISP's grid and of the block add on that path. The block takes 1% a rail, measured from
these M9 pins, and leaves 2% to the ISP's grid from the bumps to the pins. The block's share is the smaller one since
its own grid reaches M9 over the whole outline and feeds only about 80 mW, while the ISP's grid carries every block's
current from the bumps. Sign-off holds the block to 1%; the ISP's grid must hold its own drop at this block's pins
to 2%, at the block's power in the Liberty views.

Clock and reset
===============

``clk`` is the only clock, 1.0 GHz in the functional mode and 200 MHz during scan shift. The tree inside the block
is built, so the top sees the insertion delay of the timing models. In run 5 the mean insertion at the registers is
419 ps at SS, 302 ps at TT and 235 ps at FF. The port budgets of the interface document count
from the mean arrival of the clock at the block's registers, and the top must balance its own registers to that mean.

``rst_n`` may be asserted and released at any time against ``clk``. The block synchronises both edges, and the reset
sequence at the ports is given in the interface document. ``clk`` must run during reset.

Scan
====

The block has 12 chains of 744 scan flip-flops each, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high
shifts every chain and opens every clock gate. The two reset synchroniser flip-flops are outside the chains. The
chain order and each chain's inversion are written to ``build/esfahan_cnr/reports/scan_chains.txt`` by the scan
stitching stage, and the shift is simulated on the final netlist by ``make scan-shift``.
