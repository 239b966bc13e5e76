Release 1.2
===========

Release 1.2 is a new database with the function of release 1.1 and less power.
Its RTL adds 86 clock gates in front of register groups that carry data in few cycles, and each sin/cos table skips a read of the word that it read last (plan, section Power).
The layout is built again on the outline, pins, macro places and grid of release 1.1.
After routing, the ECO stage feeds the table macros' clocks from higher up the tree and then downsizes cells on paths with setup slack to spare (plan, section Clock trees).

Power
-----

The power figures come from the sign-off power check on the bench workload at the typical corner, split by ``make power-split`` (run record Power of release 1.1 for the method).
Release 1.1 is its sign-off run of commit 0e20353, and release 1.2 the record run of this commit (``signoff run signoff/bfe.toml -j 8 --record``).

.. list-table:: Power by unit
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - g_bank[k].u_bank
     - 57.27
     - 57.14
   * - g_lane[k].u_lane
     - 38.16
     - 37.00
   * - top level (clock tree, repair and hold buffers)
     - 33.13
     - 27.19
   * - g_table[k].u_table
     - 20.77
     - 13.43
   * - u_blender
     - 18.67
     - 1.70
   * - u_stream_out
     - 6.30
     - 1.30
   * - g_lane[k].u_phase
     - 4.20
     - 0.93
   * - u_address_gen
     - 3.81
     - 3.88
   * - u_read_crossbar
     - 3.10
     - 1.04
   * - u_echo_pipe
     - 2.27
     - 2.33
   * - u_sequencer
     - 1.87
     - 1.39
   * - u_table_fill
     - 1.37
     - 0.04
   * - other units
     - 2.13
     - 2.02
   * - total
     - 193.06
     - 149.38

.. list-table:: Power by kind
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - register clock pins (estimate)
     - 39.86
     - 22.40
   * - register data
     - 32.80
     - 22.99
   * - two-port banks
     - 50.92
     - 50.92
   * - sin/cos tables
     - 17.46
     - 10.68
   * - overlap store
     - 1.47
     - 0.28
   * - seam table
     - 0.10
     - 0.05
   * - clock tree
     - 18.02
     - 13.88
   * - combinational
     - 32.41
     - 28.17
   * - leakage
     - 0.02
     - 0.02

The power fell from 193.06 mW to 149.38 mW, 22.6 % below release 1.1 and 24.3 mW below the target of 173.7 mW.

The blender and the output buffer behind it fell from 25.0 mW to about 3 mW, because their registers now load only with a beat and the output buffer's data inputs stop toggling between beats.
The tables fell by a third, with 39 % of their reads skipped.
The clock tree fell by a quarter, since the branches behind the gates toggle only when their registers load.
The lanes gained little, as expected from their duty of 97 %.

Layout runs
-----------

Each run is ``make final`` on the RTL of commit cf65b1b, with the sign-off command's slack, clock and power checks where they were run.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - run
     - flow change
     - result
   * - a
     - none (release 1.1 flow)
     - routed with 0 router markers; sign-off setup -0.075 ns on table 2's read (macro clock 0.55 ns after its capture registers' gated clock), hold -0.051 ns at the fast corner on a scan path from a gated branch into a free one; power 149.25 mW
   * - b
     - table clocks moved up the tree when the tree is built, to the tree's earliest register arrival as the tree builder estimates it
     - global route 3 tracks over; the estimate put the tables within 0.01 ns of the earliest register, while run a's routed wires put table 2 0.40 ns after it
   * - b'
     - as b, with every clock gate moved to the centre of its registers
     - global route 10 tracks over, with each gate's enable net about 200 um longer
   * - c
     - table step removed, outline fixed at release 1.1's 2566.08 x 1602.72 um core
     - global route one track over on one Metal3 edge at the east bank channel mouth
   * - d
     - Metal3 reserve 0.25, table clocks moved after routing
     - routed; tree spread 0.602 ns over the 0.6 ns limit, so the table step was taken back; registers that repair had upsized and the legalizer had moved up to 110 um in the bank channels were the latest sinks, with 0.41 ns of clock transition at the typical corner (sign-off clocks failed); sign-off setup +0.077 ns on table 0
   * - e
     - registers kept after the tree
     - tree spread 0.378 ns before the table step and 0.432 ns after it; tables 0 to 2 moved 0.12 to 0.22 ns earlier; sign-off slack and clocks passed, setup +0.193 ns on table 3, hold +0.014 ns; power 149.74 mW; power recovery at 0.3 ns above the worst slack found no cell to downsize
   * - f
     - power recovery at 0.15 ns above the worst slack
     - 2,783 cells downsized, 8,510 um2 less cell area, the flow's slow setup 0.207 to 0.248 ns; the release layout

Run f's ECO stage report (build/flow/reports/10_eco.rpt) reads::

    power recovery: 2783 cells resized, setup margin 0.357 ns; figures before it and at the end
    slow setup wns (ns)                        0.207       0.248
    fast hold wns (ns)                         0.092       0.100
    cell area (um2)                      2925227.362 2916717.826

