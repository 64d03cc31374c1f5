..
   ============================================================================
   signoff_ninth.rst    pick loop subtree, macro straps and the rev B ECO
   ============================================================================

=======================================================================
Run record: pick loop subtree, macro straps and guard sizing (signoff-9)
=======================================================================

``signoff-8`` left two misses: rev B's setup at SS (-21.5 ps, the guard's
paths) and the tile's IR-drop share on VDD (2.027% against 2.0%). This
record gives their causes, the trials on the ``signoff-8`` databases, and
the layout that took the fixes (``signoff-9``).

Cause of the rev B miss
=======================

The worst path of ``revb-9`` ran from ``scheduler.slot_eligible[16]`` to
``scheduler.slot_eligible[1]``, both pick loop registers in the scheduler
region. The clock paths, read with ``report_checks -format
full_clock_expanded`` on the rev B database, parted at the tree's first
split (``clkbuf_1_1_0`` against ``clkbuf_1_0_0``), which runs through the
scheduler region::

    launch   clkbuf_3_6 -> clkbuf_leaf_68 -> 4 delay cells    346.99 ps
    capture  clkbuf_3_3 -> 2 delay cells -> clkbuf_leaf_64
             -> delay cell -> clkbuf_leaf_67                   297.50 ps
             clock reconvergence pessimism                       7.37 ps

The two registers shared only the root, so the reconvergence credit was
7.4 ps while 5% OCV acted on about 300 ps of tree on each side, and the
balance (every sink within 90 ps of the latest) had left the two leaves
50 ps apart. The launch register drove four loads and the guard gate from
an ``SDFHx1`` (101.8 ps from clock to QN), and the guard's own gates came
from synthesis at x1 drive: ``OAI22x1`` 54.5 ps, ``NOR3x1`` 57.8 ps into
8 fF, then ``NAND3x2``, ``NAND2x2``, ``BUFx6f`` and ``AO22x1`` before the
search of pick A.

Fixes
=====

=================================== ======================================
Change                              Reason
=================================== ======================================
the 218 ungated pick loop registers launch and capture of the loop share
on nine leaves under one trunk,     the tree down to one trunk, within a
tapped at the mean arrival of all   few ps of each other (specification
``core_clk`` registers (693f0c6)    1.3)
no chain ends on a pick loop        the scan output wire loaded
register (693f0c6, 835496e)         ``slot_eligible[1]`` in ``signoff-8``
M5 straps at 1.62 um over each      a macro's M4 supply pins were reached
macro, tied to M6 (693f0c6)         by one or two core straps at 5.4 um
the rev B ECO sizes the added       x1 gates on the guard's worst path
gates on the worst guard path
(d6271fb, 4c86955)
=================================== ======================================

The first make run of 693f0c6 stopped at placement with ``scan: no
register of a chain may end it``: every scheduler register was barred from
a chain's end, and a chain stitched by location can lie wholly in the
scheduler region. 835496e bars the 218 pick loop registers alone, which
cannot fill a chain of about 590.

Trials on the ``signoff-8`` databases
=====================================

``cts-22`` ran the tree stage of 693f0c6 on the placement of ``signoff-8``
(``place-26``). ``revb-t7`` ran the ECO script of d6271fb on the rev A of
``signoff-8``, up to its placed database.

=========== ============================== ==================================
Trial       Figure                         Result
=========== ============================== ==================================
``cts-22``  pick loop registers at SS      nine leaves, within 5.6 ps of the
                                           mean (3.9 ps at FF)
``cts-22``  worst loop endpoint, estimated +230.3 ps (``cts-21``: +190.9 ps)
            parasitics after the tree
``cts-22``  chain ends                     none on a scheduler register
``revb-t7`` guard paths after the launch   -14.5 -> +8.5 ps by 4 sized gates
            split, before and after sizing
``revb-t7`` placed ECO, setup WNS at SS    +10.3 ps (``revb-9``: -13.2 ps),
                                           122 cells added or swapped
=========== ============================== ==================================

The pdn stage of 693f0c6 was checked for overlaps: no VDD and VSS M5
shapes overlap or stand closer than 0.072 um, and a context macro (8.36 um
wide) has ten M5 straps over it.

Layout (signoff-9)
==================

