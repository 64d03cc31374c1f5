..
   ============================================================================
   recovery_trials.rst    area and power recovery runs at the clock tree
   ============================================================================

=====================================================
Run record: area and power recovery at the clock tree
=====================================================

The runs below start from the placed database of ``signoff-5`` (commit
78bbcb4; placement repeats exactly at the fixed thread count) and change
only the clock tree stage. They are judged at the tree and at global route,
with placement parasitics, before any routing. ``cts-7`` is the tree of
``signoff-5``, repeated on this machine from c776f6b with the same figures.

What the tree of signoff-5 holds
================================

``make buffer-classes`` counts the hold buffers of a database by the kind of
their source and of the pins at the end of their string, and the placement
buffers by the source of the net that they buffer. On the tree of
``signoff-5`` (``cts-7``) it gave::

    hold buffers by source -> ends
      port -> logic                               236
      register -> data                              1
      register -> logic                           691
      register -> logic+scan                      393
      register -> scan                           2639
      total                                      3960
    placement buffers by the source of their net
      other                                      4209
      register                                   1022
      scan_enable                                 263
      total                                      5494

The tree itself had 1,372 buffers (``clkbuf_*``) and 881 dummy loads
(``clkload*``) that the builder adds to even out the load of its branches,
with 458 balance buffers on top.

