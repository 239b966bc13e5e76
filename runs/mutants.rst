Coverage and mutants
====================

Two-lane derivative
-------------------

The derivative bfe_lanes2 is the RTL with ``BFE_LANES`` = 2, so the sign-off command drew its own mutants from a design with two lanes, four two-port banks of 512 words and two sin/cos tables.
``signoff run signoff/bfe_lanes2.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function_lanes2`` ran on commit 7965660 (mutants in 221 s).
That checkout had no locked files beside it, so the lock check was not applicable, and signoff/power_sources_lanes2.toml was a copy of signoff/power_sources.toml made for the run.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - result
   * - bench
     - all 12 runs
     - 12 passed, line interval 14,576 cycles
   * - line coverage
     - 90 %
     - 100 %, 919 of 919
   * - branch coverage
     - 90 %
     - 98.4 %, 300 of 305
   * - mutants over all modules
     - 26 of 30
     - 28 caught, 2 others proved equivalent, 1 set aside
   * - mutants in control logic
     - 14 of 20
     - 17 caught
   * - survivors
     -
     - 14, 15, 94, 99, 109

.. list-table:: Survivors
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - outcome
   * - 14, clock of input buffer entry 0's clock gate inverted
     - caught by the clock check in the simulator (``make gated-clock-fault LANES=2``), the change of mutant 15 of release 1.2
   * - 15, read enable of bank 3 taken without test mode
     - caught by the new test mode check in the simulator (``make test-mode-memory-fault LANES=2``)
   * - 94, read enable of the upper overlap half stuck at 1
     - caught by the pin check in the simulator (``make memory-enable-fault MEMORY_FAULT=overlap_read LANES=2``)
   * - 99, bit 3 of the decoder's beat counter stuck at 1 while no header is taken
     - equivalent to the design, the change of mutant 98 of release 1.2, proved by ``make beat-count-equivalence LANES=2`` (both parts ``Property proved``, 2 min 18 s)
   * - 109, memory enable of sin/cos table 0 stuck at 1
     - caught by the pin check in the simulator (``make memory-enable-fault LANES=2``)

Mutant 15 is new.
The sign-off bench holds scan_mode at 0, so a bank that ignores test mode changes nothing that the bench can see.
The command did not set it aside.
The new check ``make test-mode-memory`` (tests/checks/test_mode_tb.sv) resets the core in functional mode, raises scan_mode and runs three lines, and it fails when any macro enable is not 0 at a macro clock edge in test mode.
It passes at both lane counts.
Its fault target applies tests/mutants/bank_test_mode.patch, the change of mutant 15 at every bank, and fails with ``test-mode: memory enable is 1 at 45500 ns in test_mode_tb.dut.g_bank[0].u_bank.u_sram.g_512x32.u_macro.read_port``.
The same run reports bank 3's read port at the same time, which is where mutant 15 alone would show.
The check runs in the project's own targets, not under the sign-off command, so the command's figures stay at 28 of 30 and 17 of 20.
The beat count proof reads only the packet decoder and the blender, which do not depend on the lane count.

Bound checks at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

The pin checks were bound to the four-lane bank macro alone, and a bind to a module that the build does not use binds nothing without a message.
tb/bfe_checks.sv now binds them to RM_IHPSG13_2P_512x32_c2_bm_bist as well.
The bench targets also took the bench files and runs from design.json and no defines, so with ``LANES=2`` they built the four-lane RTL against the two-lane macro models, which stopped at elaboration (``no module, interface, program or primitive is named RM_IHPSG13_2P_256x32_c2_bm_bist``).
They now take the design description of the build and its defines.

Two new faults tie the enable pin of one port of every bank macro to 1 and leave the bank's own enable as it is, so that only the pin checks can see them: ``MEMORY_FAULT=bank_read_pin`` and ``MEMORY_FAULT=bank_write_pin``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - fault at two lanes
     - former checks
     - checks with the new binds
   * - ``bank_read_pin``
     - ``BENCH PASS``, not caught
     - ``bfe_tb.dut.g_bank[0].u_bank.u_sram.g_512x32.u_macro.u_read_pins: memory enabled at 24 ns during a core reset or the table fill``
   * - ``bank_write_pin``
     - caught by the scoreboard at cycle 8515 of the seam case
     - ``bfe_tb.dut.g_bank[0].u_bank.u_sram.g_512x32.u_macro.u_write_pins: memory enabled at 24 ns during a core reset or the table fill``

