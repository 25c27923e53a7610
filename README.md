# uta: upstream traffic analyzer

`uta` is the upstream traffic analyzer of our EPON analyzer ASIC. It takes both upstream wavelengths of the PON after the front ends' PCS and FEC (one 128-bit word per channel per core cycle, 10 Gb/s each at 78.125 MHz), deskews and merges them, checks the FCS of every frame, keeps a 128-bit context for each of 512 LLIDs, checks bursts against the GATE grants, and writes one two-word record per envelope to the DMA engine. Software reads counters and registers over AHB-Lite. The block is closed flat on sky130hd with ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), which replace the five withdrawn 512x32 macros of the frozen plan.

![Final layout of release 1.2, commit bd9f474, run final-bd9f474](runs/layout.png)

Release 1.2 (commit 7040a52) is signed off. It is release 1.0 with three RTL changes, each with a bench case that fails without it: the grant queue's aged flag, which release 1.1 carried as an ECO, the envelope's end offset in 11 bits, and a wait limit on context inspections (see Release 1.2). Its layout is a new run of the release flow: `make final gds views` from an empty build folder (final-bd9f474, 2 h 35 min), then `make signoff`, which ended SIGNOFF PASS with the own checks passing (whole-6c0b19c), and the release run `make signoff SIGNOFF_ARGS=--release` on the same build (release-7040a52). The flow, the constraints, the floorplan and the sign-off limits are those of release 1.0, and each figure below names the commit and the run of the run table (`runs/index.rst`) that made it. Release 1.0 (commit 809199a, tag v1.0) stays signed off as before.