With the hold buffers of ``cts-7`` removed, the hold paths under the 15 ps
margin at FF were read endpoint by endpoint, by the kind of the capture
pin and the branches of the launch and capture clocks (behind a clock
gate, behind a balance buffer). A hop of a chain on one leaf has about
12 ps of hold slack at FF with no buffer (27 ps from clock to QN, 4.9 ps of
hold time, 10 ps of uncertainty), which is under the 15 ps margin, so every
such hop got a buffer too. Between leaves, a hop loses the difference of
the leaves' arrivals. Of the other classes, the largest are data inputs
behind clock gates fed from input ports (1,032 endpoints at FF, the ingress
FIFO's 128 bits to each of its 8 entries and the pricer results) and data
inputs whose capture branch arrives later than the launch branch on the
tree's 90 ps balance window.

Runs
====

============ ============================================ ======= ====== ======== ======== ======== ========
Run          Change against cts-7                         Cells   Hold   Tree     Area     Setup    Hold
                                                                  buf.   cells    (um2)    (ps)     (ps)
============ ============================================ ======= ====== ======== ======== ======== ========
``cts-7``    none (tree of ``signoff-5``)                  71,275  3,960  2,253    9,476.7  0.0      +14.4
``cts-8``    chains by clock leaf, no dummy loads          67,994  1,548  1,372    9,126.9  -0.4     -12.9
``cts-9``    as ``cts-8``, hold margin 8 ps                67,349  903    1,372    9,061.1  -0.4     -12.9
``cts-10``   as ``cts-9``, slew repair of the new scan     67,367  899    1,372    9,063.2  -0.4     +8.0
             nets before timing repair, chain edits in a
             session of their own
============ ============================================ ======= ====== ======== ======== ======== ========

Setup is at SS and hold at FF, with placement parasitics. Tree cells are
``clkbuf_*`` and ``clkload*``; the balance buffers (458 in ``cts-7``, 461
from ``cts-8`` on) are counted apart.

- ``cts-8``: the chains stitched again by leaf (specification 9) left 260
  hold buffers at scan inputs alone and 9 shared with logic, against 3,032
  in ``cts-7``. Hold repair ended at its margin (+15.0 ps), and the slew
  repair after it (98 buffers on 31 nets) left -12.9 ps of hold at FF on
  a decoder path.
- ``cts-9``: with the margin at 8 ps, 903 hold buffers, 23 of them at scan
  inputs alone and 2 shared with logic. Hold repair again ended at its margin (+8.0 ps) and the slew
  repair after it left the same -12.9 ps.
- ``cts-10``: the slew repair of the new scan nets runs before timing
  repair (113 buffers on 38 nets), and the later slew repair has nothing
  left to do, so hold stays at +8.0 ps. A first try of this order in the
  session that built the tree stopped in the slew repair with ORD-2018 (a
  pin of a removed buffer), so the stage now runs the chain edits and the
  timing repair in a second session from the balanced tree. The classes::

      hold buffers by source -> ends
        port -> logic                               231
        register -> logic                           653
        register -> logic+scan                        2
        register -> scan                             13
        total                                       899
      placement buffers by the source of their net
        other                                      4197
        register                                   1034
        scan_enable                                 263
        total                                      5494

The netlist of the ``cts-10`` database, written by ``write_verilog``, was
run through the scan shift simulation (``scripts/scan_shift.sh`` with the
stage's chain report): all 16 chains shifted with 0 mismatches and 0
unknown bits over 607 flush and 631 random cycles, in 219 s. This is the
tree's netlist, not the final one, which ``make scan-shift`` checks in the
release run.

The balance of ``cts-10`` put the ``core_clk`` sinks between 323.4 and
415.4 ps at SS (92.0 ps apart, goal 90 ps by the balance's own measure)
and its port registers between 323.8 and 352.1 ps, against 327.3 to
416.7 ps and 333.3 to 351.9 ps in ``cts-7``; ``host_clk`` 223.7 to
264.8 ps.

Global route
============

``grt-8`` is the global route stage of the commit that holds ``cts-10``'s
flow, run on ``cts-10``; ``grt-7`` is that of ``signoff-5``, repeated on
this machine. Both ended with no overflow.

============================ ============ ============
Figure                       ``grt-7``    ``grt-8``
============================ ============ ============
Placed cells                 71,844       67,735
Standard-cell area (um2)     9,544.2      9,107.6
Hold buffers                 4,107        948
Wire length (um)             686,602      659,382
Setup WNS at SS, before      -70.8 ps     -88.9 ps
repair
Setup WNS / TNS at SS        -2.0 / -2.0  +0.6 / 0.0
Hold WNS at FF               +11.8 ps     +8.0 ps
============================ ============ ============

The scheduler region
====================

The floorplan puts the pick loop's 1,030 registers (every instance named
``scheduler.*``; flat synthesis gives the loop's gates other names) into
an ``INCLUSIVE`` region at the core centre, sized at a density of 0.35.
The placer keeps every other cell out of such a region: in the placed
database of ``signoff-5`` (repeated on this machine) it holds the 1,030
registers and no other cell. The registers are pulled by their nets
towards the gates outside, so they pack along the region's edges and leave
its centre empty. ``make region-fill`` gives the cell area over 8 x 8
bins of the 32.7 x 32.7 um region: 0.42 to 0.76 in the outermost bins and
0.00 to 0.13 in the 4 x 6 bins at the centre, with the ring thickest on
the west side. Every net of the loop
crosses the region's edge, which gives the routing load of 90 to 100% along
its inner west side at global route (16 squares of 2.28 um at 90% or more
in ``grt-8``). That is the cause of G4.

Three changes were tried, each at placement with ``make loop-slack``, from
the flow of f67ffb9 with only the named change:

- ``place-11``: the gates on paths from a loop register to a loop register
  join the region (11,420 gates found by the forward cone of the loop
  registers' outputs cut with the backward cone of their inputs, 1,144 um2)
  at a density of 0.5, a region of 55.1 x 55.4 um. The region filled
  evenly (0.37 to 0.57 per bin) and the loop slack rose to +165.7 ps, with
  64,126 placed cells against 64,561 and setup +2.9 ps, but the cell area
  rose to 8,616.7 um2 against 8,572.5 and 6,527 loop cells took SLVT
  against 5,500. At the tree it had 67,274 cells against 67,367 and
  9,166.3 um2 against 9,063.2 um2 (``cts-11``). At global route
  (``grt-9``) the wire length rose to 783,524 um against 659,382 um,
  the slew repair added 1,159 buffers on 539 nets, and setup repair
  ended at -894.4 ps in the scheduler: the cone holds gates that the other units share, whose wires
  then run into the region. The run was stopped in its setup repair.
  A narrower group was looked for, the gates whose inputs all come from
  the loop and whose loads are all in it: only 3 gates qualify, so the
  loop's logic is shared with the rest of the tile and can't be fenced on
  its own.
- ``place-12``: no region. Setup fell to -41.6 ps (TNS -1,398.5 ps), the
  loop slack to +148.7 ps, with 64,567 cells and 8,669.9 um2. Dropped.
- ``place-13``: the registers alone at a density of 0.7, a region of
  23.1 x 23.2 um. The registers fill it evenly (0.52 to 0.91 per bin, no
  empty centre), the loop slack rose to +209.6 ps against +129.2 ps
  (``span``, against ``pointer_mask`` before), with 64,514 placed cells
  against 64,561, 8,571.0 um2 against 8,572.5 um2, 5,245 loop cells in
  SLVT against 5,500, and setup -3.9 ps at placement (TNS -3.9 ps, one
  endpoint) against +5.8 ps. At the tree (``cts-12``) it had 67,437
  cells against 67,367 in ``cts-10``, 939 hold buffers against 899 and
  9,078.6 um2 against 9,063.2 um2, setup +0.5 ps and hold +8.0 ps. At
  global route (``grt-10``) the wire length rose to 684,674 um against
  659,382 um, with no overflow, setup -0.2 ps and hold +7.7 ps after
  repair, and the load moved into the smaller region's surroundings:
  24 squares at 90% or more against 16, 334 at 75 to 90% against 200
  (``make pictures``' congestion script on the ``grt-10`` database).

None of the three is kept. Each took the loop slack above +120 ps, but
none lowered the cells and the area at the tree and global route
together, which is the condition for a change of the region. The region
stays as it is; its ring and the inner routing load remain a listed
weakness. In all three placements with a region, no cell outside the
group stood inside it, so the ``INCLUSIVE`` region acts as a fence on both
sides here. A soft region (the database's ``SUGGESTED`` type) and a region
that admits the gates next to the registers were not tried.

The hold margin
===============

The margin of 15 ps was set against the 10 ps uncertainty with no
measurement. In ``signoff-5`` the worst hold slack at FF was +14.4 ps at
the tree, +11.8 ps at global route, +11.2 ps after detailed routing and
+11.1 ps after the routed repair, and the sign-off run read +9.9 ps after
the swap: routing took 3.2 ps from the worst path, and the swap 1.2 ps.
The routed repair repairs hold again on the extracted routing with the
same margin. A margin of 8 ps covers the measured erosion with 4.8 ps to
spare at the tree and leaves the sign-off figure about 8 ps above zero
after the routed repair.

Not done in these runs
======================

- The placement buffers are counted by class but none is removed: 4,197
  on nets of other gates, 1,034 on register outputs and 263 in the
  ``scan_en`` tree for its 9,111 loads. The placement log of ``cts-7``'s
  placed database gives their origin by pass, not yet by buffer: the
  placer's timing-driven iterations ran a slew repair (1,266 buffers on
  376 nets, then 201 on 98 nets) and a timing-driven rebuffering of every
  driver after each, which removed 5,284 buffers (the 4,035 of synthesis
  among them) and inserted 4,515 in the first iteration, and the second
  iteration's rebuffering did the same again. The placement stage's own
  slew repair added 81 and its setup repair 55. Most placement buffers
  therefore serve setup, as the placer judged it before the tree, and
  about a quarter slew.
- ``place-10`` (failed) tried the placement without the placer's
  buffering: the placer kept none of its resizer changes
  (``-keep_resize_below_overflow 0``), the synthesized buffers were
  removed after it (4,076) and the nets buffered again by the placement
  stage's own slew and setup repair. The slew repair alone inserted 3,872
  buffers on 1,090 nets, setup repair started from -672.1 ps (948
  endpoints) and ended at -137.7 ps in the scheduler, and the placed tile
  had 62,889 cells but 8,729.5 um2 of cells (8,572.5 in ``signoff-5``'s
  placement) with setup at -105.0 ps and -3,773.8 ps TNS against +5.8 ps.
  The placer's rebuffering is therefore what meets setup at placement,
  with fewer and smaller cells than repair after it; the change was not
  kept, and its clock tree run was stopped.
- The scheduler region is not changed in the flow: ``place-13`` came
  after the release run of release 1.1 had started, see "The scheduler
  region" above.
- The clock power on the workload needs a routed, extracted tile and the
  workload run of the sign-off command, so it is measured only in the
  release run (5.00 mW against 5.6 mW; "Run record: signoff-6, the release
  run of release 1.1").
- None of these trial runs was routed; the flow of ``cts-10`` and
  ``grt-8`` was routed and signed off in the release run ``signoff-6``.