Each target ran once with ``LANES=2``, and every fault target failed as it must:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - target
     - result
   * - ``bench-internal``
     - 12 passed, 0 failed (1 min 44 s), line interval 14,576 cycles in test=workload
   * - ``memory-enable-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_sram.g_512x32.u_macro.u_pins: memory enabled at 24 ns during a core reset or the table fill``
   * - ``memory-enable-fault MEMORY_FAULT=overlap_read``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_blender.u_overlap_high.g_256x64.u_macro.u_pins: memory read and write together at 69592 ns``
   * - ``memory-enable-fault MEMORY_FAULT=table_repeat``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_access_check: memory read at 53724 ns is without a read request in the cycle before``
   * - ``memory-enable-fault MEMORY_FAULT=bank_read_pin``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_bank[0].u_bank.u_sram.g_512x32.u_macro.u_read_pins: memory enabled at 24 ns during a core reset or the table fill``
   * - ``memory-enable-fault MEMORY_FAULT=bank_write_pin``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_bank[0].u_bank.u_sram.g_512x32.u_macro.u_write_pins: memory enabled at 24 ns during a core reset or the table fill``
   * - ``gated-clock-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_stream_in.g_entry[0].u_gate.u_cell.u_rise_check: gated clock rose at 43256 ns, not with core_clk``
   * - ``gate-enable-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_read_crossbar.u_load_gate.u_cell.u_enable_check: gate enable unknown at 52 ns``
   * - ``gate-enable-fault GATE_FAULT=table_fill_valid``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_address_gate.u_cell.u_enable_check: gate enable unknown at 43852 ns``
   * - ``table-word-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_word_check: table word 4e206563 at 45916 ns is not the word of address 319``

At four lanes every fault target above gives the line recorded under Release 1.2 or Release 1.0, ``bench-internal`` passes all twelve runs (1 min 48 s), and the two bank faults fail on ``g_256x32.u_macro.u_read_pins`` and ``u_write_pins`` at 24 ns.

Not checked
~~~~~~~~~~~

* The lock check, since the checkout of the run had no locked files beside it.
* The sign-off command's gate-level runs of the derivative.
* The internal checks and the test mode check do not run under the sign-off command.

Release 1.2
-----------

The clock gates and the table read skip of release 1.2 changed the RTL, so the command drew new mutants.
``make function`` ran ``signoff run signoff/bfe.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function`` on commit cf65b1b (mutants in 407 s).

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - result
   * - line coverage
     - 90 %
     - 100 %, 917 of 917
   * - branch coverage
     - 90 %
     - 98.3 %, 296 of 301
   * - mutants over all modules
     - 26 of 30
     - 29 caught, 3 others proved equivalent, 1 set aside
   * - mutants in control logic
     - 14 of 20
     - 17 caught
   * - survivors
     -
     - 15, 94, 98, 106

Mutants 15, 94 and 98 are those that survived release 1.0 as 12, 94 and 98, with the same change.
Mutant 15 inverts the clock of input buffer entry 0's gate, and mutant 94 holds the read enable of the upper overlap half at 1.
Both are caught by the internal checks in the simulator (``make gated-clock-fault`` and ``make memory-enable-fault MEMORY_FAULT=overlap_read``), as the sections below describe.

Mutant 98's proof (``make beat-count-equivalence``) has two halves, the packet decoder and the blender.
The decoder half is proved on release 1.2 (``Property proved``, 33 s in ABC).
The blender half models each clock gate as its latch and AND and turns the clocks into logic of one global step.
In its first form it was undecided: ABC's pdr reached frame 13 in the 900 s budget.
The cause was the clock step itself, which by default replaces each gate's latch with a flip-flop that has no start value.
The AIGER writer makes such a flip-flop a free input, so the gates of the two copies started from values of their own, no register pair could hold by induction, and signal correspondence (``&scorr``) merged almost nothing, even for a copy against itself.
With that replacement turned off (``clk2fflogic -nopeepopt``) the latches keep the zero start value that both copies get, ``&scorr`` takes the registers from 6,875 to 2,933, and pdr proves the property in 6 s (``Property proved``); the target takes 2 min 33 s in all.
The fault target still finds the difference in both halves (decoder in frame 2, blender in frame 1) and fails, as it must.
An earlier try that cut the gated registers at their pins was not sound as written, because the cut did not take the registers out, and it found a difference in frame 0.

