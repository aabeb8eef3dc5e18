Run 20: setup repair in the ECO stage
=====================================

Run 20 is the layout that the flow on main builds at commit d475d45. The stages up to detailed routing were built
with ``make THREADS=8 signoff`` from a clean checkout of 06bae22 on a build folder that began empty; d475d45 changes
only the ECO stage, so those stages were copied into a clean clone of d475d45, whose ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` then ran the ECO, final, view and sign-off stages and renewed ``runs/signoff.csv``.

What changed from run 19
------------------------

The ECO stage (``flow/eco.tcl``) repairs setup before hold: ``repair_timing -setup`` on the routed parasitics with
an 8 ps margin, by sizing, threshold swaps and pin swaps alone (no buffering, cloning or buffer removal, whose new
nets would carry no parasitics in that session). Hold repair follows as before (12 ps margin, 25 ps of setup kept).

Results
=======

The routed database reads as run 19's: the ECO's log gives setup -14.0 ps, TNS -37.9 ps, and 500 paths within
50 ps of setup on 3,342 nets before the change, as in run 19. Its detailed route took 2 h 51 min (peak 25.3 GB),
half an hour of it beside a second detailed route of the same stage that was stopped.

ECO log (``5_3_eco_edit``)::

    routed wns -14.0 ps tns -37.9 ps
    [INFO RSZ-0094] Found 18 endpoints with setup violations.
    [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
    [INFO RSZ-0043] Swapped pins on 4 instances.
    after setup repair wns 8.1 ps tns 0.0 ps
    [INFO RSZ-0032] Inserted 59 hold buffers.
    cells added, moved or resized 72, nets to route again 1686 (1527 of them beside a changed cell)

The ECO route ended with 0 markers (41 min). Final stage (flow's reports, ``6_final``)::

    clk slow sinks 8985 insertion_min_ps 434.1 insertion_mean_ps 508.4 insertion_max_ps 563.1 skew_ps 129.0
    clk fast macro_arrival_ps 238.1 218.6 255.1 227.9 225.2 222.2
    clk slow port_registers 134 port_skew_ps 34.6
    cells 63419 buffers 7693 slvt_share 0.094
    utilization 0.567 fill_um2 12400.4
    drc_violations 0

The flow's worst func setup path at SS (+6.7 ps) still runs from ``center_patch[61]`` to a lane's stage 1
register (``gen_lane[5].u_lane.distance_rows[675]``); the worst hold path at FF has +2.1 ps.

.. image:: 20_final.png

``runs/20_final_image.tcl`` writes the picture from the final database.

Sign-off
--------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` (sign-off about 33 minutes, partly beside CI) ended::

    SIGNOFF FAIL esfahan_cnr (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=9543.2 wire_length_um=3.8449e+05 power_mw=79.852 period_ns=1 setup_slack_ns=0.006659 hold_slack_ns=0.002144 ...

Sign-off's slack figures: setup +6.7 ps at SS, +158.9 ps at TT, +228.2 ps at FF in func; hold +23.0 ps at SS,
+21.5 ps at TT, +2.1 ps at FF. Rebuilt failed on five of its eight items, because the committed views are release
1.2's, taken from run 16's layout::

    fail views/esfahan_cnr_FF.lib: 405 entries differ ... esfahan_cnr/clk/capacitance (14.1612 against 2.9196), esfahan_cnr/clk/timing/cell_rise/values (212.22767 against 261.94585) ...
    fail views/esfahan_cnr_SS.lib: 407 entries differ ... esfahan_cnr/clk/capacitance (13.3178 against 2.4979), esfahan_cnr/clk/timing/cell_rise/values (361.71355 against 453.26454) ...
    fail views/esfahan_cnr_TT.lib: 404 entries differ ... esfahan_cnr/clk/capacitance (13.6470 against 2.6625), esfahan_cnr/clk/timing/cell_rise/values (267.09365 against 332.22658) ...
    fail views/esfahan_cnr_scan_chains.txt: differs from build/esfahan_cnr/views/esfahan_cnr_scan_chains.txt
    fail views/esfahan_cnr_checksums.txt: differs from build/esfahan_cnr/views/esfahan_cnr_checksums.txt

These five items are listed in ``signoff/pending``, since the views are taken again only for a layout that is
released. The recorded figures (``runs/signoff.csv``) are this run's. Run again on its own output folders with the
pending rows and the renewed record in place: ``--only rebuilt,record`` read rebuilt as open on the five rows
(record gave an error there, with no figure from the checks that ran), and ``--only slack,record`` passed both
(record 4 of 4).

``make own-checks``: ``check-targets STAGE=6_final`` passed 18 of 19 targets; ``clock_tree`` failed on the views'
reference register alone (``gen_lane[19].u_lane.stage3_cr_triple[11]``, chosen on run 15's layout, -6.9 ps from the
mean at SS against a goal of 5 ps), with the spread at 129.0 ps (bound 160), the SRAM leads at FF 44.4 to 79.6 ps
(window 36 to 160) and the spare flops 55 of 55 below the root buffer. The scan shift simulation (12 chains, 0 failed), the four-state reset simulation (0 of 133 cycles
unknown), the abstract check and the rail runs (longest 2.4 um of 4.2) passed.

``make reference-register`` on the final database ranked ``u_window.column_luma[389]`` first (0.31 ps from the mean
at worst over SS, TT and FF), and ``flow/view_reference.tcl`` names it. ``make -j3 views`` then rebuilt the Liberty views and SDCs. On
the same build, ``make check-targets STAGE=6_final`` passed 19 of 19 targets (reference register -0.1 ps at SS,
+0.2 ps at FF from the mean), and ``--only rebuilt`` read open on seven items: the three Liberty views (clk
insertion 462.1, 334.4 and 261.1 ps rise at SS, TT and FF, against release 1.2's 361.7, 267.1 and 212.2 ps), both
SDCs (their reference pin), the scan chains and the checksums, each listed in ``signoff/pending``. The LEF
is equal to release 1.2's.

``make THREADS=8 signoff`` in the checkout at d67e1ca (these files committed) on run 20's build, which ran no stage again
(the views recipe copies its files each time)::

    OPEN  rebuilt      1 of 8 items passed, 0 s
    SIGNOFF OPEN esfahan_cnr (not signed off): 29 passed; open: rebuilt; not applicable: frozen, antenna, levels, faults
    targets on 6_final: 19 checked, 0 failed

The record check passed against the renewed ``runs/signoff.csv``, the scan shift, reset, abstract and rail run
checks passed, and make exited 0.

Not run on run 20: ``make coupling``, the stage repeats, ``make clock-spread`` and the trial integration.
