..
   ============================================================================
   signoff_sixth.rst    release run of release 1.1
   ============================================================================

=====================================================
Run record: signoff-6, the release run of release 1.1
=====================================================

``signoff-6`` is one ``make signoff SIGNOFF_FLAGS=--record`` on a fresh
clone of f67ffb9, with ``build/`` an empty folder under ``/var/cache``, the
locked limits beside the clone, and no stage run by hand. It renews
``runs/signoff.csv`` for both revisions. The release's sign-off runs with
``--release`` were then made on the same build, as ``make release`` makes
them; the rev A run started while ``make signoff`` went on with rev B, so
it was given a report folder of its own (``--out``). The release commit
differs from f67ffb9 only by the renewed record, run records, documents,
report scripts and pictures, none of which is an input of a flow stage,
so the build is that of the release commit. The figures are compared with
``signoff-5`` (release 1.0, commit 78bbcb4).

Flow
====

================ ========== ============ ========= ======== =====================
Stage            Time (s)   Setup (ps)   Hold (ps) Cells    Note
================ ========== ============ ========= ======== =====================
synth            90         .            .         62,444
place            1,006      +5.8         -0.7      64,561   as ``signoff-5``
cts              554        -0.4         +8.0      67,367   as ``cts-10``; 899
                                                            hold buffers
global_route     604        +0.6         +8.0      67,735   as ``grt-8``, no
                                                            overflow
route            5,655      .            .         .        0 violations, 12
                                                            threads
repair           4,045      +22.6        +4.7      .        before its repair;
                                                            23 slew and 24 hold
                                                            buffers, 201 nets
                                                            routed again, 0
                                                            violations
swap             144        +22.2        +8.0      67,782   no cell swapped, no
                                                            slew driver left
finish           154        +22.2        +8.0      67,782   972 hold buffers
================ ========== ============ ========= ======== =====================

Setup is at SS and hold at FF, as the flow reports them with the extracted
parasitics after routing; the repair row gives the figures on the
extracted routing before its own repair. Every stage through global route repeated the runs of the
trial record "Run record: area and power recovery at the clock tree"
exactly. The machine was the slower one of that record; routing ran at 12
threads (f67ffb9), the other stages at 4.

Sign-off of rev A
=================

The recording run inside ``make signoff`` gave::

    SIGNOFF PASS vega_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``record`` has nothing to compare in a recording run; it wrote 14
figures to ``runs/signoff.csv``. ``signoff run signoff/vega_engine.toml
--release -j 3 --out build/signoff_release/vega_engine`` on the same
build, with that record in the clone, gave::

    SIGNOFF PASS vega_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``record`` passed 16 of 16 items. Every figure of the release run equals
that of the recording run; only the simulator's own time differs. The
figures per mode and corner are given below.

====== ====== ============== ============ ============
Mode   Corner Setup WNS (ps) Setup TNS    Hold WNS (ps)
====== ====== ============== ============ ============
func   SS     +22.2          0            +24.2
func   TT     +298.4         0            +13.8
func   FF     +391.9         0            +6.0
shift  SS     +673.7         0            +24.2
shift  TT     +850.8         0            +13.8
shift  FF     +948.3         0            +6.0
====== ====== ============== ============ ============

``electrical`` passed all 13 items, with the worst slew 287.6 ps at SS
(limit 320 ps) and the worst capacitance 17.1 fF (limit 23.0 fF).
``core_clk`` port skew was 49.3 ps at SS (limit 58.8 ps) and ``host_clk``
22.6 ps, clock slew 23.4 ps at TT. IR drop was 1.98% (13.8 mV) on VDD and
1.83% (12.8 mV) on VSS, DRC 0 violations beside 33,793 stock markers, LVS 7
of 7 items, routing 6 of 6 items, wire length 531,640 um. Coverage was
99.8% of lines and 99.1% of branches, mutants 96.7% and 100%, the bench 16
of 16 items and the gate-level runs 24 of 24, sweep cycles 2,538, placed
cells 67,782, cell area 9,111.9 um2.

Power on the workload
=====================

The ``power`` check gave 163.5 mW on the workload at TT (164.2 mW in
``signoff-5``), of which 152.1 mW are the macros (the per-macro budgets
that the command adds and the macro models) and 11.38 mW the standard
cells (12.1 mW): clock network 5.00 mW (5.6), sequential 3.42 mW (3.4),
combinational 2.96 mW (3.0). Summed over the standard cells of the
command's per-instance table, that is 7.49 mW internal, 3.80 mW switching
and 0.086 mW leakage. The split of ``signoff-5``'s cell power into
internal, switching and leakage was not kept, since its build is gone.

``make clock-power`` sums the clock network's share by class and by
branch (the nearest clock gate above a cell, or the port)::

    class       cells   internal  switching    leakage   total mW
    tree         1372      1.656      0.894     0.0073      2.557
    load            0          -          -          -          -
    balance       461      1.558      0.563     0.0012      2.122
    gate           86      0.035      0.005     0.0000      0.041
    other          21      0.088      0.190     0.0001      0.278
    network      1940                                       4.999
    branch host_clk                          0.241 mW (no gate above)
    branch core_clk                          3.970 mW (no gate above)
    branches behind 86 gates: 0.788 mW, mean 0.0092 mW, 0 idle on the
    workload (under a tenth of the mean)

