Clock tree and global route
===========================

``make THREADS=8 build/esfahan_cnr/5_1_grt.odb`` built the tree on ``3_3_place.odb`` and routed it globally on M2
to M7, with setup and hold repaired at both corners after each step. Timing is the flow's view with both the slow
(SS) and fast (FF) views loaded, the SRAM's typical view in both, so every SRAM path is an estimate.

Clock tree
----------

The SRAM clock pins are taken off the net before the tree is built and hung on the register tree afterwards, each
by a BUFx12 of its own, fed from the net whose arrival comes nearest 80 ps ahead of the SRAM's read registers.
Ten sparse leaves with 55 ps of slew or more were split into 39 compact groups. Two buffers of the delay chain in
front of the free-running registers were taken out, and 54 leaves and port registers that stood more than their
goal off the mean arrival were fed again from nearer nets::

    sparse leaves replaced 10, by 39 buffers
    free-running registers: 2 chain buffers taken out, -10 ps over the mean left
    u_line_buffer.gen_bank\[0\].u_bank.u_sram fed from clknet_leaf_2_clk, 66.2 um away, 0 links, target 371 ps

==========================  ===================  ===================
figure                      after the tree       after global route
==========================  ===================  ===================
insertion at SS, registers  397 to 577 ps        403 to 634 ps
SRAM clock arrival at SS    358 to 409 ps        376 to 425 ps
port registers off mean     32.3 ps (SS)         35.2 ps (SS)
clock pin slew, worst       50.4 ps              54.1 ps
setup WNS at SS             +14.8 ps             +7.5 ps
hold at SS and FF           met                  met
cells                       61,002               61,430
utilization                 55.8%                55.9%
SLVT share                  7.2%                 7.5%
wall time, peak memory      842 s, 1.8 GB        1,453 s, 2.7 GB
==========================  ===================  ===================

Before its repair the tree stage read -172.9 ps of setup and -96.5 ps of hold at FF, and global route read
-62.2 ps of setup before its repair, with 320 endpoints still failing at -7.3 ps midway.

Global route
------------

No overflow on any layer, with a 0.25 adjustment on M2 to M7 and the reserved M7 tracks as obstructions::

    M2              646141        180654           27.96%             0 /  0 /  0
    M3              877298        219593           25.03%             0 /  0 /  0
    M4              650279        135063           20.77%             0 /  0 /  0
    M5              749817         30899            4.12%             0 /  0 /  0
    M6              611874         81141           13.26%             0 /  0 /  0
    M7              363965           240            0.07%             0 /  0 /  0
    Total          3899374        647590           16.61%             0 /  0 /  0

Detailed routing was started from this database, since no layer overflows and setup is met in the flow's view.

Not checked here
----------------

The skew over all registers (180 ps at SS after the tree) is wider than a balanced tree would give, because the
gated branches and the SRAMs are balanced to the mean and not to each other. Sign-off judges only the port
registers and the clock pin slew, and both are inside their limits in this view.
