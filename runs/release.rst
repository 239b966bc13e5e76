Release 1.0
===========

The release layout is the one that the flow of commit 619d55d builds: the layout of commit fd8188d with one clock trunk net routed again by the ECO stage (run record Clock trunk step beside a strap's via stack).
The commits after 619d55d change the hand-off checks, the assumed chip straps and the documents, and leave the layout as it is.

Sign-off record
---------------

``signoff run signoff/bfe.toml --record -j 8`` ran on the release layout with the working tree of commit dd2f339, whose feed points (signoff/power_sources.toml) are those of the release.
It took 2,170 s and wrote runs/signoff.csv, whose recorded figures came out equal to those of the layout of commit fd8188d:

::

    PASS  ir           2 of 2 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2088 s
    PASS  lvs          13 of 13 items passed, 2139 s
    PASS  rtl          7 of 7 items passed, 2170 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=57444 bench_line_interval_cycles=7408 bench_steady_start_ns=1.0722e+05 bench_steady_end_ns=2.8501e+05 synth_cells=76304 die_area_um2=4.2037e+06 core_area_um2=4.1127e+06 cell_area_um2=1.5857e+06 wire_length_um=5.785e+06 power_mw=193.06 period_ns=8 setup_slack_ns=0.13803 hold_slack_ns=0.051052 timed_endpoints=52959 exceptions=8 excepted_endpoints=8 max_delays_ns=18
    SIGNOFF PASS bfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop rose from the 0.13 % of the layout of commit d23d9f0 to 0.22 % on VDD (2.63 mV at a cell near (776, 900) um).
The straps of a net now stand 100.8 um apart instead of 50.4 um, so a rail runs up to 42.4 um to a strap of its net instead of 21.2 um, which is the likely cause; the feed points changed as well, and the two were not separated.

Hand-off and chip trial
-----------------------

``make handoff`` on the release layout first stopped in the LEF check, which did not read a generated via of one cut: the DEF leaves out its ROWCOL, and the check had no default for it.
With the default of one row and one column (commit a7b24c0) the check passed.

The chip-level trial then failed on two VSS pin shapes without a joint.
The grid builder adds short straps along the west and east edges, which join the rails of the 40 um edge strips, and splits them between the macros into pieces of 145 um to 322 um.
With chip straps of each net every 201.6 um, the southern VSS pieces at x = 10.76 um and x = 2571.20 um (y = 10.71 to 155.61 um) lay between two chip straps.
No offset at that pitch crosses every piece of both nets while clearing their ends, so the integration notes now assume chip straps of 10 um, VDD and VSS in turn every 50.4 um, and the feed points lie at the centre of the part that a chip strap and a block strap share, where the grid builder puts its joint (commit 094b0bf).

::

    PASS chip_trial straps: VDD 16 from 50.4 um every 100.8 um, VSS 16 from 100.8 um every 100.8 um on TopMetal2
    PASS chip_trial pins: 72 supply pin shapes on TopMetal1 (VDD 33, VSS 39), 0 without a joint
    PASS chip_trial joints: 859 from TopMetal2 to TopMetal1, 0 faults
    PASS chip_trial feed points: VDD 430 joints, 430 feed points, 430 paired; VSS 429 joints, 429 feed points, 429 paired in power_sources.toml

Release runs at commit 7233fb6
------------------------------

Release 1.0 is commit 7233fb6.
``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of that commit with an empty build folder, 4 threads for the flow and 8 jobs for the sign-off command, in 48 minutes 46 seconds.
It rebuilt the block from the RTL to the GDS, ran every own check on the routed block, built the hand-off views and ran ``signoff run signoff/bfe.toml -j 8 --release``, which compared the figures with runs/signoff.csv.
Every step passed:

::

    signoff: make signoff-run
    signoff run signoff/bfe.toml -j 8 --release
    PASS  drc          3 of 3 items passed, 1975 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          13 of 13 items passed, 1991 s
    PASS  rtl          7 of 7 items passed, 2074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 14 passed, 0 listed in signoff/pending, 0 failed

The steps were ``final``, ``floorplan-check``, ``route-check``, ``power-sources-check``, ``clock-slew``, ``clock-latency``, ``clock-layers``, ``reset-x-netlist``, ``scan-shift`` and ``echo-latency-netlist`` on the routed netlist, ``handoff``, ``beat-count-equivalence`` with its fault target, and the sign-off run.
``make handoff`` wrote the 16 views with their checksums into the MANIFEST, after its LEF, Liberty, corners and SDC checks and the chip trial had passed.
The final DEF is byte-identical to the one that the figures of this record and of the README of release 1.0 come from, and the GDS is identical apart from the dates in its library and structure headers.

The release run leaves out the kit's extra DRC rules at this size.
They ran on a copy of the release layout through signoff/bfe_extra_rules.toml and passed with no marker in 7,484 s (run record Extra DRC rules).

CI (``bash .ci/run``) ran in another fresh clone of commit 7233fb6 with an empty HOME, beside the two runs above, and passed all 42 steps in 29 minutes 25 seconds:

::

    ci: 42 passed, 0 listed in signoff/pending, 0 failed
    real	29m24.932s

Not run for the release: the kit's density rules, any check inside the SRAM macros, which both decks take as black boxes, and a capture test of the scan chains.

Repeat at commit 837f2a0
------------------------

Commit 837f2a0 adds these records and a comment to commit 7233fb6.
In fresh clones of it, ``make signoff SIGNOFF_ARGS=--release`` passed again in 48 minutes 26 seconds, with the same last lines, and CI passed all 42 steps in 27 minutes 1 second.

Release 1.0 built after release 1.1
-----------------------------------

From commit fe03bc8 on, the default release is 1.1, and ``RELEASE=1.0`` selects release 1.0, whose sources, flow and configuration signoff/bfe.toml are those above.
``make signoff RELEASE=1.0 SIGNOFF_ARGS=--release`` ran in a fresh clone of commit fe03bc8 with an empty HOME, 4 threads for the flow and 8 jobs for the sign-off command, in 52 minutes 17 seconds, beside other runs.
It took the same steps, with ``release`` in place of ``final``, and ended with:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 14 passed, 0 listed in signoff/pending, 0 failed

The recorded figures came out equal to those of runs/signoff.csv, and in the build of this machine the final DEF of release 1.0 rebuilt from commit fe03bc8 is byte for byte the one signed off.
The later commits change the make rules of release 1.0 only where they name the ECO's equivalence, CI's steps and ``make clean``.
The same run in a fresh clone of commit 0e20353, the commit of release 1.1, passed with the same last lines in 59 minutes 21 seconds, and its final DEF is again byte for byte the one signed off.
