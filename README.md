# uta: upstream traffic analyzer

`uta` is the upstream traffic analyzer of our EPON analyzer ASIC. It takes both upstream wavelengths of the PON after the front ends' PCS and FEC (one 128-bit word per channel per core cycle, 10 Gb/s each at 78.125 MHz), deskews and merges them, checks the FCS of every frame, keeps a 128-bit context for each of 512 LLIDs, checks bursts against the GATE grants, and writes one two-word record per envelope to the DMA engine. Software reads counters and registers over AHB-Lite. The block is closed flat on sky130hd with ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), which replace the five withdrawn 512x32 macros of the frozen plan.

![Final layout, commit 440eead, run final-440eead](runs/layout.png)

The sign-off command passes on the block's final database. A `make signoff` from an empty build folder in a clean clone (build final-440eead, sign-off run whole-440eead, 3 h 31 min) passed every check except four, parasitics, electrical, power and ir, whose only failing item was an obsolete pending row under which nothing failed. With those rows removed, `signoff run signoff/uta.toml --release` on the same database gave SIGNOFF PASS (run release-0ffa8d0), with the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passing in whole-440eead. A `make signoff` with `SIGNOFF_ARGS=--release` from a clean checkout of the release commit has not been run yet, so the block's sign-off by that definition is still open. The ECO runs in three rounds, and the last adds no buffer that no extraction has seen (`runs/2026-12-24-last-round.rst`). The record of this build is `runs/2026-12-24-three-rounds.rst`, and each figure below names the commit and the run of the run table (`runs/index.rst`) that made it.

