Placement
=========

The placement of commit e6d3daf (make place, four threads, 50 s) meets 8 ns at the slow corner in the flow mode, with the grade's derates and 0.25 ns of uncertainty and ideal clocks.

::

    slow setup wns    0.347 ns  tns      0.000 ns  hold wns   -0.645 ns
    fast setup wns    2.425 ns  tns      0.000 ns  hold wns   -0.262 ns
    macro hold slow: 799 timed inputs, 225 failing, worst -0.645 ns
    macro hold fast: 799 timed inputs, 216 failing, worst -0.262 ns

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2566.08 x 1602.72 um, 1.601:1
   * - starting utilization
     - 62.03 %
   * - placed utilization
     - 68.78 % (west column 59.3 %, center 68.8 %, east column 60.8 %)
   * - placed instances
     - 88,747 cells and 15 macros
   * - scan
     - 12,721 flip-flops in 32 chains, chain 0 with 260 echo_clk flip-flops, chains 1 to 31 with 401 or 402
   * - floorplan check
     - 0 misses

The tightest setup paths are the sin/cos table reads into their capture flip-flops, where the macro's clock-to-output takes most of the cycle, then the blender's alignment and difference.
Hold fails at 225 macro inputs by up to 0.645 ns at the slow corner and 0.262 ns at the fast corner, with ideal clocks.
Design review finding 6 expected this: the delay cells at the macro pins belong to the clock-tree stage, where hold is repaired with the real clock arrivals, at the slow corner first.

The worst macro inputs, from the placement's hold report at the slow corner (build/flow/reports/6_place_detail.macro_hold_slow.rpt):

::

    min_delay/hold group core_clk
    
                                         Required   Actual
    Endpoint                                Delay    Delay    Slack
    ---------------------------------------------------------------
    g_bank[6].u_bank.u_sram.g_256x32.u_macro/B_DIN[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.955    0.311   -0.645 (VIOLATED)
    g_bank[6].u_bank.u_sram.g_256x32.u_macro/B_DIN[14] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.954    0.312   -0.642 (VIOLATED)
    g_bank[6].u_bank.u_sram.g_256x32.u_macro/B_DIN[7] (RM_IHPSG13_2P_256x32_c2_bm_bist)    0.952    0.351   -0.601 (VIOLATED)

The early sign-off run on the placed DEF (make early) held the constraints to the specification's limits:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 133 s
    PASS  constrained  19 of 19 items passed, 133 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, echo_rst_n
    PASS  sdc          23 of 23 items passed, 134 s
    SIGNOFF PARTIAL bfe (not signed off): 4 passed; not applicable: placement; ...

The placed netlist is proved equal to the RTL with scan held off (make equivalence EQ_SOURCE=layout, under the target's earlier name, 2.5 min):

::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 15

Not done: the clock trees, hold repair, global and detailed routing.
