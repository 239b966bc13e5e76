Extra DRC rules
===============

The kit's DRC decks ran with their extra rules, which the main sign-off configuration leaves out at this size, through the configuration signoff/bfe_extra_rules.toml on a copy of the layout:
``signoff run signoff/bfe_extra_rules.toml --only drc -D layout=COPY --out build/signoff/drc_extra_... -j 4``, with 3 jobs on the release layout.

On the routed layout of commit 9373e05 (the layout of commit d23d9f0) the run took 5,992 s and passed with no marker:

::

    PASS  drc          3 of 3 items passed, 5992 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The kit's SRAMs are black boxes to the decks, so no marker inside them was looked for, and the density rules were not run.
On the routed layout of commit fd8188d, the layout that the routing reserve work ended with, the same run took 7,080 s and passed with no marker:

::

    PASS  drc          3 of 3 items passed, 7080 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

On the release layout (run record Release 1.0), the flow's layout of commit 619d55d, it took 7,484 s and passed with no marker:

::

    PASS  drc          3 of 3 items passed, 7484 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The decks do not look inside the kit's macros, so a marker there could not have been reported.
The normal sign-off runs leave the extra rules out.

On a copy of release 1.2's layout (final DEF sha256 50631fe6..., the layout of commit 4406001 that release 1.3 rebuilds), the same run with ``signoff/bfe_extra_rules.toml`` took 17,042 s, the maximal deck alone 14,278 s, and passed with no marker:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 17042 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

It ran on one core beside the derivative's layout, sign-off and CI runs, which is why it took over twice as long as on release 1.0.

On a copy of the two-lane derivative's release layout (final DEF sha256 13df589a..., the layout of commit da5f5ab that release 1.3 rebuilds), ``signoff run signoff/bfe_lanes2_extra_rules.toml --only drc -D layout=COPY -j 1`` took 10,507 s, the maximal deck alone 8,778 s, and passed with no marker:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 10507 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

It ran beside the layout and sign-off runs of the derivative on one core.

On a copy of release 1.4's layout (final DEF sha256 06612a7b..., the layout of the record run at commit 4a5b4fc, which the release commit rebuilds), ``signoff run signoff/bfe_extra_rules.toml --only drc -D layout=COPY -j 3`` took 6,500 s, the maximal deck alone 5,950 s, and passed with no marker:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 6500 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

It ran beside the layout trials, the record run and CI of release 1.4.

On a copy of release 1.6's layout (final DEF sha256 fcf4d7a62d87..., the record run's of commit 22e106b), ``signoff run signoff/bfe_extra_rules.toml --only drc -D layout=COPY -j 3`` at commit f0ff67c took 4,652 s, the maximal deck alone 4,073 s, and passed with no marker:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 4652 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
