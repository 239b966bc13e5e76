Releases
========

``bfe`` is released as one flat block on IHP SG13G2.
From release 1.3 on, the two-lane derivative ``bfe_lanes2`` is released beside it on a database of its own, and a chip takes one of the two (Integration notes, section Two-lane derivative).
Each release is rebuilt and signed off from a checkout of its own commit, and only the SIGNOFF PASS of the installed sign-off command counts as signed off.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - change
     - command in a checkout of the commit
   * - 1.6
     - d8f47ab
     - repeaters on the echo_clk tree, whose clock transition was over 0.5 ns, on the four-lane database, and clock checks that extract the layout as sign-off does, beside the derivative of release 1.3
     - ``make signoff SIGNOFF_ARGS=--release`` (four-lane) and ``make signoff LANES=2 SIGNOFF_ARGS=--release`` (derivative)
   * - 1.5
     - 670f0ef
     - a scan capture test of both routed netlists and fault targets that check their fault is planted, on the databases of releases 1.4 and 1.3
     - ``make signoff SIGNOFF_ARGS=--release`` (four-lane) and ``make signoff LANES=2 SIGNOFF_ARGS=--release`` (derivative)
   * - 1.4
     - e52cb6a
     - the four-lane block on a new database with clock gate groups within 200 um, 4.46 mW less than release 1.2, beside the derivative of release 1.3
     - ``make signoff SIGNOFF_ARGS=--release`` (four-lane) and ``make signoff LANES=2 SIGNOFF_ARGS=--release`` (derivative)
   * - 1.3
     - cc8fb9e
     - the two-lane derivative bfe_lanes2 on a database of its own, beside the four-lane block of release 1.2
     - ``make signoff SIGNOFF_ARGS=--release`` (four-lane) and ``make signoff LANES=2 SIGNOFF_ARGS=--release`` (derivative)
   * - 1.2
     - 4406001
     - clock gates and table read skips, gate copies beside their registers, earlier table clocks, power recovery, on a new database with release 1.1's function
     - ``make signoff SIGNOFF_ARGS=--release``
   * - 1.1
     - 0e20353
     - a seam packet of the header alone no longer sets the dropped mark, as a metal-only ECO on release 1.0
     - ``make signoff SIGNOFF_ARGS=--release``
   * - 1.0
     - 7233fb6
     - first signed-off database
     - ``make signoff SIGNOFF_ARGS=--release``

The run records of each release are listed in Runs.

Release 1.6
-----------

Release 1.6 is a new database of the four-lane block.
In release 1.4's layout two branch buffers of the echo_clk tree had 0.518 ns of clock transition at their inputs at the slow corner, over the constraints' limit of 0.5 ns (run record Echo clock transition and clock run repeaters).
Neither sign-off's electrical check nor the project's own checks showed it, since sign-off reported the pins against the data limit of 1.2 ns, and the own clock checks took the vias at a tenth of the kit's resistance.
The ECO stage now puts repeaters on every run of the echo tree longer than 700 um, three in all, on the routed database of release 1.4, which the flow rebuilds byte for byte up to the ECO stage.
``make clock-slew`` and ``make clock-latency`` now extract the routed layout as sign-off does, and on release 1.4's layout ``make clock-slew`` fails with two pins over 0.5 ns.
Release 1.6 reads 0.325 ns at worst on echo_clk and 0.374 ns on core_clk.
The derivative stays release 1.3's database, which reads 0.343 ns at worst.
The hand-off manifests name release 1.6 for bfe and 1.3 for bfe_lanes2.

The record run ``make signoff SIGNOFF_ARGS=--record`` at commit 22e106b, whose final DEF has sha256 fcf4d7a62d87..., took 37 min 3 s, met the goals (150.11 mW, +0.346 ns, 7,408 cycles) and passed every own step::

    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 20 passed, 0 listed in signoff/pending, 0 failed

