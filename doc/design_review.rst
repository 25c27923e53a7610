Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second reading of the plan against the requirements added cases S1 to S6. Each row gives the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench cases are named as in the verification plan, and the Murphi models as in the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Forwarding had no source at lookup spacings 3 and 4. For back-to-back 40-byte envelopes of one LLID with lookups at t and t + 3, the second reads the old row, so the byte counts read 40, 40, 80 instead of 40, 80, 120.
     - serious
     - Two write-history registers (index and lanes 1 to 3) are forwarding sources at C2, newest first.
     - bench `forwarding`; context model
   * - R2
     - The CRC start state was taken at C2, before the previous envelope of the LLID had left X0. A frame spanning envelopes A (header at t, three EQs) and B (header at t + 2) gets B seeded from the state before A, so a good frame fails.
     - serious
     - The start state is resolved at X0 from the newest source of the LLID; lane-0 writes stay forwarding sources until they have landed.
     - bench `protocol`, `forwarding`; context model
   * - R3
     - A two-entry header queue allowed a two-cycle wait, but the payload delay covers one. One-word envelopes on both channels in two consecutive cycles gave a wrong verdict and no drop count.
     - serious
     - A header issues within one cycle of M0 or is dropped and counted on `DROP_LATE` with its payload.
     - bench `bursts`; context model
   * - R4
     - Four-word records drain 0.25 per cycle, while 64-byte frames on both channels close 0.44 envelopes per cycle, so 44% were lost; a second close in one cycle was lost uncounted.
     - serious
     - Two-word records, a two-entry record queue with counted overflow, one record written per cycle.
     - bench `workload` (`line_rate_pct`), `backpressure`
   * - R5
     - Grants were ordered by the context pipeline. With channel 0 delayed 11 words, a GATE arriving one cycle after header H overtook it and H was flagged early; with no delay the same port sequence was clean.
     - serious
     - Grants are stamped on arrival and released only after both channels' M0 words carry later stamps.
     - bench `grants`; context model
   * - R6
     - A delay range of 0 to `DESKEW_DEPTH` - 1 gave 140.8 ns at depth 12, and a skew of 12 words left bonded bytes one cycle apart, so every bonded frame failed.
     - serious
     - The delay runs from 0 to `DESKEW_DEPTH`, and the largest delay reads the entry being overwritten.
     - bench `deskew`
   * - R7
     - Changing a delay from 5 to 7 in mid-burst repeated two words, and from 7 to 5 skipped two, so a header vanished uncounted.
     - serious
     - A new delay or enable takes effect only while its channel is idle.
     - bench `deskew`
   * - R8
     - LLIDs outside 0 to 511 aliased, so 0x7FFE corrupted LLID 510's context.
     - serious
     - A header or grant with LLID[15:9] not zero gets no context operation and is counted on its own counter.
     - bench `errors`
   * - R9
     - Macros rotated by 90 degrees have horizontal met4 supply bars, parallel to the met5 straps, so they cannot be joined.
     - serious
     - No macro is rotated by 90 degrees. Column pairs are R0 and MX, with read ports facing across a channel, and the row is R0 with read ports north.
     - floorplan check (`make check-floorplan`, in CI), rules `macro_rotation`, `macro_column` and `macro_row`; run ci-46ea46d
   * - R10
     - A registered `rec_ready` shows a taken word again in the next cycle, which gives a five-word record.
     - serious
     - `rec_ready` drives the output register's hold enable directly.
     - bench `backpressure`
   * - R11
     - The context fields needed 113 bits in 96.
     - minor
     - 24-bit byte count, 24-bit last time, 31-bit grant start compared modulo 2^31, 16-bit length, valid.
     - bench `forwarding` and `registers` (byte count, last time and grant read back by inspection), `grants` (`gate_time` crosses 2^31); model unit checks (`model/test_model.py`, grant flags modulo 2^31)
   * - R12
     - Grants could starve while one-word envelopes filled every slot.
     - minor
     - A grant takes the slot ahead of headers when the grant queue is half full, and the header is dropped and counted.
     - bench `grants`
   * - R13
     - The record macros did not fit east of the context row.
     - minor
     - Record macros stand above the east end of the row.
     - floorplan check (`make check-floorplan`, in CI), rule `macro_records`; run ci-46ea46d
   * - S1
     - A lane-0 write stopped being a forwarding source once it had landed. With LLID 5 closing in X0 at cycle 4, LLID 9 in between, and the next LLID 5 header in M0 at cycle 3, its lookup read lane 0 before the write, and X0 in cycle 7 found no newer source, so a good frame was reported bad.
     - serious
     - Every register that holds an LLID's CRC state takes each newer state of that LLID, so a write-back replaces the state carried by a later operation however long that envelope waits.
     - bench `forwarding`; context model
   * - S2
     - With channel 0 delayed 12 words, a grant arriving one cycle before a channel 1 header of its LLID was released only after the header had issued, so no single release time gave arrival order.
     - serious
     - Each header searches the waiting grants and uses the newest of its LLID that arrived no later than its own word, else the context's grant.
     - bench `grants`; context model
   * - S3
     - The idle test ignored the FIFO. A delay changed from 2 to 12 after a short burst replayed the burst from stale FIFO entries, and a change from 12 to 2 skipped a burst that lay wholly inside the FIFO.
     - serious
     - A channel is idle only when no valid word is in the input register, F1, F2 or any FIFO entry.
     - bench `deskew`
   * - S4
     - The GATE parser had no way to learn the analyzer's time. After a core reset of the analyzer alone, its counter restarted and every punctual burst was flagged early.
     - serious
     - A `gate_time` input carries the parser's time counter, and the analyzer uses it as its time base for stamps and grant checks.
     - bench `reset_core`
   * - S5
     - An envelope dropped in mid-frame made the good frame it belonged to report a bad FCS, and a dropped frame end made the next good frame fail too.
     - serious
     - Per-LLID skip flags and restart rules for discarded and truncated envelopes, so the cut frame reports no verdict and the next frame starts cleanly.
     - bench `bursts`; envelope model
   * - S6
     - A truncating burst mark followed by a complete one-word envelope closed two envelopes on one channel in one cycle, with no path for the second.
     - serious
     - Two closes per channel per cycle, truncated first, each with its own lane-0 write-back and record request; every refused request is counted.
     - bench `protocol`; envelope model

