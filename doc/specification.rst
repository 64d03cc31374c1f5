..
   ============================================================================
   specification.rst    design specification of the vega engine tile
   ============================================================================

===================================
Vega engine tile: specification
===================================

The vega engine tile (``vega_engine``) is one of 32 tiles of the options-risk
accelerator, each beside its own pair of pricing pipelines. A sweep shocks
each selected volatility-surface node (16 expiries by 16 strike buckets, 256
nodes), reprices every position that depends on the node through the pricer
neighbor, and adds (bumped price minus base price) times scale into that
node's bucket of the position's book. The scale is the quantity divided by the
bump size and is loaded by the host with the base price. The tile is
implemented flat in ASAP7 with 19 SRAM macros, at 950 MHz at the SS corner
(0.63 V, 100 C). Releases 1.0 and 1.1 were signed off at 850 MHz.

The ports, packets and ordering rules are in the interface datasheet. This
document gives the units, the pipeline, the scheduler, the memories, the
floorplan, the clocking and the budgets. Rev A is the main design. Rev B adds
the starvation guard of section 5.4 as an ECO on the routed rev A database.

1 Clocks, resets and modes
==========================

1.1 Clocks
----------

The clocks and modes are given below. These names are used unchanged in the
RTL, the constraints, the flow and the sign-off configuration.

============== ========== ================= ==================================
Name           Kind       Value             Use
============== ========== ================= ==================================
``core_clk``   clock port 1.052 ns          sweep, tables, grid, pricer lanes
``host_clk``   clock port 2.000 ns          both AXI4-Stream ports
``func``       mode       ``scan_en`` = 0,  both clocks at their functional
                          ``test_mode`` = 0 periods
``shift``      mode       ``scan_en`` = 1,  both clock ports at 10 ns, names
                          ``test_mode`` = 1 unchanged
============== ========== ================= ==================================

1.2 Reset structure
-------------------

Every register has a synchronous reset or none, except the reset
synchronizers, because no ASAP7 scan flop has an asynchronous reset. Four
``reset_synchronizer`` instances (two stages, asynchronous assertion,
synchronous release, bypassed by ``test_mode``) synchronize the two reset
pins. A domain uses its own pin's synchronizer output directly. It takes the
other pin's through one more register on its own clock, so that every use of
the other domain's reset changes only at an edge of its own clock.

================= ============ ================ ===============================
Internal reset    Clock        Pin              Resets
================= ============ ================ ===============================
``core_reset``    ``core_clk`` ``core_rst_n``   core logic, core FIFO halves
``host_in_core``  ``core_clk`` ``host_rst_n``,  core FIFO halves; returns the
                               registered       decoder to its header state and
                                                stops a readout
``host_reset``    ``host_clk`` ``host_rst_n``   host FIFO halves, the readout
                                                output register, the packet
                                                flags
``core_in_host``  ``host_clk`` ``core_rst_n``,  host FIFO halves, the port
                               registered       gates of both streams
================= ============ ================ ===============================

Each FIFO half is reset by the OR of the two internal resets of its domain.
A half enters reset at once for its own domain's pin, and at the first edge
of its clock after the other pin falls, which is at least one edge before the
other half's reset pointer can reach it through the two-stage pointer
synchronizer. The halves leave reset in their own domains with both pointers
at zero.

The host side of the ingress FIFO keeps a packet-open flag (set by a beat
without tlast, cleared by one with tlast), reset only by ``host_reset``. If
the flag is set when ``core_in_host`` asserts, the host side discards beats
through the next tlast once the core is ready again. The host side of the
readout FIFO has an output register and a packet-open flag, both reset only by
``host_reset``. After a core reset the beat on offer after the first
``host_clk`` edge stays until accepted and, if its packet is still open, one
abort beat closes it.

``core_ready`` is high when ``core_reset`` is low and the grid clear after
reset has finished. It crosses to ``host_clk`` through a ``bit_synchronizer``
and enables ``ingress_tready``. ``host_reset`` gates both stream ports
combinationally, so that they go idle without a clock edge when
``host_rst_n`` falls. ``core_in_host`` gates ``ingress_tready`` from the
first ``host_clk`` edge after ``core_rst_n`` falls (the second, if it falls
within that edge's setup time), and the host FIFO halves are in reset from
the next edge.

1.3 Clock trees
---------------

``core_clk`` enters at the middle of the south edge on M5 and runs straight
north to the root of its tree near the centre of the tile, so that the
east edge with the pricer port registers and the two macro groups are at
about the same distance from the root. ``host_clk`` enters on the west
edge beside the host streams, whose logic it clocks alone.

The trees are built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``)
with the clock wires estimated at M5 resistance, and routed on M4 to M7.
``core_clk`` has 7,928 sinks (7,907 registers and 21 macro clock pins), of
which 1,901 hang on ungated branches and the rest behind 78 clock gates.
``host_clk`` has 1,202 sinks and 8 gates (ingress FIFO storage). The
``core_clk`` gates are given below by kind.

