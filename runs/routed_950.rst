..
   ============================================================================
   routed_950.rst    first routed tile and sign-off run at 1,052 ps
   ============================================================================

=====================================================
Run record: first routed tile at 1,052 ps (signoff-7)
=====================================================

``grt-11`` (the ``place-14`` tile, RTL and flow of release 1.1 at the new
period) went on through detailed routing (``route-7``), extraction, the
routed repair, the SLVT swap and finishing, and ``signoff run`` judged the
result with the configuration of the present commit. It measures what
routing costs at 1,052 ps. It is not a candidate for release: its layout
holds the RTL of release 1.1, while the sign-off command compared it with
the RTL of the present commit, whose lanes are two cycles longer, so
``rtl`` failed on that difference alone. The stages after global route
were started by hand, because the placement's inputs had changed since.

Routing
=======

Detailed routing took 100 minutes at 12 threads and ended with no
violation, as in ``signoff-6`` (17,494 violations after the first
iteration against 17,180). Before the swap the routed tile read -52.0 ps
at SS. The routed repair did not run: the timer's fanout count stopped it
with signal 11 in both attempts, and the stage passed the routed database
on unchanged, as it does when its routing fails::

   sta::CheckFanouts::check(sta::Net const*, ...)
   repair: not routed, the routed database goes on unchanged

The swap then gave 97 cells on late paths their SLVT twins and reached
+23.5 ps with no slew miss.

Routed repair
=============

The repair's router took about an hour in ``signoff-6`` for 201 nets,
because its first iterations cover the whole tile whatever the change
(23 and 21 minutes for the first two). Two changes were tried on copies of
the routed database of ``route-7``, with the fanout count taken out:

- ``repair-10`` routed the 343 changed nets with one incremental pass of
  the router and then passes that rip up only at the router's markers. The
  incremental pass took about 20 minutes and left 1,744 violations, and
  the first marker pass again ran over the whole tile (16 minutes for 20%
  of it), so the schedule saved little. It was stopped and dropped. Its
  first try had been stopped by the kernel's out-of-memory killer (25 GB)
  while a sign-off run shared the machine.
- ``repair-11`` gives late paths their SLVT twins first, as the swap
  stage does, and passes a tile with no setup, hold, slew or capacitance
  miss on without a router pass. It ended in 3 minutes::

     before setup WNS slow       -52.0 ps
     cells swapped to SLVT        97
     swapped setup WNS slow       23.5 ps
     swapped hold WNS              1.0 ps
     no miss, the routed database goes on with its wires unchanged

The stage keeps the router's repair for a tile that the swap does not
close (commit 074d45e).

Sign-off
========

``signoff run signoff/vega_engine.toml -D flow=build/t1`` passed 25
checks and failed four.

============= ================================================================
Check         Result
============= ================================================================
slack         39 of 40: every setup and hold item met; the pending row of
              setup at 1.052 ns had nothing left under it
rtl           the layout's RTL (release 1.1) against the present RTL
crossings     chain 2 ended on a synchronizer's first stage (below)
record        figures recorded at 1.176 ns: period, longest
              ``set_max_delay``, cell area and power
============= ================================================================

The figures that bear on the speed grade are given below against the
release run of release 1.1.

================================= ============== ==============
Figure                            ``signoff-6``  ``signoff-7``
================================= ============== ==============
Period (ns)                       1.176          1.052
Setup WNS func SS / TT / FF (ps)  +22.2 / +298.4 +23.5 / +224.0
                                  / +391.9       / +309.0
Setup WNS shift SS (ps)           +673.7         +595.4
Hold WNS SS / TT / FF (ps)        +24.2 / +13.8  +24.8 / +14.3
                                  / +6.0         / +4.4
Port skew at SS (ps)              49.3 of 58.8   47.4 of 52.6
Clock skew, latency at SS (ps)    .              90.3, 331.8
Clock slew at TT (ps)             23.4           45.2
Placed cells                      67,782         70,485
Cell area (um2)                   9,111.9        9,419.6
Power on the workload (mW)        163.5          169.7
of it clock network (mW)          5.00           5.59
IR drop (%)                       1.98           2.04
Signal wire length (um)           531,640        541,324
DRC, LVS, router                  0, 7 of 7, 0   0, 7 of 7, 0
================================= ============== ==============

Chain end on a synchronizer
===========================

The crossings check reported::

   fail synchroniser/ingress_fifo.read_gray: ... stage 1 of 2
   (ingress_fifo.write_pointer_sync[0].synchronizer.stage[0]) must feed
   one flip-flop of its own clock and nothing else, and feeds
   ingress_fifo.write_pointer_sync[0].synchronizer.stage[1], scan_out[2]

The chain stitching looked for a first stage by the register that drives
its data pin directly. Every stage has a synchronous reset gate in front of
that pin, so none of the 17 first stages was found, and chain 2 could end
on one. The search now goes back through up to four gates, and on this
tile it flags exactly the 17 first stages (commit fa7dc25).

Not checked in this run: rev B, the scan shift simulation and the own
target report of the routed tile. The port registers still stood where the
placer put them, 47.4 ps from the mean at SS, which the east-edge placement
and the port subtree of the present flow replace.
