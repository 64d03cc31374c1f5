..
   ============================================================================
   route_first.rst    second clock tree and first routed runs
   ============================================================================

=================================================
Run record: clock tree, global and detailed route
=================================================

These runs follow ``cts-1`` and ``grt-1`` (record ``cts_first.rst``). Each
started from the placed database of ``place-6``, which the flow reproduced
exactly (64,763 cells, -21.9 ps).

Clock tree (``cts-2``, ``cts-3``)
=================================

``cts-1`` built the tree from RVT buffers and repaired hold with buffers only.
Its 9,543 hold buffers were mostly at fakeram inputs, which need about 50 ps
of hold, and at scan inputs, where the chains link neighboring flops. The
next runs build the tree from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with
M5 wire estimates, and let hold repair use the RVT delay cells
``HB1xp67`` to ``HB4xp67``, which the platform's list of barred cells
(``*xp*``) had excluded.

============================= ========== ========== ==========
Figure                        cts-1      cts-2      cts-3
============================= ========== ========== ==========
Placed cells                  75,498     71,384     71,219
Hold buffers                  9,543      4,314      4,222
Setup WNS at SS               -39.1 ps   -15.9 ps   -0.0 ps
Hold WNS at FF                +14.3 ps   +13.9 ps   +14.7 ps
Register latency, core_clk    505 ps     442 ps     443 ps
============================= ========== ========== ==========

The skew that the tool reports for ``core_clk`` (293 ps in ``cts-3``) is
between a register leaf and the clock pin of a context macro's clock gate,
which sits higher in the tree and is timed as a gating check::

    443.07 source latency lane1.result_valid$_SDFF_PP0_/CLK ^
   -185.02 target latency lane1.context_memory.read_gate.gate/CLK ^

Global route (``grt-2``, ``grt-3``)
===================================

The global route stage now repairs setup and hold with global-route
parasitics and routes the changed nets incrementally. In ``grt-2`` the
repair started from -364.9 ps, and after it the worst paths ran from
``core_rst_n`` through the reset synchronizers' test-mode bypass into every
synchronous reset (-87.5 ps). The flow's SDC had left ``test_mode`` free.
Because it only bypasses the reset synchronizers, and sign-off holds it at 0
in the functional mode and holds the resets in the shift mode, the flow's
SDC now holds it at 0 too (commit cec0bbf). ``cts-3`` and ``grt-3`` ran with
that SDC.

============================= ============ ============
Figure                        grt-2        grt-3
============================= ============ ============
Setup WNS at SS, before       -364.9 ps    -190.1 ps
Setup WNS at SS, after        -87.5 ps     -1.8 ps
Setup TNS at SS, after        -6,325.6 ps  -4.3 ps
Hold WNS at FF, after         +15.0 ps     +12.3 ps
Overflow                      0            0
Usage                         23.5%        23.2%
============================= ============ ============

Before the repair, the worst path in both runs is the scan enable tree
(``scan_en`` to the FIFO storage flops, 2.58 ns of arrival against the flow's
two-period bound). The repair resized it. After the repair in ``grt-3`` the
worst path is in the pick loop (``scheduler.conflict_stored[139]`` to
``scheduler.span[2]``, -1.81 ps).

Macro clocks on the wrong leaves (``grt-3``)
============================================

The crossings check of the sign-off command, run on the ``grt-3`` database
(``--only crossings``), reported crossings that the design does not have::

    fail unlisted/func: 3635 crossings with no [[crossing]] entry: ...
    decoder.table_write_address[1] (core_clk) to
    walker.list_bank[0].memory.macro.we_in (host_clk) ...

The clock tree stage had hung each macro clock pin on the nearest register
leaf of any clock. The list macros lie nearest to the host FIFOs, so a list
macro was clocked from a gated ``host_clk`` leaf of an ingress FIFO entry,
and equivalence found 11 macro clock pins on leaves other than the
synthesized netlist's. From commit 24630f4 a macro takes only a leaf whose
path to its own clock port passes through clock buffers alone, and the stage
stops otherwise. ``cts-4`` is the first tree built so.

Detailed routing (``route-1``)
==============================

``route-1`` routed the ``grt-2`` database on 8 threads. The first iterations
took 16, 21 and 12 minutes and left 14,528, 2,854 and 2,637 violations, most
of them M2 end-of-line keep-out markers (1,218 of 2,852 after the second
iteration). The run was stopped at the fourth iteration, because its
database had the macro clock fault above. M2 (41% used in global routing
against at most 33% above) is held back 0.65 and M3 0.45 from commit
072e7f8 on.

Routed repair (``route-3``, ``repair-2``)
=========================================

``route-3`` is the layout of commit 5845157, whose tree gives each macro
clock pin a buffer of its own (``cts-5``). It routed clean in 56 minutes.
With extracted parasitics the pick loop missed setup by 55.0 ps and the
fast corner hold by 7.7 ps. The repair stage (``repair-2``) brought the
estimate to -4.0 ps (one endpoint, ``scheduler.span[2]``) with 56 cells
swapped to LVT, and hold to +15.0 ps with 119 hold buffers, and it rerouted
968 nets. Its routing then stopped in the second iteration::

    [ERROR DRT-1231] Pin readout_fifo.entry\[6\].word\[67\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin ingress_fifo.entry\[3\].word\[123\]$_DFF_P_/SE does not have access point

Neither net had been touched. From commit e318b56 the stage keeps such pins
and runs again from the routed database with their nets' wires removed as
well, and passes the routed database on unchanged after three failed
attempts.

The retry (``repair-3``, same repair, 970 nets rerouted with the two
blocked nets) reached 778 violations after its second iteration and then
stopped with DRT-1231 on a third pin,
``ingress_fifo.entry[2].word[43]$_DFF_P_/SI``. From commit 57fad2d the
second attempt routes every signal net again from its guides.
