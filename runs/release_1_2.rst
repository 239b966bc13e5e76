Release 1.2
===========

Release 1.2 is a new database with the function of release 1.1 and less power.
Its RTL adds 86 clock gates in front of register groups that carry data in few cycles, and each sin/cos table skips a read of the word that it read last (plan, section Power).
The layout is built again on the outline, pins, macro places and grid of release 1.1.
Detailed placement gives every group of a gate's registers its own copy of the gate beside it, and after routing the ECO stage feeds the table macros' clocks from higher up the tree and then downsizes cells on paths with setup slack to spare (plan, section Clock trees).
A first layout of this RTL (commit 8bffc28, runs a to f) left the gates where the placer put them, beside their enable logic; the release layout is that of runs g to k.

Power
-----

The power figures come from the sign-off power check on the bench workload at the typical corner, split by ``make power-split`` (run record Power of release 1.1 for the method).
Release 1.1 is its sign-off run of commit 0e20353, the first layout the record run of commit a6b1dd3, and release 1.2 the record run of commit 6047576 (``signoff run signoff/bfe.toml -j 8 --record``).

.. list-table:: Power by unit
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - first layout (mW)
     - release 1.2 (mW)
   * - g_bank[k].u_bank
     - 57.27
     - 57.14
     - 57.04
   * - g_lane[k].u_lane
     - 38.16
     - 37.00
     - 37.75
   * - top level (clock tree, repair and hold buffers)
     - 33.13
     - 27.19
     - 30.38
   * - g_table[k].u_table
     - 20.77
     - 13.43
     - 13.48
   * - u_blender
     - 18.67
     - 1.70
     - 1.95
   * - u_stream_out
     - 6.30
     - 1.30
     - 1.72
   * - g_lane[k].u_phase
     - 4.20
     - 0.93
     - 1.04
   * - u_address_gen
     - 3.81
     - 3.88
     - 3.87
   * - u_read_crossbar
     - 3.10
     - 1.04
     - 1.05
   * - u_echo_pipe
     - 2.27
     - 2.33
     - 2.30
   * - u_sequencer
     - 1.87
     - 1.39
     - 1.42
   * - u_table_fill
     - 1.37
     - 0.04
     - 0.05
   * - other units
     - 2.13
     - 2.02
     - 2.12
   * - total
     - 193.06
     - 149.38
     - 154.17

.. list-table:: Power by kind
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - first layout (mW)
     - release 1.2 (mW)
   * - register clock pins (estimate)
     - 39.86
     - 22.40
     - 22.40
   * - register data
     - 32.80
     - 22.99
     - 22.95
   * - two-port banks
     - 50.92
     - 50.92
     - 50.92
   * - sin/cos tables
     - 17.46
     - 10.68
     - 10.68
   * - overlap store
     - 1.47
     - 0.28
     - 0.28
   * - seam table
     - 0.10
     - 0.05
     - 0.05
   * - clock tree
     - 18.02
     - 13.88
     - 18.76
   * - combinational
     - 32.41
     - 28.17
     - 28.11
   * - leakage
     - 0.02
     - 0.02
     - 0.02

The power fell from 193.06 mW to 154.17 mW, 20.1 % below release 1.1 and 19.5 mW below the target of 173.7 mW.
The first layout took 149.38 mW.
The difference is the clock tree, 4.9 mW more, because the tree that always runs now reaches 695 gates beside their registers instead of 111 beside their enable logic, through 1,484 nets above the leaf level at twice the width and spacing instead of 759 (section Clock gates beside their registers).

