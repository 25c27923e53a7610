Protocol models
===============

Two Murphi models check the rules of the analyzer that decide byte order, frame verdicts and context data before the merge, FCS and context RTL depends on them. The envelope model (``formal/envelope.m``) works at the level of EQs on the two channels. The context model (``formal/context.m``) runs the issue stage, the context pipeline, the grant queue and the lane-0 write-back cycle by cycle. Both are run by ``make model`` with rumur (Debian package ``rumur``, version 2025.02.02), whose generated C is compiled with ``-O2 -mcx16``. The target fails when a model finds an error, runs past five minutes or cannot be built. It is run outside CI.

Each rule that a model found wrong in the specification is kept as a boolean constant at the head of the model, set to the corrected rule. Setting one to false replays its counterexample.

Envelope model
--------------

The model holds two channels and two LLIDs. Each channel delivers words of two lanes, with or without a burst mark, and with gaps. A lane holds a header, the next payload EQ of the open envelope, or an idle EQ. Envelopes are 1 to 3 EQs long. A header is issued, dropped on `DROP_LATE`, out of range, or corrupt (HCS error). The context sweep runs from the start and ends at any cycle boundary. Channel 0's events are handled before channel 1's, lane by lane, as the Interface of the upstream traffic analyzer sets out under Bonding and byte order.

A sender and a receiver are kept for each channel. The sender knows what it put on the line, and the receiver follows its envelope rules (Processing of one channel, Frame check). A payload EQ that reaches a receiver with no open envelope, an EQ of another envelope, or an idle EQ where the receiver expects payload is an error. Idle EQs are ignored only where the interface says so. The sender also keeps a ghost frame for each LLID, which counts its EQs since the last frame end (modulo 4) and is marked cut when an EQ of it is lost.

The CRC state is abstracted as the number of EQs of the current frame that it holds, or as mixed when it holds anything else. Slot A of the FCS engine is modelled as a copy of the state after channel 0's bytes, which channel 1's bytes continue when the two are bonded.

.. list-table:: Envelope model checks
   :header-rows: 1

   * - Check
     - Form
   * - Every header is counted once: a record (or `DROP_RECORD`), `HDR_ERROR`, `DROP_RANGE`, `DROP_SWEEP` or `DROP_LATE`
     - assertion at each close
   * - The CRC state of an LLID whose frame has lost nothing holds exactly that frame's EQs, in merged order
     - invariant at every cycle boundary
   * - A verdict is given only when the frame lost nothing, and only over exactly its EQs
     - assertion at a complete close with FE
   * - A verdict is withheld only from a frame that lost something
     - assertion at a complete close with FE
   * - No EQ reaches a receiver that does not expect it
     - error statements
   * - No deadlock
     - rumur stuttering check

The model leaves out byte granularity (a partly filled last EQ), the deskew, the issue arbitration (any in-range header may be dropped late), the record queue, the grant verdicts and the bonded flag. A corrupt header is taken as noise on the line, with no LLID, so its payload EQs are idle to both sides. No envelope is open on the line at the reset, but a frame may be, so every ghost frame starts cut. A loss of exactly four EQs of one frame would not be seen by the modulo-4 count.

Context model
-------------

The model holds two LLIDs in one bank (rows 0 and 1), so that their lane-0 write-backs share port 0. The grant queue has two entries and is half full with one, the lane-0 write buffer has four entries, and each channel's deskew delay is 0 or 1. A run is either three headers without a grant, or two headers and one grant, offered at any cycles. An envelope carries its payload in the header word, in one later word, or in both. The byte count is kept as the number of headers, and the grant as its identity.

Time is counted from the port. A header reaches M0 after its channel's delay, and a grant joins the queue at the end of its arrival cycle. The stages and timing are those of the specification of the analyzer (Context pipeline, FCS engine). The lookup address is captured at the end of C0, port 1 is read at the falling edge in C1, and a C4 write lands at the falling edge of the next cycle. A read and a write of one row at one falling edge give an undefined value. A lane-0 write enters the buffer at the end of its close cycle, drives port 0 in the next cycle if it is the oldest in its bank, lands at the falling edge of the cycle after that, and is a forwarding source until the end of that cycle. When a header operation leaves C3 before its envelope has started, its lane-0 data moves to that channel's pending start state.

Every close is taken as a restart, which makes a new CRC state. CRC states are abstracted as fresh or stale. When X0 makes a new state of an LLID, every register on the snoop list takes it, and every other copy of that LLID becomes stale. The lanes 1 to 3 are checked against a sequential copy of each context, which every operation updates as it issues.

.. list-table:: Context model checks
   :header-rows: 1

   * - Check
     - Form
   * - Every input that C3 uses equals the sequential context of its issue, and is never an undefined read
     - assertion in C3
   * - A header is checked against the newest grant of its LLID that arrived no later than its word, by port arrival
     - assertion in C3
   * - The start state that X0 takes is the newest CRC state of the LLID
     - assertion in X0
   * - An envelope's operation is in C2 or C3 when its first payload reaches X0
     - assertion in X0
   * - The context memory holds the newest lanes 1 to 3 of an LLID that no operation or write-history register holds
     - invariant
   * - The newest CRC state of an LLID is in a running state, in its newest buffer entry, or else in lane 0
     - invariant
   * - The pipeline, write history, grant queue, waiting headers and write buffer are empty 12 cycles after the last input
     - invariant
   * - The lane-0 write buffer never refuses a write, and the pending start state is never taken twice
     - assertions

The model leaves out the bonded slot (bytes of one LLID on both channels in a cycle are taken as consecutive), FE, inspections, the sweep, grant queue overflow, deskew delays above 1, counter widths and the wrap of the time base.

