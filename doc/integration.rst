..
   ============================================================================
   integration.rst    datasheet of the tile for chip integration
   ============================================================================

=====================================
Vega engine tile: integration notes
=====================================

The vega engine tile (``vega_engine``) is one flat hard block in ASAP7 that
the accelerator places 32 times, each beside its own pair of pricing
pipelines. The die is 248.292 x 165.510 um and the core 243.972 x 161.190 um,
both frozen with the RTL. The tile routes on M1 to M7 and uses no layer
above M7. It holds 19 SRAM macros and, in run ``signoff-5``, 71,995 placed
cells. The pricer lanes abut the pricer on the east edge, and the host
streams leave on the west edge together with ``host_clk`` and
``host_rst_n``. ``core_clk`` enters at the middle of the south edge, beside
``core_rst_n``, the test controls and the scan ports.

The ports, packets and ordering rules are in the interface datasheet. Each
figure below names the run that gave it. ``signoff-5`` is the release run
of the rev A and rev B layouts, with the views that ``make views`` and
``make views-revb`` wrote inside it.

1 Pins
======

Every signal pin is a 0.024 x 0.084 um rectangle at the die edge. The pins
on the west and east edges are placed at a pitch of 0.096 um or more, and
those on the south edge at 0.048 um (one M5 track) or more. The pins of
``signoff-5`` are grouped by side as shown below. Each position is that of
the pin's south or west edge, with y counted from the south edge of the die
and x from its west edge.

====== ===== ============================================ ===== ==================
Side   Layer Pins                                         Count Span (um)
====== ===== ============================================ ===== ==================
west   M4    ``readout_*``                                132   y 74.640 to 87.216
west   M4    ``ingress_*``                                131   y 87.312 to 99.792
west   M4    ``host_rst_n``, ``host_clk``                 2     y 99.888, 99.984
east   M4    ``pricer_request*``, ``pricer_result*``      238   y 65.424 to 88.176
south  M5    ``scan_in[0]`` to ``scan_in[15]``            16    x 98.256 to 99.696
south  M5    ``scan_out[0]`` to ``scan_out[15]``          16    x 123.312 to 124.944
south  M5    ``core_clk``                                 1     x 124.128
south  M5    ``scan_en``, ``test_mode``, ``core_rst_n``   3     x 124.176 to 125.040
north  .     none                                         0     .
====== ===== ============================================ ===== ==================

``core_clk``, ``scan_en``, ``test_mode`` and ``core_rst_n`` lie among the
``scan_out`` pins, and the centre of ``core_clk`` (x = 124.140 um) is
0.006 um west of the middle of the edge. The position of each pin is given
in the abstract (section 9).

The supply pins are the tile's M7 straps. A VSS and a VDD strap, each
0.544 um wide and 0.32 um apart, stand in the free band between two
broadcast stripes (section 6), 3.056 um east of the stripe to their west and
3.600 um west of the stripe to their east. They run from y = 2.151 to
163.359 um. The strap centres of ``signoff-5`` are given below.

====== ===== ====== =============== =============== ==========
Net    Layer Straps First strap x   Last strap x    Pitch
====== ===== ====== =============== =============== ==========
VSS    M7    20     7.552 um        241.024 um      12.288 um
VDD    M7    20     8.416 um        241.888 um      12.288 um
====== ===== ====== =============== =============== ==========

The kit's technology view carries no antenna rules, so neither the flow nor
sign-off checks antennas (the sign-off command's ``antenna`` check has
nothing to judge), and the tile has no antenna diodes at its pins. The top
must check the nets into the tile's pins with the rules of its own flow.

2 Clocks and resets
===================

2.1 Clocks
----------

The two functional clocks are asynchronous to each other, and every
transfer between them is synchronized inside the tile. The shift mode runs
both clock ports at 10 ns under the same names.

============ ================ ============ ================= ================
Clock        Period (func)    Period       Setup uncertainty Hold uncertainty
                              (shift)
============ ================ ============ ================= ================
``core_clk`` 1,052 ps         10,000 ps    35 ps             10 ps
``host_clk`` 2,000 ps         10,000 ps    60 ps             10 ps
============ ================ ============ ================= ================

Every input of the tile, the clock pins included, was timed with a
``BUFx4`` driving it (``BUFx2`` on the pricer inputs). The top must deliver
each clock with a transition no slower than that of a ``BUFx4`` driving the
clock pin, because the tile's clock slew limit of 60 ps at TT was met with
that driver.

