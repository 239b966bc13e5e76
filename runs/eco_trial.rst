ECO stage on the routed database
================================

The ECO stage (flow/eco.tcl) was run on the routed and filled database of commit d23d9f0, once with the flow's targets and once with raised targets, so that its repair path and incremental routing were exercised on a design that already meets timing.
The runs used four threads, in a build folder of their own.

With the flow's targets (setup 0, hold 0.1 ns) the stage found nothing to repair in 15 s.
In the flow of commit 4f56394 it writes a final DEF, netlist and GDS byte-identical to those of the route stage alone.

The trial raised the targets to 0.3 ns of setup and 0.115 ns of hold (``ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.115``).
The first round changed 119 nets and left 32 router markers after the first detailed route, which the router cleared, and 3 hold ends and one new slew violation, which the second round mended.
The third round changed nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after, hold repair of missed ends only
     - after, plain hold repair
   * - fast hold WNS (ns)
     - +0.100
     - +0.117
     - +0.117
   * - fast hold ends under 0.115 ns
     - 30
     - 0
     - 0
   * - slow setup WNS (ns)
     - +0.208
     - +0.208
     - +0.208
   * - slow setup ends under 0.3 ns
     - 20
     - 19
     - 16
   * - cells without fill
     - 95,170
     - 95,189
     - 99,930
   * - router markers, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - run time
     - 
     - 67 s
     - 80 s

The plain hold repair padded ends that met the target narrowly as well, about 2,370 buffers a round for 30 ends, so the stage repairs only the missed ends.
Setup repair changed nothing: the ends under 0.3 ns are the sin/cos table registers behind the table reads and some m_axis_tdata registers, and the repair found no step worth its area.
A setup repair that was taken back still stripped the wires of about 80 nets in an early version, which the router check caught as opens, so the stage now routes in every round.

Not run on the trial's result: the GDS merge, equivalence and the sign-off checks.