Grant-queue change
------------------

The grant search of release 1.0 compared 8-bit arrival stamps modulo 256. The aged flag that mends it changes the grant checker's search and release, so its cases were worked cycle by cycle from the specification's grant queue section and the patch: a grant through the 256-cycle sweep after a core reset, a slot reused after its entry aged, a full queue, counts 0 and 1, and a core reset in mid-queue. The bounds were recomputed: an entry is valid from an age of 3, its flag reads 1 from an age of 65, and a searching header is at most 11 cycles old, so an unflagged entry's lead lies between -11 and 64 and the test against 128 is exact. A random comparison of the patched queue with a queue model that keeps unbounded arrival times gave no difference in 40 runs of 400,000 cycles, and about 104,000 per run on the release's queue. No fault was found in the change.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - In release 1.0 a header misses a queued grant of its LLID once that grant has waited 128 cycles or more, during the sweep after a core reset or behind headers in every slot, so the record's early, overrun and no-grant flags are wrong. The release age also wraps at 256.
     - serious
     - Each entry sets an aged flag at an age of 64, and a flagged entry counts as arrived and released.
     - bench `grants`
   * - G2
     - The flag is set when the 8-bit stamp equals the cycle count less 64, so it relies on the cycle count advancing by one every clock, as the release age and the header stamps already do. No input sequence breaks that rule.
     - none
     - None. A set on any age from 64 to 127 would also stand a skip of fewer than 64 cycles, should the time base ever change.
     - review only

End offset and inspection wait
------------------------------

Two more faults of release 1.0 were found against the interface document after the release, and both are mended in the RTL. For the inspection we worked the handshake through from the write's address phase to `hreadyout` and checked the result with a probe bench at every phase of the two clocks. Under full load a `CTX_SELECT` write has 12 wait states after an idle bus and 14 right after another core-register access, and the interface states 13 and 15 to leave a cycle for synchronizer timing. With a wait of 8 cycles the same analysis gave 15 and 17, above the AHB-Lite recommendation of 16, which is why `INSPECT_WAIT` is 4.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The end offset floor((lane + EQs) / 2) was held in 10 bits, and it reaches 1024 for lengths from 16,369 in lane 1 and 16,377 in lane 0. An envelope of that length ended 1024 cycles early in the grant check, so an overrun of up to 1024 cycles was not flagged.
     - serious
     - The offset is held in 11 bits. The other terms derived from the length field (the remaining EQs, the received bytes and the byte count) were checked and are wide enough.
     - bench `grants`
   * - E2
     - An inspection took only a slot that no header or grant wanted, so with a header in every slot a `CTX_SELECT` write held `hreadyout` low for as long as the traffic lasted, and every later core-register access waited for it.
     - serious
     - An inspection that has waited `INSPECT_WAIT` = 4 cycles takes the next slot ahead of every other operation. The header it displaces waits or is dropped on `DROP_LATE`, as for a grant at the priority level.
     - bench `registers` and `reset_fabric`; model unit check