We checked that the model sees a known fault. With the older write-history register removed, it reports an undefined read used in C3 for two operations of one LLID four cycles apart.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - envelope
     - 93 bits
     - 8,396,388
     - 88,635,304
     - 77 s
     - no error
   * - context
     - 516 bits
     - 6,449,500
     - 12,433,494
     - 179 s
     - no error

Both results hold with the rule changes below applied in the models. With the rules as first written, each model fails as described.

Counterexamples and decisions
-----------------------------

Cycles are numbered from 1, and LLID 0 is used throughout.

Bonding across a restart (envelope model, ``BondEndsAtRestart``). In cycle 1, channel 1 carries header A in lane 1 (1 EQ, FE set). In cycle 2, channel 0 carries header B (1 EQ, FE clear) and B's EQ, and B completes. Channel 1 carries header C in lane 0, which truncates A and restarts the LLID because A has FE, and C's EQ in lane 1. Channel 0's part ends no frame, so the compaction rule bonds C's EQ onto B's, and the frame that starts with C holds B's bytes. We decided that channel 1's bytes follow channel 0's in one slot only when no restart of that LLID lies between them in merged order (a frame end or a truncated close with FE after channel 0's bytes, or a truncated or discarded close with FE ahead of channel 1's bytes).

Reset in mid-frame (envelope model, ``ResetSetsSkip``). A frame is on the line when the core reset comes. After the sweep, header A (1 EQ, FE set) and its EQ arrive. The skip flag is clear after the sweep, so a bad verdict is given over the tail of a frame. We decided that the reset sets every skip flag, so the first complete frame of each LLID after a reset gives no verdict unless an earlier close with FE has cleared the flag.

Drops during the sweep (envelope model, ``SweepCloseActs``, with the reset rule applied). During the sweep, channel 1 carries header A (1 EQ, FE set), which is counted on `DROP_SWEEP`, and its EQ. After the sweep, a whole frame B (1 EQ, FE set) follows. The close of A had no effect on the LLID, so the skip flag from the reset withholds the verdict on B. We decided that the close of an envelope dropped on `DROP_SWEEP` acts on its LLID like the close of a discarded envelope.

A header that holds no byte (envelope model, ``EmptyHeaderActs``). In cycle 1, channel 0 carries header A (1 EQ, FE clear) and its EQ. Channel 1 carries header E in lane 0 (FE set) and header B in lane 1. E is counted on `HDR_ERROR` and has no effect, so A's bytes stay in the CRC state and B's frame will be checked over them too. We decided that such a header, when its HCS is good and its LLID in range, acts on its LLID like the close of a discarded envelope.

Bytes lost ahead of a frame end (envelope model, ``LostBytesSetSkip``). After a frame end, channel 0 carries header A in lane 1 (1 EQ, FE set) in cycle 1. Channel 1 carries header D in lane 0 (2 EQs, FE clear), which is dropped on `DROP_LATE`, and D's first EQ in lane 1, which is discarded. In cycle 2, A's EQ completes A. D has not closed, so the skip flag is still clear and A's frame, which lost D's EQ, gets a verdict. We decided that every discarded EQ sets the skip flag of its LLID as it passes X0, and that the close of a discarded envelope restarts the state when FE is set and does nothing more otherwise.

Grant joining in the search cycle (context model, ``SearchSeesJoin``). Both delays are 0. In cycle a, a header word on channel 1 and a grant G are in their input registers. In cycle a + 3 the header is in M0 and searches the queue, while G is written into the queue only at the end of that cycle. The header issues in a + 3, finds no queued grant and no grant in the context, and is flagged no-grant, although G arrived with its word. We decided that the M0 search also covers the grant that joins the queue in the same cycle.

Lane-0 write against a waiting header (context model, ``LookupTakesBuffer``). Both delays are 0 and there is no grant. Header A (channel 1, payload in the header word) is in M0 in cycle 1 and issues. In cycle 4, header B (channel 0, payload in a later word) and header C (channel 1, payload in the header word) are in M0. B issues in cycle 4, and C waits and issues in cycle 5. In cycle 5, A closes in X0. B is in C0 and takes the new state, but C is in the issue stage, which the snoop list leaves out. A's write drives port 0 in cycle 6, lands at the falling edge of cycle 7 and leaves the buffer. C's lookup is in C0 in cycle 6 and its read meets A's write on the same row in cycle 7, so C's lane-0 data is undefined. In cycle 8, C's payload reaches X0, no other source holds the LLID, and X0 starts C's envelope from the undefined value. We decided that an operation in C0 also takes the newest lane-0 write of its LLID that is in the write buffer, and from then on snoops as before. Taking the issue stage into the snoop list is not enough, since with two writes queued in one bank a write can land after a lookup that was issued later than the close.

Restart after the previous slot (context model, ``NewestOfLastCycle``). Both delays are 0. In cycle 1, header A (channel 0, payload in the header word and one later word), header D (channel 1) and a grant are present. A issues in cycle 1 and D waits. In cycle 2 the grant is eligible and the queue is half full, so the grant takes the slot and D is dropped on `DROP_LATE`. In cycle 5, X0 takes A's first bytes in slot A, and then the discarded close of D restarts the LLID. In cycle 6, A's last bytes take source 2, the result of the previous cycle's slot, which is older than the restart that followed it. We decided that source 2 is the newest state made for the LLID in the previous cycle, which is the result of its later slot or a restart that followed that slot.

The models also fixed these readings of the specification: slot B's result is newer than slot A's when both hold one LLID, one pending start state per channel is enough, and the lane-0 write-buffer timing is as given under Context model above. Each counterexample above is to become a bench case.
