..
   ============================================================================
   runs.rst    table of the implementation runs
   ============================================================================

=========================
Vega engine tile: runs
=========================

Every run of the flow that decided something is listed below, failed ones
too. Timing is at SS with 5% OCV and ideal clocks after placement, hold at FF
before hold repair. Overflow and DRC counts come only from routing, which has
not been run.

======== ============ =========== ========= ============ ========= ========= ===== ======== =====================================
Run      RTL commit   Stage       WNS (ps)  TNS (ps)     Hold (ps) Overflow  DRC   Cells    Decision
======== ============ =========== ========= ============ ========= ========= ===== ======== =====================================
place-1  before 7290a98 placement -1,146.5  -388,683     -4.9      .         .     52,356   synthesis recipe (record below)
place-2  9dab8f5      placement   -319.2    -182,248     -0.7      .         .     59,378   fill path to the window
place-3  9dab8f5      placement   -160.0    -45,654      -0.4      .         .     59,370   LVT twins for repair
place-4  7290a98      placement   -320.6    -62,894      -3.6      .         .     61,582   pick loop is now the worst path
======== ============ =========== ========= ============ ========= ========= ===== ======== =====================================

Cell area after placement was 7,493, 8,067, 8,042 and 8,282 um2 for the four
runs. The die of ``place-4`` is 245.430 x 163.620 um.

Records:

- ``trial_synthesis_recipe.rst``: ``place-1`` and ``place-2``, the adder
  mapping.
- ``fill_path.rst``: ``place-2`` to ``place-4``, the list fill path, the LVT
  twins and the window depth.
