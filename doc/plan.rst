Design plan
===========

KORSOR-BFE is the ScanSAR and TOPS burst focusing engine of an on-board SAR processor.
One block, ``bfe``, focuses one azimuth line at a time: a deramp, a forward transform, a focus multiply, an inverse transform and a reramp, followed by a seam blend with the previous burst of the same range bin.
It is hardened as one flat level on IHP SG13G2, with core_clk at 125 MHz at the aged slow corner.
The ports, packet formats and flags are given in the interface specification.
This document gives the processing, the numerics and the implementation plan.

Line processing
---------------

A line of N samples (N = 512, 1024 or 2048) is held in the working memory, eight two-port banks of 256 words.
It is processed in place by a fixed sequence of passes.

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - work per cycle with 4 lanes
     - writes
     - cycles
   * - load and deramp
     - input beats
     - four complex multiplies
     - natural order
     - N/4
   * - forward transform, stage s = 1 to log2 N
     - natural order
     - four radix-2 butterflies
     - in place
     - N/8 a stage
   * - focus
     - bit-reversed order
     - four complex multiplies
     - in place
     - N/4
   * - inverse transform, stage s = 1 to log2 N
     - bit-reversed storage
     - four radix-2 butterflies
     - in place
     - N/8 a stage
   * - reramp, blend and output
     - natural order
     - four complex multiplies, one output beat
     - output stream
     - N/4

Between two passes the engine waits for the read-to-write pipeline to drain, a bubble of 10 cycles.
There is no bubble between a line's output pass and the next line's load pass.
With 2 log2 N + 3 passes and 2 log2 N + 2 bubbles, the line interval without stalls is

.. list-table::
   :header-rows: 1

   * - N
     - 4 lanes
     - 2 lanes
   * - 512
     - 1,736
     - 3,272
   * - 1024
     - 3,548
     - 6,876
   * - 2048
     - 7,408
     - 14,576

Both limits of the requirements (7,500 cycles with 4 lanes, 15,000 with 2) hold at N = 2048 with 92 and 424 cycles to spare.
The load pass always writes N samples, so zero padding costs the same as data.

Numerics
--------

Samples are 16+16 bit two's complement everywhere in the working memory, full scale 2^15.
All products are exact and are rounded once, half up: a value p shifted right by r bits becomes (p + 2^(r-1)) >> r with an arithmetic shift, and p itself for r = 0.

Sin/cos table
~~~~~~~~~~~~~

Each lane has a table of 512 words, word r holding C_r in bits [15:0] and S_r in bits [31:16].
They are computed after every core reset by a CORDIC in rotation mode, for k = 0 to 256:

* x = 326016437, y = 0, z = k * 2^21, all as 32-bit two's complement;
* for i = 0 to 19: if z >= 0 then (x, y, z) = (x - (y >> i), y + (x >> i), z - A_i), else (x, y, z) = (x + (y >> i), y - (x >> i), z + A_i), with arithmetic shifts and z wrapping at 32 bits;
* C_k = clamp((x * 32767 + 2^28) >> 29) and S_k = clamp((y * 32767 + 2^28) >> 29), where clamp limits to -32767 .. 32767;
* word k = (C_k, S_k), and for k >= 1 word 512 - k = (S_k, C_k).

A_i is round(atan(2^-i) / (2 pi) * 2^32): 536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838, 5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861, 10430, 5215, 2608, 1304.
The start value 326016437 is the CORDIC gain of 20 iterations times 2^29.
Word 0 is (32767, 0) and word 256 is (23170, 23170); no entry is more than 0.56 LSB from 32767 cos and 32767 sin.

A phase index p of 11 bits (2048 steps a turn) gives the twiddle (c, s) by quadrant folding, with q = p[10:9] and r = p[8:0]:

.. list-table::
   :header-rows: 1

   * - q
     - c
     - s
   * - 0
     - C_r
     - S_r
   * - 1
     - -S_r
     - C_r
   * - 2
     - -C_r
     - -S_r
   * - 3
     - S_r
     - -C_r

Phase generation
~~~~~~~~~~~~~~~~

A phase is a 32-bit unsigned quantity in units of 2^-32 turn, wrapping modulo 2^32.
Each phase function of the line configuration is a quadratic given by its value, first difference (step) and second difference (acceleration) at its starting point.
For a phase, step and acceleration (P, D, A), sample n of the sequence has the phase

    phi(n) = P + n D + A n (n - 1) / 2  (mod 2^32).

The table index is p = ((phi + 2^20) mod 2^32) >> 21.

* Deramp: sample n = 0 to N-1 of the load pass uses the deramp (P, D, A).
* Focus: frequency k = 0 to N/2 - 1 uses the focus (P, D, A) at k = 0 with n = k.
  Frequency k = N/2 to N-1, the signed frequency k - N, uses the focus phase and step at -N/2 and the same acceleration, with n = k - N/2.
* Reramp: sample n = 0 to N-1 of the output pass uses the reramp (P, D, A).

Each lane's phase generator runs the recurrence for its own samples, n = lanes * m + lane, so it steps by the number of lanes.

Rotation
~~~~~~~~