=============================== ===== ================ =======================
Clock gates                     Count Sinks each       Unit
=============================== ===== ================ =======================
window slot entry               18    33               scheduler
conflict registers              1     153              scheduler
configuration                   1     296              decoder
lane stages                     18    46 to 185        lanes
grid bank add, data, write      24    59 to 122        grid banks
crossbar route                  8     57               crossbar
readout FIFO storage            8     129              readout
context memory read and write   4     1 (macro)        lanes
=============================== ===== ================ =======================

Each gate is placed by the placer at the centre of its own sinks. The
trees are built by region, one run of the tree builder for each group of
nets, with the sink clustering size and diameter derived from the sink
density of the region: a ``BUFx4`` leaf reaches 40 ps of slew at TT into
18 fF, and a leaf of n sinks at d sinks per um2 loads it with about
n (0.448 + 0.120 / sqrt(d)) fF. The table below gives the groups as
counted in ``place-17``.

=============== ====== =========== ====== ========
Group           Sinks  Sinks/um2   Size   Diameter
=============== ====== =========== ====== ========
scheduler       1,030  1.006       31     7.9 um
grid channels   672    0.296       26     13.2 um
host side       3,654  0.334       27     12.7 um
lanes           3,646  0.337       27     12.7 um
``core_clk``    1,778  0.114       22     19.7 um
``host_clk``    178    0.016       12     38.4 um
=============== ====== =========== ====== ========

The builder adds no dummy loads (``-dont_use_dummy_load``) and does not
balance (``-no_insertion_delay``), because its delay model missed the timed
arrivals by up to 140 ps in ``signoff-3``. The branches are balanced by
timing with placement estimates, over every register and macro clock pin
of the clock (the tool's register list leaves out the context macros'
write clocks, so they are added by name). An early subtree's driver is first moved
to a later net of the ungated tree within 30 um, by at most what it
needs; what remains is made up by ``BUFx2`` or ``BUFx4`` delay cells in
front of the driver, never by copies of it. In ``cts-16`` this moved 76
branches and took 366 delay cells, where ``cts-13`` took 458 copies of
``BUFx8`` and ``BUFx12`` (which drew 2.12 of the clock network's 5.00 mW
on the workload in ``signoff-6``).

The 184 pricer port registers that the pricer pins reach through buffers
and inverters are placed by script in up to four columns beside their
pins on the east edge and fixed before global placement (section 7). They
hang on six leaves of their own under one trunk, which taps the ungated
tree at the mean arrival of all ``core_clk`` registers, so that their
spread is set by construction. The six valid and credit ports go through
logic, so their registers stay with the placer and the balance.

The 218 ungated registers of the pick loop (section 5.3) are treated the
same way. The first split of the tree runs through the scheduler region, so
on the shared tree two of them met only at the root and were clocked up to
50 ps apart, with 5% OCV on each side's unshared 300 ps as well
(``signoff-8``). They hang on nine leaves of their own in a grid over the
region, under one trunk that taps the ungated tree at the mean arrival of
all ``core_clk`` registers, so that the loop's launch and capture share
the tree down to that trunk: in ``signoff-10`` the loop registers stood
within 5.6 ps of the mean at the tree, and the rev B guard's worst path
had 36.0 ps of reconvergence credit in the flow's report of the routed
rev B (7.4 ps in ``signoff-8``). The loop's
gated registers (window slot entries and conflicts) stay on their gates.

The targets below are derived for 1,052 ps. About 826 ps of the period is
left for logic and wire (section 8), so 5% OCV on the part of the tree
that launch and capture do not share may take at most about 41 ps, or
410 ps of unshared tree; with the 82.5 ps trunk that every register
shares, the insertion could reach 492 ps, and the target of 450 ps is
kept. The skew target keeps its share of the logic budget (120 ps x 830 /
950, about 105 ps). Routing moved the groups of the tree by up to 35 ps
against each other in ``signoff-3``, which the goals at the tree leave
room for.

============================= ======== ========= ===========================
Figure at SS                  Target   Goal at   Reason for the margin
                                       the tree
============================= ======== ========= ===========================
``core_clk`` insertion        450 ps   none      the tree without balancing
                                                 reaches about 420 ps
``core_clk`` skew             105 ps   90 ps     groups move up to 35 ps
``core_clk`` port registers   52.6 ps  17 ps     ``clocks`` judges the
                              of mean  of mean   distance from the mean
``host_clk`` insertion        350 ps   none
``host_clk`` skew             80 ps    50 ps
============================= ======== ========= ===========================

The macro clock pins are taken off the tree while it is built and hung on
the nearest ungated register leaf of their own clock through a ``BUFx12``
of their own, and the context macros' gated clocks through a ``BUFx12``
beside their gate (section 9).

2 Units
=======

The units below are one module each, one module per file in ``rtl/``. Their
cell counts are given in section 2.1.

==================== ======== ================================================
Unit                 Clock    Function
==================== ======== ================================================
``vega_engine``      both     top level: ports, port registers, macros
``ingress_guard``    host     ingress port gating, packet-open flag, discard
                              after a core reset
