Design review
=============

The plan was reviewed against the requirements before design work started, and again later on a second reading of the plan.
Each finding below was worked through as a concrete case.
The plan and the specification were changed for every finding, and each names the bench run or layout run that covers it.
Bench runs are named by their plusargs (``test=overflow``), and layout runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A forward stage with no shift pending and a peak of 0.49 of full scale takes u = 0.49(1+j), v = -u at twiddle index 256. The difference times the twiddle is 1.386, 39% over full scale. A full-scale load sample deramped by -45 degrees gives 1.40.
     - high
     - Each pass shifts by 0, 1 or 2 bits from the previous pass's peak against 1/4 and 1/2 of full scale, so every result stays below 0.71 of full scale. The load pass always shifts by one bit. The exponent field is 7 bits.
     - bench ``test=overflow`` (step line, full-scale 45-degree samples, full-scale tone, bit for bit); the model asserts that no result leaves 16 bits
   * - 2
     - Line j's output pass issues its last read at cycle T and line j+1's load starts at T+1. Swapping the active registers then would scale j's last samples with j+1's shift and store j+1's exponent and flags with j's tail.
     - high
     - Every operation carries its own pass's shift, exponent, tail length, flags, parity and beat index down the lanes and the blender.
     - bench ``test=back_to_back``
   * - 3
     - A line configured for L = 2,040 arrives with 512 beats. The 512th beat sits where a header is expected and the input hangs. A line one beat short shifts every later line by one beat without a flag. A core reset mid-packet leaves the rest to be read as headers.
     - high
     - Every packet ends with TLAST. A load pass ends at L samples or at TLAST and fills with zeros. Extra beats and beats that do not decode as a header are discarded up to TLAST and flagged.
     - bench ``test=framing``, ``test=reset_core``
   * - 4
     - A seam packet taken during line n's forward transform overwrites the weights that line n blends with about 6,000 cycles later, and during an output pass its writes meet the blender's reads on the single port.
     - medium
     - The decoder holds a seam packet while a line is between its start and the end of its head blend. The packet applies from the next blend on.
     - bench ``test=seam``
   * - 5
     - With N = 2048 and M = 6 a line must output 510.5 beats, and the next head needs tail samples from two store words in one cycle.
     - medium
     - L and M must be multiples of 4. Another value is a malformed configuration, discarded and flagged. The seam uses the earlier line's M.
     - bench ``test=malformed``
   * - 6
     - An edge flip-flop drives a bank's B_DIN directly. At the fast corner its clock-to-output of 0.16 ns is short of the kit's 0.40 ns hold requirement, and at the slow corner 0.37 ns against 1.03 ns. About 820 macro inputs are affected.
     - medium
     - Hold delay cells at the macro pins, closed at the slow corner first and counted in the cell budget. Table read margin comes from a later clock on the capture flip-flops, never from an earlier macro clock.
     - placement run record, hold at every macro input at the slow and fast corners
   * - 7
     - The first sketch put 92,000 of 101,000 cells between the bank columns, 75% of that region, while the average met 62%.
     - medium
     - Tables, seam and overlap macros moved into the bank columns. The center holds only logic, and the floorplan check reports utilization for each region.
     - placement run record and the floorplan check
   * - 8
     - With 2 lanes the two-port 512x32 bank reads in 6.62 ns at the slow corner, 7.28 ns with the late derate, which leaves 0.17 ns before clock effects. The macro is 685 x 220 um.
     - medium
     - The 2-lane banks take the same late capture clock as the tables. A trial placement with timing comes first if 2 lanes are chosen.
     - not needed: the first synthesis count keeps 4 lanes (see the plan, section Sizing)
   * - 9
     - The read side was one clock edge short, 8 cycles of read-to-write where 9 are needed.
     - low
     - Read-to-write is 9 cycles, which leaves one of the 10 allowed.
     - exhaustive addressing test (``make test-addressing``)
   * - 10
     - Each bank has 372 signal pins, about 250 of them tied.
     - low
     - Tie cells are counted in the cell budget.
     - synthesis cell count
   * - 11
     - A core reset mid-line leaves the receiver without TLAST.
     - low
     - m_axis_tuser carries a start-of-line bit.
     - bench ``test=reset_core``
   * - 12
     - A first line while a tail is held, or a later line with no tail held after a core reset, has no defined blend.
     - low
     - The tail is dropped, or the line is output unblended, and both are flagged.
     - bench ``test=reset_core``, ``test=lengths``
   * - 13
     - Scan shifting would write random data into every macro.
     - low
     - Every memory enable is forced off while scan_mode is 1.
     - scan shift simulation (make scan-shift), which also watches every macro's memory enable at every macro clock edge while shifting
   * - 14
     - A port path through logic would make the port budgets depend on placement.
     - low
     - Every input port of the streams and the echo bus goes straight into a flip-flop, except m_axis_tready, which enables the output port registers and the output buffer's read, and every output port comes straight from one, placed at the pins.
     - placement run record, port paths
   * - 15
     - The inverse transform, bit-reversed in and natural out, needs twiddles in bit-reversed group order.
     - low
     - The plan gives the twiddle index of each inverse stage, and cos 0 is stored as 32,767.
     - model self-test and bench ``test=lengths``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Two bursts of one range bin with N = 1024 and N = 2048, constant amplitude A and zero phases. Neither transform divides by N, so the tail stands for 1024 A and the head for 2048 A, and the blend fades between two scales.
     - high
     - The block exponent starts at -log2 N, so a sample's value is its 16-bit part times 2^exponent at every N.
     - bench ``test=lengths``
   * - 17
     - The engine is idle. Configuration A, a seam packet and A's data arrive in that order. Starting line A at its configuration holds the seam packet in front of A's data, and the input hangs.
     - high
     - A line starts only when the first beat of its data packet is at the input. Until then a seam packet is written at once and a newer configuration replaces the waiting one.
     - bench ``test=seam``
   * - 18
     - core_rst_n falls 1 ns before a core_clk edge while m_axis_tvalid is 1. An asynchronous clear drops tvalid inside the compressor's setup window, and s_axis_tready falls too late for the corner-turn buffer.
     - high
     - Both edges of each reset pass through the two-stage synchronizer, so every port changes only after a clock edge. The minimum reset length counts the synchronizer.
     - bench ``test=reset_core``, ``test=reset_both``; the four-state reset check (make reset-x, make reset-x-netlist); recovery and removal in sign-off timing
   * - 19
     - Bursts 1, 2 and 3 of one range bin. Burst 2's configuration has an illegal M and is dropped with its data. Burst 3 is not first and a tail is held, so it is blended with burst 1's tail.
     - medium
     - Any discarded input sets a dropped mark. The next line that starts discards the held tail, is output unblended and carries the dropped and seam break flags.
     - bench ``test=malformed``
   * - 20
     - After a core reset no seam packet is sent and lines use M = 64. Weight i from a 256-entry ramp falls only to 0.75 and then steps to 0.
     - medium
     - Seam sample i uses weight i. Until a seam packet is written, the blender generates the ramp over M samples from a step in the line configuration.
     - bench ``test=lengths``