Against release 1.4 the setup slack rose from +0.307 to +0.346 ns and the fast-corner hold slack fell from +0.061 to +0.042 ns, at the echo input registers.
The ECO stage's power recovery was tried and taken back, since it left +0.156 ns of setup slack against the target of 0.2 ns, so the block takes 0.40 mW more than release 1.4.
In a clean clone of 22e106b with an empty HOME, ``make signoff LANES=2 SIGNOFF_ARGS=--release`` took 32 min 12 s, rebuilt release 1.3's final DEF byte for byte and gave SIGNOFF PASS with its 35 own steps passed.
Commit d8f47ab then made a cut layer without a resistance in the technology LEF stop the clock readings; both final DEFs come out byte for byte the same at it.

Release 1.6 is commit d8f47ab.
Each run below ran in a clean clone of that commit with an empty HOME.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 38 min 12 s
     - final DEF byte for byte that of the record run (sha256 fcf4d7a62d87...), goals and record met, 20 own steps passed
   * - ``make signoff LANES=2 SIGNOFF_ARGS=--release``
     - 29 min 3 s
     - final DEF byte for byte that of release 1.3 (sha256 13df589aa070...), goals and record met, 35 own steps passed
   * - ``bash .ci/run``
     - 17 min 31 s
     - three lists side by side, 0 listed and 0 failed in each

The two sign-off runs ran side by side, and CI ran after them.
The four-lane sign-off ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 20 passed, 0 listed in signoff/pending, 0 failed

The derivative's ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 35 passed, 0 listed in signoff/pending, 0 failed

and CI ended::

    [bfe_lanes2] ci: 24 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 36 passed, 0 listed in signoff/pending, 0 failed

In the four-lane run ``make clock-slew`` read 0.325 ns on echo_clk and 0.374 ns on core_clk at the slow corner, and in the derivative's 0.343 and 0.280 ns.
The kit's extra DRC rules passed with no marker on a copy of the release layout in 4,652 s (run record Extra DRC rules).
The density rules and any check inside the SRAM macros were not run.

Release 1.5
-----------

Release 1.5 adds tests and changes no database.
``make scan-capture`` loads 128 random patterns into the 32 scan chains of each routed netlist, captures once with each clock and compares every unloaded bit with the synthesized netlist before scan insertion, loaded by register name (run record Scan capture).
Its capture cycle and the bits that may be unknown after it are specified in the interface specification, section Scan test.
No captured bit differed and no bit was unknown outside the registers that take the macros' read data, so capture found no design fault and both databases stand.
Every fault target now checks that its fault was planted before it counts a catch (run record Planted faults).
The hand-off manifests keep the releases of their databases, 1.4 for bfe and 1.3 for bfe_lanes2.

Release 1.5 is commit 670f0ef.
Each run below ran in a clean clone of that commit with an empty HOME.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 53 min 6 s
     - final DEF byte for byte that of release 1.4 (sha256 06612a7bc6cf...), goals and record met, 20 own steps passed
   * - ``make signoff LANES=2 SIGNOFF_ARGS=--release``
     - 39 min 58 s
     - final DEF byte for byte that of release 1.3 (sha256 13df589aa070...), goals and record met, 35 own steps passed
   * - ``bash .ci/run``
     - 23 min 38 s
     - three lists side by side, 0 listed and 0 failed in each

The two sign-off runs ran side by side, and CI ran after them.
The four-lane sign-off ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 20 passed, 0 listed in signoff/pending, 0 failed

The derivative's ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 35 passed, 0 listed in signoff/pending, 0 failed

and CI ended::

    [bfe_lanes2] ci: 24 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 36 passed, 0 listed in signoff/pending, 0 failed

The scan capture test ran in both sign-off runs with the figures of its run record, in 71 s at four lanes and 28 s at two.
The kit's density rules and any check inside the SRAM macros were not run.

Release 1.4
-----------

Release 1.4 is a new database of the four-lane block with the RTL, outline, pins, macro places, grid, table clock step and power recovery of release 1.2.
Detailed placement groups the registers of each clock gate within 200 um instead of 100 um, which gives 229 gate copies instead of 584 and takes the clock tree from 18.76 to 14.52 mW (run record Release 1.4).
Its goals in signoff/bfe.toml are at most 154.17 mW, at least +0.167 ns of setup slack and at most 7,408 cycles a line, the figures of release 1.2.
The derivative stays release 1.3's database, which the flow of release 1.4 rebuilds byte for byte.

