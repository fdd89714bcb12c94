Power
=====

Zomba-FE draws 312.4 mW at TT in the bench's workload (runs/23). The 32 history banks and the
three path-state register files take 186.7 mW of it, 59.8%, and that figure rests on the
memories' abstract models, so it is an estimate. The eight lanes take 112.5 mW (14.06 mW each,
36.0%), and the top's own cells 13.1 mW (4.2%). Release 1.1 drew 311.98 mW and its lane 14.03 mW
(runs/17).

Within a lane, 41% of the power is the clock network. The registers' clock pins alone take
4.19 mW, because the lane's gate is open in 86.2% of the workload's cycles while each pipeline
stage holds a record in only 71.6% of them. The combinational logic takes 6.23 mW and is mostly
switching. The delay filter and its coefficients are the largest unit (5.59 mW), then the CORDIC
(2.79 mW) and the path MAC (1.99 mW). Leakage is small at TT, 0.04 mW a lane.

At the top, the memories' models charge every clock edge whether the memory is enabled or not,
and the limits add a fixed 2.0 mW to each bank and 1.0 mW to each register file. Every bank is
enabled in 72.7% of the cycles, and the history reads 16 paths from all four banks of a carrier
for each sample.

Lane
----

Groups
~~~~~~

The clock network is the tree's buffers and inverters, the clock gate and the registers' clock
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
     - 79
     - 0.420
     - 1.150
     - 0.000
     - 1.570
     - 11.2%
   * - Clock gates
     - 1
     - 0.002
     - 0.001
     - 0.000
     - 0.003
     - 0.0%
   * - Register clock pins
     - 
     - 4.193
     - 0.000
     - 0.000
     - 4.193
     - 29.8%
   * - Registers, data
     - 3740
     - 1.321
     - 0.702
     - 0.000
     - 2.023
     - 14.4%
   * - Combinational logic
     - 25482
     - 2.492
     - 3.740
     - 0.000
     - 6.232
     - 44.3%
   * - Leakage, LVT cells
     - 
     - 0.000
     - 0.000
     - 0.010
     - 0.010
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
     - 0.029
     - 0.029
     - 0.2%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 5.767
     - 41.0%
   * - Total
     - 
     - 
     - 
     - 
     - **14.062**
     - 100%

The layout's repair added 799 buffers and inverters (0.760 mW) and 765 hold buffers (0.129 mW).
The ten register names with the most clock-pin power are led by the output FIFO's storage
(256 registers, 0.273 mW), which is written once in every eight samples.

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
     - 0.734
     - 0.513
     - 1.536
     - 0.010
     - 2.793
     - 19.9%
   * - Delay filter and coefficients
     - 1515
     - 1.718
     - 0.998
     - 2.855
     - 0.018
     - 5.588
     - 39.7%
   * - Path MAC
     - 522
     - 0.576
     - 0.276
     - 1.137
     - 0.006
     - 1.994
     - 14.2%
   * - Phase offset
     - 374
     - 0.435
     - 0.066
     - 0.503
     - 0.004
     - 1.009
     - 7.2%
   * - Gain
     - 76
     - 0.083
     - 0.053
     - 0.073
     - 0.000
     - 0.209
     - 1.5%
   * - Pipe delays
     - 60
     - 0.067
     - 0.019
     - 0.003
     - 0.000
     - 0.089
     - 0.6%
   * - Output FIFO
     - 364
     - 0.349
     - 0.022
     - 0.021
     - 0.000
     - 0.393
     - 2.8%
   * - Record register
     - 112
     - 0.139
     - 0.075
     - 0.101
     - 0.002
     - 0.317
     - 2.3%
   * - Clock gate control
     - 7
     - 0.009
     - 0.001
     - 0.001
     - 0.000
     - 0.011
     - 0.1%
   * - Spare cells
     - 72
     - 0.084
     - 0.000
     - 0.000
     - 0.000
     - 0.084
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
     - 1.574
     - 0.000
     - 1.574
     - 11.2%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **14.062**
     - 100%