A phase pass multiplies sample x = (a, b) by the twiddle (c, s) of its phase index and shifts right by r:

    re = round((a c - b s) / 2^(15 + r)),  im = round((a s + b c) / 2^(15 + r)).

The load pass uses r = 1.
The focus and reramp passes use the shift r chosen by the previous pass's peak.

Butterfly
~~~~~~~~~

Both transforms use a decimation-in-frequency butterfly, difference then multiply.
For operands u and v, a twiddle (c, s) and a shift r:

    u' = round((u + v) / 2^r),  v' = round(((u - v) (c + j s)) / 2^(15 + r)),

each part rounded on its own; u + v and u - v are 17-bit values.

Forward stage with span h (h = N/2, N/4, ... 1) takes the pairs (j, j + h) with bit log2 h of j clear.
Its twiddle index is p = -(t * 1024 / h) mod 2048 with t = j mod h.
The result is the transform in bit-reversed order: address a holds frequency bitrev(a).

Inverse stage with span h (h = 1, 2, ... N/2) takes the pairs (i, i + h) with bit log2 h of i clear.
With g = i >> (log2 h + 1) and H = N / (2h), its twiddle index is p = bitrev_H(g) * 2048 h / N, where bitrev_H reverses the low log2 H bits.
The conjugated twiddles and the reversed group order give natural order out of bit-reversed order in.

The focus pass reads frequency k from address bitrev(k) in the order k = 0, 1, ... N-1, so that each lane's phase generator steps k in order.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each pass records its peak, the largest magnitude of any real or imaginary part that it writes, where -32768 counts as 32768.
The next pass shifts by r = 0 if the peak is below 8192, r = 1 if it is below 16384, and r = 2 otherwise.
A butterfly grows a part by at most 2.83 times and a rotation by at most 1.42 times, so every result stays below 0.71 of full scale and nothing saturates.
The load pass, which has no peak before it, always shifts by 1.
The reramp pass's peak is not used.

The block exponent of a line starts at -log2 N, which accounts for the inverse transform's missing 1/N, and counts every shift: 1 for the load pass and r for each transform stage, the focus pass and the reramp pass.
It lies between -10 and 38 and is carried as a 7-bit signed value.
A sample's value is its 16-bit part times 2^exponent, on the scale of the input samples, so lines of different N blend at the same scale.
Storing cos 0 as 32,767 costs up to 2^-15 of gain for each rotation, at most 0.08% over a line.

Blending
~~~~~~~~

The held tail and the blend are described in the interface specification, section Blending.
The weight of seam sample i is entry i of the seam table, or the default ramp.

Reference model
---------------

The reference model in model/ follows this section bit for bit and writes the testbench's stimulus and expected output.

Passes and addressing
---------------------

Sample address a is held in bank b(a) at row a >> 3, where b(a) is the exclusive OR of the three-bit groups of a (bits 2:0, 5:3, 8:6 and 10:9).
With two lanes the groups are two bits wide, there are four banks of 512 words, and the row is a >> 2.
The mapping does not depend on N, so a change of N between lines needs no reordering.

Address bit p moves the bank along direction p mod 3, so any three address bits whose positions differ mod 3 reach all eight banks.
The load and output passes take samples 4m to 4m+3 in cycle m, which differ in bits 0 and 1.
The focus pass takes frequencies 4m to 4m+3 from addresses bitrev(k), which differ in the two top bits.
In a transform stage of span h = 2^s, cycle m carries four butterflies (j, j+h).
The lane number fills the two bits of positions 0 to 2 other than s mod 3.
For s >= 3 the remaining bit of that group comes from the lowest bit of m, and the bits above from the rest of m in order.
So the eight operands of a cycle fill the eight banks once, and a stage takes N/8 cycles.

Write addresses are generated again from the operation 7 cycles after its read rather than stored.
The write is registered at the bank edge 9 cycles after the read address in every pass, and each address is read once and written once in a pass.
So no bank reads and writes one row in one cycle within a pass, and the 10-cycle bubble covers the change of pass.
The exhaustive addressing test (make test-addressing) checks this for every pass, length and lane count, across every change of N at the output-to-load boundary, with random input and credit stalls.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - address generator register
   * - 1
     - read address and enables registered at the bank edge
   * - 2
     - bank samples the address
   * - 3
     - read data captured by flip-flops at the bank pins
   * - 4
     - read crossbar, operands registered at the lane
   * - 5
     - sum and difference (bypassed on the phase passes)
   * - 6, 7
     - complex multiplier in two stages
   * - 8
     - scaling, rounding and peak detection
   * - 9
     - write crossbar, data registered at the bank edge, sampled by the bank at the next edge

Every transform and phase operation carries its pass's shift down the lane.
The output pass takes a copy of its line's controls (exponent, tail length, flags, ramp step, parity) at its first read, and the copy holds until the next line's output pass.
The next line's load pass follows with no bubble and changes the active registers while the last beats of a line are still in flight, and the copy keeps them apart.
A line starts (cfg_take) in the cycle of the previous line's last output read, and no earlier than the third cycle of its cfg_valid.
Each lane keeps two sticky flags for its results, at or above 8192 and at or above 16384, which give the next pass's shift.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - sinks
   * - core_clk
     - 8.0 ns
     - 40.0 ns
     - every register but the echo stages
   * - echo_clk
     - 10.0 ns
     - 40.0 ns
     - the two echo register stages and their reset synchronizer