Closure review
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - Global routing of the layout of commit d23d9f0, at a reserve of 0.3 on Metal2 and Metal3 and 0.15 above, overflows by 739 tracks at the west overlap channel's mouth, the west edge strip and the bank channel mouths, so it no longer predicts detailed routing and leaves no room for an ECO.
     - medium
     - The seam table moves to the east column with a channel of its own, the middle of each bank channel has no rows, the edge strips are 40 um and the straps 16 um at 100.8 um. The plan derives the reserve, and the global route stage stops on any overflow at it.
     - run record Routing reserve; the global route stage of ``make final``
   * - 22
     - The kit's extra DRC rules never ran on the layout, and the requirements allow no waiver on IHP.
     - medium
     - A second sign-off configuration runs the decks with the extra rules on a copy of the layout.
     - run record Extra DRC rules (the layouts of commits 9373e05 and fd8188d, and the release layout)
   * - 23
     - A stuck memory enable, a read enable stuck at 1 and an inverted gated clock change nothing at the ports, and bit 3 of the decoder's beat counter is never read, so four mutants survive the bench.
     - low
     - The specification states the memory access rule. Bound checks hold every macro enable to it and every gated clock to core_clk, each with a fault target, and an equivalence proof shows the beat counter mutant equal to the design at the blender.
     - run record Coverage and mutants; ``make bench-internal``, ``make beat-count-equivalence`` and their fault targets
   * - 24
     - A clock trunk steps two Metal5 tracks beside the rail via stack under a TopMetal1 strap, and the router draws the step's corner at the default width to keep its spacing, so the clock-net layer check misses by 0.76 um of narrow wire.
     - low
     - The ECO stage closes each narrow trunk piece away from the pins to routing and routes its net again, until none is left.
     - run record Clock trunk step beside a strap's via stack; ``make clock-layers``

