Planted faults
==============

Every own check comes with a fault target that plants a known fault and must be caught, and CI and ``make signoff`` run these targets inverted.
Until release 1.4 most of them planted their fault with a ``sed``, ``awk`` or ``patch`` step whose failure ended the target with a non-zero exit, which the inverted step counted as the fault caught.
Each fault target now checks that its fault is in place before it runs the check, and where it is not, prints ``<target>: FAULT NOT PLANTED,`` with the reason and exits with 0, so that the inverted step fails (Building and testing, section Continuous integration).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - kind of fault
     - guard
   * - a patch of a copy of the RTL (memory-enable, gated-clock, gate-enable, table-word, test-mode-memory, release-compare, beat-count-equivalence)
     - ``patch -N -F 0`` must exit 0 with no rejected hunk, and the copy must differ from rtl/
   * - an edit of a copy of a netlist, report, log or settings file (gate-copies, power-sources-check, power-split, route-check, scan-shift, scan-capture, test-addressing and the hand-off checks)
     - the copy must differ from its source by exactly the expected number of removed and added lines, each added line matching the planted text
   * - the floorplan settings (floorplan-check)
     - the copy is read back in Tcl and must put the input stream on the south edge
   * - a define of a testbench (reset-x, reset-x-netlist, scan-shift-memory, echo-latency-netlist)
     - the bench prints ``<bench>: fault <define> planted`` at time 0, and the target counts a catch only after that line
   * - a fault in a clock check session (clock-slew, clock-latency, clock-layers)
     - the check's report must name the cell replaced or the wire added, on a cell other than the one that replaces it

Runs
----

Every changed fault target was run once at each lane count whose lists hold it, on the release 1.4 layouts, and each failed on its fault with its caught message, as before.
The guard found one fault that no longer planted cleanly: tests/mutants/beat_count_fault.patch applied to the current packet decoder only with a fuzz of 2.
It was written again with fresh context, with the same one-line change, and both proofs still fail on it.

Each target below was made to miss its edit and ended with exit 0, so its inverted step fails:

::

    beat-count-equivalence-fault: FAULT NOT PLANTED, tests/mutants/beat_count_fault.patch does not apply to rtl without fuzz (exit 1)
    test-addressing-fault: FAULT NOT PLANTED, the bank fold could not be cut in a copy of rtl/bfe_address_gen.sv (0 lines removed and 0 added in build/addressing/fault/bfe_address_gen.sv where 1 and 1 are expected)
    reset-x-fault: FAULT NOT PLANTED, the bench did not report fault HOLD_CORE_RESET (exit 0)
    power-split-fault: FAULT NOT PLANTED, not every RM_IHPSG13_1P_64x64 row was changed (0 lines removed and 0 added ... where 1 and 1 are expected)
    route-check-fault: FAULT NOT PLANTED, no router marker count was changed (0 lines removed and 0 added in build/lanes2/flow/fault/route.log where 1 and 1 are expected)
    scan-capture-fault: FAULT NOT PLANTED, the data input of 0:9999 could not be moved

The first is the committed patch before it was written again.
The address generator line, the bench's define name and the awk pattern were changed in a scratch copy of the repository, the route check was given a copy of the derivative's ECO log without its marker line (``RELEASE_LOG=``), and the scan capture fault a chain position that does not exist (``SCAN_FAULT_REGISTER=0:9999``).
No inverted step was seen to fail in a CI run, since no committed fault target misses its edit.
