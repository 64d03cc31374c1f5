..
   ============================================================================
   signoff_fourth.rst    clean sign-off run of commit cf0b48d
   ============================================================================

=====================================================
Run record: signoff-4, one clean make signoff
=====================================================

``signoff-4`` is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of cf0b48d, with ``build/`` an empty folder under ``/var/cache`` and no
stage run by hand. Its stages through global routing gave exactly the
figures of the forerunner runs ``place-9``, ``cts-7`` and ``grt-7`` on
the working tree, since every stage repeats at a fixed thread count.

Flow
====

================ ========== ============ ========= ======== =====================
Stage            Time (s)   Setup (ps)   Hold (ps) Cells    Note
================ ========== ============ ========= ======== =====================
place            660        +5.8         -0.7      64,561
cts              666        0.0          +14.4     71,275   458 balance buffers,
                                                            3,960 hold buffers
global_route     398        -2.0         +11.8     71,275   no overflow
route            3,913      +11.6        +11.2     .        0 violations
repair           3,559      +18.4        +11.1     .        1,257 nets routed
                                                            again, 0 violations
swap             .          +22.6        +9.9      71,995   25 cells SLVT
================ ========== ============ ========= ======== =====================

The routed repair routed the changed nets and the 14 nets with wire cuts
on their own pins (``flow/pin_cuts.tcl``), and the router ended without a
DRT-1231 stop. It still took 59 minutes, about as long as routing every
signal net again in ``signoff-3``, because its first iteration covers the
whole tile.

Sign-off of rev A
=================

``signoff run signoff/vega_engine.toml --record`` gave::

    SIGNOFF FAIL vega_engine (not signed off): 25 passed; failed: clocks;
    open: electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

``clocks`` passed every item and failed only on its pending row, which is
removed since. The figures per mode and corner are given below.

====== ====== ============== ============ ============
Mode   Corner Setup WNS (ps) Setup TNS    Hold WNS (ps)
====== ====== ============== ============ ============
func   SS     +22.6          0            +19.9
func   TT     +296.2         0            +15.0
func   FF     +392.0         0            +9.9
shift  SS     +762.0         0            +19.9
shift  TT     +903.5         0            +15.0
shift  FF     +979.9         0            +9.9
====== ====== ============== ============ ============

``core_clk`` port skew was 42.7 ps at SS (limit 58.8 ps, 75.9 ps in
``signoff-3``), clock latency 337.1 ps and clock skew 99.6 ps by the
command's own measure, clock slew 28.8 ps at TT. IR drop was 1.98%
(13.9 mV), DRC 0 violations beside the stock markers, LVS 7 of 7 items,
power 164.2 mW on the workload, of which 108.0 mW are the per-macro
budgets that the command adds, 44.1 mW the macro models and 12.1 mW the
standard cells.

``electrical`` stayed open with 7 pins over 320 ps at SS::

    hold17119/A                             0.320000    0.397474   -0.077474 (VIOLATED)
    _105655_/A                              0.320000    0.396887   -0.076887 (VIOLATED)
    scheduler.window_slot[7].stored_bank[9]$_DFF_P_/QN    0.320000    0.389549   -0.069549 (VIOLATED)

All seven pins lie on three nets, each driven by an ``SDFHx1`` scan flop of
the scheduler (``window_slot[7].stored_bank[9]``,
``window_slot[5].stored_bank[8]``, ``tail_select[17]``) with a fanout of
two. The resizer may not size scan flops, so the repair before routing
buffered those nets, and the routed wires then ran longer than estimated.

The project's own checks on the rev A layout of ``signoff-4`` gave:
``make targets`` all 28 met (``core_clk`` registers 418 ps of insertion and
108 ps of skew, macro pins 345 ps and 30 ps, ``host_clk`` 254 ps and 38 ps,
SLVT 7.7%, M7 76.3% free and no wire in a stripe).

Fix of the slew misses (swap-4)
===============================

The routed swap stage now gives the driver of every net over the slew limit
its SLVT twin (commit 7c675da), which keeps footprint and wires. Run again
on the repair database of ``signoff-4`` in a folder of its own
(``swap-4``), it swapped the three flops, the finish report listed no slew
violation, and setup (+22.6 ps) and hold (+9.9 ps) did not change.
``signoff run --only electrical,slack -D flow=...`` on that database passed
every ``electrical`` item and failed only on the pending row, and
``slack`` passed 39 of 39. ``swap-4`` is a side run, so the fix still
needs a clean run.

Rev B on the signoff-4 layout
=============================

Inside the same ``make signoff``, the ECO (``revb-3``, judged by the
sign-off command as ``revb-4``) added 114 cells, found 14 nets cut on their
own pins and routed them again with the 206 touched nets, and read -65.0 ps
of setup on the guard's path with rev A's parasitics kept for the untouched
nets. 92 cells on late paths took their SLVT twins (+22.6 ps). The
incremental detailed routing ended with 0 violations and no DRT-1231 stop.
``make revb-targets`` counted 202 cells added or changed against 300, the
power grid unchanged, the four count flops on an ungated ``core_clk`` leaf
and in chain 5, and chains within 6.2%. Every damage of ``make
revb-targets-damage`` missed as it must.

``signoff run signoff/vega_engine_revb.toml --record`` gave::

    SIGNOFF FAIL vega_engine_revb (not signed off): 27 passed; failed:
    electrical; not applicable: lock, antenna, rebuilt, levels, faults,
    record

``equiv``, ``rtl``, ``frozen`` (7 of 7), ``bench`` (16 of 16 with the
starvation run and the request-order check), ``clocks`` (port skew
42.5 ps) and ``slack`` passed. ``electrical`` failed on the 7 slew pins
that rev B inherits from rev A. The figures per mode and corner are given
below.

====== ====== ============== ============ ============
Mode   Corner Setup WNS (ps) Setup TNS    Hold WNS (ps)
====== ====== ============== ============ ============
func   SS     +22.1          0            +20.0
func   TT     +258.3         0            +15.1
func   FF     +368.7         0            +10.0
shift  SS     +762.0         0            +20.0
shift  TT     +903.5         0            +15.1
shift  FF     +979.9         0            +10.0
====== ====== ============== ============ ============

IR drop was 1.98%, DRC 0 violations, LVS 7 of 7, 72,109 placed cells.
The scan shift simulation passed on all 16 chains of the rev B netlist.
The starvation run fails on rev A RTL, as recorded in ``revb-1``. It was
not run again on rev A here, and ``make starvation-reva`` now runs it in CI
and in ``make signoff``.

The project's own checks
========================

Every own check in ``make signoff`` passed: the floorplan check, the loop
slack (worst +129.2 ps against 120 ps), ``make targets`` (28 of 28), the
scan shift simulation of both revisions and its damaged chains, the
four-state reset simulation, every damage of ``make targets-damage``
(the clock damage among them, which crashed OpenSTA in ``signoff-3``),
and ``make revb-targets`` with its damages. ``make signoff`` exited with 1
because both sign-off runs failed.
