Integration notes
=================

``bfe`` is handed over as one flat hard block on IHP SG13G2, with 605 signal pins on its four edges and its supplies VDD and VSS on TopMetal1 straps.
The chip carries two engines, one per polarization channel, and the second reuses this database unchanged.
The figures below come from the routed layout of release 1.6, which the flow of this commit builds, and each table or sentence names its run.
Release 1.6 keeps the outline, the pins and their order, the macro places and the power grid of releases 1.0 to 1.4, so the abstract's boundary is unchanged.
Its placement and wiring are release 1.4's up to detailed routing, and its ECO stage adds three repeaters to the echo_clk tree, which bring the tree's clock transition under the limit (run record Echo clock transition and clock run repeaters).
Its function at the ports is that of releases 1.1 to 1.4 (run records Release 1.2 and Release 1.4).

Views
-----

``make handoff`` builds every view of the routed block into build/handoff/, with a MANIFEST that names the release, the command behind each file and its sha256.
The views of an earlier release are built in a checkout of its commit.
It finishes only when the view checks and the chip trial have passed, and none of the views is committed.
The layout and the netlist are held to the sign-off run and the equivalence target instead.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - checked by
   * - bfe.gds
     - the layout, with the kit's cell and SRAM layouts merged
     - the sign-off run's DRC (main rules) and LVS with the kit's decks
   * - bfe.v
     - the routed netlist without fill cells
     - ``make equivalence EQ_SOURCE=final``, with scan held off
   * - bfe.lef
     - the abstract, as the section Block boundary describes it
     - ``make handoff-lef-check`` and ``make chip-trial``
   * - bfe_slow.lib, bfe_typ.lib, bfe_fast.lib
     - timing models in func mode, one corner each
     - ``make handoff-liberty-check`` and ``make handoff-corners-check``
   * - bfe_shift_slow.lib, bfe_shift_fast.lib
     - timing models in shift mode, slow and fast corner
     - ``make handoff-liberty-check`` and ``make handoff-corners-check``
   * - bfe.spef
     - parasitics of the routed wires at the nominal corner
     - read by every model's session, with no check of its own
   * - bfe_func.sdc, bfe_shift.sdc
     - the constraints of each mode, written out to stand alone
     - ``make handoff-sdc-check``
   * - grade.sdc, clock_ndr.tcl
     - the grade's derates, transition limits and clock-net rule
     - copied from the grade scripts' output
   * - pin_order.txt
     - the pin order by edge, with layer and pin centre
     - ``make handoff-lef-check``, against the abstract
   * - scan_chains.txt
     - the scan chains, flip-flop by flip-flop from scan input to scan output
     - ``make scan-shift NETLIST_STAGE=final``
   * - clock_layers.rpt
     - the layers and widths of the clock nets
     - ``make clock-layers``

The liberty check reads each model back and compares its ports with the netlist's.
The corners check times each mode's models in a top of their own, as a chip would, and requires every clock-to-output and minimum period to fall from the slow to the fast corner.
The typical corner has a func model only, because the shift timing of a chip is closed at the slow and fast corners.

Block boundary
--------------

The die is 2586.24 x 1625.40 um, the core plus 10.08 um on the west and east sides and 11.34 um on the north and south sides.
The pins stand on the four edges by interface, as the plan's Floorplan section gives, in the order of pin_order.txt.

.. list-table:: Pins by edge and layer, pin_order.txt of the routed layout
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - north
     - s_axis, core_clk, core_rst_n, scan_en, scan_mode, scan_in
     - Metal2 (136), scan inputs on Metal4 (32)
   * - south
     - m_axis, scan_out
     - Metal2 (145), scan outputs on Metal4 (32)
   * - west
     - echo_in, echo_clk, echo_rst_n
     - Metal3 (66) and Metal5 (65), alternating to fit the echo gap
   * - east
     - echo_out
     - Metal3 (65) and Metal5 (64)

.. list-table:: Layers over the block
   :header-rows: 1

   * - layer
     - owner over the block
     - in the abstract
   * - Metal1 to Metal5
     - the block
     - obstructed over the whole die except the pin shapes of the layer
   * - TopMetal1
     - the block's supply straps, which are its pins
     - pins only; metal that no pin covers would be obstructed, and this layout has none
   * - TopMetal2
     - the chip
     - free

The obstructions leave each signal pin open on its own layer, so the chip reaches it from beyond the die edge on that layer.
The obstruction abuts the pin on its three inner sides.
The gaps between the supply straps are open in the abstract, and the block has no metal there.
Every signal pin carries the antenna areas of the wiring behind it, so the chip's antenna repair can count them.