``stream_fifo`` (x2) both     asynchronous FIFO, 8 entries of 130 bits, Gray
                              pointers, reset crossing
``command_decoder``  core     packet parsing, table writes, configuration
                              registers, status beats, command ordering
``node_walker``      core     8 node cursors, node directory and position-list
                              reads, window fill of up to 4 entries a cycle
``scheduler``        core     window of ``WINDOW_DEPTH`` entries, 2 picks a
                              cycle, bank history, credits, context slots
``request_stage``    core     position-table read, context write, request
                              ports
``difference_lane``  core     context read, FP32 subtract, multiply, rounding
(x2)                          to 48-bit fixed point, result port register
``grid_crossbar``    core     registers both lanes' updates and routes them to
                              8 banks
``grid_bank`` (x8)   core     read-modify-write of one grid macro with
                              forwarding, clear and readout access
``grid_readout``     core     grid clear after reset, clear-on-read readout,
                              merge of status beats into the readout FIFO
``readout_guard``    host     readout port register, packet-open flag, abort
                              beat
wrappers             both     ``sram_256x64``, ``sram_256x32``,
                              ``regfile_64x64``, ``clock_gate``,
                              ``bit_synchronizer``, ``reset_synchronizer``
==================== ======== ================================================

``WINDOW_DEPTH`` is the size parameter. It is 18, the only depth at which
the tile is specified: the bound of 2,600 ``sweep_cycles`` (section 10.1)
holds at 18, and not at 12, where workloads of the shape of section 10.1 take
2,814 to 2,879 cycles.

2.1 Cell count
--------------

At ``WINDOW_DEPTH`` 18 the tile has 61,500 standard cells after synthesis
and 66,341 placed standard cells in the final database of run ``signoff-10``,
besides its 19 macros. These measured counts are the planned size of the
tile from now on. They replace the estimate of 39,000 synthesized and 49,000
to 52,000 placed cells that the units were first planned with, and the
requirements' estimate of about 50,000 placed cells.

Synthesis flattens the design, so only registers, clock gates and macros
keep the instance name of their unit. Every other synthesized cell is
counted in the one unit whose registers both feed it and are fed by it, or
else in the one unit that feeds it, or else in the one unit or output port
that it feeds. A cell at a unit boundary can therefore fall to its neighbor.
No synthesis with the hierarchy kept was run to bound that error. The tables
are written by ``scripts/report_unit_cells.py`` from the synthesized netlist
and the netlist written with the final database.

.. Generated by scripts/report_unit_cells.py from
   1_synth.v and 6_final.v. Do not edit.

The cells of each unit are given below, against the estimate of the
plan. A dot marks a row without an estimate. Kept counts the
synthesized cells that are still in the final database.

===================================== ======== =========== ========= ======
Unit                                  Estimate Synthesized Registers   Kept
===================================== ======== =========== ========= ======
``stream_fifo`` (x2)                     3,500       6,515     2,124  6,107
``ingress_guard``, ``readout_guard``         .         713       134    674
``command_decoder``                      2,500       3,123       737  2,901
``node_walker``                          2,500       7,781       435  6,933
``scheduler``                            4,000      13,154     1,011 12,131
``request_stage``                        1,500       1,550       274  1,466
``difference_lane`` (x2)                13,000      15,397     1,830 14,397
``grid_crossbar``, ``grid_bank`` (x8)   10,100      10,442     2,520 10,130
``grid_readout``                         1,500       2,680       360  2,425
synchronizers at the top level             300          38        12     22
port logic at the top level                  .          35         0      3
shared by several units                      .          72         0     17
total                                   39,000      61,500     9,437 57,206
===================================== ======== =========== ========= ======

The cells that the flow removed and added after synthesis are given
below, by the names that the tools give them. Fill and tap cells are
left out.

============================= ==================== ==================================================== ======
Cells                         Stage                Instance names                                        Count
============================= ==================== ==================================================== ======
synthesized                   synthesis            .                                                    61,500
synthesized buffers removed   placement            .                                                    -4,134
synthesized tie cells removed placement            .                                                      -160
port buffers                  placement            ``input*``, ``output*``                                 536
placement buffers             placement            ``place*``                                            5,321
tie cells                     placement            named after the load                                    144
scan enable tree              placement            ``scan_enable_leaf_*``, ``scan_enable_trunk_*``         288
repair buffers                placement to repair  ``wire*``, ``load_slew*``, ``rebuffer*``, ``clone*``    293
clock tree cells              clock tree           ``clkbuf_*``, ``clkload*``, ``delaybuf_*``            1,157
macro clock buffers           clock tree           ``macro_clock_buffer_*``                                 21
clock balance buffers         clock tree           ``clock_delay_*``                                       342
port clock subtree            clock tree           ``port_clock_trunk``, ``port_clock_leaf_*``               7
pick loop clock subtree       clock tree           ``loop_clock_trunk``, ``loop_clock_leaf_*``              10
hold buffers at macro inputs  clock tree to repair ``hold*``                                                 0
hold buffers at scan inputs   clock tree to repair ``hold*``                                                34
hold buffers at other pins    clock tree to repair ``hold*``                                               982
placed cells                  final database       .                                                    66,341
============================= ==================== ==================================================== ======