Both clock trees of the tile are balanced by timing (specification,
section 1.3). The insertion delay from each clock pin to the tile's
registers is carried by the timing models as clock tree path arcs. The
values of ``signoff-10`` over both edges, as ``make view-arcs`` prints them,
are given below. The top must balance its tree to the tile's clock pins
against them.

============ ============ ============ ============
Clock        SS (ps)      TT (ps)      FF (ps)
============ ============ ============ ============
``core_clk`` 268 to 375   197 to 274   157 to 218
``host_clk`` 148 to 199   111 to 147   89 to 118
============ ============ ============ ============

2.2 Resets
----------

``core_rst_n`` and ``host_rst_n`` are active low, asserted asynchronously
and released through a two-stage synchronizer in each domain. The other
domain takes each pin through one more register: ``ingress_tready`` is low
from the first ``host_clk`` edge after ``core_rst_n`` falls (the second, if
it falls within that edge's setup time), and the host side is in reset from
the next edge. A beat taken at that edge is dropped. Their effects are given
in the interface datasheet, section 2.2. The top must meet
the lengths below in the functional mode. In the shift mode both resets are
held inactive.

============================ ================================================
Rule                         Value
============================ ================================================
assertion of either reset    at least 16 ns (8 ``host_clk`` cycles, 15.2
                             ``core_clk`` cycles)
clocks during reset          both clocks run while either reset is asserted
clocks after release         both clocks run for at least 16 cycles of
                             ``host_clk`` (32 ns)
grid clear after core reset  256 ``core_clk`` cycles (269 ns) before
                             ``ingress_tready`` can rise
pricer reset                 the pricer takes ``core_rst_n``, because both
                             sides restart the request credits at 16
============================ ================================================

3 Port budgets and timing views
===============================

3.1 Budgets
-----------

Each port budget is the delay allowed outside the tile, counted from the
mean clock arrival at the tile's own port registers, with the driver and
load below. The budgets in the functional mode are the following.

============================== ========== ============ ============ ========== =======
Ports                          Clock      Input delay  Output delay Driver     Load
============================== ========== ============ ============ ========== =======
``pricer_*``                   core_clk   0 to 470 ps  0 to 470 ps  BUFx2      4 fF
``ingress_*``, ``readout_*``   host_clk   0 to 1,100   0 to 1,100   BUFx4      10 fF
``scan_in``/``scan_out`` 0-13  core_clk   0 to 10      0 to 10      BUFx4      10 fF
``scan_in``/``scan_out`` 14-15 host_clk   0 to 10      0 to 10      BUFx4      10 fF
============================== ========== ============ ============ ========== =======

Inside the tile this leaves 451 ps on a pricer port and 744 ps on a host
port after uncertainty and clock to output (specification, section 8). The
scan ports are static in the functional mode. In the shift mode every port
has 0 to 4,000 ps outside the tile, against its own clock.

The functional mode holds ``scan_en`` and ``test_mode`` at 0. The
implementation flow leaves ``scan_en`` free and bounds it to two core
periods (2,104 ps) with no hold check, because it changes only between shift
and capture, with idle shift cycles around it. Both resets are bounded to
one core period (1,052 ps) with no hold check.

The mean arrivals that the budgets count from, and the spread of the port
registers around them, as the sign-off command measured them in
``signoff-10``, are as follows.

============ ========= ========= ========= ================ =============
Clock        SS (ps)   TT (ps)   FF (ps)   Port skew at SS  Limit
============ ========= ========= ========= ================ =============
``core_clk`` 335.7     245.3     194.1     32.8 ps          52.6 ps
``host_clk`` 192.7     139.3     109.5     19.9 ps          100 ps
============ ========= ========= ========= ================ =============

All 218 ``core_clk`` and 1,187 ``host_clk`` port registers of the functional
mode are within the limit at every corner.

3.2 Timing models
-----------------

The Liberty models are written from the routed database with its extracted
parasitics, one corner in each session, so that the fast model does not
take the slow corner's clock to output. They are written from the
functional constraints without the port drivers, because the timer would
otherwise add a driver's delay to every arc, and the top adds its own.
``scan_en`` is left free, so the chain ports keep their arcs, and
``test_mode`` is held at 0. The tile's 5% derates, and 10% on the macros,
are inside the arcs. The three models are listed below.

============ ======= ======= =========== ==========================
Model        Corner  Supply  Temperature Use at the top
============ ======= ======= =========== ==========================
slow         SS      0.63 V  100 C       setup
typical      TT      0.70 V  25 C        power, clock slew
fast         FF      0.77 V  0 C         hold
============ ======= ======= =========== ==========================

The worst input arcs of ``signoff-10`` (``make view-arcs``) are listed
below in ps, taken over the bits of each group and over rise and fall,
relative to the tile's clock pin.

================================ ========== ============ =========== ===========
Inputs                           Clock      Setup SS     Hold SS     Hold FF
================================ ========== ============ =========== ===========
``pricer_resultN_price``         core_clk   -32.9        207.4       138.0
``pricer_resultN_tag``           core_clk   -32.7        209.2       138.5
``pricer_resultN_valid``         core_clk   -141.7       200.3       124.3
``pricer_requestN_credit``       core_clk   -129.4       193.8       125.0
``ingress_tdata``                host_clk   60.4         55.1        47.9
``ingress_tvalid``               host_clk   311.9        60.4        47.5
``ingress_tlast``                host_clk   159.1        6.7         23.6
``readout_tready``               host_clk   400.5        74.1        52.2
``scan_in`` 0-13                 core_clk   -31.4        205.3       130.0
``scan_in`` 14-15                host_clk   -13.4        95.9        51.8
``scan_en``                      host_clk   469.0        .           .
================================ ========== ============ =========== ===========

The output arcs of ``signoff-10`` (``make view-arcs``) are listed below in
ps at the budget's load (4 fF on the pricer ports, 10 fF on the others), as
the latest clock to output at SS and the earliest at FF over rise and fall.

================================ ========== ============ ============
Outputs                          Clock      Latest SS    Earliest FF
================================ ========== ============ ============
``pricer_requestN_valid``        core_clk   698.6        401.0
``pricer_requestN_position``     core_clk   531.7        260.1
``pricer_requestN_node``         core_clk   509.6        264.8
``pricer_requestN_bump``         core_clk   556.0        266.3
``pricer_requestN_tag``          core_clk   567.9        263.5
``ingress_tready``               host_clk   606.0        304.2
``readout_tdata``                host_clk   466.2        186.2
``readout_tvalid``               host_clk   420.1        215.8
``readout_tlast``                host_clk   379.6        195.1
``readout_tuser``                host_clk   403.8        207.7
``scan_out`` 0-13                core_clk   645.8        281.7
``scan_out`` 14-15               host_clk   501.2        253.2
================================ ========== ============ ============

``scan_en`` has setup arcs to both clocks, and the larger one is given
above. It fits in one core period, so the top can time the ``scan_en`` net
in one period or with the tile's own bound of two. The reset pins carry
setup arcs that follow from their bound of one core period.

3.3 Parasitics
--------------

The kit's extraction rules hold one process corner (``DensityRate 1 0``
and a single ``DensityModel 0``), and the flow's extraction therefore gives
one SPEF. The top must read that file at every corner. Sign-off does the
same. In ``signoff-4`` its own extractions for SS, TT and FF were identical
to each other and, apart from the date line, to the flow's final SPEF, with
94.21 pF of wire capacitance at each corner. ``signoff-5`` read the same
94.21 pF at each corner, and its files were not compared.

