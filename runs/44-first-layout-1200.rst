First layout at 1.2 GHz
=======================

We placed and then routed both levels at a ``clk_core`` period of
833.33 ps with the RTL and flow of release 1.2, the ID aside, and nothing
else changed (commit 83ad079, ``GRADE=1200``, THREADS=4, in a build folder
of its own). No endpoint fails at SS at placement, and both levels pass the
sign-off command's slack, clocks, electrical and sdc checks at 833.33 ps.
The faster clock costs the lane area: it places at 59.9%, 4.7 um2 under
its ceiling. A trial with the synthesis bar on the ``xp`` and ``x1p`` sizes
lifted in the lane places at 56.2% and draws 1.37 mW less. The
specification's 'Speed grade of 1.2 GHz' is written from these figures.
Commands::

   make lane-place top-place GRADE=1200 THREADS=4
   make placement-slack GRADE=1200
   make placement-slack BUILD=<release 1.2 build> PLACEMENT_SLACK=<folder>      (the same at 888.9 ps)
   make handoff GRADE=1200 THREADS=4
   signoff run signoff/zomba_lane_1200.toml --only slack,clocks,electrical,sdc -j 4 --out ...
   signoff run signoff/zomba_fe_1200.toml --only slack,clocks,electrical,sdc -j 6 --out ...
   make check-flat-timing check-clocks check-hold-area check-slvt-share GRADE=1200
   make lane-final GRADE=1200 DONT_USE_SIZES= BUILD=<folder of its own> THREADS=4
   signoff run signoff/zomba_lane_1200.toml --only slack,clocks,electrical -j 3 --out ...   (that lane)
   signoff run signoff/zomba_{lane,fe}{,_1200}.toml --only power -j 3 or 4 --out ...     (see Power)

Placement
---------

.. list-table:: Placed at SS, estimated wires
   :header-rows: 1

   * - Figure
     - Release 1.2 at 888.9 ps
     - At 833.33 ps
   * - lane synthesis
     - 27,497 cells, 3,850.0 um2
     - 28,686 cells, 3,944.6 um2
   * - lane placed
     - 28,645 cells, 4,095.3 um2, 58.9%
     - 29,851 cells, 4,170.1 um2, 59.9%
   * - lane SLVT at placement
     - 10.3%
     - 11.9%
   * - lane worst setup
     - +24.8 ps (``u_path_mac.low_q``)
     - +22.3 ps (``u_fd_filter.high_q_q``)
   * - top placed
     - 30,594 cells, 4,391.8 um2, 50.4%
     - 30,503 cells, 4,392.4 um2, 50.4%
   * - top worst setup
     - +102.6 ps (``u_path_engine.sum_delay``)
     - +89.3 ps (``u_path_engine.advance_low``)

The placement stage's setup repair closes both levels at either period, so
the slack at placement shows where the margin is thin, not what fails. At
833.33 ps the repair resized 6,368 lane cells (5,067 of them to another
threshold) and inserted 133 buffers. Before that repair only 3 lane
endpoints failed.