* Delay filter and coefficients are ``u_fd_filter``, ``u_fd_coeff`` and ``tap_coef_q``.
* Gain is ``u_gain_scale`` and ``magnitude_q``.
* Pipe delays are ``u_bank_delay`` and the tags ``tag_q``.
* Output FIFO is ``u_output_fifo``, ``u_run_sync``, ``fifo_core_run`` and ``fifo_reset_pending``.
* Record register is ``delay_q``, ``bank_q``, ``gain_q``, ``phase_q`` and ``freq_q``.
* Clock gate control is ``enable_q``, ``period_active``, ``drain_count`` and the logic of the
  gate's enable.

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
     - 441
     - 1.807
     - 2.537
     - 0.000
     - 4.343
     - 1.4%
   * - Clock gates
     - 11
     - 0.008
     - 0.006
     - 0.000
     - 0.014
     - 0.0%
   * - Register clock pins
     - 
     - 4.582
     - 0.000
     - 0.000
     - 4.582
     - 1.5%
   * - Registers, data
     - 5920
     - 0.598
     - 0.221
     - 0.000
     - 0.820
     - 0.3%
   * - Combinational logic
     - 32169
     - 1.201
     - 2.123
     - 0.000
     - 3.324
     - 1.1%
   * - fakeram7_256x32 (estimate)
     - 32
     - 160.873
     - 0.181
     - 4.125
     - 165.179
     - 52.9%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 21.160
     - 0.022
     - 0.387
     - 21.569
     - 6.9%
   * - Lanes (the lane's own run)
     - 8
     - 112.497
     - 0.000
     - 0.000
     - 112.497
     - 36.0%
   * - Leakage, LVT cells
     - 
     - 0.000
     - 0.000
     - 0.004
     - 0.004
     - 0.0%
   * - Leakage, RVT cells
     - 
     - 0.000
     - 0.000
     - 0.005
     - 0.005
     - 0.0%
   * - Leakage, SLVT cells
     - 
     - 0.000
     - 0.000
     - 0.021
     - 0.021
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 8.940
     - 2.9%
   * - Total
     - 
     - 
     - 
     - 
     - **312.357**
     - 100%

The memory rows are the Liberty power of each macro plus the limits' ``power.macro_mw``
(2.0 mW a bank, 1.0 mW a register file). The lanes' row is eight times the lane's own run.
The sign-off command's power run of the top gave 199.86 mW while the lane had only a power
run, because it takes a hardened block's power from a whole run of that block. After a whole
lane run on the same layout it counted the lanes itself and gave 312.36 mW, the sum above
(runs/23). Its clock, sequential and combinational figures are the sums of the rows above,
leakage included.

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
     - 0.922
     - 0.041
     - 0.210
     - 0.008
     - 1.180
     - 0.4%
   * - History address and write data
     - 912
     - 1.206
     - 0.180
     - 0.635
     - 0.001
     - 2.022
     - 0.6%
   * - Path engine
     - 1072
     - 1.400
     - 0.598
     - 0.587
     - 0.002
     - 2.587
     - 0.8%
   * - Host bridge and registers
     - 1000
     - 0.923
     - 0.001
     - 0.008
     - 0.002
     - 0.934
     - 0.3%
   * - Clock controllers, resets, strobe
     - 62
     - 0.068
     - 0.001
     - 0.007
     - 0.000
     - 0.076
     - 0.0%
   * - Spare cells
     - 96
     - 0.063
     - 0.000
     - 0.000
     - 0.000
     - 0.063
     - 0.0%
   * - Scan lockup
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - Clock tree and gates
     - 0
     - 0.000
     - 0.000
     - 4.358
     - 0.002
     - 4.360
     - 1.4%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 1.877
     - 0.013
     - 1.890
     - 0.6%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 161.054
     - 4.125
     - 165.179
     - 52.9%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 21.182
     - 0.387
     - 21.569
     - 6.9%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 112.497
     - 0.000
     - 112.497
     - 36.0%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **312.357**
     - 100%

The top's registers with the most clock-pin power load every cycle or almost never:
``u_core_regs.cfg_freq`` (272 registers, 0.366 mW), the history's ``copy_address``,
``write_data`` and ``write_stage`` (256 each, 0.336, 0.335 and 0.334 mW) and the input buffers'
``sample`` (0.323 mW).

Workload
--------

The workload lasts 11,143.6 ns (12,536 clk_core cycles). Lane 0 takes 8,977 records in it and
writes 561 samples, 16 records a sample. The shares are over the whole run, start and
drain included. In the steady stream, 16 paths fill 16 of every 18.31 cycles (0.874), and the
gate, whose drain lasts 20 cycles, stays open between periods.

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

Every pipeline unit works in the same 71.6% of cycles, because a record passes each stage once.
The gate is open in a further 14.6% of the cycles, in which the stages are clocked with no record.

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

A bank is enabled for a read in 0.716 of the cycles and for a write in 0.011, one write for each
sample on one of a carrier's four banks. The delay and phase files are read and written back for
every record. The rate file is written only by the host, so its write clock runs without a write
in 99.9% of the cycles. The top's eight input-buffer storage gates are enabled 20.8% of the time,
and its three functional clock gates are always open in the workload.

Measurement
-----------

The sign-off command's power check runs the workload on each level's final netlist, with the
parasitics that it extracts at TT, the SDC's loads and drivers, and every pin's activity from the
simulation (100% of pins annotated). Glitches are not counted. The lane's activity is that of
``u_lane_0`` in the top's bench, and the top simulates its lanes as RTL. We ran the check on the
handed-off layouts of commit 89a9837 (release 1.1's flow) at both levels with ``make
power-signoff``, and wrote the tables with ``make power-groups``.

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
memory clock-gating saving below and the memories' rows among the blocks are estimates.
The lane and the top's own cells have no such part.

Recovery
--------

Savings are by the figures above, on the chip's 312.4 mW, and none of them has been built.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Measure
     - Saving
     - Cost
   * - Memory clocks gated by their enables (estimate)
     - 33.7 mW (10.8%)
     - 38 clock gates on the macro clock branch, whose MACRO_EARLY offset must be planned and
       trimmed again; the enable taken one stage earlier, from ``hist_read`` and ``hist_write`` and
       the path engine's read and write flags, across the south-to-north stages; the equivalence
       proof must map the new gates
   * - Lane stages clocked only with a record
     - 5.1 to 7.0 mW (1.6% to 2.2%)
     - about 14 gates a lane, each enabled by the tag one stage ahead; a tree rebuilt below the
       gates in a lane already at 60.5% placed utilization (runs/26); the tags' timing to the gate enables; new mutants on the enables
   * - Load enables as clock gates (output FIFO words, configuration registers)
     - 2.9 mW (0.9%)
     - clock gates inferred in synthesis, eight of them on the FIFO's words; the equivalence proof
       must follow the inferred gates; the gated registers move to new branches of the tree
   * - History write data loaded once a sample, address copies with their bank enable
     - 0.7 mW (0.2%)
     - two gates a carrier; the pop-to-write hold becomes a registered enable
   * - Operand isolation of the lane's datapath
     - about 0 (at most 8.4 mW)
     - isolation cells on the critical stages of the CORDIC and the filter
   * - Threshold-voltage recovery on paths with slack
     - at most 0.25 mW (0.1%)
     - setup slack at SS (lane +13.5 ps); a new repair and sign-off
   * - Downsizing clock and repair buffers
     - at most 5.2 mW (1.7%), likely a third of it
     - skew and slew of the tree, setup at SS, hold buffers again

How each saving follows from the figures:

* Memory clocks. The 32 banks' clock pins draw 96.8 mW and are enabled in 72.7% of cycles, so a
  gate saves 26.4 mW. Of the register files' six clock pins, the read clocks and the delay and
  phase write clocks are idle in 28.4% and 28.3% of cycles, and the rate file's write clock in
  99.9%, which gives 7.3 mW. A memory compiler's model would charge an idle cycle far less, so
  this saving is mostly the abstract model's, and it must be measured again with real views.
* Lane stages. The pipeline units' registers draw 3.75 mW on their clock pins while the gate is
  open in 0.862 of cycles and records fill 0.716, so clocking each stage only with a record saves
  0.64 mW a lane. The tree below the new gates, up to 90% of its 1.57 mW, saves up to 0.24 mW
  more. Eight lanes give 5.1 to 7.0 mW. In the steady stream the idle share is 12.6% of cycles
  instead of 16.9%, so the saving there is three quarters of this.
* Load enables. The FIFO's 256 storage registers draw 0.273 mW on their clock pins and load once
  in eight samples, which gives 2.0 mW for eight lanes after the gates' own power. The top's
  host bridge and registers draw 0.92 mW on clock pins and load only on host writes and commits,
  which gives about 0.85 mW.
* History. ``write_stage`` and ``write_data`` (0.669 mW of clock pins) load every cycle to hold a
  sample that is written once in 22 cycles of the workload. ``copy_address`` (0.336 mW) could
  load only with its bank's enable, 72.7% of cycles.
* Operand isolation. In a cycle without a record the lane's inputs hold (the register files and
  banks keep their read data), so each stage reloads the value it already has and its logic does
  not switch. The bound of 1.06 mW a lane assumes that idle cycles switch as busy ones do, which
  this workload's activity cannot separate.
* Threshold voltage. All standard-cell leakage is 0.36 mW on the chip at TT, 0.25 mW of it in
  SLVT cells. Leakage at a hot corner was not measured.
* Downsizing. The clock trees' internal power is 0.42 mW a lane and 1.81 mW at the top, 5.2 mW in
  all; their switching power is the wire and the registers' pins, which a smaller buffer does not
  change. The repair's buffers and inverters draw 0.76 mW a lane, 0.66 mW of it switching.

The memory-clock measure rests on the models. Without it, the other measures together save
9 to 11 mW, about 3% of the chip. The fixed ``power.macro_mw`` (67 mW) and the memories'
leakage (4.5 mW) stay whatever the design does.
