..
   ============================================================================
   datapath_950.rst    non-loop datapath at 1,052 ps
   ============================================================================

==============================================
Run record: non-loop datapath at 1,052 ps
==============================================

The runs below close the paths outside the pick loop at the 950 MHz grade
(``core_clk`` 1,052 ps, synthesis target 826 ps). Each is a fresh
synthesis and placement of the named commit with ``make place``, judged
with ideal clocks and placement parasitics at SS by ``make
endpoint-classes``. The scheduler's RTL is unchanged in all of them.

1 Starting point
================

The RTL of release 1.1 (13db011), synthesized and placed at 1,052 ps as
``place-14``, left 52 failing endpoints::

    setup WNS slow       -18.0 ps
    setup TNS slow      -233.1 ps

    unit     class                  endpoints   worst ps     total ps
    grid     register -> register           3       -2.3         -4.1
    lane0    register -> register          32      -18.0       -171.2
    lane1    register -> register           7       -6.7        -25.6
    walker   register -> macro              5       -8.9        -23.7
    walker   register -> register           5       -2.7         -8.6

The pick loop had no failing endpoint. Four classes of cause showed up:

- Difference lanes: four of the five arithmetic stages from t + 54 to
  t + 58 were within 16 ps of zero. The worst ran from
  ``product_right_shift`` through the 50-bit alignment shifter, the
  rounding decision and the 48-bit increment to ``update_value``, and the
  next from ``normal_shift`` through the normalization shifter into the
  partial-product tree.
- Node walker, register to macro: the directory address came through a
  32-deep chain of ``AO21`` cells, the priority search of the node mask
  written as a loop, and the list address and enable through the state
  decode, the round-robin select and the 8-to-1 select of the entry index.
- Node walker, register to register: ``next_group`` through the same search.
- Grid bank: the accumulation of back-to-back updates of one address ran
  from ``add_match_previous`` through its buffer tree (about 110 loads) and
  the 48-bit adder to ``write_overflow`` and ``write_sum``.

2 Changes
=========

The lanes take two more cycles. Restructuring one stage would only have
moved logic into a neighbour without slack. The rounding of d gets its own
stage ahead of the partial-product tree, which then reduces to three rows,
and the product's alignment shift is registered before the rounding to
fixed point. L becomes 62 for both lanes, so the write still follows its
read by exactly 3 cycles and no request moves. The reference model
(``BANK_READ_OFFSET`` 62) puts the workload at 2,518 cycles against 2,516,
and the bench measured 2,540 against 2,538. Later, the exponent compare
and difference of t + 54 were moved behind the register file at t + 53,
and the subtract's complement into t + 54, so that the add of t + 55 has
two plain operands.

No other latency was added. The walker's directory search is now
registered per cursor one cycle ahead of its read (specification section
5.1), and every lowest-one select is a prefix tree. The round robin starts
from a register copy of the LIST state and a registered cursor mask, the
list enables come from per-cursor bank flags, and a cursor step assumes a
whole word, because the last step reloads from the directory anyway. The
list word and the readout entries are selected by one-hot bank registers,
and the book mask is looked up in every list bank's word ahead of that
select.
The grid bank forwards the newer sum as its operand is registered at
L + 1, so the add at L + 2 has no select, and decodes the overflow from the
written sum.

Two trials were dropped. Two adders per bank with the select behind them
(``place-19``) removed the grid loop but added 2,523 synthesized cells, against
which the forwarding at L + 1 costs 253. Moving the carry-out select of the
lane's add from t + 55 to t + 56 (``place-19``) left t + 55 at +0.2 ps and took
about 70 ps from t + 56, so it was reverted.

3 Results
=========

The runs are given below, with failing endpoints by unit, at SS with ideal
clocks. Cells are synthesized and placed standard cells.

======== ======= ========= ========= ================================= ====== ====== ======= ======
Run      Commit  WNS (ps)  TNS (ps)  Failing endpoints                 Synth  Placed Area    Sweep
======== ======= ========= ========= ================================= ====== ====== ======= ======
place-14 13db011 -18.0     -233.1    lane0 32, lane1 7, walker 10,     62,502 67,356 8,889.5 2,538
                                     grid 3
place-18 94d6e80 -7.5      -7.5      grid 1                            62,796 65,162 8,727.1 2,540
place-19 5ab34c4 -12.1     -12.1     walker 1 (list macro address)     65,319 67,648 9,121.7 2,540
place-20 fa22009 +5.3      0         none                              63,049 65,075 8,762.8 2,540
place-21 a973b5a +2.9      0         none                              61,207 63,238 8,638.9 2,540
place-22 2fad3d5 +16.5     0         none                              61,459 63,723 8,759.7 2,540
======== ======= ========= ========= ================================= ====== ====== ======= ======

In ``place-22`` the closest path of the units changed here starts at a list
macro output, and every other class of the lanes, the walker, the grid
banks, the crossbar, the request stage, the readout, the decoder and the
FIFOs has at least 25 ps::

    setup WNS slow        16.5 ps
    setup TNS slow         0.0 ps

    walker.list_bank[0].memory.macro/rd_out[10] -> walker.fill_entry   +16.5 ps
    walker.rr_mask -> walker.pending_node                              +25.7 ps
    walker.rr_mask -> walker.list_bank[0].memory.macro/addr_in[6]      +44.8 ps
    lane1.align_large -> lane1.normal_shift                            +48.4 ps
    lane0.align_small -> lane0.normal_shift                            +51.9 ps

The ingress FIFO's paths from ``scan_en`` (+31.2 ps) come from the flow's
constraints, which leave ``scan_en`` free, and are not changed here. A path
that the RTL does not touch can move by tens of picoseconds from one
placement to the next (``readout.arriving_bank`` had over 80 ps in ``place-18``
and +8.0 ps in ``place-19``), so a single figure is read with that spread.

4 Checks
========

On 2fad3d5 every bench run passed (16 of 16 items, ``sweep_cycles``
2,540), ``make model-check`` found the regenerated cases equal to a fresh
run of the generator, and coverage and mutants passed with the figures of
release 1.1 (lines 99.8%, branches 99.1%, mutants 29 of 30 and 20 of 20).
The one survivor is the grid bank's write enable held at 1 during an
access, as before. ``make revb-sources`` still applies the rev B test
patch, and the rev B generator gives the patched cases unchanged, so they
were not regenerated. ``make lock-revb``, ``make starvation-reva`` and
``make starvation-reva-damage`` passed, and the rev B bench on the patched
RTL passed 16 of 16 with ``sweep_cycles`` 2,540. The lock check had nothing
to compare, because no locked files stand beside the checkout in which the
runs were made.

Not checked: clock trees, hold repair, routing and sign-off timing, so the
margins above rest on placement estimates with ideal clocks. Register to
macro paths lose the head start of the macro clocks after the tree (62 ps
in ``signoff-6``), which the walker's list address at +44.8 ps has
to absorb. The gate-level bench runs, equivalence and the rev B ECO were not
run on the changed RTL.
