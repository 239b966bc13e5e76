Power of release 1.1
====================

The signed-off power of release 1.1 is 193.06 mW at the typical corner (1.20 V, 25 C), over the steady window of the sign-off bench's workload case (steady_start_ns 107,220 to steady_end_ns 285,012, 22,224 core_clk cycles of 2,048-point lines).
This record splits that figure by unit and by kind of power, ranks the register groups by the clock-pin power they spend on edges where their output does not change, and sets the enable duty of every macro and of the wide register groups beside it.
The duties give, for each clock gate and memory enable that could be added, an estimate of the power it would save.

Runs
----

The split ran on the sign-off run of release 1.1 (commit 0e20353, run folder build/signoff/bfe-eco) with its power table, activity file, routed netlist and figures:
``make power-split POWER_RUN=build/signoff/bfe-eco``, which writes build/power/split.txt.
The duty counters ran on the RTL of commit 6255039, whose sources carry the release 1.1 change, in the sign-off bench's workload case with the internal checks bound in:
``make duty``, which writes build/power/duty.txt.
The workload passed (``BENCH PASS``) and printed the same window as the sign-off run (``FIGURE steady_start_ns 107220``, ``FIGURE steady_end_ns 285012``).

The split takes each instance's power from the sign-off power table and keeps leakage apart.
A register's clock-pin part is the internal energy of its CLK pin in the typical Liberty, the mean of rise and fall at an input transition of 0.06 ns (near the 0.057 ns at a register clock pin in the typical timing report), times the CLK transitions of the activity file.
The conditional power groups of the pin are weighted by the probability of their condition from the register's own pin probabilities, and the unconditional group is added at full weight, as the timer does.
The rest of the register's power is its data part.
The clock tree holds the buffers, inverters and clock gates that were traced back through the routed netlist from every register and macro clock pin to a clock port.

Two cross-checks hold:

* The 2,374 clock tree instances sum to 18.025 mW, the sign-off clock_power_mw.
* On the 856 registers whose other pins never toggle, the timer's internal power is 0.999 of the estimate (median, range 0.988 to 1.014).

The split adds up to 193.0622 mW, equal to power_mw within the 0.001 mW that the script allows.
In the tables, entries are rounded to 0.01 mW.
The register clock-pin figures, and all savings that rest on them, are estimates.
Of the 12,721 registers, 1,266 have an estimated clock-pin part a little above their whole internal power, because the timer used each pin's own slew, so their data part is slightly negative.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - unit
     - register clock pins
     - register data
     - banks
     - tables
     - overlap store
     - seam table
     - clock tree
     - combinational
     - leakage
     - total
   * - ``g_bank[k].u_bank``
     - 2.65
     - 3.69
     - 50.92
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 57.27
   * - ``g_lane[k].u_lane``
     - 12.49
     - 13.74
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 11.92
     - 0.01
     - 38.16
   * - top level
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 17.98
     - 15.15
     - 0.00
     - 33.13
   * - ``g_table[k].u_table``
     - 2.04
     - 1.01
     - 0.00
     - 17.46
     - 0.00
     - 0.00
     - 0.00
     - 0.26
     - 0.00
     - 20.77
   * - ``u_blender``
     - 8.96
     - 5.25
     - 0.00
     - 0.00
     - 1.47
     - 0.10
     - 0.00
     - 2.89
     - 0.00
     - 18.67
   * - ``u_stream_out``
     - 0.79
     - 5.45
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.03
     - 0.03
     - 0.00
     - 6.30
   * - ``g_lane[k].u_phase``
     - 3.65
     - 0.26
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.29
     - 0.00
     - 4.20
   * - ``u_address_gen``
     - 1.99
     - 1.24
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.57
     - 0.00
     - 3.81
   * - ``u_read_crossbar``
     - 2.27
     - 0.19
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.65
     - 0.00
     - 3.10
   * - ``u_echo_pipe``
     - 0.83
     - 1.44
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 2.27
   * - ``u_sequencer``
     - 1.65
     - 0.20
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 1.87
   * - ``u_table_fill``
     - 1.35
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 1.37
   * - ``u_stream_in``
     - 0.66
     - 0.15
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.03
     - 0.00
     - 0.84
   * - ``u_packet_decoder``
     - 0.52
     - 0.15
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.02
     - 0.00
     - 0.70
   * - ``u_write_crossbar``
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.57
     - 0.00
     - 0.57
   * - ``u_core_reset_sync``
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - ``u_echo_reset_sync``
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - **total**
     - 39.86
     - 32.80
     - 50.92
     - 17.46
     - 1.47
     - 0.10
     - 18.02
     - 32.41
     - 0.02
     - 193.06

