Runs
====

Each row is a run that decided something. Its record holds the report lines it rests on. Figures at the slow
corner are in the flow's own view unless the row says the sign-off command gave them.

====  ==========  =======================================  ============================================================  =======================================
run   commit      what                                     result                                                        record
====  ==========  =======================================  ============================================================  =======================================
1     b8a1fb3     trial synthesis for N = 12, 16, 20, 24   N = 20 kept, 51,544 cells and 8,930 flip-flops                ``01_trial_synthesis.rst``
2     29966d9     flow to ``3_3_place.odb``                func WNS +49.1 ps, shift +241.5 ps, 15 of 15 targets pass     ``02_placement.rst``
3     29966d9     clock tree and global route              no overflow, setup +7.5 ps, hold met at SS and FF (flow)      ``03_global_route.rst``
4     c9ca201     detailed route, GDS, full sign-off       SIGNOFF FAIL: drc M9.L.1 (38), slew at FF (7 pins); 26 pass    ``04_first_signoff.rst``
5     0a63997     rebuild with longer M9 straps, sign-off  SIGNOFF PASS, 29 checks; own clock_tree target fails          ``05_signoff_clean.rst``
6     1e23f80     fixed outline; clock spread at the tree  three late gates make the spread (180 ps); gates to the mean  ``06_clock_spread.rst``
                  stage, trial of gates to the mean        cut it to 97 ps in a trial
7     f8314e4     closing run with the new limits          SIGNOFF FAIL: slew on net8399 (21 pins at FF); 27 pass; own   ``07_closing.rst``
                                                           checks pass (spread 106 ps, SRAM leads in window); ECO route
                                                           floods with markers
8     864a9df,    closing and release run: slew margin     SIGNOFF PASS, 30 checks, release bars; own checks pass;       ``08_release.rst``
      3525d0b     25% at global route; views and abstract  worst slew 274.7 ps; views equal to the rebuilt ones
9     8cc9230+    trial integration on the release views   FAIL: 11 markers, 255 of 256 bus nets, M9 past strap ends;    ``09_trial_integration.rst``
                                                           boundary timing passes; tree not balanced to the insertion
10    b14a091,    open M9 strap columns; trial scripts;    development trial on run 8's views: PASS; clean rebuild       ``10_release.rst``
      33d5b4b     clean rebuild, release run and trial     equal to run 8 up to placement, one mirrored cell apart at
                  integration on the release views         the tree; SIGNOFF PASS, 30 checks, release bars, own checks
                                                           pass; trial integration PASS, 0 markers, insertion control
11    a0337ef     release 1.1 layout run: pins on tracks,  routed clean (0 markers), but a loop of two clock buffers     ``11_layout.rst``
                  spare cells; coupling, views and trial   left 18 registers unclocked; not released. Coupling: setup
                  on stock tracks on its final database    -0.7 ps, hold -10.1 ps with the buses; trial on stock
                                                           tracks 256 of 256 with CUGR, item f fails at FF
12    e6783be,    release 1.1 layout run; IR fix by an     routed clean; sign-off failed only IR (VSS 1.03%); with the   ``12_layout.rst``
      e2bec8a     ECO stage; coupling, ECO rehearsal and   ECO stage that moves two clock buffers: SIGNOFF PASS, 30
                  trial on its views                       checks, own checks pass; coupling met (+11.8/+11.4 ps);
                                                           ECO rehearsal SIGNOFF PASS; trial: a to e pass, f fails
13    23def7d,    release 1.1's first release run, clean   parted from run 12 at the tree stage (one mirrored cell);      ``13_release.rst``
      8e0f028,    clone, empty build folder; trial with    SIGNOFF FAIL on rebuilt alone (Liberty views), 29 passed,
      d5f5c7a     20 um sink clusters; views retaken       own checks pass; trial on run 12's views: PASS
14    d5f5c7a     release 1.1 release run on the retaken   SIGNOFF PASS, 30 checks, release, rebuilt 7 of 7 without      ``14_release.rst``
                  views, clean clone; record run; trial    taking the views again; own checks pass; repeats run 13;
                  integration on the committed views       record run SIGNOFF PASS; trial integration PASS
15    d4d5881     release 1.2 layout run: rail end stacks  SIGNOFF FAIL: drc (M8 pieces at 96 nm), hold -2.1 ps at FF,    ``15_layout.rst``
                  and M8 pieces, mirroring in its own      rebuilt; IR passes without the named-buffer stage; grid
                  session; stage repeats, coupling bound   runs 2.4 of 4.2 um; every stage repeats; coupling bound:
                                                           setup -5.5 ps (trunk), +4.1 ps with its tracks quiet
16    2ad681b,    release 1.2 layout run with M8 pieces    SIGNOFF FAIL on rebuilt alone (views not yet taken), 29       ``16_layout.rst``
      5f61434     at minimum width, hold ECO (12 ps);      passed, own checks pass; setup +16.2, hold +6.6 ps; views
                  ECO rehearsal on its final database      taken; ECO rehearsal SIGNOFF PASS; coupling bound: hold
                                                           +1.1 ps, setup -11.7 ps (clock nets)
17    f67f57d     release 1.2 release run, clean clone;    SIGNOFF PASS, 30 checks, release, rebuilt 7 of 7 without      ``17_release.rst``
                  record run; trial integration; coupling  taking the views again; all 13 stage databases equal to run
                  on its layout; coupling fix trials on    16's in content, GDS and netlist equal byte for byte; own
                  copies of run 16                         checks pass; record run SIGNOFF PASS; trial PASS; coupling
                                                           as run 16; root buffer at the clk pin: setup bound -7.3 ps
18    8e7be4c,    release 1.3 first layout run: clock      routed clean; setup -1.3 ps, register spread 167.0 ps over    ``18_layout.rst``
      6e4d4f9     input buffer, gates over their           the 160 ps bound, input buffer unpowered (fixed in 6e4d4f9);
                  registers, 25 ps setup kept to the ECO;  not released. Coupling: bus loss 11.4 ps (26.4 before),
                  release 1.2 rebuilt; coupling by layer   setup -13.6 ps, hold +2.0 ps; trunk on M3/M4 trials fail at
                                                           global route (-280, -326 ps)
19    4e141f4     release 1.3 second layout run: clock     routed clean; spread 129.5 ps, port skew 34.7 ps; setup       ``19_layout.rst``
                  balancing fixed (stale arrivals, one     -14.4 ps (window to lane stage 1 paths), hold met; tree and
                  pass) and sized gates; tree and global   grt repeats equal; coupling -26.2 / hold -2.4 ps, planted
                  route stages repeated 4 times each       check failed; not released
20    d475d45     ECO stage repairs setup by sizing,       setup +6.7 ps SS, hold +2.1 ps FF (sign-off); routed clean;   ``20_layout.rst``
                  threshold and pin swaps before hold, on  SIGNOFF FAIL on rebuilt alone (release 1.2's views), its
                  run 19's routed layout; record renewed;  items then listed as pending (open); reference register
                  reference register chosen again          chosen again, own checks 19 of 19 targets
====  ==========  =======================================  ============================================================  =======================================
