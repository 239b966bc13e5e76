Integration notes
=================

These notes are for the chip integration of ``bfe``.
The chip carries two engines, one per polarization channel, and the second reuses this database unchanged.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - state
   * - netlist after placement (build/flow/6_place_detail.v)
     - make place
     - available; proved equal to the RTL with scan held off
   * - placed DEF (build/flow/6_place_detail.def)
     - make place
     - available
   * - pin order (build/flow/pin_order.txt)
     - make floorplan
     - available
   * - scan chains (build/flow/scan_chains.txt)
     - make place
     - available
   * - constraints (constraints/bfe.sdc) and grade rules (build/grade/)
     - committed, make grade
     - available
   * - routed DEF, database and netlist (build/flow/final.def, final.v)
     - make final
     - available; the routed netlist is proved equal to the RTL with scan held off
   * - GDS (build/flow/final.gds)
     - make final
     - available; the kit's DRC and LVS decks have not been run on it yet
   * - LEF, Liberty, SPEF, clock-net layer report
     - the hand-off stage
     - open

Every view is rebuilt from the repository by make; none is committed.

Block boundary
--------------

The die is the core plus 10.08 um on the west and east sides and 11.34 um on the north and south sides.
The pins stand on the four edges by interface, as the plan's Floorplan section gives, in the order of the pin order file.
Stream pins are on Metal2, scan pins on Metal4, and echo pins alternate between Metal3 and Metal5 so that they fit the echo gap.
Signals use Metal1 to Metal5 only.
TopMetal2 is free over the whole block for the chip's straps.

Power
-----

The block's supply pins are its TopMetal1 straps, 8 um wide at a pitch of 50.4 um.
The chip must connect them from TopMetal2 straps that cross them, and the static IR drop of the block, 2 % per rail, is counted from those crossings.
The block's figure assumes chip straps that run east-west, VDD and VSS in turn every 100.8 um, so each net every 201.6 um, with the first VDD strap at 100.8 um and the first VSS strap at 201.6 um above the block's south edge, each joined to every block strap of its net that it crosses.
That gives 408 feed points a net, which signoff/power_sources.toml lists (written by ``make power-sources`` from the routed DEF).
A chip grid with a wider pitch feeds the block at fewer points and must be analysed again.
The chip's own drop above TopMetal1 adds to the block's, so the chip's budget must leave the block its share.

Clocks and resets
-----------------

core_clk and echo_clk are independent.
Both resets are asynchronous inputs that the block synchronizes, for assertion and release, so they may come from any source.
Their minimum lengths and recovery are given in the interface specification, section Resets.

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
   * - scan
     - own domain
     - 50 % of the period
     - 50 % of the period

Delays count from the mean clock arrival at the block's port registers.
Every input goes straight into a flip-flop and every output comes straight from one, so the budgets do not depend on logic inside the block.
Each port expects a driver no stronger than sg13g2_buf_4 and a load of 20 fF.

Test
----

In shift mode both clocks run at 25 MHz, scan_en and scan_mode are 1, the synchronized resets are held inactive and every memory enable is off.
Chain 0 is on echo_clk and chains 1 to 31 are on core_clk.
The memories have no BIST access from the ports; their BIST pins are tied off.