The record run ``make signoff SIGNOFF_ARGS=--record`` at commit 4a5b4fc gave SIGNOFF PASS with the goals met (149.71 mW, +0.307 ns, 7,408 cycles) and passed every own step::

    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

Release 1.4 is commit e52cb6a.
Each run below ran in a clean clone of that commit with an empty HOME.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 46 min 36 s
     - final DEF byte for byte that of the record run (sha256 06612a7bc6cf...), goals and record met
   * - ``make signoff LANES=2 SIGNOFF_ARGS=--release``
     - 34 min 58 s
     - final DEF byte for byte that of release 1.3 (sha256 13df589aa070...), goals and record met
   * - ``bash .ci/run``
     - 19 min 12 s
     - three lists side by side, 0 listed and 0 failed in each

The four-lane sign-off ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

The derivative's ended::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 33 passed, 0 listed in signoff/pending, 0 failed

and CI ended::

    [bfe_lanes2] ci: 22 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 34 passed, 0 listed in signoff/pending, 0 failed

The two sign-off runs ran side by side, and CI ran before them beside the extra DRC rules.
The kit's extra DRC rules passed with no marker on a copy of the release layout in 6,500 s (run record Extra DRC rules).
The density rules, a scan capture test and any check inside the SRAM macros were not run.

Release 1.3
-----------

Release 1.3 is commit cc8fb9e.
It holds the four-lane block of release 1.2, unchanged, and the two-lane derivative.
The flow of release 1.3 rebuilds release 1.2's layout, so the four-lane figures are those of section Release 1.2.

Each run below ran in a clean clone of commit cc8fb9e with an empty HOME.

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``make signoff SIGNOFF_ARGS=--release``
     - 52 min 35 s
     - final DEF byte for byte that of release 1.2 (sha256 50631fe682be...), goals and record met
   * - ``make signoff LANES=2 SIGNOFF_ARGS=--release``
     - 39 min 36 s
     - final DEF byte for byte that of the derivative's record run (sha256 13df589aa070...), goals and record met
   * - ``bash .ci/run``
     - 32 min 34 s
     - both lists side by side, 0 listed and 0 failed in each

The four-lane sign-off ended::

    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

The derivative's ended::

    SIGNOFF PASS bfe_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 33 passed, 0 listed in signoff/pending, 0 failed

and CI ended::

    [bfe_lanes2] ci: 22 passed, 0 listed in signoff/pending, 0 failed
    [bfe] ci: 51 passed, 0 listed in signoff/pending, 0 failed

The run record Two-lane derivative, section Release 1.3, gives more of each run's last lines.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

``bfe_lanes2`` is the engine with LANES = 2, which the specification accepts.
It has two butterfly lanes, two sin/cos tables and a working line in four two-port 512x32 banks, nine macros in all, with the function, ports, pin order, clocks, modes, constraints and grade of the four-lane block.
A 2,048-point line takes 14,576 cycles of the 15,000 allowed.
Its design description (design_lanes2.json) defines ``BFE_LANES`` as 2, so the testbench instantiates it unchanged.
It has its own limits (signoff/bfe_lanes2.limits.toml), outline, floorplan (flow/floorplan_lanes2.tcl and flow/settings_lanes2.tcl), layout, sign-off configuration (signoff/bfe_lanes2.toml) and hand-off views.
The design plan, section Two-lane derivative, gives its memory map, floorplan, clocking and sizing, and rows 33 to 37 of the design review its review.

.. image:: ../runs/bfe_lanes2_routed.png
   :width: 500

The routed derivative has one bank pair in each column, the tables in the north corners, and the overlap halves and the seam table at the south.