The blender and the output buffer behind it fell from 25.0 mW to under 4 mW, because their registers now load only with a beat and the output buffer's data inputs stop toggling between beats.
The tables fell by a third, with 39 % of their reads skipped.
In the first layout the clock tree fell by a quarter, since the long branches behind the gates toggle only when their registers load; with the gates beside their registers those branches are short, and the tree is back at release 1.1's figure.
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
     - 2,783 cells downsized, 8,510 um2 less cell area, the flow's slow setup 0.207 to 0.248 ns; the first release layout (commit 8bffc28)
   * - g
     - every gate's registers split into groups within 100 um on global-placement places, a copy of the gate at each group's centre, groups under 4 registers joined to the nearest group
     - 111 gates became 671; global route without overflow; the table step was taken back, since table 0's feed brought it to 1.731 ns and the spread to 0.511 ns; the flow's slow setup +0.056 ns on table 3's read; power recovery taken back
   * - h
     - as g, with a table skipped where its feed would widen the spread
     - tables 1 to 3 moved 0.13 to 0.29 ns earlier and table 0 kept its clock; the flow's slow setup +0.089 ns on a blender stage whose capture group is clocked 0.34 ns before its launch group, which the repair left as too costly in area; power recovery changed nothing
   * - h'
     - trial on h's routed design: the repair may pay 20 % of area for 1 % of the period
     - 3 cells upsized, the blender stage at +0.208 ns before routing again
   * - i
     - as h, with the repair's price of area, small groups joined only within 200 um, each gate at the centre of its group
     - one gate ended 150 um from its group and 442 um from its farthest register, and the tree estimate at global route spread 1.42 ns: legalization had moved registers that global placement had left in the echo gap up to 200 um, after they were grouped. Stopped before detailed routing
   * - j
     - groups formed on legal places, each gate at the register nearest its group's centre
     - 111 gates became 695, registers at most 220 um from their gate; routed; tables 1 to 3 moved 0.18 to 0.21 ns earlier; the flow's slow setup +0.213 ns; power recovery downsized 3,719 cells but was taken back at +0.205 ns; sign-off slack, clocks and power passed with setup +0.180 ns, hold +0.053 ns and 154.65 mW
   * - k
     - power recovery kept while the slow setup slack stays at or above the flow's target of 0.2 ns
     - 3,719 cells downsized, 12,218 um2 less cell area, the flow's slow setup +0.204 ns, fast hold repaired to +0.103 ns; the release layout

Run k's detailed placement log reads::

    clock gates: 111 from synthesis, 584 copies
    clock gates: registers at most 220.3 um from their gate

and its ECO stage log the table clocks and the power recovery::

    eco: core_clk arrivals 1.721 to 2.045 ns before the table clocks
    eco: table clock of g_table\[0\].u_table.u_sram.g_512x32.u_macro left at 1.913 ns, since clknet_leaf_40_core_clk would bring it to 1.541 ns, too early for the spread
    eco: table clock of g_table\[1\].u_table.u_sram.g_512x32.u_macro from 1.835 to 1.653 ns
    eco: table clock of g_table\[2\].u_table.u_sram.g_512x32.u_macro from 1.946 to 1.737 ns
    eco: table clock of g_table\[3\].u_table.u_sram.g_512x32.u_macro from 1.894 to 1.683 ns
    eco: core_clk arrivals 1.653 to 2.046 ns after the table clocks, 6 nets routed again
    eco: power recovery resized 3719 cells, changed 6625 nets, removed 6621 wires
    eco: power recovery tried slow setup wns (ns)                     0.213        0.205
    eco: power recovery tried fast hold wns (ns)                      0.101        0.064
    eco: repairing fast hold
    eco: round 1 left nothing to repair

Clock gates beside their registers
----------------------------------