4 Scan and test
===============

The tile has full scan with 16 chains, and every clock gate passes its clock
while ``scan_en`` is 1. The modes are set at the ports as below.

========= ============ ============= ============================ ===========
Mode      ``scan_en``  ``test_mode`` Resets                       Clocks
========= ============ ============= ============================ ===========
func      0            0             functional                   1,052 and
                                                                  2,000 ps
shift     1            1             both held at 1 (inactive)    10 ns each
========= ============ ============= ============================ ===========

``test_mode`` bypasses the reset synchronizers, so that each reset pin
reaches its flops directly. The reset synchronizers and the macros are on
no chain. The bit synchronizers (FIFO pointers, ``core_ready``) and the
registers behind the reset synchronizers are on the chains, and no chain
ends on a synchronizer's first stage or a pick loop register. Every chain stays in one clock
domain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Every stage takes its scan input from
the inverting output of the stage before it, so a chain with an odd number
of flops returns its input inverted. The chains of ``signoff-5`` are listed
below.

============================== ============ ======= ==============
Chains                         Clock        Flops   Output
============================== ============ ======= ==============
0, 2, 5, 8, 11                 ``core_clk`` 564     not inverted
1, 3, 4, 6, 7, 9, 10, 12, 13   ``core_clk`` 565     inverted
14, 15                         ``host_clk`` 599     inverted
============================== ============ ======= ==============