The two-port 512x32 bank reads in 7.26 ns of the 8 ns cycle at the slow corner with the late derates.
The clock tree stage gives each bank pair a clock buffer of its own, fed from the branch of its capture registers, so that the banks lead them by 0.2 to 0.27 ns.
The clock gates stand beside their register groups with a reach of 200 um (run record Two-lane derivative).

The record run ``make signoff-run LANES=2 SIGNOFF_ARGS=--record`` at commit da5f5ab gave SIGNOFF PASS with 29 checks passed and both goals met.
The project's own steps of ``make signoff LANES=2`` passed on the same layout (30 passed, 0 failed).
Every figure in the table comes from that record run, except the clock rows, which come from ``make clock-slew``, ``make clock-latency`` and ``make clock-layers`` with ``LANES=2`` on the same layout.

.. list-table:: Targets and results of the derivative
   :header-rows: 1

   * - target
     - limit
     - result
     - from
   * - line interval, 2,048 points, 2 lanes
     - 15,000 cycles, and the plan's 14,576 as a goal
     - 14,576 cycles
     - sign-off bench, ``test=workload``
   * - core_clk setup, slow corner, aged, func
     - 8.0 ns
     - +0.179 ns slack, TNS 0
     - sign-off slack
   * - hold, func, slow and fast corner
     - 0
     - +0.361 ns slow, +0.024 ns fast
     - sign-off slack
   * - setup and hold, shift, slow and fast corner
     - 40 ns
     - +7.539 / +0.361 ns slow, +7.812 / +0.034 ns fast
     - sign-off slack
   * - placed cells
     - 125,000
     - 62,293 and 9 macros (48,558 synthesized)
     - sign-off placement and size
   * - outline
     - 1.6:1 at 62 %, die 2,980,000 to 3,000,000 um2
     - 2179.20 x 1372.14 um die (2,990,167 um2), 1.600:1 core at 62.0 % at the start, 70.3 % placed
     - floorplan check, sign-off placement and goals
   * - power, bench workload, typical corner
     - none set
     - 89.32 mW, of which 9.84 mW clock tree
     - sign-off power
   * - clock transition, every clock-tree pin, both modes, three corners
     - 0.5 ns
     - 0.284 ns (core_clk), 0.336 ns (echo_clk), slow corner
     - ``make clock-slew LANES=2``
   * - insertion delay, skew at registers and macro clock pins
     - 3.0 ns, 0.6 ns
     - 1.517 to 1.993 ns, 0.476 ns (core_clk); 1.019 to 1.035 ns (echo_clk), slow corner
     - ``make clock-latency LANES=2``
   * - clock nets above the leaf
     - Metal4 and Metal5, double width and spacing
     - all 779 trunk nets at the clock rule
     - ``make clock-layers LANES=2``
   * - DRC, LVS, router markers, antennas
     - 0
     - 0 DRC markers (main rules), LVS clean, 0 router markers, 0 antennas
     - sign-off drc, lvs, routing, antenna
   * - static IR drop
     - 2 % per rail
     - 0.26 % (3.17 mV)
     - sign-off ir
   * - echo latency
     - 2 echo_clk cycles
     - 2 cycles in every bench run and on the routed netlist
     - bench scoreboard, ``make echo-latency-netlist LANES=2 NETLIST_STAGE=final``

These were closed on the derivative's release layout:

* every sign-off check with its goals
* the own checks: route check, clock slew, latency and layers, feed points, floorplan, equivalence of the synthesized, placed and routed netlists, the reset, scan and echo checks on the routed netlist, the test-mode memory check, the exhaustive addressing test at two lanes, the bound checks with their fault targets and the proof behind mutant 99
* the hand-off views with their checks

Nothing is listed in signoff/pending for the derivative.
The kit's extra DRC rules passed with no marker on a copy of its release layout in 10,507 s (run record Extra DRC rules).
The density rules, a scan capture test and any check inside the SRAM macros were not run on it.

Release 1.2
-----------

