Release 1.1 ECO
===============

Release 1.1 changes one outcome of the packet decoder: a seam packet of the header alone returns the blender to the default ramp and no longer sets the dropped mark (Interface, section Seam packets).
In release 1.0 the next line then discarded its held tail and was output unblended with the dropped and seam break bits set, which cost the downlink one line of every range bin whose seam weights were reset.
The RTL, testbench, model and cases in place stay as released, and the change stands as eco/seam_header.patch.

Patch and bench
---------------

The RTL part is one branch of the decoder: a seam header with s_axis_tlast no longer sets dropped_mark.
The model follows it, and the case ``seam`` gains six 512-point lines with these sequences, each checked by the generator on the model's own output before the case is written:

- a header alone between two bursts while the seam table holds weights: the second line blends its whole tail with the default ramp of the line that left it, with dropped and seam break at 0;
- a header alone sent in the middle of a 64-beat head blend: it is held until the head blend ends, that line blends with the table written before it, and the next line with the default ramp;
- a seam packet of two beats: the tail is discarded, and the next line is unblended with dropped and seam break set;
- a bad header and then a header alone: the dropped mark set by the bad header stays.

No released case holds a seam packet of the header alone (the seam packets there are of 33, 20 and 35 beats, and of 10 where a reset cuts one), so no other expectation changes.
Before the patch the released generator and model give the released cases byte for byte, and ``make eco-cases-check`` compares the patched cases with the patched generator.

``signoff run signoff/bfe_eco.toml --only lock,design,bench,coverage,mutants -j 8`` on the patched copy took 6 minutes 22 seconds:

.. list-table::
   :header-rows: 1

   * -
     - release 1.0
     - release 1.1
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - line interval, 2,048 points
     - 7,408 cycles
     - 7,408 cycles
   * - run ``test=seam``
     - 30,508 cycles, 1,046 beats
     - 40,924 cycles, 1,670 beats
   * - all twelve runs
     - 6.40 s
     - 5.85 s
   * - line coverage
     - 889 of 891
     - 890 of 890
   * - branch coverage
     - 297 of 303
     - 298 of 303
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The draw and the verdicts are those of release 1.0, and the four survivors (12, 94, 98 and 109 of run record Coverage and mutants) are outside the changed branch.
The draw took no mutant in that branch, so five mutants of the decoder were written by hand and run through all twelve runs with the released decoder beside them.
The run ``test=seam`` alone fails on each:

.. list-table::
   :header-rows: 1

   * - decoder
     - first failure in ``test=seam``
   * - released (the header alone sets the dropped mark)
     - expected entry 1142, the first beat of the line after the header alone: m_axis_tuser 0x3082 for 0x0482
   * - the header alone goes on to the weight beats
     - expected entry 1142
   * - the header alone leaves the seam table valid
     - expected entry 1142
   * - the header alone is not held while the head blend reads the table
     - expected entry 1251, beat 45 of the line that holds it
   * - the header alone clears the dropped mark
     - expected entry 1542, the first beat of the last line
   * - a two-beat packet does not set the dropped mark
     - expected entry 1422, the first beat of the line after it

The mutant that clears the dropped mark passed the first version of the case, and the sequence with a bad header was added for it.
The twelve runs with the bound checks of tb/bfe_checks.sv also pass on the patched copy.

Edit plan
---------

The patched copy is synthesized as the released RTL is (76,524 cells), as the reference of the equivalence checks and of the plan.
scripts/eco_plan.py finds ``u_packet_decoder.dropped_mark$_DFFE_PN0P_`` by name in the routed netlist of release 1.0 and in the resynthesized one, and reads its next-state logic in the routed netlist: 256 gates over 111 register outputs and ports.
The SMT solver shows that function different from the resynthesized one, and then tries every input pin of those gates tied to 0 and to 1.
An edit is kept only when the changed register and every register and port that the edited gate reaches have the resynthesized function:

::

    eco_plan: u_packet_decoder.dropped_mark$_DFFE_PN0P_: 256 gates in its next-state logic, 111 inputs
    eco_plan: u_packet_decoder._0933_ (sg13g2_a22oi_1) pin A1 tied to 0 gives the new function at every register and port that the gate reaches (1)
    eco_plan: u_packet_decoder._0933_ (sg13g2_a22oi_1) pin A2 tied to 0 gives the new function at every register and port that the gate reaches (1)
    eco_plan: u_packet_decoder._0945_ (sg13g2_nand2_1) pin A tied to 1 gives the new function at every register and port that the gate reaches (1)