``make handoff-lef-check`` holds the abstract to the routed DEF and the pin order.
It fails on a pin whose shapes or layers differ from the DEF's, on an obstruction over a pin of its own layer, on an open spot of Metal1 to Metal5 outside the pins, on TopMetal1 supply metal of the DEF that neither a pin nor an obstruction covers, on anything on TopMetal2 and on a signal pin off the edge, layer or centre that pin_order.txt gives.
Its fault targets close the first VDD pin shape again with an obstruction (``make handoff-lef-obstruction-fault``) and move s_axis_tvalid to Metal3 (``make handoff-lef-check-fault``).
The abstract that the router's own option wrote, with every occupied layer closed over the die, failed the check with all 707 pin shapes under an obstruction.

Power
-----

The supply pins are the block's TopMetal1 straps, which run north to south over the whole core.
Along the west and east edges the grid builder adds short straps that join the rails of the 40 um edge strips, and it splits them between the macros into pieces of 145 um and more.

.. list-table:: Supply pins, final DEF of the routed layout
   :header-rows: 1

   * - net
     - straps over the core
     - width
     - pitch
     - first centre
     - edge pieces
   * - VDD
     - 26
     - 16 um
     - 100.8 um
     - x = 24.96 um
     - 7 at x = 2564.36 um, 4 um wide
   * - VSS
     - 25
     - 16 um
     - 100.8 um
     - x = 75.36 um
     - 7 at x = 10.76 um, 2 um wide, and 7 at x = 2571.20 um, 4 um wide

The chip must join them from TopMetal2 straps that cross them, and the block's static IR drop is counted from those crossings.
The block's figure assumes chip straps of 10 um that run east-west, VDD and VSS in turn every 50.4 um, so each net every 100.8 um, with the first VDD strap at 50.4 um and the first VSS strap at 100.8 um above the block's south edge, each joined to every block strap of its net that it crosses.
At that pitch a strap of each net crosses every piece of the edge straps.
A feed point is the centre of the part that a chip strap and a block strap share, where the grid builder puts its joint, and where a chip strap runs over the end of a block strap that part is narrower than the chip strap.
That gives 430 feed points on VDD and 429 on VSS, which signoff/power_sources.toml lists (written by ``make power-sources`` from the routed DEF).
A chip grid with a wider pitch feeds the block at fewer points, can leave an edge piece unjoined, and must be analysed again.

``make chip-trial`` tries exactly that on the abstract alone.
It reads the technology LEF and bfe.lef, places bfe once at the origin of a die 20 um wider and taller than the block, lays 10 um TopMetal2 straps of both nets at the pitch and offsets above with the grid builder, and joins them to the block's pins with nothing but the builder's connect rule between TopMetal1 and TopMetal2.
The pitch, width and offsets are read from the arguments of the feed point script in the Makefile, and the margin is the trial's own.
The trial fails on a strap off its place, on a block supply pin without a joint, on a joint that lies on no pin of its net or comes within a layer's spacing of an obstruction or of the other net, and on joints that do not pair one to one with the feed points.
Its fault target (``make chip-trial-fault``) runs it on the abstract with the first VDD pin shape closed again.

.. list-table:: Chip trial, make chip-trial on the routed layout
   :header-rows: 1

   * - net
     - chip straps
     - supply pin shapes, all joined
     - joints
     - feed points in power_sources.toml
     - paired
   * - VDD
     - 16
     - 33
     - 430
     - 430
     - 430
   * - VSS
     - 16
     - 39
     - 429
     - 429
     - 429

With chip straps of each net every 201.6 um, the pitch that an earlier layout with 8 um straps at 50.4 um was given, the trial found the two southern VSS edge pieces without a joint.
With feed points only where a chip strap's centre line crosses a block strap, it found a joint at the end of a VDD edge piece that held none.
The grid builder joined the straps to the old abstract's pins as well, through its TopMetal1 obstruction and without a warning, where the trial found 816 joints touching an obstruction.

The requirements allow 2 % static drop per rail and share it out between the levels of a hierarchy.
The block takes half of it and leaves the other half to the chip's grid above the crossings.