Release 1.2 is commit 4406001.
It keeps the function of release 1.1 and takes 154.2 mW instead of 193.1 mW on the bench workload at the typical corner, 20.1 % less.
Its RTL adds 86 clock gates in front of register groups that carry data in few cycles, and each sin/cos table skips a read of the word that it read last (design plan, section Power; run record Power of release 1.1).
The layout is a new database on the outline, pins, macro places and grid of release 1.1.
Detailed placement gives each group of a gate's registers its own copy of the gate beside it (111 gates become 695, every register within 220 um of its gate).
After routing, the table macros' clocks are fed from higher up the tree and cells with setup slack to spare are downsized (run record Release 1.2).
A first layout of the same RTL (commit 8bffc28) left the gates beside their enable logic and took 149.4 mW.
The copies cost 4.9 mW of clock tree power.

The record run of the sign-off command on the release layout, ``signoff run signoff/bfe.toml -j 8 --record`` at commit 6047576, gave SIGNOFF PASS with 29 checks passed and the goals of the release met:

.. list-table::
   :header-rows: 1

   * - goal
     - limit
     - result
   * - power_mw
     - at most 173.7
     - 154.17
   * - setup_slack_ns
     - at least +0.138, release 1.1's figure
     - +0.167
   * - bench_line_interval_cycles
     - at most 7,408
     - 7,408
   * - die area
     - 4,190,000 to 4,210,000 um2
     - 4,203,674 um2

``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 4406001 with an empty HOME (63 min 21 s) rebuilt the block with a final DEF byte for byte that of the record run.
It gave SIGNOFF PASS with 30 checks passed against the record runs/signoff.csv and the goals of the release, and every own step passed (run record Release 1.2)::

    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

CI passed in a clean clone of commit 4406001 with an empty HOME in 36 min 34 s (``ci: 47 passed, 0 listed in signoff/pending, 0 failed``).

Every figure in the table below comes from the runs on the release layout of commit 6047576.
These are the record run that wrote runs/signoff.csv, ``make clock-slew``, ``make clock-latency`` and ``make clock-layers``, and for the echo latency on the routed netlist the clean sign-off run of commit 4406001 (``make echo-latency-netlist NETLIST_STAGE=final``).

.. list-table:: Targets and results of release 1.2
   :header-rows: 1

   * - target
     - limit
     - result
     - from
   * - line interval, 2,048 points, 4 lanes
     - 7,500 cycles, and 7,408 as the goal of release 1.2
     - 7,408 cycles
     - sign-off bench, ``test=workload``
   * - core_clk setup, slow corner, aged, func
     - 8.0 ns, and +0.138 ns of slack as the goal of release 1.2
     - +0.167 ns slack, TNS 0
     - sign-off slack
   * - hold, func, slow and fast corner
     - 0
     - +0.336 ns slow, +0.053 ns fast
     - sign-off slack
   * - setup and hold, shift, slow and fast corner
     - 40 ns
     - +7.532 / +0.336 ns slow, +7.810 / +0.053 ns fast
     - sign-off slack
   * - power, bench workload, typical corner
     - 173.7 mW, the goal of release 1.2 (10 % below release 1.1)
     - 154.17 mW
     - sign-off power
   * - placed cells
     - about 100,000
     - 96,055 and 15 macros (75,319 synthesized)
     - sign-off placement and size
   * - outline
     - 1.6:1 at 62 %, die 4,190,000 to 4,210,000 um2
     - 2586.24 x 1625.40 um die, 1.601:1 core at 62.0 % at the start, 71.3 % placed
     - floorplan check, sign-off placement and goals
   * - clock transition, every clock-tree pin, both modes, three corners
     - 0.5 ns
     - 0.269 ns (core_clk), 0.366 ns (echo_clk), both at the slow corner
     - ``make clock-slew``
   * - insertion delay, skew at registers and macro clock pins
     - 3.0 ns, 0.6 ns
     - 1.656 to 2.049 ns, 0.393 ns (core_clk); 1.259 to 1.433 ns, 0.174 ns (echo_clk), slow corner
     - ``make clock-latency``
   * - clock nets above the leaf
     - Metal4 and Metal5, double width and spacing
     - all 1,477 trunk nets at the clock rule, lower layers only at pins
     - ``make clock-layers``
   * - DRC, LVS, router markers, antennas
     - 0
     - 0 DRC markers (main rules), LVS clean, 0 router markers, 0 antennas
     - sign-off drc, lvs, routing, antenna
   * - static IR drop
     - 2 % per rail
     - 0.25 % (2.98 mV) on VDD, fed at the chip's TopMetal2 crossings
     - sign-off ir
   * - echo latency
     - 2 echo_clk cycles
     - 2 cycles in every bench run and on the routed netlist
     - bench scoreboard, ``make echo-latency-netlist NETLIST_STAGE=final``

