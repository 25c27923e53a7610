Interface of the upstream traffic analyzer
==========================================

The analyzer (`uta`) takes the two upstream channel streams of the PON after the front ends' PCS and FEC, a stream of parsed GATE grants and the GATE parser's time, and delivers one record per envelope to the DMA engine. Software reads counters and registers over AHB-Lite. This document gives what is seen at the ports and registers, fully enough to build a reference model or a testbench from. The architecture behind it is in the specification (the plan of the analyzer).

Ports
-----

All core-domain ports are sampled or driven on the rising edge of `core_clk`, and the AHB-Lite ports on the rising edge of `fabric_clk`. No input reaches an output without passing a register, apart from `rec_ready`, which drives the hold enable of the record output register directly. Note that `ch0_valid` and `ch1_valid` also open the clock gate of their channel's input register, and the AHB-Lite inputs are decoded in the address phase ahead of the slave's registers, as usual for AHB-Lite.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - `core_clk`
     - in
     - 1
     -
     - core clock, 12.8 ns
   * - `core_rst_n`
     - in
     - 1
     - async
     - core-domain reset, active low
   * - `fabric_clk`
     - in
     - 1
     -
     - AHB clock, 20 ns, asynchronous to `core_clk`
   * - `fabric_rst_n`
     - in
     - 1
     - async
     - fabric-domain reset, active low
   * - `chN_data`
     - in
     - 128
     - core
     - channel N word; lane 0 is bits 63:0, lane 1 bits 127:64
   * - `chN_valid`
     - in
     - 1
     - core
     - the word is present
   * - `chN_burst`
     - in
     - 1
     - core
     - first word of a burst (with `chN_valid`)
   * - `chN_eh`
     - in
     - 2
     - core
     - bit k marks an envelope header in lane k
   * - `gate_valid`
     - in
     - 1
     - core
     - a grant is present
   * - `gate_llid`
     - in
     - 16
     - core
     - LLID of the grant
   * - `gate_start`
     - in
     - 32
     - core
     - start time of the grant in the time base; bit 31 is ignored
   * - `gate_length`
     - in
     - 16
     - core
     - length of the grant in core cycles
   * - `gate_time`
     - in
     - 32
     - core
     - the GATE parser's time counter, the analyzer's time base
   * - `rec_data`
     - out
     - 32
     - core
     - record word
   * - `rec_valid`
     - out
     - 1
     - core
     - `rec_data` holds a word
   * - `rec_last`
     - out
     - 1
     - core
     - the word is the second word of its record
   * - `rec_ready`
     - in
     - 1
     - core
     - the DMA engine takes the word in this cycle
   * - `hsel`, `haddr[11:0]`, `htrans[1:0]`, `hwrite`, `hsize[2:0]`, `hwdata[31:0]`, `hready`
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - `hreadyout`, `hresp`, `hrdata[31:0]`
     - out
     -
     - fabric
     - AHB-Lite slave outputs, from registers
   * - `irq`
     - out
     - 1
     - fabric
     - interrupt, active high, level
   * - `scan_en`
     - in
     - 1
     - shift
     - scan shift enable, also the test enable of every clock gate
   * - `test_mode`
     - in
     - 1
     - static
     - test mode; each synchronized reset follows its pin
   * - `scan_in[7:0]`
     - in
     - 8
     - core (6:0), fabric (7)
     - scan chain inputs
   * - `scan_out[7:0]`
     - out
     - 8
     - core (6:0), fabric (7)
     - scan chain outputs; tied low in the RTL until the chains are stitched

In functional use `scan_en` and `test_mode` are held at 0.

The time base
-------------

The analyzer stamps every channel word with the `gate_time` value that is sampled in the same cycle. The GATE parser drives `gate_time` with its own count of core cycles, and grant start times are given in the same count, so burst times and grants agree even across a core reset of the analyzer alone. The analyzer uses the values as given and does not require them to advance by one each cycle. Times are compared modulo 2^31, so a difference d counts as negative when bit 30 of d mod 2^31 is set.

