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
     - 224
     - 0.541
     - 1.110
     - 0.000
     - 1.651
     - 14.0%
   * - Clock gates
     - 27
     - 0.088
     - 0.121
     - 0.000
     - 0.209
     - 1.8%
   * - Register clock pins
     - 
     - 3.324
     - 0.000
     - 0.000
     - 3.324
     - 28.2%
   * - Registers, data
     - 3748
     - 1.322
     - 0.622
     - 0.000
     - 1.944
     - 16.5%
   * - Combinational logic
     - 31504
     - 1.431
     - 3.191
     - 0.000
     - 4.622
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
     - 5.184
     - 44.0%
   * - Total
     - 
     - 
     - 
     - 
     - **11.773**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 90
     - 0.084
   * - Other registers
     - 3658
     - 3.241

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins, largest ten by name
     - Registers
     - Power (mW)
   * - ``u_phase_offset.term_q[*][*]``
     - 216
     - 0.215
   * - ``u_cordic.x_q[*][*]``
     - 196
     - 0.183
   * - ``u_cordic.y_q[*][*]``
     - 196
     - 0.182
   * - ``u_cordic.z_q[*][*]``
     - 175
     - 0.156
   * - ``u_path_mac.real_q[*][*]``
     - 144
     - 0.133
   * - ``u_fd_filter.hist_q[*]``
     - 128
     - 0.124
   * - ``u_path_mac.high_q[*][*]``
     - 108
     - 0.101
   * - ``u_path_mac.low_q[*][*]``
     - 108
     - 0.101
   * - ``u_fd_filter.high_q_q[*][*]``
     - 104
     - 0.099
   * - ``u_fd_filter.high_i_q[*][*]``
     - 104
     - 0.098

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 1532
     - 0.125
   * - Repair buffers and inverters (rebuffer*, split*)
     - 660
     - 0.475
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 6
     - 0.000
   * - Port buffers (input*, output*, port_buffer*)
     - 281
     - 0.059
   * - Gates remapped by repair (remap*)
     - 54
     - 0.014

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
     - 0.460
     - 1.103
     - 0.004
     - 2.151
     - 18.3%
   * - Delay filter and coefficients
     - 1515
     - 1.413
     - 1.004
     - 2.160
     - 0.009
     - 4.586
     - 39.0%
   * - Path MAC
     - 522
     - 0.489
     - 0.275
     - 0.845
     - 0.003
     - 1.612
     - 13.7%
   * - Phase offset
     - 374
     - 0.364
     - 0.061
     - 0.385
     - 0.003
     - 0.813
     - 6.9%
   * - Gain
     - 76
     - 0.069
     - 0.050
     - 0.060
     - 0.000
     - 0.179
     - 1.5%
   * - Pipe delays
     - 60
     - 0.077
     - 0.020
     - 0.007
     - 0.000
     - 0.104
     - 0.9%
   * - Output FIFO
     - 372
     - 0.063
     - 0.012
     - 0.016
     - 0.000
     - 0.090
     - 0.8%
   * - Record register
     - 112
     - 0.160
     - 0.063
     - 0.043
     - 0.001
     - 0.267
     - 2.3%
   * - Clock gate control
     - 7
     - 0.010
     - 0.001
     - 0.002
     - 0.000
     - 0.014
     - 0.1%
   * - Spare cells
     - 72
     - 0.094
     - 0.000
     - 0.000
     - 0.000
     - 0.094
     - 0.8%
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
     - 1.860
     - 0.002
     - 1.862
     - 15.8%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **11.773**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.078 mW.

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
     - 394
     - 1.531
     - 2.059
     - 0.000
     - 3.589
     - 1.4%
   * - Clock gates
     - 70
     - 0.233
     - 0.389
     - 0.000
     - 0.622
     - 0.2%
   * - Register clock pins
     - 
     - 3.687
     - 0.000
     - 0.000
     - 3.687
     - 1.4%
   * - Registers, data
     - 5933
     - 0.601
     - 0.215
     - 0.000
     - 0.816
     - 0.3%
   * - Combinational logic
     - 32226
     - 1.370
     - 2.244
     - 0.000
     - 3.614
     - 1.4%
   * - fakeram7_256x32 (estimate)
     - 32
     - 134.549
     - 0.197
     - 4.125
     - 138.871
     - 53.5%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 13.864
     - 0.020
     - 0.387
     - 14.271
     - 5.5%
   * - Lanes (the lane's own run)
     - 8
     - 94.184
     - 0.000
     - 0.000
     - 94.184
     - 36.3%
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
     - 0.035
     - 0.035
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 7.899
     - 3.0%
   * - Total
     - 
     - 
     - 
     - 
     - **259.712**
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Register clock pins by kind
     - Registers
     - Power (mW)
   * - Registers with a load enable
     - 3469
     - 1.282
   * - Other registers
     - 2464
     - 2.406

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
     - 0.352
   * - ``u_ahb_regs.staged_freq[*]``
     - 272
     - 0.135
   * - ``gen_carrier[*].u_input_buffer.debt[*]``
     - 80
     - 0.120
   * - ``gen_carrier[*].u_input_buffer.storage[*][*]``
     - 2048
     - 0.120
   * - ``u_path_engine.line_base[*][*]``
     - 60
     - 0.082
   * - ``u_core_regs.core_resp_rdata[*]``
     - 46
     - 0.069
   * - ``u_host_bridge.core_req_wdata[*]``
     - 46
     - 0.068
   * - ``u_path_engine.write_rate_data[*]``
     - 46
     - 0.068
   * - ``u_path_engine.tap_limit[*][*]``
     - 48
     - 0.067

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells added by the layout
     - Instances
     - Power (mW)
   * - Hold buffers (hold*)
     - 3666
     - 0.169
   * - Repair buffers and inverters (rebuffer*, split*)
     - 9523
     - 1.965
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 4065
     - 0.835
   * - Port buffers (input*, output*, port_buffer*)
     - 384
     - 0.016
   * - Gates remapped by repair (remap*)
     - 277
     - 0.012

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
     - 0.963
     - 0.040
     - 0.243
     - 0.019
     - 1.266
     - 0.5%
   * - History address and write data
     - 912
     - 0.585
     - 0.173
     - 0.678
     - 0.005
     - 1.441
     - 0.6%
   * - Path engine
     - 1077
     - 1.438
     - 0.601
     - 0.649
     - 0.004
     - 2.691
     - 1.0%
   * - Host bridge and registers
     - 1005
     - 0.495
     - 0.001
     - 0.024
     - 0.005
     - 0.526
     - 0.2%
   * - Clock controllers, resets, strobe
     - 65
     - 0.079
     - 0.001
     - 0.021
     - 0.002
     - 0.102
     - 0.0%
   * - Spare cells
     - 96
     - 0.128
     - 0.000
     - 0.000
     - 0.000
     - 0.128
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
     - 4.212
     - 0.007
     - 4.219
     - 1.6%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 1.998
     - 0.016
     - 2.014
     - 0.8%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 134.746
     - 4.125
     - 138.871
     - 53.5%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 13.884
     - 0.387
     - 14.271
     - 5.5%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 94.184
     - 0.000
     - 94.184
     - 36.3%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **259.712**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.053 mW.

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
