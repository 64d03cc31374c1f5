..
   ============================================================================
   signoff_fifth.rst    release run of commit 78bbcb4
   ============================================================================

======================================
Run record: signoff-5, the release run
======================================

``signoff-5`` is one ``make signoff`` on a fresh clone of 78bbcb4, with
``build/`` an empty folder under ``/var/cache`` and no stage run by hand,
followed by ``signoff run --release`` on both configurations against that
build. Every flow stage through the routed repair gave exactly the figures
of ``signoff-4``, since the stages repeat at a fixed thread count and their
inputs did not change. The routed swap is the first stage that differs.

Flow
====

================ ========== ============ ========= ======== =====================
Stage            Time (s)   Setup (ps)   Hold (ps) Cells    Note
================ ========== ============ ========= ======== =====================
place            618        +5.8         -0.7      64,561
cts              772        0.0          +14.4     71,275
global_route     424        -2.0         +11.8     71,275   no overflow
route            3,762      .            .         .        0 violations
repair           3,461      +18.4        +11.1     .        0 violations
swap             108        +22.6        +9.9      71,995   25 cells SLVT for
                                                            slack, 3 slow
                                                            drivers SLVT
finish           128        +22.6        +9.9      71,995
================ ========== ============ ========= ======== =====================

The swap stage took the three ``SDFHx1`` drivers of the slew misses of
``signoff-4`` to their SLVT twins and reported no slew violation left::

    swap: slew round 0, 3 drivers, 0 slew violations left
    slew drivers to SLVT          3
    setup WNS slow               22.6 ps
    hold WNS fast                 9.9 ps

The sign-off flags and the record
=================================

The run was started as ``make signoff SIGNOFF_FLAGS="--record --release"``.
The command refused both sign-off runs inside it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` went on and built rev B, its views and the own checks.
Both sign-off runs were then made by hand on the same build, as
``signoff run signoff/vega_engine.toml --release -j 4`` and ``signoff run
signoff/vega_engine_revb.toml --release -j 4 -D revb=build/revb -D
reva=build/flow``, without ``--record``, so ``record`` compared them with
the figures of ``signoff-4`` in ``runs/signoff.csv``. The clone was given
the locked limits beside it, so ``lock`` was judged (it has nothing to
compare in a clone without them).

Sign-off of rev A
=================

``signoff run signoff/vega_engine.toml --release`` gave::

    SIGNOFF PASS vega_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The command gave these reasons for the checks with nothing to judge.

=========== ==========================================================
Check       Reason given
=========== ==========================================================
frozen      the configuration freezes nothing
antenna     the kit has no antenna rules
rebuilt     no [[rebuilt]] view is listed
levels      no macro is a hardened block with a gds and no netlist
faults      no [[fault]] is listed for this run
=========== ==========================================================

The figures per mode and corner are given below.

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

``electrical`` passed all 13 items, with the worst slew 298.3 ps at
``load_slew16781/A`` at SS (limit 320 ps) and the worst capacitance 14.9 fF
(limit 23.0 fF). ``core_clk`` port skew was 42.7 ps at SS (limit 58.8 ps)
and ``host_clk`` 22.2 ps, clock latency 337.1 ps and clock skew 99.6 ps by
the command's own measure, clock slew 28.8 ps at TT. IR drop was 1.98%
(13.9 mV) on VDD and 1.84% (12.9 mV) on VSS, DRC 0 violations beside
36,385 stock markers, LVS 7 of 7 items, 0 router violations, power 164.2 mW
on the workload (152.1 mW macro power, of which 108.0 mW are the per-macro
budgets that the command adds, and 12.1 mW the standard cells). Coverage
was 99.8% of lines and 99.1% of branches, mutants 96.7% and 100%, the bench
16 of 16 items and the gate-level runs 24 of 24. ``record`` passed 16 of 16
items, every figure equal to ``signoff-4`` within rounding.

Rev B on the signoff-5 layout
=============================

Inside the same ``make signoff``, the ECO repeated ``revb-3`` exactly: 114
cells added (109 guard cells, 4 count flops, 1 copied gate), 206 nets
touched, 14 nets cut on their own pins routed again, and 92 cells on late
paths swapped to SLVT (+22.6 ps setup, +9.9 ps hold before routing). The
incremental detailed routing ended with 0 violations. The rev B swap found
no slew driver to swap, since rev B keeps rev A's three swapped drivers.

``signoff run signoff/vega_engine_revb.toml --release -D revb=build/revb
-D reva=build/flow`` gave::

    SIGNOFF PASS vega_engine_revb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

``frozen`` passed 7 of 7 (ports, clock tree, placement, pins, pin order
and outline unchanged against the rev A database, and no except entry
without a change). ``equiv`` and ``rtl`` proved the rev B database equal to
the rev B synthesis and RTL, and ``bench`` passed 16 of 16 items, the
starvation runs among them. The figures per mode and corner are given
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

``electrical`` passed all 13 items (worst slew 304.0 ps at SS against
320 ps). Port skew was 42.5 ps, clock slew 28.8 ps at TT, IR drop 1.98%
(13.9 mV), DRC 0 violations, LVS 7 of 7 items, 72,109 placed cells, power
164.2 mW. ``record`` passed 16 of 16 items against ``signoff-4``.

The project's own checks
========================

Every own check in ``make signoff`` passed on the build of ``signoff-5``.

=============================== ==============================================
Check                           Result
=============================== ==============================================
``make check-floorplan``        0 failed, M7 stripes 1,360 of 3,880 die tracks
                                (35.1%) and 1,292 of 3,812 core tracks
                                (33.9%), chains 564 to 599 flops (6.2%)
``make loop-slack``             worst +129.2 ps (``pointer_mask``) against
                                120 ps
``make targets``                28 of 28 met, ``core_clk`` registers 418 ps
                                and 108 ps, macro pins 345 ps and 30 ps,
                                ``host_clk`` 254 ps and 38 ps, SLVT 7.7%
``make targets-damage``         each damage (slvt, clock, keepout, power)
                                misses, as it must
``make scan-shift``             16 chains pass, damaged chains 5 and 9 fail
``make reset-x``                pass
``make scan-shift-revb``        16 chains of the rev B netlist pass
``make revb-targets``           5 of 5 met, 202 cells added or moved
                                (114 added, 88 rev A cells resized to SLVT),
                                power grid unchanged, count flops on the
                                ungated leaf ``clock_delay_net_12211`` and in
                                chain 5, chains 6.2% apart
``make revb-targets-damage``    each of the five damages misses, as it must
``make starvation-reva``        both rev B starvation runs fail on the rev A
                                RTL at the request order (lane 0 request 16,
                                and lane 0 request 98), and the check fails
                                on the rev B RTL
=============================== ==============================================

``make signoff`` exited with 1 only because of the two refused sign-off
runs. It took 3 hours 47 minutes without them, most of it in detailed
routing (63 minutes) and the routed repair (58 minutes).

What was not run
================

The two sign-off runs inside ``make signoff`` were refused, as described
above, so the sign-off verdicts come from runs made by hand on the same
build right after it. ``runs/signoff.csv`` was not renewed, since a
recording run can't be a release run, and ``record`` compared both
revisions with the figures of ``signoff-4``, which they equal. The
pictures and the cell tables of the specification were drawn again from
this build and are byte-identical to those of ``signoff-4``.