Release 1.1 review
------------------

The change of release 1.1 (a seam packet of the header alone no longer sets the dropped mark) was reviewed against the specification and the RTL patch by reading and by simulation of the patched RTL.
The patched RTL did what the new text asks in every case worked through: the packet held in the head-blend window, taken around a line start, next to a line configuration, around a core reset, before the first complete seam packet, and followed by a line marked first.
The findings below are in the model, the cases and the text.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - Line 0 marked first, a complete seam packet, line 1, a seam packet of the header alone, line 2. The released model expects line 2 dropped and unblended (m_axis_tuser 0x3082), while the patched RTL blends it (0x0482), so the bench fails on the patched RTL.
     - medium
     - The change alters the model with the RTL, and the cases are generated again from it (release 1.1 as a patch, since release 1.2 in the sources).
     - ``make cases-check``; the bench
   * - 26
     - No released case holds a seam packet of the header alone, so the bench passes with and without the change, also on a netlist without the ECO's edit.
     - medium
     - The patch adds directed sequences with such packets to the case ``seam``.
     - bench ``test=seam`` on the patched RTL and, in the sign-off run of release 1.1, on the ECO's netlist
   * - 27
     - A seam packet of the header alone has its s_axis_tlast on beat 0, so the row "s_axis_tlast not on beat 32" and the new row give it opposite outcomes.
     - low
     - The row names beats 1 to 31 and beats after 32.
     - Interface, section Malformed input
   * - 28
     - A packet of the header alone followed by a complete seam packet, by a line marked first, or after a line marked last: the sentence "the next line keeps the held tail and blends it with the default ramp" holds in none of these, while the RTL and the patched model agree.
     - low
     - The text says that the next line is blended as if the packet had not come, with the default ramp unless a complete seam packet is written first, and that the rules for a line marked first, no held tail and a dropped mark still apply.
     - Interface, section Seam packets; bench ``test=seam``
   * - 29
     - A core reset just before the last weight beat of a seam packet, whose data reads as a seam header with s_axis_tuser at 1. That rest is now taken as a packet of the header alone without a dropped flag, where release 1.0 flagged it. The same was already true of rests that read as a line configuration or a whole seam packet.
     - low
     - No RTL change can tell a cut packet from a whole one after a reset. The text states the exception and advises s_axis_tuser at 0 after a packet's first beat.
     - Interface, section Resets; simulated in the review only

Power changes of release 1.2
----------------------------

The clock gates and the table read skip of release 1.2 were reviewed against the specification and the plan by reading the RTL and by simulation.
The clock gating faults were worked through every gate: an enable that misses the first or last cycle of its group, a gated register that a reset or a mode change must clear, scan shift through gated flops, enable timing and unknown enables, and macro read data used after its enable has dropped.
The release 1.1 RTL and the changed RTL ran side by side on the sign-off cases and on random traffic with core resets (7.2 million cycles at four lanes and two), and every port output matched in every cycle.
No functional fault was found, and the findings below are in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - Case seam, lane 0: table_read[0] is 1 with table index 310, the word of the table's last read, and the macro enable stays 0 in the next cycle. The table row of the section Memory access named table_read[l] alone as the read request, so a requested read made no access, and the new access check held the design to a rule that the text did not state.
     - low
     - The row names the skip, and a sentence says that a skipped read takes the word that the capture registers still hold.
     - Interface, section Memory access; ``make bench-internal`` (table access and table word checks), ``make memory-enable-fault MEMORY_FAULT=table_repeat``, ``make table-word-fault``
   * - 31
     - The plan's section on the sin/cos table did not describe the kept word or the skipped read.
     - low
     - The plan's section Power states both.
     - Plan, section Power
   * - 32
     - The table fill's gate is enabled by the synchronized core reset as well as by the rotation, so that simulations that start in reset clock in the reset values. That adds a load to the reset net, whose recovery paths are among the slowest at the slow corner.
     - low
     - None needed in the RTL. The enable is a setup path of the gate and is timed with the rest.
     - sign-off slack


