First pass to GDS and sign-off
==============================

The database of run 3 was routed in detail (``make THREADS=8 final gds``), filled, streamed, and judged by the
whole ``signoff run signoff/esfahan_cnr.toml --record -j 8``. The project's own checks ran on the same final
database and netlist. The flow files are those of commit c9ca201 (``finish.tcl`` fills with each threshold voltage's
fillers); no ECO round was taken.

Verdict
-------

The run ended SIGNOFF FAIL with 26 checks passed, 6 not applicable and two failed::

    FAIL  electrical   11 of 13 items passed, 463 s
            fail slew/func/FF: 7 pins over; worst _77051_/A1 0.3211 ns (at most 0.32), _76997_/A1 0.321 ns (at most 0.32)
            fail slew/shift/FF: 7 pins over; worst _77051_/A1 0.3211 ns (at most 0.32), _76997_/A1 0.321 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed, 1793 s
            fail rule/M9.L.1: 38 of 'Minimum feature length of M9 : 40nm' at (130.04, 2.15) in esfahan_cnr, ...
    SIGNOFF FAIL esfahan_cnr (not signed off): 26 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both now stand in ``signoff/pending`` with their figures. ``signoff run --only electrical`` on the same database
then gave ``OPEN  electrical   11 of 13 items passed``; drc was not run again.

The seven slew misses are the inputs of one 50-load net driven by a placement repair buffer (``place8399``,
BUFx6f), just over the fast corner's 320 ps limit once the routed parasitics are extracted. The M9 markers are
11 nm slivers at the bottom core rail, where the M9 enclosure of the grid's rail stacks (VIA89 centred at
y = 2.16 um) reaches below the end of the M9 straps at y = 2.151 um. A first change of the grid script left out every
stack whose M9 via cover would not lie inside its strap (147 of 27,955 on the grid stage, 0 after). It cut the top
and bottom core rails off the grid, and the CI grid check failed with ``PSM-0069 Check connectivity failed on VSS``,
so the change was reverted. The script now lengthens each such strap by a box over the stack instead; on the grid
stage every M9 via cover then lies inside its strap, and the CI flow, grid check included, passes with it. The new
grid has not been routed or judged by sign-off yet.

An ECO round (``make ECO=1 final``) was then started on ``5_2_route.odb``. Its electrical repair found the one net
and inserted one buffer, but its hold repair, with the flow's 20 ps margin against extracted parasitics, inserted
339 hold buffers, and 657 nets were rerouted. Its detailed route read 731,118 markers at 40% of the first iteration
after 16 minutes and was stopped. The cause was not found in this run; the round needs a hold margin that matches
sign-off's and a look at why the untouched routing was not taken as clean.

Timing
------

Sign-off's figures, with extracted parasitics, 5% OCV, and the SRAM's typical view at every corner (so every SRAM
path is an estimate). TNS is 0 wherever the worst slack is positive.

======  ======  ===========  ============
mode    corner  setup WNS    hold WNS
======  ======  ===========  ============
func    SS      +10.0 ps     +25.4 ps
func    TT      +142.4 ps    +13.9 ps
func    FF      +210.6 ps    +8.0 ps
shift   SS      +253.2 ps    +25.4 ps
shift   TT      +268.5 ps    +13.9 ps
shift   FF      +275.0 ps    +8.0 ps
======  ======  ===========  ============

Clock: mean insertion 419.7 ps at SS, 301.9 ps at TT and 235.7 ps at FF; skew over all registers 197 ps at SS;
worst clock pin slew 54.9 ps (limit 60 ps at TT). The clocks check passed, with every register on a port path
inside its window of the mean arrival.

Layout and power
----------------

==================================  =============================================
figure                              value
==================================  =============================================
die, core                           259.2 x 129.6 um (33,592 um²), 254.88 x 125.28 um
utilization (cells, taps, SRAMs)    55.9%
placed cells, SLVT share            61,480, 7.5% (4,589)
global route overflow               0
router markers after detailed route 0 (15,889, 2,095, 1,143, 28, 3, 3, 0)
wire length, vias                   378,593 um, 629,500
DRC markers judged, stock rules     38 (M9.L.1), 45,053 not judged
power at TT, workload               78.4 mW, of which SRAMs 41.0 mW (estimate)
static IR drop                      0.66% (4.6 mV), limit 3% (estimate)
==================================  =============================================

Own checks
----------

======================  ======  ==============================================================================
check                   result  lines
======================  ======  ==============================================================================
scan shift              pass    ``PASS scan_shift: 12 chains, 1504 cycles at 5.0 ns, 0 failed``; 12 x 744 flops
reset four-state        pass    ``PASS controls: ... unknown in 0 of 133 cycles from the third edge after rst_n fell``
targets on 6_final      1 fail  15 pass; ``FAIL clock_tree: insertion 393.0 to 603.2 ps at 8930 registers ...,
                                SRAM clock pins 374.2 373.3 363.2 380.6 373.0 413.2 ps``
======================  ======  ==============================================================================

The clock tree target wants the SRAM clock pins inside the registers' range, but the tree clocks each SRAM about
80 ps ahead of its read registers on purpose. The target first stopped with a Tcl error on the router's wire rules
(``getLayerRule`` on a layer rule) and was corrected before this result.

Wall time and peak memory
-------------------------

=================  =========  ===========
stage              seconds    peak memory
=================  =========  ===========
4_cts              842        1.8 GB
5_1_grt            1,453      2.7 GB
5_2_route          10,466     24.1 GB
6_final            55         1.3 GB
6_report_func      229        4.1 GB
6_report_shift     213        3.8 GB
6_gds              22         1.0 GB
sign-off run       about 1,850
=================  =========  ===========

Front-end stages in the clean CI run: synthesis 89 s (378 MB), grid 40 s (400 MB), global placement 551 s
(826 MB), placement repair 180 s (809 MB). Detailed routing dominates, with 2.9 hours on 8 threads, most of it in
the first two iterations.

Picture
-------

.. image:: final.png

Routed layout of ``6_final.odb`` without supplies and fill.