The clocks are asynchronous to each other and no signal crosses between them.
Each reset input passes through a two-stage synchronizer of its own domain, for assertion as well as release, so that every port of the domain changes only after a rising edge of its clock.
The synchronized reset clears the domain's control registers through their asynchronous clear pins.
Its assertion and release are therefore timed as recovery and removal against the domain's clock.
The minimum reset length of four cycles covers the two synchronizer stages and one cycle of clear.
In shift mode scan_mode holds both synchronized resets inactive.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree, built after placement from its port, core_clk from the north edge and echo_clk from the west edge.
The macros' clock pins are sinks of the core_clk tree beside the flip-flops.
A leaf drives at most 8 sinks, the fanout limit of the kit's Liberty, and the builder is given a skew bound of 0.1 ns and a sink transition of 0.2 ns, well inside the limits of 0.6 ns and 0.5 ns.
A net that drives only tree buffers and clock gates is above the leaf level.
It gets the grade's clock rule (0.40 um width and 0.42 um spacing) and is routed on Metal4 and Metal5 only, while the leaf nets use Metal2 to Metal5 at the default width.
Where a trunk steps between Metal5 tracks beside a strap's rail via stack, the router can narrow the step to the default width to keep its spacing to the stack.
The ECO stage finds such pieces away from the pins, closes each to routing on its layer and routes the net again until none is left (run record Clock trunk step beside a strap's via stack).
The echo registers stand at the west and the east edge, so the builder puts the echo root mid-core, about 1,300 um from the echo_clk pin and from the branches on either side.
In release 1.4 that root's net read 0.518 ns of transition at its far west branches at the slow corner, over the 0.5 ns limit (run record Echo clock transition and clock run repeaters).
The ECO stage therefore gives each run of the echo tree above the registers that reaches farther than 700 um from its driver to a load a repeater, an sg13g2_buf_16 asked for halfway to the farthest load on its side and legalized to the nearest free rows, and routes the new nets with the clock rule.
Release 1.6 has three, on the pin's net and on both sides of the root.
The core_clk tree, whose runs reach up to 1,272 um with 0.37 ns at most, and the derivative's echo tree, with 0.34 ns at most, keep their trees as built.
The constraints are read again once the tree is built, with propagated clocks, so that the port budgets count from the real clock arrival, and timing is then repaired.

Every register keeps its cell and place once the tree is built (do-not-touch), because timing repair after the tree upsized registers in the bank channels, the legalizer moved them up to 110 um from their leaf buffers, and they became the tree's latest sinks by 0.2 ns with a clock transition of 0.41 ns at the typical corner.
Synthesis gives each enable one clock gate, however far apart its registers are placed, and the placer puts the gate beside its enable logic, in release 1.2's first layout on average 210 um from the centre of its registers.
A gate's registers can lie far apart: a blender stage stands at both overlap stores, 2 mm apart.
Detailed placement therefore splits the registers of each gate into groups by their legal places, each within 200 um of its running centre, and gives every group its own copy of the gate on the same clock, enable and test enable.
A group of fewer than 4 registers joins the nearest other group of its gate if that lies within 400 um.
Each gate is placed at the register nearest its group's centre, because a centre can fall on a macro's halo, from where legalization moved one gate 140 um away.
Only the last one or two tree levels then run behind a gate, and the tree balances the gated branches against the free ones.
The sign-off command's equivalence checks read the copies as they are, and the project's own equivalence run folds each copy into its original once its clock, enable and test enable are shown to reach the original's nets through buffers.
The copies cost clock power, because the part of the tree that always runs reaches every copy, while a wider group lengthens the branch behind its gate, which many gates open in nearly every cycle.
The reach of 200 um follows the registers' spread: before the copies are made, the median over gates of each gate's median register distance from its register centre is 196 um.
In release 1.4 the 111 gates become 340, every register lies within 374 um of its gate and the clock tree takes 14.5 mW, against 695 gates and 18.8 mW at a reach of 100 um in release 1.2 and 13.9 mW with the gates beside their enable logic.
At 250 um the clock tree took 15.3 mW, and a bank's capture registers 505 um from their gate got a clock transition of 0.66 ns (run record Release 1.4).
Moving each gate to the centre of all its registers was tried first: global routing overflowed by 10 tracks, because each gate's enable net grew by about 200 um.

A sin/cos table's read takes 7.1 ns of the 8.0 ns cycle at the slow corner with the late derates, and its data goes straight into capture registers at the macro pins.
Those registers now hang below the table's capture gate, whose branch the tree builds shallower than the macro's, and on routed wires the table's clock arrived up to 0.25 ns after the earliest register of the tree, which left table 0's read at +0.077 ns in a sign-off trial.
After routing, the ECO stage therefore feeds the buffer at each table's clock pin from a net higher up its branch: the lowest net whose arrival brings the pin to within 0.05 ns of the tree's earliest register arrival at the slow corner, among nets that pass within 300 um of that buffer, and the few nets that this touches are routed again.
A table whose feed would arrive earlier than the latest register less 0.5 ns, with 0.05 ns to spare, keeps its clock, and the whole step is taken back if the tree's spread of late arrivals still exceeds 0.5 ns, 0.1 ns inside the specification's skew of 0.6 ns.
In release 1.4 tables 1 to 3 arrive 0.15 to 0.20 ns earlier, and table 0 keeps its clock, which the tree already brings to within 0.05 ns of its earliest register.
An earlier macro clock costs setup slack at the table's address and data inputs, which have several nanoseconds to spare, and helps their hold.
The figures of the release layout are in the run record Release 1.4.

The layout stages repair toward margins that cover most of the difference between their own timing and sign-off's.
Setup is repaired to 0.2 ns, because sign-off read a reset recovery 0.23 ns and a bank read 0.18 ns below the layout stages' figures, both on long wires at the slow corner.
Hold is repaired to 0.1 ns at every endpoint at the slow and fast corners, the input port registers included.
The macros' clock pins take 0.1 ns of hold uncertainty in the layout stages alone, 0.05 ns above the constraints, so the macro inputs are repaired with 0.05 ns more.
That covers the seam table's inputs, which sign-off read 0.11 ns below the layout stages' figure, with the macro clock 0.2 ns behind the registers' clock.
It does not cover the echo input registers, which sign-off reads 0.12 ns below the layout stages' figure, since their port budget counts from the clock of the east echo registers.
Routing trial R failed hold there at the fast corner by 0.023 ns (run record Routing reserve).
The release layouts pass there, release 1.6 with +0.042 ns at the fast corner, but an ECO or a rebuild on these settings must check fast-corner hold at the echo input registers.
Transition keeps a margin of 20 % and load one of 15 %, because sign-off scales the slow corner's capacitance by 1.12.
After routing, the layout stages read the clock transitions a second time with the kit's resistance for each via cut, which their own timing leaves out, and the final stage stops on a clock pin over 0.4 ns, the limit less that margin.
Sign-off read two transitions of trial R at 1.25 ns against the 1.2 ns limit, so the same ECO or rebuild must check data transitions too.
Trial S gave the input port registers the macros' hold margin and raised the transition margin to 30 %, and its global route overflowed along the edge strips.

The routed trees of release 1.6 have 1,025 nets above the leaf level.
At the slow corner core_clk arrives at its registers and macro clock pins between 1.891 ns and 2.336 ns and echo_clk between 1.451 and 1.784 ns, with a worst clock transition of 0.374 and 0.325 ns, as ``make clock-latency`` and ``make clock-slew`` read on wires extracted as sign-off extracts them.
The echo_clk figure covers both echo stages, the west and the east one, whose arrivals differ by at most that spread of 0.333 ns, the west input stage's being the later.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - wrapper
   * - working line, eight banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - bfe_sram_2p
   * - sin/cos table, one per lane
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 4
     - bfe_sram_1p
   * - overlap store, used as one 128-bit store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - bfe_sram_1p
   * - seam weights
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - bfe_sram_1p

The fifteen macros cover 1.33 mm2 (8 x 0.0963 + 4 x 0.0797 + 2 x 0.0932 + 0.0505).
In each bank port A reads and port B writes.
The macro has no collision handling, and the address generator never reads and writes one row of a bank in one cycle.
The BIST ports are tied off, the bit masks are tied to ones, and A_DLY and B_DLY are tied to 1 as the datasheet requires.
Every memory enable is forced off while scan_mode is 1, so that scan shifting writes nothing into the memories.

The overlap store is addressed by line parity in its top bit and the tail word in the lower bits.
A tail of at most 256 samples takes 64 words of one half.
The seam table holds four 16-bit weights a word, weight i in bits [16(i mod 4)+15 : 16(i mod 4)] of word i/4.

Output path
-----------

The blender has six stages: the memory requests; head alignment and ramp weights; macro outputs captured at the pins; tail alignment and difference; weight times difference, in two halves of the weight; the sum.
Overlap word {parity, k} holds tail beat k of the line with that parity, and seam word b holds weights 4b to 4b+3.
The seam hold ends when the last head beat's weights are requested, or at beat 0 when the line has no blend.

The output buffer holds 17 beats with 4 lanes and 9 with 2, the engine's read-to-result latency plus the blender's plus two.
A read is issued only while a slot is free.
A slot is given back when its beat moves into the port register, or when the blender finishes a withheld tail beat.
A line's first beat reaches m_axis 17 cycles after its read is issued.

Sizing
------

The first synthesis of the full design at four lanes gave 76,399 cells (72,274 logic cells without buffers and ties), 12,721 flip-flops and 1.23 mm2 of cell area, beside 1.33 mm2 of macros.
Placement, scan, the clock trees and hold repair add about 15 to 25 % to that, which puts the placed design near the planned 100,000 cells, so LANES stays at 4.
With LANES = 2 the design elaborates, synthesizes and passes the bench too, and it is built as the two-lane derivative (section Two-lane derivative).
Synthesis keeps module borders, so that registers of equal value in different lanes are not merged and the netlist can be proved equal to the RTL register by register.

RTL freeze
----------

The RTL is frozen as of commit 98207e2, its last change, which guarded the stream buffers' read index.
A later change to rtl/ needs a reason from a report, a review or a failing test, and its commit names that reason.
At the freeze the synthesized design has 76,319 cells (72,355 logic cells), 1.225 mm2 of cell area and 1.326 mm2 of macros.
At 62 % starting utilization that gives the fixed outline: a core of 2566.08 x 1602.72 um (4.113 mm2, 1.601:1) and a die of 2586.24 x 1625.40 um (4.204 mm2).

Releases
--------

The releases, their commits and the commands that rebuild and sign off each of them are listed in the document Releases.
Release 1.1's change is part of the sources from release 1.2 on, in the packet decoder, the model and the seam case.
At release 1.1 it stood as a patch that make applied to a copy of the sources, and an ECO stage tied one input pin of the dropped mark's next-state logic to a tie cell's net, so that no cell moved (run record Release 1.1 ECO).
That stage and its edit plan remain in commit 0e20353.

Floorplan
---------

The core is sized from the synthesized area at 62 % starting utilization, cells and macros over the core:

    core area = (cell area + macro area) / 0.62,  width = sqrt(1.6 core area),  height = width / 1.6.

The die adds 10.08 um on each side and 11.34 um at the top and bottom, so that both edges stay on the site and track grids.

The macros stand in two columns at the west and east edges.
Each column holds, from north to south, a sin/cos table, two bank pairs, a second table and an overlap half.
The seam table stands in the east column between the lower table and the lowest bank, with its pins turned north into a channel of its own under the back of that bank.
The banks of a pair face each other across a routing channel, so that the pins of both lie on the channel, which opens toward the lanes in the center.
The center holds only logic.
A gap between the two bank pairs of each column carries the echo bus, whose first stage stands at the west edge and whose second stage at the east edge.
A strip of 40 um between the core edge and each column carries the table write nets, which run from one table of a column to the other.

The banks of both columns stand at one height, so that the echo gap lines up across the block.
The east column, which holds the seam table as well, is the taller stack, and it sets the bank height.
Every gap but the bank channels has a fixed height, and the two bank channels share what the core height leaves.

.. list-table::
   :header-rows: 1

   * - gap
     - height
     - pins on it
   * - bank channel (four)
     - 102.06 um, the rest of the core height
     - both banks of a pair, about 240 live pins
   * - north table channel
     - 52.92 um, and the rounding rest
     - one table
   * - west overlap channel
     - 151.30 um, the rest of the west column
     - the low overlap half
   * - east overlap channel
     - 71.82 um
     - the high overlap half and the lower east table
   * - lower west table channel
     - 52.92 um
     - one table
   * - seam channel
     - 56.70 um
     - the seam table
   * - gap between the lower east table and the seam table
     - 11.34 um
     - none
   * - echo gap
     - 86.94 um
     - none

Macros carry a halo of 20 um.
The 35 um in the middle of each bank channel have no rows.
Lane logic had spread into the bank channels, about four fifths of the cells there, and its wires crowded the channel mouths.
The 27 um of rows left beside the halos hold the banks' capture flip-flops, edge registers, hold cells and ties, about 13,000 um2 a channel after the clock tree stage, two thirds of those rows.
A partial blockage limits placement to 20 % in the echo gap.
The echo registers and the buffers of the echo ports are held in regions of 360 um at the west and east ends of the echo gap.

Every macro output goes into a flip-flop at the macro's pins, because the reads leave little of the cycle for wire.
The timing-driven placer pulls those 576 flip-flops toward their loads in the center, up to a millimetre from the macro.
Each one is therefore set in front of its pin, beyond the halo, and held there through global placement, so that the placer's buffers on the read nets stay short, and detailed placement then legalizes it with the rest.

Global routing keeps a reserve of capacity on every signal layer and must end without overflow before detailed routing starts.

.. list-table::
   :header-rows: 1

   * - layer
     - reserve
     - share for ECOs
     - share for what global routing does not count
   * - Metal2
     - 0.30
     - 0.10
     - 0.20, pin access: the landing of each cell pin
   * - Metal3
     - 0.25
     - 0.05
     - 0.20, pin access: the first jogs out of the pins
   * - Metal4
     - 0.15
     - 0.10
     - 0.05, the clock trunks at twice the width and spacing
   * - Metal5
     - 0.15
     - 0.10
     - 0.05, the clock trunks at twice the width and spacing

The share for ECOs covers the second engine's changes and later metal ECOs, in spare cells, hold cells and repair buffers.
The run record of the routing reserve gives the trial routes that shaped the floorplan.

Pins follow the data flow: the input stream, the clock and reset of the core and the scan inputs on the north edge, the output stream and the scan outputs on the south edge, the echo inputs with their clock and reset on the west edge and the echo outputs on the east edge.
Input and output samples are ordered by lane, and echo bit i stands at the same height on both edges.
The pin order is written by the floorplan stage (build/flow/pin_order.txt) and handed over with the block.

Power
-----

Release 1.1 took 193.1 mW at the typical corner over the workload window of the sign-off bench (run record Power of release 1.1).
The eight banks took 50.9 mW, the registers 72.7 mW, of which about 39.9 mW at their clock pins, combinational cells 32.4 mW, the clock tree 18.0 mW and the four tables 17.5 mW.
The banks were enabled in 83 % of the cycles, which is exactly the share of cycles in which a pass reads or writes them, so they offer nothing.
The tables were read in every cycle in which a lane works (97 %), although 39 % of the reads fetched the word that the same table had read in the cycle before.
Many wide register groups were clocked in every cycle while they carry data only in a few, and their data inputs followed the lanes' results, so the registers behind them toggled as well.

Release 1.2 targets 173.7 mW, 10 % below release 1.1, with no setup margin given up and no cycle added.
Each change below cites the line of the release 1.1 report that it reduces, with its estimated saving.
A gate's saving is the clock-pin power of its group times the share of cycles in which the group does not load, and a table's saving is the read energy times the share of reads that are skipped.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - change
     - report line
     - load duty
     - estimated saving
   * - blender stages gated by the beat in each stage, and the weighting stages by head beats alone
     - u_blender registers, 8.96 mW at the clock pins and 5.25 mW of data
     - 6.9 %, 0.4 %
     - 7.8 mW at the clock pins and up to 4.0 mW of data
   * - output buffer entries no longer see the blender's output change outside a beat
     - u_stream_out register data, 5.45 mW
     - 6.9 %
     - most of 5.45 mW (estimate)
   * - table reads skipped when the word is the one that the table last read
     - tables, 17.46 mW at a read duty of 0.968
     - 39.3 % of reads skipped
     - 6.8 mW
   * - phase generator start states and recurrence gated
     - u_phase registers, 3.65 mW at the clock pins
     - 0.1 %, 20.7 %
     - 3.3 mW
   * - read crossbar delay line gated while no load is in it
     - u_read_crossbar load_sample, 2.27 mW at the clock pins
     - 6.9 %
     - 2.1 mW
   * - table fill registers, table write data and the start state bus gated
     - u_table_fill 1.35 mW, macro_wdata 0.69 mW, prep 0.4 mW
     - 0 % in the window
     - 2.4 mW
   * - lane stages gated by the operation, the sum path, second operand and second result by butterflies
     - g_lane registers, 12.49 mW at the clock pins
     - 96.8 %, 76.0 %
     - 1.2 mW

The estimates add up to about 31 mW, less the new gates' own power, against the 19.4 mW that the target needs.
Release 1.2's layout took 154.2 mW in the sign-off power check, 38.9 mW below release 1.1, with the blender and the output buffer down from 25.0 to 3.7 mW and the tables from 20.8 to 13.5 mW (run record Release 1.2).
A first layout with the gates beside their enable logic took 149.4 mW, and the gate copies beside their registers cost the difference in clock tree power (section Clock trees).
Release 1.4 groups the registers of each gate more widely and takes 149.7 mW with the same RTL (run record Release 1.4).
Release 1.6 takes 150.1 mW, since its ECO stage took the power recovery back after adding the echo tree's repeaters (run record Echo clock transition and clock run repeaters).
The echo stages stay on their free clock, because the echo bus timing of the neighbours is fixed.
The port registers of both streams stay on the free clock too, so that their clock arrival stays that of the tree's other sinks.
No operand isolation was added, because the multipliers' inputs are registers that the gates already hold in idle cycles.

Every gate is a bfe_clock_gate with scan_en as its test enable, so every gated register is clocked in each shift cycle.
A gate's enable is the load condition of the cycle before the edge, taken from registers that the core reset clears, so no enable is unknown after a reset (bound check gate_enable_check).
The gated registers hold no state that a reset must clear: each is read only behind a valid bit that the reset clears.

A sin/cos table remembers the word of its last read since the last fill.
A read of the same word is not sent to the macro, the capture registers keep the word, and only the quadrant moves on through the pipeline, so the twiddle is the same as with a read.
The fill and the core reset forget the remembered word.

Power grid
----------

The standard-cell rows take Metal1 rails.
TopMetal1 straps of 16 um at a pitch of 100.8 um cross them and carry the block's supply pins.
Each rail joins each strap of its net by a via stack from Metal1 to TopMetal1, and every stack blocks tracks on Metal2 to Metal5.
Straps of 16 um at 100.8 um give the same TopMetal1 density as straps of 8 um at 50.4 um (31.7 %, above the kit's least of 25 %), with half the stacks.
A stack takes horizontal tracks at every rail, so a strap at a bank channel's mouth, where all of the channel's wires turn toward the center, costs routing there.
The strap offset is 14.88 um from the core's west edge to the first strap's centre line, and at that offset a strap stands over the east bank channel mouths.
Global routing meets its reserve there all the same (run record Routing reserve).
A macro grid puts Metal5 straps across every macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!).
The core grid has no Metal5 straps, because they would run parallel to the rails and add no path, and so Metal5 stays free for the echo bus and the clock trunks.
TopMetal2 is left to the chip.

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan and before the grid.
After global placement the flip-flops are stitched by location into 32 chains: chain 0 holds the echo_clk flip-flops and chains 1 to 31 the core_clk flip-flops, about 400 each.
No chain ends on the first stage of a reset synchronizer, and scan_en is buffered as a tree.
The chain list is written to build/flow/scan_chains.txt.

Test mode (scan_mode at 1) holds both synchronized resets inactive and every memory enable at 0, and scan_en opens every clock gate in shift.
A capture cycle is one shift period with scan_en at 0 and one rising edge of each clock, core_clk first and echo_clk a quarter period later, as the interface specification gives in its section Scan test.
In capture a gated register loads only where its gate's enable is 1, so the gates are tested in their functional setting.
The 576 registers that take the macros' read data (384 in the derivative) capture unknown values, because no macro is read in test mode, and a tester masks them.
Every other register captures a known value.
The capture test compares the routed netlist with the synthesized netlist before scan insertion over 128 random patterns (run record Scan capture).

Long-life grade
---------------

The grade script reads the installed kit at build time and writes the rules that the constraints and the layout stages read.
It may only tighten the kit.

.. list-table::
   :header-rows: 1

   * - rule
     - value
     - source
   * - late cell derate
     - 1.1025
     - 5 % on-chip variation times 5 % aging, which multiply
   * - early cell derate
     - 0.95
     - 5 % on-chip variation
   * - net derates
     - 0.95 early, 1.05 late
     - 5 % on-chip variation
   * - data transition
     - 1.2 ns
     - the grade, tighter than the kit's 2.5 ns; macro pins keep their own Liberty limits
   * - clock transition
     - 0.5 ns
     - the grade
   * - clock nets above the leaf
     - Metal4 and Metal5 at 0.40 um width and 0.42 um spacing
     - twice the kit's minimum width and spacing

Two-lane derivative
-------------------

The derivative ``bfe_lanes2`` is the same engine built with LANES = 2, which the specification accepts.
It has the same function, ports, clocks, modes, constraints, grade and edges as the four-lane block, and its own memories, outline, floorplan, layout, sign-off configuration (signoff/bfe_lanes2.toml) and hand-off views.
Its design description, design_lanes2.json, lists the same sources with the macro ``BFE_LANES`` defined as 2, which the top's LANES parameter takes as its default.
The testbench and its cases therefore run on it unchanged, with no parameter override.
``make ... LANES=2`` builds it in build/lanes2, beside the four-lane block in build/.

Memories and addressing
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - area, mm2
   * - working line, four banks
     - RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um)
     - 4
     - 0.603
   * - sin/cos table, one per lane
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2
     - 0.159
   * - overlap store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - 0.186
   * - seam weights
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - 0.051

