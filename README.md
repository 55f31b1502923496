# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, six phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/six_lane_place.png" width="480" alt="Placed layout: line buffers and store SRAMs in blue, the six lane columns of sliced registers in red, standard cells in grey, the notch hatched">

**The design is not signed off.** It is placed at 889 ps with six lanes, its scan chains stitched and its clock tree built, and global routing ends with no overflow and a setup WNS of +1.1 ps at SS. Detailed routing had not finished after more than 100 minutes (runs/signoff_grt.rst), so there is no GDS yet. The whole sign-off ran on the global-routed database instead: the function, equivalence, placement, macro, antenna, structure and crossing checks pass there, and the RTL comparison, the supply pins of late repair buffers and every check that needs wires stay open. The open items stand in `signoff/pending`. Each figure below names the run that gave it; the flow figures come from the stages of commit dd97df6 run in order with `make`.

## RTL freeze

The RTL is frozen at six lanes with the sum register in each lane (runs/kernel_sum_stage.rst). Later RTL changes need a reason from a report, a review or a failing test. The outline that 53% of the L gives is fixed with it:

| Outline figure | Value |
|---|---|
| Die (bounding box) | 290.412 um x 181.44 um (5,378 sites by 672 rows) |
| Die area | 52,692.4 um2 |
| Notch (north-east, kept empty) | from x = 174.258 um, y = 108.81 um to the die's corner |
| Area of the L | 44,256.1 um2 of die, 43,444.3 um2 of core |
| Start utilization | 52.9% of the L, 44.4% of the box (22,966.8 um2 of cells, taps and macros) |

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 889 ps (1.125 GHz) | WNS +66.5 ps, TNS 0 after placement, ideal clocks | runs/kernel_sum_stage.rst |
| Core clock, setup after the tree | 889 ps | WNS +12.8 ps, TNS 0 | runs/kernel_sum_stage.rst |
| Core clock, setup after global route | 889 ps | WNS +1.1 ps, TNS 0, no overflow | runs/kernel_sum_stage.rst |
| Hold at FF | met | +14.7 ps after the tree, +14.9 ps after global route | runs/kernel_sum_stage.rst |
| SRAM clock lead at FF | at least 45 ps | 53.6 ps or more for all ten macros after the tree | runs/sram_clock_leads.rst, `4_clock_tree.rpt` |
| Port registers against the mean arrival | within 44.45 ps | 47.8 ps at SS after the tree (three registers over) | runs/kernel_sum_stage.rst |
| Event rate | at most 675 cycles, max(432, 3456 / LANES) | 576 cycles at six lanes | bench `workload` |
| Seed latency | at most 22 cycles | 19 cycles worst | bench `dense` |
| Starting utilization | 53% of the L | 52.9% of the L, 44.4% of the box | doc/floorplan.rst |
| SLVT share | at most 28% of cells | 7.9% placed, 7.2% after global route | `make place-timing`, `scripts/slvt_share.py` |
| Placed cells | about 48,000 | 51,718 before the tree, 59,676 after global route | runs/lane_count.rst, runs/kernel_sum_stage.rst |
| Coverage | 90% of lines and branches | 98.9% and 97.2% | `make function` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `make function` |
| Signal layers | M1 to M7 | M2 to M7, no overflow at global route (21.1% of the resources) | runs/kernel_sum_stage.rst |
| Static IR drop | at most 2.5% per rail | not measured, no routed database | runs/signoff_grt.rst |
| Power | estimate | not measured, no routed database | runs/signoff_grt.rst |
| Scan | full scan, 7 + 1 chains | 7 chains of 1,323 or 1,324 flops on `core_clk`, 63 on `cfg_clk`; shift simulation passes on the netlist after the tree | runs/signoff_grt.rst |
| Reset | no control output unknown after reset | four-state simulation passes on the netlist after the tree | runs/signoff_grt.rst |
| Gate-level bench and equivalence | pass | pass on the netlist written from the global-routed database | runs/signoff_grt.rst |
| DRC and LVS | clean | not run, no GDS | runs/signoff_grt.rst |

Figures that rest on the SRAM macros' abstract, typical-only views (timing into and out of the SRAMs, the SRAM clock leads, power and IR drop) are estimates.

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
| `make bench` | the ten testbench runs under `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make route`, `make eco`, `make final` | routing, the timing ECO on the routed database, and the final database with its GDS |
| `make signoff` | every stage to GDS, then the whole sign-off run and the own checks |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is best a link to a cache folder. A flow stage is redone when the content of its inputs changes, not their dates.