The banks take 51 mW, over a quarter of the block, and the twiddle tables another 17.5 mW.
Registers take 72.7 mW, of which an estimated 39.9 mW is spent at their clock pins, and the clock tree another 18.0 mW.
The lanes carry the largest register share (26.2 mW) and are busy in 97 % of the cycles.
The blender, the read crossbar's load samples, the phase generators' start states and the table fill spend most of their register power at clock pins whose data does not change.

The register groups with the most clock-pin power on unchanged edges are listed below, with lanes, banks and tables folded into one row.
The last column is the clock-pin power times one less the Q toggles per clock edge of the register, so a register that is rewritten with its own value still counts as unchanged.
build/power/split.txt holds all 235 groups.

.. list-table::
   :header-rows: 1

   * - register group
     - flops
     - clock pins (mW)
     - data (mW)
     - Q toggles per cycle
     - clock pins on unchanged edges (mW)
   * - ``u_read_crossbar.load_sample``
     - 512
     - 2.266
     - 0.187
     - 0.0347
     - 2.188
   * - ``g_lane.u_phase.pending_step``
     - 256
     - 1.169
     - 0.009
     - 0.0001
     - 1.169
   * - ``g_lane.u_phase.pending_phase``
     - 256
     - 1.150
     - 0.009
     - 0.0002
     - 1.150
   * - ``u_blender.stage5_high``
     - 192
     - 1.021
     - 0.095
     - 0.0021
     - 1.019
   * - ``g_lane.u_lane.re_sin_6``
     - 352
     - 1.445
     - 1.388
     - 0.3982
     - 0.871
   * - ``g_lane.u_lane.im_sin_6``
     - 352
     - 1.445
     - 1.370
     - 0.3990
     - 0.869
   * - ``g_lane.u_lane.re_cos_6``
     - 352
     - 1.428
     - 1.441
     - 0.4412
     - 0.799
   * - ``g_lane.u_lane.im_cos_6``
     - 352
     - 1.428
     - 1.495
     - 0.4420
     - 0.797
   * - ``g_table.u_table.macro_wdata``
     - 128
     - 0.686
     - 0.026
     - 0.0000
     - 0.686
   * - ``g_bank.u_bank.read_data``
     - 256
     - 1.031
     - 1.355
     - 0.4148
     - 0.604
   * - ``u_blender.stage3_tail``
     - 128
     - 0.558
     - 0.068
     - 0.0022
     - 0.557
   * - ``u_stream_in.pin_data``
     - 128
     - 0.565
     - 0.052
     - 0.0347
     - 0.546
   * - ``u_stream_out.m_axis_tdata``
     - 128
     - 0.562
     - 0.041
     - 0.0325
     - 0.543
   * - ``g_bank.u_bank.write_data_edge``
     - 256
     - 1.031
     - 1.830
     - 0.4860
     - 0.530
   * - ``u_blender.stage1_ramp``
     - 96
     - 0.507
     - 0.008
     - 0.0005
     - 0.507
   * - ``g_lane.u_phase.step``
     - 128
     - 0.544
     - 0.090
     - 0.0787
     - 0.501
   * - ``g_lane.u_phase.phase``
     - 128
     - 0.541
     - 0.108
     - 0.1018
     - 0.486
   * - ``u_blender.control``
     - 88
     - 0.455
     - 0.004
     - 0.0010
     - 0.454
   * - ``u_blender.stage5_low``
     - 144
     - 0.591
     - 0.417
     - 0.3223
     - 0.401
   * - ``g_table.u_table.twiddle``
     - 128
     - 0.518
     - 0.385
     - 0.2926
     - 0.367
   * - ``u_blender.stage4_weight``
     - 64
     - 0.325
     - 0.013
     - 0.0020
     - 0.324
   * - ``u_blender.stage3_seam``
     - 64
     - 0.325
     - 0.011
     - 0.0020
     - 0.324
   * - ``u_blender.stage4_diff``
     - 136
     - 0.549
     - 0.646
     - 0.4713
     - 0.290
   * - ``u_packet_decoder.seam_wr_data``
     - 64
     - 0.285
     - 0.060
     - 0.0349
     - 0.275
   * - ``u_blender.seam_wdata``
     - 64
     - 0.285
     - 0.051
     - 0.0349
     - 0.275