For the order of grants against envelopes the analyzer also keeps a local count of core cycles, which a core reset clears. Every word and every grant carries its arrival in that count. Only the grant queue compares arrivals (see grants and grant verdicts), and its comparisons hold however long a grant waits, the context sweep included.

In the rest of this document a cycle is named by the cycle in which a word or grant is in its input register, which is the cycle after it was presented at the ports. The stamp of a word is therefore the `gate_time` presented with it.

Channel streams
---------------

Each channel presents one 128-bit word per cycle while `chN_valid` is 1, with no backpressure. A word holds two 64-bit envelope quanta (EQs), lane 0 first. The bytes of a word are in stream order from bits 7:0 of lane 0 to bits 63:56 of lane 1. Words with `chN_valid` at 0 carry nothing and are ignored.

A burst begins with a word that has `chN_burst` at 1. The burst's stamp is that word's stamp.

An EQ marked by `chN_eh[k]` is an envelope header.

.. list-table:: Envelope header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - LLID
   * - 29:16
     - payload length in bytes, 1 to 16,383
   * - 30
     - frame end (FE): the payload ends a frame
   * - 55:31
     - reserved, covered by the header check
   * - 63:56
     - HCS, CRC-8 over bits 55:0

The HCS uses the polynomial x^8 + x^2 + x + 1, a start value of 0, no reflection and no final inversion. Bits 55 down to 0 are shifted in, bit 55 first. A header is good when the result equals bits 63:56.

The payload follows the header in the next ceil(length / 8) EQs of the same channel: the next lane of the same word, or lane 0 of the next valid word. Only the last EQ may be partly filled, and it then holds (length mod 8) bytes in its low bytes. An EQ that is neither a header nor an expected payload EQ is idle and is ignored.

Processing of one channel
~~~~~~~~~~~~~~~~~~~~~~~~~

A channel has at most one open envelope, which is one whose header was good and whose payload is still expected. Each valid word is processed in this order.

1. If `chN_burst` is 1 and an envelope is open, that envelope is closed as truncated.
2. Each lane in turn, lane 0 first:

   * A lane marked as a header closes the open envelope, if any, as truncated. The header is then checked.
   * A lane that is expected payload adds its bytes to the open envelope. If it is the envelope's last EQ, the envelope closes as complete.

A header is counted once on `HDR_ERROR` and opens no envelope when its HCS is wrong, when its length is 0, or when it lies in lane 0 and lane 1 of the same word is also a header (an envelope that cannot hold a byte). A header of length 0 has no effect on its LLID, whether or not lane 1 holds a header. A lane-0 header with an LLID in range that fails only because lane 1 holds a header leaves a discarded envelope (see frame check). A good header whose LLID[15:9] is not zero is counted on `DROP_RANGE`; its payload is still tracked, so that the following EQs are not taken as idle, but it gets no context operation and no record. A good header that arrives while the context sweep runs (see resets) is counted on `DROP_SWEEP`, and is tracked and discarded in the same way. Every other good header issues a context operation, as described under issue and grants.

So in one cycle a channel can close at most two envelopes: one truncated, then one complete (a new header in lane 0 whose whole payload lies in lane 1). At most one of its envelopes carries payload bytes in a cycle.

An envelope's length in its record is the number of payload bytes received, which equals the header's length unless it was truncated.

Deskew and channel enable
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a programmed delay of 0 to `DESKEW_DEPTH` words (8 in this build) and an enable. A word in its input register in cycle a reaches the merge stage (M0) in cycle a + 3 + d, where d is the channel's active delay. So the skew between the channels that the analyzer can remove is `DESKEW_DEPTH` x 12.8 ns = 102.4 ns.

A channel whose active enable is 0 treats every input word as not valid.

