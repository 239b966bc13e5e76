Two-lane derivative
===================

The derivative ``bfe_lanes2`` is the engine built with LANES = 2: four two-port 512x32 banks, two sin/cos tables and nine macros, with the function, ports, clocks, grade and constraints of the four-lane block (plan, section Two-lane derivative).
It is built with ``make ... LANES=2`` in build/lanes2 and signed off with signoff/bfe_lanes2.toml.
The runs below are numbered in the order they ran, and each says what it decided.

First synthesis
---------------

``make synth LANES=2`` at commit d8fa6be, the RTL of release 1.2:

::

    lanes                                               2
    cells                                           48567
    logic cells (no buffers, ties or macros)        46441
    flip-flops                                       8780
    cell area um2                                  805983
    macro area um2                                 998891

At 62 % with the macro area, 1.6:1 on the site and row grid, that gives a core of 2159.04 x 1349.46 um and a die of 2179.20 x 1372.14 um (2,990,167 um2), which the derivative's configuration holds as a goal.
The four-lane netlist did not change when the top's default lane count became the ``BFE_LANES`` macro: the synthesized netlist of commit 7965660 is byte for byte that of release 1.2.

Floorplan and trial placement
-----------------------------

The floorplan (flow/floorplan_lanes2.tcl) stands one face-to-face bank pair in each column, the echo gap above it, a table in each north corner, the overlap halves at the south ends and the seam table in the east column under its banks.
The floorplan check passed on the first placement: 61.96 % starting utilization, 57.8 %, 66.9 % and 58.6 % of the rows used in the west column, centre and east column, pin sides, order and layers, and 32 scan chains of 260 to 275 flip-flops.

.. image:: bfe_lanes2_placed.png
   :width: 600

The two-port 512x32 bank reads in 7.26 ns at the slow corner with the late derates.
The trial placement (run a, ideal clocks) read the bank reads at:

::

    g_bank[0] read slack 0.151    write slack 6.091
    g_bank[1] read slack 0.164    write slack 6.075
    g_bank[2] read slack 0.159    write slack 5.782
    g_bank[3] read slack 0.160    write slack 5.703
    g_table[0] read slack 0.353   g_table[1] read slack 0.353

That is within 5 % of the period, so the layout went on without a change of the bank read.
After the clock tree the banks' clock pins arrived 0.33 ns after their capture registers, and the reads failed by up to 0.16 ns:

::

    g_bank[2].u_bank.u_sram.g_512x32.u_macro/A_CLK     1.95 ns
    g_bank[2].u_bank.read_data[4]$_DFF_P_/CLK           1.62 ns (next cycle 9.62)
    slack (VIOLATED)                                   -0.16

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - result
     - cause and next step
   * - a
     - before 5c4f97a
     - first layout, store channel 71.82 um
     - clock tree slow WNS -0.121 ns at the bank reads; global routing overflow 4 tracks
     - Overflow on Metal3 and Metal5 at (1339, 144) to (1346, 201) um, where the blender's wires enter the east store channel from the centre. The seam table spans the column, so the channel opens only onto the centre and the edge strip.
   * - b
     - before 5c4f97a
     - store channel 113.40 um; each bank's clock pins get a buffer of their own fed from higher up the bank's branch
     - overflow 15 tracks; the banks lead their capture registers by 0.26 to 0.36 ns at the clock tree stage
     - Vertical overflow in the east edge strip beside the seam table, on nets of about 2,900 blender cells that the placer had put into the channel.
   * - c
     - before 5c4f97a
     - a partial blockage of 30 % over the east column below the banks
     - placement slow WNS -0.150 ns with ideal clocks, seam read -1.418 ns after the clock tree
     - Legalization cleared the blockage and moved cells up to 669 um (average 11.2 um, against 3.2 um at four lanes), among them capture registers of the seam table and bank 2, 540 and 311 um from their pins.
   * - d
     - before 5c4f97a
     - a placement blockage over the store channel but a band of 30.24 um in front of the overlap pins
     - no overflow, largest move 172 um; routed slow WNS -0.117 ns; core_clk spread 1.175 ns
     - The west banks' buffers loaded a tree buffer of size 1 (clkbuf_4_1_0), which made the west bank channel's registers the tree's latest at 2.51 ns, and banks 2 and 3 were fed 0.69 ns ahead, too early for the skew limit of 0.6 ns.
   * - e
     - 5c4f97a
     - each bank's buffer fed from its earliest capture register's branch, climbing one net at a time to a lead of 0.2 ns
     - routed +0.154 ns; sign-off slack +0.170 ns, but electrical failed
     - Sign-off fanout: ``clkbuf_leaf_90_core_clk/X 9 (at most 8)``. Banks 2 and 3 share capture leaves, and each added a load to the same leaf.
   * - f, g
     - before b0a7d34
     - leaves at the fanout limit skipped
     - routed -0.363 and -0.425 ns
     - Bank 3, its leaf taken by bank 2, climbed to a net that brought it 0.21 ns behind its capture registers.
   * - h
     - b0a7d34
     - the two banks of a pair share one buffer, lead 0.15 ns
     - routed +0.077 ns; sign-off setup +0.074 ns, hold +0.008 ns, power 90.45 mW, clock tree 10.90 mW; every electrical item passed
     - The lead held, but 384 gate copies deepened the tree.
   * - i
     - da5f5ab
     - gate groups within 200 um
     - routed +0.218 ns, hold +0.319 / +0.101 ns, no overflow
     - The release layout of the derivative.

The bank clock step in its final form (flow/cts.tcl, plan section Two-lane derivative) logged, in run i:

::

    cts: clock of g_bank[0] from 1.759 to 1.492 ns, fed from clknet_leaf_36_core_clk, 0.222 ns ahead of its capture registers
    cts: clock of g_bank[1] from 1.691 to 1.513 ns, on clock_lead_net_0, 0.205 ns ahead of its capture registers
    cts: clock of g_bank[2] from 1.691 to 1.412 ns, fed from clknet_5_14_0_core_clk, 0.269 ns ahead of its capture registers
    cts: clock of g_bank[3] from 1.645 to 1.432 ns, on clock_lead_net_1, 0.246 ns ahead of its capture registers

Every change to the shared scripts was checked against release 1.2: after each, ``make final`` rebuilt the four-lane final DEF byte for byte (sha256 50631fe6...).

Gate group reach
----------------

The registers behind one clock gate lie closer together in the derivative.
Before the gates were copied (after scan stitching), the median over gates of each gate's median register distance from its register centre was 137 um, against 196 um at four lanes, and 26 of the 69 gates had a register more than 400 um from that centre.
The layout was built with three reaches, each through routing, and each signed off with ``--only slack,power,electrical,clocks``:

.. list-table::
   :header-rows: 1

   * - reach
     - copies
     - farthest register from its gate
     - power (mW)
     - clock tree (mW)
     - setup (ns)
     - hold (ns)
   * - 100 um (run h)
     - 384
     - about 220 um
     - 90.45
     - 10.90
     - +0.074
     - +0.008
   * - 200 um (run i)
     - 158
     - 444 um
     - 89.32
     - 9.84
     - +0.179
     - +0.024
   * - no copies
     - 0
     - 1,539 um
     - 87.59
     - 8.23
     - +0.274
     - +0.011

The copies cost clock tree power, because the part of the tree that always runs reaches every copy: 2.67 mW at 100 um and 1.61 mW at 200 um.
The derivative keeps its gates beside their register groups at a reach of 200 um, which serves most gates with one or two groups.
The four-lane block keeps 100 um, the reach of release 1.2.

Sign-off
--------

The record run of the release layout, ``make signoff-run LANES=2 SIGNOFF_ARGS=--record`` (``signoff run signoff/bfe_lanes2.toml -j 8 --record``) at commit da5f5ab, took about 21 minutes and ended:

::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=1.0045e+05 bench_line_interval_cycles=14576 ... synth_cells=48558 die_area_um2=2.9902e+06
        core_area_um2=2.9135e+06 cell_area_um2=1.049e+06 ... power_mw=89.317 period_ns=8 setup_slack_ns=0.17858
        hold_slack_ns=0.023687 ...
    SIGNOFF PASS bfe_lanes2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its goals are the die area of the outline (2,990,167 um2, within 2,980,000 to 3,000,000) and the plan's line interval of 14,576 cycles.
Coverage reached 919 of 919 lines and 300 of 305 branches, and the mutants 28 of 30 and 17 of 20 (run record Coverage and mutants).

The project's own steps of ``make signoff LANES=2`` ran one by one on the same layout, before the sign-off run was added to them, and ended ``signoff: 30 passed, 0 listed in signoff/pending, 0 failed``:

::

    addressing lanes=2: 10 lines, 228 passes, 75264 operations, 0 errors
    bench-internal: 12 passed, 0 failed
    test-mode: 30720 bank reads and 30720 bank writes requested, 396 of 396 beats sent, 3 lines out
    beat-count-equivalence: the mutant is equivalent to the design
    (equivalence: the synthesized, placed and routed netlists each proved equivalent to the RTL, exit 0)
    PASS slew core_clk slow func: 12690 pins, worst 0.284 ns at clkbuf_leaf_0_u_packet_decoder__0001_/A, 0 over 0.500 ns
    PASS slew echo_clk slow func: 346 pins, worst 0.336 ns at clkbuf_0_echo_clk/A, 0 over 0.500 ns
    PASS latency core_clk slow func: 8533 pins, 1.517 ns at g_bank[2].u_bank.u_sram.g_512x32.u_macro/A_CLK to 1.993 ns
        at u_blender.seam_wdata[25]$_DFF_P_/CLK, spread 0.476 ns
    PASS latency echo_clk slow func: 260 pins, 1.019 ns at u_echo_pipe.stage1_data[79]$_DFF_P_/CLK to 1.035 ns, spread 0.017 ns
    Nets above the leaf with a rule: 779 of 779. Nets with a breach: 0.
    power-sources-check: signoff/power_sources_lanes2.toml matches the routed grid

The fault targets among them failed as they must, among them the addressing fault (551,936 errors), the bank pin faults, the test-mode fault and the reset fault.
``make power-split LANES=2`` first stopped on the clock inverters (sg13g2_inv_4) that the tree builder put into a lane's gated branch, because the split read the Liberty function ``!(A)`` as logic; it now takes parentheses in a one-input function, and the four-lane split is unchanged.

Derivative and four-lane block
------------------------------

The four-lane figures are those of release 1.2 (record run of commit 6047576), the derivative's those of the record run above.

