Runs
====

Each row is a run that decided something.
The releases, their commits and the runs that sign them off are listed in Releases.
Slack is at the slow corner with the grade's derates and uncertainty, in the layout's flow mode, with ideal clocks before the clock tree and propagated clocks after it.
Hold is the worst hold slack at the slow and the fast corner, before the clock tree where the stage reached is placement.
Area is standard-cell area, without the 1.33 mm2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - :doc:`synthesis_borders`
     - 8d85af0
     - synthesis
     - -1.31 (timing report), +0.19 (layout estimate)
     -
     -
     -
     -
     - 1.227
   * - :doc:`floorplan_congestion`
     - 8d85af0
     - global route (trial)
     - +0.28
     - 0
     - -0.59 / -0.24
     - 657
     -
     -
   * - :doc:`placement_flow_mode`
     - 8d85af0
     - placement
     - -5.52
     - -66,929
     - -0.65 / -0.26
     -
     -
     -
   * - :doc:`mutants`
     - e6d3daf
     - RTL
     -
     -
     -
     -
     -
     -
   * - :doc:`placement`
     - e6d3daf
     - placement
     - +0.347
     - 0
     - -0.645 / -0.262
     - not routed
     -
     - 1.503
   * - :doc:`routing`
     - d23d9f0
     - detailed route
     - +0.208
     - 0
     - +0.227 / +0.100
     - 0
     - 0
     - -
   * - :doc:`layout_signoff`
     - d23d9f0
     - sign-off checks on the routed layout
     - passed (slack check, every mode and corner)
     -
     - passed
     -
     - 0
     -
   * - :doc:`signoff_whole`
     - d23d9f0
     - whole sign-off run
     - +0.206 (func, slow)
     - 0
     - +0.286 / +0.049 (func)
     - 0
     - 0
     - 1.578
   * - :doc:`eco_trial`
     - d23d9f0
     - ECO stage, raised targets (trial)
     - +0.208
     - 0
     - +0.261 / +0.117
     - 0
     - 0
     - -
   * - :doc:`make_signoff`
     - 9781457
     - make signoff from a clean checkout, SIGNOFF PASS
     - +0.206 (func, slow)
     - 0
     - +0.286 / +0.049 (func)
     - 0
     - 0
     - 1.578
   * - :doc:`routing_reserve`
     - fd8188d
     - whole sign-off run, global route at the planned reserve
     - +0.138 (func, slow)
     - 0
     - +0.340 / +0.051 (func)
     - 0 at 0.30, 0.30, 0.15, 0.15
     - 0
     - 1.586
   * - :doc:`extra_drc`
     - 9373e05, fd8188d, 7233fb6
     - DRC with the kit's extra rules
     -
     -
     -
     -
     - 0
     -
   * - :doc:`clock_trunk`
     - 619d55d
     - ECO stage with the clock trunk reroute
     - +0.117 (layout stages)
     - 0
     - +0.286 / +0.100 (layout stages)
     - 0
     - 0
     - -
   * - :doc:`release`
     - 7233fb6
     - whole sign-off run and make signoff, release 1.0
     - +0.138 (func, slow)
     - 0
     - +0.340 / +0.051 (func)
     - 0
     - 0
     - 1.586
   * - :doc:`release_1_1`
     - 0e20353
     - ECO of release 1.1, its sign-off record and make signoff, release 1.1
     - +0.138 (func, slow)
     - 0
     - +0.340 / +0.051 (func)
     - 0
     - 0
     - 1.586
   * - :doc:`power_release_1_1`
     - 0e20353 (layout), 6255039 (RTL)
     - power split of release 1.1 and enable duties of the workload
     -
     -
     -
     -
     -
     -
   * - :doc:`release_1_2`
     - cf65b1b (RTL), a6b1dd3 (flow), 48b8f63 (clean run)
     - first layout of release 1.2, runs a to f, its record run and make signoff
     - +0.223 (func, slow)
     - 0
     - +0.313 / +0.021 (func)
     - 0
     - 0
     - 1.591
   * - :doc:`release_1_2`
     - 6047576 (flow)
     - release 1.2 with clock gate copies beside their registers, runs g to k and the record run
     - +0.167 (func, slow)
     - 0
     - +0.336 / +0.053 (func)
     - 0
     - 0
     - 1.607
   * - :doc:`lanes2`
     - before 5c4f97a
     - derivative run a, global route
     - -0.121 (clock tree)
     - -6.291
     - +0.113 / +0.100
     - 4
     -
     -
   * - :doc:`lanes2`
     - before 5c4f97a
     - derivative run d, ECO stage
     - -0.117
     - -1.824
     - +0.277 / +0.101
     - 0
     - 0
     -
   * - :doc:`lanes2`
     - 5c4f97a
     - derivative run e, ECO stage and sign-off slack
     - +0.154 (sign-off +0.170)
     - 0
     - +0.299 / +0.104 (sign-off fast +0.043)
     - 0
     - 0
     -
   * - :doc:`lanes2`
     - b0a7d34
     - derivative run h, ECO stage and sign-off slack
     - +0.077 (sign-off +0.074)
     - 0
     - +0.315 / +0.100 (sign-off fast +0.008)
     - 0
     - 0
     -
   * - :doc:`lanes2`
     - da5f5ab
     - derivative release layout, run i and the record run
     - +0.179 (func, slow)
     - 0
     - +0.361 / +0.024 (func)
     - 0
     - 0
     - 1.049
   * - :doc:`release_1_4`
     - 80671bb, gate reach 150 um
     - clock tree, then global route one track over
     - +0.112 (clock tree)
     - 0
     - +0.123 / +0.100
     - 1
     -
     - 1.582
   * - :doc:`release_1_4`
     - 80671bb, gate reach 300 um
     - clock tree, then global route one track over
     - +0.046 (clock tree)
     - 0
     - +0.189 / +0.100
     - 1
     -
     - 1.574
   * - :doc:`release_1_4`
     - 80671bb, gate reach 250 um
     - ECO stage and trial sign-off, whose clocks check failed
     - +0.156 (sign-off +0.097)
     - 0
     - +0.291 / +0.101 (sign-off fast +0.067)
     - 0
     - 0
     - 1.600
   * - :doc:`release_1_4`
     - 4a5b4fc, gate reach 200 um
     - release 1.4 layout and its record run
     - +0.307 (func, slow)
     - 0
     - +0.317 / +0.061 (func)
     - 0
     - 0
     - 1.592
   * - :doc:`ci_time`
     - 80671bb with the two four-lane CI lists
     - CI in 17 min 48 s (32 min 34 s before) and 19 min 12 s at e52cb6a, addressing fault target on a build that does not compile
     -
     -
     -
     -
     -
     -
   * - :doc:`scan_capture`
     - 55376b4 on the release 1.4 layouts
     - scan capture test of both blocks, 128 patterns, no captured bit wrong
     -
     -
     -
     -
     -
     -
   * - :doc:`fault_guards`
     - release 1.4 layouts
     - every fault target checks that its fault is planted
     -
     -
     -
     -
     -
     -
   * - :doc:`clock_runs`
     - 22e106b
     - release 1.6 layout, echo tree repeaters in the ECO stage, and its record run
     - +0.346 (func, slow)
     - 0
     - +0.342 / +0.042 (func)
     - 0
     - 0
     - 1.598
