Clock spread at the tree stage
==============================

The flow of commit 1e23f80 (run 5's flow with the outline written as fixed numbers, which gives the same floorplan:
``die_um 259.200 x 129.600``, ``utilization 0.491``) was rebuilt from synthesis on an empty build folder with
``make THREADS=8 final gds``. It was stopped in detailed routing, once the analysis below had led to a change of the
tree stage; its databases up to global routing are those of run 5's flow. ``make clock-spread SPREAD_STAGE=4_cts``
(``flow/clock_spread.tcl``) read its tree stage with the slow and fast views and parasitics estimated from placement.
Latency is the midpoint of early and late clock arrival, as the port budgets take it. The same script was then run on
a trial of the changed tree stage on the same placed database.

Where the spread comes from
---------------------------

At the tree stage the registers' latency ran from 397.1 to 577.2 ps at SS (mean 450.0, spread 180.1 ps), and at
global route from 402.6 to 596.2 ps (193.7 ps). Run 5's final layout read 393.4 to 603.5 ps with extracted
parasitics. Excerpt::

    registers at SS: 8930, 397.1 / 450.0 / 577.2 ps (min / mean / max), spread 180.1 ps
      free-running at SS: 56, 421.8 / 449.3 / 479.1 ps (min / mean / max)
      gated at SS: 8874, 397.1 / 450.0 / 577.2 ps (min / mean / max)
      clock gates: 168, CLK to GCLK at SS 168, 29.4 / 33.1 / 73.7 ps (min / mean / max)
      clock gate CLK pins at SS: 168, 212.3 / 332.5 / 409.0 ps (min / mean / max)
    registers late (more than 60 ps over the mean): 219, by clock gate (- for none), clock buffers, chain buffers on the path
      u_input.u_sequence_gate.u_icg 9 1: 130, 530.6 / 551.8 / 577.2 ps (min / mean / max)
      gen_lane\[9\].u_lane.u_stage1_gate.u_icg 11 2: 77, 510.1 / 511.7 / 512.8 ps (min / mean / max)
      u_input.u_height_gate.u_icg 11 2: 12, 512.6 / 512.8 / 513.0 ps (min / mean / max)
    registers early (more than 60 ps under the mean): 0

- Gated against free-running branches. All but 56 of the 8,930 registers sit behind one of 168 clock gates. The
  free-running ones (the skids, ``advance`` and the reset synchroniser's neighbours) lie inside the gated range,
  421.8 to 479.1 ps, so the free-running branches are not what spreads the tree.
- The clock gates. Their clock pins arrive from 212.3 to 409.0 ps: the builder hangs the gates at different depths
  and balances the branches behind them only coarsely. The gate's own delay is 29.4 to 73.7 ps (mean 33.1); the
  column sequencer's gate, which drives 130 registers, is the slowest.
- The late tail. Three gates carry every register more than 60 ps over the mean: the column sequencer's
  (``u_input.u_sequence_gate``, 130 registers, 80 to 127 ps late), lane 9's first stage (77 registers, about 62 ps
  late) and the height register's (12, about 63 ps late). Without them the registers span 397 to about 500 ps.
- Chains ahead of free-running leaves. The builder delays the free-running registers towards the latest gated
  branch with chains of single-load buffers: 2 to 11 of them on the way to each free-running register. The flow
  already takes such chain buffers out while those registers sit late, and moves their leaves to the mean. The
  gated registers have 0 to 4 chain buffers; none of the three late gates has more than 2.

Between launch and capture of the worst paths
---------------------------------------------

Skew here is the capture register's latency less the launch register's, at the corner of the check::

    worst 100 setup paths at slow, register to register 99: slack 15.7 / 26.9 / 31.4 ps
      capture less launch latency: 99, -122.7 / -20.9 / 93.3 ps; against the check on 76 paths, by 34.7 ps on average
        u_window.u_output_gate.u_icg to clone_1_gen_lane\[13\].u_lane.u_stage1_gate.u_icg: 12, -23.9 / -21.2 / -16.3 ps
        u_input.u_sequence_gate.u_icg to u_window.u_column_gate.u_icg: 11, -122.7 / -115.5 / -108.1 ps
    worst 100 hold paths at fast, register to register 99: slack 17.5 / 19.4 / 20.0 ps
      capture less launch latency: 99, -25.0 / 6.0 / 63.7 ps; against the check on 64 paths, by 13.0 ps on average

(The slacks are after the tree stage's repair with its 20 ps hold margin.) On 76 of the worst 100 setup paths the
capture clock came earlier than the launch, by 34.7 ps on average, so the spread cost those paths a third of a
typical stage's margin. Eleven of them run from the late column sequencer into the window's columns and lost 108 to
123 ps each. On the hold side the spread lies between launch and capture on 64 of the worst 100 paths, by 13 ps on
average, and the tree stage repaired them with buffers.

Change and trial
----------------

The tree stage now feeds each clock gate that hangs on a free-running net, and whose registers (those of gates
behind it included) sit more than 30 ps off the mean at SS, from the free-running net that brings them nearest the
mean, with the procedure that already served the free-running leaves and the port registers (commit 0a8b7b8). A gate
behind another gate keeps its feed, so no register changes its gating. In the trial on the same placed database, 46
gates were fed again (the column sequencer's from 96 ps over the mean), and the tree stage reported::

    before   clk slow sinks 8930 insertion_min_ps 397.1 insertion_mean_ps 450.0 insertion_max_ps 577.2 skew_ps 180.1
    trial    clk slow sinks 8930 insertion_min_ps 406.1 insertion_mean_ps 449.9 insertion_max_ps 503.1 skew_ps 97.1
    before   clock tree wns -172.9 ps tns -5632.1 ps     (before the stage's repair)
    trial    clock tree wns -147.6 ps tns -3458.6 ps

and, from the spread script on the trial::

    worst 100 setup paths at slow: capture less launch latency -268.7 / -19.1 / 17.4 ps; against the check on 90 paths, by 22.6 ps on average
    worst 100 hold paths at fast: capture less launch latency -36.3 / 0.6 / 41.1 ps; against the check on 57 paths, by 9.8 ps on average

The register spread at SS fell from 180 to 97 ps, no register is more than 60 ps off the mean, and the worst setup
paths lose about 12 ps less to skew on average. The one setup path at -268.7 ps in the trial was not traced. The
tree stage's repair met setup and hold at both corners in both
databases (flow figures, 0 violations).

The SRAM leads were then measured by the project's clock_tree target on the trial's tree database. With the
parasitics estimated from placement with the platform's clock wire values, the leads ran from 39.0 to 111.2 ps at
SS and 8.1 to 64.4 ps at FF, so four SRAMs fell under the window's 36 ps at FF. The flow's hang of the SRAM clock
pins had chosen feeds up to 111 um away, where its delay model misses by some tens of ps. The SRAM hang therefore
became an iteration (commit a668ef4): each pass measures every SRAM's lead on the estimated parasitics and hangs an
SRAM again, with the model's miss taken off its aim, while its lead is more than 12 ps off. The aim was raised from
80 to 120 ps at SS, so that the fast corner's lead, about 0.4 of the slow one in this trial, clears 36 ps.

Run 7 takes both changes through layout.
