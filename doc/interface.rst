..
   ============================================================================
   interface.rst    ports, packets and ordering of the vega engine tile
   ============================================================================

=====================================
Vega engine tile: interface datasheet
=====================================

The vega engine tile (``vega_engine``) takes sweep commands and table loads
from the host fabric on one AXI4-Stream, sends repricing requests to the
neighboring pricer on two credited lanes, accumulates the price differences
into a grid of vega buckets and returns the grid on a second AXI4-Stream.
This document gives everything that is seen at the ports. It is the reference
for the testbench and the reference model.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The tile has two asynchronous clock domains. The ports below are listed with
the clock that times them.

============== ===== ========= ===============================================
Port           Dir   Clock     Function
============== ===== ========= ===============================================
``core_clk``   in    .         core clock, 950 MHz (1.052 ns)
``core_rst_n`` in    async     core domain reset, active low
``host_clk``   in    .         host clock, 500 MHz (2.000 ns)
``host_rst_n`` in    async     host domain reset, active low
``scan_en``    in    both      scan shift enable, 0 in functional mode
``test_mode``  in    both      test mode, 0 in functional mode
``scan_in``    in    both      16 scan chain inputs
``scan_out``   out   both      16 scan chain outputs
============== ===== ========= ===============================================

1.2 Host streams
----------------

Both streams are AXI4-Stream on ``host_clk`` and sit on the west edge. The
ingress stream carries commands and table loads, and the readout stream
carries the grid and the status beats.

======================== ===== ======= =======================================
Port                     Dir   Width   Function
======================== ===== ======= =======================================
``ingress_tdata``        in    128     beat data
``ingress_tvalid``       in    1       beat valid
``ingress_tready``       out   1       beat accepted when high with tvalid
``ingress_tlast``        in    1       last beat of a packet
``readout_tdata``        out   128     beat data
``readout_tvalid``       out   1       beat valid
``readout_tready``       in    1       host accepts the beat
``readout_tlast``        out   1       last beat of a packet
``readout_tuser``        out   1       1 on a status beat, 0 on a grid beat
======================== ===== ======= =======================================

1.3 Pricer lanes
----------------

The pricer abuts the east edge. Each of the two lanes has a request side and
a result side on ``core_clk``. ``N`` below is 0 or 1.

============================== ===== ===== ===================================
Port                           Dir   Width Function
============================== ===== ===== ===================================
``pricer_requestN_valid``      out   1     request valid, one per cycle
``pricer_requestN_position``   out   10    position index
``pricer_requestN_node``       out   8     surface node to shock
``pricer_requestN_bump``       out   32    bump size, FP32
``pricer_requestN_tag``        out   17    tag, returned with the result
``pricer_requestN_credit``     in    1     one credit returned per high cycle
``pricer_resultN_valid``       in    1     result valid
``pricer_resultN_price``       in    32    bumped price, FP32
``pricer_resultN_tag``         in    17    tag of the request
============================== ===== ===== ===================================

2 Clocks and resets
===================

2.1 Clocks
----------

``core_clk`` and ``host_clk`` are asynchronous to each other. Both clocks must
run while either reset is asserted and for at least 16 cycles of the slower
clock after it is released. Every transfer between the domains goes through
the two stream FIFOs and through two-stage synchronizers. A reset pin reaches
the other domain through its synchronizer and one register (section 2.2).

2.2 Reset effects
-----------------

Each reset is asserted asynchronously and released through a synchronizer in
each domain that it affects. The minimum assertion length of either reset is
16 ns (8 cycles of ``host_clk`` and more than 15 cycles of ``core_clk``). This covers the
two synchronizer stages of both domains, the flush of both stream FIFOs and the
release handshake, with one cycle of margin in the slower domain.

Either reset empties both stream FIFOs. Each domain sees its own reset pin at
once, and the other domain's pin at the first edge of its own clock after the
pin falls (the second, if the pin falls within that edge's setup time).
Every use of the other domain's reset (FIFO half, port gate, decoder, walker
start, readout) takes that one registered version, so all of them act at the
same edge. A FIFO half therefore enters reset at least one edge before the
other half's reset pointer can reach it through the pointer synchronizer.

The table below gives the effect of each reset.

