Routing reserve
===============

Global routing of the layout of commit d23d9f0 ran with a reserve of 0.1 on Metal2 and none on Metal3 to Metal5.
Detailed routing was clean, but global routing no longer predicted it, and the block had no room left for an ECO or a derivative.
The floorplan and the grid were redesigned inside the locked outline until global routing ended without overflow at the reserve that the plan then derived: 0.30 on Metal2 and Metal3 and 0.15 on Metal4 and Metal5.
Every attempt was judged by a global route of the placed design with its clock trees, held to the design's tracks, at that reserve.
From release 1.2 on, the reserve on Metal3 is 0.25, of which 0.05 is for ECOs (run record Release 1.2, and the design plan, section Floorplan).

The figure of 19.5 % off the tracks
-----------------------------------

The router reports the share of routed wire length whose centre line lies between the tracks that the design defines.
The first detailed routes of the development database reported 19.7 %, and routing.rst quoted 19.5 %.
Their global route had ended with overflow, and the global router then gives the upper layers closer tracks as a last resort, so that the detailed router laid about a fifth of the wire between tracks.
Such wire uses spacing that the track plan does not offer, it leaves nothing for an ECO, and it shows that the global route was overfull while its table read zero.
The routes of the flow of commit d23d9f0 reported 0.1 %, and so do the routes of this flow.
The global route stage now forbids those closer tracks and runs to its end, so that its congestion report is complete and any overflow stops the flow.

Cause
-----

The congestion map of the d23d9f0 layout at the planned reserve (runs/bfe_congestion_before.png, 739 tracks of overflow) had three places.

.. image:: bfe_congestion_before.png
   :width: 600

- The mouth of the west overlap channel, 449 tracks. The seam table faced the low overlap half across a channel of 71.8 um, so about 280 live pins of two macros of 784 um left through one mouth.
- The west edge strip beside the upper bank pair, 206 tracks, mostly the table write nets, the seam write nets and the scan enable and reset nets of the echo registers.
- The bank channel mouths, 82 tracks. Lane logic had spread into the bank channels: in one trial about four fifths of a channel's cells were lane, crossbar and table fill cells, whose wires all left through the mouth.

Fixes
-----

Each trial below was a flow run through the clock trees in a folder of its own, then a global route at the planned reserve.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (tracks)
   * - before
     - layout of commit d23d9f0
     - 739
   * - A
     - seam table to the east column with its own channel under the lowest bank; the bank channels take what the core height leaves (98.28 um)
     - 440
   * - B
     - A, and TopMetal1 straps of 16 um at 100.8 um, half the rail via stacks
     - 402
   * - C
     - B, and edge strips of 40 um
     - 384
   * - D
     - C without the partial blockages at the bank channel mouths
     - 297
   * - E, F
     - C with a partial blockage over each whole bank channel, 60 % and 50 %
     - 13,752 and 12,494
   * - G
     - D, and no rows in the middle 35 um of each bank channel
     - 0 (also 0 at 0.35 and 0.2)
   * - H
     - D with 20 um without rows
     - 10
   * - L
     - G, and the capture flip-flops held at their macro pins through global placement
     - 1
   * - N
     - L, and the strap offset chosen away from the bank channel mouths
     - 37
   * - O
     - N, and the echo gap 7.56 um lower, which gives each bank channel 102.06 um
     - 0 (1 at a reserve 0.05 higher on every layer)
   * - Q (kept)
     - O, and the setup margin of 0.2 ns
     - 0 (not run at a higher reserve)
   * - R
     - Q, with the strap offset measured to the strap's centre line
     - 0 (also 0 at a reserve 0.05 higher on every layer)
   * - S
     - R, with the wider hold margin at the input port registers too and a transition margin of 30 %
     - 30

Moving the seam table took the two-sided overlap channel away, and it freed the west column, whose overlap channel is now 151 um.
The edge strips of 40 um removed the vertical overflow along the die edges.
The partial blockages of the mouths had pushed the lane logic deeper into the channels instead of keeping it out, and the E and F runs show that a partial blockage over a whole channel wrecks placement.
Taking the rows out of the middle of each bank channel kept the lane logic out: the channels then held about 10,600 um2 of cells each, nearly all of them the banks' own.

Layout G met the reserve but missed sign-off timing: its slack check gave -0.115 ns of setup at a bank read, whose capture flip-flop the placer had put 1 mm from the macro, and -0.006 ns of hold at the seam table's inputs.
Trials J and K held the capture flip-flops in placement regions in front of the macros and overflowed by over 7,000 tracks, because the placer takes a region's area from every other cell.
L holds them at their pins through global placement instead, and adds the hold and load margins of the plan's section Clock trees.
In L and N the remaining overflow stood in one column of gcells at the east bank channel mouths, first under a TopMetal1 strap whose via stacks took horizontal tracks there.
N to Q chose the strap offset that was meant to keep the straps farthest from the mouths, but measured it to a strap's edge instead of its centre line, and the offset of 14.88 um still leaves a strap over the east mouths.
O gives the mouths 3.78 um more and widens the echo regions from 300 to 360 um to keep their area.
Its sign-off slack check failed one check: a core reset recovery at a table's write enable, -0.176 ns, where the layout stages read +0.058 ns on a chain of 35 buffers.
Q repairs setup to a margin of 0.2 ns, which rebuilt that reset tree (+2.26 ns in the layout stages), and its slack and electrical checks passed with +0.138 ns of setup and +0.051 ns of hold.
R corrected the offset (23.04 um, 6.03 um between a strap and the nearest mouth) and still routed without overflow, but its slack check failed hold at eleven echo input registers by up to 0.023 ns at the fast corner, where the layout stages read +0.1 ns, and its electrical check found two transitions of 1.25 ns against 1.2 ns.
S gave the input port registers the macros' wider hold margin and raised the transition margin to 30 %, and its global route overflowed by 30 tracks along the edge strips.
The margins of this layout move by a few hundredths of a nanosecond and a few tracks from one well-founded change to the next, so Q is kept, as the layout that met the reserve and passed sign-off's slack and electrical checks.
Its strap offset is now a plain setting, and the strap over the east mouths is listed as an open point.

After
-----

.. image:: bfe_congestion.png
   :width: 600

The congestion map of the kept layout at the planned reserve has no overflow (runs/bfe_congestion.png).
Both maps were drawn by scripts/congestion_map.py from the global router's congestion report (make congestion-map for the flow's own stage).