The a22oi ``_0933_`` forms the term of a seam header taken with s_axis_tlast, and the nand2 ``_0945_`` carries it on towards the mark, so each edit removes exactly that term.
All three reach the mark alone.
With the released netlist in place of the resynthesized one the plan stops with "has the same next-state function in both netlists", which ``make eco-plan-fault`` checks.

Layout stage
------------

flow/function_eco.tcl starts from a copy of the final database of release 1.0, reads the plan, and checks that each edit's gate lies in the fan-in of the mark (get_fanin, 367 cells with the clock tree) and has the master and net that the plan names.
It takes the edit whose nearest tie cell of the needed value lies closest.
The tie-high cell ``tie_split_931``, which holds the reset pins of three flops, stands 36.1 um from ``_0945_``, while the nearest tie-low cell stands 412 um away among the tie cells of bank 4, so the edit on the nand2 is taken:

::

    function_eco: u_packet_decoder._0945_/A from u_packet_decoder._0390_ to tie_split_net_931 of tie_split_931, 36.1 um away

The pin moves to the tie net, both nets lose their wires, and incremental global routing and detailed routing route them again (3.6 s of detailed routing, 22 s for the stage).
Antenna repair or timing repair would add cells, so the stage stops on an antenna violation or on a path through the edited gate under the flow's margins instead, and it stops if the fill changes.
None of these happened:

::

    slow setup   before      2.004 after      3.432
    slow hold    before      1.111 after      1.111
    fast setup   before      5.357 after      5.971
    fast hold    before      0.431 after      0.431
    antenna violations: 0
    router violations after fill: 0
    wiring faults: 0
    supply faults: 0
    unconstrained endpoints: 0
    touched path misses: 0
    fill cells: 168246 before, 168246 after

The final DEF differs from that of release 1.0 in the two nets ``u_packet_decoder._0390_`` and ``tie_split_net_931`` alone.
The flow's final report gives the same slack as release 1.0: +0.117 ns setup and +0.286 ns hold at the slow corner, +2.386 ns and +0.100 ns at the fast one.

Checks on the ECO layout
------------------------

``signoff run signoff/bfe_eco.toml --only lock,logic,goals -j 4`` took 19 minutes 44 seconds.
The frozen check compares the final DEF with that of release 1.0 and keeps ports, pins, pin order, outline, clock tree, placement and base layers, with no exception.
Its figures meet the goals set from the plan before the run: cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 2.

::

    PASS  structure    6 of 6 items passed, 75 s
    PASS  crossings    4 of 4 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  frozen       7 of 7 items passed, 320 s
    PASS  rtl          7 of 7 items passed, 1160 s

The equivalence check compares the ECO's netlist with the resynthesized patched RTL, and the rtl check with the patched RTL itself.
``make equivalence EQ_SOURCE=eco`` proves the ECO's netlist equal to the patched RTL as well (2 minutes 49 seconds).
The own checks pass on the ECO layout: ``make route-check``, ``clock-slew``, ``clock-latency``, ``clock-layers`` (513 trunk nets), ``power-sources-check``, ``reset-x-netlist``, ``scan-shift`` and ``echo-latency-netlist`` with ``NETLIST_STAGE=final``, and ``make handoff``, whose MANIFEST names release 1.1.

Sign-off record
---------------

``signoff run signoff/bfe_eco.toml --record -j 7`` ran on the ECO layout in 45 minutes 38 seconds, beside other runs, and wrote the rows of bfe-eco in runs/signoff.csv:

::

    PASS  frozen       7 of 7 items passed, 1014 s
    PASS  gatesim      24 of 24 items passed, 1358 s
    PASS  routing      6 of 6 items passed, 1411 s
    PASS  ir           2 of 2 items passed, 2162 s
    PASS  drc          3 of 3 items passed, 2220 s
    PASS  lvs          13 of 13 items passed, 2251 s
    PASS  rtl          7 of 7 items passed, 2705 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=57444 bench_line_interval_cycles=7408 bench_steady_start_ns=1.0722e+05 bench_steady_end_ns=2.8501e+05 synth_cells=76524 die_area_um2=4.2037e+06 core_area_um2=4.1127e+06 cell_area_um2=1.5857e+06 wire_length_um=5.785e+06 power_mw=193.06 period_ns=8 setup_slack_ns=0.13803 hold_slack_ns=0.051052 timed_endpoints=52959 exceptions=8 excepted_endpoints=8 max_delays_ns=18
    SIGNOFF PASS bfe-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Gate simulation ran the twelve bench runs, the extended ``test=seam`` among them, on the resynthesized netlist and on the ECO's netlist.