The causes of the excess over the estimate are given below, unit by unit.

- ``stream_fifo``: the estimate covered little more than the storage
  registers of the two FIFOs. The 8-to-1 select of the read word adds more
  than 2,000 cells to each FIFO.
- ``ingress_guard`` and ``readout_guard``: both came after the estimate,
  with the reset handling of section 1.2. Nearly all of the row is the
  readout guard's 128-bit port register and the select in front of it.
- ``command_decoder``: a configuration packet is held in pending registers
  until it takes effect, and every beat is registered (128 bits) before it
  is parsed.
- ``node_walker``: each of the 8 cursors computes its own step and
  directory search, so that the cursor select picks finished results and
  the cursor registers meet timing. The list word that is filtered and
  registered before the fill (section 5.1) adds 84 registers.
- ``scheduler``: the window has 18 slots instead of 16, and the pick loop
  was restructured to stay within one cycle. The conflict of every slot
  pair is held in a register (153 in all), each slot holds its grid and
  position-table banks one-hot, and the pointer mask is held in four
  copies. The two rotating picks over 18 slots make up most of the logic.
- ``request_stage``: within 4% of the estimate.
- ``difference_lane``: each lane registers about 915 bits over its nine
  stages, the partial-product rows of the multiplier among them. The
  delay-driven mapping keeps the multiplier's adder tree and the alignment
  adders in their fast forms, with about 2,000 XOR and MAJ cells a lane.
- ``grid_crossbar`` and ``grid_bank``: the crossbar registers the update of
  each bank (464 registers), where the estimate had a broadcast of both
  lanes, and each bank carries its update through read, add and write
  registers (257) for the forwarding of section 6.2.
- ``grid_readout``: the estimate left out the select of two 64-bit entries
  from the eight bank outputs and the two-entry output buffer of 130 bits
  in which status beats are merged.
- synchronizers: the estimate of 300 covered every wrapper. The clock gates
  and the FIFO pointer synchronizers are counted in the units that hold
  them, so the row keeps the five synchronizers and the two registers of
  the other domain's reset at the top level.

Synthesis puts 4,134 buffers into the rows. Placement removes them and
buffers the nets again.

The tables above are those of ``signoff-10``. The chains are stitched
again by clock leaf after the tree (section 9), the tree is built without
dummy loads (section 1.3), and hold is repaired with a margin of 8 ps.

The estimate allowed about 7,000 hold buffers, five for each of the 1,510
macro inputs, and about 3,000 cells for scan, the clock trees and repair.
Scan adds no cells of its own, because every register is swapped for its
scan twin in place; its enable tree adds 288 buffers. One hold buffer
stands at a macro input, since the macro clock pins arrive before most
registers. Of the 1,093 hold buffers, 40 stand at scan inputs and 1,052 at
other pins (``make buffer-classes``: 780 from registers and 282 from input
ports into logic, 29 from registers to scan inputs). Placement buffers the
nets that synthesis had buffered and the ports, and the clock trees add
1,536 cells: 1,157 tree cells, 21 macro clock buffers, 341 cells of the
latency balance, the 7 cells of the port subtree and the 10 of the pick
loop subtree (section 1.3).

3 Pipeline
==========

A pick in sweep cycle t runs through the fixed pipeline below. No stage after
the pick can stall, because a pick needs a credit, a context slot and free
bank slots before it is made.

========= ====================================================================
Cycle     Step
========= ====================================================================
t         pick in the scheduler, registered at the end of the cycle
t + 1     position-table address at its bank
t + 2     base price and scale registered in the request stage
t + 3     request on ``pricer_requestN``, context written at its slot
t + 51    result on ``pricer_resultN``, registered at the east edge
t + 52    context read address at the lane's register file
t + 53    to t + 60: subtract, multiply, rounding to fixed point (section 6.1)
t + 61    crossbar register
t + L     grid bank read (L = 62)
t + L + 3 grid bank write of sum and count
========= ====================================================================

The scheduler relies only on the read of a grid bank being followed by its
write exactly three cycles later, at the same L for both lanes. Up to
release 1.1, L was 60. Release 2.0 adds two cycles to each lane for the
950 MHz grade (t + 56 and t + 59 in section 6.1), which lengthens the
workload's sweep by two cycles and moves no request.

No cycle is added between the pick and the request. Two bounds would
limit one. A credit returns 7 cycles after its pick, so with k added
cycles a lane needs 7 + k credits in flight, and the 16 credits allow at
most k = 9. A lane holds at most 53 + k contexts, which must stay below
64.

4 Memories
==========

The tile holds 19 macros, each behind a wrapper. The wrappers carry the
project's simulation models, because the kit's ``fakeram`` model ORs writes and
the kit's ``fakeregfile`` model has other ports. Every SRAM has a read latency
of one cycle: an address registered at the end of cycle t gives its data in
cycle t + 1.

