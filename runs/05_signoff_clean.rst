Second pass to GDS and sign-off
===============================

The whole flow was rebuilt from synthesis on an empty build folder (``make THREADS=8 signoff SIGNOFF_FLAGS=--record``)
with two changes against run 4, both at commit 0a63997:

- the grid script lengthens each M9 strap by a box over the rail via stacks at its ends (commit f842ef4), so that
  no M9 via cover of the edge rails lies outside a strap;
- the electrical repair after global route works to 10% inside the slew and capacitance limits, where run 4
  repaired to the limits themselves.

Everything else (RTL, constraints, floorplan, tree, router settings) is unchanged. No ECO round was taken.

Verdict
-------

The first sign-off run, with the three sign-off rows of run 4 still in ``signoff/pending``, failed only because
nothing failed under them any more::

    FAIL  electrical   13 of 15 items passed, 563 s
            fail pending/slew/func/FF: nothing fails under the pending row esfahan_cnr:electrical:slew/func/FF: remove the row
            fail pending/slew/shift/FF: nothing fails under the pending row esfahan_cnr:electrical:slew/shift/FF: remove the row
    FAIL  drc          3 of 4 items passed, 1837 s
            fail pending/rule/M9.L.1: nothing fails under the pending row esfahan_cnr:drc:rule/M9.L.1: remove the row
            note: 45013 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL esfahan_cnr (not signed off): 26 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

That run wrote ``runs/signoff.csv`` (``--record``). The three rows were removed, and the whole
``signoff run signoff/esfahan_cnr.toml -j 8`` was repeated on the same database (excerpt)::

    PASS  electrical   13 of 13 items passed, 547 s
    PASS  slack        36 of 36 items passed, 556 s
    PASS  clocks       10 of 10 items passed, 1049 s
    PASS  ir           2 of 2 items passed, 1132 s
    PASS  routing      6 of 6 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 1864 s
    PASS  mutants      2 of 2 items passed, 1905 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS esfahan_cnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that are not applicable have nothing to judge in this block: it freezes nothing, the kit has no
antenna rules, no committed view is compared, there is no hardened sub-block, and no project fault is listed.

The global-route repair found the nets that run 4 missed (``RSZ-0034 Found 6 slew violations``,
``RSZ-0038 Inserted 8 buffers in 6 nets``), and sign-off's electrical check now reads no pin over a limit at any
corner. The deck found no M9.L.1 marker.

Timing
------

Sign-off's figures, with extracted parasitics, 5% OCV and the SRAM's typical view at every corner, so every SRAM
path is an estimate. TNS is 0 wherever the worst slack is positive.

======  ======  ===========  ============
mode    corner  setup WNS    hold WNS
======  ======  ===========  ============
func    SS      +17.7 ps     +25.9 ps
func    TT      +143.1 ps    +14.5 ps
func    FF      +212.6 ps    +8.3 ps
shift   SS      +253.2 ps    +25.9 ps
shift   TT      +268.5 ps    +14.5 ps
shift   FF      +275.0 ps    +8.3 ps
======  ======  ===========  ============

The worst setup path at SS runs inside lane 5, from a distance row register to its stage-2 distance register. The
worst hold path at FF is a scan path into an SRAM read register of bank 3.

Clock: mean insertion 419.3 ps at SS, 301.5 ps at TT and 235.4 ps at FF; skew over all registers 197 ps at SS;
worst clock pin slew 54.3 ps at TT (limit 60 ps). Port registers lie within 41.2 ps of the mean at SS (limit 50 ps).

Layout and power
----------------

==================================  =============================================
figure                              value
==================================  =============================================
die, core                           259.2 x 129.6 um (33,592 um²), 254.88 x 125.28 um
utilization (cells, taps, SRAMs)    55.9%
placed cells, SLVT share            61,469, 7.4% (4,539)
global route overflow               0
router markers after detailed route 0 (15,555, 2,023, 1,255, 31, 0)
wire length, vias                   378,471 um, 628,797
DRC markers judged, stock rules     0, 45,013 not judged (68 of 338 windows)
power at TT, workload               78.4 mW, of which SRAMs 41.0 mW (estimate)
static IR drop                      0.67% (4.7 mV) on VDD, 0.64% on VSS, limit 3% (estimate)
coverage                            100% of lines, 98.6% of branches
mutants                             27 of 30, 19 of 20 in control
==================================  =============================================

Own checks
----------

======================  ======  ==============================================================================
check                   result  lines
======================  ======  ==============================================================================
scan shift              pass    ``PASS scan_shift: 12 chains, 1504 cycles at 5.0 ns, 0 failed``; 12 x 744 flops
reset four-state        pass    ``PASS controls: ... unknown in 0 of 133 cycles from the third edge after rst_n fell``
targets on 6_final      1 fail  15 pass; ``FAIL clock_tree: insertion 393.4 to 603.5 ps at 8930 registers (early
                                from 333.2), SRAM clock pins 373.9 373.1 362.1 380.7 373.8 410.2 ps``
======================  ======  ==============================================================================

The clock tree target still fails on the SRAMs' 80 ps clock lead, as in run 4, and stays listed in
``signoff/pending``. The other targets pass, among them ``reserved_tracks_empty`` (0 shapes on or within spacing of
the 1,350 reserved M7 tracks), ``slvt_share`` (7.4%) and ``scan_balance`` (12 chains of 744). ``make signoff``
therefore exits with an error although the sign-off command itself does not fail.

Wall time and peak memory
-------------------------

=================  =========  ===========
stage              seconds    peak memory
=================  =========  ===========
1_synth            87         374 MB
2_3_grid           49         400 MB
3_1_global         461        826 MB
3_3_place          243        808 MB
4_cts              740        1.8 GB
5_1_grt            1,554      2.7 GB
5_2_route          9,852      23.9 GB
6_final            64         1.3 GB
6_report_func      246        4.1 GB
6_report_shift     236        3.8 GB
6_gds              23         1.0 GB
sign-off run       about 1,900
=================  =========  ===========

The stages not listed (synthesis database, floorplan, scan swap, chain stitching) take under 5 s each. The whole
rebuild took about 3 hours 50 minutes, of which detailed routing took 2 hours 44 minutes.

ECO stage
---------

The reworked ECO stage (no hold margin, routing skipped when no net changes) was run once on this run's
``5_2_route.odb`` in a scratch folder, on 4 threads. It found no slew, setup or hold miss (``RSZ-0098 No setup
violations found``, ``RSZ-0033 No hold violations found``), moved no cell and rerouted no net. Its incremental
detailed route was therefore not exercised, and remains untested on a real change.

Picture
-------

.. image:: final.png

Routed layout of ``6_final.odb`` without supplies and fill.
