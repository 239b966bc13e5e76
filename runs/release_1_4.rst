Release 1.4
===========

Release 1.4 is a new database of the four-lane block with the RTL, outline, pins, macro places, grid, table clock step and power recovery of release 1.2.
Only the reach of the clock gate groups changes, from 100 um to 200 um.
Detailed placement splits the registers behind each clock gate into groups by place and gives every group a copy of the gate at its most central register (plan, section Clock trees).
The reach is how far a register may lie from its group's running centre.
The two-lane derivative keeps release 1.3's database.

Why the reach was tried again
-----------------------------

Release 1.2 turned 111 gates into 695 with a reach of 100 um, and the copies cost 4.9 mW of clock tree power against the first layout, whose gates stood beside their enable logic (run record Release 1.2).
Before the gates are copied, the median over gates of each gate's median register distance from its register centre is 196 um at four lanes and 137 um in the derivative (run record Two-lane derivative, section Gate group reach).
In the derivative a reach of 200 um gave fewer copies, less clock tree power and more setup slack than 100 um, so the four-lane block was laid out again at wider reaches.

Runs
----

Each run is ``make final`` on commit 80671bb with only ``gate_group_reach`` changed, in a build tree of its own (``BUILD_ROOT``) with the synthesized netlist of the release, at the pinned 4 threads.
The routed ones were signed off with ``signoff run CONFIG --only slack,power,electrical,clocks -j 6`` (``-j 8`` for 200 um) on a copy of signoff/bfe.toml that names their DEF and GDS, split with ``make power-split`` and measured with ``make clock-latency`` and ``make clock-slew``.
The 100 um row is release 1.2's record run of commit 6047576.

.. list-table:: Gate reach, slow corner unless named, func mode
   :header-rows: 1

   * - reach
     - gate copies
     - farthest register from its gate
     - clock tree power (mW)
     - power (mW)
     - setup (ns)
     - hold slow / fast (ns)
     - core_clk arrival and spread (ns)
     - run behind the row
   * - 100 um
     - 584
     - 220 um
     - 18.76
     - 154.17
     - +0.167
     - +0.336 / +0.053
     - 1.656 to 2.049, 0.393
     - release 1.2 record run
   * - 150 um
     - 359
     - 291 um
     - 
     - 
     - 
     - 
     - 
     - stopped at global route, one track over
   * - 200 um
     - 229
     - 374 um
     - 14.52
     - 149.71
     - +0.307
     - +0.317 / +0.061
     - 1.813 to 2.177, 0.364
     - trial sign-off, then the record run
   * - 250 um
     - 173
     - 505 um
     - 15.25
     - 151.08
     - +0.097
     - +0.336 / +0.067
     - 1.849 to 2.417, 0.568
     - trial sign-off, clocks failed
   * - 300 um
     - 131
     - 507 um
     - 
     - 
     - 
     - 
     - 
     - stopped at global route, one track over

Power is the sign-off power check on the bench workload at the typical corner, and the clock tree is the part of it that ``make power-split`` traces back from every clock pin to a port.
Setup and hold are the worst func-mode slacks of the sign-off slack check, and the arrivals are those of ``make clock-latency`` at the registers and macro clock pins.

What moves with the reach
-------------------------

A wider reach gives fewer copies, so less of the tree runs on every cycle, but each copy then drives registers spread over a wider area behind it.
The tree builder's figures show both: 2,915 clock buffers on 8 levels at 100 um, 2,619 on 10 levels at 200 um and 2,569 on 9 levels at 250 um, with an estimated insertion delay of 1.56 to 1.69 ns, 1.72 to 1.85 ns and 1.63 to 1.75 ns.
Many gates open in nearly every cycle (the lane stage registers load in 97 % of them), so the tree behind them costs as much as the free tree, and wider groups stop paying back once their gated branches grow longer than the copies that they save.
Clock tree power fell by 4.24 mW from 100 um to 200 um and rose again by 0.73 mW at 250 um.

At 200 um every table clock except table 0's was moved ahead of its capture registers after routing, as in release 1.2, and the power recovery downsized 2,169 cells with the flow's setup slack going from +0.318 to +0.227 ns::

    eco: core_clk arrivals 1.919 to 2.176 ns before the macro clocks
    eco: macro clock of g_table\[1\].u_table.u_sram.g_512x32.u_macro from 2.012 to 1.816 ns
    eco: macro clock of g_table\[2\].u_table.u_sram.g_512x32.u_macro from 2.010 to 1.857 ns
    eco: macro clock of g_table\[3\].u_table.u_sram.g_512x32.u_macro from 2.005 to 1.859 ns
    eco: power recovery resized 2169 cells, changed 4160 nets, removed 4102 wires