The scan shift simulation of the final netlist of ``signoff-5`` passed on
all 16 chains, with no mismatch and no unknown value.

No capture mode is timed. A capture at the shift period (``scan_en`` 0,
``test_mode`` 1, 10 ns clocks) runs the functional paths, which the
functional mode times at 1,052 and 2,000 ps. The paths from the reset pins
straight to the flops, which ``test_mode`` opens, are timed in neither mode,
so the top must hold both resets steady during a capture cycle.

5 Power
=======

The tile's power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M5
straps at 1.62 um over each macro, and the M7 straps of section 1, which lie
outside the broadcast stripes. The top feeds the tile where its horizontal
M8 straps cross the tile's M7 straps, and must
place a stack of M7 to M8 vias at every crossing with a strap of the same
net. The M8 straps assumed for the tile's drop are given below, with y
counted from the tile's south edge. Each feed point lies on the centre line
of an M7 strap.

====== =========== =========== ===================== ==============================
Net    First strap Pitch       M7 strap centres      Feed points (M7 x M8)
====== =========== =========== ===================== ==============================
VDD    y = 5.0 um  20.0 um     x = 8.416 to 241.888  160 (20 straps x 8 crossings)
VSS    y = 15.0 um 20.0 um     x = 7.552 to 241.024  160 (20 straps x 8 crossings)
====== =========== =========== ===================== ==============================

Sign-off adds the specification's budget of each macro (6 mW for each
256x64 and 256x32 macro, 3 mW for each 64x64 macro) to the power that the
macro's Liberty model gives, so the macro part of the total is not a
measurement. The parts of the power of ``signoff-10`` at TT (0.70 V), with
the activity of the throughput workload, are listed below.

============================== ========= ============
Part                           Instances Power (mW)
============================== ========= ============
standard cells                 66,341    10.2
macro Liberty models           19        48.9
macro budgets (17 x 6, 2 x 3)  19        108.0
total                          .         167.1
============================== ========= ============

The static IR drop of the tile counts from the 320 feed points as ideal
sources, at TT (0.70 V) with the total power of the table above. The limit
of 3% of the supply on each rail covers the drop from the bumps to every
cell, and the drops of the top's grid and of the tile add. The tile's share
is 2.0% on each rail (specification, section 11), so the top's grid from the
bumps to the feed points of each tile must stay within 1.0% (7 mV) on VDD
and on VSS. The tile's limits file carries the share, so the sign-off
command judges the tile's drop against 2.0%. The drops of ``signoff-10``
are listed below.

====== ============ ============ ============= ==================================
Rail   Drop         Of supply    Tile's limit  Worst place
====== ============ ============ ============= ==================================
VDD    12.6 mV      1.798%       2.0%          ``walker.directory_memory``
                                               (x 101.272, y 142.416 um)
VSS    10.8 mV      1.540%       2.0%          ``walker.directory_memory``
                                               (x 101.272, y 142.032 um)
====== ============ ============ ============= ==================================

Of the 167.1 mW, 156.9 mW is macro power (models and budgets), so both
drops are estimates (section 7).

6 M7 keep-out for the broadcast
===============================

A third of the M7 tracks over the tile is kept free for the top's result
broadcast, as vertical stripes over the whole tile height. M7 has a vertical
track pitch of 0.064 um. The floorplan places a stripe of 66 tracks in every
period of 192 tracks, starting at the west edge of the die. The stripes
measured on the final database of ``signoff-5`` are listed below.

=========================== ===================================================
Item                        Value
=========================== ===================================================
first stripe                x = 0 to 4.224 um (66 tracks)
period                      12.288 um
stripes                     21, the last one (x = 245.760 to 248.292 um, 40
                            tracks) cut by the east edge
tracks in stripes           1,360 of the die's 3,880 (35.1%), and 1,292 of
                            the core's 3,812 (33.9%)
=========================== ===================================================

On that layout the tile places no M7 wire, via or fill in a stripe, and its
M7 straps lie between the stripes.

