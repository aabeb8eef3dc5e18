Closing and release run
=======================

A clean checkout of commit 8747a1d on an empty build folder ran ``make THREADS=8 route``. Before the global route
stage started, the checkout was brought to commit 864a9df, whose only stage change is the slew margin of the
electrical repair at global route (below); synthesis to the tree stage have the same inputs in both commits, and
their stamps were not renewed. After detailed routing the checkout was brought to commit 3960c24 (views, abstract
and their checks, no stage input before the final stage changed) for ``make THREADS=8 -j3 final gds views``, then
to commit 3525d0b (the release views from this layout under ``views/``, empty ``signoff/pending``) for the two
sign-off runs, which ran side by side on the same build folder:

- ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` in that checkout: the release run, which compares its figures
  with the record of run 7 and builds the views before the sign-off run;
- ``signoff run signoff/esfahan_cnr.toml --record`` in a second checkout of 3525d0b, with its own output folder,
  since the command does not record and release in one run. Its record is ``runs/signoff.csv``.

Against run 7 the flow differs only in the electrical repair at global route, whose slew margin went from 10% to
25%. Run 7's estimate at that stage gave ``net8399`` 285.0 ps, and extraction then read 333.8 ps. Over the 9,363
load pins above 150 ps in run 7, extraction read up to 1.28 times the global-route estimate (1.21 above 220 ps,
median 0.95), so a 25% margin (240 ps) leaves room for that ratio. The repair found 19 slew misses at the new
margin (``RSZ-0034 Found 19 slew violations``, ``RSZ-0038 Inserted 28 buffers in 18 nets``), against 7 and 8
buffers in run 7.

Verdict
-------

The release run (excerpt)::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 962 s
    PASS  slack        36 of 36 items passed, 975 s
    PASS  clocks       10 of 10 items passed, 1476 s
    PASS  ir           2 of 2 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 2756 s
            note: the deck ran on 68 of the die's 338 windows; --seed draws others
            note: 45037 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 2768 s
    PASS  mutants      2 of 2 items passed, 2885 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS esfahan_cnr: 30 passed; not applicable: frozen, antenna, levels, faults

The record run ended ``SIGNOFF PASS esfahan_cnr: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` in 2,873 s and wrote the 14 figures of ``runs/signoff.csv``. The electrical check's worst slew is now
274.7 ps at SS (``_63389_/A1``) and 251.7 ps at FF, against 333.8 ps on ``net8399`` in run 7. ``rebuilt`` found
the three Liberty views, the abstract and both SDCs under ``views/`` equal to the ones built from this layout.

Timing
------

Sign-off's figures, with extracted parasitics, 5% OCV and the SRAM's typical view at every corner, so every SRAM
path is an estimate. TNS is 0 wherever the worst slack is positive.

======  ======  ===================  ===================  ==================  ==================
mode    corner  setup WNS, run 8     setup WNS, run 7     hold WNS, run 8     hold WNS, run 7
======  ======  ===================  ===================  ==================  ==================
func    SS      +10.6 ps             +11.8 ps             +28.1 ps            +24.4 ps
func    TT      +160.2 ps            +158.7 ps            +15.1 ps            +18.2 ps
func    FF      +226.8 ps            +226.1 ps            +8.7 ps             +10.5 ps
shift   SS      +253.2 ps            +253.2 ps            +28.1 ps            +24.4 ps
shift   TT      +268.5 ps            +268.5 ps            +15.1 ps            +18.2 ps
shift   FF      +275.0 ps            +275.0 ps            +8.7 ps             +10.5 ps
======  ======  ===================  ===================  ==================  ==================

Clock tree
----------

The project's clock_tree target on ``6_final.odb`` with ``6_final.spef``::

    PASS clock_tree: register latency SS 380.2 to 486.6 ps (mean 422.6, spread 106.4, bound 160), FF 213.0 to
    275.7 ps (mean 236.7) at 8930 registers; SRAM lead over its read registers in ps (window SS 2 to 160, FF 36
    to 160): ...gen_bank[0]... SS 122.3 FF 64.5; ...gen_bank[1]... SS 142.6 FF 65.5; ...gen_bank[2]... SS 109.5
    FF 59.1; ...gen_bank[3]... SS 96.6 FF 54.5; ...gen_bank[4]... SS 123.5 FF 62.8; ...gen_bank[5]... SS 119.4
    FF 67.6

Sign-off's clocks check: worst clock slew 46.3 ps, port registers within 37.5 ps of the mean at SS (limit 50).

Layout and power
----------------

==================================  =============================================  ==================
figure                              run 8                                          run 7
==================================  =============================================  ==================
die, core                           259.2 x 129.6 um (33,592 um²), 254.88 x        the same
                                    125.28 um; goal 33,580 to 33,600 um²
utilization (cells, taps, SRAMs)    56.0%                                          56.0%
placed cells, SLVT share            61,595, 7.1%                                   61,596, 7.1%
router markers                      0 (15,638, 2,012, 1,371, 53, 0)                0
wire length, vias                   377,409 um, 628,131                            377,359 um, 627,636
DRC markers judged, stock rules     0, 45,037 not judged (68 of 338 windows)       0, 44,541
power at TT, workload               78.2 mW (estimate)                             78.2 mW
static IR drop, limit 1%            0.65% (4.53 mV) VDD, 0.64% (4.50 mV) VSS       0.65%, 0.64%
                                    (estimate)
mutants                             27 of 30, 19 of 20 in control                  the same
==================================  =============================================  ==================

Own checks
----------

After the release run, ``make signoff`` ran the project's own checks on the final database and netlist:
17 of 17 targets pass (among them ``die_outline``, ``reserved_tracks_empty`` with 0 shapes and ``clock_tree``
above), the scan shift simulation (12 x 744 flops), the four-state reset simulation and the abstract's check
against the database. ``make signoff`` exited 0.

Wall time and peak memory
-------------------------

=================  =========  ===========  ===================
stage              seconds    peak memory  run 7, seconds
=================  =========  ===========  ===================
1_synth            68         370 MB       80
3_1_global         424        825 MB       442
3_3_place          160        809 MB       125
4_cts              763        1.9 GB       732
5_1_grt            1,202      2.7 GB       1,196
5_2_route          9,608      24.5 GB      11,601
6_final            54         1.3 GB       117
6_report_func      240        4.1 GB       370
7_views_SS         109        1.5 GB       not run
7_abstract         8          0.7 GB       not run
sign-off, release  about 2,900             3,050
=================  =========  ===========  ===================

The two sign-off runs and a trial integration shared the machine, so their times are longer than alone.

Picture
-------

.. image:: final.png

Routed layout of ``6_final.odb`` without supplies and fill.