Its worst setup path at sign-off is a lane's cosine product into its stage 6 register (+0.307 ns), and the table reads follow at +0.345 ns.
The worst fast-corner hold is an echo input port into its first register (+0.061 ns), as in release 1.2.

At 250 um a bank's capture registers sat up to 505 um from their gate, and the branch behind it arrived late with a slow transition::

    MISS slew core_clk slow func: 18254 pins, worst 0.655 ns at g_bank[3].u_bank.read_data[18]$_DFF_P_/CLK, 5 over 0.500 ns
    PASS latency core_clk slow func: 12547 pins, 1.849 ns at u_blender.u_overlap_low.g_256x64.u_macro/A_CLK to 2.417 ns at g_bank[3].u_bank.read_data[18]$_DFF_P_/CLK, spread 0.568 ns

The sign-off clocks check failed on the same pins (425 ps at the typical corner against its 150 ps).
With the tree's late arrivals 0.56 ns apart, the ECO stage left every table clock where the tree put it, so table 1's read became the worst setup path at +0.097 ns.
That left the flow's setup slack at +0.156 ns, under its target of 0.2 ns, so the power recovery downsized nothing.

At 150 um and at 300 um global routing ended one track over in the same place, a Metal4 cell at 748.8 to 756.0 um by 518.4 to 525.6 um, just below the south-east corner of bank 3::

    violation type: Vertical congestion
        comment: capacity:9 usage:10 congestion:1
        bbox = (748.8000, 518.4000) - (756.0000, 525.6000) on Layer -

The nets there join the bank 2 and 3 channel to bank 3's pins below it, round the east end of the bank, and they appear at both reaches.
At 100, 200 and 250 um the same cell was full without overflow, so the overflow belongs to the floorplan's passage there and not to the reach, and neither run went on to detailed routing.

Choice
------

Release 1.4 takes 200 um, the reach that gives the most power back with the setup slack and hold of release 1.2 kept.
Against release 1.2 it takes 4.46 mW less, all but 0.22 mW of it in the clock tree, and its setup slack is 0.14 ns larger.
The derivative keeps 200 um in its own settings, so that its database stays release 1.3's.

Sign-off
--------

With the reach set in flow/settings.tcl (commit 55d9340), ``make final`` in build/ gave a final DEF byte for byte that of the 200 um trial (sha256 06612a7b...), and ``make final LANES=2`` rebuilt the derivative's final DEF of release 1.3 byte for byte (sha256 13df589a...).
The record run ``make signoff SIGNOFF_ARGS=--record`` at commit 4a5b4fc ran the project's own steps on that layout, then ``signoff run signoff/bfe.toml -j 8 --record``, which wrote runs/signoff.csv, and took 43 min 47 s::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    power-split: 149.711 mW split against 149.711 mW signed off, written to build/power/split.txt
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

Its own steps include the comparison with release 1.1's RTL over the bench, the floorplan, route and feed point checks, the clock checks, the reset, scan and echo checks on the routed netlist, the hand-off views with their checks and the proof behind mutant 98.
On the same layout ``make equivalence EQ_SOURCE=layout`` and ``make equivalence EQ_SOURCE=final`` proved the placed and the routed netlist, each with its 229 gate copies folded, equal to the RTL (EQUIVALENT), and ``make gate-copies-fault`` refused its broken copy.

.. list-table:: Release 1.2 (record run of commit 6047576) and release 1.4 (record run of commit 4a5b4fc)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - setup slack, func, slow / fast (ns)
     - +0.167 / +2.634
     - +0.307 / +2.722
   * - hold slack, func, slow / fast (ns)
     - +0.336 / +0.053
     - +0.317 / +0.061
   * - power, bench workload, typical corner (mW)
     - 154.17
     - 149.71
   * - clock tree power (mW)
     - 18.76
     - 14.52
   * - placed cells
     - 96,055
     - 96,616
   * - cell area (um2)
     - 1,607,486
     - 1,591,624
   * - utilization, placed
     - 71.3 %
     - 70.9 %
   * - wire length (um)
     - 6,071,371
     - 5,984,680
   * - clock gates, synthesized and copies
     - 111 and 584
     - 111 and 229
   * - nets above the leaf level
     - 1,477
     - 1,022
   * - core_clk arrival, slow corner (ns)
     - 1.656 to 2.049, spread 0.393
     - 1.813 to 2.177, spread 0.364
   * - echo_clk arrival, slow corner (ns)
     - 1.259 to 1.433, spread 0.174
     - 1.202 to 1.407, spread 0.205
   * - worst clock transition, slow corner (ns)
     - 0.269 core_clk, 0.366 echo_clk
     - 0.338 core_clk, 0.408 echo_clk
   * - static IR drop on VDD / VSS
     - 0.25 % / not in its record
     - 0.22 % (2.67 mV) / 0.21 % (2.47 mV)
   * - line interval (cycles)
     - 7,408
     - 7,408