The nine macros cover 0.999 mm2.
Sample address a is held in bank b(a), the exclusive OR of the two-bit groups of a (bits 1:0, 3:2, 5:4, 7:6, 9:8 and bit 10), at row a >> 2.
Address bit p moves the bank along direction p mod 2, so any two address bits of different parity reach all four banks.
The load and output passes take samples 2m and 2m+1 in cycle m, which differ in bit 0, so a beat of four samples takes two cycles.
In a transform stage of span h = 2^s, cycle m carries two butterflies (j, j+h), and the lane number fills the bit of positions 0 and 1 other than s mod 2.
For s >= 2 the remaining bit of that pair comes from the lowest bit of m, and the bits above from the rest of m in order.
The four operands of a cycle thus fill the four banks once for every length, and a stage takes N/4 cycles.
The read-to-write latency stays at 9 cycles, and the exhaustive addressing test runs at LANES = 2 for all three lengths.

Every pass but the bubbles takes twice as many cycles as with four lanes, 2 x 7,168 + 240 = 14,576 cycles for a 2,048-point line, against the specification's 15,000.
The workload run of the testbench measures the same figure (FIGURE line_interval_cycles 14576).

Sizing and outline
~~~~~~~~~~~~~~~~~~

The first synthesis of the derivative gave 48,567 cells (46,441 logic cells without buffers and ties), 8,780 flip-flops and 805,983 um2 of cell area, beside 998,891 um2 of macros.
By the four-lane rule, 62 % starting utilization at 1.6:1 with the long side east-west, on the site and row grid:

    core area = (805,983 + 998,891) / 0.62 = 2,911,087 um2,  width = 2158.2 um,  height = 1348.9 um

