..
   ============================================================================
   trial_synthesis_recipe.rst    first placements of the full tile
   ============================================================================

=========================================
Run record: synthesis recipe for adders
=========================================

The first placement of the whole tile (``place-1``) reached placement with
52,356 placed cells and a setup WNS of -1,146.5 ps at SS with 5% OCV. The
worst paths were the 48-bit adds of the grid banks and the mantissa product
of the lanes. The path of ``grid[1].bank.write_sum[47]`` ran through 44 cells,
most of them ``MAJx2`` in a chain::

   107.65  107.65 v grid[1].bank.add_match_previous$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    54.77  258.55 v _44604_/Y (MAJx2_ASAP7_75t_R)
    ...
    48.84 2144.40 v _59093_/Y (MAJx2_ASAP7_75t_R)
           -1066.83   slack (VIOLATED)

The generic gate mapping inside Yosys's ``synth`` runs ABC with an area
script before the Liberty mapping, and that script rebuilt the prefix adders
as ripple chains. The fix skips it (``synth -noabc``) and maps with a
delay-driven ABC script that only maps and sizes
(``strash; map -D 1176; topo; buffer -p; upsize; dnsize``). The unit
estimates had given the lanes +131 ps and the banks +241 ps with that script.

The run after the fix (``place-2``) is given below.

========== ========== ============ ============ ===================================
Run        Cells      WNS (ps)     TNS (ps)     Worst endpoint
========== ========== ============ ============ ===================================
place-1    52,356     -1,146.5     -388,683     ``grid[4].bank.write_overflow``
place-2    59,378     -319.2       -182,248     ``scheduler.slot_eligible[9]``
========== ========== ============ ============ ===================================

The cell count rose by 7,000, mostly from the buffers of the delay script.
In ``place-2`` the worst path starts at the walker's registered list bank
select (337 ps of fan-out buffering to the 64-bit data select), runs through
the book-mask compaction of the fill and the slot decode at the window's
tail, and ends at the registered eligibility of the filled slot. It is
1,405 ps long against 1,086 ps required. This is the next RTL change.
Hold at FF was -0.7 ps before any hold repair.
