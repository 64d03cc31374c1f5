..
   ============================================================================
   pick_loop.rst    scheduler restructuring and walker cursor steps
   ============================================================================

===========================================
Run record: pick loop and walker cursors
===========================================

In ``place-4`` the failing endpoints were all in two units: 119 in the
scheduler (worst -320.6 ps, ``window_slot[1].stored_entry`` to
``pick_entry``) and 310 in the walker (worst -199.4 ps at ``remaining``,
-131.7 ps at ``next_group``, -158.4 ps at ``pending_take``). The lanes, the
grid banks and the host side had positive slack.

The scheduler's loop carried the bank compares of every slot pair, the pick
B search after pick A, and the 18-to-1 select of the entry data. The
compares now live in registers that are updated on fill (one bit a slot
pair), each slot stores its position-table bank one-hot as well as its grid
bank, the two grants are registered one-hot, and the entry data is selected
from them in the next cycle, before the position-table address. The walker
computed the selected cursor's step after the round-robin select; each
cursor now computes its own step and directory search, and the selects pick
finished results. The ABC target was lowered from 1,176 to 950 ps, the
logic budget of specification section 8.

The bench passed with the same request trace after each change (12 runs,
``sweep_cycles`` 2,538), so the pick order did not move.

``place-5`` (commit 5391b6e) gave the results below.

========= ========== ============ =========== ========== ========
Run       WNS (ps)   TNS (ps)     Hold (ps)   Cells      Synth
========= ========== ============ =========== ========== ========
place-4   -320.6     -62,894      -3.6        61,582     58,864
place-5   -11.1      -39.3        0.0         63,681     61,199
========= ========== ============ =========== ========== ========

The remaining failures are five paths from ``walker.fill_count`` to
``scheduler.conflict_stored`` (the pair conflict update on fill), worst
-11.1 ps::

   Startpoint: walker.fill_count[1]$_SDFF_PP0_
   Endpoint: scheduler.conflict_stored[50]$_DFF_P_
           -11.07   slack (VIOLATED)

The worst slack of the pick loop's own registers, read from the placed
database with ideal clocks, is given below. The loop's margin of 120 ps for
the rev B guard (review R8) is not reached: the registered eligibility and the
span have 8.1 and 24.8 ps.

=============================== ===========
Registers                       Slack (ps)
=============================== ===========
``slot_eligible``               8.1
``span``                        24.8
``above_head``                  55.8
``slot_valid``                  60.3
``head_select``                 60.8
``credits``                     87.3
``in_flight``                   97.5
``granted_b``                   126.1
``granted_a``                   153.4
``context_slot``                172.9
``pointer_mask``                175.8
``banks_before``                399.7
=============================== ===========

Not checked: clock trees, hold repair, routing and extracted parasitics.

Third restructuring (place-6)
=============================

``place-6`` (commit ce03af6, the CI run of that commit) changed only the
scheduler. The pair conflicts of the four slots from the tail are computed
from the new entries and the stored bank one-hots and steered by the
registered tail, so ``walker.fill_count`` no longer reaches them; each slot's
span to the new tail is formed before the selection; and the pointer mask is
held in four equal copies, because 221 ps of the eligibility path in
``place-5`` was the pointer register's fan-out.

========================== =========== ===========
Registers                  place-5     place-6
========================== =========== ===========
``slot_eligible``          8.1         3.2
``head_select``            60.8        26.7
``above_head``             55.8        32.1
``span``                   24.8        34.0
``slot_valid``             60.3        46.3
``credits``                87.3        61.9
``conflict_stored``        -11.1       146.2
========================== =========== ===========

The fill paths are fixed, and the tile's WNS is -21.9 ps (TNS -39.7 ps) on a
walker directory path (``walker.next_group`` to the directory macro's
address). The loop itself did not gain: placement spread the larger
scheduler, and the loop's worst register is at +3.2 ps. This was the third
restructuring of the loop (the first RTL, the registered conflicts and grant
select, and this one), and the 120 ps margin of review R8 is still missed.
It stands as an open item with its best figure (+8.1 ps in ``place-5``),
checked by ``make loop-slack``, which fails below 120 ps.