Enable duties
-------------

The macros' enables are static probabilities of their pins in the sign-off activity file.
Every copy of a kind has the same duty to four places.

.. list-table::
   :header-rows: 1

   * - macros
     - count
     - A_MEN
     - A_WEN
     - B_MEN
     - power per macro (mW)
     - power (mW)
   * - banks (2P 256x32)
     - 8
     - 0.8294
     - 0
     - 0.8294
     - 6.36 to 6.37
     - 50.92
   * - tables (1P 512x32)
     - 4
     - 0.9676
     - 0
     -
     - 4.37
     - 17.46
   * - overlap store (1P 256x64)
     - 2
     - 0.0086
     - 0.0043
     -
     - 0.74
     - 1.47
   * - seam table (1P 64x64)
     - 1
     - 0.0043
     - 0
     -
     - 0.10
     - 0.10

The register groups' load conditions were counted at every core_clk edge of the window in the RTL run.
Lanes, phase generators, banks and tables print one line per copy, and the copies agree to four places but for the repeated table reads, which lie between 0.3931 and 0.3934.
The RTL run also gives the macros' enable duties of the sign-off activity (bank read and write 0.8294, table read 0.9676, overlap store 0.0086, seam table 0.0043), so the two runs saw the same workload.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - load condition
     - duty
   * - ``g_lane[k].u_lane``
     - stage 4 to stage 8
     - operand_valid, valid_4 to valid_7
     - 0.9676
   * - ``g_lane[k].u_lane``
     - sum path (sum_re_5 to sum_im_7)
     - valid_4 && butterfly_4
     - 0.7603
   * - ``u_blender``
     - stage 1 to stage 6
     - out_valid, stage_valid[1] to stage_valid[5]
     - 0.0691
   * - ``u_blender``
     - head beats
     - out_valid && head
     - 0.0043
   * - ``u_blender``
     - stage 4 and 5 arithmetic
     - stage_valid[3] && control[3].head
     - 0.0043
   * - ``u_blender``
     - tail record
     - out_valid && line_end
     - 0.0001
   * - ``g_lane[k].u_phase``
     - pending start states
     - prep_valid || prep_second
     - 0.0011
   * - ``g_lane[k].u_phase``
     - phase and step
     - issue_valid && issue_rotate
     - 0.2073
   * - ``u_read_crossbar``
     - load samples
     - read_load && lane_valid
     - 0.0691
   * - ``g_table[k].u_table``
     - table reads
     - read_en
     - 0.9676
   * - ``g_table[k].u_table``
     - reads of the previous read's word, per read
     - read_en, same read_index[8:0] as the last read
     - 0.3933
   * - ``g_table[k].u_table``
     - fill writes
     - fill_en
     - 0
   * - ``u_table_fill``
     - rotation, results, fill words
     - rotating, its last iteration, result_valid || mirror
     - 0
   * - ``u_address_gen``
     - issue and stages 1 to 7
     - issue_valid, stage_valid[0] to stage_valid[6]
     - 0.9676
   * - ``u_address_gen``
     - write side
     - write_pass
     - 0.8985
   * - ``u_sequencer``
     - coefficient preparation
     - !prep_busy && a pending request
     - 0.0005
   * - ``u_sequencer``
     - output beats
     - can_issue && is_output
     - 0.0691
   * - ``u_sequencer``
     - line registers, output controls
     - take, first_output
     - 0.0001
   * - ``g_bank[k].u_bank``
     - read and write enables
     - read_en, write_en
     - 0.8294

Idle registers and macros
-------------------------

