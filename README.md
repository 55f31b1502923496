# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, six phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/release_1_4_layout.png" width="480" alt="Routed layout of release 1.4: line buffers left and centre, the lane array between them, store SRAMs in the south-east arm, the notch empty">

**Release 1.4, `albion_hsu`: SIGNOFF PASS**, from `make signoff` in a clean clone in which every stage ran (runs/signoff_ack_mend.rst). It is GDS at 889 ps with six lanes, full scan, clock trees and detailed routing run to zero violations, and all 28 applicable checks pass in both modes at SS, TT and FF. Setup is met by 11.2 ps at SS and hold by 5.7 ps at FF, the port registers lie within 32.1 ps of the mean clock arrival against 44.45 ps, the worst slew is 0.257 ns against 0.32 ns, routing, DRC and LVS are clean, and the static drop is 1.61% and 1.63% against 2.5% (estimate). The own checks pass. Release 1.4 is laid out from RTL whose register port raises `reg_ack` only for a request that every edge since it was taken has sampled high.

## Releases

Tags do not reach the repository, so each release is named by its commit.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | e388488 | six lanes, full scan, first whole sign-off | not signed off: `electrical` open with 40 pins over the slew limit, `signoff run --release` SIGNOFF FAIL on that item alone (runs/signoff_release.rst) |
| 1.1 | 975f690 | slew repaired 25% inside the limit at global route (runs/slew_repair.rst) | SIGNOFF PASS from `make signoff` at b863d9a, 27 checks, and `signoff run --release` SIGNOFF PASS, 28 checks (runs/signoff_closure.rst) |
| 1.2 | b38d92c | counters cleared by a register write, made as an ECO on release 1.1's final database (runs/eco_counter_clear.rst) | SIGNOFF PASS, 29 checks, from `make signoff` at b38d92c with an empty build |
| 1.3 | 9bde9ed | the counter clear in the RTL, three reset faults repaired, a new layout from RTL (runs/signoff_reset_mend.rst) | SIGNOFF PASS, 28 checks, from `make signoff` at 9bde9ed in a clone begun empty at 31fe209 |
| 1.4 | 1a24c51 | no acknowledge for a request abandoned by a configuration reset, port registers moved farthest first, a new layout from RTL (runs/signoff_ack_mend.rst) | SIGNOFF PASS, 28 checks, from `make signoff` at 1a24c51 with every stage run in the clone; a first run begun empty at 0e27ac4 also passed, with thinner margins |

Release 1.2's ECO no longer takes part in the build or in CI. Its patch, layout scripts and sign-off configuration stay in `eco/` as they ran at commit b38d92c, where `make signoff` rebuilds release 1.1 and applies them.

## RTL freeze

The RTL is frozen at six lanes with the sum register in each lane (runs/kernel_sum_stage.rst). Later RTL changes need a reason from a report, a review or a failing test. Since the freeze the RTL has changed three times: the counter clear of release 1.2, now part of `rtl/hsu_regs.sv`, and the reset repairs of releases 1.3 and 1.4. The register port takes a request only at an edge where `reg_req` is still high, and raises `reg_ack` only for a request that every edge since it was taken has sampled high; the seed queue has a reset (interface note, Resets and Protocol). Synthesis maps register arrays to flip-flops before its memory passes, because the rtl check could not match their names (runs/register_names.rst), and keeps the state encoding as written, because a recoded state register failed the rtl check on the final netlist. The outline that 53% of the L gives is fixed with the RTL:

| Outline figure | Value |
|---|---|
| Die (bounding box) | 290.412 um x 181.44 um (5,378 sites by 672 rows) |
| Die area | 52,692.4 um2 |
| Notch (north-east, kept empty) | from x = 174.258 um, y = 108.81 um to the die's corner |
| Area of the L | 44,256.1 um2 of die, 43,444.3 um2 of core |
| Start utilization | 52.9% of the L, 44.5% of the box |

## Targets and results

The figures come from the release run of runs/signoff_ack_mend.rst (`make signoff`, sign-off at SS, TT and FF with extracted parasitics) unless the source says otherwise.