Mutant 106 is new.
It sets the twiddle table's record of its last word valid during the table fill instead of clearing it.
The first read after the fill is then compared with a word register that no reset clears, and the mutant survived the sign-off bench, whose runs in two states kept every output right.
In the simulator's four states the comparison is unknown, so the gate enable of the table's address register is unknown, and the bound check of gate enables stops the bench (``gate enable unknown at 43852 ns``).
``make gate-enable-fault GATE_FAULT=table_fill_valid`` applies the mutant as tests/mutants/table_fill_valid.patch and must fail that way, and CI runs it.

The new internal checks each have a fault target that must fail in CI:

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - target
     - result
     - check
   * - ``memory-enable-fault MEMORY_FAULT=table_repeat``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[3].u_table.u_access_check: memory read at 44060 ns is without a read request in the cycle before``
     - table access rule with the skip
   * - ``gate-enable-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_read_crossbar.u_load_gate.u_cell.u_enable_check: gate enable unknown at 52 ns``
     - gate enables known after reset
   * - ``gate-enable-fault GATE_FAULT=table_fill_valid``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_address_gate.u_cell.u_enable_check: gate enable unknown at 43852 ns``
     - gate enables known after reset
   * - ``table-word-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[3].u_table.u_word_check: table word 3b4c716f at 44068 ns is not the word of address 200``
     - captured table word

``make bench-internal`` passed all twelve runs with the new checks bound (2 min 12 s).

Release 1.0
-----------

The sign-off command's coverage and mutant checks were run again as ``signoff run signoff/bfe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mutants_dev`` (run mutants_dev, four cores, mutants in 511 s).
It ran on commit 10c8032 with uncommitted changes in the working tree: the bench (tb/bfe_tb.sv, tb/bfe_checks.sv), the mutant targets in tests/mutants/ and the interface specification's section Memory access.
The RTL is the frozen one, so the command drew the same mutants as in the earlier run on commit e6d3daf.

.. list-table::
   :header-rows: 1

   * - check
     - bar
     - e6d3daf
     - mutants_dev
     - mutants_dev_bound
   * - design
     - all items
     - passed
     - passed
     - failed, bench/inside
   * - line and branch coverage
     - 90 %
     - passed
     - passed
     - passed
   * - mutants over all modules
     - 26 of 30
     - 29 caught
     - 29 caught
     - 30 caught
   * - mutants in control logic
     - 14 of 20
     - 17 caught
     - 17 caught
     - 19 caught
   * - survivors
     -
     - 12, 94, 98, 109
     - 12, 94, 98, 109
     - 98

Cause and fix
~~~~~~~~~~~~~

None of the four survivors changes what a port shows in a zero-delay simulation, so a bench that watches only the ports cannot catch them.
Three of them can be seen inside the design: an enable at a macro's pins, and the edge on which a gated clock rises.
Checks for both are bound into the design in tb/bfe_checks.sv:

* the memory access rule of the interface specification, section Memory access, bound to every bank, twiddle table and the blender, compares each macro port's read and write with its unit's request of the cycle before;
* two consequences of that rule that need only the macro pins, bound to the kit's macro models: no single-port macro reads and writes in one cycle, and no macro is enabled during a core reset or the table fill except a table that the fill writes;
* a check bound to the kit's clock gate cell that each gated clock rises at the same time as core_clk and while core_clk is 1.

The sign-off command runs its mutants on a flat netlist in which only the macros and the clock gates keep their instance names, so there only the pin checks and the clock check run.
The request check runs on the RTL.

The sign-off command's design check refuses a bench that reaches inside the design, and it counts every bind:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 12 places where the bench reaches inside the design: tb/bfe_checks.sv:67 bind bfe_bank, ...

Run mutants_dev_bound is the same command with tb/bfe_checks.sv added to the bench list of design.json and ``--out build/signoff/mutants_dev_bound``.
It caught 12, 94 and 109, each first in test=reset_both, but failed the design check, so design.json keeps the sign-off bench alone and mutants_dev is the run of record.
The internal checks run in the project's own targets instead, in the simulator, with the sign-off bench's twelve runs.

