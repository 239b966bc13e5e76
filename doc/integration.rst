Integration notes
=================

These notes are for the chip integration of ``bfe``.
The chip carries two engines, one per polarization channel, and the second reuses this database unchanged.

Views
-----

``make handoff`` builds every view of the routed block into build/handoff/, with a MANIFEST that names the command behind each file and its sha256.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - bfe.gds
     - the layout, with the kit's cell and SRAM layouts merged; passes the kit's DRC (main rules) and LVS decks
   * - bfe.v
     - the routed netlist without fill cells, proved equal to the RTL with scan held off
   * - bfe.lef
     - the abstract: pins as placed, supply pins on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1
   * - bfe_slow.lib, bfe_typ.lib, bfe_fast.lib
     - timing models in the func mode, one corner each
   * - bfe.spef
     - parasitics of the routed wires at the nominal corner
   * - bfe_func.sdc, bfe_shift.sdc
     - the constraints of each mode, written out to stand alone
   * - grade.sdc, clock_ndr.tcl
     - the grade's derates, transition limits and clock-net rule, from the grade scripts
   * - pin_order.txt
     - the pin order, by edge
   * - clock_layers.rpt
     - the clock-net layer and width report

The placed DEF and netlist (build/flow/6_place_detail.*) and the scan chain list (build/flow/scan_chains.txt) are made by ``make place``.

Every view is rebuilt from the repository by make, and none is committed.

Each timing model is written in a session with its corner alone, from constraints without the driving cell, and must be timed at the chip with propagated clocks and the grade's derates.
Setup and hold arcs then equal the block's flat timing, and clock-to-output arcs read 3 to 7 ps above it, because the chip derates the block's wires as cells.
The extraction rules of the kit hold one nominal model, so bfe.spef is nominal and the three models share its wires.
The sign-off command scales that capacitance by 1.12 and 0.88 for its slow and fast corners.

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
With those feed points the block's own drop is 1.57 mV (0.13 %) on the worst rail at the typical corner with the bench workload, as the run record Whole sign-off run on the routed layout gives.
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
