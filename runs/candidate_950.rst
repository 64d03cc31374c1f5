..
   ============================================================================
   candidate_950.rst    integrated design of the 950 MHz grade
   ============================================================================

=============================================
Run record: candidate of the 950 MHz grade
=============================================

The candidate joins the datapath of "Run record: non-loop datapath at
1,052 ps" (lanes with L = 62, walker, grid bank and readout), the pricer
port registers and trees of "Run record: port registers and planned clock
trees at 1,052 ps", and the scan enable tree of ``place-16``. It was
built from a clean build folder through global route at 4 threads.

Outline moved
=============

The first build (``place-23``, commit 28268ea) placed at +3.8 ps, but on a
die of 248.670 x 165.780 um. The floorplan sized the die from the
synthesized cell area at 52% of the core, and the new RTL has other cells,
so the outline moved although it is frozen and the sign-off goal holds
the die to 41,094 to 41,096 um2. ``make check-floorplan`` judged only the
aspect ratio and passed. The floorplan now takes the frozen die of 248.292
x 165.510 um from the settings, and the floorplan check holds the die to
it, with a damaged input that must fail (commit aaa63f9).

The tree stage of that build (``cts-18``) stopped::

   Error: cts_repair.tcl, 25 scan: chain 2 ends on a synchronizer's first stage

The first stages of a synchronizer word are neighbours on one leaf, so the
chain's last two registers were both first stages once the search could
find them (commit fa7dc25). The end of the chain now takes the nearest
register from the end that is no first stage.

Frozen die (place-24 to grt-14)
===============================

The second build (commit aaa63f9) is the candidate. Its figures at SS are
given below, with ideal clocks at placement and propagated clocks after.

============================== ============ ============ ============
Figure                         ``place-24`` ``cts-19``   ``grt-14``
============================== ============ ============ ============
Setup WNS (ps)                 +14.7        +0.2         +0.1
Setup TNS (ps)                 0.0          0.0          0.0
Hold WNS at FF (ps)            -2.5         +8.1         +6.7
Placed cells                   63,533       66,121       .
Cell area (um2)                8,676.1      9,076.5      .
Pick loop, worst register (ps) +155.3       .            .
Overflow                       .            .            0
Signal wire length (um)        .            .            663,827
============================== ============ ============ ============

``make check-floorplan`` passes on ``place-24`` (die 248.292 x 165.510 um,
52.4% at the floorplan, 16 chains of 587 to 599 flops). The worst loop
register is ``pointer_mask`` (+155.3 ps), reached from the decoder's sweep
start; every other loop group has more than +200 ps. The scan enable tree
is 6 levels deep with 294 buffers for 9,505 loads.

``make targets`` on the tree database of ``cts-19`` gives the clock
figures below.

==================================== ============== ==========
Figure                               ``cts-19``     Target
==================================== ============== ==========
``core_clk`` registers, insertion    431 ps         450 ps
and skew                             83 ps          105 ps
``core_clk`` macro pins              350 to 398 ps  .
``host_clk`` registers, insertion    252 ps         350 ps
and skew                             42 ps          80 ps
Port registers from the mean, SS     +3.8 to +5.2   17 ps
                                     ps
Port registers from the mean, FF     +2.6 to +3.4   17 ps
                                     ps
SLVT share                           11.2%          28%
==================================== ============== ==========

The tree took 75 moved branches and 294 delay cells (261 ``BUFx2``, 33
``BUFx4``) and the stage 1,037 hold buffers. Before its repair, global
route read -81.9 ps, where ``grt-11`` read -259.5 ps with the scan enable
chain.

Not run on the candidate: detailed routing, the routed repair and swap,
sign-off, the scan shift simulation and rev B. Global route has no
overflow and meets timing, so the candidate is ready for detailed
routing in the release run.
