..
   ============================================================================
   pick_loop_950.rst    pick loop and rev B guard at 1,052 ps
   ============================================================================

=======================================
Run record: pick loop at 1,052 ps
=======================================

``place-14`` is the placement of commit 13db011, the first with ``core_clk``
at 1,052 ps, with the rev A RTL of release 1.1. Section 12.1 of the
architecture plan took the loop's +129.2 ps of ``signoff-6`` less the 124 ps
of the shorter period and expected about +5 ps, so that a fourth
restructuring of the scheduler would be needed to reach the 120 ps that the
rev B guard needs. ``make loop-slack`` on the placed database gives +241.0 ps
instead::

   slot_eligible       241.0 ps
   span                272.3 ps
   in_flight           280.4 ps
   pick loop: worst 241.0 ps against a margin of 120 ps

The estimate took the slack after the SLVT swap of placement (specification
section 8) and subtracted the shorter period, but the repair and the swap
act on whatever the loop lacks. At 1,052 ps the loop was the tile's worst
path, the resizer moved it from -275.2 to -71.4 ps (mostly with LVT twins),
and the swap then took 7,641 cells of the fan-in of the loop registers,
their flops included, in one round (5,543 in ``place-7`` at 1,176 ps)::

       0* | ... |    +0.0% | -275.205 | ... | scheduler.above_head\[17\]$_SDFFE_PP1P_/D
    final | ... |    +0.1% |  -71.390 | ... | scheduler.span\[4\]$_SDFF_PP0_/D
   swap: round 0, 7641 cells, setup WNS -18.0 ps, hold WNS 0.9 ps
   place: 7641 pick loop cells in SLVT

The worst loop register is reached by the fill path, not by the picks
(``tail_select[7]`` to ``slot_eligible[9]``, 10 cells of which 3 are
placement buffers, with fan-outs up to 26). Its cells had more than the
margin, so they kept their RVT and LVT flavors. The pick paths run from
``slot_valid`` or ``slot_eligible`` through the search of pick A and the
flags for the head and the second valid slot to the head, span, credit and
context registers. They have 21 to 25 cells, all SLVT, 3 to 6 of them
buffers, and keep +272 ps or more. The RTL was therefore left as it is,
because the loop meets its margin with 121 ps to spare.

Rev B guard
===========

``place-15`` places the rev B RTL of the same commit (``make revb-sources``,
then the flow through placement on ``build/revb/src/rtl``), so the guard's
cells are placed with the rest and swapped with the loop's fan-in. The
worst loop slack of each register group is compared below.

======================= ============= =============
Registers               place-14 (A)  place-15 (B)
======================= ============= =============
``slot_valid``          +293.8        +255.6
``slot_eligible``       +241.0        +244.8
``head_select``         +283.0        +237.3
``above_head``          +279.7        +238.9
``span``                +272.3        +218.3
``window_empty``        +274.3        +215.6
``pointer_mask``        +394.8        +280.4
``granted_a``           +381.2        +243.4
``granted_b``           +357.7        +282.9
``credits``             +288.3        +237.1
``in_flight``           +280.4        +212.1
``context_slot``        +373.4        +285.1
``lane_ready``          +363.7        +281.1
worst                   +241.0        +212.1
======================= ============= =============

The guard's path runs from ``head_select`` and ``slot_eligible`` through the
reduction that finds the oldest entry eligible, the forcing flag (fan-out 8)
and the select of the search start, into the search of pick A. The select
stands in front of the search, which lets the ECO replace the pointer at the
search's load pins, and the whole search follows it. The same start and end
points compare as follows.

=================================================== ========== ==========
Path                                                place-14   place-15
=================================================== ========== ==========
``slot_eligible[9]`` to ``slot_eligible[5]``        +391.6     +244.8
``slot_eligible[9]`` to ``in_flight[11]``           +356.6     +212.1
``head_select[4]`` to ``span[2]``                   +308.6     +218.3
``slot_eligible[13]`` to ``in_flight[12]``          +280.4     +222.9
``slot_eligible[13]`` to ``credits[9]``             +288.3     +244.2
``slot_valid[9]`` to ``span[4]``                    +272.3     +251.8
=================================================== ========== ==========

Rev B loses 20 to 147 ps on these paths, where review R8 assumed 40 to
70 ps for a select after the search. The worst loop slack falls
by 28.9 ps only, because the worst path of rev A is the fill path, which the
guard does not enter. Before the swap the resizer ended at -117.1 ps
(``window_empty``) against -71.4 ps for rev A. The two runs place
differently, so the figures mix the guard's cost with placement. The
``pointer_mask`` and ``granted_a`` registers, which the guard does not
reach, lost 114 and 138 ps, on paths from the core reset's synchronizer.

The tile figures of both runs are given below. Their failing endpoints are
in the difference lanes, the walker and the grid banks (52 and 140), none in
the scheduler.

=============================== ===================== =====================
Figure                          place-14              place-15
=============================== ===================== =====================
Synthesized cells               62,502                62,587
Placed cells                    67,356                67,733
Cell area                       8,889.5 um2           8,913.9 um2
Setup WNS / TNS at SS           -18.0 / -233.1 ps     -31.5 / -1,566.9 ps
Hold WNS at FF                  +0.9 ps               -1.6 ps
Loop cells swapped to SLVT      7,641                 7,790
Registers in the loop region    1,030                 1,034
=============================== ===================== =====================

The SLVT cells of the loop are 11.3% of the placed cells of ``place-14``,
against a ceiling of 28% that the routed swap also draws on.

The rev A bench passed on 13db011 (16 of 16, ``sweep_cycles`` 2,538), and
so did coverage (99.8% of lines, 99.1% of branches) and mutants (29 of 30
and 20 of 20, every scheduler mutant caught). ``make lock-revb``,
``starvation-reva`` and ``starvation-reva-damage`` passed, and the rev B
bench passed 16 of 16.

Not checked: clock trees, routing and extracted parasitics, so the erosion
of the loop from placement to the routed tile at 1,052 ps is not known. The
guard's cost on one placement, as the ECO adds it to the routed rev A tile
before its swap, was not measured. No trial of the loop's RTL or region was
run, since the margin is met.