Former survivors
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - 12, clock of input buffer entry 0's clock gate inverted
     - caught by the clock check in the simulator (``make gated-clock-fault``) and in mutants_dev_bound; survives the sign-off bench
   * - 94, read enable of the upper overlap half stuck at 1
     - caught by the request check and the pin check in the simulator (``make memory-enable-fault MEMORY_FAULT=overlap_read``) and in mutants_dev_bound; survives the sign-off bench
   * - 98, bit 3 of the decoder's beat counter stuck at 1 while no header is taken
     - equivalent to the design, proved by ``make beat-count-equivalence``; survives, since no input reaches it
   * - 109, memory enable of sin/cos table 0 stuck at 1
     - caught by the request check and the pin check in the simulator (``make memory-enable-fault``) and in mutants_dev_bound; survives the sign-off bench

Mutant 98 sets bit 3 only in the HEADER state, and taking a line configuration or seam header clears the counter before the CONFIG or SEAM state reads it.
It does reach seam_wr_addr, whose bit 4 then differs while seam_wr_en is 0.
The proof is in two parts, each a miter of Yosys with the kit's cells cut at their pins (inputs compared, outputs shared) and both sides starting from zeros, solved by ABC's ``&scorr`` and ``pdr``:

* the packet decoder against the patched copy (tests/mutants/beat_count.patch applied under build/): every output is equal, and seam_wr_addr is equal whenever seam_wr_en is 1 (``Property proved``, 159 s);
* the blender against itself with seam_wr_addr replaced by a free value while seam_wr_en is 0: every output and macro pin is equal (``Property proved``, 6 s).

seam_wr_addr has no reader in bfe but the blender, so the two parts together give the whole design.
A proof over the whole of bfe was not tried, and the sign-off command's own proof of 98 was undecided in both runs.

Own targets
~~~~~~~~~~~

Each target runs from ``tests/mutants/mutants.mk`` and writes under build/mutants/.
The bench faults apply a mutant as a patch to a copy of rtl/ and run the seam case alone.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - target
     - result in this run
     - time
   * - ``bench-internal``
     - 12 passed, 0 failed
     - 45 s
   * - ``memory-enable-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.g_table[0].u_table.u_sram.g_512x32.u_macro.u_pins: memory enabled at 24 ns during a core reset or the table fill``
     - 1 s
   * - ``memory-enable-fault MEMORY_FAULT=overlap_read``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_blender.u_overlap_high.g_256x64.u_macro.u_pins: memory read and write together at 57552 ns``
     - 1 s
   * - ``gated-clock-fault``
     - ``BENCH FAIL case seam: bfe_tb.dut.u_stream_in.g_entry[0].u_gate.u_cell.u_rise_check: gated clock rose at 43256 ns, not with core_clk``
     - 1 s
   * - ``beat-count-equivalence``
     - both parts ``Property proved``
     - 4 min 19 s
   * - ``beat-count-equivalence-fault``
     - the seam count started at 8 and the blender masked by seam_begin: both parts ``was asserted in frame``
     - 1 min 38 s

With the pin checks out of the way, the request check alone caught 94 and 109 in a Verilator build of the patched copies (``memory read at 57556 ns without a read request in the cycle before`` and ``memory read at 28 ns ...``).
A clock gate fed through a 1 ns delay was caught too (``gated clock rose at 43253 ns, not with core_clk``).

The sign-off bench keeps its figures: 57,444 cycles and a line interval of 7,408 cycles in test=workload.
Its Verilator build executes 1,670,392,323 instructions in test=workload against 1,670,392,452 before (callgrind), and 1,722,901,607 with the internal checks bound, 3.1 % more.

Not checked
~~~~~~~~~~~

* The gate-level runs of the sign-off command were not run with the changed bench, whose only change for them is the time stamp of the core_clk rise.
* The pin checks had no bind for the bank macro of the two-lane build, so with ``LANES=2`` only the request check covered the banks, until the binds of section Two-lane derivative.
* The internal checks do not run under the sign-off command, so its mutant figures stay at 29 of 30 and 17 of 20 as long as its design check refuses a bound check.
