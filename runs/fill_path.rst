..
   ============================================================================
   fill_path.rst    list fill path, LVT repair and window depth
   ============================================================================

==================================================
Run record: list fill path and window depth
==================================================

In ``place-2`` the worst path ran from the walker's registered list bank
select through the 64-bit word select, the book-mask packing of up to four
entries and the slot decode at the window's tail, to the registered
eligibility of the filled slot::

   Startpoint: walker.pending_bank[0]$_DFFE_PP_
   Endpoint: scheduler.slot_eligible[9]$_SDFF_PP0_
    111.70  111.70 ^ walker.pending_bank[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    120.98  337.25 ^ place10644/Y (BUFx10_ASAP7_75t_R)
    ...
     0.55 1405.29 ^ scheduler.slot_eligible[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
           -319.17   slack (VIOLATED)

After the select, 1,045 ps of logic remained. With the list macro's output
(218 ps typical, 240 ps with the derate) in place of the select register, no
resizing closes it. The list word is therefore filtered and packed in the
cycle after its read and registered, and the window takes it one cycle
later. The read rule of the walker counts the entries of that fill, so that
the window cannot overflow.

The extra cycle shrinks the part of the window that the picks can use. The
reference model gives the workload 2,574 sweep cycles at a depth of 16, 2,556
at 17 and 2,516 at 18, against 2,436 before. At 16 the bench would have been
4 cycles under the 2,600 bound, so ``WINDOW_DEPTH`` is 18. The bench then
measured 2,538 with all 12 runs passing, which also confirms that the RTL
follows the changed rule cycle by cycle.

``place-3`` kept the RTL of ``place-2`` and loaded the LVT twins of the
combinational cells for repair, with synthesis still in RVT. It moved WNS
from -319.2 to -160.0 ps at the same cell count.

``place-4`` combined both. The fill path left the list of failing paths, and
the worst path is now inside the scheduler's pick loop::

   Startpoint: scheduler.window_slot[1].stored_entry[12]$_DFF_P_
   Endpoint: scheduler.pick_entry[21]$_DFF_P_
           -320.58   slack (VIOLATED)

The 18-slot window makes the loop longer than at 16. The loop is restructured
next, with the pick checked against the model on every bench run.

========= ========== ============ ========== ========
Run       WNS (ps)   TNS (ps)     Cells      Depth
========= ========== ============ ========== ========
place-2   -319.2     -182,248     59,378     16
place-3   -160.0     -45,654      59,370     16
place-4   -320.6     -62,894      61,582     18
========= ========== ============ ========== ========

Not checked in these runs: clock trees, hold repair, routing and any
parasitics beyond placement estimates.
