Closing run: fixed outline, tree to the mean, new limits
========================================================

A clean checkout of commit 0a8b7b8 on an empty build folder ran ``make THREADS=8 place``; the checkout was then
brought to commit f8314e4, whose only stage change is the SRAM hang in the tree stage (commits a668ef4 and
09fa5e1), and ran ``make THREADS=8 final gds`` from the tree stage on, since the stages up to placement have the
same inputs in both commits. The checkout was brought to commit b3a117b (empty ``signoff/pending``; no stage input
changed) for ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``, and to commit fe8a50d (the reserved-track target's
fix, below) while the sign-off command ran, so that the own checks that the target runs after it used the fix. Against run 5 the flow differs in:

- the floorplan writes the die as fixed numbers (the same 259.2 x 129.6 um that run 5 derived);
- the tree stage feeds each clock gate whose registers sit more than 30 ps off the mean from the free-running net
  that brings them nearest the mean (46 gates), and hangs the SRAM clock pins at a 120 ps lead in up to three
  passes (run 6).

RTL, constraints, placement settings, router settings and the grid are unchanged. The locked limits are the new
ones: the die area goal (33,580 to 33,600 um²) and the 1% static IR drop a rail.

Verdict
-------

The whole ``signoff run signoff/esfahan_cnr.toml --record -j 8`` (excerpt)::

    FAIL  electrical   7 of 13 items passed, 883 s
            fail slew/func/SS: 17 pins over; worst _77051_/A1 0.3308 ns (at most 0.32), _76997_/A1 0.3307 ns (at most 0.32)
            fail slew/func/TT: 9 pins over; worst _77051_/A1 0.3246 ns (at most 0.32), _76997_/A1 0.3244 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst _77051_/A1 0.3338 ns (at most 0.32), _76997_/A1 0.3336 ns (at most 0.32)
            fail slew/shift/SS, slew/shift/TT, slew/shift/FF: the same pins
    PASS  slack        36 of 36 items passed, 911 s
    PASS  clocks       10 of 10 items passed, 1361 s
    PASS  ir           2 of 2 items passed, 2421 s
    PASS  routing      6 of 6 items passed, 3018 s
    PASS  drc          3 of 3 items passed, 3025 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 44541 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3050 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL esfahan_cnr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the limit is an input on ``net8399``, the output of one placement buffer with about 50 loads; the
flow's own final report shows the same pins (330.8 ps at SS). The same net missed the limit in run 4, and run 5's
electrical repair after global route, 10% inside the limits, held it. In run 7 the same repair left it about 3% over
after extraction. ``make signoff`` exits with an error because of this check; the own checks pass.

Timing
------

Sign-off's figures, with extracted parasitics, 5% OCV and the SRAM's typical view at every corner, so every SRAM
path is an estimate. TNS is 0 wherever the worst slack is positive.

======  ======  ===================  ===================  ==================  ==================
mode    corner  setup WNS, run 7     setup WNS, run 5     hold WNS, run 7     hold WNS, run 5
======  ======  ===================  ===================  ==================  ==================
func    SS      +11.8 ps             +17.7 ps             +24.4 ps            +25.9 ps
func    TT      +158.7 ps            +143.1 ps            +18.2 ps            +14.5 ps
func    FF      +226.1 ps            +212.6 ps            +10.5 ps            +8.3 ps
shift   SS      +253.2 ps            +253.2 ps            +24.4 ps            +25.9 ps
shift   TT      +268.5 ps            +268.5 ps            +18.2 ps            +14.5 ps
shift   FF      +275.0 ps            +275.0 ps            +10.5 ps            +8.3 ps
======  ======  ===================  ===================  ==================  ==================

(The shift-mode setup figures are those of the ``rst_n`` path, which is timed by ``set_max_delay`` alone and did
not change.)

Clock tree
----------