================================ =============================================
Event                            Effect
================================ =============================================
both resets together             every register of the tile returns to its
                                 reset value. After release the tile clears the
                                 grid (256 ``core_clk`` cycles) and then opens
                                 ``ingress_tready``.
``core_rst_n`` alone             the core domain is reset, the grid is cleared
                                 again and the position table is marked stale.
                                 Credits restart at 16 on both lanes (the
                                 pricer shares ``core_rst_n``). A table load
                                 cut by the reset leaves a prefix of its
                                 entries written, in load order.
                                 ``readout_aborted`` is cleared. Ingress:
                                 ``ingress_tready`` is low from the first
                                 ``host_clk`` edge after ``core_rst_n`` falls
                                 (the second, if it falls within that edge's
                                 setup time), and the host side is in reset
                                 from the next edge. A beat taken at that edge
                                 is dropped. If a packet was open after that
                                 edge, the host side discards the rest of it,
                                 through the next beat with tlast, once the
                                 core is ready again. No reply follows to a
                                 packet taken before the reset or at that
                                 edge, other than the readout beat on offer
                                 after that edge and its abort beat. Readout:
                                 the beat on offer after that edge stays
                                 offered, unchanged, until it is accepted. If
                                 it did not close its packet, one abort beat
                                 follows it (status ``ABORTED``, tlast and
                                 tuser high).
``host_rst_n`` alone             the host side of both streams is reset and the
                                 ingress and readout ports go idle at once. The
                                 core domain sees the reset at the first
                                 ``core_clk`` edge after ``host_rst_n`` falls
                                 (the second, if it falls within that edge's
                                 setup time). The command decoder returns to
                                 its header state. A table load that was open
                                 leaves a prefix of its entries written, in
                                 load order, and an open position-table load
                                 also marks the table stale. A ``READOUT``
                                 counts as cut if the core sees the reset from
                                 the cycle in which it starts until the core
                                 sees the readout FIFO's read pointer pass the
                                 ``READOUT``'s status beat, 3 ``core_clk``
                                 edges after the host side takes that beat
                                 from the FIFO (which it does no earlier than
                                 the ``host_clk`` edge at which the host takes
                                 the last grid beat). A cut readout stops at a
                                 grid entry boundary. Entries already read are
                                 cleared and lost, up to 11 grid beats past
                                 the last one the host took (8 in the readout
                                 FIFO, 2 in the readout buffer and 1 in the
                                 port register), the others keep their sums,
                                 and the next status beat has the flag
                                 ``readout_aborted`` set. The cut ``READOUT``
                                 sends no status beat of its own. A running
                                 sweep is not stopped, and its completion beat
                                 follows once the host side is out of reset.
================================ =============================================

No port accepts a transfer while the logic behind it is in reset or clearing
the grid. ``ingress_tready`` is low while the host domain is in reset, from
the edge given above while the core domain is in reset, and until the grid
clear after a core reset has finished. ``pricer_requestN_valid`` is
low and ``pricer_resultN_valid`` is ignored while the core domain is in reset.
``readout_tvalid`` is low while the host domain is in reset.

3 Ingress packets
=================

Every packet starts with a header beat. The low byte of the header is the
opcode. Reserved header bits must be zero and are ignored.

===== ====================== ========== ======================================
Code  Command                Beats      Payload
===== ====================== ========== ======================================
0x01  ``CONFIG``             3          bump, book mask, node mask
0x02  ``LOAD_POSITIONS``     1 + n      2 positions a beat, n up to 512
0x03  ``LOAD_LISTS``         1 + n      2 list words (8 entries) a beat
0x04  ``LOAD_DIRECTORY``     1 + n      4 directory entries a beat, n up to 64
0x05  ``SWEEP``              1          none
0x06  ``READOUT``            1          none
===== ====================== ========== ======================================

3.1 Header fields
-----------------

The header fields of each command are given below. For the loads, ``COUNT``
is the number of data beats minus one.

================== =============== ===========================================
Command            Bits            Field
================== =============== ===========================================
all                [7:0]           opcode
``CONFIG``         [63:32]         bump size, FP32
``CONFIG``         [71:64]         book mask, bit b enables book b
``LOAD_POSITIONS`` [25:17]         first position / 2
``LOAD_POSITIONS`` [40:32]         ``COUNT``
``LOAD_LISTS``     [25:17]         first list word / 2
``LOAD_LISTS``     [40:32]         ``COUNT``
``LOAD_DIRECTORY`` [23:18]         first node / 4
``LOAD_DIRECTORY`` [37:32]         ``COUNT``
================== =============== ===========================================