Software writes the requested delay and enable in `CTRL`. A request takes effect in the first cycle in which its channel is idle, which means that no valid word is in the input register, in F1, in F2 or in any entry of the deskew FIFO. Because the FIFO keeps the last `DESKEW_DEPTH` words, a channel whose last valid word is in its input register in cycle a becomes idle in cycle a + 10, or in cycle a + 11 when its active delay is `DESKEW_DEPTH`, if no word arrives before then. The new values are active from the cycle after the first idle cycle. So at an active delay below `DESKEW_DEPTH`, a word in cycle a + 11 and every later word take the new values. At the full delay a word in cycle a + 11 still finds the channel busy, so it takes the old values and the request stays pending. A change never repeats or skips a word. While a channel carries traffic without such a gap, its request stays pending, which `STATUS` shows.

Bonding and byte order
~~~~~~~~~~~~~~~~~~~~~~

After deskew the two channels form one stream. In every cycle, all of channel 0's events (lanes in order) come before all of channel 1's. An LLID can thus carry bytes on both channels in one cycle, up to 32 bytes in all, and its bytes are taken in that order. A record's bonded flag is set when, in at least one cycle in which its envelope carried payload bytes, the other channel carried payload bytes of the same LLID. The payload bytes of a discarded envelope (see frame check) count here as payload bytes of their LLID.

Frame check
~~~~~~~~~~~

A frame is the sequence of an LLID's payload bytes, in merged order, from the first byte after the previous frame end up to the end of an envelope with FE set. Its last four bytes are the FCS. The analyzer runs CRC-32 of IEEE 802.3 over it (reflected, polynomial 0x04C11DB7, start value 0xFFFFFFFF), and the frame is good when the CRC register after all of its bytes, FCS included, equals 0xDEBB20E3.

Each LLID has a CRC state and a skip flag. The analyzer handles the events of one LLID in merged order:

.. list-table:: Frame-check events
   :header-rows: 1

   * - Event
     - FCS verdict in the record
     - Effect on the LLID
   * - payload bytes of a recorded envelope
     -
     - bytes enter the CRC state
   * - payload bytes of a discarded envelope
     - no record
     - skip set
   * - complete close, FE = 0
     - none
     - state kept
   * - complete close, FE = 1, skip = 0
     - good or bad
     - state restarts at 0xFFFFFFFF
   * - complete close, FE = 1, skip = 1
     - none
     - state restarts, skip cleared
   * - truncated close, FE = 1
     - none
     - state restarts, skip cleared
   * - truncated close, FE = 0
     - none
     - skip set
   * - close of a discarded envelope, FE = 1
     - no record
     - state restarts, skip cleared
   * - close of a discarded envelope, FE = 0
     - no record
     - skip set

A discarded envelope is one whose header has a good HCS, a length above 0 and an LLID in range but gets no context operation. Either the header was dropped on `DROP_LATE` or `DROP_SWEEP`, or it lay in lane 0 and was counted on `HDR_ERROR` only because lane 1 of the same word held a header. In the second case the envelope closes at once, truncated and without bytes. A truncated or discarded envelope takes its FE from its header. The bytes of a discarded envelope never enter the CRC state, and each of them sets the skip flag in its place in the merged order, so a frame end of the LLID that follows them on either channel reports no verdict. The skip flag makes the frame that a loss has cut report no verdict rather than a false bad one, and a loss at a frame end starts the next frame cleanly. Envelopes dropped on `DROP_RANGE` have no effect on any LLID. A record that the record queue refuses (`DROP_RECORD`) still had its full effect on the LLID.

Bytes that follow a restart in the same cycle start the new frame. For example, if channel 0 completes a frame of LLID 5 in a cycle in which channel 1 also carries LLID 5 bytes, those channel 1 bytes are the first bytes of LLID 5's next frame.

A core reset sets every skip flag, because a frame may have been cut by it, and the sweep sets every state to 0xFFFFFFFF. So the first frame end of each LLID after a core reset reports no verdict, unless a discarded or truncated close with FE has restarted the LLID before it.

Grants
------