The clock figures come from ``make clock-latency``, ``make clock-slew`` and ``make clock-layers`` in the record run's own steps.
The latest arrival grew by 0.13 ns, with the tree's deepest path at 10 levels against 8 in the tree builder's report, and it stays well inside the specification's 3.0 ns.

Power by unit and kind
----------------------

The power of both releases is split with ``make power-split`` on the sign-off power report of its record run.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.2
     - release 1.4
     - change
   * - g_bank[k].u_bank
     - 57.04
     - 57.07
     - +0.03
   * - g_lane[k].u_lane
     - 37.75
     - 37.28
     - -0.47
   * - top level (clock tree, repair and hold buffers)
     - 30.38
     - 26.98
     - -3.40
   * - g_table[k].u_table
     - 13.48
     - 13.44
     - -0.04
   * - u_address_gen
     - 3.87
     - 3.86
     - -0.01
   * - u_echo_pipe
     - 2.30
     - 2.29
     - -0.01
   * - u_blender
     - 1.95
     - 1.83
     - -0.12
   * - u_stream_out
     - 1.72
     - 1.47
     - -0.25
   * - u_sequencer
     - 1.42
     - 1.39
     - -0.03
   * - u_read_crossbar
     - 1.05
     - 1.03
     - -0.02
   * - g_lane[k].u_phase
     - 1.04
     - 0.97
     - -0.07
   * - u_stream_in, u_packet_decoder, u_write_crossbar, u_table_fill, reset synchronizers
     - 2.17
     - 2.09
     - -0.08
   * - total
     - 154.17
     - 149.71
     - -4.46

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - kind
     - release 1.2
     - release 1.4
     - change
   * - register clock pins
     - 22.40
     - 22.40
     - 0.00
   * - register data
     - 22.95
     - 22.96
     - +0.01
   * - banks
     - 50.92
     - 50.91
     - -0.01
   * - tables
     - 10.68
     - 10.67
     - -0.01
   * - overlap store and seam table
     - 0.33
     - 0.33
     - 0.00
   * - clock tree
     - 18.76
     - 14.52
     - -4.24
   * - combinational
     - 28.11
     - 27.90
     - -0.21
   * - leakage
     - 0.02
     - 0.02
     - 0.00

The clock tree, held mostly at the top level and partly in the units whose gates it reaches, accounts for 4.24 mW of the 4.46 mW.
The rest, 0.21 mW, is combinational logic, most of it in the lanes, and its cause was not traced.
The power recovery after routing downsized 2,169 cells against 3,719 in release 1.2.
The register, memory and leakage figures are unchanged, because the RTL, the workload and the registers' cells are those of release 1.2.

Release 1.4 is commit e52cb6a.
In a clean clone of it with an empty HOME, ``make signoff SIGNOFF_ARGS=--release`` took 46 min 36 s, rebuilt the record run's final DEF byte for byte (sha256 06612a7b...) and ended::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

In another, ``make signoff LANES=2 SIGNOFF_ARGS=--release`` took 34 min 58 s, rebuilt release 1.3's final DEF of the derivative byte for byte (sha256 13df589a...) and ended ``SIGNOFF PASS bfe_lanes2: 30 passed`` and ``signoff: 33 passed, 0 listed in signoff/pending, 0 failed``.
CI passed in a third in 19 min 12 s (run record CI time and the addressing fault).

The kit's extra DRC rules ran on a copy of this layout with ``signoff run signoff/bfe_extra_rules.toml --only drc -D layout=COPY -j 3`` and passed with no marker in 6,500 s (run record Extra DRC rules).

Not run
-------

- The kit's density rules, a scan capture test and any check inside the SRAM macros, as in release 1.2.
- The reaches of 150 and 300 um were not taken past global routing, and no reach between 200 and 250 um was laid out.
- The power figures rest on the SRAM macros' typical-only power model and leave glitches out.
