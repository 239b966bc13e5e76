Building and testing
====================

The block is built by make from the RTL to the routed GDS, stage by stage, and a stage is redone only when the content of its inputs changes.
The four-lane block builds in build/, which may be a link to a folder elsewhere.
``LANES=2`` selects the two-lane derivative for every target, which then builds in build/lanes2/ and is signed off with signoff/bfe_lanes2.toml.

Continuous integration
----------------------

The test command is::

    bash .ci/run

It builds the grade, then runs ``make ci`` for the four-lane block and ``make ci LANES=2`` for the derivative side by side, each in its own build tree, and fails when either fails.
The four-lane ``make ci`` in turn runs two lists at once, the layout list from synthesis to the hand-off views and the RTL list of simulations and bound checks, which share no build output, and every step prints its time in seconds (run record CI time and the addressing fault).
Each list ends with a line ``ci: N passed, N listed in signoff/pending, N failed``, where a listed step is a check whose miss signoff/pending names.
Every own check in a list comes with a fault target that must fail.

A fault target plants a known fault in a copy of a file, in a testbench through a define or in a check session, and runs its check on it.
It exits with 1 only when the check reports that fault in the expected line, so that the inverted step passes.
Before that it makes sure the fault was planted.
A patch must apply without fuzz or rejects and change the RTL, an edited copy must differ from its source in exactly the expected lines, and a testbench or check session must print that the fault is on.
Otherwise the target prints ``<target>: FAULT NOT PLANTED,`` with what did not match, and exits with 0, so the inverted step fails instead of counting a missing fault as caught.
``floorplan-check-fault`` reads its copy of the settings back in Tcl and requires the input stream on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - list
     - steps
   * - ``make ci``, RTL list
     - the generated cases against their generator, the exhaustive addressing test and its fault, the testbench through the sign-off command with its coverage and mutants, the bound checks of memory enables, table reads, gate enables and gated clocks with their faults (among them a bank macro's enable pin tied on), the reset check on the RTL, and the test-mode memory check and its fault
   * - ``make ci``, layout list
     - synthesis, equivalence of the synthesized netlist with the RTL, the layout through placement, equivalence of the placed netlist with its clock gate copies folded and the fold's fault target, the early sign-off on the placed DEF, the floorplan check, the reset, scan and echo checks on the placed netlist, the flow through detailed routing and its ECO stage with the route check, equivalence of the routed netlist, then the clock checks and the hand-off views with their checks
   * - ``make ci LANES=2``
     - the lock and the bench through the sign-off command, the addressing test at two lanes and the test-mode memory check with their faults, synthesis and equivalence, the layout through placement with the early sign-off and the floorplan check, the reset, scan and echo checks on the placed netlist, the flow through detailed routing and its ECO stage with the route check, and equivalence of the routed netlist

Both blocks run the scan capture test and its fault after routing, in CI as in ``make signoff``.
The route check fails on router markers, antennas, open wiring, an unconnected supply, an unconstrained endpoint and negative slack at either corner.

Sign-off
--------

``make signoff`` rebuilds the block from a clean checkout to GDS, runs the project's own checks on its routed block and then the whole sign-off run of signoff/bfe.toml.
It ends with a line ``signoff: N passed, N listed in signoff/pending, N failed``.
``make signoff SIGNOFF_ARGS=--release`` holds the sign-off run to the release bars, and ``make signoff LANES=2 SIGNOFF_ARGS=--release`` rebuilds the derivative, runs its own checks and signs it off with signoff/bfe_lanes2.toml.

The four-lane block's own checks are:

* ``make release-compare``, the RTL of release 1.1 against the current RTL cycle by cycle, which needs the checkout's history
* ``make floorplan-check``, ``make route-check`` and ``make power-sources-check``
* ``make clock-slew``, ``make clock-latency`` and ``make clock-layers``
* the reset, scan shift and echo checks on the routed netlist (``NETLIST_STAGE=final``)
* ``make scan-capture`` with its fault, on the routed netlist against the synthesized one (Scan capture test, in tests/scan)
* the hand-off views
* ``make beat-count-equivalence``
* ``make power-split`` on the sign-off run's power report

Other targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - target
     - result
   * - ``make synth``, ``make place``
     - the synthesized and the placed design
   * - ``make final``
     - the routed DEF, netlist and GDS after the ECO stage
   * - ``make handoff``
     - the views for chip integration (Integration notes)
   * - ``make picture``
     - the picture of the placed design
   * - ``make equivalence``
     - equivalence of the synthesized netlist with the RTL, of the placed one with ``EQ_SOURCE=layout`` and of the routed one with ``EQ_SOURCE=final``
   * - ``make early``
     - the early sign-off on the placed DEF
   * - ``make cases``, ``make model-test``
     - the generated bench cases and the reference model's self-test
   * - ``make duty``
     - load duties of the register groups and memories over the workload
   * - ``make power-split``
     - the sign-off power by unit, kind and register group

The checks on resets, scan chains and the echo bus run with ``make reset-x``, ``make reset-x-netlist``, ``make scan-shift`` and ``make echo-latency-netlist``, each with a ``-fault`` target that must fail (Reset, scan, test mode and echo checks), and so do the clock and hand-off checks.

Repository
----------

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - doc/
     - the specification (plan.rst, interface.rst), the design review, the integration notes, the releases and this document
   * - rtl/
     - the RTL, one module per file, listed in rtl/files.f
   * - model/
     - the bit-exact reference model and the generator of the bench cases
   * - tb/, tests/
     - the top-level testbench, the generated cases, the addressing test, the reset, scan shift, test mode and echo checks and the scan capture test
   * - constraints/, grade/
     - the constraints by mode and the grade scripts
   * - flow/, scripts/
     - the layout stages from floorplan to ECO, their settings, the hand-off views and the own layout and clock checks
   * - tools/
     - the tool layer, with the make include, synthesis script, layout hooks and equivalence job
   * - signoff/
     - the sign-off configurations, the power feed points, the locked limits and the pending list
   * - runs/
     - the run table, the run records and the layout pictures
