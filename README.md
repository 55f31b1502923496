# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, six phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/closure_layout.png" width="480" alt="Routed layout of the closure run, the flow's routing view: line buffers left and centre, the lane array between them, store SRAMs in the south-east arm, the notch empty">

**Release 1.1, `albion_hsu`: SIGNOFF PASS. Release 1.2, `albion_hsu_eco`: SIGNOFF PASS**, from one `make signoff` at commit b38d92c in a clean clone with an empty build, in 109 minutes on an otherwise idle machine (runs/eco_counter_clear.rst). Release 1.1 is GDS at 889 ps with six lanes, full scan, clock trees and detailed routing run to zero violations; all 28 applicable checks pass in both modes at SS, TT and FF, and the own checks pass. Setup is met by 6.7 ps at SS and hold by 7.5 ps at FF, the worst slew is 0.293 ns against 0.32 ns, routing, DRC and LVS are clean, and the static drop is 1.49% and 1.83% against 2.5% (estimate). Release 1.2 clears a counter on a write to it, made as an ECO on release 1.1's final database: 12 cells added, none moved, 25 nets routed again in three routing rounds, the clock tree, pins and scan chains unchanged. Its sign-off passes 29 checks, the frozen ports, pins, outline, clock tree and placement among them, with setup +6.7 ps at SS and hold +7.5 ps at FF as in release 1.1, and routing and DRC clean. The own checks pass on both final databases.

## Releases

Tags do not reach the repository, so each release is named by its commit.

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | e388488 | six lanes, full scan, first whole sign-off | not signed off: `electrical` open with 40 pins over the slew limit, `signoff run --release` SIGNOFF FAIL on that item alone (runs/signoff_release.rst) |
| 1.1 | 975f690 | slew repaired 25% inside the limit at global route (runs/slew_repair.rst) | SIGNOFF PASS from `make signoff` at b863d9a, 27 checks, and `signoff run --release` SIGNOFF PASS, 28 checks (runs/signoff_closure.rst); the release commit changes no flow or sign-off input after b863d9a |
| 1.2 | b38d92c | counters cleared by a register write, made as an ECO on release 1.1's final database (runs/eco_counter_clear.rst) | SIGNOFF PASS, 29 checks, from `make signoff` at b38d92c with an empty build; release 1.1 from the same run SIGNOFF PASS, 28 checks (runs/eco_counter_clear.rst) |

## RTL freeze

The RTL is frozen at six lanes with the sum register in each lane (runs/kernel_sum_stage.rst). Later RTL changes need a reason from a report, a review or a failing test. Since the freeze only a comment in `hsu_regs` has changed (review finding K1 in doc/design_review.rst), synthesis maps register arrays to flip-flops before its memory passes, because the rtl check could not match their names (runs/register_names.rst), and synthesis keeps the state encoding as written (no FSM recoding), because a recoded state register failed the rtl check on the final netlist. Release 1.2's RTL change is the patch in `eco/`, so `rtl/` stays as release 1.1 built it. The outline that 53% of the L gives is fixed with it:

| Outline figure | Value |
|---|---|
| Die (bounding box) | 290.412 um x 181.44 um (5,378 sites by 672 rows) |
| Die area | 52,692.4 um2 |
| Notch (north-east, kept empty) | from x = 174.258 um, y = 108.81 um to the die's corner |
| Area of the L | 44,256.1 um2 of die, 43,444.3 um2 of core |
| Start utilization | 52.9% of the L, 44.4% of the box (22,966.8 um2 of cells, taps and macros) |

## Targets and results

Release 1.1's figures come from the closure run of runs/signoff_closure.rst (`make signoff` at commit b863d9a; sign-off at SS, TT and FF with extracted parasitics) unless the source says otherwise, and the run of record at b38d92c, from an empty build, repeats them. Release 1.2's come from the ECO's sign-off in that run (runs/eco_counter_clear.rst).

