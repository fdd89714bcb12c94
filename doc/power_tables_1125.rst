Power by group and unit, runs/61. Written by ``scripts/power_groups.py``.

Lane by group
~~~~~~~~~~~~~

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
     - 222
     - 0.514
     - 1.073
     - 0.000
     - 1.588
     - 12.4%
   * - Clock gates
     - 27
     - 0.088
     - 0.116
     - 0.000
     - 0.203
     - 1.6%
   * - Register clock pins
     - 
     - 3.285
     - 0.000
     - 0.000
     - 3.285
     - 25.7%
   * - Registers, data
     - 3748
     - 1.307
     - 0.673
     - 0.000
     - 1.980
     - 15.5%
   * - Combinational logic
     - 26374
     - 2.218
     - 3.498
     - 0.000
     - 5.716
     - 44.7%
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
     - 0.012
     - 0.012
     - 0.1%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 5.077
     - 39.7%
   * - Total
     - 
     - 
     - 
     - 
     - **12.797**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 90
     - 0.079
   * - Other registers
     - 3658
     - 3.206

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
     - 0.183
   * - ``u_cordic.y_q[*][*]``
     - 196
     - 0.183
   * - ``u_cordic.z_q[*][*]``
     - 175
     - 0.155
   * - ``u_path_mac.real_q[*][*]``
     - 144
     - 0.133
   * - ``u_fd_filter.hist_q[*]``
     - 128
     - 0.122
   * - ``u_path_mac.high_q[*][*]``
     - 108
     - 0.101
   * - ``u_path_mac.low_q[*][*]``
     - 108
     - 0.101
   * - ``u_fd_filter.low_i_q[*][*]``
     - 104
     - 0.098
   * - ``u_fd_filter.high_i_q[*][*]``
     - 104
     - 0.097

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 1373
     - 0.112
   * - Repair buffers and inverters (rebuffer*, split*)
     - 801
     - 0.632
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 6
     - 0.000
   * - Port buffers (input*, output*, port_buffer*)
     - 284
     - 0.061
   * - Gates remapped by repair (remap*)
     - 1106
     - 0.112

Lane by unit
~~~~~~~~~~~~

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
     - 0.585
     - 0.494
     - 1.449
     - 0.006
     - 2.533
     - 19.8%
   * - Delay filter and coefficients
     - 1515
     - 1.403
     - 0.988
     - 2.631
     - 0.009
     - 5.031
     - 39.3%
   * - Path MAC
     - 522
     - 0.486
     - 0.286
     - 1.031
     - 0.004
     - 1.807
     - 14.1%
   * - Phase offset
     - 374
     - 0.361
     - 0.065
     - 0.459
     - 0.002
     - 0.886
     - 6.9%
   * - Gain
     - 76
     - 0.069
     - 0.051
     - 0.073
     - 0.000
     - 0.193
     - 1.5%
   * - Pipe delays
     - 60
     - 0.073
     - 0.019
     - 0.008
     - 0.000
     - 0.101
     - 0.8%
   * - Output FIFO
     - 372
     - 0.060
     - 0.012
     - 0.018
     - 0.000
     - 0.091
     - 0.7%
   * - Record register
     - 112
     - 0.150
     - 0.065
     - 0.043
     - 0.001
     - 0.259
     - 2.0%
   * - Clock gate control
     - 7
     - 0.010
     - 0.001
     - 0.003
     - 0.000
     - 0.013
     - 0.1%
   * - Spare cells
     - 72
     - 0.088
     - 0.000
     - 0.000
     - 0.000
     - 0.088
     - 0.7%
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
     - 1.791
     - 0.002
     - 1.793
     - 14.0%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **12.796**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.072 mW.

