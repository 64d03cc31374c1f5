..
   ============================================================================
   design_review.rst    review findings of the plan and their cover
   ============================================================================

=================================
Vega engine tile: design review
=================================

The plan was reviewed before any design work, and a second reading of the plan
against the requirements added four cases. Each finding below is stated as its
failing case, with its severity, the fix that the specification now carries,
and the testbench run or implementation run that covers it. Run names are the
testbench's plusargs (``case=...`` or ``test=...``) or the run records in
``runs/``.

1 Findings of the first review
==============================

The findings of the first review are listed below.

==== ======================================= ======== ============================= =========================
Id   Failing case                            Severity Fix                           Covered by
==== ======================================= ======== ============================= =========================
R1   A host reset during a table load left   serious  The synchronized host reset   ``test=host_reset``
     the decoder expecting payload, so the            in the core domain returns
     next sweep header was written into the           the decoder to its header
     table. A readout went on into the reset          state and stops a readout at
     FIFO.                                            a beat boundary. The next
                                                      status beat reports the
                                                      abort.
R2   A core reset during a table load made   serious  The host side of the ingress  ``test=core_reset``
     the decoder take a payload beat as a             FIFO keeps a packet-open flag
     header. An open readout packet never             and discards through the next
     got its tlast.                                   tlast. The host side of the
                                                      readout FIFO closes an open
                                                      packet with an abort beat.
R3   Two products of 1.5e9 summed past the   serious  Products round to 48 bits     ``case=fp_corners``
     grid range and wrapped with no flag. An          with 16 fraction bits and
     infinite price saturated with no flag.           saturate at 2^31 with the
                                                      ``saturated`` flag. An add
                                                      that overflows sets
                                                      ``sum_overflow``. Infinity
                                                      and NaN set their own
                                                      flags.
R4   A bump change after a table load made   serious  A bump change sets stale, and ``case=bump_change``
     every bucket wrong by the bump ratio.            a sweep on a stale table is
                                                      refused with ``STALE``.
R5   The rev B forced pick ignored bank      serious  The forced pick keeps every   rev B bench run with the
     history and credits.                             eligibility rule and waits    count held at 15 on a
                                                      at 15 until the oldest entry  blocked bank, in the rev B
                                                      is eligible.                  ``bench`` of ``signoff-5``;
                                                                                    ``make starvation-reva``
R6   A 10 um grid channel could not hold two serious  Grid channels are 20 um, list floorplan check
     bank units and their hold buffers.               and position-table channels   ``channel_density`` on each
                                                      14 um.                        placed database
R7   The context register files drew about   serious  Both clocks of each context   ``make targets`` on the
     3.7 mW against a 3 mW budget.                    macro are gated by their      sign-off power run
                                                                                    ``signoff-1``: 1.57 and
                                                                                    1.35 mW
                                                      enables. The remaining figure
                                                      is an estimate from typical
                                                      Liberty.
R8   60 ps of rev A slack on the pick loop   serious  The loop closes with at least ``make loop-slack`` on
     left too little for the rev B select.            120 ps of slack at SS, with   each placed database
                                                      its fan-in in SLVT.           (+152.9 ps on ``place-7``)
R9   The cell estimate left out the hold     minor    The estimate counts them.     clock tree runs ``cts-1``
     buffers at 1,510 macro inputs.                                                 (9,543 hold buffers) and
                                                                                    ``cts-4`` (5,109)
R10  With 8 credits and a long round trip    minor    16 credits a lane and a       ``case=workload`` (delay 2),
     the sweep took 2,725 cycles.                     credit return within 2 cycles ``case=credit_stall``
                                                      as an interface assumption.   (delay 20)
R11  The port budgets inside the tile were   minor    575 ps for the pricer ports   sign-off ``slack`` and
     overstated.                                      and 744 ps for the host       ``clocks`` in ``signoff-1``
                                                      ports.
R12  The rev B guard's four flops are new    minor    The rev B ``[frozen]`` table  rev B ``frozen`` in
     clock sinks on a frozen tree.                    lists them under ``except``.  ``signoff-5``
R13  With ``scan_en`` held at 1 in the       minor    The flow's constraints leave  sign-off hold in mode
     flow, shift hold on gated registers              ``scan_en`` free and hold     ``shift`` in ``signoff-1``
     was not repaired.                                ``test_mode`` at 0.
==== ======================================= ======== ============================= =========================

2 Findings of the second reading
================================

The four cases below were worked through the plan against the requirements.
Each held for the plan and is fixed in the specification.

==== ======================================= ======== ============================= =========================
Id   Failing case                            Severity Fix                           Covered by
==== ======================================= ======== ============================= =========================
S1   A contribution of 40,000.0 was cut to   serious  Each product is rounded once  ``case=fp_corners``
     32,767.99998 by a 32-bit product                 to 48 bits with 16 fraction
     format, and small contributions were             bits and saturates only at
     lost with fewer fraction bits.                   2^31. Sums add modulo 2^48.