3.2 Data beats
--------------

The data beats of each command are laid out as below. Indices wrap within
their table (positions modulo 1,024, list words modulo 1,024, nodes modulo
256).

=================== ============ =============================================
Command             Bits         Content of beat k (k from 0)
=================== ============ =============================================
``CONFIG`` beat 1   [127:0]      node mask bits 127 to 0, bit n selects node n
``CONFIG`` beat 2   [127:0]      node mask bits 255 to 128
``LOAD_POSITIONS``  [63:0]       position p = first + 2k: scale [63:32], base
                                 price [31:0]
``LOAD_POSITIONS``  [127:64]     position p + 1, same layout
``LOAD_LISTS``      [63:0]       list word w = first + 2k
``LOAD_LISTS``      [127:64]     list word w + 1
``LOAD_DIRECTORY``  [32j+31:32j] directory entry of node first + 4k + j,
                                 j = 0 to 3
=================== ============ =============================================

A list word holds four list entries, entry 4w + i in bits [16i+15:16i]. A list
entry is {reserved [15:13], book [12:10], position [9:0]}. A directory entry
is {reserved [31:25], entry count [24:12], list start [11:0]}. Reserved bits
of list and directory entries are ignored. The list of a node is the entry
count entries from list start onward, modulo 4,096. The
scale of a position is its quantity divided by the bump size, and is computed
by the host.

3.3 Configuration
-----------------

The configuration registers and their reset values are given below.

============== ====== ============= ==========================================
Register       Bits   Reset value   Function
============== ====== ============= ==========================================
bump           32     0x00000000    bump size sent with every request
book mask      8      0xFF          books that a sweep reprices
node mask      256    all ones      nodes that a sweep shocks
stale          1      1             position table must be loaded again
============== ====== ============= ==========================================

A ``CONFIG`` packet takes effect on its third beat, all fields together. A
``CONFIG`` whose bump differs in any bit from the current bump sets stale. A
``LOAD_POSITIONS`` packet that reaches its last data beat clears stale. A
truncated ``LOAD_POSITIONS`` packet, a host reset during one, and a core reset
set stale.

3.4 Malformed packets
---------------------

The decoder checks each packet against the length given by its opcode and
header. The outcome of each fault is given below.

================================= ============================================
Fault                             Outcome
================================= ============================================
tlast before the last data beat   the beats received are applied, status
                                  ``SHORT``. A truncated ``CONFIG`` applies
                                  nothing.
no tlast on the last data beat    the command is applied as if well formed,
                                  the beats after it are discarded through
                                  tlast, status ``LONG``
``SWEEP`` or ``READOUT`` header   the command does not run, the beats are
without tlast                     discarded through tlast, status ``LONG``
unknown opcode                    the beats are discarded through tlast,
                                  status ``BAD_OPCODE``
================================= ============================================

4 Readout packets
=================

Every ingress packet gets exactly one readout packet in reply, in the order
of the ingress packets. Every reply but that of ``READOUT`` is a single status
beat. A ``READOUT`` reply is 1,024 grid beats followed by its status beat.

4.1 Grid beats
--------------

Grid beat i carries the grid entries of node n = i / 4 and books b = 2(i mod 4)
and b + 1. The entry of book b is in bits [63:0] and that of book b + 1 in bits
[127:64]. A grid entry is {count [63:48], sum [47:0]}. Reading an entry clears
it to zero.

4.2 Status beats
----------------

A status beat has ``readout_tuser`` and ``readout_tlast`` high. The status
codes are given below.

====== ================ ======================================================
Code   Name             Meaning
====== ================ ======================================================
0x00   ``OK``           command completed
0x01   ``STALE``        sweep refused, the position table is stale
0x02   ``SHORT``        packet ended early
0x03   ``LONG``         packet longer than its header gives
0x04   ``BAD_OPCODE``   unknown opcode
0x05   ``ABORTED``      readout cut by a core reset (abort beat)
====== ================ ======================================================

The fields of a status beat are given below. Bits not listed are zero.

