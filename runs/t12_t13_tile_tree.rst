T12 and T13: the tile's leaf clusters and its clock pin slew
=============================================================

T11 left ten clock pins of the tile over the sign-off slew limit (64.7 ps
at TT against 60), on four BUFx12 leaf nets whose far sinks lay beyond the
reach of their wire. T12 hardened the tile again on 6 threads with the
tree builder's leaf clusters held to 12 sinks within 25 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and ran the ECO stage on
4 threads as before (e844e0e). Everything else was as in T11.

T12
---

::

    eco: figure                         before      after
    eco: setup WNS slow (ps)              25.7       25.5
    eco: hold WNS fast (ps)               13.4       11.6
    eco: slew violations                    17          0
    eco: cells added                         -         16

    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 74.075 ps (at most 60), u_outbuf/out_valid$_SDFF_PN0_/CLK; 1 of 3811 pins over
    SIGNOFF OPEN cbr_tile (not signed off): 27 passed; open: clocks

The smaller clusters cleared nine of the ten pins, and sign-off's setup
slack rose from +13.2 to +25.5 ps. One pin is left, and it is worse than
before. The tree builder gives the tile's eleven ungated flops
(``clk_regs``) two leaves, and put ``u_outbuf/out_valid`` at the south
edge on a leaf with five flops at the north end, 62 um from its BUFx12
(``clknet_1_0__leaf_clk_regs``, 19.7 fF of wire). The cluster limits did
not reach this net. The same flop is the latest port register, 37.1 ps
after the mean at SS against 44.4, so a buffer in front of it would break
the port skew check.

T13
---

T13 took T12's placement (copied to its own work folder) and added one
step to the tree stage's hook: every clock sink more than 50 um from its
leaf buffer got a copy of that buffer beside it, fed from the leaf's input
net, so that its depth in the tree stays the same. Only ``out_valid``
qualified. The tree stage's clock report gave it 257.7 ps at SS, against
297.2 ps in T12 (platform wire estimate).

The routed database then read -20.5 ps of setup at SS over 18 endpoints
(T12: +25.7). The ECO's setup repair added 21 cells and resized 4, most of
them in the register file, and its detailed route stopped first on
DRT-1231 at ``u_regfile/g_entry\[12\].value\[15\]$_DFF_P_/SI``. The retry
after that error did not run, because the script looked the pin up by its
unescaped name, which the database does not hold. With that fixed
(0eb12db), the retry removed the pin's wires and routed again, and the
router stayed at 151 violations (shorts and spacing around the new cells
in the register file, and on VDD and VSS) for 63 iterations. T13 was not
signed off, and the step was taken out again (1173ab5), so the flow builds
T12.

Open
----

The tile's clock pin slew stays pending with T12's figure, after three
attempts that each missed it: two ECO splits of the leaf nets (T11), the
smaller leaf clusters (T12), and the far-sink leaf copy (T13). The cause
that is left is the builder's clustering of the ungated flops, which
ignores the cluster limits on a net of eleven sinks. Not tried: keeping
``out_valid`` off ``clk_regs`` by giving it a clock gate of its own in the
RTL, or placing it beside the others.
