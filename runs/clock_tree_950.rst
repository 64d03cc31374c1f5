..
   ============================================================================
   clock_tree_950.rst    port registers and clock trees at 1,052 ps
   ============================================================================

==================================================================
Run record: port registers and planned clock trees at 1,052 ps
==================================================================

The runs below move the pricer port registers to the east edge with a
clock subtree of their own (review finding J1, plan 12.4) and replace the
builder's default sink clustering and the balance by copies of the
driving buffer (plan 12.5), on the RTL of 13db011 at the 1,052 ps period.
They are judged at the tree and at global route, with placement or
global-route parasitics, and none was routed in detail.

============ ============= ======== =================================================
Run          Build folder  Commit   Change
============ ============= ======== =================================================
``place-14`` ``t1``        13db011  baseline placement at 1,052 ps
``cts-13``   ``t1``        13db011  baseline tree on ``place-14``
``place-17`` ``t2``        ccb71ba  port registers fixed at the east edge
``cts-14``   ``t2``        2a178b4  clustering by region, BUFx2 balance cells, port
                                    subtree
``grt-13``   ``t2``        2a178b4  global route on ``cts-14``
``cts-15``   ``t3``        .        as ``cts-14``, early branches moved to later
                                    taps, BUFx4 leaves; failed, loops in the tree
``cts-16``   ``t4``        feb7857  as ``cts-15``, with moves that close no loop
``grt-12``   ``t4``        feb7857  global route on ``cts-16``
``cts-17``   ``t5``        .        as ``cts-16``, smallest buffer at the roots and
                                    branches of gated nets; not kept
============ ============= ======== =================================================

Port registers at the mean
==========================

In ``signoff-6`` the port registers sat up to 49.3 ps before the mean
arrival of all ``core_clk`` registers, which at 1,052 ps would leave
3.3 ps of the 52.6 ps that sign-off allows. The placer put them where their logic pulled them, and the
second balance pass aligned them to the latest port register, not to the
mean. The baseline tree at 1,052 ps repeats this. ``make targets`` on the
tree of ``cts-13``, with the port figure added, gives::

    ports     slow   184 port registers -48.2 to -21.4 ps from the mean of 7909 registers (377.5 ps)
    port_offset_slow            0.048 ns    <= 0.017 ns  MISS
    ports     fast   184 port registers -20.8 to -6.2 ps from the mean of 7909 registers (192.1 ps)
    port_offset_fast            0.021 ns    <= 0.017 ns  MISS

The pricer pins reach 184 registers through buffers and inverters alone
(every output is driven by an inverter from its register's QN, and lane
1's bump outputs by buffers from lane 0's, which share the registers).
The placement stage now puts each of them in one of four columns beside
its pins at the east edge and fixes it before global placement. The 238
pins take 23 um of the edge, and the registers take 3 columns of 1.35 um
at heights from 67.2 to 90.5 um. The valid and credit ports go through a gate with
the reset and stay with the placer.

The tree stage takes the port registers off the clock net before the
build and hangs them, once the rest is built and balanced, on 6 leaves of
their own (runs of 30 or 31 registers along the edge, each on a
``BUFx4``) under
one ``BUFx4`` trunk at their centre. The trunk taps the ungated
``core_clk`` tree where the tap's arrival and the subtree's own delay meet
the mean arrival of all ``core_clk`` registers, and ``BUFx2`` cells in
front of the trunk would take up the rest. In ``cts-14`` the tap was the
leaf net ``clknet_leaf_79_core_clk`` and the subtree took 96.4 ps, with no
delay cell needed::

    slow  mean  362.4 ps, port registers mean  362.9 ps, farthest   1.2 ps from the mean
    fast  mean  180.9 ps, port registers mean  182.4 ps, farthest   1.9 ps from the mean

After the timing repair of the stage, ``make targets`` read +5.0 to
+6.5 ps at SS and +3.0 to +4.1 ps at FF. With the damaged input of ``make
targets-damage`` (the first port leaf swapped to ``HB4xp67``) the same
lines read +181.6 and +65.9 ps and both miss.

At placement, with ideal clocks, the output port paths gained what the
registers lost in distance. The worst is the valid output, whose register
sits behind a gate with the reset::

    place-14   worst output path from a port register  +106.6 ps   median +196.3 ps
    place-17   worst output path from a port register  +298.0 ps   median +354.2 ps
    place-17   pricer_request0_valid (through logic)   +105.6 ps
    place-17   worst input path to a port register     +465.2 ps   (place-14 +465.8 ps)