``signoff-9`` is one ``make signoff SIGNOFF_FLAGS=--record`` on main at
4c86955 with ``build/`` an empty folder under ``/var/cache`` (the first
attempt, on 693f0c6, stopped at placement as above, and the run was
started again on 835496e; the ECO commits d6271fb and 4c86955 landed while
rev A was being built and change only the rev B ECO script). Once the rev
A views were written, make's sign-off recipe was stopped, and its
commands were run by hand in two streams side by side, to save the rev A
sign-off run's 12 minutes: the rev A sign-off run with ``--record``, and
``make revb-gds views-revb`` followed by the rev B sign-off run with
``--record`` and the own checks. Every stage was built by make from the
committed files.

========== ================================================================
Stage      Result
========== ================================================================
place-27   +20.5 ps at SS, 7,557 pick loop cells in SLVT, 63,589 cells,
           8,682.2 um2 (as ``place-26``: the grid change does not reach the
           placer); pick loop +258.8 ps (``make loop-slack``)
cts-23     +0.7 ps setup, +4.7 ps hold after the tree's repair, 972 hold
           buffers, 66,139 cells, 9,075.7 um2; pick loop registers on nine
           leaves within 5.6 ps of the mean at SS; port registers 1.3 ps
grt-17     -90.0 ps before repair, +1.9 ps after, hold +7.6 ps, no
           overflow (M5 at 17.7% of its capacity)
route-9    0 violations, 540,847 um, 41 min at 12 threads (peak 30 GB)
repair-13  -6.4 ps (1 endpoint, ``scheduler.conflict_stored``), hold
           +0.6 ps against the 8 ps margin, 2 slew misses: 1 cell to
           SLVT, 14 slew and 66 hold buffers, 1,022 nets routed again, 0
           router violations after 32 min
swap-9     96 cells to SLVT: +7.9 -> +20.2 ps, hold +6.7 ps at FF
========== ================================================================

The routed repair took a router pass this time (32 minutes, most of it the
first iteration over the whole tile), because the routed tile had slew
misses and hold below the margin, which a flavor swap cannot mend.

Rev A
=====

The rev A sign-off run (``--record``) gave SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 297 s
    PASS  ir           2 of 2 items passed, 715 s
          note: static, with ideal supplies: VDD at the 160 points of
          power.sources; VSS at the 160 points of power.sources
    SIGNOFF PASS vega_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup at SS is +20.2 ps (``scheduler.tail_select[5]`` to
``scheduler.conflict_stored[71]``, a path to the loop's gated conflict
registers), hold +16.7 / +12.6 / +6.7 ps at SS / TT / FF, port skew
49.9 ps of 52.6 ps, clock slew 49.2 ps at a pick loop leaf
(``scheduler.pointer_mask[66]``). The IR drop fell from 2.027% to 1.798%
on VDD and from 1.880% to 1.540% on VSS, now worst at
``walker.directory_memory`` (12.6 mV), within ir-trial-5's 1.80%.

The own checks of rev A passed (check-floorplan, loop-slack +258.8 ps,
scan-shift and its damage, reset-x, every damage of the target report)
except ``make targets``, which missed one item::

    clock     core_clk  macros       21 pins, arrival min 0.314 mean 0.338 max 0.420 ns
    core_clk_macros_skew                         0.107 ns    <= 0.105 ns  MISS
    ir_share_VDD                                  1.798 %       <= 2.0 %  PASS
    ir_share_VSS                                  1.540 %       <= 2.0 %  PASS

The latest macro pin is the write clock of ``lane0.context_memory``
(418 ps at its buffer): its clock gate hangs on ``clkbuf_leaf_73``, which
the balance had raised by six ``BUFx2`` delay cells for that leaf's
registers (210.7 -> 344.2 ps). The earliest is ``lane1.context_memory``'s
write clock (314 ps), behind ``clkbuf_leaf_74``, which was not raised. On
the tree database (``4_1_tree.odb``, placement estimates) the two pins
stood at 442.4 and 338.7 ps, while the balance report gives its 7,851
sinks within 345.0 to 424.5 ps::

    core_clk  balanced  7851 sinks  345.0  378.2  424.5 ps

and the balance's sink set, ``all_registers -clock core_clk
-clock_pins`` on that database, holds 8,253 pins with the context macros'
``rclk`` but without their ``wclk``. The balance therefore never judged
the write clocks; in ``signoff-8`` the same pins spread over 26 ps by
chance. The mend is to add every macro clock pin to the balance's sink
set. It belongs in the tree stage, so it needs a new tree and a new rev B,
and the item is listed in ``signoff/pending``.

