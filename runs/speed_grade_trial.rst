..
   ============================================================================
   speed_grade_trial.rst    first placement at the 1,052 ps period
   ============================================================================

==================================================
Run record: first placement at 1,052 ps (place-14)
==================================================

The speed grade moves ``core_clk`` from 1,176 to 1,052 ps. Two readings were
taken before any RTL or flow change: the placed database of ``signoff-6``
timed again at the new period, and a new synthesis and placement of the
same RTL and flow at the new period (``place-14``, commit 13db011). In the
second, the synthesis target follows the period (826 ps in place of 950 ps,
specification 8) and the placement's repair and the SLVT swap of the pick
loop work against the new period. Both were read with ideal clocks at SS
with 5% OCV and placement parasitics, by ``make endpoint-classes`` and
``make loop-slack``.

Release 1.1 placement timed at 1,052 ps
=======================================

The placement of ``signoff-6``, sized for 1,176 ps, has 607 failing setup
endpoints at the new period. Every one is in the lanes, the walker or the
grid banks. The worst paths run from a lane's product shift to its fixed
point sum through two placement buffers of 24 and 20 loads::

   Startpoint: lane1.product_right_shift[0]$_SDFF_PP1_
   Endpoint: lane1.update_value[1]$_SDFF_PP0_
       24   27.21  103.38   79.11 1028.57 v place6020/Y (BUFx3_ASAP7_75t_R)
                               -118.24   slack (VIOLATED)

The pick loop has +5.2 ps at its worst register (``pointer_mask``, the
sweep start into the pointer copies) and +14.1 ps at ``context_slot``.

New synthesis and placement (place-14)
======================================

``place-14`` has 52 failing endpoints and a WNS of -18.0 ps. The table
gives them by unit and by start and end kind.

========= ====================== ========== ========== ==========
Unit      Class                  Endpoints  Worst (ps) Total (ps)
========= ====================== ========== ========== ==========
grid      register to register   3          -2.3       -4.1
lane0     register to register   32         -18.0      -171.2
lane1     register to register   7          -6.7       -25.6
walker    register to macro      5          -8.9       -23.7
walker    register to register   5          -2.7       -8.6
========= ====================== ========== ========== ==========

The worst path is again the lane's product shift into the fixed point sum
(``lane0.product_right_shift[0]`` to ``lane0.update_value[42]``). The host
side, the request stage, the crossbar and the pricer ports have positive
slack at placement.

The pick loop has +241.0 ps at its worst register (``slot_eligible``, from
``tail_select`` through the fill decode) and at least +272 ps at every other
group. The loop's fan-in cells with less than 120 ps after repair take their
SLVT twins, 7,641 cells against 5,500 in ``signoff-6``, so the loop's
figure rests on SLVT as before. The loop target of 120 ps at placement
(review J2) is met without a change to the scheduler's RTL.

The figures of both readings are given below.

============================== ================= ==================
Figure                         ``signoff-6`` at  ``place-14``
                               1,052 ps
============================== ================= ==================
Setup WNS at SS (ps)           -118.2            -18.0
Setup TNS at SS (ps)           -37,651.6         -233.1
Failing endpoints              607               52
Pick loop, worst register (ps) +5.2              +241.0
Hold WNS at FF (ps)            .                 +0.9
Placed cells                   64,561            67,356
Cell area (um2)                8,572.5           8,889.5
Pick loop cells in SLVT        5,500             7,641
============================== ================= ==================

The first column's TNS is the sum of the slacks of the failing endpoints as
``make endpoint-classes`` counts them, one path each. ``place-14`` meets the
placement goals of the speed grade (WNS at least -53 ps, 5% of the period,
and the loop at least 120 ps), so the RTL is frozen again at the RTL of
release 1.1.

Clock tree and global route (cts-13, grt-11)
============================================

The ``place-14`` database was taken through the tree and global route of
the release 1.1 flow unchanged, to see what the period costs there. At the
tree the balance gives the ``core_clk`` sinks 329.0 to 417.2 ps (mean
377.3 ps) and the 191 pricer port registers 329.0 to 355.8 ps (mean
339.1 ps), so the port registers sit 38.2 ps early as a group, as in
``signoff-6``. The tree stage ends at -3.4 ps with 772 hold buffers.

Before its repair, global route reads -259.5 ps. The worst paths are those
of ``scan_en`` to the scan flops, which the flow bounds to two core
periods. The placement's slew repair built that net as a chain of about 30
``BUFx16f`` buffers across the tile (2.0 ns), and the bound shrank by 248 ps
with the period. After repair the worst path is a window slot's entry to a
position-table macro address, -10.1 ps, where the macro is clocked 97 ps
before the launching register::

   Startpoint: scheduler.window_slot[13].stored_entry[11]$_DFF_P_
   Endpoint: requests.table_bank[0].memory.macro
    434.09  434.09   clock network delay (propagated)
    337.03 1389.03   clock network delay (propagated)
            -10.12   slack (VIOLATED)

The figures are given below.

============================== ========== ============
Figure                         ``cts-13`` ``grt-11``
============================== ========== ============
Setup WNS at SS (ps)           -3.4       -10.1
Setup TNS at SS (ps)           -24.6      -55.4
Hold WNS at FF (ps)            +8.0       +8.0
Hold buffers                   772        .
Clock balance buffers          458        .
Placed cells                   70,094     .
Overflow                       .          0
Signal wire length (um)        .          669,018
============================== ========== ============

Global route has no overflow and timing is nearly met, so ``grt-11`` went
on to detailed routing as a measurement of the erosion at the new period.

Not checked in these runs: extracted parasitics, the FF and TT corners of
setup, and the shift mode. The rev B guard's cost at the new period is
measured separately.
