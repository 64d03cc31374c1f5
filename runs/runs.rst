..
   ============================================================================
   runs.rst    table of the implementation runs
   ============================================================================

=========================
Vega engine tile: runs
=========================

Every run of the flow that decided something is listed below, failed ones
too. Timing is at SS with 5% OCV, with ideal clocks after placement and
propagated clocks after the tree, and hold at FF (before hold repair in the
placement runs). Overflow comes from global routing and DRC counts from
the detailed router's own markers. A commit with ``+`` had uncommitted flow
changes that the next commit holds.

========== ============ =========== ========= ============ ========= ========= ===== ======== ======= =====================================
Run        Commit       Stage       WNS (ps)  TNS (ps)     Hold (ps) Overflow  DRC   Cells    Area    Decision
========== ============ =========== ========= ============ ========= ========= ===== ======== ======= =====================================
place-1    uncommitted  placement   -1,146.5  -388,683     -4.9      .         .     52,356   7,493   synthesis recipe (record below)
place-2    9dab8f5      placement   -319.2    -182,248     -0.7      .         .     59,378   8,067   fill path to the window
place-3    9dab8f5      placement   -160.0    -45,654      -0.4      .         .     59,370   8,042   LVT twins for repair
place-4    7290a98      placement   -320.6    -62,894      -3.6      .         .     61,582   8,282   pick loop is now the worst path
place-5    5391b6e      placement   -11.1     -39.3        0.0       .         .     63,681   8,560   loop and walker restructured
place-6    ce03af6      placement   -21.9     -39.7        +1.5      .         .     64,763   8,670   fill conflicts fixed; loop +3.2 ps
cts-1      5391b6e      clock tree  -39.1     -408.5       +14.3     .         .     75,498   .       9,543 hold buffers, wide skew
grt-1      5391b6e      global rt.  -195.4    -72,012      -9.9      0         .     75,498   .       no overflow; timing not near met
cts-2      2615a0c+     clock tree  -15.9     -124.1       +13.9     .         .     71,384   .       LVT tree, HB delay cells for hold
grt-2      2615a0c+     global rt.  -87.5     -6,326       +15.0     0         .     71,384   .       repair after routing; test_mode open
route-1    2615a0c+     detail rt.  .         .            .         .         2,637 71,384   .       stopped at iteration 4, list macros on host_clk
cts-3      cec0bbf      clock tree  -0.0      -0.0         +14.7     .         .     71,219   .       flow SDC holds test_mode at 0
grt-3      cec0bbf      global rt.  -1.8      -4.3         +12.3     0         .     71,219   .       crossings check finds macro clocks
cts-4      24630f4      clock tree  -0.0      -0.0         +14.7     .         .     72,284   .       macros on ungated leaves of own clock
grt-4      24630f4      global rt.  -12.7     -26.0        -7.2      0         .     72,284   .       M2 0.65, M3 0.45 held back
route-2    24630f4      detail rt.  -27.3     -76.5        -6.7      0         0     72,853   .       clean in 6 iterations, 54 minutes
signoff-1  24630f4      sign-off    -27.3     -76.5        -7.4      0         0     72,853   .       4 checks fail
repair-1   0006350      repair      -0.7      -0.7         +15.0     .         4,261 .        .       stopped in its detailed routing
cts-5      5845157      clock tree  -0.0      -0.0         +14.7     .         .     72,127   .       a buffer for each macro clock pin
grt-5      5845157      global rt.  -38.6     -99.3        +2.4      0         .     72,127   .       pick loop paths at global route
route-3    5845157      detail rt.  -55.0     -116.5       -7.7      0         0     .        .       clean in 7 iterations, 56 minutes
repair-2   d22a516      repair      -4.0      -10.1        +15.0     .         .     .        .       stopped with DRT-1231 on 2 pins
repair-3   e318b56      repair      -4.0      -10.1        +15.0     .         778   .        .       retry stopped with DRT-1231 on a third pin
repair-4   57fad2d      repair      -13.3     -18.0        +13.9     .         0     72,674   .       every signal net routed again, clean
signoff-2  57fad2d      sign-off    -13.3     -18.0        +13.9     0         0     72,674   .       slack, electrical, record open
swap-1     ffb4da0      swap        +24.3     0.0          +9.6      .         0     72,674   .       route-3 with 1,351 SLVT cells; slack met
revb-1     3455820      rev B ECO   +2.0      0.0          -44.5     .         .     +114     .       on route-3, placed; equiv, frozen pass
place-7    ebd9fdd      placement   -8.3      -8.3         -0.5      .         .     64,741   .       5,543 loop cells SLVT; loop +152.9 ps
cts-6      ebd9fdd      clock tree  -0.0      -0.0         +14.7     .         .     72,239   .       context gates buffered
grt-6      ebd9fdd      global rt.  -2.2      -6.9         +5.3      0         .     72,239   .       slew margin 20%, cap margin 10%
route-4    ebd9fdd      detail rt.  -6.6      -6.6         +5.1      0         0     .        .       clean in 50 minutes; 13 slew misses
repair-5   ffb4da0      repair      .         .            .         .         .     .        .       killed (out of memory)
repair-6   3455820      repair      +18.3     0.0          +12.5     .         0     .        .       run alone, clean
swap-2     3455820      swap        +21.0     0.0          +12.5     .         0     73,123   .       23 cells SLVT
signoff-3  3455820      sign-off    +21.0     0.0          +9.0      0         0     73,123   .       slack met; electrical, clocks open
revb-2     81b58ea+     rev B ECO   +21.0     0.0          +12.5     .         .     +188     .       on signoff-3; rev A SPEF kept, 74 SLVT
place-8    2e8326c+     placement   .         .            .         .         .     .        .       stripes of 66 tracks; tree trials
place-9    cf0b48d      placement   +5.8      0.0          -0.7      .         .     64,561   .       clock pin at the south centre
cts-7      cf0b48d      clock tree  0.0       0.0          +14.4     .         .     71,275   .       balanced by timing, 3,960 hold buffers
grt-7      cf0b48d      global rt.  -2.0      -2.0         +11.8     0         .     71,275   .       as grt-6
route-5    cf0b48d      detail rt.  +11.6     0.0          +11.2     0         0     .        .       clean in 65 minutes
repair-7   cf0b48d      repair      +18.4     0.0          +11.1     .         0     .        .       1,257 nets routed again, 59 minutes
swap-3     cf0b48d      swap        +22.6     0.0          +9.9      .         0     71,995   .       25 cells SLVT; 7 slew pins left
signoff-4  cf0b48d      sign-off    +22.6     0.0          +9.9      0         0     71,995   9,560   clocks met; electrical open
swap-4     7c675da      swap        +22.6     0.0          +9.9      .         0     71,995   .       repair-7 again, 3 drivers SLVT; slew met
revb-3     cf0b48d      rev B ECO   +22.6     0.0          +9.9      .         .     +114     .       on signoff-4, 92 SLVT
revb-4     cf0b48d      rev B s/o   +22.1     0.0          +10.0     0         0     72,109   9,574   27 pass; electrical as rev A
signoff-5  78bbcb4      sign-off    +22.6     0.0          +9.9      0         0     71,995   9,560   release run, SIGNOFF PASS; slew met
revb-5     78bbcb4      rev B ECO   +22.6     0.0          +9.9      .         0     +114     .       on signoff-5, as revb-3
signoff-5  78bbcb4      rev B s/o   +22.1     0.0          +10.0     0         0     72,109   9,574   rev B SIGNOFF PASS with --release
cts-8      c776f6b+     clock tree  -0.4      -0.4         -12.9     .         .     67,994   9,127   chains by leaf, no dummy loads
cts-9      c776f6b+     clock tree  -0.4      -0.4         -12.9     .         .     67,349   9,061   hold margin 8 ps; slew repair last
cts-10     c776f6b+     clock tree  -0.4      -0.4         +8.0      .         .     67,367   9,063   scan slew repair before timing repair
grt-8      c776f6b+     global rt.  +0.6      0.0          +8.0      0         .     67,735   9,108   on cts-10; 948 hold buffers
place-10   918e8fe+     placement   -105.0    -3,774       +0.6      .         .     62,889   8,730   no placer buffering; setup lost, dropped
place-11   f67ffb9+     placement   +2.9      0.0          -6.1      .         .     64,126   8,617   loop gates join the region; loop +165.7
cts-11     f67ffb9+     clock tree  +0.3      0.0          +8.1      .         .     67,274   9,166   on place-11
grt-9      f67ffb9+     global rt.  -894.4    -37,760      .         .         .     .        .       on cts-11; wire +19%, stopped, dropped
place-12   f67ffb9+     placement   -41.6     -1,399       -4.0      .         .     64,567   8,670   no scheduler region; loop +148.7, dropped
place-13   f67ffb9+     placement   -3.9      -3.9         -0.4      .         .     64,514   8,571   region at density 0.7; loop +209.6
cts-12     f67ffb9+     clock tree  +0.5      0.0          +8.0      .         .     67,437   9,079   on place-13; more cells than cts-10
grt-10     f67ffb9+     global rt.  -0.2      -0.2         +7.7      0         .     .        .       on cts-12; wire +3.8%, more load; dropped
route-6    f67ffb9      detail rt.  .         .            .         0         0     .        .       release run, 12 threads, 94 minutes
repair-8   f67ffb9      repair      +22.6     0.0          +4.7      .         0     .        .       201 nets routed again, 67 minutes
signoff-6  f67ffb9      sign-off    +22.2     0.0          +6.0      0         0     67,782   9,112   release run of 1.1, SIGNOFF PASS
place-14   13db011      placement   -18.0     -233.1       +0.9      .         .     67,356   8,890   1,052 ps; loop +241.0 ps
cts-13     13db011      clock tree  -3.4      -24.6        +8.0      .         .     70,094   9,374   port registers 38.2 ps early
grt-11     13db011      global rt.  -10.1     -55.4        +8.0      0         .     .        .       detailed routing as a measurement
place-15   13db011+     placement   -31.5     -1,566.9     -1.6      .         .     67,733   8,914   rev B RTL placed; loop +212.1 ps
place-16   eca714d      placement   -18.0     -234.4       +0.9      .         .     67,264   8,816   scan enable tree, 6 levels
place-17   ccb71ba      placement   -22.2     -350         +1.2      .         .     67,551   8,904   port registers fixed at east edge
cts-14     2a178b4      clock tree  -1.2      -3.5         +4.0      .         .     70,379   9,329   port subtree at mean, BUFx2 balance
grt-13     2a178b4      global rt.  -259.5    -64,927      -36.0     0         .     .        .       before repair; repair stopped
cts-15     feb7857+     clock tree  .         .            .         .         .     .        .       batched moves closed loops, stopped
cts-16     feb7857      clock tree  -0.3      -0.4         +7.5      .         .     70,269   9,312   76 branches moved, 366 delay cells
grt-12     feb7857      global rt.  -12.9     -22.9        +6.9      0         .     70,700   .       on cts-16; ports 5.1 ps before mean
cts-17     feb7857+     clock tree  -2.3      -3.6         +7.8      .         .     70,588   9,211   small gated trees, 437 ps; not kept
place-18   94d6e80      placement   -7.5      -7.5         .         .         .     65,162   8,727   lanes L = 62, walker, grid bank
place-19   5ab34c4      placement   -12.1     -12.1        .         .         .     67,648   9,122   two adders a bank; replaced
place-20   fa22009      placement   +5.3      0.0          .         .         .     65,075   8,763   forwarding at L+1
place-21   a973b5a      placement   +2.9      0.0          .         .         .     63,238   8,639   one-hot bank selects
place-22   2fad3d5      placement   +16.5     0.0          .         .         .     63,723   8,760   book mask per list bank
route-7    13db011      detail rt.  -52.0     .            +1.0      .         0     .        .       grt-11 routed, 100 minutes, 12 threads
repair-9   13db011      repair      -52.0     -70.7        +1.0      .         .     .        .       timer crashed in fanout count; passed on
signoff-7  13db011+     sign-off    +23.5     0.0          +4.4      0         0     70,485   9,420   routed swap; 25 pass, 4 fail (record)
repair-10  fa7dc25+     repair      -52.0     -70.7        +1.0      .         1,744 .        .       incremental pass, then whole tile again
repair-11  074d45e      repair      +23.5     0.0          +1.0      .         .     .        .       SLVT first, no router pass, 3 minutes
place-23   28268ea      placement   +3.8      0.0          -2.2      .         .     63,610   8,680   die 248.670 x 165.780 um; stopped
cts-18     28268ea      clock tree  .         .            .         .         .     .        .       chain 2 ended on a first stage; stopped
place-24   aaa63f9      placement   +14.7     0.0          -2.5      .         .     63,533   8,676   candidate, frozen die; loop +155.3 ps
cts-19     aaa63f9      clock tree  +0.2      0.0          +8.1      .         .     66,121   9,077   port registers +3.8 to +5.2 ps from mean
grt-14     aaa63f9      global rt.  +0.1      0.0          +6.7      0         .     .        .       candidate met at global route
place-25   2b3d4d2      placement   +20.5     0.0          -2.8      .         .     63,590   8,682   reset-crossing RTL; loop +258.8 ps
cts-20     2b3d4d2      clock tree  +10.4     0.0          +8.0      .         .     66,118   9,073   chain 15 ended on core_in_host
grt-15     2b3d4d2      global rt.  -14.4     -18.1        -3.1      0         .     .        .       route stopped: chain-end rule fixed
place-26   4b27f18      placement   +20.5     0.0          -2.8      .         .     63,590   8,682   as place-25 (signoff-8)
cts-21     4b27f18      clock tree  +10.4     0.0          +8.0      .         .     66,118   9,073   port registers 2.3 to 4.2 ps from mean
grt-16     4b27f18      global rt.  +0.3      0.0          +7.4      0         .     .        .       met, no overflow; routed (route-8)
route-8    4b27f18      detail rt.  -16.5     -87.4        +1.7      .         0     .        .       38 min at 12 threads, 540,966 um
repair-12  4b27f18      routed rep. +27.0     0.0          +1.7      .         0     66,291   9,093   147 cells to SLVT, no router pass
signoff-8  4b27f18      sign-off    +27.0     0.0          +1.7      0         0     66,291   9,093   rev A SIGNOFF PASS; IR 2.027% VDD
revb-8     4b27f18      rev B ECO   -21.5     -54.3        +1.7      .         0     66,408   9,108   signoff FAIL on setup alone
revb-9     535ac3e      rev B ECO   -37.1     -77.6        +1.7      .         0     .        .       launch split; revb-targets pass
cts-22     693f0c6      clock tree  +0.7      0.0          +4.7      .         .     66,145   9,076   trial on place-26: loop subtree, loop +230.3
revb-t7    d6271fb      rev B ECO   +10.3     0.0          +1.7      .         .     .        .       trial on signoff-8: guard sizing -14.5 -> +8.5
place-27   835496e      placement   +20.5     0.0          -2.8      .         .     63,589   8,682   as place-26; M5 straps over macros
cts-23     835496e      clock tree  +0.7      0.0          +4.7      .         .     66,139   9,076   loop subtree, 9 leaves within 5.6 ps
grt-17     835496e      global rt.  +1.9      0.0          +7.6      0         .     .        .       met, no overflow; routed (route-9)
route-9    835496e      detail rt.  -6.4      -6.4         +0.6      .         0     .        .       44 min at 12 threads, 540,847 um
repair-13  835496e      routed rep. +7.9      0.0          +6.7      .         0     .        .       80 buffers, router pass 32 min
signoff-9  835496e      sign-off    +20.2     0.0          +6.7      0         0     66,467   9,113   rev A SIGNOFF PASS; IR 1.798% VDD
revb-10    4c86955      rev B ECO   +11.9     0.0          +7.3      .         0     .        9,128   guard sizing; rev B SIGNOFF PASS
cts-24     90b10dd      clock tree  .         .            .         .         .     .        .       trial on place-27: macro wclk pins balanced
place-28   901a886      placement   +20.5     0.0          -2.8      .         .     63,589   8,682   as place-27 (RTL comment change only)
cts-25     901a886      clock tree  +0.7      0.0          +6.3      .         .     66,085   9,070   macro clock pins in the balance
grt-18     901a886      global rt.  -21.1     -24.8        +8.1      0         .     .        .       2 conflict endpoints; routed (route-10)
route-10   901a886      detail rt.  -42.3     -196.1       0.0       .         0     .        .       48 min at 12 threads
repair-14  901a886      routed rep. +13.9     0.0          +7.2      .         0     .        .       65 buffers, router pass 30 min
signoff-10 fafeca7      sign-off    +26.6     0.0          +7.2      0         0     66,341   9,099   rev A SIGNOFF PASS; macro skew 32 ps
revb-11    901a886      rev B ECO   .         .            .         .         .     .        .       stopped: touched net without estimate
revb-12    fafeca7      rev B ECO   +24.8     0.0          +6.8      .         0     66,459   9,114   placement estimate; rev B SIGNOFF PASS
========== ============ =========== ========= ============ ========= ========= ===== ======== ======= =====================================

