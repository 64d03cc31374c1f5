..
   ============================================================================
   signoff_eighth.rst    reset-crossing repair and its layout at 1,052 ps
   ============================================================================

==========================================================================
Run record: reset crossings and the layout of the repaired RTL (signoff-8)
==========================================================================

The locked bench gained two runs that fail on the RTL of 8f80c4a (and of
releases 1.0 and 1.1): ``test=core_reset`` (a core reset falling 0.1 to
1.0 ns before the ``host_clk`` edge that takes a tlast beat, with
``ingress_tready`` seen by the host through 0.9 ns of routing) and
``test=host_reset`` (a host reset after a readout's last read and clear,
with grid beats still in the readout FIFO). This record gives the RTL
trials, and the layout of the repaired RTL at 1,052 ps, rev A and rev B.

RTL
===

The cause of both: the other domain's reset was used as data where it
asserts off the clock (``core_in_host`` gated ``ingress_tready`` in the
guard and through the FIFO's ``write_ready``), and the readout counted as
cut only while the grid was being read.

================================ ============================================
Trial (``make bench``)           Result
================================ ============================================
other domain's reset through a   ``host_reset`` passes; ``core_reset`` fails
two-stage synchronizer, used by  at all four leads: the port stays open one
every FIFO half, guard, decoder  edge longer, the ``SWEEP`` offered after the
and readout                      tlast beat is taken there and lost in the
                                 core reset, and gets no reply
the same through one register    16 of 16 runs pass (commit 2b3d4d2)
================================ ============================================

With one register, ``ingress_tready`` is low from the first ``host_clk``
edge after ``core_rst_n`` falls (the second within that edge's setup time),
which is what the bench asks: a beat taken at that edge is dropped, and the
next packet is taken after the grid clear. The readout holds its reply open
until the readout FIFO's read pointer, as the core sees it, passes the
reply's status beat. The rev B bench (16 runs, with the starvation runs)
passes on the patched copy, and ``eco/revb.patch`` applies unchanged.
``make mutants``: coverage 3 of 3, mutants 2 of 2 items, with the known
survivor of the grid bank's write enable.

Layout
======

The first layout of 2b3d4d2 (``place-25``, ``cts-20``, ``grt-15``) was
stopped at the start of detailed routing: on its tree database scan chain
15 ended on ``core_in_host``, the register that samples the core reset's
asynchronous assertion (behind the test-mode bypass gate). The chain-end
rule of 2b3d4d2 looked for the wrong master and never fired, and the same
database showed ``core_ready_sync.stage[0]`` unrecognised, five gates from
its source through placement buffers. ``signoff run --only crossings`` on
that tree database passed (7 of 7), so the sign-off command does not see
it. The rule was fixed in 4b27f18 (six gates back, and the other domain's
reset synchronizers named in the settings), which found 148 first stages
on that database, and the layout was started again from the floorplan.

================ ========== ============ ========= ======== =====================
Stage            Time (s)   Setup (ps)   Hold (ps) Cells    Note
================ ========== ============ ========= ======== =====================
synth            54         .            .         61,519   2b3d4d2
place-26         866        +20.5        -2.8      63,590   as ``place-25``; loop
                                                            +258.8 ps; 7,572 loop
                                                            cells in SLVT
cts-21           431        +10.4        +8.0      66,118   933 hold buffers;
                                                            port registers 2.3 to
                                                            4.2 ps from the mean
grt-16           225        +0.3         +7.4      .        no overflow, 666,524
                                                            um; ``grt-15`` read
                                                            -14.4 ps on the other
                                                            chain order
route-8          2,426      -16.5        +1.7      .        0 violations, 12
                                                            threads, 540,966 um;
                                                            figures extracted,
                                                            before the repair
repair-12        72         +27.0        +1.7      .        147 cells to their
                                                            SLVT twins, no miss
                                                            left, no router pass
swap             117        +27.0        +1.7      66,291   nothing swapped
finish           107        +27.0        +1.7      66,291   967 hold buffers,
                                                            9,093.2 um2
================ ========== ============ ========= ======== =====================

Setup is at SS and hold at FF, as the flow reports them. Placement and the
tree repeated ``place-25`` and ``cts-20`` exactly; only the chain order at
the tree differs, and with it the global route's repair.

Sign-off of rev A
=================

The recording run inside ``make signoff SIGNOFF_FLAGS=--record`` (1 h 50
min for the whole target, from 13:44) gave::

    SIGNOFF PASS vega_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with ``bench`` 16 of 16 (``test=core_reset`` and ``test=host_reset``
among them), ``gatesim`` 24 of 24, ``mutants`` 2 of 2, ``equiv`` 6 of 6,
``rtl`` 6 of 6 and ``crossings`` 7 of 7 on the repaired RTL. Figures:
setup +27.0 / +212.7 / +302.5 ps (func SS / TT / FF, TNS 0), shift
+575.4 / +743.3 / +834.8 ps, hold +22.5 / +13.2 / +1.7 ps (shift +23.5 /
+13.2 / +1.7 ps), port skew 46.8 ps, clock slew 42.0 ps at TT, 66,291
cells, 9,093.2 um2, 167.1 mW on the workload (156.9 mW macros, 3.00 mW
clock network), IR drop 2.027% (14.2 mV) on VDD and 1.880% (13.2 mV) on
VSS at ``lane0.context_memory``, 540,967 um of signal wire, DRC 0, LVS 7
of 7, ``sweep_cycles`` 2,540.

Own checks of that run: check-floorplan, loop-slack (+258.8 ps), scan
shift of both revisions and its damage, the four-state reset simulation
(``ingress_tready`` rose 264 core cycles after release), every damage of
the target report (the new item ``ir`` among them), the starvation runs
and their damage passed. ``make targets`` failed on one item::

    ir_share_VDD                                  2.027 %       <= 2.0 %  MISS
    ir_share_VSS                                  1.880 %       <= 2.0 %  PASS

IR-drop trials
==============

The drop peaks at the macros: ``lane0.context_memory`` 14.2 mV,
``walker.directory_memory`` 13.7 mV, ``walker.list_bank[0]`` 12.3 mV, and
the standard cells stay below 7.5 mV. A macro's current reaches its M4
supply pins through the core grid's M5 straps (0.12 um wide, pitch
5.4 um), so a context macro 8.4 um wide sees one or two of them. The
trials rebuilt the grid of the final database of ``signoff-8`` with a
variant of the floorplan's grid script, and solved each rail with
OpenROAD's ``analyze_power_grid``, the instance powers, layer resistances
and 160 feed points that the sign-off run had used. They are trials, not
sign-off figures: the script repeated the sign-off command's own steps
and is not kept.

============ ================================== ============ ============
Trial        Grid                               VDD          VSS
============ ================================== ============ ============
ir-trial-1   as routed                          2.027%       .
ir-trial-2   rebuilt unchanged                  2.027%       .
ir-trial-3   M5 straps at 1.08 um over macros   1.640%       1.363%
ir-trial-4   M5 straps at 2.16 um over macros   1.883%       1.598%
ir-trial-5   M5 straps at 1.62 um over macros   1.799%       .
============ ================================== ============ ============

ir-trial-1 and ir-trial-2 equal the sign-off figure, so the trial setup
reproduces it. The added straps take M5 tracks over the macros, where
only signal wires cross; a new layout would show their cost.

Rev B
=====

The ECO on this rev A tile (``revb_eco``) measured the guard's paths at
-27.6 ps at SS before any swap (design review J2). The SLVT swap changed
6 cells (123 added or swapped in all), the placed ECO read -22.1 ps, and
after routing (36 min, 0 violations) and the swap -21.5 ps. The sign-off
run of rev B failed ``slack`` alone::

    FAIL  slack        38 of 39 items passed
          fail setup/func/SS: -0.021533 ns (at least 0),
          scheduler.head_select[0]$_SDFFE_PP1P_/QN to
          scheduler.slot_eligible[1]$_SDFF_PP0_/D; 6 of 20344 endpoints
          miss, by 0.05426 ns in all
    SIGNOFF FAIL vega_engine_revb (not signed off): 28 passed

with ``frozen`` 7 of 7, ``equiv`` and ``rtl`` against the rev B synthesis
and RTL, ``bench`` 16 of 16, hold +23.4 / +13.1 / +1.7 ps and 66,408
cells. ``make revb-targets`` missed ``count_flops_off_leaf``: the count
flops joined ``clknet_leaf_67_core_clk``, which also drives a delay cell
of the latency balance, so it is no leaf by the check's rule.

The failing paths run from the window registers (``head_select``,
``slot_eligible``) through the guard's six levels (about 240 ps) into the
search of pick A. Their launch registers drive slack-rich rev A loads, and
``slot_eligible[1]``, the end of chain 6, drives a scan port buffer 95 um
away, which gave 116 to 130 ps from clock to QN; the capture registers
see the clock up to 53 ps before the launch registers. Trials of the ECO
script on the same rev A database, placed, with estimated parasitics on
the changed nets:

========== ===================================================== ===========
Trial      Change                                                Placed WNS
========== ===================================================== ===========
revb-t1    buffer for 4 or more rev A loads of a guard input     -15.1 ps
revb-t2    buffer for 2 or more                                  -75.4 ps
revb-t3    buffer for loads with 300 ps of rev A slack           -83.1 ps
revb-t4    per failing launch register: buffer for its loads     -8.8 ps
           with 60 ps of slack, one round
revb-t5    as t4, three rounds, all failing launches              -4.0 ps
revb-t6    as t4, eight rounds, guard paths only, margins 40 /   -13.2 ps
           50 ps, count flops on a leaf that drives sinks only
========== ===================================================== ===========

t2 and t3 moved the loads of up to 70 nets, whose estimated parasitics
replaced the extracted ones, and lost. A sizing of the added cells alone by
the resizer stopped with EST-0104 (parasitics read from SPEF after an
estimate), and was dropped. Commit 535ac3e holds t4 with eight rounds over
the guard paths, margins 60 and 40 ps, and the sinks-only leaf.

``revb-9`` is the rev B of commit 535ac3e on the same rev A build (``make
revb-gds views-revb``): 4 guard launches split, the count flops on
``clknet_leaf_66_core_clk`` (sinks only), 122 cells added or swapped. The
guard's paths measured -33.0 ps before any swap, the placed ECO -13.2 ps,
and after routing (44 min, 0 violations) and the swap (7 cells) -37.1 ps.
``make revb-targets`` passed all 5 items (129 cells added or moved,
``count_flops_off_leaf`` 0). Its sign-off run failed ``slack`` on setup
at SS: -37.1 ps on 3 endpoints (``slot_eligible[16]`` to
``slot_eligible[1]``), with ``frozen`` 7 of 7, ``equiv`` 6 of 6, ``bench``
16 of 16 and ``gatesim`` 24 of 24; its verdict, with the setup miss on
the pending list, was::

    SIGNOFF OPEN vega_engine_revb (not signed off): 29 passed; open: slack

So the split held at placement and not
after routing: the moved count flops and the guard cells took other
places, and routing lengthened the guard's own wires. Rev B at 1.052 ns
stays open with its best routed figure, -21.5 ps in ``signoff-8``.
