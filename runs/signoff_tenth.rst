..
   ============================================================================
   signoff_tenth.rst    the layout with the macro clock pins in the balance
   ============================================================================

================================================================================
Run record: macro clock pins in the balance and the tile's IR share (signoff-10)
================================================================================

``signoff-9`` passed the sign-off command in both revisions but missed one
own target, the skew of the ``core_clk`` macro clock pins (107 ps against
105 ps), because the balance's sink set lacked the context macros' write
clock pins. This record covers the layout that takes the mend (every
macro clock pin of the clock is a balance sink, 90b10dd) with the limits
file that carries the tile's share of the IR-drop limit (``ir_drop_pct``
2.0).

Run
===

``signoff-10`` is ``make signoff SIGNOFF_FLAGS=--record`` at 901a886 with
``build/`` an empty folder under ``/var/cache``, in a clean work tree of
that commit. Every rev A stage was built by make from the committed files.
Rev A gave SIGNOFF PASS (below), and every own check of rev A passed; the
rev B ECO stage stopped (``revb-11``)::

    revb_eco: FAILED after 163 s
    Error: revb.tcl, 495 revb: touched net _034833_ has no estimate

so the rev B sign-off run and the rev B own checks (``scan-shift-revb``,
``revb-targets``, ``revb-targets-damage``) failed for want of a rev B
database, and make ended with status 2. The rev A sign-off run of that
recipe reported ``lock`` as not applicable: from the work tree's folder
the command found no locked limits to compare. They were made reachable
from there before the next runs, which compared them and passed.

Cause: the net ``_034833_`` lost its load ``_084725_/B`` to the guard and
gained ``guard_cell_76/B2``, placed two rows away. Global routing gave it
no new route (it kept its rev A guides, read in a session stopped after
``global_route -end_incremental``), so the global-route estimate, which
covers the nets routed in the session, had no entry for it (210 nets for
211 touched). The check stopped the script rather than keep the net's
stale rev A parasitics. fafeca7 gives such a net the placement estimate
and keeps the stop for a net with neither.

The recipe was then continued at fafeca7 on the same build, with the
commands of make's sign-off recipe in two streams side by side: ``make
revb-gds views-revb`` (the rev A stages reported their inputs unchanged),
and beside it ``signoff run signoff/vega_engine.toml --record`` again,
which judged rev A at fafeca7 with the lock compared; then the rev B sign-off
run with ``--record`` and the rev B own checks.

========== ================================================================
Stage      Result
========== ================================================================
place-28   +20.5 ps at SS, 63,589 cells, 8,682.2 um2 (as ``place-27``; the
           RTL changed in a comment only); pick loop +258.8 ps
cts-25     +0.7 ps setup, +6.3 ps hold, 917 hold buffers, 66,085 cells,
           9,070.2 um2; balance 7,853 sinks (7,851 in ``signoff-9``)
           within 345.0 to 424.5 ps, 341 delay cells, 75 moved branches
grt-18     -74.7 ps before repair, -21.1 ps after (2 endpoints, TNS
           -24.8 ps, ``scheduler.tail_select`` to
           ``scheduler.conflict_stored``), hold +8.1 ps, no overflow
route-10   0 violations, 48 min at 12 threads
repair-14  -42.3 ps (7 endpoints, TNS -196.1 ps) before; 21 slew misses
           (16 buffers, 1 resize), 2 cells to a faster flavor, 49 hold
           buffers, 630 nets routed again, router pass 30 min, 0
           violations; +13.9 ps after
swap-10    35 cells to SLVT: +13.9 -> +26.6 ps, hold +7.2 ps at FF
========== ================================================================

The global-route miss of ``grt-18`` was left to the routed repair: two
endpoints on the loop's gated conflict registers, whose launch (384.7 ps)
and capture (348.9 ps) the changed balance had moved apart. The routed
repair and the swap closed them.

Rev A
=====

Both rev A sign-off runs (``--record``, at 901a886 and at fafeca7) gave
the same figures; the second::

    PASS  lock         2 of 2 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 160 points of
          power.sources; VSS at the 160 points of power.sources
    SIGNOFF PASS vega_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

