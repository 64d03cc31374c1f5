..
   ============================================================================
   integration.rst    notes for the chip integration of the tile
   ============================================================================

=====================================
Vega engine tile: integration notes
=====================================

The tile is one flat hard block (``vega_engine``) that the accelerator places
32 times, each beside its own pair of pricing pipelines. This document gives
what the top level must provide and what it can rely on. The ports, packets
and ordering rules are in the interface datasheet.

1 Views
=======

``make views`` writes the hand-off views of the routed tile into
``build/views``. The table below lists them.

============= =================================================================
View          Content
============= =================================================================
GDS           routed layout with fill, streamed with the platform's layer map
LEF           abstract with pins on the tile edges and M1 to M7 obstructions
Liberty       timing model at SS, TT and FF, written from the routed database
netlist       final Verilog netlist with scan
SPEF          extracted parasitics at each corner
SDC           the constraints of modes ``func`` and ``shift``
============= =================================================================

2 Placement in the top
======================

The pricer lanes are on the east edge and must abut the pricer. The host
streams are on the west edge and are routed along the tile row. Scan ports and
``core_clk`` are on the south edge, ``host_clk`` and both resets on the west
edge.

A third of the M7 tracks over the tile is kept free as vertical stripes for the
top's result broadcast. The tile uses no layer above M7.

3 Power
=======

The tile's power grid has M1 and M2 rails, M5 and M6 straps and M7 straps
outside the broadcast stripes. The top feeds the tile where its M8 straps cross
the tile's M7 straps, and the static IR drop of the tile is computed with
sources at those crossings. The tile's share of the drop is 3% of the supply on
each rail. The drop of the top's own grid adds to it and must be budgeted
there.

The top's horizontal M8 straps assumed for the tile's drop are given below,
with y counted from the tile's south edge. The top must place a stack of
M7 to M8 vias at every crossing with a tile strap of the same net.

====== ============== =========== ==============================
Net    First strap    Pitch       Feed points (M7 x M8)
====== ============== =========== ==============================
VDD    y = 5.0 um     20.0 um     160 (20 straps x 8 rows)
VSS    y = 15.0 um    20.0 um     160 (20 straps x 8 rows)
====== ============== =========== ==============================

The sign-off run reads these points from its power source list, which is
written from the tile's power grid by ``make power-sources``.

4 Clocks and resets
===================

``core_clk`` (850 MHz) and ``host_clk`` (500 MHz) are asynchronous. Both must
run while either reset is asserted, and each reset must be held for at least
16 ns. The pricer neighbor must be reset with ``core_rst_n``, because both
sides restart the request credits at 16.

The port budgets assume 470 ps outside the tile on the pricer ports and
1,100 ps on the host streams, counted from the mean clock arrival at the
tile's port registers.

5 Test
======

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed and the
16 scan chains shift at 100 MHz with ``scan_en`` = 1. Each chain stays in one
clock domain. The macros are not on a chain.
