Run 14: release 1.1 release run on the retaken views
====================================================

Run 14 is release 1.1's second release run: a clean clone of d5f5c7a, whose ``views/`` were taken from run 13's
layout (``13_release.rst``), on an empty build folder, with ``make THREADS=8 signoff SIGNOFF_FLAGS=--release``. Its
stage inputs equal run 13's; the views are not taken again. Beside it, ``make integration`` ran on the committed
views in a checkout of its own (4 threads).

The release run was in progress when this record was written; its result is added here when it ends.

Trial integration on the committed views
----------------------------------------

``make integration INTEGRATION_THREADS=4`` on d5f5c7a's ``views/`` (run 13's) ended ``integration: PASS`` in
1,368 s (1,339 s in routing), from ``results.txt``::

    PASS pin tracks: 0 of 101 block pins off the parent's tracks
    PASS a. router markers: 0 markers
    PASS b. nets over the block: 256 nets, 256 of them cross the outline, 256 of 256 bus nets, M7 33177.6 um, 0 vias, 0 M7 shapes off the reserved tracks
    PASS c. shapes on block obstructions: 0 parent shapes on obstructions
    PASS d. M9 supply pins: 94 of 94 M9 pin shapes lie on a parent strap of their net
    PASS neighbour distance: 74 registers 48.9 to 51.2 um from their pins, within 40 to 60 um
    PASS e. setup at SS: worst boundary slack 426.0 ps over 72 paths, at u_cnr/s_axis_tdata[20] through u_cnr/s_axis_tdata[20]
    PASS e. hold at SS: worst boundary slack 157.8 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at SS: least margin 216.5 ps at s_axis_tdata[8] (183.5 ps of 400)
    PASS e. setup at FF: worst boundary slack 687.6 ps over 72 paths, at color_ready_reg/D through u_cnr/s_axis_tready
    PASS e. hold at FF: worst boundary slack 48.5 ps over 72 paths, at sharp_reg_tdata_0/D through u_cnr/m_axis_tdata[0]
    PASS e. port budgets at FF: least margin 313.1 ps at s_axis_tdata[8] (86.9 ps of 400)
    PASS f. insertion control: with the insertion all 6 boundary items pass, without it 2 of 6 fail (hold at SS, hold at FF)
    integration: PASS

Item f is the insertion control: with the views' insertion all 6 boundary items pass at the tree stage (hold +145.4 ps
SS, +65.3 ps FF); on the tree built without it, hold fails at ``u_cnr/s_axis_tvalid`` by 132.4 ps at SS and 99.9 ps at
FF, as the control requires. Clock arrival, from
``figures.txt`` (neighbours against the block's reference register):

=================================================  ============================  ============================
tree and parasitics                                SS                            FF
=================================================  ============================  ============================
balanced with the insertion, placement estimates   418.6 to 433.6 ps, -31.5 ps   229.2 to 240.8 ps, -30.0 ps
``-no_insertion_delay``, placement estimates       331.9 to 341.4 ps, -380.0 ps  183.8 to 191.4 ps, -210.1 ps
balanced with the insertion, routed, extracted     387.5 to 409.7 ps, -58.5 ps   236.2 to 255.0 ps, -18.9 ps
=================================================  ============================  ============================

Against the trial on run 12's views (``13_release.rst``), the boundary slacks moved by at most 2.2 ps (hold at SS,
160.0 to 157.8 ps) and the port budgets not at all.

.. image:: 14_trial.png
