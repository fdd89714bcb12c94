Outline, placement timing and the macro clock trim
==================================================

Runs: both levels from synthesis to GDS at 4 threads on commit c43f647, in
the working build folder; the placement of commit 2635f5e, the same
floorplan without the placement changes, for comparison; the sign-off
command on both levels (lane at -j 4, top at -j 6) on those layouts with
the bench of commit 6383c45; ``make check-clocks`` on the same layouts.

Outline and channels
--------------------

The lane took its die from its cell area on every run, and the top placed
the lanes at a pitch of whole sites, after which place_macro moved each
lane onto the M5 tracks by up to a track: two channels came out at
12.02 um (runs/09). The lane now takes the fixed 65.556 x 113.04 um
outline, and the top steps the lanes by 77.328 um, a whole number of sites
and of M5 tracks, so every lane moves alike::

   floorplan: cells 4072.1 um2, core 63.396 x 110.880 um, die 65.556 x 113.040 um, utilization 57.9%
   floorplan: lane pitch 77.328 um, channels 11.772 11.772 11.772 11.772 11.772 11.772 11.772 um

The top's die is 632.988 x 241.380 um (152,791 um2 against at most
153,100). The floorplan check passes on both placed levels (lane 57.7%
placed, target 58%) and fails on ``tests/cases/bad_top_channel.def``, whose
channel between lanes 2 and 3 is 12.05 um.

Placement timing
----------------

With ideal clocks the placement saw no macro clock offset, and it ran no
timing repair. The 38 macro clock pins now carry the planned -80 ps while
clocks are ideal, and setup repair follows design repair.

.. list-table::
   :header-rows: 1

   * - Level
     - 2635f5e (no schedule, no repair)
     - c43f647
   * - lane, clk_core WNS at SS
     - +7.3 ps
     - +37.4 ps
   * - top, clk_core WNS at SS
     - -18.3 ps (rst_core_n to a lane's reset synchronizer)
     - +66.0 ps

Both are within the 44 ps target.

Macro clock branch and trim
---------------------------

The branch is now built with at most 40 um between cells and aimed at the
planned -80 ps. The trim stage measured the routed top flat and found every
pin within 10 ps of plan at both corners, so it changed nothing::

   trim measured: error SS 2.2 to 8.8 ps, FF -6.0 to 1.7 ps
   trim branch: error SS 2.2 to 8.8 ps, FF -6.0 to 1.7 ps
   trim single pins (0 delay cells): error SS 2.2 to 8.8 ps, FF -6.0 to 1.7 ps

.. list-table::
   :header-rows: 1

   * - Corner
     - Plan
     - runs/06 (aimed at -60)
     - c43f647, before and after the trim
   * - SS
     - -80 ps
     - -78.5 to -63.2 ps
     - -77.8 to -71.2 ps
   * - FF
     - -42 ps
     - -46.9 to -36.6 ps
     - -48.0 to -40.3 ps

The spread over the 38 pins fell from 15.3 to 6.6 ps at SS. The offset at FF
is 0.59 of that at SS, against 0.53 planned for pure cell delay and 0.68
when it was partly wire. To see the trim act, it was run once by hand on a
table with every pin 15 to 27 ps early at SS and 8 to 14 ps early at FF: it
resized the branch's gate copy and added seven delay cells ahead of single
pins, and its own estimate of the worst error fell from 24.1 to 13.9 ps.
That table is not a layout, so the result was not routed.

Flat clock figures (``make check-clocks``): insertion 496.5 ps at SS (limit
595), skew apart from the offsets 53.5 ps at SS and 40.0 ps at FF (limit
100). The skew was 27.2 ps in runs/06.

Routed figures
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane setup SS, hold FF
     - Top setup SS, hold FF
   * - clock tree
     -
     - +33.1, +10.3 ps
   * - global route
     - +5.9, +10.3 ps
     - +5.9, +10.5 ps
   * - detailed route
     - +5.4, +10.3 ps
     - +19.2, +9.2 ps
   * - ECO, trim, final
     - +5.4, +10.3 ps
     - +19.2, +10.2 ps
   * - sign-off command
     - +12.2, +10.1 ps, SIGNOFF PASS
     - +27.0, +9.6 ps, SIGNOFF FAIL on record only

Hold buffers fell to 1.6% of the lane's cell area and 0.5% of the top's
(5.8% in runs/06). The top's only failure was the record check: its setup
slack of 27.0 ps is more than 2% off the 51.0 ps of the recorded run of the
old layout. The clean-checkout run of runs/12 renews the record.
