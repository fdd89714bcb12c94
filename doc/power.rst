Power
=====

Release 1.3
-----------

Release 1.3 has two grades, measured at TT in the bench's workload by the
sign-off command's power check on the layouts of the record runs (runs/61,
commit a6707bd). The tables by group, unit and block below and in
``doc/power_tables_1125.rst`` and ``doc/power_tables_1200.rst`` were
written by ``make power-signoff power-groups POWER_RUN=runs/61`` on the same
layouts. The memories' figures, and so the chip's, are estimates from their
abstract models.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - Goal
     - 1.2 GHz
     - Goal
   * - Lane
     - 12.797 mW
     - at most 13.0 mW
     - 11.773 mW
     - at most 12.87 mW
   * - Chip (estimate)
     - 267.24 mW
     - at most 280 mW
     - 259.71 mW
     - at most 268.9 mW
   * - The top's own cells
     - 11.81 mW
     - at most 13.0 mW
     - 12.39 mW
     - at most 12.85 mW
   * - Lanes and the top's own cells
     - 114.19 mW
     - at most 117 mW
     - 106.57 mW
     -

.. list-table:: The top by group, mW, on the layouts of runs/61
   :header-rows: 1

   * - Group
     - 1.125 GHz
     - 1.2 GHz
   * - Clock tree buffers and inverters
     - 3.347 (421 cells)
     - 3.589 (394 cells)
   * - Clock gates
     - 0.610
     - 0.622
   * - Register clock pins
     - 3.485
     - 3.687
   * - Registers, data
     - 0.812
     - 0.816
   * - Combinational logic
     - 3.510
     - 3.614
   * - History banks (estimate)
     - 138.793
     - 138.871
   * - Path-state register files (estimate)
     - 14.259
     - 14.271
   * - Lanes, eight copies of the lane's run
     - 102.374
     - 94.184

Both lanes are the layouts of runs/58, which runs/61 kept. The 1.125 GHz
lane, synthesized on the workload of the top that holds every lane in reset
from a sample reset to the start, draws 12.797 mW against release 1.2's
12.795 mW (runs/39). At 1.2 GHz the lane's power falls by 1.02 mW with the
lifted synthesis bar.
The top's clock tree has 394 cells at 1.2 GHz against 421 at 1.125 GHz and
draws 3.59 mW against 3.35 mW, which the faster clock explains (3.35 mW x
1.2 / 1.125 = 3.57 mW). The 83 more tree buffers of the grade's top in
runs/51 (494 cells, 4.14 mW) are not in runs/61's layout; their cause was
not traced.

Release 1.2
-----------

Release 1.2 lowers the power of Zomba-FE by clock gating, synthesis weighed by the workload and
thresholds chosen by slack, with the function unchanged. At TT in the bench's workload the chip
draws 267.9 mW, against 312.4 mW at the 1.2 base (runs/23). The 32 history banks and the three
path-state register files take 153.1 mW of it, and that figure rests on the memories' abstract
models, so it and the chip's total are estimates. The eight lanes take 102.4 mW (12.80 mW each)
and the top's own cells 12.43 mW. The figures come from the sign-off command's power check on the
layouts of commit 3b8b777, which the record run of release 1.2 built again byte for byte
(runs/39), and the tables below from ``make power-signoff power-groups`` on them.

.. list-table::
   :header-rows: 1

   * - Goal of release 1.2
     - 1.2 base (runs/23)
     - Release 1.2
     - Goal
   * - Lane
     - 14.06 mW
     - 12.80 mW
     - at most 13.0 mW
   * - Chip (estimate)
     - 312.4 mW
     - 267.9 mW
     - at most 280 mW
   * - Lanes and the top's own cells, memories left out
     - 125.6 mW
     - 114.8 mW
     - at most 117 mW
   * - The top's own cells (``power_mw - macro_power_mw`` of the top's run)
     - 13.11 mW
     - 12.43 mW
     - at most 13.0 mW, the share of 117 mW left by lanes at 13.0 mW

Before and after, by group
--------------------------

