# uta: upstream traffic analyzer

`uta` is the upstream traffic analyzer of our EPON analyzer ASIC. It takes both upstream wavelengths of the PON after the front ends' PCS and FEC (one 128-bit word per channel per core cycle, 10 Gb/s each at 78.125 MHz), deskews and merges them, checks the FCS of every frame, keeps a 128-bit context for each of 512 LLIDs, checks bursts against the GATE grants, and writes one two-word record per envelope to the DMA engine. Software reads counters and registers over AHB-Lite. The block is closed flat on sky130hd with ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), which replace the five withdrawn 512x32 macros of the frozen plan.

![Final layout, commit 656a448, run final-656a448](runs/layout.png)

The block is not signed off. It has been built from RTL to GDS: scan stitching, clock trees, global and detailed routing, an ECO on the extracted routed database, fill, GDS and the hand-off views (run final-064f207, record `runs/2026-12-23-clock-leaves.rst`). The whole sign-off run on that database (whole-c3199f9, `signoff run signoff/uta.toml --record`) leaves three groups open: antenna, clocks (port skew of one scan-chain end) and electrical. Every other check it ran passes, or had nothing to judge, apart from five pending rows that its passes made obsolete. The figures below name the commit and the run of the run table (`runs/index.rst`) that made them.

Since that run the outline has been frozen (2,980.34 x 2,540.48 um, 7.57 mm2, inside the specification's 7.50 to 7.65 mm2), every SRAM pin has a driver or buffer in a pin band beside it, each short row piece of those bands has a tap, the chain ends are balanced as port registers, the trunk has seven levels, and repair runs again after legalization and diodes (records `runs/2026-12-23-pin-bands.rst` and `runs/2026-12-23-taps-rebuild.rst`). The layout has been built again with these changes from the floorplan up to detailed routing (route-513781d): the router left no marker, `check_antennas` finds no net over the ratio after three antenna rounds, and the extracted routed database has setup +0.207 ns at ss and hold -0.000 ns at ff before the ECO, with 132 slew and load misses for the ECO to repair. The ECO stage on it (final-8c31fc4) got past a pin without an access point (DRT-1231) by routing that cell's nets again. Its router then reported 390 markers to the end, but the sign-off routing check on final-8c31fc4 (routing-8c31fc4) finds no open and no short there: the router had kept the markers of its stopped route (record `runs/2026-12-23-eco-rounds.rst`). Two partial sign-off runs on final-8c31fc4 (part-8c31fc4) give the rows of the table that name them, and the other rows still give whole-c3199f9. Antenna, routing and slack pass there (setup only +0.006 ns at ss), the port skew of both clocks is within 500 ps, and clocks (clock-pin slew on three clock-gate leaves) and electrical (17 slew pins, 1 capacitance pin) stay open. The ECO now runs in two rounds, each in a session of its own on freshly extracted wires, splits heavy clock-gate leaves and upsizes drivers and setup paths against the extracted parasitics (commit 656a448). A first build of the rounds (trial-rounds) ended with no router marker, no antenna net, no clock leaf over its load and 14 slew pins, but setup at -0.110 ns, which the setup-path upsizing was added for. The flow of 656a448 was then run to the end (final-656a448, the picture above), with the same result as trial-rounds: no router marker, no antenna net, no clock-gate leaf over 0.045 pF, extracted setup -0.110 ns at ss and hold +0.024 ns at ff in the flow's own report, and 14 slew pins. A partial sign-off run on it (part-656a448) passes routing, antenna and clocks (clock-pin slew 137.6 ps at tt, the split leaves) and leaves slack (-0.131 ns setup at ss on one reset-to-clock-gate-enable path) and electrical (35 slew pins) open. The setup-path upsizing found nothing there, because after repair_design and repair_timing the timer no longer saw the failing path, so commit b7161f1 runs it ahead of them; that change has not been run. The block is not signed off.

| Target (specification) | Measured | Commit, run | Status |
|---|---|---|---|
| core_clk 12.8 ns at ss 1.60 V 100 C, 5% OCV, 0.4 ns setup uncertainty | WNS -0.131 ns in func, extracted, sign-off slack check, 6 endpoints on one reset-to-clock-gate-enable path (+0.006 ns on final-8c31fc4, part-8c31fc4) | 656a448, part-656a448 | open |
| fabric_clk 20 ns, 0.6 ns setup uncertainty | WNS +2.74 ns at ss, extracted, sign-off slack check | 064f207, whole-c3199f9 | met |
| Scan shift at 25 MHz (40 ns), eight chains | 7 core_clk chains of 1,704 or 1,705 flops and one fabric_clk chain of 71; shift setup +1.01 ns at ss, extracted; the scan shift simulation (`tests/scan/run.sh`) passes on the final netlist | 064f207, whole-c3199f9 | met |
| Hold uncertainty 50 ps, hold also at ff | +0.019 ns at ff, extracted, both modes | 656a448, part-656a448 | met |
| Clock port skew within 500 ps of the mean | 0.422 ns at most, every port register of both clocks; clock-pin slew 137.6 ps at tt at most (150 ps allowed), after the ECO split three clock-gate leaves | 656a448, part-656a448 | met |
| Port budgets: channels 5.1 ns, GATE 4.5 ns, record stream 7.0 ns, AHB 10 ns | in the SDC at the mean clock arrival; the sdc and constrained checks pass every port in both modes, the scan ports included | 064f207, whole-c3199f9 | met |
| Starting utilization 45% | 45.7% over the L after global placement (5.678 mm2 L, 2,980 x 2,540 um box, notch 25%) | 064f207, place-064f207 | met |
| Static IR drop 3% per rail | 0.36% worst rail (6.6 mV), static, at 132.5 mW on the workload, each SRAM at 4 mW, fed at the met5 strap ends | 064f207, whole-c3199f9 | met |
| Context loop at most 5 cycles, FCS update 1 cycle | 5 cycles and 1 cycle (`make latency`) | 46ea46d | met |
| No withdrawn 512x32 macro in any netlist or DEF | none in the synthesized and final netlists, the final DEF and the final database (`scripts/check_no_withdrawn.py`) | 064f207, final-064f207 | met |
| Throughput `bench_line_rate_pct` at least 100 | 100.00 | c3199f9, whole-c3199f9 | met |
| Size about 36,000 cells (plan) | 48,287 cells flat at `DESKEW_DEPTH` 8 (49,097 by unit) | 46ea46d, synth-d8 | planned size corrected to about 49,000; skew tolerance 102.4 ns |
| Mutants 85% and 70% | 90% of 30 and 75% of 20 | c3199f9, whole-c3199f9 | met |
| Coverage 90% of lines and branches | 99.5% of lines, 99.0% of branches | c3199f9, whole-c3199f9 | met |
| Routing on met1 to met4, antennas | the sign-off routing and antenna checks pass (also on final-8c31fc4, routing-8c31fc4, whose router's 390 markers were stale) | 656a448, part-656a448 | met |
| Slew, capacitance, fanout | 35 pins over the slew limit at ss (worst 1.411 ns on a net of a mux2_8 at its largest size, 0.35 pF of wire and six diodes); capacitance and fanout pass | 656a448, part-656a448 | open |
| DRC, LVS | DRC: no marker (the SRAMs as the kit's black boxes; density not checked); LVS passes with the SRAMs as black boxes | 064f207, whole-c3199f9 | met |
| SIGNOFF PASS | not reached; no whole run on the two-round ECO; its partial run (part-656a448, `--only routing,antenna,clocks,electrical,slack`) passes routing, antenna and clocks and leaves electrical and slack open (both in signoff/pending); whole-c3199f9 ended SIGNOFF FAIL on pending rows that it made obsolete | 656a448, part-656a448 | open |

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
| `make scan`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views`, `scan-sim` | back-end stages (the ECO's first round is `eco`, its second runs in `final`), hand-off views and the scan shift simulation (`BACKEND_THREADS`, 6 by default, pins the thread count; the recorded route ran at 14) |
| `make clock-report`, `sram-read-report` | clock insertion delay and skew per clock at ss and ff, and the largest `dout1` load and least read slack, on the final database |
| `make model` | the Murphi models (outside CI) |
| `make xprop` | four-state reset simulation of the synthesized netlist in Icarus |
| `make latency` | the two fixed latencies, measured on the RTL |
| `make signoff` | the whole build, the sign-off command (`--record`, `SIGNOFF_THREADS` cores, 14 by default; `SIGNOFF_ARGS=--release` for a release) and every own check from a clean checkout |

`build/` holds every generated file. It may be a link to a cache folder, and `make` rebuilds everything in it from the committed files.

The flow's memory list comes from the installed kit. `make setup` runs `scripts/memory_list.py`, and every flow stage depends on what it writes. The script reads each `lef/sky130_sram_*.lef` under `$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros` together with the typical Liberty (`lib/NAME_TT_1p8V_25C.lib`) and the GDS beside it. It keeps every such shape except `sky130_sram_2kbyte_1rw1r_32x512_8`, the 512x32 that the foundry's memory release withdraws for yield, which on the installed kit leaves the 256x32 that the design uses and the unused 8x1024. It writes `build/uta/memories.tcl` and, under `build/uta/views/`, a copy of each LEF with an antenna gate area on every input pin and a copy of each Liberty without the 0.04 ns pin slew limit. `bash tests/memory_list/run.sh` runs it on the installed kit and on a kit without the 256x32 views, which the script must refuse.