Area is the standard-cell area in um2, after placement for the placement
runs and of the final database for the sign-off runs, with a dot where the
run's record holds no figure. The die is 248.292 x 165.510 um from
``place-6`` on.

The records are listed below by title, with the runs that each covers.

================================================================================= ==============================================================================
Record                                                                            Runs
================================================================================= ==============================================================================
Run record: synthesis recipe for adders                                           ``place-1``, ``place-2``
Run record: list fill path and window depth                                       ``place-2`` to ``place-4``
Run record: pick loop and walker cursors                                          ``place-4``, ``place-5``
Run record: first clock tree (cts-1)                                              ``cts-1``
Run record: clock tree, global and detailed route                                 ``cts-2`` to ``grt-4``, ``route-1``, ``route-2``
Run record: first sign-off (signoff-1)                                            ``signoff-1``, ``repair-1``
Run record: SLVT swaps and slew misses (swap-1)                                   ``swap-1``, ``place-7``, ``signoff-2``
Run record: clean run of the SLVT flow (route-4 and later)                        ``route-4`` to ``signoff-3``, ``revb-1``
Run record: rev B detailed routing stop and hold of the placed ECO                ``revb-2``
Run record: the clock tree of cts-7 and signoff-4                                 ``place-8`` to ``cts-7``
Run record: signoff-4, one clean make signoff                                     ``signoff-4``, ``swap-4``, ``revb-3``, ``revb-4``
Run record: signoff-5, the release run                                            ``signoff-5``, ``revb-5``
Run record: signoff-6, the release run of release 1.1                             ``route-6``, ``repair-8``, ``signoff-6``
Run record: area and power recovery at the clock tree                             ``cts-8`` to ``cts-12``, ``grt-8`` to ``grt-10``, ``place-10`` to ``place-13``
Run record: first placement at 1,052 ps (place-14)                                ``place-14``, ``cts-13``, ``grt-11``
Run record: pick loop at 1,052 ps                                                 ``place-14``, ``place-15``
Run record: non-loop datapath at 1,052 ps                                         ``place-18`` to ``place-22``
Run record: first routed tile at 1,052 ps (signoff-7)                             ``route-7``, ``repair-9`` to ``repair-11``, ``signoff-7``
Run record: candidate of the 950 MHz grade                                        ``place-23``, ``place-24``, ``cts-18``, ``cts-19``, ``grt-14``
Run record: port registers and planned clock trees at 1,052 ps                    ``place-14``, ``place-15``, ``cts-13`` to ``cts-17``, ``grt-11``, ``grt-12``
Run record: reset crossings and the layout of the repaired RTL                    ``place-25`` to ``grt-16``, ``signoff-8``, ``revb-8``, ``revb-9``
Run record: pick loop subtree, macro straps and guard sizing                      ``cts-22``, ``revb-t7``, ``place-27`` to ``cts-24``
Run record: macro clock pins in the balance and the tile's IR share (signoff-10)  ``place-28`` to ``revb-12``
================================================================================= ==============================================================================