.. list-table:: IR-drop budget per rail, at 1.20 V
   :header-rows: 1

   * - level
     - share
     - figure
     - run
   * - block, from the TopMetal2 crossings to the cells
     - 1 % (12 mV)
     - 0.22 % (2.60 mV) on VDD and 0.21 % (2.48 mV) on VSS, typical corner, bench workload
     - whole sign-off run that wrote runs/signoff.csv, fed at the 430 and 429 points of power_sources.toml
   * - chip, from its supplies to the crossings
     - 1 % (12 mV)
     - not analysed here
     -

Clocks
------

core_clk and echo_clk are independent, and no signal crosses between them.
Each has its own tree inside the block, so the chip's tree ends at the block's clock pin and must balance that pin against the insertion delay below.

.. list-table:: Clock pins and periods
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - sinks
   * - core_clk
     - north edge, Metal2, x = 1304.16 um
     - 8.0 ns
     - 40.0 ns
     - 12,547 register and macro clock pins
   * - echo_clk
     - west edge, Metal5, y = 948.78 um
     - 10.0 ns
     - 40.0 ns
     - 260 register clock pins

.. list-table:: Insertion delay from the clock pin, make clock-latency on the routed layout
   :header-rows: 1

   * - clock
     - corner
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - core_clk
     - slow
     - 1.891
     - 2.336
     - 0.444
   * - core_clk
     - typical
     - 1.186
     - 1.517
     - 0.331
   * - core_clk
     - fast
     - 0.794
     - 1.063
     - 0.269
   * - echo_clk
     - slow
     - 1.451
     - 1.784
     - 0.333
   * - echo_clk
     - typical
     - 0.981
     - 1.233
     - 0.253
   * - echo_clk
     - fast
     - 0.702
     - 0.900
     - 0.199

Shift mode reads the same figures, because it uses the same trees.
Both clock checks extract the routed layout as sign-off does, with the kit's resistance for each via cut and the slow and fast corners' wire capacitance scaled by 1.12 and 0.88.
The worst clock transition is 0.374 ns on core_clk and 0.325 ns on echo_clk, both at the slow corner, against the limit of 0.5 ns (make clock-slew).
The echo_clk spread is the difference between the west input stage, the later, and the east output stage.
The table macros' clock pins are fed from higher up the tree than their neighbours (plan, section Clock trees), so a table's clock is among the earliest of the block.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block for assertion and release, so they may come from any source.
The interface specification, section Resets, gives their effect and recovery.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - minimum length
     - wire inside the block
   * - core_rst_n
     - north edge, Metal2
     - 4 core_clk cycles
     - at most 8.0 ns to the first synchronizer stage
   * - echo_rst_n
     - west edge, Metal3
     - 4 echo_clk cycles
     - at most 10.0 ns to the first synchronizer stage

The reset inputs have no hold requirement, since each synchronizer samples either edge at any time.
In shift mode scan_mode holds both synchronized resets inactive.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - s_axis
     - core_clk
     - 3.2 ns
     - 3.2 ns
   * - m_axis
     - core_clk
     - 3.6 ns
     - 3.6 ns
   * - echo_in, echo_out
     - echo_clk
     - 5.0 ns
     - 5.0 ns
   * - scan, and every port in shift mode
     - the port's own clock
     - 50 % of the period
     - 50 % of the period

Delays count from the mean clock arrival at the block's port registers.
Every input of the streams and the echo bus but m_axis_tready goes straight into a flip-flop, and every output comes straight from one, so those budgets do not depend on logic inside the block.
m_axis_tready forms the load enable of the output port registers (m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast) and, through the output buffer's read, reaches the buffer's read index, beat count, free count and credit.
That path is timed against the m_axis budget and met in the release sign-off runs.
scan_en and scan_mode also reach logic inside the block, within their own budget.
Each port expects a driver no stronger than sg13g2_buf_4 and a load of 20 fF.

Parasitics and timing models
----------------------------

The kit's extraction rules hold one nominal model, so bfe.spef is nominal and every model shares its wires.
The sign-off command extracts the layout once and scales the capacitance of every net by 1.12 at its slow corner and by 0.88 at its fast one, with resistance unchanged (its own per-corner SPEFs of this layout differ only in the C_UNIT line).
To repeat that, the chip reads bfe.spef at the slow and fast corners with the same scaling, for example from copies whose C_UNIT line reads 1.12 PF and 0.88 PF.

Each model is written in a session with its corner and mode alone, from the constraints without the driving cell, and must be timed at the chip with propagated clocks and the grade's derates.
Setup and hold arcs then equal the block's flat timing on bfe.spef, and clock-to-output arcs read 4 to 13 ps above it, because the chip derates the block's wires as cells (sample ports of the corners check, make handoff on the routed layout).
The shift models keep the arcs of the functional ports, because the data pins of the scan flip-flops stay timed while scan_en is held at 1.