S2   A readout sent right behind a sweep     serious  Commands run in strict order. ``case=ordering``
     cleared entries that late updates then           The decoder holds the next
     landed in, and a table load behind a             packet until the sweep's
     sweep could write a bank in the cycle            completion beat or the
     of a pick's read.                                readout's last clear.
S3   A host reset alone moved the ingress    serious  Each FIFO half is reset by    ``test=reset_length``,
     write pointer to 0 before the core saw           both synchronized resets of   ``test=host_reset``
     the reset, so the core read a stale              its domain, which assert
     sweep header and ran it again.                   without a clock, so both
                                                      halves stop before a pointer
                                                      moves.
S4   A core reset withdrew an offered        serious  The offered beat is held in a ``test=core_reset``
     readout beat before the host took it.            host-side output register
                                                      reset only by the host reset,
                                                      then an abort beat closes the
                                                      packet.
==== ======================================= ======== ============================= =========================


3 Findings on the signoff-3 layout
==================================

The eight cases below were found on the layout of ``signoff-3``, worked
through its reports, and are fixed in the flow or in the specification.

==== ======================================= ======== ============================= =========================
Id   Failing case                            Severity Fix                           Covered by
==== ======================================= ======== ============================= =========================
F1   The stock tree gave core_clk 505 ps of  serious  Clock pin at the south        ``cts-7``, ``make
     insertion and 147 ps of skew, and                centre, tree without the      targets`` and ``clocks``
     port registers 75.9 ps from their                builder's balancing, then     in ``signoff-4``
     mean. The builder's balancing of                 every early subtree delayed
     gated against ungated branches missed            by timing (specification
     by up to 140 ps once timed.                      1.3).
F2   Six pins over the 320 ps slew limit     serious  Slew and capacitance are      ``electrical`` in
     behind hold buffers, whose nets had              repaired again after every    ``signoff-5`` (7 pins
     no slew repair after their insertion.            hold repair, and the routed   over in ``signoff-4``,
     The drivers are ``SDFHx1`` scan flops,           swap gives every driver over  which lacks the swap)
     which the resizer may not size.                  the limit its SLVT twin.
F3   The clock damage of ``make targets``    minor    The damage swaps a leaf       ``make targets-damage``
     crashed OpenSTA, so the target check             buffer to a delay cell.
     was never seen to fail.
F4   ``signoff-3`` was assembled from a      serious  One ``make signoff`` from a   ``signoff-4``, ``signoff-5``
     clone with later commits pulled in               clean checkout of one
     before the stages they change.                   commit.
F5   The README's layout picture showed      minor    ``make pictures`` draws cells ``runs/tile.png``,
     stripes and straps, not the                      by unit, named macros and     ``runs/clock_tree.png``,
     floorplan.                                       keep-out outlines.            ``runs/congestion.png``
F6   73,123 placed cells against the         minor    Specification 2.1 counts the  ``make unit-cells``
     estimate of 50,000, without an                   cells of each unit and gives
     account by unit.                                 the causes.
F7   The M7 keep-out held 34.0% of the die   serious  66 of every 192 tracks, 35.1% ``make check-floorplan``
     width but 32.8% of the core's M7                 of the die's and 33.9% of the
     tracks.                                          core's tracks, counted by the
                                                      floorplan check.
F8   The power figure of 162.7 mW added      minor    The README gives the cells'   README, ``signoff-4``
     108 mW of per-macro budgets to the               and the macro models' share
     model power.                                     apart.
==== ======================================= ======== ============================= =========================


4 Findings on the release 1.0 layout
====================================

The six cases below were found on the layout and run records of
``signoff-5`` (release 1.0), where the tile signs off but carries more
cells and clock power than its function needs. The clock-tree runs named
below are recorded in "Run record: area and power recovery at the clock
tree", and the release run of release 1.1 in "Run record: signoff-6,
the release run of release 1.1".

==== ======================================= ======== ============================= =========================
Id   Failing case                            Severity Fix                           Covered by
==== ======================================= ======== ============================= =========================
G1   The chains were ordered by place before serious  The chains are stitched again ``signoff-6``: 29 hold
     the tree, so neighbours sat on                   after the tree by clock leaf, buffers at scan inputs
     different leaves and 3,233 scan inputs           the leaves from the latest    against 3,233 (``make
     carried hold buffers.                            arrival to the earliest       unit-cells``); ``make
                                                      (specification 9).            scan-shift`` and ``make
                                                                                    scan-shift-revb`` pass
                                                                                    (16 chains each)
G2   1,001 hold buffers at other pins with   minor    Hold margin from the measured ``cts-9``, ``cts-10``;
     no traced cause.                                 erosion, 8 ps in place of 15  ``signoff-6``: 943 at
                                                      (specification 2.1); the      other pins, hold +24.2 ps
                                                      classes by branch and corner  at SS and +6.0 ps at FF
                                                      are counted there.            in both modes
G3   5,492 placement buffers with no account minor    Counted by source             ``signoff-6`` (5,490 by
     by class.                                        (specification 2.1): 4,198 on class); open, no class
                                                      gate outputs, 1,029 on        removed
                                                      register outputs, 263 in the
                                                      ``scan_en`` tree.