The blender is fed only in the output pass, 1,536 of the 22,224 cycles, yet 1,852 of its 2,008 registers load at every edge.
Its head alignment and weighting stages (stage4_diff, stage4_weight, stage5_low, stage5_high) are needed only on the 96 head beats.
Its data stages (stage1_data to blend_data) follow their input bus at 0.486 toggles per cycle while their input is valid in 6.9 % of the cycles, so their data power is spent on values that are never used.
The read crossbar's 512 load samples are needed in the load pass alone, the same 6.9 %.
The phase generators' pending start states are written in 24 cycles of the window and clocked in all of them.
The table fill finishes before the window and its 253 registers, with the tables' 128 write data registers, are clocked throughout with no load.

The twiddle tables are read in 96.8 % of the cycles, and 39.3 % of those reads fetch the word that the same table read last.
The banks are enabled only when a slot of the pass reads or writes them, and the overlap store and seam table only on head beats and withheld tail beats, so no unused access of these was found by the counters.
Whether every enabled bank read reaches a result was not traced.

Estimated savings
-----------------

A clock gate on a group whose load condition holds in a fraction d of the cycles saves

    P = P_clk x (1 - d)

where P_clk is the group's estimated clock-pin power from the split.
The gate cells' own power, the change in the clock tree above the gated registers and the data power that gating also removes are not counted.

.. list-table::
   :header-rows: 1

   * - gated group
     - flops
     - P_clk (mW)
     - d
     - saving (mW)
   * - blender stages by stage_valid
     - 1,316
     - 5.71
     - 0.0691
     - 5.31
   * - blender stage 4 and 5 arithmetic by head beat
     - 536
     - 2.49
     - 0.0043
     - 2.48
   * - phase generator start states
     - 512
     - 2.32
     - 0.0011
     - 2.32
   * - read crossbar load samples
     - 512
     - 2.27
     - 0.0691
     - 2.11
   * - table fill, all registers
     - 253
     - 1.35
     - 0
     - 1.35
   * - phase generator phase, step and phase_index
     - 300
     - 1.27
     - 0.2073
     - 1.01
   * - table write data (macro_wdata)
     - 128
     - 0.69
     - 0
     - 0.69
   * - sequencer coefficient preparation
     - 97
     - 0.49
     - 0.0005
     - 0.49
   * - bank edge and capture registers
     - 640
     - 2.58
     - 0.8294
     - 0.44
   * - lane sum path
     - 408
     - 1.64
     - 0.7603
     - 0.39
   * - lane stages
     - 2,624
     - 10.70
     - 0.9676
     - 0.35
   * - sequencer beat_index
     - 81
     - 0.33
     - 0.0691
     - 0.31
   * - address generator stages and write side
     - 448
     - 1.87
     - 0.9676, 0.8985
     - 0.09
   * - **all groups above**
     - 7,855
     - 33.71
     -
     - 17.3

The first eight rows hold 15.8 mW of the saving in 3,654 registers.
The blender's data stages would also stop toggling, which puts at most another 4.0 mW of their data part, and part of the blender's 2.89 mW of combinational power, within reach.

Holding a table's A_MEN low on a read of the word it read last, with the macro's output held from that read, saves

    P = N x (E_read - E_idle) x f x d_read x r = 4 x (36.010 - 0.323) pJ x 125 MHz x 0.9676 x 0.3933 = 6.79 mW

where E_read and E_idle are the macro's A_CLK energies enabled for a read and disabled (typical Liberty), d_read is the read duty and r the share of repeated reads.
This rests on the typical-only macro power model, which charges a fixed energy per enabled clock edge, so it is an estimate.

Together the gates and the table enables come to an estimated 24.1 mW, 12.5 % of the signed-off 193.06 mW.

Caveats
-------

The typical Liberty gives each register clock pin an unconditional internal power group beside its conditional ones, of about the same energy.
The timer adds the unconditional group at full weight, which is 24.8 mW of the 39.9 mW of register clock-pin power, and the signed-off figures include it.
A tool that took that group as the default for states no condition covers would report about 24.8 mW less, and the clock-gate savings above would shrink by roughly the same proportion, to about 0.4 of the figures given.
The macro figures rest on the kit's typical Liberty alone, with scalar energies per clock edge.

Not checked
-----------

The duty run covered the workload case only, on the RTL, and its register groups are those named above, not every register of the block.
No gate or enable change was made or simulated, so the savings are estimates from the formulas above and not measured.
The echo pipe, the stream input and output buffers and the packet decoder were not given duty counters.
The table macro's output was not checked to hold its last read word while A_MEN is low.
