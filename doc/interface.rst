Interface
=========

The burst focusing engine ``bfe`` has two input streams and two output streams.
The input stream on core_clk carries configuration packets and one azimuth line at a time.
The output stream on core_clk carries the focused, blended lines to the downlink compressor.
The raw-echo bus on echo_clk passes through the block with a fixed latency and no other function.
Every input port of the two streams and the echo bus is captured by a flip-flop, except m_axis_tready, and every output port is driven by a flip-flop.
m_axis_tready forms the load enable of the output port registers (m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast) and, through the output buffer's read, reaches the buffer's read index, beat count, free count and credit.
scan_en and scan_mode also reach logic inside the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - width
     - dir
     - clock
     - function
   * - core_clk
     - 1
     - in
     -
     - engine clock, 125 MHz in func, 25 MHz in shift
   * - core_rst_n
     - 1
     - in
     - async
     - engine reset, active low
   * - echo_clk
     - 1
     - in
     -
     - pass-through clock, 100 MHz in func, 25 MHz in shift
   * - echo_rst_n
     - 1
     - in
     - async
     - pass-through reset, active low
   * - s_axis_tdata
     - 128
     - in
     - core_clk
     - input beat, four samples
   * - s_axis_tuser
     - 1
     - in
     - core_clk
     - 1 on the first beat of a configuration packet, 0 on the first beat of a data packet
   * - s_axis_tlast
     - 1
     - in
     - core_clk
     - last beat of a packet
   * - s_axis_tvalid
     - 1
     - in
     - core_clk
     - beat valid
   * - s_axis_tready
     - 1
     - out
     - core_clk
     - beat accepted when tvalid and tready are both 1 at a rising edge
   * - m_axis_tdata
     - 128
     - out
     - core_clk
     - output beat, four samples
   * - m_axis_tuser
     - 14
     - out
     - core_clk
     - status of the beat, see below
   * - m_axis_tlast
     - 1
     - out
     - core_clk
     - last output beat of a line
   * - m_axis_tvalid
     - 1
     - out
     - core_clk
     - beat valid
   * - m_axis_tready
     - 1
     - in
     - core_clk
     - receiver ready
   * - echo_in_data
     - 128
     - in
     - echo_clk
     - raw echo word
   * - echo_in_valid
     - 1
     - in
     - echo_clk
     - raw echo word valid
   * - echo_out_data
     - 128
     - out
     - echo_clk
     - echo_in_data delayed by two echo_clk cycles
   * - echo_out_valid
     - 1
     - out
     - echo_clk
     - echo_in_valid delayed by two echo_clk cycles
   * - scan_en
     - 1
     - in
     -
     - scan shift enable, 0 in func
   * - scan_mode
     - 1
     - in
     -
     - test mode, 0 in func; bypasses the reset synchronizers and blocks every memory enable
   * - scan_in
     - 32
     - in
     -
     - scan chain inputs; chain 0 is on echo_clk, chains 1 to 31 on core_clk
   * - scan_out
     - 32
     - out
     -
     - scan chain outputs

The streams follow the AXI4-Stream handshake.
A source must not withdraw tvalid or change the beat until it is accepted.
The block never withdraws m_axis_tvalid and never changes an offered beat before it is accepted.
While the decoder holds a beat (a seam header, or the first data beat of a line before the line starts), at most two further beats are accepted before s_axis_tready falls.
After a core reset, m_axis_tdata, m_axis_tuser and m_axis_tlast are 0 until the first beat is offered.
In func, scan_en and scan_mode must be 0.

Samples and beats
-----------------

A sample is a complex number of two 16-bit two's complement parts, real in bits [15:0] and imaginary in bits [31:16].
Full scale is 2^15.
A beat holds four consecutive samples, sample 4b+i of a line in bits [32i+31:32i] of beat b.

Input packets
-------------

Every packet ends with s_axis_tlast.
The value of s_axis_tuser on the first beat of a packet selects its kind, and the value on later beats is ignored.
A configuration packet starts with a header beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - [15:0]
     - sync
     - 16'h5AC3
   * - [19:16]
     - type
     - 1: line configuration, 2: seam packet; other values are not a header
   * - [21:20]
     - length code
     - 0: N = 512, 1: N = 1024, 2: N = 2048, 3: illegal (line configuration only)
   * - [43:32]
     - L
     - samples in the data packet (line configuration only)
   * - [56:48]
     - M
     - tail length in samples (line configuration only)
   * - [64]
     - first
     - the line is the first burst of its range bin (line configuration only)
   * - [65]
     - last
     - the line is the last burst of its range bin (line configuration only)
   * - [95:80]
     - ramp step
     - step of the default seam ramp (line configuration only)