A grant is present when `gate_valid` is 1, at most one per cycle. A grant whose `gate_llid[15:9]` is not zero is counted on `GRANT_RANGE` and is otherwise ignored. Every other grant is stamped with its arrival (the cycle a in which it is in its input register) and is written into the grant queue at the end of cycle a + 2, so it is in the queue from cycle a + 3. The queue holds `DESKEW_DEPTH` + 4 = 12 grants in arrival order. A grant is lost and counted on `GRANT_OVERFLOW` when the queue then holds 12 grants apart from a head that leaves in cycle a + 2. So the head that leaves in cycle x makes room for the grant of arrival x - 2. The queue keeps grants in order against envelopes: a grant of arrival a is eligible to leave the queue in cycle x only when both channels' M0 words carry later stamps, which is when x >= a + 4 + max(d0, d1), with d0 and d1 the active delays of cycle x - 1. Note that the delays of the cycle before are used, which matters only in the cycle after a delay change, when the changed channel is idle. A grant can wait in the queue for any time, during the sweep or while headers take every slot.

Each context has one outstanding grant: a 31-bit start, a 16-bit length and a valid bit. A grant's operation replaces the outstanding grant and counts on `GRANTS`, and also on `GRANT_REPLACED` when the previous grant was valid.

Issue of context operations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context pipeline starts one operation per cycle. A good, in-range header outside the sweep must start its operation in the cycle in which it is in M0 or in the next one, because the payload delay covers one cycle of waiting. A context inspection, requested by a `CTX_SELECT` write, counts the cycles it waits, sweep cycles included, from the first cycle r in which its request is present in the core domain. If it has not issued before, it has waited `INSPECT_WAIT` = 4 cycles in cycle r + 4. The operation of cycle x goes to the first of these that is present.

1. An inspection that has waited 4 cycles.
2. The head of the grant queue, when it is eligible and the queue held at least 6 grants at the start of the cycle (the grants of arrival x - 3 and earlier).
3. A header waiting from cycle x - 1, channel 0 first.
4. A header in M0 in cycle x, channel 0 first.
5. The head of the grant queue, when it is eligible.
6. An inspection that has waited fewer cycles.

A header in M0 that is not served waits for cycle x + 1. A waiting header that is not served is dropped and counted on `DROP_LATE`, and its envelope is discarded. This is the same whether the slot went to a grant or to an inspection. A grant that is not served stays in the queue. During the context sweep no operation starts, headers are dropped as described above, and grants stay in the queue. An inspection that has waited 4 cycles by the end of the sweep issues in the first cycle after it.

For example, if both channels present a header in M0 in cycles x and x + 1, the operations of cycles x to x + 2 go to channel 0's and channel 1's header of cycle x and channel 0's header of cycle x + 1, and channel 1's header of cycle x + 1 is dropped.

An inspection takes a single slot, so the head of the grant queue loses at most one slot to each inspection. If that is the slot of cycle x and the queue is full, the grant of arrival x - 2 is lost on `GRANT_OVERFLOW`. This can happen while grants arrive in consecutive cycles, for example with a full queue after the sweep.

Grant verdicts
~~~~~~~~~~~~~~

A header operation starting in cycle x, for a header with arrival stamp s (the local arrival cycle of its word), uses as its grant the newest grant of its LLID that is still in the grant queue in cycle x and arrived no later than s (arrival a <= s), however long that grant has waited. When there is none, it uses the outstanding grant of its context, as left by every operation that started before it. The waiting grant is left in the queue and is applied in its turn, so the context ends the same whatever the deskew delays.