rounds to a core of 4,498 sites by 357 rows, 2159.04 x 1349.46 um (2,913,538 um2, 1.600:1, 61.95 %).
The die adds the same margins as the four-lane block and comes to 2179.20 x 1372.14 um, 2,990,167 um2, which signoff/bfe_lanes2.toml holds as a goal between 2,980,000 and 3,000,000 um2.
Placement, scan, the clock tree and hold repair add about a quarter, so about 62,000 placed cells are expected, against the limit of 125,000 in the derivative's limits.

Floorplan
~~~~~~~~~

The macros stand in two columns at the west and east edges, as in the four-lane block, each 40 um in from the core edge.
The overlap halves, 784.48 um wide, set the column width to 804.48 um with the halo, so the centre between the columns is 470.08 um wide.

.. list-table::
   :header-rows: 1

   * - column
     - from south to north
   * - west
     - overlap half 0 (pins north), 236.54 um of rows, bank 1 (pins north), bank channel, bank 0 (pins south), echo gap, 174.26 um of rows, table 0 in the north corner (pins south)
   * - east
     - overlap half 1 (pins north), store channel of 113.40 um, seam table (pins north), seam channel of 58.78 um, bank 3 (pins north), bank channel, bank 2 (pins south), echo gap, 174.26 um of rows, table 1 in the north corner (pins south)

