# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, six phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/final_layout.png" width="480" alt="Routed layout, M3 to M7: line buffers left and centre, the lane array between them, store SRAMs in the south-east arm, the notch empty">

**The design is not signed off.** `make signoff` built it from a clean checkout to GDS at 889 ps with six lanes, full scan, clock trees and four passes of detailed routing, and the whole sign-off run in both modes ends SIGNOFF FAIL (runs/signoff_final.rst), partly on pending rows of checks that now pass, which are removed since. Setup is met at every corner in both modes. The open items are a hold miss of 1.1 ps at FF on three scan-input paths, one port register 2.6 ps outside the skew window at SS, three pins 0.6 ps over the slew limit at FF, static IR drop of 4.6% beside the notch against 2.5%, 83 router violations with 7 shorts in the lane array, and the rtl check on the final netlist. The ECO stage that should repair the timing misses does not run through yet and is not in the chain. Each figure below names the run that gave it.

## RTL freeze

The RTL is frozen at six lanes with the sum register in each lane (runs/kernel_sum_stage.rst). Later RTL changes need a reason from a report, a review or a failing test. Since the freeze only a comment in `hsu_regs` has changed (review finding K1 in doc/design_review.rst), and synthesis now maps register arrays to flip-flops before its memory passes, because the rtl check could not match their names (runs/register_names.rst). The outline that 53% of the L gives is fixed with it:

| Outline figure | Value |
|---|---|
| Die (bounding box) | 290.412 um x 181.44 um (5,378 sites by 672 rows) |
| Die area | 52,692.4 um2 |
| Notch (north-east, kept empty) | from x = 174.258 um, y = 108.81 um to the die's corner |
| Area of the L | 44,256.1 um2 of die, 43,444.3 um2 of core |
| Start utilization | 52.9% of the L, 44.4% of the box (22,966.8 um2 of cells, taps and macros) |

## Targets and results

Figures come from the run of runs/signoff_final.rst (sign-off at SS, TT and FF with extracted parasitics) unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 889 ps (1.125 GHz) | WNS +14.0 ps at SS, TNS 0, in func; +633.4 ps in shift | sign-off `slack` |
| Hold | met at every corner | -1.1 ps at FF (3 of 20,494 endpoints, from `scan_in[5]`), +3.6 ps TT, +9.0 ps SS, both modes | sign-off `slack` |
| Port registers against the mean arrival | within 44.45 ps | 47.0 ps at SS (`u_merge.merge_last_q`), 42.6 ps TT, 40.6 ps FF | sign-off `clocks` |
| SRAM clock lead at FF | at least 45 ps | 52.0 ps or more for all ten macros after the tree | `4_clock_tree.rpt`, runs/sram_clock_leads.rst |
| Slew | at most 0.32 ns | 0.3206 ns at FF on 3 pins | sign-off `electrical` |
| Event rate | at most 675 cycles, max(432, 3456 / LANES) | 576 cycles at six lanes | bench `workload` |
| Seed latency | at most 22 cycles | 19 cycles worst | bench `dense` |
| Starting utilization | 53% of the L | 52.8% of the L, 44.4% of the box; 55.1% of the L placed | `scripts/check_floorplan.py` on the final database |
| SLVT share | at most 28% of cells | 7.3% of 60,284 cells | `scripts/slvt_share.py` on the final database |
| Placed cells | about 48,000 | 47,033 logic cells, 60,284 placed with buffers, tree and hold cells | sign-off `size`, `placement` |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off `mutants` |
| Signal layers | M1 to M7 | M2 to M7, 574,292 um of wire | sign-off `routing` |
| Routing | clean | 83 router violations, 7 shorts | sign-off `routing`, `lvs` |
| Static IR drop | at most 2.5% per rail | 4.61% VDD, 2.68% VSS beside the notch (estimate) | sign-off `ir` |
| Power | estimate | 84.3 mW at TT on the workload run, 58.6 mW of it in the SRAMs (estimate) | sign-off `power` |
| Scan | full scan, 7 + 1 chains | 7 chains of 1,323 or 1,324 flops on `core_clk` and 63 on `cfg_clk`; the shift simulation of the final netlist passes every chain | `scripts/scan_shift_sim` |
| Reset | no control output unknown after reset | four-state simulation of the final netlist passes; `reg_rdata[31:16]` read 0, and `reg_rdata[15:0]` (no reset, no read made) and `seed_data[36]` (four-state pessimism) are data bits left unknown (runs/reset_unknowns.rst) | `scripts/reset_sim` |
| Gate-level bench and equivalence | pass | pass on the final netlist | sign-off `gatesim`, `equiv` |
| RTL against the final netlist | pass | 787 of 9,515 registers differ; 9,513 of 9,513 proved on the synthesized netlist | sign-off `rtl`, runs/register_names.rst |
| DRC | no error beyond a stock block's | 0 on 114 of 570 windows | sign-off `drc` |
| LVS | clean | 6 shorts | sign-off `lvs` |

Figures that rest on the SRAM macros' abstract, typical-only views (timing into and out of the SRAMs, the SRAM clock leads, power and IR drop) are estimates.

## Open items

Each row of `signoff/pending`, from the run of runs/signoff_final.rst:

| Key | Figure |
|---|---|
| `albion_hsu:slack` | hold -1.1 ps at FF in both modes, 3 of 20,494 endpoints from `scan_in[5]` |
| `albion_hsu:clocks` | `u_merge.merge_last_q` 47.0 ps after the mean arrival at SS against 44.45 ps |
| `albion_hsu:electrical` | slew 0.3206 ns against 0.32 ns at FF on 3 pins |
| `albion_hsu:ir` | static drop 4.61% on VDD and 2.68% on VSS against 2.5%, at the core's corner beside the notch |
| `albion_hsu:lvs` | 6 shorts in the GDS, left by detailed routing |
| `albion_hsu:routing` | 72 rule violations and 7 shorts in the lane array after four router passes |
| `albion_hsu:rtl` | 787 of 9,515 registers differ on the final netlist, from the recoded state register `u_regs.target_q`; all proved on the synthesized netlist |

The ECO stage (`make eco`, `flow/eco.tcl`) is meant to repair the first three. It stopped with ORD-2018 on the routed database. With its clock measuring on one thread it got through the moves and the repair in a trial, but its router pass then counted 831,999 violations, so `make final` takes the route stage's database until the stage is reworked (runs/signoff_final.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `albion_hsu` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases for six lanes (`tests/cases/`) and eight (`tests/cases/lanes8/`), and the scripts that show each own check failing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings by stage and the Tcl hooks, the ECO stage included |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, floorplan, verification and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project's sign-off is the installed `signoff` command (1.6d); only its SIGNOFF PASS signs the design off. The flow also needs OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the bench's failure cases, the eight-lane bench, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | the twelve testbench runs under `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, and the final database with its GDS |
| `make signoff` | every stage to GDS, then the whole sign-off run and the own checks |
| `make views`, `make views-check`, `make views-fails` | the hand-off views from the final database, their read-back check, and the check failing on broken copies |
| `make slices`, `make slices-check` | the sliced-register placement alone on a floorplanned database, and its site list against the floorplan stage's |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is best a link to a cache folder. A flow stage is redone when the content of its inputs changes, not their dates.