=============== ====================== ===== ========== ======================
Memory          Macro                  Count Word       Bank and address
=============== ====================== ===== ========== ======================
grid            ``fakeram_256x64``     8     {count,    bank = book XOR
                                             sum}       node[2:0], address =
                                                        {book, node[7:3]}
position lists  ``fakeram_256x64``     4     4 entries  word w: bank = w[1:0],
                                                        address = w[9:2]
node directory  ``fakeram7_256x32``    1     entry      address = node
position table  ``fakeram_256x64``     4     {scale,    bank = position[1:0],
                                             base}      address =
                                                        position[9:2]
context         ``fakeregfile_64x64``  2     {scale,    one per lane, address
                                             base}      = context slot
=============== ====================== ===== ========== ======================

All Liberty views of the macros are typical only. Macro timing carries a 10%
derate at every corner, and every power figure that uses them is an estimate.

5 Node walker and scheduler
===========================

This section defines the sweep cycle by cycle. The reference model follows it
exactly, and the order and spacing of requests on both lanes are checked
against the model. Sweep cycle 0 is the first cycle after the decoder accepts
a ``SWEEP`` on a table that is not stale. All state below is registered and
is updated at the end of each cycle from the values at its start.

5.1 Walker
----------

Cursor c (0 to 7) visits the selected nodes n = 8k + c in increasing k. Each
cursor is in one of the states NEED, WAIT, LIST and DONE, and holds the next k
to look at, an entry index e (12 bits) and a remaining count r (13 bits). At
sweep cycle 0 every cursor is in NEED with k = 0.

In each cycle:

#. Directory. The lowest cursor in NEED is served. If no node 8k' + c with
   k' >= k is selected, the cursor goes to DONE. Otherwise the directory is
   read at the lowest such node, the cursor goes to WAIT, and k becomes k' + 1.
#. Directory data. A cursor in WAIT since the previous cycle takes the entry.
   With a count of zero it goes to NEED, otherwise to LIST with e = list
   start and r = count.
#. List read. Let span be the window span (section 5.2), pending the number
   of entries taken by the list read of the previous cycle, and filling the
   number of entries that the fill of this cycle writes. If span + pending +
   filling + 4 <= ``WINDOW_DEPTH``, the first cursor in LIST in the order list_rr,
   list_rr + 1, ... (modulo 8) is served, and list_rr becomes that cursor + 1.
   It reads word e / 4 and takes m = min(4 - e mod 4, r) entries, from e mod 4
   upward. Then e = e + m (modulo 4,096) and r = r - m, and a cursor with
   r = 0 goes to NEED.
#. Fill. The entries taken two cycles earlier are written in order into the
   slots tail, tail + 1, ... of the window. Those whose book is not selected
   by the book mask were dropped in the cycle before, when the list word was
   registered. The list macro's output leaves no time for the window's slot
   decode in its own cycle, so the word is registered first.

A cursor that leaves LIST in step 3 and one that leaves WAIT in step 2 can be
served again only in the next cycle. list_rr is 0 at sweep cycle 0.

The search of step 1 is registered for each cursor one cycle ahead of its
directory read, so that the directory address is a select of registered
results. A cursor changes k only in step 1 and then spends a cycle in WAIT,
and a cursor in DONE holds k = 0, so the registered search is current
whenever the cursor is served, at sweep cycle 0 too. The node mask changes
only between sweeps.

5.2 Window
----------

The window is a ring of ``WINDOW_DEPTH`` slots. Each slot holds valid,
position, node and book. The grid bank of an entry is book XOR node[2:0], and
its position-table bank is position[1:0]. The window has a head (the oldest
valid slot), a tail (the next slot to fill) and a span, the number of slots
from head to tail. Slots outside the span are never valid. Slots inside it
can be empty (holes) where entries were picked out of order.

At the end of each cycle the picks clear their slots, the fill sets its slots,
and the tail moves past the filled slots. The head then moves to the first
valid slot from the old head onward, or to the new tail if no slot is valid.
The span is the distance from the new head to the new tail.

5.3 Picks (rev A)
-----------------

The scheduler keeps a rotating pointer ptr, the grid banks picked in each of
the last three cycles (up to two a cycle), and for each lane a credit count
(16 after reset) and a count of contexts in flight (0 after reset). Lane l can
issue when its credit count is above zero and fewer than 64 of its contexts
are in flight.

In each cycle:

