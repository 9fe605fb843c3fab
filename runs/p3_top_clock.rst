P3: the top's clock tree
========================

The top was placed again with the frozen RTL, the stitched chains and the
routed tile's views (T5), and then taken through the clock tree in
``build/top``. Placement gave -74.0 ps of setup slack at SS on three scan
inputs (``scan_in[3]`` to the first flop of its segment, across the die),
52.6% utilization and SLVT 14.6% of 26,068 cells.

Tree builder alone
------------------

With the tiles and SRAMs on the clock net, the tree builder split the sinks
into a macro tree (16 tiles, 19 clock gates, 12 SRAMs) and a register tree
of the ungated flops, and balanced the two with up to 98 delay buffers
against the tiles' insertion delay. Hold repair then stopped at its buffer
limit:

::

    [INFO RSZ-0046] Found 8922 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10227 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A trial tree read 503 to 1,063 ps at the top's registers at SS, with delay
chains of 15 and 19 buffers ahead of the clock gates and 84 ps on the last
wire into a tile pin. With the macro insertion delay switched off, the
registers read 204 to 518 ps but the tiles were clocked through the
register tree at about 800 ps.

Scripted tiles and SRAMs
------------------------

``flow/top/pre_cts.tcl`` now takes the tile and SRAM clock pins off the
net, and the tree builder builds the register tree alone.
``flow/top/cts.tcl`` then

- builds the tiles' tree by hand: a buffer at the port, one repeater down
  the middle column channel, an H-tree along the channel between the tile
  rows (halves, quarters, column pairs, columns, with repeaters on runs over
  120 um) and one buffer at each tile pin,
- balances the groups behind each clock gate, and the ungated leaves, to the
  latest group's mean arrival with delay buffers in front of the gate (115
  buffers for 49 groups, to 646 ps at SS),
- puts buffers in front of the earlier of the two trees until the top's
  flops and the tile flops (pin arrival plus the tile's mean insertion of
  233.5 ps) agree within 10 ps,
- gives each SRAM a buffer above its clock pin, fed from the ungated net
  that puts the pin 30 to 50 ps ahead of its driving flops, measured and
  picked again up to four times.

::

    cts.tcl: 49 register groups, latest at 646.0 ps, 115 delay buffers
    cts.tcl: top flops at 647.1 ps, tile flops at 641.1 ps (pins plus 233.5)
    cts.tcl: u_buffer_color/u_bank0_high/u_ram from clk_group_delay_7421349, clock pin at 608.6 ps, 280 driving flops at 653.4 ps

Hold repair after the tree then completed, with 23,040 hold buffers, and
left -133 ps at an input register. The tree reads 509 to 955 ps at SS
(estimated parasitics), against the specification's 595 ps. The group
balancing evens out the mean of each group, not its spread, and the groups
behind the output merge's clock gates span the die's width under one gate.
The setup misses after the tree are clock-gate enables, whose gates sit
early in their own subtrees, and ``rst_n`` into ``m_out_tvalid``:

::

    -162.1 ps, 5 stages, m_out_tready -> u_merge/entries[3].u_entry_gate/u_icg/ENA
    -161.7 ps, 9 stages, rst_n -> u_merge/m_out_tvalid$_DFF_P_/D

Global routing converged with no overflow. Its timing repair added 2,700
more hold buffers over 40 minutes and then stalled at -61 ps on a scan
input, still adding buffers, so it was stopped and is skipped in the flow
(``SKIP_INCREMENTAL_REPAIR``).

What the tree needs next: clock gates cloned near their flops so that each
gated subtree is shallow, the gated groups balanced on their spread and not
only their mean, and the top's insertion brought down to the tiles' pins
plus the tile's own delay.
