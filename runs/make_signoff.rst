make signoff from a clean checkout
==================================

``make signoff`` was run in a fresh clone of the repository with an empty build folder, with 4 threads for the flow and 8 for the sign-off command.
It synthesized the RTL, ran the flow to the GDS through the ECO stage, ran the project's own checks on the routed block, built the hand-off views and then ran the whole sign-off command.

First run, commit a7b633f
-------------------------

The sign-off command gave SIGNOFF PASS, with every check of the design passed and the recorded figures met.
The make target failed on one own step: the hand-off views' checks stopped without a report, because the view check macro of flow/handoff.mk had the same name as the simulation checks' ``run_check``, which a full build reads later and which then replaced it.
The views themselves were written.
Commit 9781457 renamed the macro, and the checks then passed on the same views.

::

    signoff: FAILED handoff
    PASS  slack        36 of 36 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  power        4 of 4 items passed, 1063 s
    PASS  ir           2 of 2 items passed, 1646 s
    PASS  lvs          13 of 13 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  rtl          7 of 7 items passed, 1994 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 11 passed, 1 failed

The whole target took 40 minutes, 33 of them in the sign-off command.
The final DEF and netlist were byte-identical to those of the routed layout of commit d23d9f0, and the GDS is merged from that DEF, so the figures of the run record Whole sign-off run on the routed layout stand for this layout too.

Second run, commit 9781457
--------------------------

The same clone, brought to commit 9781457, ran ``make signoff`` again in 35 minutes.
Every step passed, and the sign-off command gave SIGNOFF PASS with the same figures.
The block is signed off at this commit.

::

    signoff: make handoff
    checks passed: make handoff-liberty-check handoff-corners-check handoff-lef-check handoff-sdc-check
    PASS  slack        36 of 36 items passed, 365 s
    PASS  ir           2 of 2 items passed, 1620 s
    PASS  rtl          7 of 7 items passed, 1921 s
    PASS  drc          3 of 3 items passed, 1961 s
    PASS  lvs          13 of 13 items passed, 1962 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 12 passed, 0 failed

Notes of the sign-off command that leave something out
------------------------------------------------------

- Equivalence and the RTL comparison hold scan_en at 0 and leave out scan_out, which the layout stitches; the scan shift simulation covers the chains.
- The RTL comparison is not a full proof: 1,760 of 42,420 compare points (products in the lanes' multipliers) rest on 20,000 random cycles.
- DRC ran the kit's main rules without the extra and density rules, and both decks take the kit's SRAM macros as black boxes.
- The extraction rules are nominal only, so the slow and fast corners scale their capacitance by 1.12 and 0.88.
- Power counts no glitches, because the workload's activity comes from a simulation without cell delays.