``cts-24`` ran the tree stage of 90b10dd, whose balance adds every macro
clock pin of the clock to its sinks, on the placement of ``signoff-9``: the
balance counted 7,853 sinks (7,851 before), and on the tree database the
context macros' write clocks stood at 364.6 and 362.6 ps and their read
clocks at 364.3 and 362.4 ps. It was not routed.

Rev B
=====

The ECO of 4c86955 on this rev A (``revb-10``) put the count flops on
``loop_clock_leaf_net_5`` after ``scheduler.slot_eligible[5]``, split one
launch register (``lane_ready[0]``, 4 loads to ``guard_split_0``) and sized
5 guard gates. From its report::

    guard paths WNS slow        -24.6 ps     (as added)
    revb: 1 guard launches split, setup WNS slow -4.3 ps
    revb: 5 guard gates sized, guard paths -4.3 -> 21.0 ps
    cells added or swapped      118
    placed setup WNS slow        20.2 ps

Routing took 34 minutes with 0 violations, and the routed swap 15 cells
(setup +11.9 ps, hold +7.3 ps at FF). The worst path is now a guard path,
``scheduler.head_select[0]`` to ``scheduler.slot_eligible[6]``, launched
at 396.7 ps and captured at 353.4 ps with 39.3 ps of reconvergence credit
(``revb-9``: 347.0, 297.5 and 7.4 ps)::

    106.50  503.23 ^ scheduler.head_select[0]$_SDFFE_PP1P_/QN (SDFHx1_ASAP7_75t_SL)
     36.30  539.53 v guard_cell_61/Y (OAI22x1_ASAP7_75t_SL)
     52.78  592.31 ^ guard_cell_57/Y (NOR3x1_ASAP7_75t_SL)
     10.36  602.67 v guard_cell_60/Y (NAND3x2_ASAP7_75t_SL)
     45.26  647.94 ^ guard_cell_56/Y (NAND2x2_ASAP7_75t_SL)
     29.01  676.95 v guard_cell_71/Y (INVx4_ASAP7_75t_SL)
     39.26  716.20 v guard_cell_84/Y (AO22x2_ASAP7_75t_SL)
     ...
     11.92   slack (MET)

``make revb-targets`` passed: 133 cells added or changed (118 added, 15
swapped), count flops on a sinks-only leaf of the loop subtree and in
chain 6, chains of 587 to 600 flops.

The first rev B sign-off run (``--record``) gave SIGNOFF FAIL on ``slack``
alone, and only because ``signoff/pending`` still held the row of rev B's
setup miss::

    FAIL  slack        39 of 40 items passed, 419 s
          fail pending/setup/func/SS: nothing fails under the pending row
          vega_engine_revb:slack:setup/func/SS: remove the row

Every other check passed (28, with ``frozen`` 7 of 7, ``drc``, ``lvs`` and
``ir``). The row was removed and the run made again.

The second rev B sign-off run (``--record``) gave SIGNOFF PASS::

    PASS  slack        39 of 39 items passed, 334 s
    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS vega_engine_revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Rev B setup is +11.9 / +269.1 / +376.5 ps and hold +19.0 / +13.4 /
+7.3 ps (func, SS / TT / FF), IR drop as rev A. The own checks of rev B
passed: ``scan-shift-revb``, ``revb-targets`` and every one of its
damages, ``starvation-reva`` and its damage.

Before and after
================

The table compares the runs in figures of the sign-off command and of
``make targets``.

=============================== ===================== =====================
Figure                          ``signoff-8``         ``signoff-9``
=============================== ===================== =====================
rev A setup / hold at SS, FF    +27.0 / +1.7 ps       +20.2 / +6.7 ps
rev B setup at SS               -21.5 ps (FAIL)       +11.9 ps (PASS)
rev B guard paths as added      -27.6 ps              -24.6 ps
IR drop VDD / VSS               2.027% / 1.880%       1.798% / 1.540%
``core_clk`` macro pin skew     26 ps                 107 ps (target 105)
``core_clk`` register skew      104 ps                95 ps
port skew ``core_clk``          46.8 ps               49.9 ps
clock slew at TT                42.0 ps               49.2 ps
placed cells, area              66,291, 9,093.2 um2   66,467, 9,113.0 um2
=============================== ===================== =====================

Not done: the macro pin skew is left open (above), release 2.0 is not
made while it is, and the rev B guard's margin (+11.9 ps) rests on one
layout.