The abstract leaves the stripes open. It covers M7 between them over the
core, stopping 0.032 um (one M7 spacing) short of each stripe so that the
broadcast can use every track in it, and it covers M1 to M6 over the whole
core. Between the core and the die edge the abstract shows only the tile's
own shapes, so that the top can reach the pins. The top must route nothing
else over the tile below M8.

7 Estimates from the SRAM views
===============================

The kit's SRAM macros have a typical Liberty view only. The tile times them
at every corner from that view with a 10% derate, and their power comes
from it and from the budgets of section 5. The following figures therefore
rest on estimates:

- setup and hold of every path to and from a macro inside the tile, at SS
  and FF,
- the macro power (152.1 mW of 164.2 mW in ``signoff-5``, of which 108.0 mW
  are the budgets) and each macro's share of it,
- the static IR drop of section 5, which follows from that power.

Every data port of the tile is registered inside it, and the handshake
outputs are also gated by the synchronized reset of their domain
(specification, section 1.2), which the port arcs include. A query of the
``signoff-4`` database found no macro among the registers that the signal
ports reach first, so the port arcs of section 3.2 do not rest on the macro
views. ``signoff-5`` has the same connections, with three cells of the
scheduler on other masters.

8 Rev B
=======

Rev B adds the starvation guard of the specification, section 5.4, as an ECO
on the routed rev A database. The outline, pins, macros, power grid and clock
tree are frozen, so the abstract and the pin and power data of this
datasheet hold for both revisions. The ports and their protocol are
unchanged. Only the order of requests on the pricer lanes and the
``sum_overflow`` flag can differ, and the grid is the same in any order
(interface datasheet, section 5).

The differences are listed below. The figures come from the routed rev B
database of ``signoff-10``, which the sign-off command passed.

=========================== ==================================================
Item                        Rev B
=========================== ==================================================
cells                       118 added, no rev A cell moved or resized (118 of
                            the 300 that the ECO may add or move), 66,459
                            placed cells
new flops                   4 (``scheduler.guard.starvation_count``), on the
                            pick loop leaf ``loop_clock_leaf_net_5``
scan chain 6                holds the 4 count flops and otherwise equals rev
                            A; chains of 587 to 600 flops
setup and hold (func)       +24.8 / +235.3 / +299.5 ps setup and +24.2 /
                            +14.5 / +6.8 ps hold at SS / TT / FF
port skew, IR drop          32.6 ps (``core_clk``), 1.798% on VDD
``pricer_requestN_valid``   latest clock to output at SS 713.1 ps (698.6 ps
                            in rev A), earliest at FF 415.0 ps (401.0 ps)
other port arcs             within 1.5 ps of rev A, clock tree path arcs
                            within 1 ps
timing models, SPEF,        written again from the rev B database, and used
netlist, GDS                only with rev B
=========================== ==================================================

9 Views
=======

``make views`` writes the rev A views into ``build/flow/views/`` and
``make views-revb`` writes the rev B views into ``build/revb/views/``, with
the same file names. The views of ``signoff-5`` are listed below.

============================ ====================================== ============= =============
File                         Content                                Rev A (bytes) Rev B (bytes)
============================ ====================================== ============= =============
``vega_engine.gds``          streamed layout with fill (copy)       130,892,090   131,372,130
``vega_engine.lef``          abstract with pins, supply straps and  927,100       932,855
                             the cover of section 6
``vega_engine_slow.lib``     timing model at SS                     464,947       464,945
``vega_engine_typical.lib``  timing model at TT                     464,631       464,631
``vega_engine_fast.lib``     timing model at FF                     463,951       463,946
``vega_engine.v``            final netlist with scan, without fill  8,734,019     8,752,469
                             and taps
``vega_engine.spef``         parasitics for every corner (3.3)      124,753,805   125,414,293
``vega_engine_func.sdc``     constraints of mode ``func``           247,443       247,976
``vega_engine_shift.sdc``    constraints of mode ``shift``          248,396       247,861
============================ ====================================== ============= =============

The SDC files are the constraints that sign-off reads for each mode, written
out again after they were read on the routed database. Times are in ps and
loads in fF, and each port budget refers to the register nearest the mean
clock arrival, so the top needs no extra script to use them. The fakeram
macros have no layout in the kit, so their cells are empty in the GDS.
