Scan capture
============

Until release 1.4 the scan chains were shown to shift in the routed netlist (``make scan-shift``), but no pattern had been captured.
``make scan-capture`` (tests/scan) now loads random patterns, applies one capture cycle each and unloads the result, at both lane counts.
Each unloaded bit is compared with the synthesized netlist before scan insertion, loaded by register name and clocked at the same capture edges.
The capture cycle, the state of test mode and the bits that cannot be known are those of the interface specification, section Scan test.

The runs below were made on commit 55376b4 with the routed netlists of release 1.4 (final DEF sha256 06612a7b... at four lanes and 13df589a... for the derivative), which the test does not change.
The reset pin check was added after them, and the later runs of both blocks gave the same figures with it.

Results
-------

.. list-table:: make scan-capture, 128 patterns, seed 1, 4 threads
   :header-rows: 1

   * - figure
     - four lanes
     - two lanes
   * - chains, registers
     - 32, 12,784 (260 to 404 a chain)
     - 32, 8,780 (260 to 275 a chain)
   * - registers paired by name in the routed and the synthesized netlist
     - 12,784
     - 8,780
   * - bits compared
     - 1,636,352
     - 1,123,840
   * - masked, macro read data (registers of that class)
     - 47,168 (576)
     - 26,720 (384)
   * - most masked in one pattern, limit
     - 576, 576
     - 384, 384
   * - class registers that were known in some pattern (gate closed)
     - 320
     - 256
   * - unknown in both without a named cause, in one netlist only, captured values that differ
     - 0, 0, 0
     - 0, 0, 0
   * - registers that captured both a 0 and a 1
     - 12,518
     - 8,645
   * - registers that captured a value other than the one loaded
     - 10,189
     - 7,360
   * - macro clock edges seen, with a memory enable not low
     - 1,204,579, 0
     - 464,516, 0
   * - register reset pins read at the 256 capture edges, times not high
     - 12,784, 0
     - 8,780, 0
   * - time of the target
     - 38.7 s (60 s with the reset pin check, beside other runs)
     - 23.5 s (45 s with the reset pin check, beside a layout run)

::

    scan-capture: 128 patterns, 32 chains, 12784 registers, 1636352 bits compared
    scan-capture: masked, macro read data: 47168 bits (576 registers take a macro output, at most 576 in a pattern, limit 576; 320 of them known in some pattern)
    scan-capture: unknown in both without a named cause 0, in the routed netlist only 0, in the reference only 0, captured values that differ 0
    scan-capture: 12518 registers captured both a 0 and a 1, 10189 captured a value other than the one loaded
    scan-capture: PASS

The registers marked as taking macro read data are exactly the ones that the specification names: read_data of the eight banks, sin_3 and cos_3 of the four tables, stage3_tail and stage3_seam of the blender.
Of the 266 four-lane registers that never captured both values, 256 are class registers whose gate was open in every pattern, so they were always masked.
The other 10 are control registers whose next value is the same in every random state that the patterns drew (for example u_packet_decoder.seam_begin and u_sequencer.deramp_state).
Of the 2,595 registers that never captured a changed value, 1,332 are entries of the output buffer, whose gates open for one entry at a time, and 256 are the always-masked class registers.
At four lanes, 2 patterns gave 6,109 registers with both values and 3,921 with a changed value, 32 gave 12,514 and 8,858, 64 gave 12,518 and 9,369, and 128 gave 12,518 and 10,189. The changed count still grew, and 128 patterns take about a minute, so 128 are run.

What capture found
------------------

Nothing: every compared bit agreed, and no bit was unknown outside the named class.
The clock gates opened where their enable was 1, no macro was enabled, and every chain kept its order after capture.
With random values on both reset inputs, every register's reset pin was high at every capture edge.
Because the compare is against the synthesized netlist, a reset or a gate that both netlists got wrong would capture the same value in both, so the reset pins and the memory enables are also read directly in the routed netlist.
No design change followed, so the databases of release 1.4 stand.

Checks seen to fail
-------------------

``make scan-capture-fault`` moves the data input of chain 0, position 0 (u_echo_pipe.stage1_data[105] at four lanes) to the data net of position 1 in a copy of the routed netlist.

::

    scan-capture: pattern 0 chain 0 position 0 (u_echo_pipe.stage1_data[105]$_DFF_P_) captured 0, the reference 1
    scan-capture: pattern 3 chain 0 position 0 (u_echo_pipe.stage1_data[105]$_DFF_P_) captured 0, the reference 1
    scan-capture-fault: the capture compare failed on a moved data input, as it must

It took 48.7 s at four lanes and 27.2 s at two (u_echo_pipe.stage1_data[14]), each exiting non-zero, so the inverted step passes.
With a register that is not in the chain list (``SCAN_FAULT_REGISTER=0:9999``) it prints ``scan-capture-fault: FAULT NOT PLANTED, the data input could not be moved`` and exits 0, so the inverted step fails.

Other bad inputs, each run once by hand:

.. list-table::
   :header-rows: 1

   * - input
     - outcome
   * - the chain list without its last line
     - ``register u_blender.stage4_head[65]$_DFF_P_ of the routed netlist is in no chain``, ``reference register ... is in no chain``, FAIL
   * - the chain list with one register renamed
     - ``chain 31 position 403: register u_blender.stage4_headX[65]$_DFF_P_ has no partner in the reference``, FAIL
   * - data input of chain 0, position 0 moved to a bank's read data net (``SCAN_FAULT_DONOR=1:90``, 8 patterns)
     - ``unknown in the routed netlist, 1 in the reference`` in every pattern, FAIL
   * - a mask limit of 500 at four lanes (8 patterns)
     - ``more bits masked than the specification allows``, FAIL
   * - the reset pin of g_bank[0].u_bank.read_data[0] tied to 0 in a copy of the routed netlist (4 patterns)
     - ``reset pin of g_bank[0].u_bank.read_data[0]$_DFF_P_ is 0``, and captured values that differ behind it, FAIL
   * - the test enable of one clock gate (g_lane[0].u_phase.u_rotate_gate.u_cell) tied to 1 in a copy of the routed netlist
     - ``pattern 0 chain 6 position 19 (g_lane[0].u_phase.step[9]$_DFF_P_) captured 0, the reference 1`` and more registers of that gate, FAIL

Not run
-------

No ATPG tool is installed, so the patterns are random and no stuck-at or transition fault coverage is claimed.
The test runs without cell delays, so it shows the logic of capture and not its timing, which the sign-off timing checks cover in the shift mode.
It captures with one edge of each clock only, and does not test the macros, which are the kit's black boxes in the sign-off decks.