.. list-table::
   :header-rows: 1

   * - figure
     - four-lane block
     - derivative
   * - cells, synthesized / placed
     - 75,319 / 96,055
     - 48,558 / 62,293
   * - cell area
     - 1,607,486 um2
     - 1,049,017 um2
   * - macros
     - 15, 1,325,863 um2
     - 9, 998,891 um2
   * - die
     - 2586.24 x 1625.40 um, 4,203,674 um2
     - 2179.20 x 1372.14 um, 2,990,167 um2
   * - line interval, 2,048 points
     - 7,408 cycles
     - 14,576 cycles
   * - setup slack, func, slow / fast
     - +0.167 / +2.634 ns
     - +0.179 / +2.795 ns
   * - hold slack, func, slow / fast
     - +0.336 / +0.053 ns
     - +0.361 / +0.024 ns
   * - setup and hold slack, shift, slow
     - +7.532 / +0.336 ns
     - +7.539 / +0.361 ns
   * - power, bench workload, typical
     - 154.17 mW
     - 89.32 mW
   * - static IR drop
     - 0.25 % (2.98 mV)
     - 0.26 % (3.17 mV)
   * - clock transition, slow
     - 0.269 ns (core_clk), 0.366 ns (echo_clk)
     - 0.284 ns (core_clk), 0.336 ns (echo_clk)
   * - core_clk arrival, slow
     - 1.656 to 2.049 ns
     - 1.517 to 1.993 ns
   * - trunk nets at the clock rule
     - 1,477
     - 779

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - group
     - release 1.2
     - derivative
   * - g_bank[k].u_bank
     - 57.04
     - 36.80
   * - g_lane[k].u_lane
     - 37.75
     - 19.33
   * - top level (clock tree, repair and hold buffers)
     - 30.38
     - 15.50
   * - g_table[k].u_table
     - 13.48
     - 6.71
   * - u_blender
     - 1.95
     - 1.17
   * - u_stream_out
     - 1.72
     - 1.03
   * - g_lane[k].u_phase
     - 1.04
     - 0.47
   * - u_address_gen
     - 3.87
     - 2.21
   * - u_read_crossbar
     - 1.05
     - 0.64
   * - u_echo_pipe
     - 2.30
     - 2.18
   * - u_sequencer
     - 1.42
     - 1.39
   * - u_table_fill
     - 0.05
     - 0.04
   * - other units
     - 2.12
     - 1.86
   * - total
     - 154.17
     - 89.32

.. list-table:: Power by kind (mW)
   :header-rows: 1

   * - kind
     - release 1.2
     - derivative
   * - register clock pins (estimate)
     - 22.40
     - 14.02
   * - register data
     - 22.95
     - 12.35
   * - two-port banks
     - 50.92
     - 33.81
   * - sin/cos tables
     - 10.68
     - 5.42
   * - overlap store
     - 0.28
     - 0.18
   * - seam table
     - 0.05
     - 0.04
   * - clock tree
     - 18.76
     - 9.84
   * - combinational
     - 28.11
     - 13.64
   * - leakage
     - 0.02
     - 0.02

The derivative does the work of a line in about twice the cycles, so in the workload window it processes lines at about half the rate, and its power is not a figure of energy per line.
Its four banks take 66 % of the eight banks' power at about half the access rate, by the macros' typical-only power model, so these macro figures are estimates.

Not run
-------

The kit's extra DRC rules passed with no marker on a copy of the release layout in 10,507 s (run record Extra DRC rules).
The density rules and a scan capture test were not run, and the decks take the SRAM macros as black boxes.

Release 1.3
-----------

Release 1.3 is commit cc8fb9e: the four-lane block of release 1.2 and the derivative, each rebuilt and signed off from a clean clone of that commit with an empty HOME.

``make signoff LANES=2 SIGNOFF_ARGS=--release`` (39 min 36 s) rebuilt the derivative with a final DEF byte for byte that of its record run (sha256 13df589aa07026b547bb65cf0f082ff57d8fa8134c8cc2a2c3dafde211067059) and ended:

::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split: 89.317 mW split against 89.317 mW signed off, written to build/lanes2/power/split.txt
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 33 passed, 0 listed in signoff/pending, 0 failed

``make signoff SIGNOFF_ARGS=--release`` (52 min 35 s) rebuilt the four-lane block with a final DEF byte for byte that of release 1.2 (sha256 50631fe682be4a64b7788c5d0b757eee7a399b89a36063ee9a24b7681499233b, the same in the release 1.2 build of commit 4406001 and in this one) and ended:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    power-split-fault: the split failed on the changed instance power, as it must
    signoff: 18 passed, 0 listed in signoff/pending, 0 failed

CI passed in a clean clone of commit cc8fb9e with an empty HOME in 32 min 34 s, with the two lists side by side:

::

    [bfe_lanes2] ci: 22 passed, 0 listed in signoff/pending, 0 failed
    [bfe] ci: 51 passed, 0 listed in signoff/pending, 0 failed