Bits not listed are ignored.
A line configuration is legal when N is legal, L is a multiple of 4 with 4 <= L <= N, and M is a multiple of 4 with M <= 256.

A line configuration packet has exactly four beats: the header and three coefficient beats.
Each coefficient is a 32-bit phase quantity in units of 2^-32 turn (see the plan, section Phase generation).

.. list-table:: Coefficient beats
   :header-rows: 1

   * - beat
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
   * - 1
     - deramp phase
     - deramp step
     - deramp acceleration
     - focus phase at k = 0
   * - 2
     - focus step at k = 0
     - focus phase at k = -N/2
     - focus step at k = -N/2
     - focus acceleration
   * - 3
     - reramp phase
     - reramp step
     - reramp acceleration
     - ignored

A seam packet has exactly 33 beats: the header and 32 weight beats.
Weight beat j (1 to 32) holds weights 8(j-1) to 8(j-1)+7, weight w in bits [16(w mod 8)+15 : 16(w mod 8)].
A weight is an unsigned fraction in units of 2^-16.

A data packet has s_axis_tuser = 0 on its first beat and carries the samples of one line, L samples in L/4 beats.

Line sequence
-------------

A line is announced by a line configuration and carried by the data packet that follows it.
The configuration is held in the shadow registers until the first beat of its data packet arrives.
The line starts when that beat is at the input and the engine has issued the last read of the previous line's output pass.
The configuration is then copied into the active registers and the load pass takes the data packet.
A seam packet may come before a configuration, between a configuration and its data packet, or after a data packet.

Output
------

Each line gives one output packet, whose first beat has the start-of-line bit and whose last beat has m_axis_tlast.
A line that is not the last burst of its range bin withholds its last M samples as the tail for the next line.
A line that is the last burst outputs all N samples.
A line that is not the last burst always leaves a held tail of M samples, which may be empty.
An empty tail gives no blend and no seam break to a following line that is not marked first.
So a line outputs (N - M)/4 beats, or N/4 beats if it is the last burst.
The first M' samples of a line, where M' is the tail length of the line that left the held tail, are blended with that tail.

.. list-table:: m_axis_tuser
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [6:0]
     - exponent
     - signed block exponent of the beat: a sample's value is its 16-bit part times 2^exponent
   * - [7]
     - sol
     - first beat of a line
   * - [8]
     - first
     - the line's first flag
   * - [9]
     - last
     - the line's last flag
   * - [10]
     - blend
     - the beat is blended with the held tail
   * - [11]
     - short
     - the line's data packet ended before L samples, and the rest was filled with zeros
   * - [12]
     - dropped
     - input was discarded after the previous line's data packet started and before this line's data packet (see Malformed input)
   * - [13]
     - seam break
     - a held tail was discarded, or the line is not a first burst and no tail was held, so the head is not blended

Bits [9:8] and [13:11] hold the same value on every beat of a line.

Malformed input
---------------

The input is framed on s_axis_tlast, so a fault upstream costs at most one line.
Every discarded beat is accepted at one beat a cycle, at either lane count, and sets the dropped mark.
The dropped mark is reported in m_axis_tuser[12] and m_axis_tuser[13] of the next line whose data packet starts, and is then cleared.
That line also discards any held tail and is output unblended.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - first beat of a packet with s_axis_tuser = 1 that is not a header (wrong sync or type)
     - discarded up to and including s_axis_tlast
   * - line configuration that has an illegal N, L or M, ends before beat 3 (s_axis_tlast on beat 0, 1 or 2), or has no s_axis_tlast on beat 3
     - discarded up to s_axis_tlast; the next data packet is discarded too, even if seam packets or undecodable packets come between, unless a legal line configuration comes first
   * - a line configuration header while another configuration waits for its data packet
     - the waiting configuration is discarded, which sets the dropped mark, and the new one takes its place if it is legal
   * - data packet with no waiting configuration
     - discarded up to s_axis_tlast
   * - data packet that ends before L samples
     - the load pass fills the line with zeros up to N samples; the line is flagged short, and not dropped
   * - data packet longer than L samples
     - beats after the first L/4 are discarded up to s_axis_tlast
   * - seam packet whose s_axis_tlast is on beat 1 to 31 (2 to 32 beats) or after beat 32 (34 beats or more), the header being beat 0
     - the packet is discarded up to s_axis_tlast and sets the dropped mark; the weights already written are invalid, and the blender uses the default ramp until a complete seam packet is written
   * - seam packet of the header alone
     - not malformed: the seam table is made invalid and the dropped mark is not set (see Seam packets)
   * - line marked first while a tail is held
     - the tail is discarded; seam break flag
   * - line not marked first and no tail held
     - output unblended; seam break flag