The figures of the ECO layout equal those of release 1.0 but for the wire of the two nets and the synthesized netlist, which is that of the patched RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, slow / fast
     - +0.138 / +2.703 ns
     - +0.138 / +2.703 ns
   * - hold slack, func, slow / fast
     - +0.340 / +0.051 ns
     - +0.340 / +0.051 ns
   * - setup and hold slack, shift, slow
     - +7.509 / +0.340 ns
     - +7.509 / +0.340 ns
   * - setup and hold slack, shift, fast
     - +7.803 / +0.075 ns
     - +7.803 / +0.075 ns
   * - slack through the edited gate, slow setup / fast hold (layout stage)
     - +2.004 / +0.431 ns
     - +3.432 / +0.431 ns
   * - placed cells, cell area
     - 95,484, 1.586 mm2
     - 95,484, 1.586 mm2
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 2
   * - wire length, vias
     - 5,785,018 um, 734,887
     - 5,785,043 um (+26 um, of which 24 on Metal4), 734,889
   * - DRC markers (main rules), router markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean
     - clean
   * - static IR drop, VDD / VSS
     - 0.22 % (2.63 mV) / 0.18 %
     - 0.22 % (2.63 mV) / 0.18 %
   * - power, bench workload, typical corner
     - 193.06 mW
     - 193.06 mW
   * - synthesized cells
     - 76,304
     - 76,524

The release 1.0 column comes from the sign-off run of ``make signoff RELEASE=1.0`` at commit fe03bc8 (run record Release 1.0) and from the layout stage's report.

Failures on the way
-------------------

The first make fragment for the patched synthesis called make for the same file, which called itself again until it was stopped.
Its rule now stands only in the make call that does not build the patched synthesis itself.

The first ``make equivalence EQ_SOURCE=eco`` set the synthesis folder to the patched copy's for the whole make call, so the layout stages of release 1.0 took the patched netlist as their input and the floorplan started again from it.
The ECO's netlist is now built by a make call of its own with the released synthesis, and the equivalence call builds no layout stage.
Release 1.0's stages were then run again from the released netlist, and their final DEF is byte for byte the one signed off.

Not run
-------

The kit's extra DRC rules were first started on a copy of the ECO layout beside the release runs and stopped after 79 minutes to leave them memory.
``signoff run signoff/bfe_extra_rules.toml -D layout=COPY --only drc -j 3`` then ran on the copy to its end after the release runs and passed with no marker in 7,582 s:

::

    PASS  drc          3 of 3 items passed, 7582 s

The density rules were not run, and no scan capture test was run.
``make beat-count-equivalence``, the proof behind survivor 98, runs on the released decoder, not on the patched one.

Release runs at commit 0e20353
------------------------------

Release 1.1 is commit 0e20353.
``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of that commit with an empty HOME, 4 threads for the flow and 8 jobs for the sign-off command, in 62 minutes 40 seconds, beside the run of release 1.0 below.
It checked the patched cases against the patched generator, built release 1.0 and the ECO on it, ran every own check on the ECO layout, built the hand-off views of release 1.1 and ran ``signoff run signoff/bfe_eco.toml -j 8 --release``, which compared the figures with the rows of bfe-eco in runs/signoff.csv:

::

    PASS  frozen       7 of 7 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1408 s
    PASS  rtl          7 of 7 items passed, 2532 s
    PASS  lvs          13 of 13 items passed, 2655 s
    PASS  drc          3 of 3 items passed, 2668 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe-eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 15 passed, 0 listed in signoff/pending, 0 failed

The steps were ``eco-cases-check``, ``release``, ``floorplan-check``, ``route-check``, ``power-sources-check``, ``clock-slew``, ``clock-latency``, ``clock-layers``, ``reset-x-netlist``, ``scan-shift`` and ``echo-latency-netlist`` on the ECO's netlist, ``handoff``, ``beat-count-equivalence`` with its fault target, and the sign-off run.
The final DEF of the ECO is byte for byte the one that the figures of this record come from, and so is the final DEF of release 1.0 beneath it.

``make signoff RELEASE=1.0 SIGNOFF_ARGS=--release`` ran in another fresh clone of commit 0e20353 in 59 minutes 21 seconds and ended as at commit fe03bc8 (run record Release 1.0):

::

    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 14 passed, 0 listed in signoff/pending, 0 failed

CI (``bash .ci/run``) passed all 47 steps in a fresh clone of commit 040dd19, whose code is that of commit 0e20353, with an empty HOME, in 32 minutes 20 seconds beside two sign-off runs:

::

    ci: 47 passed, 0 listed in signoff/pending, 0 failed

CI passed again, all 47 steps, in a fresh clone of commit f0d66b3, which adds records only, in 29 minutes 32 seconds.
