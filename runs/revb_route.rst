..
   ============================================================================
   revb_route.rst    rev B routing stop on DRT-1231, and rev B hold
   ============================================================================

==================================================================
Run record: rev B detailed routing stop and hold of the placed ECO
==================================================================

The rev B ECO (``eco/revb.tcl``) was placed on the ``signoff-3`` layout of
rev A with 114 new cells, 60 load pins moved and 206 nets touched. Its
detailed routing (``eco/revb_route.sh``) then stopped three times, and its
placed timing read a hold miss at FF.

The routing stop
================

The first two rounds stopped at the start of the router's second search
and repair iteration, on a flop that the ECO does not touch. The second
round had routed the net of the first pin again, and stopped on another
pin::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin ingress_fifo.entry\[3\].word\[122\]$_DFF_P_/D does not have access point
    revb: routing round 2
    revb: 1 more nets routed again
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin grid\[0\].bank.add_operand\[9\]$_DFF_P_/D does not have access point

The log of the third round, with both nets routed again, ends in its
second iteration without a result. A round takes about 30 minutes to that
point and 28 GB. The same stop had ended ``repair-2`` and ``repair-3`` of
rev A on ``ingress_fifo.entry[3].word[123]/SE`` and
``ingress_fifo.entry[2].word[43]/SI``.

No pin had lost its access. The router's pin access covered every
instance in every round and found access points on every pin::

    #scanned instances     = 78602
    #stdCellPinNoAp        = 0

The two flops lie 39.7 um and 88.9 um from the nearest new cell.

The cause lies in the rev A wires. In the search and repair iterations a
router worker takes a pin into a net when an end of that net's wire inside the
worker's box lands on the pin, and it then keeps only the pin's access
points inside the same box. DRT-1231 is raised when none is left. The
rev A router cut its wires at the edges of its own boxes, which lie on the
global routing grid (``GCELLGRID X 0 DO 435 STEP 570``), and left the
cut in the database as two path ends. The wire of
``add_operand[9]/D`` (net ``_001071_``) reads::

    PATH M2  POINT (156645 118683)  POINT_EXT (156750 118683) ext 0
    PATH M2  POINT (156750 118683)  POINT_EXT (156753 118683) ext 0

The D pin of ``SDFHx1`` is an M2 bar from x = 156722 to 156874 here, its
access point is at x = 156753, and the cut at x = 156750 (275 x 570) lies
on the bar 3 nm short of it. Each iteration shifts its boxes by whole
grid cells, and a box whose edge lies at x = 156750 holds the cut but not
the access point. The other
candidates were ruled out: the ECO cells and the removed fillers changed
no access point (the points computed on the ECO database and those that
the rev A router stored mark the same wire ends, apart from two cells
swapped to SLVT after routing, whose new masters have no stored points),
pin access was computed for every instance, and both ends at the cut
belong to the pin's own net, with no via there.

Every wire end and via was compared with the access points of a fresh
pin access on the placed ECO database (245,205 of them land on a pin of
their own net on M1 or M2). Exactly 28 were not on an access point, all
on the M2 pins of scan flops (D, SE and SI) and all at a cut on the 570 nm
grid, which is what ``eco/revb.tcl`` now finds. The list holds both pins
above and 26 more that a later iteration could meet. Two of them,
``word[123]/SE`` and ``word[43]/SI``, also stopped the rev A repair: their
M2 bars cross a line of the grid, so a new routing can leave a cut there
again.

The fix
=======

``eco/revb.tcl`` decodes every routed net before its incremental global
routing ends and lists each point where two path ends meet on the layer
of a pin of the same net without a via (``reports/revb_pin_cuts.txt``).
Those nets lose their wires with the touched nets and are routed again on
their rev A guides. ``eco/revb_route.tcl`` routes once and stops on a
DRT-1231 with the pin named, and ``eco/revb_route.sh`` no longer retries
with more nets or with every net.

The ECO script was run again on the same rev A layout, and its report
reads::

    nets touched                206
    nets cut on a pin            29

One of the 29 is the touched scan enable net. On the new placed database
no wire end lands on its own pin away from an access point (0 of 244,730,
with the access points of a fresh pin access), and no cut is left on a pin.

Hold of the placed ECO
======================

The placed ECO had read -44.3 ps of hold at FF on
``scan_in[12]`` to ``requests.context_write_data[75]/SI``, a path that
the ECO does not touch. The same estimates on the rev A database alone,
without the ECO, read the same -44.3 ps, and the extracted rev A SPEF gives
+32.4 ps on that path. The miss came from estimating the clock tree from
global routing. The input delay counts from the mean register arrival
(its reference pin is ``scheduler.conflict_stored[102]/CLK``), and the
estimates moved that pin from 225.4 to 138.7 ps and the capture clock
from 244.0 to 178.4 ps.

The ECO script now keeps the rev A parasitics of every net that keeps its
wire or is routed again on its rev A guide, and takes global route
estimates for the 206 nets that its global routing changed. The merged
SPEF of each corner is read back, and the only drivers left unannotated
are open outputs (835 clock load cells and 55 unused macro read bits).

With the rev A parasitics kept, the hold miss disappears, and the guard
shows a setup miss in the pick loop (``lane_ready[0]`` to ``span[0]``,
six guard cells on the path) that the estimates for every net had hidden.
Cells on paths below the swap margin (20 ps) were swapped to their SLVT
twins, which keep every placement and wire. This took 74 cells, so the
ECO adds or swaps 188 cells of the 300 that it may change.

The worst slacks of the functional mode in ps are compared below. The
extracted rev A figures are the flow's own, and sign-off read +9.0 ps of
hold at FF on its own extraction.

================================== ======= ======= ======= =======
Parasitics                         Setup   Setup   Hold    Hold
                                   SS      FF      FF      SS
================================== ======= ======= ======= =======
rev A, extracted                   +21.0   +380.7  +12.5   +36.9
rev A, global route estimates      +88.1   +476.7  -44.3   -56.1
ECO before, estimates for all      +98.1   .       -44.3   .
ECO after, before the swap         -68.4   +338.3  +12.5   +36.9
ECO after, 74 cells swapped        +21.0   +338.3  +12.5   +36.9
================================== ======= ======= ======= =======

In the shift mode the placed ECO gives +890.9 ps of setup at SS, +1,025.5
ps at FF, and +12.5 ps (FF) and +37.3 ps (SS) of hold. The worst new
endpoint for hold is the SI pin of ``starvation_count[3]`` at +20.4 ps (FF).

What was not run
================

The detailed routing of the fixed ECO was not run on this layout. The
placed figures rest on global route estimates for 206 nets, which on rev A
read setup 67 ps better than extraction, so the routed swap stage stays in
the rev B stages. The routed ECO, its extraction, swap and sign-off on the
next clean layout are in the run record "signoff-4, one clean make
signoff", section "Rev B on the signoff-4 layout". The cut wires are also
in the rev A flow, where the routed repair now routes the nets cut on their
own pins again (``flow/pin_cuts.tcl``).