Every port path is inside the pricer budget (470 ps outside, 451 ps
inside). The placed tile lost a little elsewhere: setup -22.2 ps and TNS
-350 ps against -18.0 ps and -233 ps, and 67,551 cells against 67,356.
``check_placement`` is clean and ``make check-floorplan`` passes on
``place-17`` (16 chains of 564 to 599 flops, 9,103 scan flops).

In ``cts-14`` the input port registers sat just after the mean, about
40 ps later than the placer's registers of ``cts-13``. The pricer inputs
have no time outside for hold (input delay 0 from the mean), so hold
repair put 63 buffers between the input ports and the port registers'
data pins.

Sink clustering by region
=========================

A leaf holds the sinks of one net. Its buffer (``BUFx4``) reaches 40 ps of
output slew at TT into 18 fF, two thirds of the clock slew limit. A
Steiner tree through n sinks at a density of d sinks per um2 is about
0.7 n / sqrt(d) long, so with 0.448 fF of clock pin and 0.172 fF/um of M5
wire a leaf of n sinks loads its buffer with n (0.448 + 0.120 / sqrt(d))
fF, and the cluster spans about sqrt(2 n / d). The densities are counted
in the placed database of ``place-17`` per region, over 2 um squares that
no macro covers. The registers behind one gate hold one word or stage,
which the placer keeps together, so a gated net takes the density of all
clock pins of its region. The ungated registers of a clock port's own net
are spread among the others, so that net takes the density of its own
sinks.

=============== ====== ========= =========== ====== ======== =====
Group           Sinks  Area um2  Sinks/um2   Size   Diameter Nets
=============== ====== ========= =========== ====== ======== =====
scheduler       1,030  1,024     1.006       31     7.9 um   19
grid channels   672    2,268     0.296       26     13.2 um  8
host side       3,654  10,936    0.334       27     12.7 um  17
lanes           3,646  10,824    0.337       27     12.7 um  38
``core_clk``    1,778  15,609    0.114       22     19.7 um  1
``host_clk``    178    10,936    0.016       12     38.4 um  1
=============== ====== ========= =========== ====== ======== =====

