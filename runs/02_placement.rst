Placement at the slow corner
============================

The flow was run from the RTL to ``3_3_place.odb`` with ``make place THREADS=8`` (synthesis, floorplan, scan swap,
power grid, global placement, chain stitching, then repair and legalization). Timing is the flow's own view:
functional constraints, slow corner (SS), placement parasitics, ideal clocks, scan flops and clock gates in, 5% OCV
derate and 30 ps of setup uncertainty.

Result
------

========================  =============================================  ==================
figure                    source                                         value
========================  =============================================  ==================
cells placed              ``reports/place.txt``                          54,527
cell area                 ``reports/place.txt``                          8,219.2 um²
utilization               ``check-targets STAGE=3_3_place``              52.5%
SLVT share                ``reports/place.txt``                          7.0% (3,844 cells)
func WNS / TNS            ``logs/3_3_place.log``                         +49.1 ps / 0
shift WNS / TNS           ``reports/3_3_place_check_shift.txt``          +241.5 ps / 0
global placement          ``logs/times.txt``                             422 to 498 s
========================  =============================================  ==================

The shift figure was +241.4 ps on the stitched database, where the CI flow check reads it.
The functional figure of the stitched database is -93.3 ps, before the repair of the last stage, which is why the
floorplan and scan targets in CI are taken after it.

Target checks
-------------

``make check-targets STAGE=3_3_place`` passed all 15 targets::

    PASS start_utilization: 49.1% (synthesized cells 7264.9 um2 and macros 8426.9 um2 over a core of 31931.4 um2), target 50% within 2 points
    PASS macro_keepout: 0 rows or cells within 2.0 um of the 6 SRAMs, placement blockages 0
    PASS macro_row: 6 fakeram_256x128 from x 2.160 to 144.480 um, row y 43.440 to 127.440 um, core top 127.440 um, MY R0 MY R0 MY R0, channels 14.000 14.000 14.000 um
    PASS scan_balance: lengths 744 744 744 744 744 744 744 744 744 744 744 744, spread 0 (limit 1)
    targets on 3_3_place: 15 checked, 0 failed

The same target set on the stitched database fails ``macro_keepout``, because cells of the unlegalized placement
still overlap the SRAM halos. CI therefore checks the targets on ``3_3_place.odb``.

Early sign-off
--------------

``signoff run signoff/esfahan_cnr.toml --early build/esfahan_cnr/3_3_place.odb`` ended SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing::

    PASS  constrained  19 of 19 items passed, 151 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed, 151 s
    figures: timed_endpoints=46796 exceptions=5 excepted_endpoints=4 max_delays_ns=0.3

Determinism
-----------

Global placement gave exactly the same instance locations with 4 and with 8 threads, and with the M9 strap pitch
at 10.8 and at 5.4 um. Stage stamps still hold the thread count, so a run at another count rebuilds every stage.

Picture
-------

.. image:: place.png

Cells and SRAMs of ``3_3_place.odb``, without supplies or taps, written by ``make image``.