========= =================== ================================================
Bits      Field               Content
========= =================== ================================================
[7:0]     opcode              opcode of the packet that is answered
[15:8]    status              code from the table above
[16]      nan_seen            sweep only: a result was NaN
[17]      infinity_seen       sweep only: a difference or product was infinite
[18]      saturated           sweep only: a product saturated
[19]      stale               the stale register after the command
[20]      readout_aborted     a readout was cut by a host reset since the last
                              status beat
[21]      sum_overflow        sweep only: a grid add left the exact range
[47:32]   requests            sweep only: requests sent, saturating at 65,535
========= =================== ================================================

The sweep-only fields are zero on the status beat of any packet other than a
``SWEEP`` that runs. The flags in bits [18:16] and [21] are cleared when a
sweep starts. The abort beat of a
core reset has opcode 0x06, status ``ABORTED`` and all other bits zero.

5 Sweep
=======

A sweep visits every node n whose node mask bit is set and every list entry of
that node whose book mask bit is set. For each entry (book b, position p) it
sends one request (position p, node n, the configured bump) on one pricer lane.
When the result returns, the tile computes

    contribution = round48((price - base(p)) x scale(p))

and adds it to grid entry (b, n), whose count then rises by one. The order in
which entries are sent is given by the scheduler of the specification. Every
order gives the same grid, because the sums are fixed point.

5.1 Number format
-----------------

The difference and product are computed as follows.

#. Inputs that are denormal are taken as zero of the same sign.
#. d = price - base is computed in FP32 and rounded to nearest, ties to even.
   A denormal d is taken as zero.
#. The exact product d x scale is rounded once, to nearest with ties to even,
   to a 48-bit two's complement value with 16 fraction bits. A product outside
   the range -2^31 to 2^31 - 2^-16 saturates to that range and sets
   ``saturated``.
#. An infinite d or product saturates with its sign and sets
   ``infinity_seen``.
#. A NaN price or base, or a NaN d or product (infinity - infinity, zero times
   infinity) adds nothing, leaves the count unchanged and sets ``nan_seen``.
#. A contribution that is NaN sets only ``nan_seen``, even where d or the
   scale was infinite. An infinite contribution sets only ``infinity_seen``.
   ``saturated`` is decided on the rounded product.
#. The sum is added modulo 2^48. The count saturates at 65,535.

A grid sum is exact while the true total lies in -2^31 to 2^31 - 2^-16. Beyond
that it wraps modulo 2^32. A grid add whose signed 48-bit result overflows
sets ``sum_overflow``. The sum modulo 2^48 does not depend on the order of the
adds, but the flag can: a partial sum can leave the range and return.

5.2 Completion
--------------

The completion beat of a sweep is sent after the last grid write of the
sweep. A sweep refused as ``STALE`` sends no request.

6 Pricer protocol
=================

The pricer takes a request in any cycle in which ``pricer_requestN_valid`` is
high. It returns the result on ``pricer_resultN`` exactly 48 ``core_clk``
cycles later, with the tag unchanged. Each request lane starts with 16 credits
after a core reset. A request uses one credit, and each cycle with
``pricer_requestN_credit`` high returns one. The pricer returns a credit at
most 2 cycles after it takes a request, so that credits never limit the
request rate. Longer credit delays are allowed and only slow the sweep.

The tag is {node [16:9], book [8:6], context slot [5:0]}. The context slot of
a lane counts up by one with every request of that lane, from 0 at the start
of each sweep.

7 Ordering rules
================

Where requests meet on one address or resource, the outcome is given below.

================================== ===========================================
Case                               Outcome
================================== ===========================================
any packet behind a ``SWEEP``      held in the ingress FIFO until the sweep's
                                   completion beat is written. Configuration
                                   and tables never change during a sweep.
any packet behind a ``READOUT``    held until the readout's last clear
two updates of one grid entry      both are added. The order is free, and the
                                   sum and count are the same in any order.
two requests in one cycle          they use different grid banks and different
                                   position-table banks (the scheduler's rule)
bump change and position table     the table is marked stale, and sweeps are
                                   refused until it is loaded again
two writes of one table entry      the later beat wins
================================== ===========================================

Replies waiting on the readout stream can hold ``ingress_tready`` low, so the
host must take replies while it sends.
