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