Each group is one run of the builder with its own ``-clk_nets``. The list
and position-table channels hold no gated net of their own. The builder
keeps the wire unit that its first run computed, and its second run then
stopped in characterization::

    [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so the stage resets the unit before each run. Left to itself in
``cts-13``, the builder clustered the gated nets by the largest load of a
buffer and chose 10 sinks and 50 um for ``core_clk``'s own net (30 and
50 um for ``host_clk``'s). Its ``core_clk`` net had 261 leaf buffers at a
depth of 5 to 6, against 102 at 4 to 5 in ``cts-14``, and the trees had
296 leaf buffers in all against 118.

Balance
=======

The balance still raises every early subtree at the highest net whose
sinks are all early, but by a ``BUFx2`` in front of the net's driver,
where it drives one pin, in place of a copy of the driver that drives the
whole net. In ``cts-14`` that took 435 ``BUFx2`` and 26 ``BUFx4`` (for
groups of early registers on a later leaf) where ``cts-13`` took 386
``BUFx8`` and 72 ``BUFx12``.

``cts-15`` first builds early branches to their arrival: the input of an
early subtree's driver moves to a net of the ungated tree within 30 um
that arrives later, by at most what the subtree needs, and a tap takes at
most four moved inputs. Made one at a time, with the timer's pin
commands and then with the database's, the moves stopped the stage at
the next read of the timing, twice::

    [ERROR EST-0104] inconsistent parasitics state

so the moves are chosen on the timing as it stands and made together,
followed by one estimate, before the delay cells. Made together, two
moves could close a loop, and the third try of ``cts-15`` lost the clock
on 52 ``core_clk`` and 99 ``host_clk`` sinks: ``clkbuf_leaf_95_core_clk`` and
``clkbuf_leaf_96_core_clk`` had each taken the other's net, with 13 more
buffers below them. The run was stopped after the tree. ``cts-16`` allows
no tap below a driver that moves and no move of a driver above a tap that
is taken, which also keeps moves from adding up. It moved 76 branches
and then needed 366 delay cells (329 ``BUFx2``, 37 ``BUFx4``). From
``cts-15`` on, the leaves are ``BUFx4``, which the cluster sizes assume,
where the builder had chosen ``BUFx8``.

The trees are compared below at SS with placement parasitics, after the
stage's own timing repair, as ``make targets`` and the stage's reports
give them. Tree buffers are the builder's (``clkbuf_*``), beside the 21
macro clock buffers of every run. ``cts-15`` stopped after its tree.

============================= ================ ================ ================ ================
Figure                        ``cts-13``       ``cts-14``       ``cts-16``       ``cts-17``
============================= ================ ================ ================ ================
``core_clk`` registers (ps)   329 to 417       319 to 403       334 to 414       351 to 437
skew, mean (ps)               88, 377.5        84, 363.3        80, 378.1        86, 395.5
port registers from the mean  -48.2 to -21.4   +5.0 to +6.5     -5.4 to -4.0     +7.4 to +8.8
at SS (ps)
the same at FF (ps)           -20.8 to -6.2    +3.0 to +4.1     -2.6 to -1.8     +4.9 to +5.8
macro clock pins (ps)         334 to 367       329 to 352       345 to 366       327 to 412
``host_clk`` registers (ps)   220 to 259       222 to 258       211 to 257       243 to 286
balance cells                 458: 386         461: 435         366: 329         467: 433
                              ``BUFx8``, 72    ``BUFx2``, 26    ``BUFx2``, 37    ``BUFx2``, 34
                              ``BUFx12``       ``BUFx4``        ``BUFx4``        ``BUFx4``
branches moved                .                .                76               80
tree buffers                  1,374: 1,078     1,154: 1,036     1,154: 1,036     1,154: 40
                              ``BUFx12``, 296  ``BUFx12``, 118  ``BUFx12``, 118  ``BUFx12``, 1,114
                              ``BUFx8``        ``BUFx8``        ``BUFx4``        ``BUFx4``
port subtree                  .                7 ``BUFx4``      7 ``BUFx4``      7 ``BUFx4``
hold buffers                  772              1,025            997              1,230
of them at port register      0                63               0                98
inputs
placed cells                  70,094           70,379           70,269           70,588
cell area (um2)               9,373.9          9,328.8          9,312.1          9,211.1
setup WNS / TNS (ps)          -3.4 / -24.6     -1.2 / -3.5      -0.3 / -0.4      -2.3 / -3.6
hold WNS at FF (ps)           +8.0             +4.0             +7.5             +7.8
clock cells' power at TT,     8.25             5.89             5.59             4.33
timer's activities (mW)
of it balance cells (mW)      2.36             0.75             0.69             0.81
============================= ================ ================ ================ ================

The power rows are estimates of the timer at TT with placement
parasitics and its own default activities, not the workload's: the tree,
balance, macro clock and port subtree buffers and the clock gates, with
the switching power of the nets that they drive. They serve to compare
the trees with each other only.

In ``cts-14`` the port registers sat 5 to 6.5 ps after the mean, and the
hold repair's margin of 8 ps then wanted 63 buffers in front of the
pricer inputs' registers. In ``cts-16`` they sat 4 to 5.4 ps before it,
and none was needed. The subtree is set to the mean within half a delay
cell, so the side on which it ends depends on the tap that is found.

``cts-17`` (build folder ``t5``, not committed) gives the roots and
branches of the gated nets the smallest buffer as well. Of the builder's
1,036 ``BUFx12`` in ``cts-16``, 996 sat on the 82 gated nets, whose trees
span one region and a few clusters each. The clock cells' estimate fell
from 5.59 to 4.33 mW and the cell area by 101 um2, but the slower gated
branches raised the insertion to 437 ps, 13 ps under the target against
the 35 ps that routing moved groups of the tree, and the hold buffers
rose by 233: 98 at the port registers' inputs, which ended 7.4 to 8.8 ps
after the mean, and 877 against 748 from registers into logic. The tree
was not kept. The change is worth another run once the port subtree is
set just before the mean and the insertion has more room.

Global route
============

Both global routes ended with no overflow. Before repair, the worst
setup paths were those of the ``scan_en`` tree, which the flow bounds to
two core periods (2,104 ps) and which took 2,323 ps with global-route
parasitics; at 1,176 ps the bound was 2,352 ps. They are not paths of the
clock trees.

============================= ============== ==============
Figure                        ``grt-13``     ``grt-12``
============================= ============== ==============
Overflow                      0              0
Wire length (um)              687,494        686,392
Setup WNS / TNS at SS,        -259.5 /       -295.4 /
before repair (ps)            -64,927        -50,904
Hold WNS at FF, before        -36.0 ps       -39.8 ps
repair
Setup WNS / TNS at SS,        stopped in     -12.9 / -22.9
after repair (ps)             its repair
Hold WNS at FF, after repair  .              +6.9 ps
Hold buffers                  .              1,105 (108 added)
Placed cells                  .              70,700
Port registers from the mean  .              -5.1 to -3.7 /
at SS / FF (ps)                              -2.5 to -1.7
============================= ============== ==============

``grt-12`` took 846 s. Its port figures come from ``make targets`` on
the global-route database with placement parasitics.

Targets at 1,052 ps
===================

At 1,176 ps the specification gave the ``core_clk`` registers at most
450 ps of insertion and 120 ps of skew at SS, and the ``host_clk``
registers 350 and 80 ps. The 5% OCV acts on both sides of a path only
where its launch and capture clocks run through different parts of the
tree, because the timer takes the pessimism off their shared part. A
path whose clocks part at the root therefore loses about 10% of the
insertion less the shared trunk.

The plan keeps 830 ps of the 1,052 ps for logic and wire (12.1), so the
fixed costs are 222 ps against 226 ps at 1,176 ps. Uncertainty, clock to
Q and setup stay as they were, so the OCV on the tree may take 41 ps where
it took 45 ps, and the unshared insertion may be at most 410 ps. In
``cts-14`` every ``core_clk`` register shares the trunk
from the pin to the root buffer (82.5 ps at SS, 39.4 ps at FF), and the
registers of one half of the tile share 122 ps. The insertion may then be
410 + 82 = 492 ps, so the 450 ps target still holds with 42 ps to spare
and is kept, since a target is not relaxed. It assumes that launch and
capture share at least 40 ps of trunk, which a tree rooted at the centre
of the tile gives.

The skew comes out of the logic budget of the paths that it works
against. Kept at the same share of that budget as at 1,176 ps, it may be
120 x 830 / 950 = 105 ps. Routing moved the groups of the tree by up to
35 ps against each other, so the balance at the tree aims at 70 ps. The
port registers stay within 52.6 ps of the mean at sign-off (5% of the
period), and within 17 ps at the tree. ``host_clk`` keeps its period and
its budgets, so its targets stand. The figures proposed for section 8
follow.

============================= ========== ========== ======== ================
Figure at SS                  1,176 ps   1,052 ps   Goal at  Measured in
                                                    the tree ``cts-16``
============================= ========== ========== ======== ================
``core_clk`` insertion        450 ps     450 ps     none     414 ps
``core_clk`` skew             120 ps     105 ps     70 ps    80 ps
``core_clk`` port registers   58.8 ps    52.6 ps    17 ps    5.4 ps
from the mean
``host_clk`` insertion        350 ps     350 ps     none     257 ps
``host_clk`` skew             80 ps      80 ps      50 ps    46 ps
============================= ========== ========== ======== ================

The balance of these runs still aims at 90 ps, the goal of 1,176 ps. A
tree balanced to 70 ps was not built, so its cost in balance cells and
hold buffers is not known.

Not checked
===========

- No run was routed in detail or extracted, and the sign-off command was
  not run, so its ``clocks`` check (port skew at every corner) has not
  judged these trees. The port figures are from ``make targets`` at the
  tree, with placement parasitics, and the fast corner's figure is the
  early arrival with both corners loaded in one session.
- The clock power on the workload was not measured. ``make clock-power``
  needs the power table of a sign-off run on the routed, extracted tile
  with the workload, and there is none for these trees. The power rows
  above are the timer's estimates at its default activities.
- ``grt-13`` was stopped after 12 minutes in its setup repair, to free the
  machine for ``cts-15``, so its figures are those before repair.
- The valid and credit ports and the reset synchronizer are port registers
  for sign-off, though not at the edge. The balance raises those that are
  early to within 17 ps of the mean, but nothing holds back one that is
  late: in ``cts-14`` the seven spanned 346.4 to 379.4 ps against a mean
  of 362.3 ps, 17.1 ps late at the worst (364.7 to 377.5 ps against
  377.4 ps in ``cts-16``), and the target report does not list them.
- The rise of the hold buffers from registers into logic (720 in
  ``cts-14`` and 748 in ``cts-16`` against 528 in ``cts-13``) has not been
  traced.
- The scan shift simulation ran on the netlists of the ``cts-14`` and
  ``cts-16`` databases (all 16 chains, 0 mismatches and 0 unknown bits
  over 607 flush and 631 random cycles), not on a final netlist.
- A tree balanced to the proposed goal of 70 ps was not built.
