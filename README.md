# uta: upstream traffic analyzer

`uta` is the upstream traffic analyzer of our EPON analyzer ASIC. It takes both upstream wavelengths of the PON after the front ends' PCS and FEC (one 128-bit word per channel per core cycle, 10 Gb/s each at 78.125 MHz), deskews and merges them, checks the FCS of every frame, keeps a 128-bit context for each of 512 LLIDs, checks bursts against the GATE grants, and writes one two-word record per envelope to the DMA engine. Software reads counters and registers over AHB-Lite. The block is closed flat on sky130hd with ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), which replace the five withdrawn 512x32 macros of the frozen plan.

![Final layout, commit 440eead, run final-440eead (final-809199a is the same layout)](runs/layout.png)

Release 1.0 (commit 809199a, tag v1.0) is signed off: `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder built the block to GDS and the hand-off views, and ended SIGNOFF PASS (build final-809199a, sign-off run release-809199a, 3 h 14 min), with the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passing. Its record is `runs/2026-12-24-release.rst`, and each figure below names the commit and the run of the run table (`runs/index.rst`) that made it. After the release, a bench case found a fault in the grant queue. Its fix is made as an ECO on the released database, release 1.1, which is not signed off yet (see Release 1.1). `rtl/`, `tb/`, `tests/`, the constraints and the flow are those of release 1.0, and `make` rebuilds its database: the latest rebuild, on a new machine (final-2b56c99, 3 h 39 min to the views), gave the flow figures of final-809199a, +0.313 ns of setup at ss and +0.024 ns of hold at ff on the final database.

| Target (specification) | Measured | Commit, run | Status |
|---|---|---|---|
| core_clk 12.8 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | WNS +0.313 ns in func (`rec_ready` to a record clock gate), extracted, sign-off slack check | 809199a, release-809199a | met |
| fabric_clk 20 ns, 0.6 ns setup uncertainty | WNS +2.618 ns at ss, extracted, sign-off slack check | 809199a, release-809199a | met |
| Scan shift at 25 MHz (40 ns), eight chains | 7 core_clk chains of 1,704 or 1,705 flops and one fabric_clk chain of 71; shift setup +1.649 ns at ss, extracted; the scan shift simulation (`tests/scan/run.sh`) passes on the final netlist | 809199a, release-809199a | met |
| Hold uncertainty 50 ps, hold also at ff | +0.020 ns at ff, extracted, both modes | 809199a, release-809199a | met |
| Clock port skew within 500 ps of the mean | 0.420 ns at most, every port register of both clocks; clock-pin slew 137.7 ps at tt at most (150 ps allowed) | 809199a, release-809199a | met |
| Port budgets: channels 5.1 ns, GATE 4.5 ns, record stream 7.0 ns, AHB 10 ns | in the SDC at the mean clock arrival; the sdc and constrained checks pass every port in both modes, the scan ports included | 809199a, release-809199a | met |
| Starting utilization 45% | 45.9% over the L after global placement (5.678 mm2 L, 2,980.3 x 2,540.5 um box, notch 25%), floorplan check; die area 7,571,494 um2 within the specification's 7,500,000 to 7,650,000 | 809199a, release-809199a | met |
| Static IR drop 3% per rail | 0.35% worst rail (6.2 mV on VPWR), static, at 129.7 mW on the workload, each SRAM at 4 mW (estimate, typical-only SRAM view) | 809199a, release-809199a | met |
| Context loop at most 5 cycles, FCS update 1 cycle | 5 cycles and 1 cycle (`make latency`) | 809199a, release-809199a | met |
| No withdrawn 512x32 macro in any netlist or DEF | none in the synthesized and final netlists, the final DEF and the final database (`scripts/check_no_withdrawn.py`) | 809199a, release-809199a | met |
| Throughput `bench_line_rate_pct` at least 100 | 100 | 809199a, release-809199a | met |
| Size about 36,000 cells (plan) | 48,277 cells after synthesis at `DESKEW_DEPTH` 8 | 809199a, release-809199a | planned size corrected to about 49,000; skew tolerance 102.4 ns |
| Mutants 85% and 70% | 90% and 75% | 809199a, release-809199a | met |
| Coverage 90% of lines and branches | 99.5% of lines, 99.0% of branches | 809199a, release-809199a | met |
| Routing on met1 to met4, antennas | the sign-off routing and antenna checks pass, 0 router markers | 809199a, release-809199a | met |
| Slew, capacitance, fanout | no pin over any limit at ss, tt or ff in either mode; worst slew 0.126 ns at ss, largest `dout1` load 15.1 fF at tt (27.6 fF allowed) | 809199a, release-809199a | met |
| DRC, LVS | DRC: no marker (the SRAMs as the kit's black boxes; density not checked); LVS passes with the SRAMs as black boxes | 809199a, release-809199a | met |
| SIGNOFF PASS | SIGNOFF PASS from `make signoff SIGNOFF_ARGS=--release` in a clean checkout, 30 checks passed, frozen, rebuilt, levels and faults not applicable | 809199a, release-809199a | met for release 1.0; release 1.1 (the grant-queue ECO) open, see Release 1.1 |

## Open items and known weaknesses

`signoff/pending` holds one row, the ECO's setup slack (uta_eco:slack, -6.854 ns at ss before its timing rounds, run eco-route-12). These weaknesses are known and not fixed.

- Release 1.1 is not signed off. Its ECO stage routes to 0 violations (eco-route-12, commit 43a8751), and on that database the structure, equivalence and frozen checks of `signoff/uta_eco.toml` pass and its goals' figures lie within their bounds. The copied cones' setup slack was -6.854 ns at ss on extracted wires before the ECO's timing rounds. It appears at global route (-0.092 ns on placement estimates after legalization, -4.964 ns on the global routes of the same cells), where the new nets detour round the crowded region (see Release 1.1). Until the ECO signs off, the erratum of release 1.0 stands for any chip built from its views.

- The last ECO round adds diodes only if its own route needs an antenna repair, and such diodes come after the round's last repair, so only the sign-off electrical check would judge them.
- The second ECO round's repair_design judges the buffers that it inserts by wire load models (EST-0027), because the round reads SPEF. The last round sees those nets on extracted wires.
- A timing round whose route stops on DRT-1231 retries it in the same session, which keeps the stopped route's stale markers, so its later routes stop at 20 iterations, and the next round's fresh session judges the wires again. The ECO stage looks for such pins with `pin_access` before its route; in eco-route-12 it found none, and the route ran once to 0 violations.
- A driver copy that splits a heavy net is placed beside its driver, and a repeater on a one-sink net is placed on the straight line from driver to sink. The refusal of a second split of one gate in one round was tried on its own and has not occurred in a build.
- The global router under-estimates the long nets along the SRAM edges, where its overflow lies (157 cells in groute-513781d).
- Detailed routing with its antenna rounds took 96 minutes at 14 threads on an otherwise idle machine and 195 minutes beside other runs, and `make signoff` from a clean checkout 3 h 31 min in the first case (whole-440eead) and 3 h 14 min in the release run (release-809199a, 90 minutes of detailed routing).
- CI from a clean clone with an empty environment took 16 minutes at `CI_THREADS=12` on an otherwise idle machine (commit 29fd526, 951 s), 20 minutes at `CI_THREADS=6` beside an ECO route, with the ECO's bench added (commit a2ec0ef, 1,200 s), 18 minutes at `CI_THREADS=4` beside an ECO timing round (commit 753be5a, 1,072 s), and 25 minutes at `CI_THREADS=4` (commit 308a0f7), where the mutant runs on one core take 23 minutes. So the 20-minute aim is met only with about six or more free cores.
- The LEF abstract leaves the notch without an obstruction, since OpenROAD rejects an OVERLAP layer in it (ODB-0176).
- The design has 48,277 cells after synthesis (release-809199a), and 48,488 with the grant-queue ECO's RTL (synthesis only), 34% above the plan's estimate of about 36,000, and the deskew FIFO at `DESKEW_DEPTH` 8 tolerates 102.4 ns of channel skew instead of the planned 154 ns.
- The ECO copies whole cones: 2,116 gates and 12 flops replace 1,902 released gates for an RTL change of about 200 cells, because Yosys and ABC restructure the search logic when the aged flag joins it, and only 234 released nets, proven equal on every combination of at most 20 leaves, are reused. A search for patch points (released nets whose function the change alters, driven from their new counterparts) found 150 points, but their new cones were as large, so it was not kept.
- The ECO's new cells are placed by global placement with every released cell locked and two sites of padding, which the router needed, so they spread over about 520 by 530 um. The global routes of their nets detour round the released wires: the guides of the failing paths' new nets cover 5 to 7 times their half perimeter, their capacitance is three to four times the placement estimate, and setup falls from -0.092 ns after legalization to -4.964 ns on the global routes (eco-route-11). A repair on global-route parasitics in the stage stopped on EST-0104, and holding the untouched released cells or nets with dont_touch stopped repair on RSZ-3006 and ODB-0372, so the stage repairs on placement estimates only. Two attempts at the ECO's timing have been made.
- The ECO routes 6,747 released nets again, those lying wholly within 20 um of the new cells, because the new nets could not be threaded between fixed wires. This is two thirds of its rerouted nets.
- The aged flops take their clock leaf and reset from registers of the same clock and reset net 87 to 161 um away, not from a leaf beside them.
- A copy of the patched RTL that sets a slot's aged flag without testing its valid bit passes the `grants` case. We take it to be equivalent, since the push that fills an empty slot always clears its flag, but that is not proved.
- The Murphi models leave out the restart flags and the X1 bypass.
- The bench cases repeat some stimulus between `tb/` and `tests/`, and some interface details added during closure have no bench case of their own.
- DRC treats the SRAMs as the kit's black boxes and checks no density, LVS treats them as black boxes, and the IR and power figures rest on the typical-only SRAM view, so they are estimates.

## Release 1.0

Release 1.0 is commit 809199a, tagged v1.0. Its flow and RTL are those of commit 440eead.

- Sign-off: `make signoff SIGNOFF_ARGS=--release BACKEND_THREADS=14` from a clean checkout of 809199a, with an empty build folder and beside the locked limits, ended SIGNOFF PASS with 30 checks passed (run release-809199a). The scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passed in the same run. Every figure equals the record in runs/signoff.csv, which the record check compared.
- Pending items: none in `signoff/pending`.
- Erratum: a header misses a queued grant of its LLID that has waited 128 cycles or more, and takes the context's grant, so the early, overrun and no-grant flags of its record can be wrong. Grants wait that long when they arrive during the 256-cycle sweep after a core reset, or when headers take every context slot with fewer than 6 grants queued. A grant queued 256 cycles or more also leaves the queue up to 12 cycles late. The grant-queue ECO (`eco/grant_aged/`, release 1.1) mends this.
- Weaknesses: those listed under Open items and known weaknesses, among them the 102.4 ns skew tolerance at `DESKEW_DEPTH` 8, the models' scope, the estimates that rest on the typical-only SRAM view, and DRC and LVS with the SRAMs as black boxes.

## Release 1.1

Release 1.1 is release 1.0 with the grant-queue ECO, and it is not signed off. The ECO leaves `rtl/`, `tb/`, `tests/`, the constraints and the flow as release 1.0 built them. `eco/grant_aged/rtl.patch` adds the aged flag and `eco/grant_aged/bench.patch` the bench, model and case changes. `make eco-tree` applies them to a copy under `build/eco/tree/`, `make eco-final eco-views` builds the ECO on the released database, and `make signoff` runs the sign-off command on `signoff/uta.toml` and `signoff/uta_eco.toml` side by side, with our own checks on each. The ECO configuration has the same limits, a `[frozen]` table with the released database as its start (ports, pins, pin order, outline, placement and clock tree kept, and each exception given with its reason), and goals on the cells added, removed and moved and the nets rerouted, each a quarter above the patch's own size. The bound on rerouted nets also counts the released nets that lie wholly within 20 um of the new cells, which the stage routes again to give the router room (6,747 in eco-route-8). `make eco-frozen` now takes the moved cells from the released and the ECO's final DEF, so that cells that the timing rounds move are listed too. The committed table is still the one that its earlier form wrote from the stage's report on eco-route-8 (753be5a), since no ECO run has reached a final DEF with this generator.

| Item | Result | Commit, run |
|---|---|---|
| Bench, coverage, mutants on the patched copy | pass; lines 99.5%, branches 99.0%, mutants 27 of 30 and 16 of 20 | 4b90e63, eco-function |
| ECO cases on the release 1.0 RTL | only `grants` fails (record 1: expected 7ffffd8b 10004140, received 7ffffd8b 08004140) | 4b90e63, eco-unpatched |
| Four-state reset simulation and latency check on the patched RTL and its netlist | pass (48,488 cells) | a99fc8f, own checks |
| Design review of the change | no fault; the flag's reliance on the cycle count advancing by one is listed as G2 | review only |
| ECO stage on the released database, before routing | 2,143 cells added, 1,902 removed, 1 moved (an upsized driver), 3,165 nets to route, all within the goals; equivalence with the patched RTL's netlist passes for all 12,016 registers, and the frozen table passes | a2ec0ef, eco-placed |
| ECO routing | routed to 0 violations in one route, the stage in 32 minutes at 14 threads; `pin_access` before the route found no pin without an access point | 43a8751, eco-route-12 (eco-route-1 to 8 in `runs/2026-12-25-grant-eco.rst`) |
| Structure, equivalence, frozen and the ECO goals on the routed ECO database | pass; 2,234 cells added (at most 2,660), 1,902 removed (at most 3,175), 16 moved (at most 22, drivers that setup repair upsized), 38 resized, 9,531 nets rerouted (at most 10,790) | 43a8751 with the frozen table of 753be5a, eco-route-12 |
| Setup and hold of the ECO | +0.021 ns setup on placement estimates after repair, -0.092 ns after legalization, -4.964 ns on the global routes; -6.854 ns setup at ss (TNS -533.6 ns) and +0.018 ns hold at ff extracted after routing, before the timing rounds | 43a8751, eco-route-12 (the same figures in eco-route-11) |
| ECO timing rounds and final database | the first round now runs (1,058 pins over slew or load, 8 heavy clock leaves; it upsized 328 cells on failing paths, split or buffered the heaviest nets and repaired to +0.022 ns on its own estimates), and its route needed over 15 passes, about 5 minutes each, where the release's rounds took minutes; the rounds, final stage and views had not finished at landing | open (eco-route-12) |
| Sign-off of the ECO configuration | not run on a final ECO database | open |

## RTL freeze

The RTL was frozen at commit 96da1b2. From there on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. After release 1.0 such a change is an ECO: `rtl/` keeps the released RTL, and the change is a patch in `eco/`. The one ECO so far, `eco/grant_aged/`, gives each grant-queue entry an aged flag, with the failing `grants` bench case as its reason, and went through a design review of its own (Design review, Grant-queue change). Coverage (99.5% of lines and 99.0% of branches, 90% required) is part of the CI run from the commit that declares the freeze.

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

It runs the model's unit checks and the memory-list test, builds the ECO's patched copy (`make eco-tree`), then `signoff run signoff/uta.toml --only lock,design,bench,coverage,mutants` and after it `signoff run signoff/uta_eco.toml --only lock,design,bench` beside the flow through global placement (`make ci-flow`), then `signoff run signoff/uta.toml --early` on the placed database beside the floorplan check. `CI_THREADS` (15 by default) gives the cores: a third to the RTL checks and the rest to the flow. A failing step fails the run, after every step beside it has ended. At 6 cores a clean clone took 31 min, against 36 min with the steps one after another.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerate the bench cases from the reference model |
| `make synth`, `floorplan`, `pdn`, `place` | flow stages through placement, each saving its database under `build/uta/` |
| `make scan`, `cts`, `groute`, `route`, `eco`, `eco2`, `final`, `gds`, `views`, `scan-sim` | back-end stages (the ECO's first two rounds are `eco` and `eco2`, its last runs in `final`), hand-off views and the scan shift simulation (`BACKEND_THREADS`, 6 by default, pins the thread count; the recorded route ran at 14) |
| `make clock-report`, `sram-read-report` | clock insertion delay and skew per clock at ss and ff, and the largest `dout1` load and least read slack, on the final database |
| `make model` | the Murphi models (outside CI) |
| `make xprop` | four-state reset simulation of the synthesized netlist in Icarus |
| `make latency` | the two fixed latencies, measured on the RTL |
| `make eco-tree`, `eco-synth`, `eco-function`, `eco-final`, `eco-views`, `eco-frozen` | the grant-queue ECO: the patched copy, its synthesis with the release's script, the cone copy on the released database (`scripts/eco_cones.py`, `flow/lib/eco_function.tcl`), the release's timing rounds, final stage, GDS and views in the copy, and the ECO configuration's frozen table and goals (`scripts/eco_frozen.py`) |
| `make signoff` | the whole build, the ECO, the sign-off command (`--record`, `SIGNOFF_THREADS` cores, 14 by default; `SIGNOFF_ARGS=--release` for a release) and every own check from a clean checkout |

`build/` holds every generated file. It may be a link to a cache folder, and `make` rebuilds everything in it from the committed files.

The flow's memory list comes from the installed kit. `make setup` runs `scripts/memory_list.py`, and every flow stage depends on what it writes. The script reads each `lef/sky130_sram_*.lef` under `$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros` together with the typical Liberty (`lib/NAME_TT_1p8V_25C.lib`) and the GDS beside it. It keeps every such shape except `sky130_sram_2kbyte_1rw1r_32x512_8`, the 512x32 that the foundry's memory release withdraws for yield, which on the installed kit leaves the 256x32 that the design uses and the unused 8x1024. It writes `build/uta/memories.tcl` and, under `build/uta/views/`, a copy of each LEF with an antenna gate area on every input pin and a copy of each Liberty without the 0.04 ns pin slew limit. `bash tests/memory_list/run.sh` runs it on the installed kit and on a kit without the 256x32 views, which the script must refuse.