Top by group
~~~~~~~~~~~~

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
     - 1.428
     - 1.919
     - 0.000
     - 3.347
     - 1.3%
   * - Clock gates
     - 70
     - 0.223
     - 0.387
     - 0.000
     - 0.610
     - 0.2%
   * - Register clock pins
     - 
     - 3.485
     - 0.000
     - 0.000
     - 3.485
     - 1.3%
   * - Registers, data
     - 5933
     - 0.602
     - 0.211
     - 0.000
     - 0.812
     - 0.3%
   * - Combinational logic
     - 31510
     - 1.252
     - 2.259
     - 0.000
     - 3.510
     - 1.3%
   * - fakeram7_256x32 (estimate)
     - 32
     - 134.472
     - 0.196
     - 4.125
     - 138.793
     - 51.9%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 13.852
     - 0.021
     - 0.387
     - 14.259
     - 5.3%
   * - Lanes (the lane's own run)
     - 8
     - 102.374
     - 0.000
     - 0.000
     - 102.374
     - 38.3%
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
     - 0.025
     - 0.025
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 7.442
     - 2.8%
   * - Total
     - 
     - 
     - 
     - 
     - **267.237**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 3469
     - 1.226
   * - Other registers
     - 2464
     - 2.259

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``gen_carrier[*].u_input_buffer.sample[*]``
     - 256
     - 0.331
   * - ``gen_carrier[*].u_history.copy_address[*][*]``
     - 256
     - 0.331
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
   * - ``u_path_engine.write_rate_data[*]``
     - 46
     - 0.064
   * - ``u_host_bridge.core_req_wdata[*]``
     - 46
     - 0.064
   * - ``u_path_engine.tap_limit[*][*]``
     - 48
     - 0.064

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 3562
     - 0.183
   * - Repair buffers and inverters (rebuffer*, split*)
     - 9707
     - 2.041
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 3147
     - 0.604
   * - Port buffers (input*, output*, port_buffer*)
     - 386
     - 0.016
   * - Gates remapped by repair (remap*)
     - 87
     - 0.004

Top by block
~~~~~~~~~~~~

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
     - 0.915
     - 0.040
     - 0.222
     - 0.012
     - 1.190
     - 0.4%
   * - History address and write data
     - 912
     - 0.551
     - 0.169
     - 0.664
     - 0.004
     - 1.388
     - 0.5%
   * - Path engine
     - 1077
     - 1.354
     - 0.601
     - 0.666
     - 0.004
     - 2.625
     - 1.0%
   * - Host bridge and registers
     - 1005
     - 0.480
     - 0.001
     - 0.013
     - 0.005
     - 0.499
     - 0.2%
   * - Clock controllers, resets, strobe
     - 65
     - 0.074
     - 0.001
     - 0.021
     - 0.001
     - 0.097
     - 0.0%
   * - Spare cells
     - 96
     - 0.110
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
     - 3.958
     - 0.006
     - 3.964
     - 1.5%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 1.922
     - 0.015
     - 1.937
     - 0.7%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 134.668
     - 4.125
     - 138.793
     - 51.9%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 13.873
     - 0.387
     - 14.259
     - 5.3%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 102.374
     - 0.000
     - 102.374
     - 38.3%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **267.237**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.068 mW.

Workload
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Lane unit at work
     - Share of clk_core cycles
     - Valid flag
   * - Lane clock gate open
     - 1.000
     - ``u_clock_gate`` enable (gated pulses in 1.000 of cycles)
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

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top clock gate
     - Enable duty
   * - gen_carrier[0].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[0].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[0].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[0].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[0].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[0].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[0].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[1].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[1].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[1].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[1].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[1].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[1].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[1].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[2].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[2].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[2].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[2].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[2].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[2].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[2].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[3].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[3].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[3].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[3].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[3].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[3].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[3].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[4].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[4].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[4].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[4].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[4].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[4].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[4].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[5].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[5].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[5].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[5].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[5].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[5].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[5].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[6].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[6].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[6].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[6].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[6].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[6].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[6].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[7].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[7].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[7].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[7].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.727
   * - gen_carrier[7].u_history.u_stage_gate.u_icg
     - 0.045
   * - gen_carrier[7].u_history.u_write_data_gate.u_icg
     - 0.045
   * - gen_carrier[7].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - u_clock_core.u_func_gate.u_icg
     - 1.000
   * - u_clock_host.u_func_gate.u_icg
     - 1.000
   * - u_clock_sample.u_func_gate.u_icg
     - 1.000
   * - u_core_regs.u_config_gate.u_icg
     - 0.048
   * - u_core_regs.u_request_gate.u_icg
     - 0.004
   * - u_host_bridge.u_request_gate.u_icg
     - 0.028
   * - u_host_bridge.u_response_gate.u_icg
     - 0.004
   * - u_path_engine.u_delay_file.u_read_gate.u_icg
     - 0.716
   * - u_path_engine.u_delay_file.u_write_gate.u_icg
     - 0.717
   * - u_path_engine.u_host_data_gate.u_icg
     - 0.000
   * - u_path_engine.u_phase_file.u_read_gate.u_icg
     - 0.716
   * - u_path_engine.u_phase_file.u_write_gate.u_icg
     - 0.717
   * - u_path_engine.u_rate_file.u_read_gate.u_icg
     - 0.716
   * - u_path_engine.u_rate_file.u_write_gate.u_icg
     - 0.001