These were closed on the release 1.2 layout:

* every sign-off check, with the goals of the release
* the own checks: route check, clock slew, latency and layers, feed points, floorplan, equivalence of the routed netlist with its gate copies folded, and the reset, scan and echo checks on the routed netlist
* the hand-off views with their checks and the chip-level trial of the abstract (Integration notes)
* on the RTL, the bench, coverage and mutants, the proof behind mutant 98, the bound checks of memory enables, table reads and words, gate enables and gated clocks with their fault targets, and the comparison with the RTL of release 1.1 over 6.1 million cycles

Nothing is listed in signoff/pending.
The kit's extra DRC rules passed with no marker on a copy of this layout in 17,042 s (run record Extra DRC rules).
The kit's density rules, any check inside the SRAM macros, which the decks take as black boxes, and a capture test of the scan chains were not run.

Release 1.1
-----------

Release 1.1 is commit 0e20353.
A seam packet of the header alone returns the blender to the default ramp and no longer sets the dropped mark.
The change was made as a metal-only ECO on the database of release 1.0, with 2 nets routed again and no cell added, removed or moved (run record Release 1.1 ECO).

``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 0e20353 with an empty HOME (62 min 40 s) built release 1.0 and the ECO on it, ran every own check on the ECO layout and signed it off with signoff/bfe_eco.toml::

    SIGNOFF PASS bfe-eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 15 passed, 0 listed in signoff/pending, 0 failed

CI passed all 47 steps in a fresh clone of commit 040dd19, whose code is that of commit 0e20353.
The kit's extra DRC rules passed with no marker on a copy of the ECO layout in 7,582 s.
The density rules and a scan capture test were not run.

Release 1.0
-----------

Release 1.0 is commit 7233fb6, the first signed-off database.
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of that commit (48 min 46 s) rebuilt the block from the RTL to the GDS, ran every own check on the routed block, built the hand-off views and compared the sign-off figures with runs/signoff.csv (run record Release 1.0)::

    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 14 passed, 0 listed in signoff/pending, 0 failed

CI passed all 42 steps in another fresh clone of commit 7233fb6 in 29 min 25 s.
From commit fe03bc8 on, ``make signoff RELEASE=1.0 SIGNOFF_ARGS=--release`` rebuilds release 1.0, and at commits fe03bc8 and 0e20353 its final DEF came out byte for byte the one signed off.
The kit's extra DRC rules passed with no marker on a copy of the release layout in 7,484 s.
The density rules, any check inside the SRAM macros and a capture test of the scan chains were not run.

Known weaknesses
----------------