Synthesis gives each enable one clock gate, and the placer put it beside its enable logic, on average 210 um from the centre of its registers in run f.
A gate's registers can lie far apart: a blender stage stands at both overlap stores, 2 mm apart, so no single place is beside all of them.
Moving each gate to the centre of all its registers (run b') lengthened every enable net by about 200 um and overflowed global routing.
Detailed placement now splits the registers of each gate into groups by place and gives every group a copy of the gate on the same clock, enable and test enable, placed at the group's most central register.

The first split (run g) formed the groups on the places of global placement and put each gate at its group's centre.
A centre can fall on a macro halo, and legalization then moved registers that global placement had left in the echo gap up to 200 um after they had been grouped, so one gate ended 442 um from a register of its group and the tree estimate spread 1.42 ns (run i).
The groups are therefore formed on legal places, after a first legalization, and every gate stands on the register nearest its group's centre (run j).

The copies shortened the gated branches and changed the skew between register groups.
In run g the ECO stage took every table clock back, because table 0's new feed made it the tree's earliest sink and the spread 0.511 ns; the step now leaves out a table whose feed would do that (run h).
Run h then met a blender stage whose capture group is clocked 0.34 ns before its launch group at +0.089 ns, which the repair after routing left as too costly in area; it now may pay 20 % of cell area for 1 % of the period, and three cells upsized took that stage to +0.208 ns in a trial on the routed design (run h').
In run j the power recovery cost 0.008 ns of slow setup slack, which took it back under the rule that it must not worsen the slack; it is now kept while the slack stays at or above the flow's setup target of 0.2 ns, which covers the difference to sign-off (run k).

The copies cost clock tree power, as the power tables show, since the part of the tree that always runs is larger.
They also need a step before the equivalence check: the checker found no partner for 584 copies of gates that the golden holds once and ran out of its 1,800 s budget.
The check now folds each copy into its original after showing that its clock, enable and test enable reach the original's nets through buffers and inverter pairs, and refuses a copy that does not (``make gate-copies-fault`` gives one copy the enable of another gate, and the step refuses it).
The sign-off command's own equivalence checks read the routed netlist with the copies and passed.

Before and after
----------------

.. list-table:: Sign-off figures: release 1.1 (its sign-off run), the first layout (record run of commit a6b1dd3) and release 1.2 (record run of commit 6047576)
   :header-rows: 1

   * - figure
     - release 1.1
     - first layout
     - release 1.2
   * - setup slack, func, slow / fast (ns)
     - +0.138 / +2.703
     - +0.223 / +2.674
     - +0.167 / +2.634
   * - hold slack, func, slow / fast (ns)
     - +0.340 / +0.051
     - +0.313 / +0.021
     - +0.336 / +0.053
   * - setup slack, shift, slow / fast (ns)
     - +7.509 / +7.803
     - +7.532 / +7.810
     - +7.532 / +7.810
   * - hold slack, shift, slow / fast (ns)
     - +0.340 / +0.075
     - +0.313 / +0.023
     - +0.336 / +0.053
   * - power, typical corner, workload (mW)
     - 193.06
     - 149.38
     - 154.17
   * - clock power (mW)
     - 18.03
     - 13.88
     - 18.77
   * - synthesized cells
     - 76,524
     - 75,319
     - 75,319
   * - placed cells
     - 95,484
     - 95,741
     - 96,055
   * - cell area (um2)
     - 1,585,729
     - 1,590,855
     - 1,607,486
   * - die area (um2)
     - 4,203,674
     - 4,203,674
     - 4,203,674
   * - clock latency, sign-off clocks check (ns)
     - 1.809
     - 1.908
     - 1.829
   * - clock skew, sign-off clocks check (ns)
     - 0.223
     - 0.329
     - 0.272
   * - clock transition at the typical corner (ps)
     - 104
     - 126
     - 109
   * - static IR drop on VDD
     - 0.22 %
     - 0.34 %
     - 0.25 %
   * - wire length (um), vias
     - 5,785,043, 734,889
     - 6,083,571, 759,939
     - 6,071,371, 764,871
   * - line interval (cycles)
     - 7,408
     - 7,408
     - 7,408

.. list-table:: Clock trees of the routed block, make clock-latency, make clock-slew and make clock-layers
   :header-rows: 1

   * - figure
     - release 1.1
     - first layout
     - release 1.2
   * - core_clk arrival at registers and macros, slow corner (ns)
     - 1.788 to 1.969, spread 0.181
     - 1.783 to 2.208, spread 0.425
     - 1.656 to 2.049, spread 0.393
   * - echo_clk arrival, slow corner (ns)
     - 1.253 to 1.396, spread 0.143
     - 1.207 to 1.350, spread 0.144
     - 1.259 to 1.433, spread 0.174
   * - worst clock transition, slow corner (ns)
     - 0.275 (core_clk), 0.397 (echo_clk)
     - 0.330 (core_clk), 0.385 (echo_clk)
     - 0.269 (core_clk), 0.366 (echo_clk)
   * - trunk nets on Metal4 and Metal5 at the clock rule
     - 513
     - 759
     - 1,477
   * - clock gates
     - none
     - 111
     - 695

The gated branches widened the spread of core_clk from 0.18 ns to 0.43 ns in the first layout and to 0.39 ns in the release layout, inside the 0.6 ns of the specification.
The earliest arrival is now table 1's clock pin, which the ECO stage moved 0.07 ns ahead of the earliest register.

Checks
------

The record run ``signoff run signoff/bfe.toml -j 8 --record`` on the release layout (commit 6047576, 36 min 59 s) ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals of the release are in signoff/bfe.toml and were met: power_mw 154.17 (at most 173.7), setup_slack_ns +0.167 (at least +0.138), bench_line_interval_cycles 7,408 (at most 7,408).
The sign-off command's equiv and rtl checks passed on the routed netlist with the gate copies.
On the same layout ``make route-check``, ``make floorplan-check``, ``make power-sources-check``, ``make clock-slew``, ``make clock-latency`` and ``make clock-layers`` passed, and ``make equivalence EQ_SOURCE=final`` proved the routed netlist with its 584 gate copies folded equal to the RTL (EQUIVALENT, under 3 minutes); ``make gate-copies-fault`` failed on its broken netlist, as it must.
The proof behind mutant 98 now passes in both halves, and its fault target fails on its broken inputs (run record Coverage and mutants).
Before the layout, ``make function`` (coverage and mutants, run record Coverage and mutants), ``make bench-internal`` with the new bound checks and their fault targets, ``make reset-x`` and ``make release-compare`` (17 runs, 6,141,314 cycles against the RTL of release 1.1, 0 mismatches) passed on the RTL of this release, which the layout runs g to k do not change.

Clean sign-off runs
-------------------

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 7cfda20 with an empty HOME (61 min 36 s) rebuilt the block with a final DEF byte for byte that of the record run, gave SIGNOFF PASS with 30 checks (record 19 of 19, goals 6 of 6), and passed every own step but ``!power-split-fault``: ``signoff: 17 passed, 0 listed in signoff/pending, 1 failed``.
That fault target doubles the seam table's internal power in a copy of the power report and must see the split fail on the total, but awk wrote the changed row with six digits, so the split stopped earlier, on a row whose parts no longer added up (``instances.tsv:244216: internal, switching and leakage do not add up to the total``).
The target now writes the row with 17 digits, and the split then fails on the total, as it must (``instance total 154.224581 mW differs from the sign-off power_mw 154.171434 mW``).
CI passed in a clean clone of commit 7cfda20 with an empty HOME: ``ci: 47 passed, 0 listed in signoff/pending, 0 failed`` in 34 min 25 s.

Release 1.2 is commit 4406001.
``make signoff SIGNOFF_ARGS=--release`` in a clean clone of it with an empty HOME (63 min 21 s) rebuilt the block with a final DEF byte for byte that of the record run, and ended::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: make power-split
    power-split: 154.171 mW split against 154.171 mW signed off, written to build/power/split.txt
    signoff: make power-split-fault
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

Its own steps included ``make release-compare`` and its fault target, the floorplan, route and feed point checks, the clock checks, the reset, scan and echo checks on the routed netlist, ``make handoff`` with its view checks and chip trial, and ``make beat-count-equivalence`` with its fault target.
CI passed in a clean clone of commit 4406001 with an empty HOME: ``ci: 47 passed, 0 listed in signoff/pending, 0 failed`` in 36 min 34 s, beside the clean sign-off run.

The first layout's clean sign-off run, ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 48b8f63 with an empty HOME (56 min 13 s), gave SIGNOFF PASS with 30 checks and passed every own step but the proof behind mutant 98 and its fault target, then undecided.
CI passed on that layout in a clean clone of commit c2c84e1 (``ci: 46 passed, 0 listed in signoff/pending, 0 failed``, 35 min).

Not done or not checked
-----------------------

* The gate copies cost 4.9 mW of clock tree power against the first layout. A wider grouping, with fewer copies and longer gated branches, was not tried.
* Table 0's clock stays where the tree put it, because its nearest earlier feed would widen the tree's spread beyond 0.5 ns.
* The power figures rest on the typical-only power model of the SRAM macros and leave glitches out, as the sign-off power check notes.
* The density rules were not run on this layout, and the kit's extra DRC rules ran only later (section Extra DRC rules).
* No scan capture test was run.

Extra DRC rules
---------------

The kit's extra DRC rules ran later on a copy of the release layout, ``signoff run signoff/bfe_extra_rules.toml --only drc -D layout=COPY -j 1``, and passed with no marker in 17,042 s (run record Extra DRC rules).
The density rules were not run.