With burst stamp b (the stamp of the first word of the header's burst), header stamp h, header lane l and n = ceil(length / 8) payload EQs, the envelope's expected end is e = h + floor((l + n) / 2), the stamp of its last word if the burst has no gaps. Against a valid grant with start S and length L:

* early is set when (b - S) mod 2^31 is negative, that is, bit 30 set;
* overrun is set when (e - S - L) mod 2^31 is not negative.

Without a valid grant, no-grant is set and early and overrun are clear. A header with no burst stamp (a header on a channel that has not seen a burst mark since reset) uses its own stamp as b.

Context update
~~~~~~~~~~~~~~

A header operation adds the header's length field to the context's 24-bit byte count (modulo 2^24) and stores the low 24 bits of the header stamp as the last time. A truncation does not correct the byte count. A grant operation writes the grant. An inspection changes nothing and copies the context into the `CTX_*` registers.

Records
-------

Each envelope that issued its operation yields one record when it closes, or is counted on `DROP_RECORD`. The record is two words, and `rec_last` is 1 on the second.

.. list-table:: Record word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - header stamp

.. list-table:: Record word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - channel
   * - 1
     - bonded
   * - 10:2
     - LLID[8:0]
   * - 24:11
     - payload bytes received
   * - 26:25
     - FCS verdict: 0 none, 1 good, 2 bad
   * - 27
     - early
   * - 28
     - overrun
   * - 29
     - no grant
   * - 30
     - truncated
   * - 31
     - 0

Records leave in the order in which their envelopes closed. Of the closes in one cycle, channel 0's come first, and within a channel the truncated envelope comes before the complete one.

An envelope closing in cycle x (the cycle in which its last payload EQ, or the event that truncates it, is in M0) sends its record request to the record queue in cycle x + 6. The queue has two entries. In each cycle the writer first moves the oldest queued record into the record buffer if the buffer has room, and the requests of that cycle then fill the free entries in order. A request that finds no free entry is counted on `DROP_RECORD`.

The record buffer and the output stage together hold 257 records: 256 in the buffer and one in the output stage. A record leaves when its second word has been taken. So with `rec_ready` held low, the 258th and 259th records wait in the queue, and the 260th and later ones are refused.

The record stream is a valid/ready interface. A word is taken in a cycle in which `rec_valid` and `rec_ready` are both 1. Once `rec_valid` is 1 it stays 1, and `rec_data` and `rec_last` hold, until the word is taken or a core reset clears the output stage. The first word of a record can follow the second word of the previous one in the next cycle, so the stream carries one word per cycle with `rec_ready` high, which is one record every two cycles.

Registers
---------

Software reaches the registers over AHB-Lite. Only word accesses (`hsize` = 2) to aligned addresses are served; any other size, a misaligned address or an unmapped address gets an ERROR response and no effect. `htrans` IDLE and BUSY transfers get an OKAY response with no wait state.

A write to a read-only register (`ID`, `DOMAIN`, `STATUS`, `CTX_BYTES`, `CTX_TIME`, `CTX_GRANT_START` or `CTX_GRANT_LENGTH`) gets an OKAY response and has no effect. Bits that a register does not hold are ignored on a write and read as 0.

Registers at 0x000 and 0x004 are in the fabric domain and answer without wait states. All others are in the core domain and are reached through a request and acknowledge handshake, during which `hreadyout` is low. Such an access has five or six wait states, apart from a `CTX_SELECT` write, which lasts until its inspection has run (see requests that meet). Because the handshake must first return to rest, any of these accesses has two more when its address phase falls in the last cycle of another core-register access, and one more when a single idle cycle lies between the two.

The fabric domain sees the core reset through a synchronizer, as `DOMAIN` bit 0. The bit rises within three fabric cycles after `core_rst_n` falls, and falls between two and six fabric cycles after it rises. A core-register access whose address phase finds the bit at 1 ends with an ERROR response and has no effect. So does an access whose handshake is in flight when the core reset asserts, unless its acknowledge has already passed the synchronizer into the fabric domain. Such an access ends normally with an OKAY response, and a read then returns a value that the reset may have cut, so the order of the reset and an access in those two or three fabric cycles is free.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - `ID`
     - RO
     - 0x55544101
     - block identifier
   * - 0x004
     - `DOMAIN`
     - RO
     - 0x00000001 while the core is in reset
     - bit 0: the core domain is in reset (synchronized, so it lags the pin as given under registers)
   * - 0x010
     - `CTRL`
     - RW
     - 0x00000003
     - bit 0 and bit 1: requested enable of channel 0 and 1; bits 11:8 and 15:12: requested delay of channel 0 and 1, 0 to 8 (a larger value is taken as 8 and reads back as 8); other bits read 0
   * - 0x014
     - `STATUS`
     - RO
     - 0x00000003 after the sweep
     - bits 1:0: active enables; bits 11:8 and 15:12: active delays; bit 16 and bit 17: channel 0's or 1's requested enable or delay differs from its active one; bit 20: the sweep runs
   * - 0x018
     - `IRQ_STATUS`
     - RW1C
     - 0
     - bit i (0 to 12) is set when counter i counts; bit 16 is set when the sweep ends
   * - 0x01C
     - `IRQ_ENABLE`
     - RW
     - 0
     - bits as in `IRQ_STATUS`; `irq` is 1 when any bit is set in both
   * - 0x020
     - `CTX_SELECT`
     - RW
     - 0
     - bits 8:0: LLID; a write starts an inspection of that context and ends when the `CTX_*` registers hold the result
   * - 0x024
     - `CTX_BYTES`
     - RO
     - 0
     - bits 23:0: byte count
   * - 0x028
     - `CTX_TIME`
     - RO
     - 0
     - bits 23:0: last time
   * - 0x02C
     - `CTX_GRANT_START`
     - RO
     - 0
     - bits 30:0: start; bit 31: valid
   * - 0x030
     - `CTX_GRANT_LENGTH`
     - RO
     - 0
     - bits 15:0: length
   * - 0x100 + 4i
     - counter i
     - RW
     - 0
     - 32-bit event counter, wraps; a write of any value clears it

.. list-table:: Counters
   :header-rows: 1

   * - i
     - Name
     - Counts
   * - 0
     - `RECORDS`
     - records written into the record buffer
   * - 1
     - `HDR_ERROR`
     - headers with a wrong HCS, a length of 0, or no room for a byte
   * - 2
     - `DROP_LATE`
     - headers dropped for want of an operation slot
   * - 3
     - `DROP_RANGE`
     - good headers with LLID[15:9] not zero
   * - 4
     - `DROP_SWEEP`
     - good headers in range during the sweep
   * - 5
     - `DROP_RECORD`
     - record requests refused by the full record queue
   * - 6
     - `GRANTS`
     - grant operations
   * - 7
     - `GRANT_REPLACED`
     - grant operations that replaced a valid grant
   * - 8
     - `GRANT_RANGE`
     - grants with LLID[15:9] not zero
   * - 9
     - `GRANT_OVERFLOW`
     - grants lost to a full grant queue
   * - 10
     - `FRAMES_GOOD`
     - records with FCS verdict good
   * - 11
     - `FRAMES_BAD`
     - records with FCS verdict bad
   * - 12
     - `TRUNCATED`
     - record requests with the truncated flag

`FRAMES_GOOD`, `FRAMES_BAD` and `TRUNCATED` count when the record request is made, whether or not the queue takes it. So every good header yields exactly one of: a record, or a count on `DROP_RANGE`, `DROP_SWEEP`, `DROP_LATE` or `DROP_RECORD`.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Header and grant operations on one LLID
     - Applied in slot order. A header sees every grant that arrived no later than its own word, whether in the context or still queued, and no grant that arrived later.
   * - Operations on one LLID one to four cycles apart
     - Each sees the result of every earlier one, exactly as if the context were updated at once.
   * - Bonded envelopes of one LLID in one cycle
     - Channel 0's bytes are taken before channel 1's.
   * - Lane-0 write-back of a closing envelope against a later lookup of the same LLID
     - The later envelope starts from the written state, whatever the spacing.
   * - More record requests in one cycle than free queue entries
     - Taken in close order; the rest are counted on `DROP_RECORD`.
   * - Counter write and count in one cycle
     - The counter ends at the count of that cycle (cleared, then counted).
   * - `IRQ_STATUS` clear and set of one bit in one cycle
     - The bit stays set.
   * - `CTRL` write against channel traffic
     - The write reaches the channel control in one core cycle of the access, which is not specified, so the order of the write and the channel's idle cycles during the access is free. A request that meets a busy channel is pending until the channel is idle, and a second write replaces it.
   * - Inspection against header and grant operations
     - Takes the lowest priority until it has waited 4 cycles and the highest from then on. It sees every operation that started before it.
   * - Inspection during the sweep, or while other operations take every slot
     - Outside the sweep the inspection issues in cycle r + 4 at the latest, ahead of every other operation. One requested during the sweep waits for the rest of it, at most 256 core cycles. It issues in the first cycle after the sweep if it has waited 4 cycles by then, and otherwise by cycle r + 4. The `CTX_SELECT` write keeps `hreadyout` low until the `CTX_*` registers hold the result. Outside the sweep a `CTX_SELECT` write ends within 13 wait states, or within 15 when its address phase falls in the last cycle of another core-register access, so the AHB-Lite recommendation of at most 16 wait states is met. During the sweep the rest of the sweep adds to this.
   * - Grant joining a full grant queue in the cycle in which the head leaves
     - The grant is accepted.
   * - Record leaving the full buffer and output stage (257 records) in a cycle in which the record queue holds a record
     - The place is free from the next cycle. In the cycle in which the record's second word is taken the buffer still counts as full, so no queued record moves, and a request that finds both queue entries taken is counted on `DROP_RECORD`.
   * - Read of a counter or of `IRQ_STATUS` against events near the access
     - The value is taken in one core cycle of the access, which is not specified. So the order of the read and an event is free when the event's cycle, as this document gives it (for example a header's M0 cycle or the start of an operation), lies within the access or in the two core cycles before its address phase. An earlier event is always in the value read, and a later one never is.
   * - AHB access to a core register during a core reset
     - ERROR response, no effect.
   * - Core reset asserting while a core-register access is in its handshake
     - ERROR response, unless the acknowledge has already reached the fabric domain, in which case the access ends with OKAY. The order is free in those cycles.
   * - Core-register write in flight when a fabric reset asserts
     - The order is free. The write takes effect or not, and nothing else in the core domain changes. A `CTX_SELECT` write that takes effect still runs its inspection and loads the `CTX_*` registers, and the next core-register access waits until that inspection has ended.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released through a two-stage synchronizer. While `test_mode` is 1, each synchronized reset follows its pin directly.

