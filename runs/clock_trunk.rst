Clock trunk step beside a strap's via stack
===========================================

On the routed layout of commit fd8188d the clock-net layer check (``make clock-layers``) missed on one net of 513 above the leaf level:

::

    MISS clknet_2_0_0_u_stream_out__00004_: 0.48 um of 0.20 um wide Metal5 at (833.18, 219.56)
    MISS clknet_2_0_0_u_stream_out__00004_: 0.27 um of 0.20 um wide Metal5 at (833.18, 219.56)

The trunk runs east on Metal5 at y = 220.50 um through the VDD strap whose centre line is at x = 831.36 um, and steps down two tracks to y = 219.66 um just past the strap's rail via stack at y = 219.24 um.
The stack's Metal5 landing is 3.14 x 0.62 um, and the step's lower corner lies within the trunk rule's spacing (0.42 um) of it, so the router drew that corner at the default width of 0.20 um.
Every other step of the 513 trunk nets lies inside the net's own wide wire or tapers into a pin.

Routing the net again alone, or moving its buffer by 12 or 16 um, only moved the step to the next strap (x = 883.58 um, beside a VSS stack).
The ECO stage now looks for such pieces itself: a segment of a trunk net on Metal4 or Metal5 that is narrower than the rule, outside the net's wide wire and vias, and farther than the reach of a pin (the longest pin on a trunk net plus one Metal4 pitch, as in the check).
It closes each one to routing on its layer, one rule width round it, routes the net again and repeats, keeping the closures from earlier rounds, and removes them before the database is written.

On this layout it took two rounds, the second for the step that had moved to x = 883.58 um, and the check then passed.
The reroutes changed no cell and no timing figure of the ECO stage's report.

.. list-table::
   :header-rows: 1

   * - figure
     - fd8188d
     - 619d55d
   * - trunk nets with a breach
     - 1
     - 0
   * - clock-layer check
     - 2 misses
     - PASS
   * - ECO stage, slow setup WNS (ns)
     - +0.117
     - +0.117
   * - ECO stage, fast hold WNS (ns)
     - +0.100
     - +0.100
   * - router markers after fill
     - 0
     - 0

::

    eco: trunk clknet_2_0_0_u_stream_out__00004_ narrow on Metal5 at (833.28, 219.90)
    eco: trunk clknet_2_0_0_u_stream_out__00004_ narrow on Metal5 at (833.41, 219.66)
    eco: trunk clknet_2_0_0_u_stream_out__00004_ narrow on Metal5 at (883.68, 214.83)
    eco: trunk clknet_2_0_0_u_stream_out__00004_ narrow on Metal5 at (883.82, 215.04)
    eco: trunk rounds 2, narrow trunk pieces left 0
    PASS clock_layers: 513 nets above the leaf on Metal4/Metal5 with clock_trunk, 1863 leaf nets, nothing above Metal5

The cause stays in the floorplan: every trunk that runs on a Metal5 track next to a rail must step round the stacks under each strap.
A strap pattern without stacks on the rails' own tracks was not tried.