#. An entry is eligible if its slot is valid and its grid bank was not picked
   exactly three cycles earlier (that bank's write would meet this read).
#. Pick A, on lane 0: if lane 0 can issue, the first eligible slot in the
   order ptr, ptr + 1, ..., ptr + W - 1 (modulo W).
#. Pick B, on lane 1: if lane 1 can issue, the first eligible slot in the
   order ptr - 1, ptr - 2, ..., ptr - W (modulo W) that is not A and, if A was
   made, has a grid bank and a position-table bank other than A's.
#. ptr becomes ptr + 1 (modulo W), whether or not a pick was made.

ptr and both slot counters are 0 in sweep cycle 0. Head and tail carry over
from the previous sweep (slot 0 after a core reset). The credit counts and
the bank history carry over from the cycles before the sweep.

A pick uses one credit and one context of its lane. The context slot is the
lane's slot counter, which then counts up by one. A cycle with the registered
``pricer_requestN_credit`` high returns one credit: the credit input sampled at
the end of cycle u is added at the end of cycle u + 1, and can serve a pick in
cycle u + 2. A result on lane l, registered at the east edge at the end of
cycle v, ends the context at the end of cycle v + 1. With the pricer's fixed
latency of 48 cycles, at most 53 contexts of a lane are in flight, so the
limit of 64 never binds.

The two picks of one cycle therefore use different grid banks and different
position-table banks. Each grid bank sees at most one read and one write in a
cycle.

5.4 Starvation guard (rev B)
----------------------------

Rev B adds a 4-bit starvation count s, zero after reset. The oldest entry is
the valid entry at the head. It is eligible for the guard when it is eligible
(5.3, step 1) and lane 0 can issue.

#. If s = 15 and the oldest entry is eligible for the guard, pick A is the
   oldest entry.
   Pick B follows as in 5.3 against that A.
#. Otherwise the picks are those of rev A.
#. At the end of the cycle, s becomes 0 if the oldest entry was picked or the
   window has no oldest entry. Otherwise, if the oldest entry was eligible
   for the guard and not picked, s becomes min(s + 1, 15). Otherwise s holds.

The forced pick keeps every eligibility rule, because a pick on a bank picked
three cycles earlier would meet that bank's write.

5.5 Completion
--------------

The sweep is complete when every cursor is in DONE, no list read is pending,
the window is empty, no context of either lane is in flight and no update is
left in the difference lanes, the crossbar or the grid banks. The completion
beat is then written to the readout FIFO, and the decoder accepts the next
packet.

6 Difference lanes and grid
===========================

6.1 Difference lane
-------------------

Each lane registers its result port at the east edge, reads its context
register file at the tag's slot, and computes the contribution of interface
section 5.1 in a pipeline of 9 cycles (t + 52 to t + 60). It sends {bank,
address, value, count increment} to the crossbar. The grid address follows
from the tag's node and book. A NaN contribution is sent with a count
increment of zero and a value of zero, so that the bank timing is unchanged.

The stages of a lane are given below, by the cycle at whose end they are
registered.

========= ====================================================================
Cycle     Stage
========= ====================================================================
t + 52    price unpacked, grid bank and address formed from the tag
t + 53    context word from the register file, operands unpacked
t + 54    magnitude compare, swap and alignment of d = price - base
t + 55    mantissa add or subtract, leading zero count
t + 56    normalization and rounding of d, product exponent and shift
t + 57    partial-product tree of d times scale, down to three rows
t + 58    last tree level and mantissa product
t + 59    product shifted to the grid's fraction bits, sticky bit
t + 60    rounding to fixed point, negation, saturation and flags
========= ====================================================================

The rounding increment of d enters the tree as its last row, so that d
needs no carry before the multiply.

6.2 Grid bank
-------------

A grid bank reads its macro at cycle L and writes sum and count at L + 3. At
the read it compares the address with the two older updates still in its
pipeline (read at L - 1 and L - 2) and takes the newest matching sum and count
instead of the macro's data. A read at L - 3 on the same bank cannot occur
(section 5.3). The bank accepts a read on any cycle that is not a write.

The forwarded sum and count are selected as the operand is registered at
L + 1, the newer one from the adder output of the update one ahead and the
older one from the write register of the update two ahead. The add at
L + 2 then has no select, and updates of one address in consecutive cycles
close through the adder alone. The signed overflow of the add is decoded
at L + 3 from the written sum and the registered signs of both operands.

6.3 Grid readout and clear
--------------------------

After a core reset, ``grid_readout`` writes zero to all 256 addresses of all 8
banks in 256 cycles, and then raises ``core_ready``. A ``READOUT`` reads one
grid beat (two entries, in two banks) in one cycle and writes zero to both
entries in the next. It stops at a beat boundary when ``host_in_core`` asserts.

7 Floorplan
===========

The die is a 3:2 rectangle. The macros stand in a north row and a south row,
in pairs whose pin edges face a shared channel. A ``fakeram`` has its pins on
its west edge in R0 and on its east edge in MY. The center band holds the
logic. Data flows west to east on the sweep path and east to west on readout.

================== ===========================================================
Place              Contents
================== ===========================================================
north row, west    position lists L0 to L3 (two facing pairs), node directory
south row, west    position table P0 to P3 (two facing pairs)
north row, east    grid G0 to G3 (two facing pairs), their ``grid_bank`` logic
                   in the channels
south row, east    grid G4 to G7, likewise
center, west       stream FIFOs, command decoder, readout, host pins
center, middle     node walker below the lists, scheduler region
center, east       request stage, context macros, difference lanes, crossbar,
                   pricer pins
================== ===========================================================

The grid channels are 20 um wide, because each holds two ``grid_bank`` units
and the hold buffers of 148 macro inputs. The list and position-table channels
are 14 um wide. The outline is frozen with the RTL: the die is 248.292 x
165.510 um (41,095 um2) and the core 243.972 x 161.190 um (39,326 um2).

Routing uses M1 to M7. A third of the M7 tracks is kept free for the top's
result broadcast, as vertical keep-out stripes over the whole tile height. The
power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um that cross the
macros (which block M1 to M4), M5 straps at 1.62 um over each macro that tie
its M4 supply pins to the M6 straps, and M7 straps outside the keep-outs. The tile is fed at the
crossings of its M7 straps with the top's M8 straps.

8 Timing budgets
================

The core period is 1,052 ps (950 MHz). Releases 1.0 and 1.1 ran at
1,176 ps, and the figures of their runs are given at that period. After
35 ps of setup uncertainty, 5% OCV on data and clock paths, clock to Q and
setup, about 826 ps is left for logic and wire at SS, and synthesis maps to
that target. The SRAM clock to output is 218 ps typical, 240 ps with the
10% derate, which leaves about 590 ps after an SRAM output, so every SRAM
output goes to a register with little logic between.

The pricer ports have a budget of 470 ps outside the tile. Inside, 1,052 - 470
- 35 - 96 (clock to Q of the port register) leaves 451 ps, so every pricer
port is registered inside the tile. The host ports leave 2,000 - 1,100 -
60 - 96 = 744 ps. Hold uses 10 ps of uncertainty at SS and FF. Each crossing
has ``set_max_delay -ignore_clock_latency`` of one core period (1.052 ns)
and ``set_false_path -hold``. Sign-off holds every port register within 5%
of the period of the mean clock arrival of its clock's registers, 52.6 ps
for ``core_clk``.

The clock trees are built from LVT buffers with M5 trunks. At SS the
``core_clk`` registers see at most 450 ps of insertion delay and 105 ps of
skew (section 1.3, 120 ps at 1,176 ps), and the ``host_clk`` registers at
most 350 ps and 80 ps. With 5% OCV on each side, 450 ps of tree costs about
45 ps of a core period where launch and capture share little of it, which
the 826 ps logic budget above allows for.
The macro clock pins hang on ungated register leaves of their own clock, so
that an SRAM is clocked with its registers.

The scheduler loop (valid bits, head, pointer, bank history, credits, slot
counters) stays within one cycle. Everything that leaves the loop is
registered. The loop is to close with at least 120 ps of setup slack at SS
at placement, so that the rev B guard fits. Its registers are kept in one
placement region in the core center, below the tile's density, with spare
cells, and its ungated registers hang on one clock subtree (section 1.3). At 1,052 ps the placed loop has +241.0 ps (``place-14``), because the
placement's repair and SLVT swap act on the loop's whole fan-in at the new
period, and the rev B RTL placed alone has +212.1 ps (``place-15``). An
estimate from the +129.2 ps of ``signoff-6`` less the 124 ps of the shorter
period had given about +5 ps.

Cells are RVT, with LVT twins for timing repair. SLVT is used in two places
only, and its share stays at or below 28% of the cells. After placement,
every cell in the fan-in of the loop registers whose output has less than
120 ps of setup slack takes its SLVT twin, because the RVT and LVT loop
missed the 120 ps after three restructurings of its RTL (+3.2 ps). After
routing, the cells on paths with less than 20 ps of setup slack take theirs.
So does the driver of every net over the slew limit, because the resizer
may not size the scan flops, and an ``SDFHx1`` on a long routed net broke
the limit in ``signoff-4``.
The three flavours share footprint and pin shapes, so a swap keeps every
placement and wire. A cell whose output has less than 25 ps of hold slack
at FF is not swapped.

9 Scan and clock gating
=======================

Scan is full scan with 16 chains, each within one clock domain, with lengths
balanced within 10%. Flops are swapped to scan flops by a script after the
floorplan and stitched by location after global placement, so that the
placement checks and the early sign-off see whole chains. The reset
synchronizers are bypassed by ``test_mode`` and are not in a chain. No chain
ends on a synchronizer's first stage or on a pick loop register.

Once the clock tree is built and balanced, the chains are stitched again by
clock leaf, before any timing repair. A shift hop needs hold buffers when
its capture clock arrives later than its launch clock by more than
clock-to-Q less the hold time, uncertainty and margin: at FF an ``SDFHx1``
gives about 27 ps from clock to QN against 4.9 ps of scan input hold time
and 10 ps of uncertainty, so a hop on one leaf has about 12 ps of hold
slack, and a hop between leaves loses the difference of their arrivals
(up to the skew, 108 ps at SS in ``signoff-5``). The rule is:

- the registers of each domain are grouped by clock leaf (the net at their
  clock pins), and the leaves are split into as many compact groups of
  equal register count as the domain has chains (14 for ``core_clk``, 2 for
  ``host_clk``), by cutting the longer side of the group's box in turn; a
  leaf is split only where a cut falls in it;
- each chain runs through its leaves from the latest mean arrival to the
  earliest, so that every hop between leaves runs from a later clock to an
  earlier one and gains hold slack; within a leaf it goes to the nearest
  register next;
- a chain must not end on a synchronizer's first stage, found as a
  register with a register of the other clock, or the synchronizer of the
  other domain's reset pin, within six gates in front of its data pin, nor
  on a pick loop register, since the last register also drives the wire to
  its ``scan_out`` port (in ``signoff-8`` that wire loaded the pick loop's
  ``slot_eligible[1]`` from 95 um away); the register nearest the chain's
  end that may end it moves to the end, because the first stages of a word
  sit together;
- the scan inputs move to their new predecessors, and the placement
  buffers that fed only scan inputs of the old order are removed; the port
  buffers of ``scan_in`` and ``scan_out`` stay.

In ``cts-10`` the rule gave chains of 564 to 599 registers (6.2% apart,
the domains' own sizes) with 1,111 hops between leaves, and removed 89
placement buffers. The chain report of the flow lists the final lengths,
which the scan shift simulation reads.

The scan enable reaches 9,505 loads (``place-24``). After global
placement its buffers are taken out and it is rebuilt as a two-level tree
from the placed loads, a ``BUFx6f`` for each compact group of at most 48
loads and a ``BUFx12f`` for each group of at most 12 of those, before the
slew repair. Left to the placer and the slew repair it had become a chain
of up to 36 buffers (2.0 ns) in ``place-14``, against 6 levels and 536 ps
in ``place-16``. The flow bounds it to two core periods, because it
changes only between shift and capture, with idle shift cycles around it.

Clock gates use ``ICGx1_ASAP7_75t_R`` through the ``clock_gate`` wrapper, with
the test enable on ``scan_en``. They gate the window, the FIFO storage, the
lane pipelines, the bank units and the configuration registers. The context
macros' read and write clocks are gated by their enables. Each of these four
gates drives a ``BUFx12`` beside it, because the SS Liberty table of an
``ICGx1`` gives about 380 ps of slew into the 25 fF of a macro clock pin.

10 Verification
===============

The reference model (``model/``) is bit exact for the grid, the status beats
and the completion beats, and cycle exact for the order and spacing of the
requests on both lanes. It generates the bench's cases into ``tests/cases/``.
The testbench drives the ports only, with a pricer model of exact 48-cycle
latency whose credit delay is programmable.

10.1 Throughput workload
------------------------

The workload has 1,024 positions in 8 books, 256 nodes all selected, all books
selected, and 4,096 list entries, 16 for each node. It is generated by the
model with a fixed seed. ``sweep_cycles`` is counted in ``core_clk`` cycles
from the ingress handshake of the ``SWEEP`` beat to the readout handshake of
its completion beat, with ``readout_tready`` held high and a credit delay of
2 cycles. It must be at most 2,600. The requirement sets that bound for a
planned window of 16 entries and lets it scale with the window depth. The
tile keeps 2,600 at its depth of 18, which is the stricter reading, and the
bound is stated here alone. On the bench (run ``case=workload``, counted as
above) the workload takes 2,540 cycles.

11 Power
========

The budget is 6 mW for each 256x64 and 256x32 macro and 3 mW for each 64x64
context macro, on the workload. The macro views are typical only, so every
macro figure is an estimate. The table below gives the worst instance of each
type, measured by ``make targets`` at 850 MHz in ``signoff-6`` and at
950 MHz in ``signoff-10``. The context macro's Liberty gives 1.345 pJ a clock
edge, about 4.7 mW at 850 MHz with free-running clocks, which is over its
budget, so both of its clocks are gated by their enables (section 9).

============================== ======== ============== ================
Macro                          Budget   850 MHz        950 MHz
============================== ======== ============== ================
``fakeram_256x64`` (grid,      6 mW     2.42 to 2.43   2.69 to 2.70 mW
list, position table)                   mW
``fakeram7_256x32``            6 mW     2.42 mW        2.69 mW
(directory)
``fakeregfile_64x64``          3 mW     1.57 and       1.69 and 1.45 mW
(context, gated)                        1.35 mW
============================== ======== ============== ================

On the workload at TT the standard cells drew 10.19 mW in ``signoff-10``
(11.38 mW at 850 MHz in ``signoff-6``), 3.01 mW of it in the clock network
(5.00 mW), with the trees of section 1.3.

The static IR drop limit is 3% of the supply per rail, from the bumps to
every cell, and the drops of the top's grid and of the tile add. The tile's
share is 2.0% on VDD and 2.0% on VSS, counted from the feed points of the
integration notes (section 5) as ideal sources, at TT with the workload's
power. The top's grid from the bumps to those feed points has the other
1.0% on each rail. The limits file carries the share (``ir_drop_pct``
2.0), so the sign-off command's ``ir`` check holds the tile to it.