| Target | Specification | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, setup | 889 ps (1.125 GHz) | WNS +6.7 ps at SS, TNS 0, in func; +645.3 ps in shift | +6.7 ps at SS, TNS 0, in func; +645.4 ps in shift | sign-off `slack` |
| Hold | met at every corner | +7.5 ps at FF, +14.6 ps TT, +24.2 ps SS, both modes | +7.5 ps at FF, +14.6 ps TT, +24.2 ps SS, both modes | sign-off `slack` |
| Port registers against the mean arrival | within 44.45 ps | 34.3 ps at SS, 29.9 ps TT, 27.5 ps FF (`u_merge.port_data_q[0][51]`) | 34.3 ps at SS, 29.9 ps TT, 27.5 ps FF | sign-off `clocks` |
| SRAM clock lead at FF | at least 45 ps | 53.9 ps or more for all ten macros after the tree (estimate) | clock tree unchanged (frozen check) | `4_1_cts.log`, SRAM clock leads |
| Slew | at most 0.32 ns | 0.293 ns at SS, 0.279 ns TT, 0.285 ns FF, on one buffer's net to 94 pins that no repair step holds below the limit (runs/slew_repair.rst) | 0.293 ns at SS, 0.279 ns TT, 0.285 ns FF | sign-off `electrical` |
| Capacitance | Liberty's limits | met, 18.50 fF against 23.04 fF at worst (FF) | met, 18.50 fF at worst (FF) | sign-off `electrical` |
| Event rate | at most 675 cycles, max(432, 3456 / LANES) | 576 cycles at six lanes | 576 cycles | sign-off `goals`, bench `workload` |
| Seed latency | at most 22 cycles | 19 cycles worst | 19 cycles worst (patched bench) | bench `dense` |
| Starting utilization | 53% of the L | 52.8% of the L, 44.4% of the box; 55.0% of the L placed | 52.8% of the L at start, 55.0% placed, 2,544 sliced registers in place (release 1.1's floorplan database is the ECO's) | `scripts/check_floorplan.py` on the final database |
| SLVT share | at most 28% of cells | 7.7% of 59,820 cells | 7.7% of 59,832 cells | `scripts/slvt_share.py` on the final database |
| Placed cells | about 48,000 | 46,884 logic cells, buffers and ties aside; 50,304 synthesized | 59,832 placed, 12 added by the ECO; size check 46,992 logic and 50,455 synthesized cells (resynthesized patched RTL) | sign-off `size` |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | 99.2% and 98.8% (patched copy) | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20; 18 of 18 counter clear mutants | sign-off `mutants` |
| Signal layers | M1 to M7 | M2 to M7, 577,761 um of wire | M2 to M7, 578,055 um of wire | sign-off `routing` |
| Routing | clean | router 0 after seven passes; sign-off 0 violations, 0 shorts, 0 opens | router 0 in each of three rounds; sign-off 0 violations, 0 shorts, 0 opens | sign-off `routing` |
| Static IR drop | at most 2.5% per rail | 1.49% VDD, 1.83% VSS (estimate) | 1.49% VDD, 1.83% VSS (estimate) | sign-off `ir` |
| Power | estimate | 84.4 mW at TT on the workload run (estimate) | 84.4 mW (estimate) | sign-off `power` |
| Scan | full scan, 7 + 1 chains | 7 chains of 1,322 or 1,323 flops on `core_clk` and 61 on `cfg_clk`; the shift simulation of the final netlist passes every chain | the same 8 chains; the shift simulation of the ECO netlist passes every chain | `scripts/scan_shift_sim` |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes: no control or tied output unknown; `reg_rdata[15:0]` (no reset, no read made) and `seed_data[7]`, `seed_data[36]` (four-state pessimism) are data bits left unknown (runs/reset_unknowns.rst) | passes: 0 control, 0 tied and the same 18 data bits unknown | `scripts/reset_sim` |
| Gate-level bench and equivalence | pass | pass on the final netlist | pass; equivalence against the resynthesized patched RTL | sign-off `gatesim`, `equiv` |
| RTL against the final netlist | pass | pass | pass, against the patched RTL | sign-off `rtl` |
| DRC | no error beyond a stock block's | 0 on 114 of 570 windows (the check's own sample) | 0 on 114 of 570 windows | sign-off `drc` |
| LVS | clean | clean (connectivity traced to the cells' pins; the kit has no LVS deck) | clean | sign-off `lvs` |

Figures that rest on the SRAM macros' abstract, typical-only views (timing into and out of the SRAMs, the SRAM clock leads, power and IR drop) are estimates.

## Open items

There is no `signoff/pending`: both configurations pass every applicable check. Open without a sign-off miss of its own:

- Release 1.1's timing ECO stage still repairs only by threshold-voltage swaps that keep every wire (`ECO_REWIRE=1` turns its rewiring on, which needs the whole router pass of runs/eco_stage.rst). The held-net routing rounds of the counter clear ECO, which routed 25 nets in 5.0 minutes on an otherwise idle machine, have not been tried there.
- The slew on `net9019` (one placement buffer to 94 pins) meets the limit by 8% on this routing without a repair step that holds it there; a routing like the release run's put it 3% over (runs/slew_repair.rst).
- The router's first pass on the whole block counts 16,298 violations. Detailed routing took 46.4 minutes at 12 threads in the run of record at b38d92c on an otherwise idle machine, and 133 minutes in the closure run on a machine that other runs shared (runs/route_congestion.rst, runs/signoff_closure.rst, runs/eco_counter_clear.rst).
- `seed_data[7]` and `seed_data[36]` are unknown at the restart marker in the four-state reset simulation (runs/reset_unknowns.rst).

## Hand-off views

`make views` builds the views that chip integration receives from the final database into `build/flow/views` (`VIEWS_DIR` moves them); none of them is committed. `make views-check` reads every one back and fails on a missing pin or a mismatch, and `make views-fails` shows that check failing on six broken copies. doc/integration.rst describes each view, the outline, pins, clocks, budgets, resets, scan, supplies and how three instances go on the chip.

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
| `tests/` | generated bench cases for six lanes (`tests/cases/`) and eight (`tests/cases/lanes8/`), and the scripts that show each own check failing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings by stage and the Tcl hooks, the timing ECO stage included |
| `eco/` | release 1.2: the RTL, model, case and bench patch, the ECO script on release 1.1's database and its routing session |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations and locked limits; open items would go in `signoff/pending`, which no check needs at present |
| `doc/` | specification, interface, floorplan, verification and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project's sign-off is the installed `signoff` command (1.6d), which the project needs and does not contain; only its SIGNOFF PASS signs the design off. The flow also needs OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench's failure cases, the eight-lane bench, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its failing case, and the patched copy's lock, design and bench checks under the ECO configuration |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, and the final database with its GDS |
| `make signoff` | every stage of release 1.1 to GDS, the counter clear ECO on its database, both sign-off runs and the own checks on both final databases |
| `make eco-source`, `make eco-bench`, `make eco-function` | the patched copy under `build/eco/src`, its bench under the ECO configuration, and its coverage, mutants, eight-lane bench and counter clear mutants |
| `make views`, `make views-check`, `make views-fails` | the hand-off views of release 1.2 from the ECO's final database (release 1.1's with `VIEWS_RESULTS` and `VIEWS_STAGE=final`), their read-back check, and the check failing on broken copies |
| `make slices`, `make slices-check` | the sliced-register placement alone on a floorplanned database, and its site list against the floorplan stage's |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is best a link to a cache folder. A flow stage is redone when the content of its inputs changes, not their dates.