From its report: setup +26.6 / +258.2 / +315.2 ps and hold +18.2 / +13.8 /
+7.2 ps (func, SS / TT / FF), worst setup path
``scheduler.tail_select[7]`` to ``scheduler.conflict_stored[35]``; shift
setup +618.8 / +764.9 / +842.7 ps, hold +24.2 ps at SS; ``core_clk`` port
skew 32.8 ps of 52.6 ps (``grid[6].bank.add_operand[39]``), ``host_clk``
19.9 ps; clock slew 49.0 ps at TT (``scheduler.pointer_mask[69]``); IR
drop 1.798% (12.6 mV) on VDD and 1.540% (10.8 mV) on VSS, limit 2%, worst
at ``walker.directory_memory``; 66,341 cells, 9,099.2 um2, 539,574 um of
signal wire; 167.1 mW on the workload, 156.9 mW of it macros and 3.01 mW
the clock network.

The own checks of rev A passed in the make run: ``check-floorplan`` (0
failed), ``loop-slack`` (+258.8 ps), ``targets`` (all 30 met),
``scan-shift`` and its damage, ``reset-x``, and every damage of the target
report. From ``make targets``::

    clock     core_clk  registers  8234 pins, arrival min 0.325 mean 0.361 max 0.404 ns
    core_clk_registers_skew                      0.079 ns    <= 0.105 ns  PASS
    clock     core_clk  macros       21 pins, arrival min 0.320 mean 0.339 max 0.352 ns
    core_clk_macros_skew                         0.032 ns    <= 0.105 ns  PASS
    ports     slow        184 port registers -0.3 to +2.4 ps from the mean of 8234 registers (361.0 ps)
    slvt_share                                   11.442 %      <= 28.0 %  PASS
    TARGETS PASS: all 30 met

Rev B
=====

The ECO at fafeca7 on this rev A (``revb-12``; ``revb-11`` was the stop
at 901a886 above) put the count flops on ``loop_clock_leaf_net_5`` after
``scheduler.slot_eligible[5]`` and split one launch register
(``lane_ready[0]``, 4 loads to ``guard_split_0``); the guard paths met
before any sizing, so no gate was sized. From its report and log::

    revb: 1 touched nets without a global route take the placement estimate: _034833_
    revb: 1 guard launches split, setup WNS slow 26.6 ps
    guard setup WNS slow          7.7 ps
    guard paths sized            29.6 ps
    cells added or swapped      118
    placed setup WNS slow        26.6 ps
    placed hold WNS fast          7.2 ps

Routing took 34 minutes with 0 violations; the routed swap changed no cell
(setup +24.8 ps, hold +6.8 ps at FF). The worst rev B path is the rev A
one (``tail_select[7]`` to ``conflict_stored[35]``); the worst guard path,
``lane_ready[0]`` to ``slot_eligible[6]``, has +26.9 ps.

The rev B sign-off run (``--record``) gave SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS vega_engine_revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

Rev B setup is +24.8 / +235.3 / +299.5 ps and hold +24.2 / +14.5 /
+6.8 ps (func, SS / TT / FF), port skew 32.6 ps, clock slew 49.3 ps,
66,459 cells, 9,114.0 um2, 167.1 mW, IR drop as rev A. The rev B own
checks passed: ``scan-shift-revb``, ``revb-targets`` (118 cells added, 0
moved or resized; count flops on their leaf and in chain 6; chains of 587
to 600 flops) and every one of its damages, ``starvation-reva`` and its
damage.

Before and after
================

=============================== ===================== =====================
Figure                          ``signoff-9``         ``signoff-10``
=============================== ===================== =====================
rev A setup / hold at SS, FF    +20.2 / +6.7 ps       +26.6 / +7.2 ps
rev B setup at SS               +11.9 ps              +24.8 ps
rev B guard paths as added      -24.6 ps              +7.7 ps
``core_clk`` macro pin skew     107 ps (target 105)   32 ps
``core_clk`` register skew      95 ps                 79 ps
port skew ``core_clk``          49.9 ps               32.8 ps
clock slew at TT                49.2 ps               49.0 ps
IR drop VDD / VSS               1.798% / 1.540%       1.798% / 1.540%
placed cells, area              66,467, 9,113.0 um2   66,341, 9,099.2 um2
=============================== ===================== =====================

Release run
===========

``make release`` ran on main at 747d071, which holds the record of both
``--record`` runs above, with ``build/`` linked to the build of
``signoff-10``. Every stage and view of both revisions reported its inputs
unchanged, and both sign-off runs with ``--release`` gave SIGNOFF PASS
with every figure equal to the record::

    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS vega_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  frozen       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS vega_engine_revb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

make ended with status 0 after 33 minutes.