Each level's groups in the 1.2 base (runs/23, commit ca09409), after the clock gates (runs/36,
whose tables this document gave before) and in release 1.2 (runs/39), in mW. The memory rows
rest on the memories' abstract models and are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Lane, base
     - Lane, gates
     - Lane, 1.2
     - Top, base
     - Top, gates
     - Top, 1.2
   * - Clock tree buffers and inverters
     - 1.570
     - 1.578
     - 1.498
     - 4.343
     - 3.548
     - 3.462
   * - Clock gates
     - 0.003
     - 0.225
     - 0.242
     - 0.014
     - 0.606
     - 0.624
   * - Register clock pins
     - 4.193
     - 3.315
     - 3.250
     - 4.582
     - 3.465
     - 3.469
   * - Registers, data
     - 2.023
     - 2.084
     - 1.995
     - 0.820
     - 0.808
     - 0.815
   * - Combinational logic
     - 6.232
     - 6.045
     - 5.784
     - 3.324
     - 3.323
     - 4.017
   * - Leakage
     - 0.041
     - 0.039
     - 0.026
     - 0.030
     - 0.042
     - 0.041
   * - History banks (estimate)
     - 
     - 
     - 
     - 165.179
     - 138.761
     - 138.800
   * - Register files (estimate)
     - 
     - 
     - 
     - 21.569
     - 14.259
     - 14.260
   * - Lanes, eight of the lane's own run
     - 
     - 
     - 
     - 112.497
     - 106.297
     - 102.362
   * - Total
     - 14.062
     - 13.287
     - 12.795
     - 312.357
     - 271.109
     - 267.851

Measures
--------

Each measure was judged by its figure on a routed layout, before and after, and kept only where it
paid. The sign-off command measured the lane's power on the lane's run and the top's without its
lanes. Where the two layouts differ by more than the measure, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 10 18

   * - Measure
     - Figure
     - Before (mW)
     - After (mW)
     - Run
     - Kept
   * - Lane stages clocked only with a record; the path sum, the output FIFO's sample and each of
       its words clocked only when they load (27 gates)
     - lane
     - 14.062
     - 13.405
     - runs/31
     - yes
   * - Lane clock tree of x4 to x8 buffers in place of x12
     - lane
     - 13.405
     - 13.287
     - runs/33
     - yes
   * - Lane gates held at the RTL's ``ICGx1`` through the repairs
     - lane
     - 13.287
     - 13.520
     - runs/33
     - no
   * - Spare setup slack given to power by the repair
     - lane
     - 13.287
     - 13.326
     - runs/33
     - no, the repair took itself back
   * - Memory clocks gated by their enables (38 gates)
     - memories (estimate)
     - 186.75
     - 153.02
     - runs/32
     - yes
   * - Configuration, host and history write-data registers clocked only when they load, with the
       address copies and read data gated too
     - top's own cells
     - 13.11
     - 12.44
     - runs/32; the lanes' gates in the same layout
     - in part
   * - Address-copy and read-data gates taken out again
     - top's own cells
     - 12.44
     - 11.79
     - runs/32; the lane's smaller tree in the same layout
     - yes
   * - Top clock tree of x4 to x8 buffers
     - top's own cells
     - 11.79
     - 11.39
     - runs/33
     - no: the memory offset's corner ratio moved back to 0.53 and was built 16 ps off plan at FF
   * - Lane synthesis weighed by the workload's power at its ports (1% of power worth 1% of
       area; 0.3 gave 13.225 mW)
     - lane
     - 13.287
     - 13.044
     - runs/38
     - yes
   * - Threshold recovery on the routed lane: flops to RVT, logic from SLVT to LVT and from
       LVT to RVT where the paths have time to spare
     - lane
     - 13.044
     - 12.795
     - runs/38
     - yes
   * - The top laid out again against the lane's new views (no measure of its own)
     - top's own cells
     - 11.79
     - 12.43
     - runs/39
     - 

* The lane's stages now run in 71.6% of the cycles instead of the lane gate's 86.2%, and the
  registers' clock pins draw 3.31 mW instead of 4.19 mW. The 27 gated nets each have a tree of
  their own across the lane, which with the gates took 0.40 mW of that back.