Banks 0 and 1, table 0 and the low overlap half serve lane 0 on the west side of the centre, banks 2 and 3, table 1 and the high half lane 1 on the east side, and the crossbars join them across the centre.
Each column has one face-to-face bank pair around a channel of 102.06 um, whose middle 35 um have no rows, as in the four-lane block.
The east column, with the seam table under its banks, sets the bank height, and the west banks stand level with it so that the echo gap of 86.94 um lines up across the block above both pairs.
The banks stand on the next whole row above the east stack, so the seam channel takes the rounding rest of 2.08 um.
The seam table spans the east column, so the store channel under it opens only onto the centre and the edge strip.
In a first layout the placer filled it with about 2,900 blender cells, whose wires overflowed global routing by 4 tracks at the centre's edge with a channel of 71.82 um and by 15 tracks in the edge strip with 113.40 um.
The channel is therefore 113.40 um high, and only a band of 30.24 um in front of the overlap half's pins has rows for its own registers, hold cells and ties, while a placement blockage keeps the rest for routing.
A partial blockage of 30 % was tried first and did not serve, because legalization cleared it and moved capture registers of the seam table and the banks up to 540 um from their pins.
The columns are wider than the banks and tables, so the rows beside them hold logic as well as the centre.
The tables are 416.64 um wide, so the north edge is free of macros between their inner sides.
The input stream, the core clock and reset and the scan inputs are spread over that span, 1,186 um between the tables' halos less 10 um at each end, and the output stream and scan outputs over the centre, 450 um.
The pins keep the four-lane block's order on the same edges, so that the chip's stream wiring serves either block.
With two lanes lane 0 takes samples 0 and 2 of a beat and lane 1 samples 1 and 3, so half of each stream crosses its span between the port registers and the lanes, within a full cycle.
The 40 um strips between the core edge and the columns carry the wires between the rows above and below each bank pair and hold the echo regions.
The echo pins, the echo regions of 360 um and the grid follow the four-lane rules.

