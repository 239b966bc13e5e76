Echo clock transition and clock run repeaters
=============================================

The layout of release 1.4 (final DEF sha256 06612a7bc6cf..., kept by release 1.5) broke the constraints' clock transition limit of 0.5 ns on two echo_clk pins at the slow corner, in func and in shift mode.
Read in an OpenSTA session on the slow-corner parasitics of a sign-off run of that layout (``signoff run signoff/bfe.toml --only electrical`` at commit b0aa80f), with the constraints in func mode, the far west branch buffers of the echo tree had 0.518 ns at their inputs::

    clkbuf_3_0__f_echo_clk/A   0.5178 ns
    clkbuf_3_1__f_echo_clk/A   0.5177 ns

Sign-off's electrical check passed the layout, since it reported these pins against the 1.2 ns data limit.
The project's own ``make clock-slew`` passed it as well, with 0.408 ns at the echo root, and the layout stages' clock report read 0.267 ns at the same branch buffers.
Release 1.6 puts repeaters on the echo tree's long runs and makes both own readings agree with sign-off's to within 1 %.

Cause
-----

The echo registers stand at the west edge (input stage) and at the east edge (output stage).
The tree builder therefore put the echo root, an sg13g2_buf_16, mid-core at (1,278, 937) um, 1,298 um from the echo_clk pin on the west edge.
Its net ran 1,325 um to the three west branch buffers and 1,318 um to the three east ones, 3,309 um of wire in all with 91 vias, 70 of them Via4 where the trunk steps between Metal4 and Metal5.
The core_clk tree runs up to 1,272 um between cells, and its worst clock transition in the same sign-off parasitics is 0.369 ns.

Two things hid the miss from the project's own readings.

- The platform's RC settings, which the layout stages load, set the via layers' resistance to a small fraction of an ohm, and the layout database carries 2 ohm for Via1 to Via4, where the kit's technology LEF and sign-off give 20 ohm a cut.
- The layout tool's extractor gives the trunks' 0.40 um wires less resistance than OpenROAD's extractor, which sign-off uses.

.. list-table:: clkbuf_3_0__f_echo_clk/A in the release 1.4 layout, slow corner, func mode
   :header-rows: 1

   * - reading
     - transition (ns)
   * - layout stages' final report (layout tool's extractor, platform via resistance)
     - 0.267
   * - the same with the LEF's resistance for each via cut
     - 0.442
   * - ``make clock-slew`` of release 1.5 (layout tool's extractor, the database's via resistance, nominal capacitance)
     - below 0.408, its worst echo_clk pin, the root's input
   * - ``make clock-slew`` of release 1.6 (OpenROAD's extractor from the DEF, the LEF's via resistance, capacitance times 1.12)
     - 0.522
   * - sign-off run's parasitics, OpenSTA session
     - 0.518

The 0.004 ns left between the last two rows comes from the cell Liberty: sign-off reads the flow platform's copy of the kit's slow view, which gives 0.518 ns on its parasitics, and the kit's own view gives 0.522 ns on the same parasitics.

Checks
------

``make clock-slew`` and ``make clock-latency`` now extract the release DEF with OpenROAD's extractor, the kit's extraction rules and the technology LEF's resistance for each via cut, and scale the wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, the units of sign-off's slow and fast parasitics.
On the layout of release 1.4, ``make clock-slew CLOCK_DB=... CLOCK_DEF=...`` failed::

    MISS slew echo_clk slow func: 346 pins, worst 0.522 ns at clkbuf_3_0__f_echo_clk/A, 2 over 0.500 ns
    MISS slew echo_clk slow shift: 346 pins, worst 0.522 ns at clkbuf_3_0__f_echo_clk/A, 2 over 0.500 ns

On the same layout ``make clock-latency`` reads core_clk from 1.889 to 2.333 ns (spread 0.444 ns) and echo_clk from 1.410 to 1.666 ns (0.256 ns) at the slow corner, against 1.813 to 2.177 ns and 1.202 to 1.407 ns with the old extraction.
The spreads stay within 0.6 ns, and the insertion delay within 3.0 ns.
``make clock-slew-fault`` still fails on its weak trunk buffer, as it must.
Both readings take the resistance of each cut layer from the technology LEF and stop on a cut layer without one.
With the RESISTANCE line of Via3 taken out of a copy of the LEF, the clock checks' extraction stopped with ``kit_cut_resistance: no RESISTANCE for the cut layers Via3`` and wrote no SPEF, and the routing stage stopped with the same message at its clock report.

The layout stages' clock report after routing now reads the slews on a second extraction with the LEF's via resistance, and counts the pins over the clock limit less the data transition margin of 20 %, 0.40 ns.
On the release 1.4 layout it reads 0.442 ns on echo_clk with five pins over 0.40 ns, so the final stage, which stops on any such pin, would have stopped there.

Repeaters
---------

The ECO stage, on the routed database and ahead of the table clock step and the repairs, now gives every run of a listed clock's tree above the registers that reaches farther than clock_run_reach from its driver to a load a repeater (flow settings).
echo_clk is listed with 700 um and core_clk is not.
A repeater, an sg13g2_buf_16, is asked for halfway from the driver to the farthest load on its side of the driver, and the legalizer then moves it to the nearest free rows, which the macro columns push 220 to 330 um away.
Its net gets the grade's clock rule on Metal4 and Metal5, and the nets whose pins changed are routed again.