| Target (specification) | Measured | Commit, run | Status |
|---|---|---|---|
| core_clk 12.8 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | WNS +0.329 ns in func (`u_merge.header_arrival[1]` to `u_grant.found_length[27]`), extracted, sign-off slack check | bd9f474, whole-6c0b19c | met |
| fabric_clk 20 ns, 0.6 ns setup uncertainty | WNS +2.647 ns at ss, extracted, sign-off slack check | bd9f474, whole-6c0b19c | met |
| Scan shift at 25 MHz (40 ns), eight chains | 7 core_clk chains of 1,707 or 1,708 flops and one fabric_clk chain of 71; shift setup +1.596 ns at ss, extracted; the scan shift simulation (`tests/scan/run.sh`) passes on the final netlist | bd9f474, whole-6c0b19c | met |
| Hold uncertainty 50 ps, hold also at ff | +0.019 ns at ff, extracted, both modes | bd9f474, whole-6c0b19c | met |
| Clock port skew within 500 ps of the mean | 0.451 ns at most, every port register of both clocks; clock-pin slew 137.3 ps at tt at most (150 ps allowed) | bd9f474, whole-6c0b19c | met |
| Port budgets: channels 5.1 ns, GATE 4.5 ns, record stream 7.0 ns, AHB 10 ns | in the SDC at the mean clock arrival; the sdc and constrained checks pass every port in both modes, the scan ports included | bd9f474, whole-6c0b19c | met |
| Starting utilization 45% | 46.0% over the L after global placement (5.678 mm2 L, 2,980.3 x 2,540.5 um box, notch 25%), floorplan check; die area 7,571,494 um2 within the specification's 7,500,000 to 7,650,000 | bd9f474, whole-6c0b19c | met |
| Static IR drop 3% per rail | 0.35% worst rail (6.2 mV), static, at 129.8 mW on the workload, each SRAM at 4 mW (estimate, typical-only SRAM view) | bd9f474, whole-6c0b19c | met |
| Context loop at most 5 cycles, FCS update 1 cycle | 5 cycles and 1 cycle (`make latency`) | bd9f474, whole-6c0b19c | met |
| No withdrawn 512x32 macro in any netlist or DEF | none in the synthesized and final netlists, the final DEF and the final database (`scripts/check_no_withdrawn.py`) | bd9f474, whole-6c0b19c | met |
| Throughput `bench_line_rate_pct` at least 100 | 100 | bd9f474, whole-6c0b19c | met |
| Size about 36,000 cells (plan) | 48,542 cells after synthesis at `DESKEW_DEPTH` 8 | bd9f474, whole-6c0b19c | planned size corrected to about 49,000; skew tolerance 102.4 ns |
| Mutants 85% and 70% | 90% and 80% | bd9f474, whole-6c0b19c | met |
| Coverage 90% of lines and branches | 99.5% of lines, 99.0% of branches | bd9f474, whole-6c0b19c | met |
| Routing on met1 to met4, antennas | the sign-off routing and antenna checks pass, 0 router markers | bd9f474, whole-6c0b19c | met |
| Slew, capacitance, fanout | no pin over any limit at ss, tt or ff in either mode; worst slew 0.109 ns at ss, largest `dout1` load 20.9 fF at tt (27.6 fF allowed) | bd9f474, whole-6c0b19c | met |
| DRC, LVS | DRC: no marker (the SRAMs as the kit's black boxes; density not checked); LVS passes with the SRAMs as black boxes | bd9f474, whole-6c0b19c | met |
| SIGNOFF PASS | SIGNOFF PASS from `make signoff`, 29 checks passed, frozen, rebuilt, levels, faults and record not applicable (record written); the release run `make signoff SIGNOFF_ARGS=--release` ended SIGNOFF PASS, 30 checks passed, the record check among them | 7040a52, whole-6c0b19c and release-7040a52 | met |

## Open items and known weaknesses

`signoff/pending` is empty. These weaknesses are known and not fixed.

- The last ECO round adds diodes only if its own route needs an antenna repair, and such diodes come after the round's last repair, so only the sign-off electrical check would judge them.
- The second ECO round's repair_design judges the buffers that it inserts by wire load models (EST-0027), because the round reads SPEF. The last round sees those nets on extracted wires.
- A timing round whose route stops on DRT-1231 retries it in the same session, which keeps the stopped route's stale markers, so its later routes stop at 20 iterations, and the next round's fresh session judges the wires again. The ECO stage looks for such pins with `pin_access` before its route; in eco-route-12 it found none, and the route ran once to 0 violations.
- A driver copy that splits a heavy net is placed beside its driver, and a repeater on a one-sink net is placed on the straight line from driver to sink. The refusal of a second split of one gate in one round was tried on its own and has not occurred in a build.
- The global router under-estimates the long nets along the SRAM edges, where its overflow lies (a total overflow of 156, with 149 at SRAM edges and none elsewhere, in final-bd9f474).
- Detailed routing with its antenna rounds took 96 minutes at 14 threads on an otherwise idle machine and 195 minutes beside other runs, and `make signoff` from a clean checkout 3 h 31 min in the first case (whole-440eead) and 3 h 14 min in the release run (release-809199a, 90 minutes of detailed routing).
- CI from a clean clone with an empty environment took 19 minutes at `CI_THREADS=4` beside a detailed route (commit 6c0b19c, 1,154 s), 16 minutes at `CI_THREADS=12` on an otherwise idle machine (commit 29fd526, 951 s), 20 minutes at `CI_THREADS=6` beside an ECO route, with the ECO's bench added (commit a2ec0ef, 1,200 s), 18 minutes at `CI_THREADS=4` beside an ECO timing round (commit 753be5a, 1,072 s), and 25 minutes at `CI_THREADS=4` (commit 308a0f7), where the mutant runs on one core take 23 minutes. So the 20-minute aim is met only with about six or more free cores.
- The LEF abstract leaves the notch without an obstruction, since OpenROAD rejects an OVERLAP layer in it (ODB-0176).
- The design has 48,542 cells after synthesis (whole-6c0b19c), 35% above the plan's estimate of about 36,000, and the deskew FIFO at `DESKEW_DEPTH` 8 tolerates 102.4 ns of channel skew instead of the planned 154 ns.
- A copy of the RTL that sets a slot's aged flag without testing its valid bit passes the `grants` case. We take it to be equivalent, since the push that fills an empty slot always clears its flag, but that is not proved.
- The bench cannot tell an inspection that issues in cycle r + 5 from one in r + 4, because the model does not know the cycle r in which the write lands and the stated bound keeps a cycle of margin. A copy of the RTL that issues one cycle late passes every case.
- The stated bound of a `CTX_SELECT` write under full load (13 wait states, 15 right after another core-register access) is one above what the RTL gives in simulation at every clock phase (12 and 14), to leave a cycle for synchronizer timing. The bench checks the first bound, but its transfers always leave an idle cycle between them, so the back-to-back bound is checked only by a probe bench outside the repository.
- The Murphi models leave out the restart flags and the X1 bypass.
- The bench cases repeat some stimulus between `tb/` and `tests/`, and some interface details added during closure have no bench case of their own.
- DRC treats the SRAMs as the kit's black boxes and checks no density, LVS treats them as black boxes, and the IR and power figures rest on the typical-only SRAM view, so they are estimates.

## Release 1.0

Release 1.0 is commit 809199a, tagged v1.0. Its flow and RTL are those of commit 440eead.

- Sign-off: `make signoff SIGNOFF_ARGS=--release BACKEND_THREADS=14` from a clean checkout of 809199a, with an empty build folder and beside the locked limits, ended SIGNOFF PASS with 30 checks passed (run release-809199a). The scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passed in the same run. Every figure equals the record in runs/signoff.csv, which the record check compared.
- Pending items: none in `signoff/pending`.
- Errata, each mended in release 1.2:
  - A header misses a queued grant of its LLID that has waited 128 cycles or more, and takes the context's grant, so the early, overrun and no-grant flags of its record can be wrong. Grants wait that long when they arrive during the 256-cycle sweep after a core reset, or when headers take every context slot with fewer than 6 grants queued. A grant queued 256 cycles or more also leaves the queue up to 12 cycles late.
  - An envelope of 16,369 bytes or more in lane 1, or 16,377 or more in lane 0, is taken to end 1024 cycles early in the grant check, so an overrun of up to 1024 cycles is not flagged.
  - A `CTX_SELECT` write waits for a free context slot with no limit, so while headers or grants take every slot it holds `hreadyout` low, and every later core-register access waits for it.
- Weaknesses: those listed under Open items and known weaknesses, among them the 102.4 ns skew tolerance at `DESKEW_DEPTH` 8, the models' scope, the estimates that rest on the typical-only SRAM view, and DRC and LVS with the SRAMs as black boxes.

## Release 1.2

Release 1.2 is commit 7040a52. Its RTL is that of commit bd9f474, and the commits after it change only the model, the bench and cases, the documents, runs/, the sign-off target and CI.

- RTL changes against release 1.0, each with a bench case that fails on the release 1.0 RTL and passes now:
  - Grant queue: each entry sets an aged flag at an age of 64 cycles, and a flagged entry counts as arrived before every searching header and as released (`rtl/uta_grant.sv`; case `grants`).
  - Merge: the end offset floor((lane + EQs) / 2) is held in 11 bits, so it reaches 1024 (`rtl/uta_merge.sv`; case `grants`, which fails with `record 302 mismatch: expected 800004bc 13fff814, received 800004bc 03fff814` on the 10-bit offset).
  - Context issue: an inspection that has waited `INSPECT_WAIT` = 4 cycles takes the next slot ahead of every other operation (`rtl/uta_context.sv`, `rtl/uta_pkg.sv`; cases `registers` and `reset_fabric`, which fail with `hreadyout low for 15 cycles at 020 (limit 14)` and a `CTX_GRANT_START` read of the grant instead of the swept context without it). A `CTX_SELECT` write then ends within 13 wait states outside the sweep, or 15 right after another core-register access, within the AHB-Lite recommendation of 16.
- Build: `make final gds views BACKEND_THREADS=14` from an empty build folder (final-bd9f474), 2 h 35 min, of which 90 minutes detailed routing with its antenna rounds. The global route overflowed only at SRAM edges, as in release 1.0, and the ECO rounds ended with nothing to repair.
- Sign-off: `make signoff BACKEND_THREADS=14` on that build ended SIGNOFF PASS with 29 checks passed and wrote runs/signoff.csv (whole-6c0b19c), and the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passed in the same run. The release run `make signoff SIGNOFF_ARGS=--release` on the same build at commit 7040a52 (release-7040a52) ended SIGNOFF PASS with 30 checks passed, its record check comparing every figure with that record, and the own checks passed again. It was not a clean checkout with an empty build folder, which would have meant a second build of 2 h 35 min.
- Pending items: none; `signoff/pending` is gone.
- Interface changes: the inspection's priority and bound, and the rules that the interface document now states exactly (the sweep's cycles, a grant's write into the queue, length-0 headers, discarded bytes and bonding, the deskew change at the full delay, `rec_valid`, AHB transfers around a fabric reset, a stopped `fabric_clk`, and reads against traffic). The integration notes' figures are those of final-bd9f474 and whole-6c0b19c.
- Record: `runs/2026-12-26-release-1.2.rst`.

## Release 1.1

Release 1.1 was the grant-queue fix alone, made as an ECO on the release 1.0 database, and it never passed sign-off. Its best routed database (eco-route-12, commit 43a8751) passed the structure, equivalence and frozen checks of its own configuration, but its copied cones had -6.854 ns of setup at ss before its timing rounds, lost at global route where the new nets detour round the crowded region (`runs/2026-12-26-eco-timing.rst`). Release 1.2 carries the same fix in the RTL, and its layout is a new run, so nothing is built from the ECO any more.

The ECO's patches, scripts and configuration stay in the tree, outside the build and CI: `eco/grant_aged/`, `flow/eco.mk`, `flow/lib/eco_function.tcl`, `flow/lib/eco_nets.tcl`, `scripts/eco_cones.py`, `scripts/eco_design.py`, `scripts/eco_frozen.py`, `signoff/uta_eco.toml` and `signoff/uta_eco.frozen.toml`. They run at commit 08a9928, where `rtl/` is release 1.0's and `make eco-final eco-views` builds the ECO on the released database. The frozen table committed there was written by an earlier form of its generator (753be5a).

## RTL freeze

The RTL was frozen at commit 96da1b2. From there on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. Release 1.2 has three such changes, each with a bench case that fails without it: the grant queue's aged flag (`grants`), the 11-bit end offset (`grants`) and the inspection's wait limit (`registers` and `reset_fabric`). The design review document lists them as G1, E1 and E2. Coverage (90% of lines and branches required) is part of every CI run.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: architecture, memories, clocks, floorplan, budgets, sizes |
| `doc/interface.rst` | ports, time base, envelope and record formats, registers, resets, requests that meet |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | reference model, bench cases and what each covers |
| `doc/models.rst` | the Murphi protocol models and what they decided |
| `doc/integration.rst` | notes for chip integration |
| `doc/rebank.rst` | the rebank from five 512x32 to ten 256x32 macros, for the chip team |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed EDA tools of the `chip` machine (Yosys with read_slang, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Magic, Netgen), the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, Python 3 with pytest, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. `rumur` (Debian package) runs the protocol models.

## Use

The test command, which CI runs:

    make test

It runs the model's unit checks and the memory-list test, then `signoff run signoff/uta.toml --only lock,design,bench,coverage,mutants` beside the flow through global placement (`make ci-flow`), then `signoff run signoff/uta.toml --early` on the placed database beside the floorplan check. `CI_THREADS` (15 by default) gives the cores: a third to the RTL checks and the rest to the flow. A failing step fails the run, after every step beside it has ended. At 6 cores a clean clone took 31 min, against 36 min with the steps one after another.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerate the bench cases from the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages through placement, each saving its database under `build/uta/` |
| `make scan`, `cts`, `groute`, `route`, `eco`, `eco2`, `final`, `gds`, `views`, `scan-sim` | back-end stages (the timing ECO's first two rounds are `eco` and `eco2`, its last runs in `final`), hand-off views and the scan shift simulation (`BACKEND_THREADS`, 6 by default, pins the thread count; the recorded route ran at 14) |
| `make clock-report`, `sram-read-report` | clock insertion delay and skew per clock at ss and ff, and the largest `dout1` load and least read slack, on the final database |
| `make model` | the Murphi models (outside CI) |
| `make xprop` | four-state reset simulation of the synthesized netlist in Icarus |
| `make latency` | the two fixed latencies, measured on the RTL |
| `make signoff` | the whole build, the sign-off command (`--record`, `SIGNOFF_THREADS` cores, 14 by default; `SIGNOFF_ARGS=--release` for a release) and every own check from a clean checkout |

`build/` holds every generated file. It may be a link to a cache folder, and `make` rebuilds everything in it from the committed files.

The flow's memory list comes from the installed kit. `make setup` runs `scripts/memory_list.py`, and every flow stage depends on what it writes. The script reads each `lef/sky130_sram_*.lef` under `$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros` together with the typical Liberty (`lib/NAME_TT_1p8V_25C.lib`) and the GDS beside it. It keeps every such shape except `sky130_sram_2kbyte_1rw1r_32x512_8`, the 512x32 that the foundry's memory release withdraws for yield, which on the installed kit leaves the 256x32 that the design uses and the unused 8x1024. It writes `build/uta/memories.tcl` and, under `build/uta/views/`, a copy of each LEF with an antenna gate area on every input pin and a copy of each Liberty without the 0.04 ns pin slew limit. `bash tests/memory_list/run.sh` runs it on the installed kit and on a kit without the 256x32 views, which the script must refuse.
