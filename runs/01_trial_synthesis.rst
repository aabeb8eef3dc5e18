Trial synthesis and the candidate count
=======================================

The first synthesis of the full RTL was run with ``flow/synth.tcl`` (Yosys, flat, slow corner, flops mapped to
DFFHQNx1, abc for delay at 1,000 ps over RVT, LVT and SLVT) once for each candidate count that the requirements
allow, with only ``NUM_CANDIDATES`` in ``rtl/cnr_pkg.sv`` changed. The counts are those of ``reports/synth_stat.txt``
and include buffers, ties and the 6 SRAM macros' instances. Flip-flops are the DFFHQN cells; clock gates are the
ICG cells from the clock-gate wrapper.

===  ======  ===========  ===========  =======  =========================
N    cells   flip-flops   clock gates  SLVT     cell area incl. SRAMs (um2)
===  ======  ===========  ===========  =======  =========================
12   34,198  6,836        134          1,802    13,200
16   42,934  7,894        150          2,225    14,400
20   51,544  8,930        166          2,899    15,500
24   60,146  9,962        182          3,350    16,700
===  ======  ===========  ===========  =======  =========================

Each ring of four candidates adds about 8,600 cells and 1,030 flip-flops. N = 20 comes nearest 50,000 cells (3% over),
so the package keeps N = 20, the specified filter. The six SRAMs account for 8,256 um2 of each area figure, so the
standard cells of N = 20 take about 7,240 um2.

The runs were made on the RTL of commit b8a1fb3 with the synthesis script as it stood before its first commit; the
N = 20 figures were repeated by the committed flow (see the run table).