The 881 dummy loads of ``signoff-5`` are gone. The largest share left is
the ungated ``core_clk`` tree, and in it the 461 balance buffers draw
2.12 mW, nearly as much as the 1,372 tree buffers (2.56 mW): 395 are
``BUFx8`` and 66 ``BUFx12`` (the balance copies the size of the buffer
that drives the branch), each one switching on every cycle. The clock
gates' own branches draw 0.79 mW in all, and none of the 86 stands idle
on the workload. Building early branches to their arrival with fewer and
smaller cells is the next cause to remove; it was not tried.

Rev B on the signoff-6 layout
=============================

Inside the same ``make signoff``, the ECO added 114 cells (109 guard cells,
4 count flops, 1 copied gate), touched 205 nets, of which 13 were cut on
their own pins, and swapped 19 cells on late paths to SLVT (92 in
``signoff-5``), 133 cells added or swapped; setup +22.2 ps and hold +8.0 ps
at the placed ECO. The incremental detailed routing
took 4,258 s and ended with 0 violations; the rev B swap found no cell to
swap (setup +22.7 ps, hold +7.8 ps at FF by the flow).

The recording run ``signoff run signoff/vega_engine_revb.toml --record -D
revb=build/revb -D reva=build/flow`` inside ``make signoff`` gave::

    SIGNOFF PASS vega_engine_revb: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

``frozen`` passed 7 of 7 (ports, clock tree, placement, pins, pin order
and outline unchanged against the rev A database, and no except entry
without a change). The figures per mode and corner are given below.

====== ====== ============== ============ ============
Mode   Corner Setup WNS (ps) Setup TNS    Hold WNS (ps)
====== ====== ============== ============ ============
func   SS     +22.7          0            +25.0
func   TT     +275.7         0            +14.4
func   FF     +378.7         0            +5.4
shift  SS     +673.7         0            +25.0
shift  TT     +850.8         0            +14.4
shift  FF     +948.3         0            +5.4
====== ====== ============== ============ ============

``electrical`` passed 13 of 13 (worst slew 287.6 ps at SS, worst
capacitance 17.5 fF). Port skew was 49.3 ps, clock slew 23.4 ps at TT, IR
drop 1.98% (13.8 mV), DRC 0 violations, 67,896 placed cells, 9,126.3 um2,
wire length 533,427 um, power 163.5 mW with 5.00 mW in the clock network.
``signoff run signoff/vega_engine_revb.toml --release -j 3 -D
revb=build/revb -D reva=build/flow --out
build/signoff_release/vega_engine_revb`` on the same build, after the
recording run, gave::

    SIGNOFF PASS vega_engine_revb: 30 passed; not applicable: antenna,
    rebuilt, levels, faults

``record`` passed 16 of 16 items, and every figure equals that of the
recording run; only the simulator's own time differs. The two release
runs took 69 and 56 minutes (20:27 to 21:36 and 22:13 to 23:09), most of
it in ``drc`` (4,144 s and 3,354 s, against 980 s in the recording run of
rev A); both ran beside other work of the machine.

The project's own checks
========================

Every own check in ``make signoff`` passed on the build of ``signoff-6``,
and ``make signoff`` ended with exit 0 after 6 hours 4 minutes (16:22 to
22:26), with the rev A ``--release`` run and trial placements beside it
for part of the time.

=============================== ==============================================
Check                           Result
=============================== ==============================================
``make check-floorplan``        0 failed, 0 open
``make loop-slack``             worst +129.2 ps against 120 ps (placement as
                                in ``signoff-5``)
``make targets``                28 of 28 met, ``core_clk`` registers 403 ps
                                and 103 ps, macro pins 341 ps and 34 ps,
                                ``host_clk`` 252 ps and 39 ps, SLVT 8.1%
``make targets-damage``         each damage (slvt, clock, keepout, power)
                                misses, as it must
``make scan-shift``             16 chains pass (607 flush and 631 random
                                cycles), damaged chains 5 and 9 fail
``make reset-x``                pass
``make scan-shift-revb``        16 chains of the rev B netlist pass
``make revb-targets``           5 of 5 met, 132 cells added or moved (114
                                added, 18 rev A cells resized to SLVT),
                                power grid unchanged, count flops on the
                                ungated leaf ``clock_delay_net_12213`` and in
                                chain 6, chains 6.2% apart
``make revb-targets-damage``    each of the five damages misses, as it must
``make starvation-reva``        both rev B starvation runs fail on the rev A
                                RTL at the request order, and the check fails
                                on the rev B RTL
=============================== ==============================================

Cells and buffers
=================

``make buffer-classes`` on the final database::

    hold buffers of build/flow/6_final.odb by source -> ends
      port -> logic                               234
      register -> logic                           717
      register -> logic+scan                        2
      register -> scan                             19
      total                                       972
    placement buffers of build/flow/6_final.odb by the source of their net
      other                                      4198
      register                                   1029
      scan_enable                                 263
      total                                      5490

``make unit-cells`` counts 29 hold buffers at scan inputs and 943 at other
pins by the measure of specification 2.1 (3,233 and 1,001 in
``signoff-5``), 1,372 clock tree cells (2,253), 461 balance buffers (458),
5,490 placement buffers (5,492) and 538 repair buffers (609). The
pictures in ``runs/`` were drawn again from this build by ``make
pictures``.