| Target | Specification | Release 1.4 | Source |
|---|---|---|---|
| Core clock, setup | 889 ps (1.125 GHz) | WNS +11.2 ps at SS, TNS 0, in func; +667.6 ps in shift | sign-off `slack` |
| Hold | met at every corner | +5.7 ps at FF, +16.4 ps TT, +25.4 ps SS in func; +5.7 ps at FF in shift | sign-off `slack` |
| Port registers against the mean arrival | within 44.45 ps | 32.1 ps at SS, 27.9 ps TT, 25.6 ps FF (`u_seed_out.seed_data[0]`) | sign-off `clocks` |
| Clock-pin slew | at most 60 ps at TT (sign-off's ASAP7 figure) | 56.7 ps (`u_seed_out.seed_data[31]`) | sign-off `clocks` |
| SRAM clock lead at FF | at least 45 ps | 55.5 ps or more for all ten macros after the tree (estimate) | `4_1_cts.log`, SRAM clock leads |
| Slew | at most 0.32 ns | 0.257 ns at SS on `u_store.store_data[57]`'s scan input, 0.248 ns TT, 0.257 ns FF | sign-off `electrical` |
| Capacitance | Liberty's limits | met, 19.9 fF against 23.04 fF at worst (FF) | sign-off `electrical` |
| Event rate | at most 675 cycles, max(432, 3456 / LANES) | 576 cycles at six lanes | sign-off `goals`, bench `workload` |
| Seed latency | at most 22 cycles | 19 cycles worst | bench `dense` |
| Starting utilization | 53% of the L | 52.9% of the L, 44.4% of the box; 55.1% of the L placed; 2,544 sliced registers in place | `scripts/check_floorplan.py` on the final database |
| SLVT share | at most 28% of cells | 5.5% of 60,450 cells | `scripts/slvt_share.py` on the final database |
| Placed cells | about 48,000 | 47,142 logic cells, buffers and ties aside; 50,630 synthesized; 60,450 placed, fill, taps and decaps aside | sign-off `size` |
| Coverage | 90% of lines and branches | 99.2% and 98.8% | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 29 of 30 and 20 of 20; 18 of 18 counter clear mutants at both lane counts (`make counter-clear-mutants` at fc5a89e) | sign-off `mutants` |
| Signal layers | M1 to M7 | M2 to M7, 584,033 um of wire | sign-off `routing` |
| Routing | clean | router 0 after six passes; sign-off 0 violations, 0 shorts, 0 of 62,399 nets open | sign-off `routing` |
| Static IR drop | at most 2.5% per rail | 1.61% VDD, 1.63% VSS (estimate) | sign-off `ir` |
| Power | estimate | 84.3 mW at TT on the workload run (estimate) | sign-off `power` |
| Scan | full scan, 7 + 1 chains | 7 chains of 1,322 or 1,323 flops on `core_clk` and 62 on `cfg_clk`; the shift simulation of the final netlist passes every chain | `scripts/scan_shift_sim` |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes: no control or tied output unknown; `reg_rdata[15:0]` (no reset, no read made) and `seed_data[36]` (four-state pessimism, runs/reset_unknowns.rst) are data bits left unknown | `scripts/reset_sim` |
| Gate-level bench and equivalence | pass | pass on the synthesized and final netlists, the four reset checks included | sign-off `gatesim`, `equiv` |
| RTL against the final netlist | pass | pass | sign-off `rtl` |
| DRC | no error beyond a stock block's | 0 on 114 of 570 windows (the check's own sample) | sign-off `drc` |
| LVS | clean | clean (connectivity traced to the cells' pins; the kit has no LVS deck) | sign-off `lvs` |

Figures that rest on the SRAM macros' abstract, typical-only views (timing into and out of the SRAMs, the SRAM clock leads, power and IR drop) are estimates.

## Open items

There is no `signoff/pending`: every applicable check passes. Open without a sign-off miss of its own:

- The worst clock-pin slew is 56.7 ps at TT against 60 ps, on a seed-port leaf that takes four moved registers, and hold at FF is met by 5.7 ps on a scan path through three RVT hold buffers, which only a new buffer could lengthen (runs/signoff_ack_mend.rst).
- Release 1.4's run began with a copy of the first run's build folder, in which every stage ran again; the run from an empty build at this RTL is the first run, at 65e843b, whose tree stage and ECO margin came before the two flow changes.
- No repair step holds the worst signal slew below the limit: it is 0.257 ns here, where release 1.3 read 0.313 ns, and the margin rests on routing, as with `net9019` in release 1.1 (runs/slew_repair.rst).
- The timing ECO stage repairs only by threshold-voltage swaps that keep every wire (`ECO_REWIRE=1` turns its rewiring on, which needs the whole router pass of runs/eco_stage.rst). The held-net routing rounds of release 1.2's ECO (runs/eco_counter_clear.rst) have not been tried there. In this run it found two hold paths under its 8 ps margin at FF and no cell on them that a swap could slow.
- The router's first pass on the whole block counts 15,491 violations, and detailed routing took 47.0 minutes at 12 threads (runs/signoff_ack_mend.rst).
- `seed_data[36]` turns unknown after the restart marker in the four-state reset simulation, through four-state pessimism (runs/reset_unknowns.rst). `seed_data[7]` did so in release 1.3's layout and does not in release 1.4's.
- The four reset checks sweep the cycles that the faults need and no further: the configuration reset of the turned bus falls only between e0 and e0 + 1, the short configuration reset always makes edge a = e0 + 6, the reset during which write B is raised falls only between e0 + 4 and e0 + 5 with B raised 0.3 to 3 ns after e0 + 5, and the short core resets last 1 to 1.45 periods and 2 (doc/verification.rst). No trial lowers `reg_req` at an edge before its configuration reset falls and then raises the next request, a case that the acknowledge rule covers in the RTL but no run checks.
- `make signoff` does not run the counter clear mutants or the eight-lane bench. They pass at fc5a89e (`make counter-clear-mutants`, and `make function` in CI).

## Hand-off views

`make views` builds the views that chip integration receives from the final database into `build/flow/views` (`VIEWS_DIR` moves them); none of them is committed. `make views-check` reads every one back and fails on a missing pin or a mismatch, and `make views-fails` shows that check failing on five broken copies. doc/integration.rst describes each view, the outline, pins, clocks, budgets, resets, scan, supplies and how three instances go on the chip.

| View | Files |
|---|---|
| GDS, with fill and cells as instances; the ten SRAM cells are empty, as the kit gives them | `albion_hsu.gds` |
| Abstract LEF of the L: bounding-box SIZE, signal pins, M9 supply pins, obstructions on M1 to M7 and the M8 mesh, the notch open | `albion_hsu.lef` |
| Timing models at SS, TT and FF, one session a corner; arcs through the SRAMs rest on their typical view | `albion_hsu_SS.lib`, `albion_hsu_TT.lib`, `albion_hsu_FF.lib` |
| Final netlist, without and with supply connections | `albion_hsu.v`, `albion_hsu_pg.v` |
| Extracted parasitics for each corner that sign-off uses (one set of rules in the kit) | `albion_hsu_SS.spef`, `albion_hsu_TT.spef`, `albion_hsu_FF.spef` |
| Constraints of each mode, with every exception's reason | `albion_hsu_func.sdc`, `albion_hsu_shift.sdc` |

`make slices` runs the sliced-register placement (`flow/slices.tcl`, the script that the floorplan stage runs) alone on a floorplanned database and writes its site list.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `albion_hsu` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases for six lanes (`tests/cases/`) and eight (`tests/cases/lanes8/`), the counter clear mutants, and the scripts that show each own check failing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings by stage and the Tcl hooks, the timing ECO stage included |
| `eco/` | release 1.2's counter clear ECO on release 1.1's database (patch, edit and routing scripts, picture, sign-off configuration), run at commit b38d92c and by neither the build nor CI since |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and locked limits; open items would go in `signoff/pending`, which no check needs at present |
| `doc/` | specification, interface, integration, floorplan, verification and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project's sign-off is the installed `signoff` command (1.6d), which the project needs and does not contain; only its SIGNOFF PASS signs the design off. The flow also needs OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench's failure cases, the eight-lane bench, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | the twelve testbench runs under `signoff` |
| `make counter-clear-mutants` | the 18 mutants of the counter clear at both lane counts, each of which some bench run must fail |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, and the final database with its GDS |
| `make signoff` | every stage to GDS, the sign-off run and the own checks on the final database |
| `make views`, `make views-check`, `make views-fails` | the hand-off views from the final database, their read-back check, and the check failing on broken copies |
| `make final-picture`, `make routing-picture` | the floorplan picture of the final database, and the router's view of it drawn by OpenROAD (runs/release_1_4_layout.png is a copy of the second) |
| `make slices`, `make slices-check` | the sliced-register placement alone on a floorplanned database, and its site list against the floorplan stage's |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is best a link to a cache folder. A flow stage is redone when the content of its inputs changes, not their dates.
