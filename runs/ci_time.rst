CI time and the addressing fault
================================

CI builds the grade and then runs ``make ci`` for the four-lane block beside ``make ci LANES=2`` for the derivative.
The last CI of release 1.3 took 32 min 34 s, nearly all of it in the four-lane list, which ran its 51 steps one after another.
Its simulations of the RTL came first, and synthesis could only start after them, although no step of the layout chain reads what they write.
The run below was made in a fresh clone of commit 80671bb with the changes of this record, with ``time bash .ci/run`` and an environment that held only PATH and an empty HOME.

Two four-lane lists
-------------------

The four-lane ``make ci`` now runs two lists side by side, each line prefixed with its name.
The layout list holds synthesis and every step after it through the hand-off views, and it starts first because it is the longer one.
The RTL list holds the generated cases, the addressing test and its fault, the function step through the sign-off command, the sign-off bench with the internal checks, the bound checks with their faults, the reset check and the test-mode memory check on the RTL.
No step was dropped, and both lists together hold the same 51 steps as before.

The RTL list writes only build/addressing, build/signoff/function, build/mutants and its own folders under build/checks.
A dry run of each of its steps in a clean clone (``make -n``) showed no command in the grade, build/synth, build/flow or build/eq, so the two lists never rebuild one output at once.
The layout list and the derivative still share the grade, which CI builds before either starts.

The function step runs with 4 jobs in CI instead of 8.
The layout list and the derivative hold 4 threads each, and 8 while routing, so the three lists stay near the machine's 15 cores most of the time.
In this run the step took 473 s, and the sign-off command closed its mutants check at 471 s, against 434 s at 8 jobs in the last CI.
Each step now prints its time in seconds (``ci: synth took 21 s``).

.. list-table::
   :header-rows: 1

   * - run
     - four-lane list
     - derivative list
     - CI
   * - before, release 1.3
     - 51 steps in one list
     - 22 steps
     - 32 min 34 s
   * - after, this run
     - 34 steps in the layout list (1,064 s) beside 17 in the RTL list (641 s)
     - 22 steps (512 s)
     - 17 min 48 s

::

    [bfe_lanes2] ci: 22 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 34 passed, 0 listed in signoff/pending, 0 failed
    real	17m48.436s
    user	89m4.446s

The steps of 20 s or more are listed below, and every other step took 1 to 11 s.

.. list-table::
   :header-rows: 1

   * - list
     - step
     - time (s)
   * - layout
     - synth, equivalence, place
     - 21, 70, 54
   * - layout
     - equivalence EQ_SOURCE=layout, early
     - 177, 132
   * - layout
     - reset-x-netlist-fault
     - 52
   * - layout
     - final, equivalence EQ_SOURCE=final
     - 203, 161
   * - layout
     - clock-slew, clock-latency, handoff
     - 26, 20, 65
   * - RTL
     - test-addressing, function, bench-internal
     - 43, 473, 98
   * - derivative
     - test-addressing, equivalence, place, early
     - 30, 60, 32, 71
   * - derivative
     - reset-x-netlist-fault, final, equivalence EQ_SOURCE=final
     - 26, 130, 101

The layout list sets the time of CI.
Its steps and those of the RTL list add up to 1,705 s (28 min 25 s) in this run.

The addressing fault target
---------------------------

``make test-addressing-fault`` cuts the bank fold of the address generator in a copy and runs the addressing testbench on it, and CI runs it inverted.
It used to fail on any failure of the simulator, so a copy that did not compile counted as the fault caught.
The testbench now counts the cycles in which two operands come from one bank and gives the count in its summary line for each lane count.
The target fails only when the simulation fails and every lane count that it runs, four and two by default and two with ``LANES=2``, reports a count above zero.
A compile error, a time-out, any other failure or a fold line that the edit no longer finds makes it pass with the end of the log, so that the inverted step fails.

On the real fault both lane counts were caught, and ``make test-addressing`` passed at both lane counts with ``0 errors, 0 bank conflicts``::

    $ make test-addressing-fault
    addressing lanes=4: 10 lines, 228 passes, 37632 operations, 480512 errors, 91392 bank conflicts
    addressing lanes=2: 10 lines, 228 passes, 75264 operations, 551936 errors, 99840 bank conflicts
    test-addressing-fault: the testbench reported the bank conflict, as it must
    $ make test-addressing-fault LANES=2
    addressing lanes=2: 10 lines, 228 passes, 75264 operations, 551936 errors, 99840 bank conflicts
    test-addressing-fault: the testbench reported the bank conflict, as it must

