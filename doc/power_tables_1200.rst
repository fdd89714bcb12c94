Power by group and unit, runs/51. Written by ``scripts/power_groups.py``.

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
     - 250
     - 0.560
     - 1.099
     - 0.000
     - 1.659
     - 14.1%
   * - Clock gates
     - 27
     - 0.084
     - 0.123
     - 0.000
     - 0.206
     - 1.8%
   * - Register clock pins
     - 
     - 3.271
     - 0.000
     - 0.000
     - 3.271
     - 27.9%
   * - Registers, data
     - 3748
     - 1.321
     - 0.647
     - 0.000
     - 1.968
     - 16.8%
   * - Combinational logic
     - 31309
     - 1.434
     - 3.177
     - 0.000
     - 4.611
     - 39.3%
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
     - 0.001
     - 0.001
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
     - 5.137
     - 43.8%
   * - Total
     - 
     - 
     - 
     - 
     - **11.740**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 90
     - 0.075
   * - Other registers
     - 3658
     - 3.196

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``u_phase_offset.term_q[*][*]``
     - 216
     - 0.214
   * - ``u_cordic.x_q[*][*]``
     - 196
     - 0.183
   * - ``u_cordic.y_q[*][*]``
     - 196
     - 0.183
   * - ``u_cordic.z_q[*][*]``
     - 175
     - 0.156
   * - ``u_path_mac.real_q[*][*]``
     - 144
     - 0.133
   * - ``u_fd_filter.hist_q[*]``
     - 128
     - 0.122
   * - ``u_path_mac.low_q[*][*]``
     - 108
     - 0.101
   * - ``u_path_mac.high_q[*][*]``
     - 108
     - 0.101
   * - ``u_fd_filter.low_i_q[*][*]``
     - 104
     - 0.099
   * - ``u_fd_filter.low_q_q[*][*]``
     - 104
     - 0.098

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 1341
     - 0.115
   * - Repair buffers and inverters (rebuffer*, split*)
     - 513
     - 0.436
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 8
     - 0.000
   * - Port buffers (input*, output*, port_buffer*)
     - 284
     - 0.061
   * - Gates remapped by repair (remap*)
     - 143
     - 0.026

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
     - 0.466
     - 1.096
     - 0.004
     - 2.151
     - 18.3%
   * - Delay filter and coefficients
     - 1515
     - 1.410
     - 1.014
     - 2.143
     - 0.009
     - 4.577
     - 39.0%
   * - Path MAC
     - 522
     - 0.486
     - 0.278
     - 0.849
     - 0.003
     - 1.617
     - 13.8%
   * - Phase offset
     - 374
     - 0.364
     - 0.061
     - 0.391
     - 0.002
     - 0.819
     - 7.0%
   * - Gain
     - 76
     - 0.069
     - 0.051
     - 0.063
     - 0.000
     - 0.183
     - 1.6%
   * - Pipe delays
     - 60
     - 0.069
     - 0.020
     - 0.007
     - 0.000
     - 0.096
     - 0.8%
   * - Output FIFO
     - 372
     - 0.058
     - 0.012
     - 0.014
     - 0.000
     - 0.083
     - 0.7%
   * - Record register
     - 112
     - 0.137
     - 0.064
     - 0.045
     - 0.001
     - 0.247
     - 2.1%
   * - Clock gate control
     - 7
     - 0.010
     - 0.001
     - 0.003
     - 0.000
     - 0.014
     - 0.1%
   * - Spare cells
     - 72
     - 0.083
     - 0.000
     - 0.000
     - 0.000
     - 0.083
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
     - 1.866
     - 0.002
     - 1.868
     - 15.9%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **11.739**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.047 mW.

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
     - 494
     - 1.937
     - 2.198
     - 0.000
     - 4.135
     - 1.6%
   * - Clock gates
     - 70
     - 0.248
     - 0.344
     - 0.000
     - 0.592
     - 0.2%
   * - Register clock pins
     - 
     - 3.679
     - 0.000
     - 0.000
     - 3.679
     - 1.4%
   * - Registers, data
     - 5925
     - 0.601
     - 0.213
     - 0.000
     - 0.814
     - 0.3%
   * - Combinational logic
     - 31907
     - 1.314
     - 2.128
     - 0.000
     - 3.443
     - 1.3%
   * - fakeram7_256x32 (estimate)
     - 32
     - 134.549
     - 0.201
     - 4.125
     - 138.875
     - 53.5%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 13.864
     - 0.024
     - 0.387
     - 14.275
     - 5.5%
   * - Lanes (the lane's own run)
     - 8
     - 93.917
     - 0.000
     - 0.000
     - 93.917
     - 36.2%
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
     - 0.026
     - 0.026
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 8.405
     - 3.2%
   * - Total
     - 
     - 
     - 
     - 
     - **259.777**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 3467
     - 1.282
   * - Other registers
     - 2458
     - 2.397

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``gen_carrier[*].u_history.copy_address[*][*]``
     - 256
     - 0.353
   * - ``gen_carrier[*].u_input_buffer.sample[*]``
     - 256
     - 0.353
   * - ``u_ahb_regs.staged_freq[*]``
     - 272
     - 0.135
   * - ``gen_carrier[*].u_input_buffer.debt[*]``
     - 80
     - 0.121
   * - ``gen_carrier[*].u_input_buffer.storage[*][*]``
     - 2048
     - 0.120
   * - ``u_path_engine.line_base[*][*]``
     - 60
     - 0.082
   * - ``u_core_regs.core_resp_rdata[*]``
     - 46
     - 0.069
   * - ``u_path_engine.write_rate_data[*]``
     - 46
     - 0.068
   * - ``u_host_bridge.core_req_wdata[*]``
     - 46
     - 0.068
   * - ``u_path_engine.tap_limit[*][*]``
     - 48
     - 0.068

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 4574
     - 0.294
   * - Repair buffers and inverters (rebuffer*, split*)
     - 8991
     - 1.741
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 3504
     - 0.703
   * - Port buffers (input*, output*, port_buffer*)
     - 391
     - 0.016
   * - Gates remapped by repair (remap*)
     - 116
     - 0.015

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
     - 0.966
     - 0.040
     - 0.231
     - 0.015
     - 1.252
     - 0.5%
   * - History address and write data
     - 912
     - 0.586
     - 0.171
     - 0.651
     - 0.004
     - 1.412
     - 0.5%
   * - Path engine
     - 1074
     - 1.434
     - 0.601
     - 0.707
     - 0.004
     - 2.746
     - 1.1%
   * - Host bridge and registers
     - 1003
     - 0.494
     - 0.001
     - 0.018
     - 0.005
     - 0.518
     - 0.2%
   * - Clock controllers, resets, strobe
     - 62
     - 0.074
     - 0.001
     - 0.022
     - 0.001
     - 0.097
     - 0.0%
   * - Spare cells
     - 96
     - 0.124
     - 0.000
     - 0.000
     - 0.000
     - 0.125
     - 0.0%
   * - Scan lockup
     - 2
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - Clock tree and gates
     - 0
     - 0.000
     - 0.000
     - 4.728
     - 0.007
     - 4.735
     - 1.8%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 1.812
     - 0.013
     - 1.825
     - 0.7%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 134.750
     - 4.125
     - 138.875
     - 53.5%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 13.888
     - 0.387
     - 14.275
     - 5.5%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 93.917
     - 0.000
     - 93.917
     - 36.2%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **259.776**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.060 mW.

Workload
~~~~~~~~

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
     - 0.672
     - ``tag_q[0][2]``
   * - Phase offset, gain, coefficients
     - 0.672
     - ``tag_q[1][2]``
   * - CORDIC
     - 0.672
     - ``tag_q[4][2]``
   * - Delay filter
     - 0.672
     - ``tag_q[10][2]``
   * - Path MAC
     - 0.672
     - ``u_path_mac.valid_q[0]``
   * - Output FIFO, write side
     - 0.042
     - ``u_output_fifo.write_q``

The workload lasts 11131.4 ns, 13358 clk_core cycles, in which the lane takes 8972 records and writes 561 samples (15.99 records a sample).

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
     - 21.495
     - 0.336
     - 0.672
     - 0.0105
   * - fakeregfile_32x46
     - 3
     - 2.015
     - 1.347
     - 0.672
     - 0.4490
   * - ``u_delay_file``
     - 1
     - 0.672
     - 0.673
     - 0.672
     - 0.6729
   * - ``u_phase_file``
     - 1
     - 0.672
     - 0.673
     - 0.672
     - 0.6729
   * - ``u_rate_file``
     - 1
     - 0.672
     - 0.001
     - 0.672
     - 0.0012

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Top clock gate
     - Enable duty
   * - gen_carrier[0].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[0].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[0].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[0].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[0].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[0].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[0].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[1].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[1].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[1].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[1].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[1].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[1].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[1].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[2].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[2].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[2].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[2].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[2].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[2].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[2].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[3].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[3].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[3].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[3].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[3].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[3].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[3].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[4].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[4].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[4].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[4].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[4].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[4].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[4].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[5].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[5].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[5].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[5].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[5].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[5].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[5].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[6].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[6].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[6].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[6].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[6].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[6].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[6].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - gen_carrier[7].u_history.gen_bank[0].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[7].u_history.gen_bank[1].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[7].u_history.gen_bank[2].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[7].u_history.gen_bank[3].u_bank.u_clock_gate.u_icg
     - 0.682
   * - gen_carrier[7].u_history.u_stage_gate.u_icg
     - 0.042
   * - gen_carrier[7].u_history.u_write_data_gate.u_icg
     - 0.042
   * - gen_carrier[7].u_input_buffer.u_storage_gate.u_icg
     - 0.208
   * - u_clock_core.u_func_gate.u_icg
     - 1.000
   * - u_clock_host.u_func_gate.u_icg
     - 1.000
   * - u_clock_sample.u_func_gate.u_icg
     - 1.000
   * - u_core_regs.u_config_gate.u_icg
     - 0.045
   * - u_core_regs.u_request_gate.u_icg
     - 0.004
   * - u_host_bridge.u_request_gate.u_icg
     - 0.028
   * - u_host_bridge.u_response_gate.u_icg
     - 0.004
   * - u_path_engine.u_delay_file.u_read_gate.u_icg
     - 0.672
   * - u_path_engine.u_delay_file.u_write_gate.u_icg
     - 0.673
   * - u_path_engine.u_host_data_gate.u_icg
     - 0.000
   * - u_path_engine.u_phase_file.u_read_gate.u_icg
     - 0.672
   * - u_path_engine.u_phase_file.u_write_gate.u_icg
     - 0.673
   * - u_path_engine.u_rate_file.u_read_gate.u_icg
     - 0.672
   * - u_path_engine.u_rate_file.u_write_gate.u_icg
     - 0.001