Two-lane derivative
-------------------

The plan's section on the two-lane derivative was reviewed against the requirements by reading the plan alone, with the kit's memory and cell views for the figures.
The memory map was enumerated for N = 512, 1024 and 2048 at two lanes: every cycle's operands lie in distinct banks in every pass, each pass is a permutation, and no bank reads and writes one row in one cycle for write offsets of 8 to 10 cycles.
The area, the bank channels, the write port, the echo crossing and the scan chains were recomputed and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - The bank read from A_CLK to A_DOUT takes 6.585 ns in the slow Liberty at 0.107 ns clock transition, 7.260 ns with the late derate of 1.1025, and the scan capture flip-flop needs 0.341 ns of setup, which leaves +0.149 ns with ideal clocks, below the layout stages' setup target of 0.2 ns. The table read, with 0.30 ns with ideal clocks, lost 0.23 ns after routing in a sign-off trial of the four-lane block, and the table clock step after routing may refuse a macro whose earlier feed would widen the tree's spread. A bank that lags its capture registers after routing would fail.
     - high
     - The clock tree stage gives each bank a clock buffer of its own, fed from the lowest net up its branch that puts the bank's clock pins 0.2 ns ahead of its earliest capture register, before timing repair and routing. The step after routing brings a bank forward again where it lags, like a table. A bank read that still misses after the ECO stage is listed in signoff/pending with its figure.
     - Plan, section Two-lane derivative; run record Two-lane derivative (bank read paths after placement, clock tree and routing); sign-off slack of bfe_lanes2
   * - 34
     - The east column's heights, 118.78 + 71.82 + 64.36 + 56.70 + 2 x 219.77 + 102.06 + 86.94 + 215.84 + 191.34 um, come to 1,347.38 um, 2.08 um short of the core, and the bank height 311.66 um is off the row grid.
     - low
     - The banks stand on the next whole row above the east stack, and the seam channel takes the rest. The plan gives the heights of the layout's floorplan report.
     - Plan, section Two-lane derivative; ``make floorplan-check LANES=2`` (bank pairs, echo gap)
   * - 35
     - The 40 um strips between the core edge and the columns were justified by the table write nets between the two tables of a column, and the derivative has one table a column.
     - low
     - The strips are kept: they carry the wires between the rows above and below each bank pair, which the columns' logic uses, and the echo regions at the edges. The plan states that reason.
     - Plan, section Two-lane derivative
   * - 36
     - With two lanes lane 0 takes samples 0 and 2 of a beat and lane 1 samples 1 and 3, so the four-lane pin order (samples 0 to 3 from west to east) makes 64 nets of each stream cross about half its span.
     - low
     - None. The derivative keeps the four-lane block's pin order on the same edges, so that the chip's stream wiring serves either block. The crossing runs from the port registers at the pins to the lanes within a full cycle.
     - ``make floorplan-check LANES=2`` (pin order); sign-off slack of bfe_lanes2
   * - 37
     - Figures of the plan: the die is 2,990,167 um2 (not 2,990,127), the seam table is 784.48 um wide like the overlap halves, the derivative's synthesis count differed between two sections, and the cell ceiling of 125,000 was named as the specification's without its source.
     - low
     - The figures are corrected, the sizing section names the derivative's first synthesis, and the ceiling is named as the limit of the derivative's limits file.
     - Plan, section Two-lane derivative
