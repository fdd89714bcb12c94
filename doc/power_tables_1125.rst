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
     - 405
     - 1.404
     - 1.946
     - 0.000
     - 3.351
     - 1.3%
   * - Clock gates
     - 70
     - 0.219
     - 0.388
     - 0.000
     - 0.608
     - 0.2%
   * - Register clock pins
     - 
     - 3.471
     - 0.000
     - 0.000
     - 3.471
     - 1.3%
   * - Registers, data
     - 5925
     - 0.601
     - 0.210
     - 0.000
     - 0.811
     - 0.3%
   * - Combinational logic
     - 31084
     - 1.310
     - 2.230
     - 0.000
     - 3.540
     - 1.3%
   * - fakeram7_256x32 (estimate)
     - 32
     - 134.472
     - 0.188
     - 4.125
     - 138.785
     - 51.9%
   * - fakeregfile_32x46 (estimate)
     - 3
     - 13.852
     - 0.023
     - 0.387
     - 14.262
     - 5.3%
   * - Lanes (the lane's own run)
     - 8
     - 102.362
     - 0.000
     - 0.000
     - 102.362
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
     - 0.019
     - 0.019
     - 0.0%
   * - Clock network (the first three rows)
     - 
     - 
     - 
     - 
     - 7.429
     - 2.8%
   * - Total
     - 
     - 
     - 
     - 
     - **267.230**
     - 100%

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
     - 0.077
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
     - 3768
     - 0.244
   * - Repair buffers and inverters (rebuffer*, split*)
     - 9358
     - 1.972
   * - Slew and load buffers (load_slew*, max_length*, wire*)
     - 3148
     - 0.598
   * - Port buffers (input*, output*, port_buffer*)
     - 389
     - 0.016
   * - Gates remapped by repair (remap*)
     - 123
     - 0.019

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
     - 0.224
     - 0.011
     - 1.190
     - 0.4%
   * - History address and write data
     - 912
     - 0.551
     - 0.170
     - 0.655
     - 0.003
     - 1.379
     - 0.5%
   * - Path engine
     - 1074
     - 1.343
     - 0.599
     - 0.684
     - 0.004
     - 2.630
     - 1.0%
   * - Host bridge and registers
     - 1003
     - 0.478
     - 0.001
     - 0.011
     - 0.004
     - 0.494
     - 0.2%
   * - Clock controllers, resets, strobe
     - 62
     - 0.070
     - 0.001
     - 0.024
     - 0.001
     - 0.096
     - 0.0%
   * - Spare cells
     - 96
     - 0.114
     - 0.000
     - 0.000
     - 0.000
     - 0.114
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
     - 3.960
     - 0.007
     - 3.966
     - 1.5%
   * - Top logic into the lanes
     - 0
     - 0.000
     - 0.000
     - 1.941
     - 0.010
     - 1.951
     - 0.7%
   * - fakeram7_256x32 (estimate)
     - 0
     - 0.000
     - 0.000
     - 134.660
     - 4.125
     - 138.785
     - 51.9%
   * - fakeregfile_32x46 (estimate)
     - 0
     - 0.000
     - 0.000
     - 13.875
     - 0.387
     - 14.262
     - 5.3%
   * - Lanes (the lane's own run)
     - 0
     - 0.000
     - 0.000
     - 102.362
     - 0.000
     - 102.362
     - 38.3%
   * - Total
     - 
     - 
     - 
     - 
     - 
     - **267.229**
     - 100%

Logic in the fan-in of more than one unit is shared out evenly among them: 0.057 mW.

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