.. list-table:: Repeaters of release 1.6
   :header-rows: 1

   * - repeater
     - run it splits
     - asked for at (um)
     - placed at (um)
     - loads
   * - clock_run_038367
     - echo_clk pin to the echo root, 1,297 um
     - 644.5, 944.2
     - 772.8, 854.3
     - the echo root and its antenna diode
   * - clock_run_138368
     - echo root to the west branch buffers, 1,296 um
     - 647.6, 926.0
     - 766.1, 714.4
     - 3 branch buffers
   * - clock_run_238369
     - echo root to the east branch buffers, 1,324 um
     - 1,926.0, 958.4
     - 1,801.0, 1,058.4
     - 3 branch buffers

The derivative's core is 407 um narrower, its echo tree runs up to 1,123 um, and sign-off's parasitics of release 1.3 read 0.341 ns at most on its clock pins.
Its settings leave clock_run_reach empty, so its database stays that of release 1.3.

Results
-------

In ``make final`` at commit 22e106b the stages up to detailed routing changed only their clock report: the routed database ahead of the ECO stage, written out as DEF, is byte for byte that of the flow of release 1.5 (commit 670f0ef, rebuilt in a build tree of its own). The ECO stage inserted the three repeaters and routed 5 nets again.
Its report (build/flow/reports/10_eco.rpt) and clock report ended::

    clock run repeaters: 3
    clock trunk reroutes: 2, narrow pieces left 0
    core_clk clock slew worst 0.362 ns at clkbuf_3_2__f_core_clk/A, 18465 pins, 0 over 0.40 ns (0.5 ns less 20 %)
    echo_clk clock slew worst 0.282 ns at clkbuf_3_2__f_echo_clk/A, 352 pins, 0 over 0.40 ns (0.5 ns less 20 %)

The final DEF has sha256 fcf4d7a62d87....
On it ``make clock-slew`` reads, in func mode (shift mode reads the same):

.. list-table:: Worst clock transition, make clock-slew, release 1.6
   :header-rows: 1

   * - corner
     - core_clk (ns)
     - echo_clk (ns)
   * - slow
     - 0.374 at clkbuf_3_2__f_core_clk/A
     - 0.325 at clkbuf_3_2__f_echo_clk/A
   * - typical
     - 0.256
     - 0.279
   * - fast
     - 0.203
     - 0.243

In a sign-off run of the same layout (``signoff run signoff/bfe.toml --only electrical,slack,clocks,power``), its slow-corner parasitics read 0.290 ns at clkbuf_3_0__f_echo_clk/A and clkbuf_3_1__f_echo_clk/A, 0.322 ns at clkbuf_3_2__f_echo_clk/A, 0.112 ns at the root's input and 0.162 to 0.222 ns at the repeaters' inputs, and 0.369 ns at worst on core_clk.
All four check groups passed.

The repeaters add 0.04 to 0.12 ns to the echo tree's insertion delay, and they widen its spread, since the west branch is now the longer way: ``make clock-latency`` reads echo_clk from 1.451 to 1.784 ns at the slow corner (spread 0.333 ns), against 1.410 to 1.666 ns in release 1.4 with the same extraction.
The latest echo registers are the input stage's, whose port budget counts from the echo registers' mean arrival, and sign-off's worst fast-corner hold slack, at the echo input registers in both layouts, fell from +0.061 ns (u_echo_pipe.stage1_data[35]) to +0.042 ns (u_echo_pipe.stage1_data[50]).
The power recovery of the ECO stage was tried and taken back, since it left +0.156 ns of setup slack against the target of 0.2 ns, where in release 1.4 it left +0.227 ns, so the block takes 150.11 mW instead of 149.71 mW at the typical corner, within the goal of 154.17 mW.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` at commit 22e106b rebuilt the same final DEF, passed its 20 own steps and gave SIGNOFF PASS in 37 min 3 s, with these figures of the sign-off run against release 1.4's record run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (commit 4a5b4fc)
     - release 1.6 (commit 22e106b)
   * - setup slack, func, slow
     - +0.307 ns
     - +0.346 ns
   * - hold slack, func, slow / fast
     - +0.317 / +0.061 ns
     - +0.342 / +0.042 ns
   * - power, bench workload, typical corner
     - 149.71 mW
     - 150.11 mW
   * - placed cells, cell area
     - 96,616, 1.592 mm2
     - 96,600, 1.598 mm2
   * - wire length, vias
     - 5.985 m
     - 5.984 m, 749,753 vias
   * - static IR drop, VDD / VSS
     - 0.22 % / 0.21 %
     - 0.22 % / 0.21 %
   * - clock nets above the leaf (make clock-layers)
     - 1,022
     - 1,025

The derivative's ``make signoff LANES=2 SIGNOFF_ARGS=--release`` in a clean clone of 22e106b rebuilt release 1.3's final DEF byte for byte and gave SIGNOFF PASS with its 35 own steps passed; its ``make clock-slew`` read 0.280 ns on core_clk and 0.343 ns on echo_clk at the slow corner.