* A bank's clock runs in 72.7% of the cycles and the register files' read clocks in 71.6%. The
  saving is what the models charge for each clock edge; a memory compiler's model would charge an
  idle edge far less, so it must be measured again with real views.
* The address copies' 32 gates and their enable registers drew 0.18 mW to save 0.09 mW of clock
  pins, and the register files' read-data gates 0.055 mW to save 0.047 mW.
* After the gates the lane missed its goal by 0.29 mW, in the datapath's switching for each
  record and the registers' clock pins, which no further gating changes. Synthesis weighed by the
  workload took 0.14 mW off the XOR and XNOR cells and 0.04 mW off the inverters. The threshold
  recovery moved 2,366 flops to RVT and 5,065 logic cells up one threshold, and SLVT fell from
  11.7% to 6.9% of the lane's cells (runs/38). Together the two measures took the registers'
  clock pins from 3.32 to 3.25 mW, their data from 2.08 to 2.00 mW and the combinational logic
  from 6.05 to 5.78 mW (runs/36 against runs/39).
* The top's own cells rose from 11.79 to 12.43 mW, nearly all in its combinational logic (3.32
  to 4.02 mW), with the same netlist from synthesis. The top was placed and repaired against the
  lane's new timing views, whose setup at ``rec_valid``, ``rec_first``, ``rst_core_n`` and
  ``iq_out_ready`` grew by 28 to 70 ps while most other inputs' fell. The rise lies in the
  buffer trees of the record bus (``rec_delay``, ``rec_phase``, ``rec_gain``) to the eight
  lanes, +0.68 mW: on the new views the route stage's setup repair upsized 874 of their buffers
  to BUFx6f and BUFx12f, where before it had rebuilt the trees with small buffers (runs/42). The
  top's own goal still holds.

Lane
----

Groups
~~~~~~

The clock network is the tree's buffers and inverters, the clock gates and the registers' clock
pins. Register data is the rest of the registers' internal power and the switching of their
outputs.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Clock tree buffers and inverters
     - 221
     - 0.468
     - 1.030
     - 0.000
     - 1.498
     - 11.7%
   * - Clock gates
     - 27
     - 0.096
     - 0.147
     - 0.000
     - 0.242
     - 1.9%
   * - Register clock pins
     - 
     - 3.250
     - 0.000
     - 0.000
     - 3.250
     - 25.4%
   * - Registers, data
     - 3748
     - 1.315
     - 0.680
     - 0.000
     - 1.995
     - 15.6%
   * - Combinational logic
     - 26557
     - 2.276
     - 3.509
     - 0.000
     - 5.784
     - 45.2%
   * - Leakage, LVT cells
     - 
     - 0.000
     - 0.000
     - 0.011
     - 0.011
     - 0.1%
   * - Leakage, RVT cells
     - 
     - 0.000
     - 0.000
     - 0.002
     - 0.002
     - 0.0%
   * - Leakage, SLVT cells
     - 
     - 0.000
     - 0.000
     - 0.013
     - 0.013
     - 0.1%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 4.990
     - 39.0%
   * - Total
     - 
     - 
     - 
     - 
     - **12.795**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 90
     - 0.071
   * - Other registers
     - 3658
     - 3.178

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``u_phase_offset.term_q[*][*]``
     - 216
     - 0.213
   * - ``u_cordic.x_q[*][*]``
     - 196
     - 0.184
   * - ``u_cordic.y_q[*][*]``
     - 196
     - 0.184
   * - ``u_cordic.z_q[*][*]``
     - 175
     - 0.156
   * - ``u_path_mac.real_q[*][*]``
     - 144
     - 0.133
   * - ``u_fd_filter.hist_q[*]``
     - 128
     - 0.123
   * - ``u_path_mac.high_q[*][*]``
     - 108
     - 0.101
   * - ``u_path_mac.low_q[*][*]``
     - 108
     - 0.101
   * - ``u_fd_filter.low_q_q[*][*]``
     - 104
     - 0.098
   * - ``u_fd_filter.high_q_q[*][*]``
     - 104
     - 0.098

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 1413
     - 0.112
   * - Repair buffers and inverters (rebuffer*, split*)
     - 734
     - 0.646
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 3
     - 0.000
   * - Port buffers (input*, output*, port_buffer*)
     - 281
     - 0.061
   * - Gates remapped by repair (remap*)
     - 0
     - 0.000