A core reset clears the channel pipelines and envelope state, the context pipeline, the grant queue, the record queue, the record buffer and output stage, the counters, `CTRL`, `IRQ_STATUS`, `IRQ_ENABLE` and the `CTX_*` registers. During it `rec_valid` is 0 and the channel and GATE inputs are ignored. A request in flight on the register handshake is abandoned, and the AHB access ends with an ERROR response unless its acknowledge has already reached the fabric domain (see registers). The synchronized reset is released on the second rising edge of `core_clk` after `core_rst_n` rises. The context sweep then writes every context (byte count, last time and grant 0, CRC state 0xFFFFFFFF) in the 256 cycles that begin at that edge, and `STATUS` bit 20 is set during them. The first word taken after the reset is in its input register in the second of these cycles. Calling that cycle F, the sweep covers cycles F - 1 to F + 254, and headers that reach M0 in them are dropped on `DROP_SWEEP`. `IRQ_STATUS` bit 16 is set when the sweep ends.

A fabric reset clears the AHB slave, the fabric half of the handshake and the `irq` output register. `irq` is 0 during it and `hreadyout` is 1. A core-domain write whose handshake is in flight when the fabric reset asserts either takes effect or not; nothing else in the core domain changes. Traffic, records and counters run on unchanged.

A fabric reset ends when its synchronizer releases, on the second rising edge of `fabric_clk` after `fabric_rst_n` rises. A transfer whose address phase falls while `fabric_rst_n` is low, or in the two `fabric_clk` cycles after it rises, which end at the releasing edge, gets an OKAY response without a wait state and has no effect, and a read returns 0. A master must not address the analyzer then, so a master that leaves the same reset waits three fabric cycles before its first access. A transfer in the cycle that begins at the releasing edge is served normally. An access to a core register in the first fabric cycle after a core reset ends gets ERROR, since `DOMAIN` bit 0 is still 1 then. An access to `ID` or `DOMAIN` is served normally during and after a core reset.