.. list-table:: Lane placed at 833.33 ps: endpoints by setup slack at SS (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - under 0
     - 0 to 25
     - 25 to 50
     - 50 to 100
     - 100 and more
   * - Fractional-delay filter
     - 1359
     - 22.3
     - 0
     - 3
     - 54
     - 151
     - 1151
   * - Multiplier
     - 874
     - 25.0
     - 0
     - 0
     - 58
     - 105
     - 711
   * - Delay coefficients
     - 1537
     - 26.0
     - 0
     - 0
     - 47
     - 106
     - 1384
   * - CORDIC
     - 1268
     - 26.4
     - 0
     - 0
     - 67
     - 210
     - 991
   * - Phase offset
     - 730
     - 34.1
     - 0
     - 0
     - 12
     - 101
     - 617
   * - Gain
     - 115
     - 53.0
     - 0
     - 0
     - 0
     - 10
     - 105
   * - Path sum
     - 160
     - 62.2
     - 0
     - 0
     - 0
     - 5
     - 155
   * - Lane ports
     - 307
     - 95.5
     - 0
     - 0
     - 0
     - 1
     - 306
   * - Output FIFO
     - 643
     - 184.4
     - 0
     - 0
     - 0
     - 0
     - 643
   * - Other clocks (smp_clk)
     - 169
     - 557.9
     - 0
     - 0
     - 0
     - 0
     - 169
   * - Record and control
     - 235
     - 597.7
     - 0
     - 0
     - 0
     - 0
     - 235
   * - Clock gates
     - 17
     - 630.6
     - 0
     - 0
     - 0
     - 0
     - 17

.. list-table:: Top placed at 833.33 ps: endpoints by setup slack at SS (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - under 0
     - 0 to 25
     - 25 to 50
     - 50 to 100
     - 100 and more
   * - Path engine
     - 2017
     - 89.3
     - 0
     - 0
     - 0
     - 4
     - 2013
   * - Into the lanes
     - 976
     - 110.7
     - 0
     - 0
     - 0
     - 0
     - 976
   * - Input buffers
     - 1384
     - 118.7
     - 0
     - 0
     - 0
     - 0
     - 1384
   * - Out of the lanes
     - 12
     - 161.3
     - 0
     - 0
     - 0
     - 0
     - 12
   * - Top ports
     - 55
     - 174.1
     - 0
     - 0
     - 0
     - 0
     - 55
   * - History control
     - 1872
     - 206.1
     - 0
     - 0
     - 0
     - 0
     - 1872
   * - Host bridge and registers
     - 1340
     - 209.3
     - 0
     - 0
     - 0
     - 0
     - 1340
   * - History write and address
     - 1344
     - 302.0
     - 0
     - 0
     - 0
     - 0
     - 1344
   * - Other clocks (smp_clk)
     - 4728
     - 348.4
     - 0
     - 0
     - 0
     - 0
     - 4728
   * - Clocks, resets and strobe
     - 25
     - 357.9
     - 0
     - 0
     - 0
     - 0
     - 25
   * - History read data into the lanes
     - 992
     - 401.1
     - 0
     - 0
     - 0
     - 0
     - 992
   * - Register-file write
     - 174
     - 482.2
     - 0
     - 0
     - 0
     - 0
     - 174
   * - Other clocks (hclk)
     - 1083
     - 483.6
     - 0
     - 0
     - 0
     - 0
     - 1083
   * - Register-file read
     - 138
     - 537.4
     - 0
     - 0
     - 0
     - 0
     - 138

The worst lane path at placement runs through 25 cells, the byte product of
``fd_filter`` from ``hist_q[105]`` to ``high_q_q[3][24]``::

   77.64   77.64 ^ u_fd_filter.hist_q[105]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   43.80  121.44 ^ _43024_/Y (XOR2xp5_ASAP7_75t_L)
   ...
   29.82  357.30 v _43042_/CON (FAx1_ASAP7_75t_L)
   ...
   24.22  750.59 ^ _43350_/Y (XNOR2xp5_ASAP7_75t_L)
          772.88   data required time
           22.26   slack (MET)

The worst of the other lane classes: the complex multiply
(``u_cordic.coef_i[2]`` to ``u_path_mac.low_q[0][21]``, +25.0 ps), the delay
coefficients (``p_ae_q[8]`` to ``ae_high_q[19]``, +26.0 ps), CORDIC
(``direction_q[2][0]`` to ``x_q[3][20]``, +26.4 ps) and the path sum
(``first_q[2]`` to ``sum_i[38]``, +62.2 ps). At the top: the path engine
(``clamp_delay[0]`` to ``advance_low[30]``, +89.3 ps), into the lanes
(``rec_phase[3]`` to ``u_lane_7/rec_phase[3]``, +110.7 ps), history read
data into the lanes (+401.1 ps), register-file write (+482.2 ps) and read
(+537.4 ps). The tables come from ``make placement-slack``
(``scripts/endpoint_slack.tcl``, ``scripts/slack_by_unit.py``).

Routed and signed off
---------------------

.. list-table:: At 833.33 ps, sign-off command and our own checks
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup at SS, hold at FF
     - +11.8 ps, +9.2 ps
     - +20.6 ps, +6.3 ps (shift)
   * - routed utilization
     - 61.3%
     - 50.3%
   * - SLVT
     - 8.3%
     - 3.8%
   * - hold buffers
     - 2.14%
     - 7.19%
   * - insertion, skew apart from offsets
     -
     - 511.7 ps at SS, 39.2 ps at SS and 32.0 ps at FF
   * - MACRO_EARLY after the trim
     -
     - -79.1 to -57.3 ps at SS, -55.5 to -37.8 ps at FF, 12.7 ps and 9.2 ps
       off plan
   * - flat across the hierarchy
     - setup +5.5 ps at SS, hold +10.0 ps at FF
     -

Sign-off slack by class (``scripts/slack_by_unit.py --signoff-tsv`` on the
sign-off command's timing table of mode func at SS; its rows carry no
clock): lane, delay coefficients +11.8, gain +12.3, complex multiply +13.5,
fractional-delay filter +16.9, CORDIC +18.4, phase offset +20.4, path sum
+53.6, output FIFO +77.4 and ports +81.7 ps. Top, input buffers +20.6, into
the lanes +29.5, path engine +34.6, history read data into the lanes +324.8
and register-file write +319.4 ps. The threshold recovery moved 2,096
flip-flops and 4,489 logic cells up a threshold and read +5.5 ps at SS after
its swaps. The worst flat paths across the boundary run from
``u_path_engine.rec_valid`` to ``u_lane_7/freq_q`` (+26.0 ps at SS).

The flat analysis of the placed levels (``CLOCK_DATA=placed``) failed by
-15.6 ns at SS: before the tree every clock net is one wire to thousands of
sinks, so it says nothing, and the flat figures above are the routed ones.

Synthesis bar on the small sizes
--------------------------------

.. list-table:: The lane at 833.33 ps with the bar and with it lifted in synthesis
   :header-rows: 1

   * - Figure
     - Bar kept
     - Bar lifted
   * - synthesis
     - 28,686 cells, 3,944.6 um2
     - 32,275 cells, 3,539.6 um2
   * - placed
     - 4,170.1 um2, 59.9%
     - 3,908.2 um2, 56.2%
   * - routed
     - 31,696 cells, 4,299.4 um2, 61.3%
     - 35,265 cells, 4,051.9 um2, 57.7%
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - sign-off setup at SS, hold at FF
     - +11.8 ps, +9.2 ps
     - +12.9 ps, +9.3 ps
   * - SLVT
     - 8.3%
     - 6.2%
   * - power at TT in the workload
     - 12.992 mW
     - 11.619 mW

The power falls in the logic (5.894 to 4.640 mW) and the repair buffers
(0.649 to 0.460 mW); the clock network and the registers stay within
0.07 mW. Only the lane was laid out with the bar lifted.

Power
-----

The sign-off command's power check at TT in the workload, with the bench
that spaces its strobes for the period (the bench of commit 51bfca5, 61.44
Msps at both periods; each figure was measured twice, first with that
bench before its last case was added, and came out the same). Release 1.2's layout is the release build of runs/41. Its
netlist reads ID 0x5A4F_1200, so for its runs the case files were
regenerated with that ID in a scratch clone. ``--only power`` leaves the
lanes out of the top, whose own cells are ``power_mw - macro_power_mw``;
the grade's top configuration names its lane's report, so a copy of the
lane's power-only report stood there, which the check does not count.

.. list-table:: mW at TT in the workload
   :header-rows: 1

   * - Figure
     - Release 1.2 at 888.9 ps
     - Release 1.2 at 833.33 ps
     - First layout at 833.33 ps
     - Lane with the bar lifted
   * - lane
     - 12.795
     - 12.874
     - 12.992
     - 11.619
   * - top's own cells
     - 12.430
     - 12.854
     - 12.197
     -
   * - memories (estimate)
     - 153.06
     - 153.15
     - 153.10
     -
   * - chip (estimate)
     - 267.85
     - 269.00
     - 269.23
     -

.. list-table:: Release 1.2's lane by group at both periods, mW
   :header-rows: 1

   * - Group
     - 888.9 ps
     - 833.33 ps
   * - clock tree buffers and inverters
     - 1.498
     - 1.524
   * - clock gates
     - 0.242
     - 0.247
   * - register clock pins
     - 3.250
     - 3.279
   * - registers, data
     - 1.995
     - 2.007
   * - logic
     - 5.784
     - 5.790
   * - share of cycles with a record at the lane (workload)
     - 0.716
     - 0.672

At the top, release 1.2's clock network went from 4.093 to 4.307 mW
(+5.2%), its registers from 4.300 to 4.506 mW (+4.8%) and its logic from
4.036 to 4.042 mW. The lane's stages are clocked once a record, and the
records follow the sample rate, so the lane's power barely follows the
clock. The groups come from ``scripts/power_groups.py`` on each run's power
folder.

Not checked
-----------

* No whole sign-off of the grade was run: lock, design, bench, placement,
  routing, the decks, IR and the own checks other than those listed were
  left out, and the top was not laid out with the lane of the lifted bar.
* The power was measured on the routed layouts, not at placement.
* The top's own cells drew 12.20 mW on the first layout against 12.85 mW on
  release 1.2's layout at the same period: the record bus trees that
  runs/42 traced were not upsized in this layout. We did not trace it
  further.
