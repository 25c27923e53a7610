Verification
============

The analyzer is checked by a self-checking SystemVerilog testbench that replays cases written by a Python reference model. The model (`model/uta_model.py`) is written from the interface document (Interface of the upstream traffic analyzer) alone and knows nothing of the RTL. Each case drives the core-domain ports cycle by cycle, runs a script of AHB accesses on the fabric clock, and lists the records that must leave the block in order. Counters and registers are checked by the reads in the AHB script, and every case reads all thirteen counters at its end.

Running the model
-----------------

The cases are generated, and the files under `tests/cases/` are committed with their generator. The generator uses a fixed seed for each case, so a rerun writes byte-identical files.

There is one bench (`tb/uta_tb.sv`) and one set of cases, and both belong to the RTL under `rtl/`. The sign-off configuration `signoff/uta.toml` builds the bench on that RTL and runs every case.

.. code-block:: sh

   python3 -m pytest model/test_model.py
   python3 model/cases.py
   python3 model/uta_model.py tests/cases/*

The unit checks cover the model's building blocks: CRC-32 against `zlib.crc32`, the HCS CRC-8 against a bitwise reference, the 0xDEBB20E3 residue, the grant flags modulo 2^31, the issue example of the interface document (section Issue of context operations), the grant eligibility formula and the record capacity with `rec_ready` held low. One check holds the model to the issue rule of context inspections: an inspection takes a free slot at once, and under full load the slot of cycle r + `INSPECT_WAIT`, where it drops a waiting header or keeps a grant at the priority level in the queue, and one requested during the sweep issues in the first cycle after it. Five more checks hold the model to the frame-check rules that the protocol models settled: the skip flags that the reset sets, the closes of envelopes dropped in the sweep, a good lane-0 header with a header behind it, bytes of a late-dropped envelope ahead of a frame end on the other channel, and a grant found by the search in the cycle in which it joins the queue. The last command replays the case files through the model and compares them with the expected records and read values.

Reference model
---------------

The model is a cycle loop over the expanded `core.txt`. It names cycles as the interface document does, so a word presented in cycle i is in its input register in cycle i + 1. It follows the deskew delays, the issue priorities, the grant queue, the frame-check event table, the record queue and the 257-record capacity exactly. The output stage is kept simple, and a record held there leaves at one word per cycle while `rec_ready` is high.

A register write in `ahb.txt` is taken to land in the core domain 12 core cycles after the `AT` line before it, and each further access after the same `AT` 13 cycles later, which is about eight fabric cycles. Reads of core registers are evaluated at the same times. After a `P` line the time is unknown, so every access whose value the model supplies follows an `AT`.

A `CTX_SELECT` write holds its access until the inspection has run, and after a fabric reset that cuts such a write, the next core-register access waits for the same inspection. The model issues the inspection by the rule of the interface document, with cycle r taken as the cycle in which the write lands, but it does not know how long the access itself lasts. It therefore refuses a case that reads a `CTX_*` result while an inspection waits, a `WF` line on any other register, a `WF` line whose write could land after its fabric reset (the reset must come at least 4 core cycles after the latest landing of the three runs), and a `WF` line whose inspection has already run when the reset asserts.

Because the handshake latency and the output latency are not specified, the generator runs each case three times with different settings of that timing and refuses a case whose records, read values or `irq` checks differ between the runs.

.. list-table:: Timing settings of the three runs
   :header-rows: 1

   * - Setting
     - Run 1
     - Run 2
     - Run 3
   * - Write landing after `AT` (core cycles)
     - 12
     - 6
     - 20
   * - Spacing of accesses after one `AT`
     - 13
     - 10
     - 16
   * - Extra cycles from buffer to output stage
     - 0
     - 3
     - 1
   * - Start of the sweep against the release
     - as read
     - one cycle earlier
     - one cycle later

Run 1 writes the files. The model also notes any event whose outcome rests on one of the readings listed below that the cases avoid, and the generator refuses such a case.

Each case also states what it means to show, such as the verdict and flags of chosen envelopes or the final value of a counter, and the model must agree. Two further checks run on every case. The good headers decoded from `core.txt` after the last core reset, less those on a disabled channel, must equal the number of records plus the counts on `DROP_LATE`, `DROP_RANGE`, `DROP_SWEEP` and `DROP_RECORD`. The written files are read back and replayed through the model.

Case file format
----------------

Each bench run is one case, a folder `tests/cases/NAME/` with the files `core.txt`, `ahb.txt` and `records.txt`. The bench gets `+case=NAME` and reads the files relative to the project root, from which it runs. Every file starts with the line `# generated by model/cases.py; do not edit`, and any further line starting with `#` is skipped. Numbers are hexadecimal without a prefix unless a field says otherwise, and fields are separated by single spaces.

`core.txt` holds the core-domain inputs, one line per stretch of identical cycles. Line i of the expanded file (cycle i, counting from 0) is presented to the ports right after rising edge i of `core_clk` and sampled at rising edge i + 1.

.. list-table:: Fields of a `core.txt` line
   :header-rows: 1

   * - Field
     - Content
   * - COUNT
     - decimal, number of consecutive cycles for which the line's values are presented; above 1 only for idle stretches
   * - RST
     - `core_rst_n`
   * - CH0V, CH0B
     - `ch0_valid`, `ch0_burst` (0 or 1)
   * - CH0EH
     - `ch0_eh`, 0 to 3 (bit k marks lane k)
   * - CH0DATA
     - `ch0_data[127:0]`, 32 digits
   * - CH1V, CH1B, CH1EH, CH1DATA
     - the same for channel 1
   * - GV
     - `gate_valid`
   * - GLLID, GSTART, GLEN
     - `gate_llid` (4 digits), `gate_start` (8 digits), `gate_length` (4 digits)
   * - GTIME
     - `gate_time` (8 digits) in the first cycle of the line; it advances by one in each further cycle of the line
   * - READY
     - `rec_ready`

`ahb.txt` holds AHB operations, executed in order by one master on `fabric_clk`. Each waits for the previous one to finish. Every transfer is a single NONSEQ transfer (`hsel` 1, `hready` 1) followed by IDLE, and starts at the fabric edge after the previous one has completed. `haddr` is driven with ADDR as given and `hwdata` with DATA as given, whatever the size, so misaligned and narrow accesses can be written. The bench holds `fabric_rst_n` low for the first 8 fabric cycles of every run.

.. list-table:: Operations in `ahb.txt`
   :header-rows: 1

   * - Line
     - Meaning
   * - `AT C`
     - wait until the core cycle count reaches C (decimal), then go on at the next fabric edge
   * - `W ADDR DATA RESP [SIZE]`
     - write DATA to ADDR (3 digits) with `hsize` SIZE and expect `hresp` RESP (0 OKAY, 1 ERROR)
   * - `R ADDR DATA MASK RESP [SIZE]`
     - read ADDR with `hsize` SIZE and expect `(hrdata & MASK) == (DATA & MASK)` and `hresp` RESP; the data is not compared when RESP is 1
   * - `P ADDR DATA MASK N`
     - read ADDR with `hsize` 2 until `(hrdata & MASK) == DATA`, at most N (decimal) reads, else fail
   * - `FR N`
     - hold `fabric_rst_n` low for N (decimal) fabric cycles from the next fabric edge; the next operation starts in the first fabric cycle after the reset ends, which is two fabric edges after the pin is released
   * - `WF ADDR DATA C N`
     - write DATA to ADDR and, C (decimal) fabric cycles into the data phase, hold `fabric_rst_n` low for N (decimal) fabric cycles; `hreadyout` must still be low at that point, the response is not checked, and the next operation starts as after `FR`
   * - `IRQ V`
     - check that `irq` equals V now
   * - `LIM N`
     - from here on, every transfer of a `W`, `R` or `P` line must end within N (decimal) wait states, else fail

A wait state is a fabric cycle in the data phase with `hreadyout` low, as the master sees it. Each run starts at a limit of 64. The interface document bounds a `CTX_SELECT` write outside the sweep by 13 wait states (section Requests that meet), and every other core-register access has fewer. The bench leaves one idle cycle between two transfers, which adds one, so every case sets 14 in its first line. `registers` sets 13 around the writes under full load that follow an idle bus, and `reset_fabric` raises the limit to 64 for the read that waits for the end of a sweep. A transfer over its limit ends the run at once, and the message gives the `ahb.txt` line, the address and the limit. In the cases a `CTX_SELECT` write after a read has 10 or 11 wait states when the slots are free and 13 under full load, and one after an idle bus has 12 under full load.

SIZE is decimal, 0 to 7, and 2 when it is left out. A `W` or `R` line that the register map does not serve (a size other than 2, a misaligned or an unmapped address) must expect RESP 1, and the model refuses a case in which it does not. An access in the first fabric cycle after a reset is written with `AT` on the cycle in which `core_rst_n` rises, or with `FR`.

`records.txt` lists the expected records in order, one per line, as `W0 W1` with 8 digits each. A trailing `OPT` marks a record that may or may not appear, because its envelope closed within 40 cycles before a core reset asserts. The bench checks that the records it receives are exactly the records without `OPT`, in order, with each `OPT` record present or absent at its place.

The bench ends a run when `core.txt` is exhausted, `ahb.txt` is done and 2,000 further core cycles have passed with `rec_ready` as in the last line. It then checks for missing records and prints `BENCH PASS` or `BENCH FAIL` with the first mismatch, its cycle and the expected and received values. A watchdog fails a run that exceeds its expected length by a wide margin. The workload case also prints `FIGURE line_rate_pct N` with two decimals, where N is 100 times the sum of 1 + ceil(length / 8) over the received records, divided by the same sum over every good, in-range header in `core.txt`.

Cases
-----

Every case starts with 4 cycles of core reset, waits for `DOMAIN` and the end of the first sweep, and configures the block at cycle 300. The traffic of the case starts at cycle 420. Counters are read after the traffic has drained, and headers are kept at least 12 cycles away from the edges of a sweep. The one exception is a header of LLID 0x50 in `grants`, which reaches M0 8 cycles after the first sweep so that it meets the tail of the full grant queue. Its record is the same with the sweep a cycle earlier or later, which the three runs of the generator check. The Covers column names the findings of the design review (Design review) that a case would expose.

The reset sets every skip flag, so the first frame end of each LLID after it reports no verdict. A case that checks verdicts therefore sends, from cycle 330 on channel 1, one single-word frame of each LLID whose verdict it checks, and each of these must report none. The traffic then starts with every checked LLID's skip flag clear, so each verdict that the case checks later rests on the traffic alone. `reset_core` checks verdicts only after its second reset, where the first frame of each checked LLID is one whose verdict is meant to be none. `workload`, `backpressure`, `registers` and `reset_fabric` check no single verdict and send no such frames. `flags` sends none either, because each LLID's first round clears the flag with a truncated close with FE before its first checked frame.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 10 10

   * - Case
     - What it exercises and checks
     - Covers
     - Cycles
     - Records
   * - `workload`
     - Both channels at full rate for 6,800 cycles with envelopes of 56 to 512 payload bytes, most of them 56 to 72, bonded pairs of one LLID on both channels, frames spanning envelopes, a grant every 23 cycles and `rec_ready` high. Every header must yield a record (`line_rate_pct` 100.00) with no drop and no bad frame.
     - R4
     - 8,163
     - 1,803
   * - `protocol`
     - Single-envelope frames with every frame-end offset, frames spanning three envelopes on one channel and both channels, bonded envelopes, a frame ending on channel 0 in the cycle in which channel 1 starts the next, a truncated close with FE between the two channels' bytes of one cycle, idle EQs and words that are not valid inside an envelope, truncation by burst mark and by header with FE set and clear, two closes on one channel in one cycle, and four closes in one cycle, of which the record queue refuses two.
     - R2, R4, S6
     - 1,782
     - 189
   * - `errors`
     - Wrong HCS in either lane, length 0, a lane-0 header followed by a lane-1 header (with FE set and clear, after a truncation, and out of range), bad and empty headers that truncate an open envelope, reserved header bits, headers and grants with LLID 0x7FFE, 0xFFFF, 0x0200 and 0x81FE among LLID 510 and 0 traffic, and bad FCS in single, spanning, cross-channel and bonded frames. LLID 510 is inspected at the end.
     - R8
     - 1,781
     - 41
   * - `grants`
     - Twenty-two grants during the first sweep (ten overflow), with LLID 0x50 at the head and the tail of the full queue. A header of 0x50 after the sweep must take the tail grant, which has then waited 200 cycles, so its record shows an overrun and not the early flag of the head grant. The sweep's grants leave every queue slot with its aged flag set. With channel 1 at delay 8, the next twelve grants then refill the slots one by one, each arriving 1 to 8 cycles after a header of its own LLID, so every one of them is queued when its header searches and every header must report no grant. A slot that kept its old flag would give the header that grant. Then grants one cycle before, with and after a header at deskew 0 and with channel 0 at 8 and channel 1 at 0, on both channels, three waiting grants of one LLID of which the search takes the middle one, replacement, and twelve grants in a row under a header every cycle, so that the half-full queue takes seven slots and six headers are dropped. After that a grant of LLID 0x60 is held in the queue behind a one-word header in every cycle, and the header of 0x60 among them, 145 cycles after the grant, must find it. Then channel 1 is set to delay 8 and eleven grants pass through the queue, so that the next grant joins the empty queue in the entry that the 0x60 grant left with its aged flag set. That grant of LLID 0x61 arrives one cycle after a header of 0x61 on channel 1 and must wait out the delay, so the header takes the older grant of 0x61 and its record is not early, as it would be against the new one. Last, a grant of 0x4C is held behind a header in every cycle until it is 64 cycles old, while a grant of 0x4D arrives one cycle after a header of 0x4D on channel 1 and queues behind it. The head's aged flag is set while that header is still in the FIFO, and the header must report no grant. `gate_time` crosses 2^31 during the case. At the end both channels carry five pairs of envelopes of 16,368 to 16,383 bytes at delay 0, with the header in either lane, so that the end offset floor((lane + EQs) / 2) is 1023 or 1024. Each header has a grant of its own LLID from 20 cycles before that starts at the header's stamp, and its length sets the overrun margin e - S - L to -1, 0, 24, 512 or 1023. The first envelope is the one of the overrun issue (lane 1, 16,383 bytes, margin 24). Every record must show the full length, a good frame and the overrun as the margin gives it. One envelope of LLID 5 is cut one EQ short (16,376 bytes received), and the byte count of LLID 5, inspected at the end, passes 2^16.
     - R5, R12, S2
     - 9,171
     - 311
   * - `forwarding`
     - Back-to-back envelopes of one LLID at lookup spacings 1 to 5 on each channel, the same with other LLIDs between, one LLID alternating between the channels, the next header of an LLID one to five cycles after the earlier envelope's last payload with its own payload delayed up to six cycles, a grant operation followed by a header 1 to 5 cycles later, and header, grant and header of one LLID. Byte counts and last times are inspected for each of these LLIDs. Then a header that waits behind channel 0's while the lane-0 write of its LLID lands, two closes in one bank followed by the next header of either LLID, and restarts after channel 0's slot and after a bonded slot, with the LLID's next bytes in the cycle after.
     - R1, R2, S1
     - 5,092
     - 398
   * - `bursts`
     - One-word envelopes on both channels in consecutive cycles, which drop channel 1's headers on `DROP_LATE`. The discarded envelopes cut a frame in the middle, at its end, by truncation and with FE clear, and the frames after them report none or good as the frame-check event table gives. A discarded envelope without bytes closes with FE between the two channels' bytes of one cycle, and discarded bytes precede a frame end on the other channel.
     - R3, S5
     - 1,557
     - 74
   * - `backpressure`
     - Random `rec_ready` (45% high) under moderate traffic, then `rec_ready` held low while 290 records are requested one every two cycles, so that 259 are held and `DROP_RECORD` ends at 31.
     - R4, R10
     - 4,031
     - 427
   * - `registers`
     - `ID`, `DOMAIN`, `CTRL` with a delay above 8, `STATUS`, `IRQ_STATUS` and `IRQ_ENABLE` with `irq` from the sweep end and from counters, inspection of four contexts, counter clear by a write of any word value, and ERROR without effect for unmapped and misaligned addresses and for byte and halfword accesses in both domains. Eight counters and then `IRQ_STATUS` are each cleared by a write, set again by traffic, and read as the very next access. At the end come three stretches in which operations take every slot, each with `CTX_SELECT` writes that must end within the wait-state limit. In the first, channel 0 carries a one-word envelope of 1 to 8 bytes in every word for 400 cycles, and the one inspection makes every later header wait a cycle. In the second, both channels do so with one LLID each and `gate_time` held, so channel 0's records are all alike, and each of four inspections drops one waiting header of channel 0 on `DROP_LATE`. In the third, channel 1 is at delay 8 and a grant arrives in every cycle, which keeps ten grants queued and gives every slot to a grant, while both channels' headers are all dropped. Sixteen inspections each keep a grant in the queue, so the queue is full after two and each later one loses a grant on `GRANT_OVERFLOW` (14 in all). Every other one of these writes follows an idle bus and is held to 13 wait states. The stretches stay short enough for the record buffer, which fills at one record per cycle and drains at one per two.
     -
     - 8,511
     - 819
   * - `reset_core`
     - Core reset in mid-traffic with two frames open, `ID` and `DOMAIN` during the reset, a core register during the reset and in the first fabric cycle after it (ERROR), then OKAY, `STATUS` during the sweep, headers during the sweep on `DROP_SWEEP` whose closes restart their LLIDs or set skip, one of them still open after the sweep, grants waiting through the sweep, headers with no burst mark after the sweep, the tails of the cut frames, and traffic and counters after the reset.
     - S4
     - 3,652
     - 733
   * - `reset_fabric`
     - Fabric resets of 6, 2 and 1 cycles in mid-traffic, each followed by an access in its first fabric cycle. Traffic, records and counters run on unchanged, and `irq` recovers. Then a core reset starts a second sweep, in which twelve grants fill the queue, the first of LLID 0x45. A `CTX_SELECT` write of LLID 0x45, 88 cycles before the end of the sweep, is cut by a 2-cycle fabric reset 16 cycles into its wait. The inspection waits for the end of the sweep, so the read of `CTX_SELECT` that follows raises its request while it still waits. The read must wait for the inspection and return 0x045. The inspection must issue in the first cycle after the sweep, ahead of the grants at the priority level, so the `CTX_*` registers hold the swept context and not the grant of 0x45. Outside the sweep an inspection waits at most `INSPECT_WAIT` cycles, which is too short for the cut to fall inside the wait in all three runs of the generator. Last, traffic and a grant of LLID 0x45 after the sweep, and an inspection of it.
     -
     - 4,099
     - 733
   * - `deskew`
     - Bonded frames with 8 words of skew that pass only with the delay right, on either channel, and with no skew at delay 0. Delay changes from 8 to 0 (written twice) and from 2 to 8, and a channel disable, are written while the channel is busy, and `STATUS` shows them pending until the channel is idle. The short burst after each delay change lies wholly inside the FIFO while F1 and F2 are empty. The disabled channel's traffic is ignored, and the enable is restored on an idle channel. With channel 0 and later channel 1 at delay 8, lane-0 and lane-1 headers truncate envelopes in ten consecutive words each, with FE set and clear, and nine bad headers follow, so that every FIFO entry carries each kind of header mark.
     - R6, R7, S3
     - 2,618
     - 276
   * - `flags`
     - Every LLID in 0 to 511, taken group by group (32 LLIDs, the even and odd positions on the two channels in the same cycles, then swapped), has its skip flag set by a truncated close with FE clear on each of the four close ports (early and stream close of either channel) and checked by a frame end that must report none. The flag is cleared and the LLID restarted on each port, by a complete close with FE or by an early truncation with FE, and the next frame, 72 cycles later and so read from the restart flag, must be good. Then two write-backs of one bank in each of two cycles fill three lane-0 write buffer entries (the fourth record is refused on `DROP_RECORD`), and the next header of one of the LLIDs on each channel follows 2 to 8 cycles later. Its frame must be good.
     - S1
     - 23,816
     - 9,456

The 12 runs take 74,273 core cycles, plus 2,000 cycles at the end of each run. In Verilator they take about 4 s together.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models (Protocol models, Counterexamples and decisions) has a directed sequence in the case that fits it. The expected outcomes come from the model, and the cases check them.

.. list-table::
   :header-rows: 1
   :widths: 18 12 42 28

   * - Counterexample
     - Case
     - Sequence
     - Outcome checked
   * - Bonding across a restart
     - `protocol`, `bursts`
     - In `protocol`, an envelope of LLID 0x5A with FE set is cut on channel 0 right after its bytes of the cycle, while channel 1 carries a whole frame of 0x5A. In `bursts`, a late-dropped envelope of 0xB8 with FE set and no bytes is truncated on channel 1 by a header of 0xB8 whose EQ follows in lane 1, while channel 0 carries 0xB8 bytes.
     - Channel 1's frame is good. Both records of the cycle are bonded.
   * - Reset in mid-frame
     - `reset_core`
     - Frames of 0x1E0 and 0x1E1 (FE clear) are cut by the reset, and their tails (FE set) arrive after the sweep.
     - The tails report none, and the next frames are good.
   * - Drops during the sweep
     - `reset_core`
     - Envelopes of 0x30 and 0x31 with FE set are dropped throughout the sweep, 0x32's last dropped envelope has FE clear, and a dropped envelope of 0x33 stays open past the sweep end.
     - The first frames of 0x30, 0x31 and 0x33 after the sweep are good, 0x32's first reports none and its second is good, and a frame end of 0x33 on channel 0 while the dropped envelope is open reports none.
   * - A header that holds no byte
     - `errors`
     - A good lane-0 header of LLID 0x28 to 0x2B followed by a lane-1 header, with FE set after a frame part with FE clear (0x28), with FE clear (0x29), after a truncation (0x2A), and with LLID 0x7E2B, which would alias 0x2B.
     - The lane-1 header's frame of 0x28 and of 0x2A is good, 0x29's reports none and the next one is good, and 0x2B's frame is good over both envelopes.
   * - Bytes lost ahead of a frame end
     - `bursts`
     - A late-dropped envelope of 0xB9 on channel 1 carries one EQ, a frame of 0xB9 ends on channel 0 in the next cycle, and the dropped envelope closes with FE clear one cycle later.
     - The frame end reports none, the next frame reports none, and the one after it is good.
   * - Grant joining in the search cycle
     - `grants`
     - A header on channel 1 and its grant arrive in the same cycle, at delays 0 and 0 (0x8C) and with channel 0 at 8 (0x8D), and the header issues in its M0 cycle.
     - No-grant is clear, and the early flag follows the grant.
   * - Lane-0 write against a waiting header
     - `forwarding`
     - A frame part of 0x1D1 to 0x1D6 on channel 1 is followed 1 to 6 cycles later by the frame end of the LLID on channel 1, which waits behind a header on channel 0. Spacing 3 is the counterexample. Then two closes in bank 1 in one cycle (0x1E0 to 0x1F3), followed 2 to 6 cycles later by the next header of either LLID.
     - Every frame is good.
   * - Restart after the previous slot
     - `forwarding`
     - A frame of 0x1DA on channel 0 carries one EQ in the cycle in which an empty header of 0x1DA with FE set follows on channel 1, and its last EQ in the next cycle. The same with a bonded slot of 0x1DC, restarted by a truncation with FE on channel 1.
     - The frames of 0x1DA and 0x1DC are good.

Some sequences differ from the traces, because a trace would rest on the bonded-flag reading below, which the cases avoid. In counterexample 1 the cut envelope is on channel 0 (`protocol`) or has no record (`bursts`), since a recorded envelope cut on channel 1 would be open without bytes beside channel 0's bytes. In counterexample 4 the frame part with FE clear comes one cycle ahead of the empty header, and in counterexample 5 the frame that ends is a single word, for the same reason. In counterexample 8 the restart comes from an empty header or a truncation in place of a late-dropped envelope, whose bytes would share a cycle with the recorded envelope's. The C0 lookup of counterexample 7, the second start-state source of counterexample 8 and the compaction of counterexample 1 do not change what is seen at the ports, so the model gives the same records with or without them, and only the bench run on the RTL tells them apart. The drain order of two lane-0 writes in one bank is not specified, so the next header follows at every offset from 2 to 6 and meets each of the two writes.

Readings of the interface document
----------------------------------

The model had to settle a few points that the interface document leaves open. Where a reading could change a result, the cases avoid the situation, and the model refuses a case that meets it.

- The bonded flag is set only by a cycle in which the envelope itself carries payload bytes and the other channel carries bytes of the same LLID, also when a restart keeps the two parts in separate slots. The cases never carry an LLID on one channel while a recorded envelope of it on the other channel is open without bytes, nor let a recorded envelope share a cycle with a dropped one of its LLID. Envelopes without a record are exempt, since their flag is never seen.
- An empty header (a good lane-0 header in range with a header behind it in lane 1) closes as a discarded envelope during the sweep as well. No case has one in the sweep.
- `irq` is the OR over all bits of `IRQ_STATUS` AND `IRQ_ENABLE`.
- With `rec_ready` held low, the buffer and the output stage hold 257 records and the two-entry record queue two more, so the 260th request is the first one refused.
- A `STATUS` pending bit is set while the requested enable or delay differs from the active one. Reads taken while both channels are busy leave out the bit of the channel whose request did not change.
- The sweep covers the M0 cycles from the third cycle after `core_rst_n` rises, for 256 cycles. The cases do not depend on this to within a cycle.
- A request that enables a channel is never applied in a cycle in which that channel has a word at the pins.
- Frames shorter than five bytes never end in a case, since their FCS would overlap the start of the frame.
- Register bits that the register map does not define are masked out of every read.

Not covered
-----------

The following are not checked by these cases.

- Writes to read-only registers, which get an OKAY response and have no effect.
- A word that arrives 11 cycles after its channel's last one while a delay or enable change is pending. The reference model applies the change one cycle later than the RTL at delays below `DESKEW_DEPTH`, so no case presents such a word.
- `hsize` above 2, which a 32-bit AHB-Lite master never drives.
- A counter write and a count in the same cycle, and an `IRQ_STATUS` clear and set of one bit in the same cycle, because the handshake latency is not specified.
- An access whose handshake is in flight when a core reset asserts. A fabric reset meets a handshake only in `reset_fabric`, during a `CTX_SELECT` write whose inspection waits for the end of a sweep.
- The exact output latency, which the interface document leaves open, and the exact number of wait states of an access, of which the bench checks only the bound.
- The bound for a transfer whose address phase falls in the last cycle of another core-register access (15 wait states for a `CTX_SELECT` write), since the bench always leaves an idle cycle between two transfers.
- The cycle in which an inspection issues, of which the bench sees only the bound on its access.
- `test_mode`, `scan_en` and the scan chains.

Surviving mutants
-----------------

The sign-off mutants check passes, with 27 of 30 over all modules and 16 of 20 in control logic caught, where 26 and 14 are needed. The register-file mutant with `~capture` stuck at 0 in `armed & ~capture` (`uta_reg_file.sv` line 128) is caught by `reset_fabric`. In that mutant the read after the fabric reset clears `armed` when it raises its request during the inspection, so the end of the inspection acknowledges the read, and it returns the old read data (00000000 where 0x045 is expected).

The draw holds no mutant of the inspection's wait count, so copies of the RTL were run with four of them. A count that runs on past `INSPECT_WAIT` in the sweep fails `reset_fabric`, and one that also counts while the inspection is busy, or is not cleared in its issue cycle, fails `registers`. A count that issues the inspection one cycle late, in cycle r + 5, passes every case. The model does not know cycle r, since the handshake latency is open, and the bound of 13 wait states has a cycle to spare for this RTL, which needs 12.

No port sequence in functional use tells the other seven survivors apart from the design, for the reasons below.

.. list-table:: Mutants that no port sequence shows
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port sequence shows it
   * - `u_merge.m2_early` never reset (`uta_merge.sv` line 447)
     - It loads `m1_early` at every core edge. The internal reset spans at least two core edges and holds `m1_early` at zero, so the register is zero from the first edge of every reset on. Before that edge it is read only by registers that the reset holds.
   * - `u_fcs.skip_update` never reset (`uta_fcs.sv` line 363)
     - It loads at every core edge from the close decisions of M3, which are zero while the M3 registers are held in reset. Before the first edge it drives only the skip-flag groups, which the reset holds at 1.
   * - `u_frontend0.g_entry[6].stored_valid` never reset (`uta_frontend.sv` line 174)
     - The entry's clock gate is open during reset, so at the first edge the bit loads `f1_valid`, which the reset clears. Until then F2 reads F1 and not the FIFO, because the reset sets the delay to 0.
   * - `u_merge.g_state[1].seq_state` never reset (`uta_merge.sv` line 354)
     - Channel 1's tag count goes on from its value before the reset instead of starting at 0. Only equality between tags matters, and the reset clears every stage that carries a tag from before it, so the same tags match. The tag table is read only at tags that operations after the reset have written.
   * - `u_counters.g_counter[7].u_gate.enable` stuck at 1 (`uta_counters.sv` line 44)
     - In a cycle with no event and no clear the counter loads its own value, so the extra clock edges change nothing.
   * - The load of channel 1's running state stuck at 1 (`uta_fcs.sv` line 594)
     - After its envelope closes, the running state stays valid and keeps taking every newer state of its LLID, so a C0 lookup that finds it gets the state that the write buffer or the context would give. After a core reset it holds a state from before the reset, but the reset has set that LLID's skip flag. The first frame end of the LLID then reports no verdict whatever its state, and the restart that clears the flag reaches the running state as well.
   * - `u_record.row_free` stuck at 1 in `room` (`uta_record.sv` line 68)
     - The reader issues a read whenever the buffer holds a record and fewer than three words are on their way out, and at most one word leaves per cycle. So while 256 records wait in the buffer, a record whose second word has been read is still held, and `held` is 257. The row check never binds alone.

The four lost resets (FIFO entry 6 in both front ends) and the running-state load were also applied in copies of the RTL and run against 16 trial cases, whose core reset falls one cycle later each in a stream of truncations at delay 5. The resets met `m2_early` holding closes, `skip_update` set, every FIFO entry valid and every value of the tag count, and every trial passed with each mutant. A copy that holds `m2_early` through the reset instead of loading it failed two of the trials. A copy with a check on `row_free` ran the twelve cases and a trial with random `rec_ready` stalls, and `row_free` was low in 1,164 cycles, each with 257 records held.

Note that a reset pulse that meets no core edge would leave `m2_early` and `skip_update` set and could show them. Such a pulse can only come from the pin with `test_mode` at 1, which functional use never sets and which the case format cannot drive.