and its log the table clocks::

    eco: core_clk arrivals 1.841 to 2.219 ns before the table clocks
    eco: table clock of g_table\[0\].u_table.u_sram.g_512x32.u_macro from 2.044 to 1.827 ns
    eco: table clock of g_table\[1\].u_table.u_sram.g_512x32.u_macro from 1.915 to 1.794 ns
    eco: table clock of g_table\[2\].u_table.u_sram.g_512x32.u_macro from 1.937 to 1.797 ns
    eco: table clock of g_table\[3\].u_table.u_sram.g_512x32.u_macro from 1.922 to 1.922 ns
    eco: core_clk arrivals 1.786 to 2.218 ns after the table clocks, 6 nets routed again

Table 3 has no tree net with an earlier arrival within 300 um of its clock buffer, so its read stays the worst path of the block.

Before and after
----------------

.. list-table:: Sign-off figures, release 1.1 (its sign-off run) and release 1.2 (the record run of this commit)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, func, slow / fast (ns)
     - +0.138 / +2.703
     - +0.223 / +2.674
   * - hold slack, func, slow / fast (ns)
     - +0.340 / +0.051
     - +0.313 / +0.021
   * - setup slack, shift, slow / fast (ns)
     - +7.509 / +7.803
     - +7.532 / +7.810
   * - hold slack, shift, slow / fast (ns)
     - +0.340 / +0.075
     - +0.313 / +0.023
   * - power, typical corner, workload (mW)
     - 193.06
     - 149.38
   * - clock power (mW)
     - 18.03
     - 13.88
   * - synthesized cells
     - 76,524
     - 75,319
   * - placed cells
     - 95,484
     - 95,741
   * - cell area (um2)
     - 1,585,729
     - 1,590,855
   * - die area (um2)
     - 4,203,674
     - 4,203,674
   * - clock latency, sign-off clocks check (ns)
     - 1.809
     - 1.908
   * - clock skew, sign-off clocks check (ns)
     - 0.223
     - 0.329
   * - clock transition at the typical corner (ps)
     - 104
     - 126
   * - static IR drop on VDD
     - 0.22 %
     - 0.34 %
   * - wire length (um), vias
     - 5,785,043, 734,889
     - 6,083,571, 759,939
   * - line interval (cycles)
     - 7,408
     - 7,408

.. list-table:: Clock trees of the routed block, make clock-latency and make clock-slew
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - core_clk arrival at registers and macros, slow corner (ns)
     - 1.788 to 1.969, spread 0.181
     - 1.783 to 2.208, spread 0.425
   * - echo_clk arrival, slow corner (ns)
     - 1.253 to 1.396, spread 0.143
     - 1.207 to 1.350, spread 0.144
   * - worst clock transition, slow corner (ns)
     - 0.275 (core_clk), 0.397 (echo_clk)
     - 0.330 (core_clk), 0.385 (echo_clk)
   * - trunk nets on Metal4 and Metal5 at the clock rule
     - 513
     - 759

The gated branches widened the spread of core_clk from 0.18 to 0.43 ns, inside the 0.6 ns of the specification, and took 0.03 ns off the fast-corner hold slack.

Checks
------

The record run ``signoff run signoff/bfe.toml -j 8 --record`` on this commit ended (40 min 49 s)::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals of the release are in signoff/bfe.toml and were met: power_mw 149.38 (at most 173.7), setup_slack_ns +0.223 (at least +0.138), bench_line_interval_cycles 7,408 (at most 7,408).
On the same layout the own checks passed: the route check, ``make clock-slew``, ``make clock-latency``, ``make clock-layers``, ``make power-sources-check``, ``make floorplan-check``, equivalence of the routed netlist (``make equivalence EQ_SOURCE=final``), the reset, scan and echo checks on the routed netlist (``NETLIST_STAGE=final``) and ``make handoff`` with its view checks and chip trial.
Before the layout, ``make function`` (coverage and mutants, run record Coverage and mutants), ``make bench-internal`` with the new bound checks and their fault targets, ``make reset-x`` and ``make release-compare`` (17 runs, 6,141,314 cycles against the RTL of release 1.1, 0 mismatches) passed on the RTL of this release.

Clean sign-off run
------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a clean clone of commit 48b8f63 with an empty HOME (56 min 13 s).
Its final DEF is byte for byte that of the record run.
Every step passed but the proof behind mutant 98 and its fault target, which failed there because the blender half of the proof did not yet read the clock gates; commit 8bffc28 gives that half the gates and lists both targets in signoff/pending (run record Coverage and mutants), and changes nothing else that the run reads.
The run ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: make power-split
    signoff: make power-split-fault
    signoff: 16 passed, 0 listed in signoff/pending, 2 failed

The two failed steps were ``beat-count-equivalence`` and ``!beat-count-equivalence-fault``.
``make release-compare`` passed in that run (17 runs, 6,141,314 cycles, 0 mismatches) and its fault target failed as it must.

CI (``bash .ci/run``) passed in a clean clone of commit c2c84e1, whose code is that of commit 48b8f63, with an empty HOME: ``ci: 46 passed, 0 listed in signoff/pending, 0 failed`` in 35 min, beside the record run and the clean sign-off run.

Not done or not checked
-----------------------

* The clock gates stay where the placer puts them, beside their enable logic, and the tree builds the branch to their registers. Moving them to their registers (run b') overflowed global routing.
* The power figures rest on the typical-only power model of the SRAM macros and leave glitches out, as the sign-off power check notes.
* The density rules and the kit's extra DRC rules were not run on this layout.
* No scan capture test was run.
* The blender half of the proof behind mutant 98 is undecided within 900 s (signoff/pending).