Scan
----

In shift mode both clocks run at 25 MHz, scan_en and scan_mode are 1, the synchronized resets are held inactive and every memory enable is off.
Each chain runs from scan_in[k] on the north edge to scan_out[k] on the south edge, both on Metal4 at the same x.
scan_chains.txt lists every chain from position 0, the flip-flop next to scan_in[k], to the last, which drives scan_out[k].

.. list-table:: Scan chains, scan_chains.txt of the routed layout
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - scan input
     - scan output
   * - 0
     - echo_clk
     - 260
     - scan_in[0]
     - scan_out[0]
   * - 1 to 31
     - core_clk
     - 404 each
     - scan_in[k]
     - scan_out[k]

A capture cycle is one shift period with scan_en at 0, holding one rising edge of core_clk and, a quarter period later, one of echo_clk (interface specification, section Scan test).
The registers that take the macros' read data capture unknown values and must be masked: read_data of each bank, sin_3 and cos_3 of each table, stage3_tail and stage3_seam of the blender, 576 flip-flops (384 in the derivative).
Every other flip-flop captures a known value, which ``make scan-capture`` compares with the synthesized netlist over 128 random patterns (run record Scan capture).
No ATPG patterns come with the block.

The chip connects each chain to a tester channel of its own, in chain order.
Where it joins chains to save channels, it joins core_clk chains only, because chain 0 shifts on echo_clk and the block has no lockup latches.
The memories have no BIST access from the ports, and their BIST pins are tied off.

Two-lane derivative
-------------------

The two-lane derivative of release 1.3 is handed over from its own build with ``make handoff LANES=2``, which writes the same views into build/lanes2/handoff/ with a MANIFEST that names bfe_lanes2 and release 1.3.
It is an alternative to the four-lane block, not a second engine beside it, and its top module and GDS cell are named ``bfe`` as well, so a chip takes one of the two.
It differs from the four-lane block where this table says, and is the same everywhere else: ports and their edges, pin order, pin layers, supply pins on TopMetal1 straps at the same width and pitch, clocks, modes, constraints, grade, port budgets and the echo latency of two cycles.

.. list-table::
   :header-rows: 1

   * - item
     - four-lane block (release 1.6)
     - derivative bfe_lanes2 (release 1.3)
   * - die
     - 2586.24 x 1625.40 um
     - 2179.20 x 1372.14 um
   * - macros
     - 15 (eight 2P 256x32 banks, four tables, two overlap halves, seam table)
     - 9 (four 2P 512x32 banks, two tables, two overlap halves, seam table)
   * - line interval, 2,048 points
     - 7,408 cycles
     - 14,576 cycles
   * - pin positions
     - input stream over the centre between the macro columns
     - input stream over 1,186 um between the north tables, output stream over the centre; same order and edges
   * - feed points
     - signoff/power_sources.toml
     - signoff/power_sources_lanes2.toml, for the same chip straps (10 um, each net every 100.8 um)
   * - scan chains
     - 32, chain 0 on echo_clk with 260 flip-flops, 404 on core_clk
     - 32, chain 0 on echo_clk with 260 flip-flops, 274 or 275 on core_clk

Known weaknesses
----------------

- bfe.spef does not match the sign-off command's extraction of the same layout (make handoff on the routed layout of release 1.6, against the typical SPEF of the sign-off run that wrote runs/signoff.csv). Summed over every capacitance entry, couplings included, and every resistance entry, it holds 960.6 pF against 934.1 pF, and 4.07 MOhm against 17.68 MOhm. Its resistance is low at the vias: the hand-off extraction reads the layout database, which carries 2 ohm for each cut of Via1 to Via4, where the technology LEF and sign-off give 20 ohm, and the 749,753 such vias in the signal wiring of the final DEF make 13.5 MOhm at 18 ohm each, if each has one cut, of the 13.6 MOhm difference (run record Echo clock transition and clock run repeaters). The clock checks now extract as sign-off does; the hand-off extraction does not yet. The capacitance difference has not been traced.
- The chip trial joins supplies only. No chip router has yet reached the signal pins through the openings in the obstructions, which abut each pin.
- The grid builder places joints through an obstruction without a warning, so only the trial's own checks catch an abstract that closes a supply pin.
- The insertion delays and the abstract's figures belong to this layout, and a new floorplan or strap pattern changes them.
