..
   ============================================================================
   cts_first.rst    first clock tree and hold repair run
   ============================================================================

=======================================
Run record: first clock tree (cts-1)
=======================================

``cts-1`` ran the clock tree stage (``flow/cts.tcl``) on the placed database
of ``place-5`` (commit 5391b6e). The 17 macro clock pins on the clock port's
net were held off the tree during the build and then put on the nearest
register-tree leaf, so that the macros are not clocked from a separate macro
tree ahead of the flops. The two context register files keep their clock
gates. Clock wires are estimated on M5. After the tree the constraints were
read again, so that the port budgets count from the mean arrival, and setup
and hold were repaired with a hold margin of 15 ps. The figures use
placement parasitics, not extraction.

============================= ==========
Figure                        cts-1
============================= ==========
Placed cells                  75,498
Hold buffers                  9,543
Setup WNS at SS               -39.1 ps
Setup TNS at SS               -408.5 ps
Hold WNS at FF                +14.3 ps
Setup skew, core_clk          308.8 ps
Setup skew, host_clk          194.6 ps
============================= ==========

The tool's skew report for ``core_clk``::

    505.09 source latency lane1.result_valid$_SDFF_PP0_/CLK ^
   -231.31 target latency lane1.context_memory.read_gate.gate/CLK ^

The worst setup paths are from ``core_rst_n`` through the reset
synchronizers' bound of one core period. The hold buffers (9,543) exceed the
review's estimate of about 7,000 (R9), and the tree's latency spread is wide.
Both point at the tree and at the hold margin, which are the next changes.
The stage is not yet part of CI, and routing has not been run.

Global route (``grt-1``)
========================

``grt-1`` routed the ``cts-1`` database globally on M1 to M7 with the M7
keep-outs, clock nets on M4 to M7, and capacity held back by layer (M1 and
M2 0.5, M3 0.4, M4 0.3, M5 to M7 0.2). It ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              489193        203078           41.51%             0 /  0 /  0
   M7              479677         15564            3.24%             0 /  0 /  0
   Total          4077354        980230           24.04%             0 /  0 /  0

With global-route parasitics, setup WNS at SS fell to -195.4 ps (TNS
-72,012 ps) and hold WNS at FF to -9.9 ps, so timing is not near enough to
start detailed routing. The platform reports no antenna diode cell
(GRT-0246), so antenna repair has no cell to insert yet.