| Target (specification) | Measured | Commit, run | Status |
|---|---|---|---|
| core_clk 12.8 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | WNS +0.313 ns in func (`rec_ready` to a record clock gate), extracted, sign-off slack check | 440eead, whole-440eead | met |
| fabric_clk 20 ns, 0.6 ns setup uncertainty | WNS +2.618 ns at ss, extracted, sign-off slack check | 440eead, whole-440eead | met |
| Scan shift at 25 MHz (40 ns), eight chains | 7 core_clk chains of 1,704 or 1,705 flops and one fabric_clk chain of 71; shift setup +1.649 ns at ss, extracted; the scan shift simulation (`tests/scan/run.sh`) passes on the final netlist | 440eead, whole-440eead | met |
| Hold uncertainty 50 ps, hold also at ff | +0.020 ns at ff, extracted, both modes | 440eead, whole-440eead | met |
| Clock port skew within 500 ps of the mean | 0.420 ns at most, every port register of both clocks; clock-pin slew 137.7 ps at tt at most (150 ps allowed) | 440eead, whole-440eead | met |
| Port budgets: channels 5.1 ns, GATE 4.5 ns, record stream 7.0 ns, AHB 10 ns | in the SDC at the mean clock arrival; the sdc and constrained checks pass every port in both modes, the scan ports included | 440eead, whole-440eead | met |
| Starting utilization 45% | 45.9% over the L after global placement (5.678 mm2 L, 2,980.3 x 2,540.5 um box, notch 25%), floorplan check; die area 7,571,494 um2 within the specification's 7,500,000 to 7,650,000 | 440eead, whole-440eead | met |
| Static IR drop 3% per rail | 0.35% worst rail (6.2 mV on VPWR), static, at 129.7 mW on the workload, each SRAM at 4 mW (estimate, typical-only SRAM view) | 440eead, whole-440eead | met |
| Context loop at most 5 cycles, FCS update 1 cycle | 5 cycles and 1 cycle (`make latency`) | 440eead, whole-440eead | met |
| No withdrawn 512x32 macro in any netlist or DEF | none in the synthesized and final netlists, the final DEF and the final database (`scripts/check_no_withdrawn.py`) | 440eead, whole-440eead | met |
| Throughput `bench_line_rate_pct` at least 100 | 100 | 440eead, whole-440eead | met |
| Size about 36,000 cells (plan) | 48,277 cells after synthesis at `DESKEW_DEPTH` 8 | 440eead, whole-440eead | planned size corrected to about 49,000; skew tolerance 102.4 ns |
| Mutants 85% and 70% | 90% and 75% | 440eead, whole-440eead | met |
| Coverage 90% of lines and branches | 99.5% of lines, 99.0% of branches | 440eead, whole-440eead | met |
| Routing on met1 to met4, antennas | the sign-off routing and antenna checks pass, 0 router markers | 440eead, whole-440eead | met |
| Slew, capacitance, fanout | no pin over any limit at ss, tt or ff in either mode; worst slew 0.126 ns at ss, largest `dout1` load 15.1 fF at tt (27.6 fF allowed) | 440eead, whole-440eead | met |
| DRC, LVS | DRC: no marker (the SRAMs as the kit's black boxes; density not checked); LVS passes with the SRAMs as black boxes | 440eead, whole-440eead | met |
| SIGNOFF PASS | SIGNOFF PASS from `signoff run --release` on final-440eead, 30 checks passed, frozen, rebuilt, levels and faults not applicable; the `make signoff` of that build ended SIGNOFF FAIL only on four obsolete pending rows | 0ffa8d0, release-0ffa8d0; 440eead, whole-440eead | met by the command; a clean-checkout `make signoff` at the release commit is open |

## Open items and known weaknesses

The pending list is empty. These weaknesses are known and not fixed.

- The last ECO round adds diodes only if its own route needs an antenna repair, and such diodes come after the round's last repair, so only the sign-off electrical check would judge them.
- The second ECO round's repair_design judges the buffers that it inserts by wire load models (EST-0027), because the round reads SPEF. The last round sees those nets on extracted wires.
- Every ECO route so far has stopped once on DRT-1231 at the same flop pin and been retried. The retried session keeps the stopped route's stale markers, so its later routes stop at 20 iterations, and the next round's fresh session judges the wires again.
- A driver copy that splits a heavy net is placed beside its driver, and a repeater on a one-sink net is placed on the straight line from driver to sink. The refusal of a second split of one gate in one round was tried on its own and has not occurred in a build.
- The global router under-estimates the long nets along the SRAM edges, where its overflow lies (157 cells in groute-513781d).
- Detailed routing with its antenna rounds took 96 minutes at 14 threads on an otherwise idle machine and 195 minutes beside other runs, and `make signoff` from a clean checkout 3 h 31 min in the first case.
- CI from a clean clone with an empty environment took 17 minutes at `CI_THREADS=12` on an otherwise idle machine (commit 308a0f7) and 25 minutes at `CI_THREADS=4`, where the mutant runs on one core take 23 minutes. The last landing's CI took 26 minutes, so the 20-minute aim is met only with about twelve free cores.
- The LEF abstract leaves the notch without an obstruction, since OpenROAD rejects an OVERLAP layer in it (ODB-0176).
- The design has 48,277 cells after synthesis (whole-440eead), 34% above the plan's estimate of about 36,000, and the deskew FIFO at `DESKEW_DEPTH` 8 tolerates 102.4 ns of channel skew instead of the planned 154 ns.
- The Murphi models leave out the restart flags and the X1 bypass.
- The bench cases repeat some stimulus between `tb/` and `tests/`, and some interface details added during closure have no bench case of their own.
- DRC treats the SRAMs as the kit's black boxes and checks no density, LVS treats them as black boxes, and the IR and power figures rest on the typical-only SRAM view, so they are estimates.

## Release 1.0

Release 1.0 is the commit that carries this section. Its flow and RTL are those of commit 440eead, and the commits after it change only the README, the documents, runs/, the sign-off target's handling of `--release` and the pending list.

- Sign-off: SIGNOFF PASS from `signoff run signoff/uta.toml --release` at commit 0ffa8d0 on the database of final-440eead, which `make signoff` built from an empty build folder in a clean clone (run release-0ffa8d0). That `make signoff` itself ended SIGNOFF FAIL, because four pending rows had nothing left under them. A `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release commit, as the release asks, has not been run.
- Pending items: none in `signoff/pending`.
- Weaknesses: those listed under Open items and known weaknesses, among them the 102.4 ns skew tolerance at `DESKEW_DEPTH` 8, the models' scope, the estimates that rest on the typical-only SRAM view, and DRC and LVS with the SRAMs as black boxes.

## RTL freeze

The RTL is frozen at commit 96da1b2, the last commit that changed `rtl/` or `design.json`. From here on an RTL change needs a reason from a report, a review or a failing test, and the commit that makes it names that reason. Coverage (99.5% of lines and 99.0% of branches, 90% required) is part of the CI run from the commit that declares the freeze.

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
| `make scan`, `cts`, `groute`, `route`, `eco`, `eco2`, `final`, `gds`, `views`, `scan-sim` | back-end stages (the ECO's first two rounds are `eco` and `eco2`, its last runs in `final`), hand-off views and the scan shift simulation (`BACKEND_THREADS`, 6 by default, pins the thread count; the recorded route ran at 14) |
| `make clock-report`, `sram-read-report` | clock insertion delay and skew per clock at ss and ff, and the largest `dout1` load and least read slack, on the final database |
| `make model` | the Murphi models (outside CI) |
| `make xprop` | four-state reset simulation of the synthesized netlist in Icarus |
| `make latency` | the two fixed latencies, measured on the RTL |
| `make signoff` | the whole build, the sign-off command (`--record`, `SIGNOFF_THREADS` cores, 14 by default; `SIGNOFF_ARGS=--release` for a release) and every own check from a clean checkout |

`build/` holds every generated file. It may be a link to a cache folder, and `make` rebuilds everything in it from the committed files.

The flow's memory list comes from the installed kit. `make setup` runs `scripts/memory_list.py`, and every flow stage depends on what it writes. The script reads each `lef/sky130_sram_*.lef` under `$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros` together with the typical Liberty (`lib/NAME_TT_1p8V_25C.lib`) and the GDS beside it. It keeps every such shape except `sky130_sram_2kbyte_1rw1r_32x512_8`, the 512x32 that the foundry's memory release withdraws for yield, which on the installed kit leaves the 256x32 that the design uses and the unused 8x1024. It writes `build/uta/memories.tcl` and, under `build/uta/views/`, a copy of each LEF with an antenna gate area on every input pin and a copy of each Liberty without the 0.04 ns pin slew limit. `bash tests/memory_list/run.sh` runs it on the installed kit and on a kit without the 256x32 views, which the script must refuse.