Both calls exited with 2.

A build that does not compile was made in a scratch copy of the tree, with the line ``assign = 1'b0;`` added before ``endmodule`` in rtl/bfe_address_gen.sv.
The lists were cut down to the fault step on the command line::

    $ make ci CI_RTL_STEPS='!test-addressing-fault' CI_LAYOUT_STEPS=
    [rtl] test-addressing-fault: the bank conflict was not reported at every lane count (exit 1, build/addressing/fault/sim.log)
    [rtl] ci: !test-addressing-fault took 1 s
    [rtl] ci: FAILED !test-addressing-fault
    [rtl] ci: 0 passed, 0 listed in signoff/pending, 1 failed
    $ make ci LANES=2 CI_STEPS='!test-addressing-fault'
    ci: FAILED !test-addressing-fault
    ci: 0 passed, 0 listed in signoff/pending, 1 failed

Both calls exited with 2.
The former target, in the same copy, counted the compile error as the fault caught (``ci: 1 passed, 0 listed in signoff/pending, 0 failed``).
With the fold line changed so that the edit no longer matched, the target printed that no fault was planted and exited with 0.

The generated cases
-------------------

``make cases-check`` used to write the cases into tests/cases and compare them there with git, while the derivative's bench, which now runs at the same time, reads them.
It now writes them to build/cases and compares the two folders, so tests/cases is never written during CI.
With one hexadecimal digit changed in tests/cases/back_to_back/exp.hex the check failed on that line (``make: *** [Makefile:294: cases-check] Error 1``), and it passed again once the file was restored.

CI on the release 1.4 layout
----------------------------

The first CI of the release 1.4 commit 4448a31 in a fresh clone took 21 min 8 s and failed one step of the layout list::

    [bfe] [layout] fault: clkbuf_1_0_0_core_clk (sg13g2_buf_8) on clknet_1_0_0_core_clk, 2457.4 um of wire, replaced by sg13g2_dlygate4sd3_1
    [bfe] [layout] MISS latency core_clk slow func: 12547 pins, 4.442 ns at g_table[1].u_table.u_sram.g_512x32.u_macro/A_CLK to 4.835 ns at g_table[0].u_table.sin_3[1]$_DFF_P_/CLK, spread 0.393 ns; insertion over 3.000 ns
    [bfe] [layout] clock-latency-fault: the check did not report a delay cell in the tree
    [bfe] [layout] ci: FAILED !clock-latency-fault

The clock latency check caught the delay cell, but the fault target looked only for a spread over the limit.
In the tree of release 1.4 the longest trunk net below the first buffer feeds every sink of core_clk, so the delay cell moved every arrival by 2.6 ns and showed as insertion delay over 3.0 ns, with the spread unchanged.
The target now takes a miss of either kind, and on the same layout it failed as it must (``clock-latency-fault: the check failed on a delay cell in the tree, as it must``).

CI of commit e52cb6a, which holds that change, passed in a fresh clone with an empty HOME in 19 min 12 s::

    [bfe_lanes2] ci: 22 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 34 passed, 0 listed in signoff/pending, 0 failed
    real	19m11.794s

It ran beside the kit's extra DRC rules on three cores and nothing else.
The layout list took longer than in the first measured run, with the final layout in 241 s against 203 s and equivalence of the routed netlist in 166 s against 161 s, and the function step took 579 s against 473 s.

Not checked
-----------

- CI was measured once, while other layout runs of about 8 to 12 threads shared the machine, so its time can differ by a few minutes from one run to the next.
- The first measured run came before the changes to the addressing summary line and to the cases check, and the run of commit e52cb6a after them.

Scan capture in CI
------------------

Release 1.5 adds ``scan-capture`` and ``!scan-capture-fault`` after routing to the four-lane layout list and to the derivative's list, so the layout list holds 36 steps and the derivative's 24.
CI of commit 670f0ef in a fresh clone, with an empty HOME and nothing else running, took 23 min 38 s (19 min 12 s at e52cb6a).
The capture test and its fault took 59 s and 66 s in the four-lane layout list and 60 s and 65 s in the derivative's, and the four-lane final stage took 264 s.

::

    [bfe_lanes2] ci: 24 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [rtl] ci: 17 passed, 0 listed in signoff/pending, 0 failed
    [bfe] [layout] ci: 36 passed, 0 listed in signoff/pending, 0 failed
    real	23m37.562s

An earlier CI of commit 55376b4, with the capture test but before the fault guards, ran beside other simulations and proofs and took 24 min 9 s, with the function step at 742 s against 585 s here.