Seam packets
------------

A seam packet is written into the seam table, 64 words of four weights.
Seam sample i (0 to M'-1) of the head is blended with weight i.
A seam packet that arrives while a line is between its start and the end of its head blend is held, with s_axis_tready at 0, until the head blend has ended, so it applies from the next blend on.
While no line is in that window, it is written at once, two table words a beat, so it is taken at one beat every two cycles, the first beats possibly faster while the input buffer fills.
Taking a seam packet's header makes the seam table invalid.
The header itself waits while a line is in that window.
A seam packet of exactly one beat, the header with s_axis_tlast, returns the blender to the default ramp and does not set the dropped mark.
The next line whose data packet follows it is therefore blended as if the packet had not come, but with the default ramp of the line that left the tail, unless a complete seam packet is written before that line starts.
The rules of Output and Malformed input for a line marked first, a line with no held tail and a dropped mark set by other input still apply.
Release 1.0 took such a packet as malformed and set the dropped mark, so the next line discarded its held tail and was output unblended.
Until a complete seam packet has been written after a core reset, after a seam packet of the header alone and after a seam packet of the wrong length, the blender uses the default ramp w_i = max(0, 65535 - i * s), where s is the ramp step of the line that left the tail.

Blending
--------

The tail carries the exponent of the line that left it, e_t, and the head the exponent of its own line, e_h.
Each part p of the sample with the smaller exponent, head or tail, is shifted right by s = min(difference, 16) and rounded half up, as (p + 2^(s-1)) >> s with an arithmetic shift when s is above 0.
Each part of each sample is then blended as y = h + ((w (t - h) + 2^15) >> 16), with w the sample's weight.
A blended beat carries the exponent max(e_t, e_h).

Echo bus
--------

echo_out_data and echo_out_valid after echo_clk edge n hold the values that echo_in_data and echo_in_valid had at edge n-1.
So a word is captured at one edge, moves to the second stage at the next edge, and is held on echo_out for the cycle after it.
The bus does not depend on core_clk, core_rst_n or any core traffic.

Resets
------

Each reset input is active low and is taken into its own clock domain by a two-stage synchronizer, for both its assertion and its release.
The logic behind it is cleared from the synchronized reset, so every output changes only after a rising edge of its own clock.
In shift mode (scan_mode = 1) the synchronized resets are held inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
     - recovery
   * - core_rst_n
     - 4 core_clk cycles
     - aborts the line in flight, clears the output buffer, drops the held tail, marks the sin/cos tables and the seam table invalid, and sets the packet decoder to expect a header
     - s_axis_tready and m_axis_tvalid are 0 from the third core_clk edge after core_rst_n falls until the tables are filled, at most 6,000 core_clk cycles after core_rst_n rises
   * - echo_rst_n
     - 4 echo_clk cycles
     - clears both echo valid stages; the data stages keep shifting
     - echo_out_valid is 0 from the third echo_clk edge after echo_rst_n falls; words captured from the third echo_clk edge after echo_rst_n rises pass normally

While core logic is in reset, s_axis_tready is 0 and m_axis_tvalid is 0, so no transfer takes place.
Transfers may still complete on the first two core_clk edges after core_rst_n falls, and none completes on the third or later.
The table fill time counts from the first core_clk edge that samples core_rst_n high, and the fill ends when s_axis_tready rises.
Echo words captured from the first edge after echo_rst_n falls up to the second edge after it rises come out with echo_out_valid at 0.
An echo reset does not affect the core streams, and a core reset does not affect the echo bus.
A core reset also discards a waiting line configuration and clears the dropped mark.
After a core reset the decoder expects a header, so the rest of a packet cut by the reset is discarded up to s_axis_tlast and flagged.
The exception is a rest that reads as a whole packet (a seam packet of the header alone, a line configuration or a seam packet), which is taken as one, because the decoder cannot tell where the packet was cut.
A source can avoid this by driving s_axis_tuser to 0 after the first beat of each packet.
The receiver sees the next line start with the sol bit, which lets it discard a line cut short by a core reset.

Resource conflicts
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - bank read and bank write of one address in one cycle
     - never issued: within a pass each address is read once and written nine cycles later, and passes are separated by a drain bubble
   * - seam packet write against the head blend's reads of the seam table
     - the seam packet waits, as described under Seam packets
   * - line configuration against the line in flight
     - the configuration waits in the shadow registers; the active registers change only at a line start, and every operation in flight carries its own line's controls
   * - overlap store tail writes against head reads
     - never in the same cycle: the head reads end before sample M' <= 256 of the output pass and the tail writes start at sample N - M >= 256
   * - the first line configuration after a core reset against the table fill
     - s_axis_tready stays 0 until the fill ends

Memory access
-------------

Each unit registers its memory requests at the macro edge, so a macro port is accessed in the core_clk cycle after the cycle of the request.
A read is a cycle with the memory enable and the read enable at 1, a write one with the memory enable and the write enable at 1, and a write with the read enable at 1 also counts as a read.
A port is accessed only in the cycle after its unit requests that access, and its memory enable is 0 in every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - macro
     - unit
     - read requested by
     - write requested by
   * - bank b, port A
     - bank b
     - bank_read_en[b] of the address generator
     - never written
   * - bank b, port B
     - bank b
     - never read
     - bank_write_en[b] of the address generator
   * - sin/cos table of lane l
     - twiddle table
     - table_read[l] of the lane's phase generator, unless its word (table_index[8:0]) is the one that the table last read since the last fill
     - fill_en of the table fill
   * - overlap store, both halves
     - blender
     - out_valid in a head beat
     - out_valid in a withheld tail beat
   * - seam table
     - blender
     - out_valid in a head beat while the seam table is valid
     - seam_wr_en of the packet decoder

A table read that is not sent to the macro takes the word that the table's capture registers still hold from the last read of that word, so the twiddle is the same as if the macro had been read.
The read and write requests of a unit never meet in one cycle, so no single-port macro has its read and write enables at 1 together.
While the core is in reset and during the table fill that follows, the only accesses are the table fill's writes.

Scan test
---------

With scan_mode at 1 the block is in test mode, in shift as well as in capture.
Both synchronized resets are then held inactive, whatever core_rst_n and echo_rst_n do, and every memory enable is held at 0, so the macros are neither read nor written.
The reset synchronizers themselves are scan registers and capture their reset inputs like any other register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - in test mode
   * - resets of both domains
     - held inactive; the synchronizer registers shift and capture
   * - memory enables of every macro
     - 0 at every macro clock edge
   * - clock gates
     - open in every cycle with scan_en at 1; with scan_en at 0, open where the gate's enable is 1
   * - registers taking a macro's read data
     - unknown after a capture cycle, as described below

A pattern is shifted with scan_en at 1 at the shift period of 40 ns, echo_clk a quarter period behind core_clk.
Each chain shifts at the rising edge of its own clock, so scan_in is taken at that edge and scan_out changes after it.
Position 0 of a chain is next to scan_in, and the chain list (build/flow/scan_chains.txt) gives the register at each position.

A capture cycle is one shift period with scan_en at 0, from a falling edge of core_clk to the next one.
It holds one rising edge of core_clk and, a quarter period later, one rising edge of echo_clk.
At these edges every register takes the value that the logic gives from the loaded state and the inputs, and a register behind a clock gate takes it only where the gate's enable is 1, holding its loaded value otherwise.
The inputs must be steady for the whole capture cycle.
No path joins the two clock domains, so the order of the two edges does not change the result.
scan_en then returns to 1 and the captured state is shifted out while the next pattern is shifted in.

The registers that take a macro's read data capture a value that cannot be known, because no macro is read in test mode and a macro's output holds the last word read before it, or is unknown after power-up.
These are the registers that take the read data of the banks' port A (read_data of each bank) and of the sin/cos tables (sin_3 and cos_3 of each table), 32 bits each, of both overlap store halves (stage3_tail of the blender) and of the seam table (stage3_seam), 64 bits each.
That is 32 x 3 x LANES + 192 bits, 576 at four lanes and 384 at two.
Where such a register's clock gate is closed in the capture cycle, it keeps its loaded value, which is known.
Every other register's captured value is known.