==========================================  =============================  =============================
figure (flow's final report, SPEF)          run 7                          run 5
==========================================  =============================  =============================
register latency at SS                      379.8 to 485.8 ps (106.0)      393.4 to 603.5 ps (210.1)
mean insertion SS, TT, FF                   424.0, 304.8, 237.9 ps         419.3, 301.5, 235.4 ps
register latency at FF                      212.8 to 281.5 ps (68.7)       not recorded
SRAM clock pins at SS                       282.5 to 341.2 ps              362.1 to 410.2 ps
worst clock pin slew                        48.5 ps                        54.3 ps
port registers off the mean at SS           37.5 ps (limit 50)             41.2 ps
==========================================  =============================  =============================

The project's clock_tree target on ``6_final.odb`` with ``6_final.spef``::

    PASS clock_tree: register latency SS 379.8 to 485.8 ps (mean 424.0, spread 106.0, bound 160), FF 212.8 to
    281.5 ps (mean 237.9) at 8930 registers; SRAM lead over its read registers in ps (window SS 2 to 160, FF 36
    to 160): ...gen_bank[0]... 120 read registers SS 121.9 FF 65.2; ...gen_bank[1]... SS 155.0 FF 76.7;
    ...gen_bank[2]... SS 109.0 FF 59.5; ...gen_bank[3]... SS 96.4 FF 55.2; ...gen_bank[4]... SS 122.8 FF 62.1;
    ...gen_bank[5]... SS 130.0 FF 77.2; setup skew SS 343.7 ps, hold skew FF -134.2 ps, parasitics from
    6_final.spef

Every SRAM lead lies in its window at both corners; bank 1's 155.0 ps at SS is 5 ps from the high end. The
register spread at SS is 106 ps against the 160 ps bound. (``report_clock_skew`` includes the SRAM clock pins
and their lead, so its setup and hold skew are larger than the registers' spread.)

``make clock-spread`` on the final database (SPEF), against the tree stage of run 5's flow in run 6::

    registers at SS: 8930, 379.8 / 424.0 / 485.8 ps (min / mean / max), spread 106.0 ps
      free-running at SS: 56, 402.3 / 426.9 / 463.5 ps (min / mean / max)
      clock gates: 168, CLK to GCLK at SS 168, 29.9 / 33.4 / 76.2 ps (min / mean / max)
      clock gate CLK pins at SS: 168, 190.0 / 307.1 / 363.3 ps (min / mean / max)
    registers late (more than 60 ps over the mean): 12
      gen_lane\[5\].u_lane.u_stage1_gate.u_icg 10 5: 12, 484.1 / 485.1 / 485.8 ps
    worst 100 setup paths at slow: slack 11.8 / 23.9 / 30.6 ps
      capture less launch latency: 100, -36.4 / 0.4 / 45.6 ps; against the check on 51 paths, by 15.4 ps on average
    worst 100 hold paths at fast: slack 10.5 / 17.1 / 18.9 ps
      capture less launch latency: 100, -21.9 / 2.2 / 38.5 ps; against the check on 60 paths, by 11.3 ps on average

On the worst 100 setup paths the capture clock now comes earlier than the launch on 51 paths by 15.4 ps on average
(run 6's tree stage: 76 paths by 34.7 ps), and the column sequencer no longer appears among them. Twelve registers
of lane 5's first stage sit 60 ps over the mean behind a gate with five chain buffers on its path; they are the
register spread's upper end. On the hold side the spread lies between launch and capture on 60 of the worst 100
paths by 11.3 ps on average, about as before (64 by 13.0).

Layout and power
----------------

==================================  =============================================  ==================
figure                              run 7                                          run 5
==================================  =============================================  ==================
die, core                           259.2 x 129.6 um (33,592 um²), 254.88 x        the same
                                    125.28 um; goal 33,580 to 33,600 um²
utilization (cells, taps, SRAMs)    56.0%                                          55.9%
placed cells, SLVT share            61,596, 7.1% (4,369 of 61,646 counted)         61,469, 7.4%
global route overflow               0                                              0
router markers                      0 (15,515, 1,890, 1,198, 27, 2, 2, 0)          0
wire length, vias                   377,359 um, 627,636                            378,471 um, 628,797
DRC markers judged, stock rules     0, 44,541 not judged (68 of 338 windows)       0, 45,013
power at TT, workload               78.2 mW (estimate)                             78.4 mW
static IR drop, limit 1%            0.65% (4.5 mV) VDD, 0.64% (4.5 mV) VSS         0.67%, 0.64%
                                    (estimate)
coverage                            100% of lines, 98.6% of branches               the same
mutants                             27 of 30, 19 of 20 in control                  the same
==================================  =============================================  ==================

Own checks
----------

======================  ======  ==============================================================================
check                   result  lines
======================  ======  ==============================================================================
scan shift              pass    ``PASS scan_shift: 12 chains, 1504 cycles at 5.0 ns, 0 failed``; 12 x 744 flops
reset four-state        pass    ``PASS controls: ... unknown in 0 of 133 cycles from the third edge after rst_n
                                fell``; ``PASS reset_x: 135 cycles at 1.0 ns, 0 failed``
targets on 6_final      pass    17 of 17, among them ``die_outline`` (259.200 x 129.600 um, 33,592.3 um²),
                                ``reserved_tracks_empty`` (0 shapes), ``slvt_share`` (7.1%) and ``clock_tree``
======================  ======  ==============================================================================

The clock_tree target's first run on this database stopped in the reserved-track target before it: run 7's
routing holds a patch rectangle on M7 (``net9423``, 32 x 42 nm at x 70.928 um, between two reserved tracks), the
first that any run produced, and the check called the wire decoder's ``getRect``, which cannot be called from Tcl.
The check now reads the rectangle's offsets from the wire's data (commit fe8a50d), and found 0 shapes on or within
spacing of the 1,350 reserved tracks.

Damaged inputs: the die made 0.216 um taller fails ``die_outline`` (and ``reserved_blockages``, whose tracks then
stop short of the die), and the first SRAM's clock pin hung on the clock port's net fails ``clock_tree`` (lead
340.0 ps at SS and 176.5 ps at FF against the window), on a copy of this run's final database
(``make check-targets-selftest``, ``make check-targets-selftest-clock STAGE=6_final``).

Wall time and peak memory
-------------------------

=================  =========  ===========  ===================
stage              seconds    peak memory  run 5, seconds
=================  =========  ===========  ===================
1_synth            80         382 MB       87
2_3_grid           39         400 MB       49
3_1_global         442        825 MB       461
3_3_place          125        809 MB       243
4_cts              732        1.9 GB       740
5_1_grt            1,196      2.7 GB       1,554
5_2_route          11,601     24.2 GB      9,852
6_final            117        1.3 GB       64
6_report_func      370        4.1 GB       246
6_report_shift     317        3.8 GB       236
6_gds              35         1.0 GB       23
sign-off run       3,050                   about 1,900
=================  =========  ===========  ===================

Detailed routing took 19 minutes longer than in run 5; for about 20 minutes of it the continuous-integration run
and the target checks shared the machine. Router markers fell 15,515, 1,890, 1,198, 27, 2, 2, 0 (run 5: 15,555,
2,023, 1,255, 31, 0).

ECO stage
---------

``make THREADS=8 ECO=1 final gds`` ran on a copy of this run's build folder (its stamps showed every stage up to
detailed routing unchanged). The ECO stage extracted the routed parasitics and found the net
(``RSZ-0034 Found 1 slew violations``, ``RSZ-0038 Inserted 1 buffers in 1 nets``, ``RSZ-0098 No setup violations
found``, ``RSZ-0033 No hold violations found``), legalized the one new buffer and marked 2 nets to route again
(``nets to route again 2``). Its detailed route then reported ``Completing 30% with 724861 violations`` in the
first iteration, about 14 minutes in, and was stopped, as run 4's ECO was at 731,118 markers. The cause is not yet
traced; the stage is listed as not working on a real change.

Picture
-------

.. image:: final.png

Routed layout of ``6_final.odb`` without supplies and fill.
