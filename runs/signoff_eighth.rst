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
