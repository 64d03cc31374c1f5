..
   ============================================================================
   signoff_first.rst    first full sign-off runs of the routed tile
   ============================================================================

======================================
Run record: first sign-off (signoff-1)
======================================

``signoff-1`` is ``signoff run signoff/vega_engine.toml`` on the layout of
``route-2``. That layout was built by ``make gds`` from a clean checkout:
clock tree, global and detailed routing at commit 24630f4 with the routing
settings of 072e7f8, and the finishing stage that read the routed database
directly (no repair stage yet). The sign-off configuration was that of
commit bf2c091. The whole run took 12 minutes.

Of 34 checks, 25 passed, 5 had nothing to judge (``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``), and 4 failed. Among those that passed
are bench, coverage, mutants, gate-level runs, equivalence with the
synthesized netlist and with the RTL, crossings, placement, grid, routing
(no router violation), DRC, LVS (metal traced to pins, since the kit has no
LVS deck), power (162.4 mW, 152.1 mW of it in the macros with their budgets)
and the static IR drop (1.97%, 13.8 mV, at the 320 feed points of the
integration notes).

The failures, in the tool's words::

    fail setup/func/SS: -0.027295 ns (at least 0), scheduler.conflict_stored[147]$_SDFFE_PP0P_/QN
         to scheduler.span[0]$_SDFF_PP0_/D; 6 of 19680 endpoints miss, by 0.07651 ns in all
    fail hold/func/FF: -0.007408 ns (at least 0), scan_in[1] to readout_fifo.entry[4].word[76]$_DFF_P_/SI;
         3 of 19678 endpoints miss, by 0.016 ns in all
    fail slew/func/TT: 90.499 ps (at most 60), readout.buffer_entry[1][56]$_DFFE_PP_/CLK; 27 of 9111 pins over
    fail slew/func/SS: 137 pins over; worst readout_guard.readout_tdata[85]$_SDFFE_PP0P_/SE 0.4387 ns (at most 0.32)
    error run: runs/signoff.csv has no row for vega_engine: run once with --record, and commit it

Each has its own cause and fix:

- Setup: the pick loop (``conflict_stored`` to ``span``) lost 27 ps from
  global route to extraction. Its launch register's clock arrived 92 ps after
  the capture register's, and the first half of the path was still RVT. The
  repair stage on the routed database (commit 73eda0e) repairs it with
  extracted parasitics and routes the changed nets again.
- Hold: the first flop of chain 1 sits near its ``scan_in`` port, which has
  a minimum input delay of 0. The same repair stage fixes hold with the hold
  margin of the flow.
- Clock slew: the leaf of ``readout.buffer_entry`` also drove the long wire
  to a macro's clock pin. From commit 5845157 each macro clock pin has a
  buffer of its own beside the leaf driver.
- Pin slew: the last stages of the scan enable tree drive the readout
  register's scan enables at 467 ps. The repair stage runs repair_design
  first (commit 0006350).
- Record: there was no figures file yet. The first complete run writes
  ``runs/signoff.csv`` with ``--record``.

The target report (``make targets``) on the same layout and power run gave:
SLVT 0.0%, ``core_clk`` register insertion 503 ps and skew 152 ps (targets
450 and 120 ps, missed), ``host_clk`` 193 ps and 9 ps, 78.4% of the M7 tracks
free and none taken in a keep-out, and every macro below its budget (256x64
and 256x32 macros 2.42 to 2.43 mW, context register files 1.57 and 1.35 mW).

A repair stage run on ``route-2`` (``repair-1``) was stopped during its
detailed routing, so that the next layout could be routed. It had repaired
setup to -0.7 ps (one endpoint) and hold to +15.0 ps with 130 hold buffers
and 60 resized cells, and rerouted 1,216 nets, with 4,261 router violations
after its first iteration.

Second sign-off (``signoff-2``)
===============================

``signoff-2`` is the same command on ``route-3`` after ``repair-4``, the
repair's second attempt (commit 57fad2d), which removed every signal wire
and routed the tile again from its guides, clean, in about 70 minutes with the repair. Fill,
final views and GDS were run stage by stage with the committed scripts. The
run took 16 minutes: 25 checks pass, 5 have nothing to judge, and::

    fail setup/func/SS: -0.013255 ns (at least 0), scheduler.conflict_stored[139]$_SDFFE_PP0P_/QN
         to scheduler.span[2]$_SDFF_PP0_/D; 2 of 19680 endpoints miss, by 0.01796 ns in all
    fail slew/func/SS: 18 pins over; worst place8113/A 0.5451 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst load_slew17281/Y 23.34 fF (at most 23.04)
    fail pending/*: nothing fails under the pending row vega_engine:clocks: remove the row

Hold (+13.9 ps), clock pin slew (48.8 ps at TT, from 90.5 ps) and port skew
(49.2 ps) now pass, so the clock row was removed from the pending list. The
IR drop is 1.98%. The scan shift simulation passes on all 16 chains of the
final netlist. The target report gives SLVT 0.0%, ``core_clk`` register
insertion 500 ps and skew 145 ps (missed), ``host_clk`` 193 ps and 9 ps,
78.7% of the M7 tracks free and none taken in a keep-out, and every macro
under its budget.

============================= ============ ============
Figure                        signoff-1    signoff-2
============================= ============ ============
Setup WNS at SS               -27.3 ps     -13.3 ps
Hold WNS                      -7.4 ps      +13.9 ps
Clock pin slew at TT          90.5 ps      48.8 ps
Pins over the slew limit, SS  137          18
Placed cells                  72,853       72,674
Static IR drop                1.97%        1.98%
============================= ============ ============