G4   The scheduler region stands as a ring   minor    Cause: the region fences the  ``make region-fill`` on
     around an empty centre with a 90 to              registers alone and keeps     the placed database;
     100% routing load on its inner side.             every other cell out, so the  ``place-11`` to
                                                      registers pack along its      ``place-13``, ``grt-9``,
                                                      edges towards their gates.    ``grt-10`` (none kept);
                                                      Not changed: none of the      open, listed in the
                                                      three region changes tried    README
                                                      lowered cells and area
                                                      together.
G5   The clock network draws 5.6 of the      minor    The tree is built without the ``signoff-6``:
     cells' 12.1 mW on the workload, with             builder's dummy loads, which  ``clock_power_mw`` 5.00
     default clustering and 458 balance               were 881 of its 2,253 cells   of 11.38 mW; ``make
     buffers.                                         (specification 1.3). The      clock-power`` (balance
                                                      balance buffers (2.12 mW) are buffers open)
                                                      left as they are.
G6   A release needed two sign-off runs by   minor    ``make release`` runs both    ``make -n release``;
     hand after ``make signoff``, since               configurations with           ``signoff-6`` ran the
     ``--record`` and ``--release`` can't be          ``--release`` on the finished same two commands by
     combined.                                        build.                        hand, with ``--out``, to
                                                                                    start rev A's beside rev
                                                                                    B's build
==== ======================================= ======== ============================= =========================

5 Findings on the 950 MHz speed grade
=====================================

The speed grade moves ``core_clk`` to 1.052 ns and changes the clocking and
the budgets, so its plan was reviewed again by a reader who had only the
requirements, the plan and the records of release 1.1. J1 to J5 are that
review's findings. H1 to H3 were found on the README and the release
procedure of release 1.1. The figures of the covering runs are given in the
run records that the last column names.

==== ======================================= ======== ============================= =========================
Id   Failing case                            Severity Fix                           Covered by
==== ======================================= ======== ============================= =========================
J1   Sign-off holds each pricer port         serious  The port registers are placed ``signoff-10``: -0.3 to
     register within 52.6 ps of the mean              next to their pins on the     +2.4 ps at SS, -0.1 to
     arrival of all ``core_clk`` registers.           east edge and share one       +0.4 ps at FF (``make
     In ``signoff-6`` they sat 49.3 ps                clock subtree whose arrival   targets``), port skew
     early as a group, which leaves 3.3 ps            is built to within 17 ps of   32.8 ps (``clocks``)
     against routing shifts of up to                  the mean at every corner
     35 ps and costs an input path the                (specification 1.3, 8).
     offset out of 451 ps.
J2   At 1.052 ns the loop has about +5 ps    serious  The loop target stays 120 ps  ``make loop-slack``:
     at placement with its late cells in              at placement, lowered only by +241.0 ps in ``place-14``,
     SLVT already, and the rev B ECO may              the measured guard cost       +212.1 ps for the rev B
     not re-place cells, so the guard                 before any ECO swap plus the  RTL (``place-15``); the
     (40 to 70 ps) has no room.                       measured erosion. The loop's  guard's paths in the
                                                      RTL is restructured where     ECO of ``signoff-10``:
                                                      needed (it was not: +241 ps), +7.7 ps as added,
                                                      the region stays below the    +29.6 ps after the split;
                                                      tile's density, and the       rev B setup +24.8 ps at
                                                      loop's ungated registers      SS (``signoff-10``)
                                                      share one clock subtree
                                                      (specification 1.3).
J3   With k added request-stage cycles a     minor    At most 9 added cycles; the   no request-stage cycle
     lane needs 7 + k credits in flight.              credit and the context bounds added; workload run:
     At k = 10 the 16 credits allow 16                are both stated               ``sweep_cycles`` 2,540
     picks in 17 cycles, while the context            (specification 3).
     bound still allows it.
J4   The sweep bound was stated at two       minor    The depth is 18 everywhere,   workload run:
     depths, with a margin of a few cycles            and the bound is stated once  ``sweep_cycles`` 2,540
     at 16 and 62 at 18.                              (specification 10).
J5   Context macro power was stated over     minor    Both figures are given, and   ``signoff-10``: 1.69 and
     budget: 3.7 mW ungated, 4.1 mW at                each macro type is listed at  1.45 mW on the workload
     950 MHz, against 3 mW, while the                 both speed grades             (``make targets``)
     gated macros drew 1.57 and 1.35 mW.              (specification 11).
H1   The README named releases by tags,      minor    Each release is named by its  README
     which a clone of the repository does             commit: 1.0 b68eb14, 1.1
     not hold.                                        fa4feaa.
H2   The README's status named only rev      minor    The status names both         README
     A's SIGNOFF PASS for release 1.1.                revisions.
H3   ``make release`` was not itself run     minor    The release of the speed      ``make release`` on the
     for release 1.1.                                 grade runs ``make release``.  build of ``signoff-10``:
                                                                                    SIGNOFF PASS with
                                                                                    ``--release`` for both
                                                                                    revisions (release 2.0)
==== ======================================= ======== ============================= =========================
