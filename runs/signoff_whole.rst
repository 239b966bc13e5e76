Whole sign-off run on the routed layout
=======================================

The sign-off command ran every check once on the routed layout of commit d23d9f0, with the configuration of commit e258ad2 (``signoff run signoff/bfe.toml --record -j 8``, 33 minutes, about 12 GB at its peak).
Every check that judged the design passed: timing in both modes at the three corners, DRC and LVS with the kit's decks, power and IR drop, gate-level simulation of the synthesized and routed netlists, equivalence, crossings, coverage and mutants.
The verdict was SIGNOFF FAIL only because of the configuration, not the design.
Eleven pending rows stood under checks that now pass, and the run asked for each to be removed.
One crossing entry named the raw resets in the shift mode, which the crossings check no longer searches, so the entry matched nothing.

::

    PASS  slack        36 of 36 items passed, 397 s
    PASS  clocks       16 of 16 items passed, 994 s
    PASS  routing      6 of 6 items passed, 1113 s
    FAIL  gatesim      24 of 25 items passed, 1037 s
            fail pending/*: nothing fails under the pending row bfe:gatesim: remove the row
    FAIL  power        4 of 5 items passed, 1214 s
    FAIL  ir           2 of 3 items passed, 1712 s
            note: static, with ideal supplies: VDD at the 408 points of power.sources; VSS at the 408 points of power.sources
    FAIL  drc          3 of 4 items passed, 1956 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    FAIL  lvs          13 of 14 items passed, 1973 s
    OPEN  crossings    4 of 5 items passed, 269 s
            fail other/core_rst_n: core_rst_n, echo_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    SIGNOFF FAIL bfe (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, power, ir, drc, lvs, corners,
    parasitics, record; open: crossings

The pending list was emptied and the shift-mode crossing entry removed (a run of the crossings check alone then passed).
The run also wrote runs/signoff.csv, the figures that later runs are held to.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow, 1.08 V, 125 C
     - +0.206
     - +0.286
   * - func
     - typical, 1.20 V, 25 C
     - +1.799
     - +0.132
   * - func
     - fast, 1.32 V, -40 C
     - +2.603
     - +0.049
   * - shift
     - slow
     - +7.521
     - +0.305
   * - shift
     - typical
     - +7.703
     - +0.143
   * - shift
     - fast
     - +7.807
     - +0.061

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow (flow, 8_grt)
     - 0 (23.8 % of the routing resource used)
   * - DRC markers (kit deck, main rules) and router markers
     - 0 and 0
   * - LVS
     - passed (opens, shorts, ports, devices)
   * - static IR drop, worst rail
     - 1.57 mV, 0.13 % (limit 2 %)
   * - power, workload window 107.2 to 285.0 us
     - 191.7 mW (macros 70.0, clock 16.6, leakage 0.02)
   * - placed cells, cell area, utilization
     - 95,155, 1.578 mm2, 70.6 %
   * - core and die
     - 2566.08 x 1602.72 um and 2586.24 x 1625.40 um
   * - clock latency and skew at the port registers' reference
     - 2.128 ns and 0.271 ns (core_clk, slow)
   * - wire length
     - 5.84 m, 725,359 vias
   * - line and branch coverage, mutants
     - 99.8 % and 98.0 %, 29 of 30 and 17 of 20

Not checked here: the kit's extra DRC rules and the density rules, which a release also leaves out at this size, and the inside of the kit's SRAM macros, which both decks take as black boxes.
The activity for power comes from a run without cell delays, so glitch power is not counted.