Units
~~~~~

Registers are counted by their instance names (``rtl/lane/*.sv``). Synthesis gives the
combinational cells no names of their own, so each is counted with the unit of the registers
that it feeds, through other unnamed cells. The repair's buffers are counted the same way.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register clock pins (mW)
     - Register data (mW)
     - Logic (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - CORDIC
     - 637
     - 0.587
     - 0.491
     - 1.461
     - 0.006
     - 2.544
     - 19.9%
   * - Delay filter and coefficients
     - 1515
     - 1.406
     - 1.005
     - 2.650
     - 0.009
     - 5.070
     - 39.6%
   * - Path MAC
     - 522
     - 0.486
     - 0.282
     - 1.053
     - 0.004
     - 1.825
     - 14.3%
   * - Phase offset
     - 374
     - 0.362
     - 0.065
     - 0.470
     - 0.002
     - 0.899
     - 7.0%
   * - Gain
     - 76
     - 0.069
     - 0.052
     - 0.078
     - 0.000
     - 0.200
     - 1.6%
   * - Pipe delays
     - 60
     - 0.066
     - 0.019
     - 0.009
     - 0.000
     - 0.094
     - 0.7%
   * - Output FIFO
     - 372
     - 0.055
     - 0.012
     - 0.019
     - 0.000
     - 0.086
     - 0.7%
   * - Record register
     - 112
     - 0.129
     - 0.068
     - 0.042
     - 0.001
     - 0.240
     - 1.9%
   * - Clock gate control
     - 7
     - 0.009
     - 0.001
     - 0.002
     - 0.000
     - 0.013
     - 0.1%
   * - Spare cells
     - 72
     - 0.081
     - 0.000
     - 0.000
     - 0.000
     - 0.081
     - 0.6%
   * - Scan lockup
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - Clock tree and gates
     - 0
     - 0.000
     - 0.000
     - 1.741
     - 0.002
     - 1.743
     - 13.6%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **12.795**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.090 mW.

Top
---

Groups
~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Clock tree buffers and inverters
     - 421
     - 1.523
     - 1.939
     - 0.000
     - 3.462
     - 1.3%
   * - Clock gates
     - 70
     - 0.235
     - 0.389
     - 0.000
     - 0.624
     - 0.2%
   * - Register clock pins
     - 
     - 3.469
     - 0.000
     - 0.000
     - 3.469
     - 1.3%
   * - Registers, data
     - 5925
     - 0.601
     - 0.214
     - 0.000
     - 0.815
     - 0.3%
   * - Combinational logic
     - 31210
     - 1.720
     - 2.298
     - 0.000
     - 4.017
     - 1.5%
   * - fakeram7_256x32 (estimate)
     - 32
     - 134.472
     - 0.203
     - 4.125
     - 138.800
     - 51.8%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 13.852
     - 0.021
     - 0.387
     - 14.260
     - 5.3%
   * - Lanes (the lane's own run)
     - 8
     - 102.362
     - 0.000
     - 0.000
     - 102.362
     - 38.2%
   * - Leakage, LVT cells
     - 
     - 0.000
     - 0.000
     - 0.020
     - 0.020
     - 0.0%
   * - Leakage, RVT cells
     - 
     - 0.000
     - 0.000
     - 0.003
     - 0.003
     - 0.0%
   * - Leakage, SLVT cells
     - 
     - 0.000
     - 0.000
     - 0.018
     - 0.018
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 7.556
     - 2.8%
   * - Total
     - 
     - 
     - 
     - 
     - **267.851**
     - 100%

The top's sign-off power check counted the lanes from the lane's whole passing run, 12.795 mW each; without them the top draws 165.489 mW.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 3467
     - 1.222
   * - Other registers
     - 2458
     - 2.248

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``gen_carrier[*].u_history.copy_address[*][*]``
     - 256
     - 0.331
   * - ``gen_carrier[*].u_input_buffer.sample[*]``
     - 256
     - 0.330
   * - ``u_ahb_regs.staged_freq[*]``
     - 272
     - 0.134
   * - ``gen_carrier[*].u_input_buffer.storage[*][*]``
     - 2048
     - 0.120
   * - ``gen_carrier[*].u_input_buffer.debt[*]``
     - 80
     - 0.113
   * - ``u_path_engine.line_base[*][*]``
     - 60
     - 0.078
   * - ``u_core_regs.core_resp_rdata[*]``
     - 46
     - 0.065
   * - ``u_host_bridge.core_req_wdata[*]``
     - 46
     - 0.064
   * - ``u_path_engine.write_rate_data[*]``
     - 46
     - 0.064
   * - ``u_path_engine.tap_limit[*][*]``
     - 48
     - 0.063

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 4343
     - 0.259
   * - Repair buffers and inverters (rebuffer*, split*)
     - 9153
     - 2.200
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 2872
     - 0.849
   * - Port buffers (input*, output*, port_buffer*)
     - 390
     - 0.015
   * - Gates remapped by repair (remap*)
     - 138
     - 0.022

Blocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register clock pins (mW)
     - Register data (mW)
     - Logic (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Input buffers
     - 2776
     - 0.913
     - 0.040
     - 0.219
     - 0.013
     - 1.186
     - 0.4%
   * - History address and write data
     - 912
     - 0.551
     - 0.171
     - 0.658
     - 0.004
     - 1.383
     - 0.5%
   * - Path engine
     - 1074
     - 1.346
     - 0.602
     - 0.672
     - 0.004
     - 2.624
     - 1.0%
   * - Host bridge and registers
     - 1003
     - 0.478
     - 0.001
     - 0.015
     - 0.004
     - 0.499
     - 0.2%
   * - Clock controllers, resets, strobe
     - 62
     - 0.070
     - 0.001
     - 0.022
     - 0.001
     - 0.094
     - 0.0%
   * - Spare cells
     - 96
     - 0.111
     - 0.000
     - 0.000
     - 0.000
     - 0.111
     - 0.0%
   * - Scan lockup
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - Clock tree and gates
     - 0
     - 0.000
     - 0.000
     - 4.087
     - 0.007
     - 4.094
     - 1.5%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 2.431
     - 0.007
     - 2.438
     - 0.9%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 134.675
     - 4.125
     - 138.800
     - 51.8%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 13.873
     - 0.387
     - 14.260
     - 5.3%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 102.362
     - 0.000
     - 102.362
     - 38.2%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **267.850**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.070 mW.

Workload
--------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Lane unit at work
     - Share of clk_core cycles
     - Valid flag
   * - Lane clock gate open
     - 0.862
     - ``u_clock_gate`` enable (gated pulses in 0.862 of cycles)
   * - Record register
     - 0.716
     - ``tag_q[0][2]``
   * - Phase offset, gain, coefficients
     - 0.716
     - ``tag_q[1][2]``
   * - CORDIC
     - 0.716
     - ``tag_q[4][2]``
   * - Delay filter
     - 0.716
     - ``tag_q[10][2]``
   * - Path MAC
     - 0.716
     - ``u_path_mac.valid_q[0]``
   * - Output FIFO, write side
     - 0.045
     - ``u_output_fifo.write_q``

The workload lasts 11143.6 ns, 12536 clk_core cycles, in which the lane takes 8977 records and writes 561 samples (16.00 records a sample).

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Reads per cycle, all
     - Writes per cycle, all
     - Reads per cycle, each
     - Writes per cycle, each
   * - fakeram7_256x32
     - 32
     - 22.914
     - 0.358
     - 0.716
     - 0.0112
   * - fakeregfile_32x46
     - 3
     - 2.148
     - 1.436
     - 0.716
     - 0.4787
   * - ``u_delay_file``
     - 1
     - 0.716
     - 0.717
     - 0.716
     - 0.7174
   * - ``u_phase_file``
     - 1
     - 0.716
     - 0.717
     - 0.716
     - 0.7174
   * - ``u_rate_file``
     - 1
     - 0.716
     - 0.001
     - 0.716
     - 0.0013

The top's clock gates and the share of the workload's cycles in which each is enabled:

.. list-table::
   :header-rows: 1
   :widths: 60 10 30

   * - Top clock gate
     - Count
     - Enable duty
   * - ``gen_carrier[k].u_history.gen_bank[b].u_bank.u_clock_gate``
     - 32
     - 0.727
   * - ``gen_carrier[k].u_history.u_stage_gate``
     - 8
     - 0.045
   * - ``gen_carrier[k].u_history.u_write_data_gate``
     - 8
     - 0.045
   * - ``gen_carrier[k].u_input_buffer.u_storage_gate``
     - 8
     - 0.208
   * - ``u_clock_core.u_func_gate``
     - 1
     - 1.000
   * - ``u_clock_host.u_func_gate``
     - 1
     - 1.000
   * - ``u_clock_sample.u_func_gate``
     - 1
     - 1.000
   * - ``u_core_regs.u_config_gate``
     - 1
     - 0.048
   * - ``u_core_regs.u_request_gate``
     - 1
     - 0.004
   * - ``u_host_bridge.u_request_gate``
     - 1
     - 0.028
   * - ``u_host_bridge.u_response_gate``
     - 1
     - 0.004
   * - ``u_path_engine.u_<file>_file.u_read_gate``
     - 3
     - 0.716
   * - ``u_path_engine.u_<file>_file.u_write_gate``
     - 3
     - 0.001 to 0.717
   * - ``u_path_engine.u_host_data_gate``
     - 1
     - 0.000

Measurement
-----------

The sign-off command's power check runs the workload on each level's final netlist, with the
parasitics that it extracts at TT, the SDC's loads and drivers, and every pin's activity from the
simulation (100% of pins annotated). Glitches are not counted. The lane's activity is that of
``u_lane_0`` in the top's bench, and the top simulates its lanes as RTL. We ran the check on the
handed-off layouts of commit 1cd05bb at both levels with ``make power-signoff``, and wrote the
tables with ``make power-groups``. The 1.2 base's figures come from the same commands on commit
89a9837 (runs/23).

* ``power/instances.tsv`` gives each instance's internal, switching and leakage power. The
  groups use the command's own classes from ``power/clocks.log``: the clock network is every cell
  whose output carries a clock, and the registers are the timer's registers. Every group adds up
  to the report's figure within 0.1%, or the script stops.
* Leakage is split by the cell name's suffix (``_L``, ``_R``, ``_SL``).
* The registers' clock-pin power is not in the table. ``scripts/power_registers.tcl`` loads the
  same libraries, database, parasitics, port loads and activity file in an OpenROAD session, holds
  every register pin but the clock still at its measured duty, and takes each register's internal
  power again. What remains is the clock pin's internal power. The same session writes every
  cell's connections for the unit split.
* Memory accesses come from the enable pins' duties in the activity file: a bank's read is
  ``ce_in`` high with ``we_in`` low, and a register file's are ``ren_in`` and ``wen_in``. The unit
  shares are the duties of each unit's valid flag.
* ``scripts/power_groups.py`` writes every table above from the two run folders, and stops on a
  missing file, column or figure, or a line that it cannot read (``make test-power-groups``).

Estimates
~~~~~~~~~

The memories have typical-only abstract views. Their Liberty charges 1.345 pJ on each edge of
each clock pin (3.03 mW a clock pin at 1.125 GHz), whatever the enables do, plus 0.13 mW of
leakage, and ``power.macro_mw`` adds a fixed figure. The memory rows, the top's total, the
memory clock gates' saving and the memories' rows among the blocks are estimates.
The lane and the top's own cells have no such part.

Not built
---------

Of the recovery measures that the 1.2 base's figures named, these were not built:

* Operand isolation of the lane's datapath. With the stages gated, a stage's registers hold in a
  cycle without a record, so its logic does not switch then either.
* Threshold-voltage recovery on paths with slack: all standard-cell leakage is 0.36 mW on the
  chip at TT.
* Smaller repair buffers: the lane's 714 repair buffers draw 0.66 mW, almost all of it the
  switching of the nets that they drive, which a smaller buffer does not change.
