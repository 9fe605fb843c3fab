P8: the top on the tile's center clock pin, stopped at global routing
=====================================================================

P8 took the top from synthesis through the clock-tree stage on 10 threads
(9eddca6), on the views of the routed tile T11 after its first ECO, in
``build/top``. Global routing then stopped on congestion. It is the first
top run that reached global routing with the tile's clock pin at its
center (review row C4).

Clock-tree stage
----------------

::

    pre_cts.tcl: 120 clock gate copies placed among their flops
    cts.tcl: branch arrivals tiles 587.0 merge 580.7 row 582.7 distribution 581.8 upper 575.1 north 593.2, target 583.0
    cts.tcl: branch arrivals at FF tiles 370.0 merge 351.3 row 359.9 distribution 353.4 upper 356.5 north 371.8
    cts.tcl: SRAM inputs before repair: 3168 timed, 576 under hold, worst hold slack -26.9 ps
    [INFO RSZ-0094] Found 149 endpoints with setup violations.
    [INFO RSZ-0046] Found 4175 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2176 hold buffers.

With the wires estimated (P7), the branch means lie within 18 ps of each
other at SS and 21 ps at FF. Hold repair, with the RVT delay cells free,
added 2,176 cells, against 14,101 in P6.

Global routing
--------------

::

    M6             2550850         80420            3.15%             1 /  0 / 995
    M7             2529922          6383            0.25%             0 /  1 / 204
    Total         20896551       1595934            7.64%             2 /  2 / 1345
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 1,275 congested cells in the report lies on one of the
eight ``clk_tile_column`` nets, the M7 feeds from each column buffer to its
two tiles' center pins. The report gives the cells along each feed no
capacity: on M6 at the pin, which is 1 um long and spans two routing cells
of 0.57 um, and on M7 in the column beside the pin for about 11 um over the
tile. No shape of the top lies there (the nearest M7 straps stand 4 and
5 um away), so the capacity comes from the router's model of the tile's
abstract, which seems not to see the window opened around the pin. That
was not confirmed in the router's source. The router cannot remove that
overflow, and its rounds of rip-up then send the feeds across the tiles on
M5 and M6, for example down M5 inside ``u_tile_9`` and along M6 over 37 um
of it. The rest of the top routes without overflow.

Attempts in a scratch copy of the stage:

- The router allowed to finish with congestion, and a hook that replaces
  the feeds' guides with the planned route (via stack at the buffer, one
  M7 strip down the column, the pin on M6). The flow's later incremental
  routes refuse the congestion too; passed the same permission, they
  leave no routes, and parasitic estimation stops (EST-0005). Not kept.

Next
----

The feed must be routable as the router models it. Two fixes were not
tried, and both need the tile hardened again and the top run again from
synthesis:

- The tile's pin a square of one M6 track, with the top's routing grid
  given an origin that keeps the eight pins inside one cell each. The
  columns stand 86.016 um apart, which moves each pin 0.054 um against the
  0.57 um grid, so all eight fit inside a band of 0.38 um. This leaves the
  M7 cells beside the pin unexplained.
- The fallback of review row C4: the clock pin on the tile's side edge,
  with alternate columns mirrored and the orientation check changed.

Cause, found after P8
---------------------

A two-tile test of the feed (one column, a BUFx12 in the channel, the
tile's abstract as written, the platform's global routing settings) gave
the same picture: 182 overflow, the feed across the tile on M5 and M6. The
global router's source (``findInstancesObstructions``, ``extendObstructions``
and ``layerIsBlocked`` in GlobalRouter.cpp) blocks the highest routing layer
over a block whose obstructions reach the layer below it, with the
obstructions of that layer. The tile's obstructions end on M6 and the top's
highest layer was M7, so the four M6 rectangles around the pin window were
copied onto M7. M7 was then closed over the whole tile except the window,
and no wire could come down to it. A larger window (ring 2.0 um), a square
pin of one track and a pin centered in a routing cell each still
overflowed (131 to 138); ``-grid_origin`` only moves the written guides.

.. list-table::
   :header-rows: 1

   * - Two-tile test
     - Overflow
     - Feed
   * - as in P8
     - 182
     - across the tile on M5 and M6
   * - signals routed to M8, M8 at no capacity
     - 0
     - down M7, V6 onto the pin
   * - M6 obstruction with a 3 um slot at the pin column
     - 0
     - down M7 in the slot, V6 onto the pin

The first needs no change of the tile, so the top's global route now runs
to M8 with the layer's capacity at zero (``flow/top/groute.tcl``), and the
detailed route stops at M7 (``flow/top/droute.tcl``). The ECO stage sources
both. P9 routed globally with no overflow and no M8 usage.