Clocking
~~~~~~~~

The clocks, their trees and the trunk rule are those of the four-lane block.
The two-port 512x32 bank reads in 7.26 ns from A_CLK to A_DOUT at the slow corner with the late derates, and its capture flip-flop needs 0.34 ns of setup, so 0.15 ns of the cycle remain with the 0.25 ns uncertainty and ideal clocks.
A trial placement with timing on this floorplan (run record Two-lane derivative) read the four bank reads at +0.151 to +0.164 ns and the write side at +5.7 ns or more.
As for the tables, the capture flip-flops are held at the bank pins through global placement.
After the tree is built, in the first trial, the bank clock pins arrived 0.33 ns after their capture registers and the reads failed by up to 0.16 ns.
The clock tree stage therefore gives each bank pair a clock buffer of its own beside the clock pins of its first bank, fed from the branch of that bank's earliest capture register, so that the banks and their capture registers share the tree down to that net.
The buffer starts at the leaf of the earliest capture register, or at the next capture register's leaf where that one already drives the fanout limit of 8, and climbs one net at a time until the bank leads its capture registers by 0.15 ns at the slow corner.
It never climbs so high that the bank would arrive earlier than the tree's latest register less 0.5 ns, and where no net gives the lead it takes the net with the largest.
The second bank of the pair, whose clock pins lie within 150 um across the channel, takes the same buffer, because both banks share capture leaves and a buffer each overran a leaf's fanout limit.
Feeding from the bank's own branch instead loaded a tree buffer of size 1, and the capture registers of the west banks became the tree's latest sinks, 0.4 ns later.
In the release layout the banks lead their capture registers by 0.21 to 0.27 ns after the clock tree stage (run record Two-lane derivative).
After routing, the ECO stage brings a bank forward again where it lags, by the table step.
Both ports of a bank share one clock pin net, so the earlier clock also moves the write port, whose inputs have several nanoseconds of setup slack to spare and gain hold.
The read-to-write count and the line interval are unchanged, and no microarchitecture change was needed.

The clock gates stand beside their register groups as in the four-lane block, with a reach of 200 um.
A gate's registers lie closer together than at four lanes, a median of 137 um from their centre against 196 um, so 200 um keeps most gates in one or two groups.
Against 100 um this gives 158 copies instead of 384, 1.1 mW less clock tree power and 0.1 ns more setup slack at the bank reads, because the tree is shallower.
The copies cost 1.6 mW of clock tree power against none.