* Four mutants survive the sign-off bench, which may not look inside the design. Bound checks in the simulator catch three. The fourth (98) is proved equivalent to the design by ``make beat-count-equivalence``, in two halves that cover the packet decoder and the blender, the only reader of the signal that the mutant changes (run record Coverage and mutants).
* The gated branches widened the spread of core_clk's arrivals from 0.18 ns before the clock gates to 0.39 ns in release 1.2 and 0.36 ns in release 1.4, as the clock checks then read them. Extracted as sign-off extracts them, the spread is 0.44 ns in releases 1.4 and 1.6, against the specification's 0.6 ns.
* The clock gate copies beside their registers cost 0.6 mW of clock tree power against gates beside their enable logic (14.5 mW against 13.9 mW), because the part of the tree that always runs reaches all 340 gates. A reach of 200 um gave the least clock tree power of the reaches tried (run record Release 1.4).
* Table 0's clock stays where the tree put it, within 0.05 ns of the earliest register, and the ECO stage moves a table clock only while the tree's late arrivals stay within 0.5 ns, which a wider gate reach of 250 um broke.
* The project's equivalence run folds the 229 gate copies into their originals before the checker, which found no partner for them. The fold itself checks that each copy's pins reach its original's nets.
* Metal3 keeps 0.05 of its global-route reserve for ECOs, half the share of the other signal layers, so that global routing clears the east bank channel mouth without overflow.
* The power figures rest on the SRAM macros' typical-only power model and leave glitches out.
* The kit's extraction rules are nominal only, so the hand-off SPEF is nominal, and it differs from the sign-off command's own extraction of the same layout. Its via resistance comes from the layout database, 2 ohm for each cut of Via1 to Via4 where the technology LEF and sign-off give 20 ohm (Integration notes, section Known weaknesses).
* The LEF abstract has been joined to chip TopMetal2 straps by the grid builder in a trial, but no chip router has reached its signal pins.
* The scan capture test runs 128 random patterns without cell delays. No ATPG tool is installed, so no stuck-at or transition fault coverage is known, and 10 registers of the four-lane block never captured both values (run record Scan capture).
* The scan capture test compares the routed netlist with the synthesized one, so a fault that both share, in the RTL or in synthesis, is not found by the compare. Only the reset pins and the memory enables are checked against the specification directly.
* The strap offset leaves a TopMetal1 strap over the east bank channel mouths (design plan, section Power grid).
* After a core reset, the rest of a cut packet that reads as a seam packet of the header alone is taken without a dropped flag, as rests that read as a line configuration or a seam packet already were (design review, row 29). No RTL change can tell a cut packet from a whole one.
* The derivative's bank reads close on a clock lead that the clock tree stage builds by climbing the tree one net at a time, so the lead of each bank pair (0.2 to 0.27 ns in the release layout) depends on the tree that the builder made. Its worst setup slack is +0.179 ns, and its fast-corner hold slack +0.024 ns.
* The derivative keeps the four-lane pin order, so half of each stream's samples cross the block between the port registers and the lanes (design review, row 36).
* Global routing finds one Metal4 cell below the south-east corner of bank 3 full in every four-lane layout, and at gate reaches of 150 and 300 um it ended one track over there (run record Release 1.4). The layout of release 1.4 routes with no overflow.
* The netlist simulations of tests/checks and tests/scan, and their fault targets, check that the routed or placed netlist exists but do not rebuild it, so after a source change they run on the last layout until ``make final`` or ``make place`` has run. CI and ``make signoff`` build the layout first.
* The run record Release 1.2 gives 1,484 nets above the leaf level in its power section and 1,477 in its clock table, which ``make clock-layers`` read. The first figure was not traced.
* The layout stages time the design with the platform's RC settings, which leave the vias almost without resistance, and with the layout tool's extractor, which gives the 0.40 um clock trunks less resistance than sign-off's. Only their routed clock report reads the kit's via resistance. The setup and hold margins of the plan (section Clock trees) cover the rest of the difference to sign-off as measured.
* Sign-off's electrical check passed the layout of release 1.4 with two echo_clk pins at 0.518 ns, over the constraints' clock transition limit of 0.5 ns, and reported them against the data limit of 1.2 ns. Only ``make clock-slew`` holds clock pins to 0.5 ns (run record Echo clock transition and clock run repeaters).
* The echo tree's repeaters make its west input stage the later one: echo_clk's arrivals spread by 0.333 ns at the slow corner, and sign-off's worst fast-corner hold slack, at the echo input registers, is +0.042 ns, against +0.061 ns in release 1.4. The legalizer put the repeaters 220 to 330 um from the halfway points that the ECO stage asked for, since those lie in the macro columns.
* ``make release-compare`` needs the checkout's history, since it takes the RTL of release 1.1 from git, so it runs in ``make signoff`` and not in CI.
