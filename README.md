# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, eight phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/place_timing.png" width="480" alt="Placed layout: line buffers and store SRAMs in blue, the eight lane columns of sliced registers in red, the notch hatched">

**The design is not signed off.** It is placed at 889 ps with its scan chains stitched and its clock tree built. The first detailed routing stopped at the store SRAMs' off-track pins (runs/route_first.rst). The macros now sit with their pins on tracks (runs/macro_pin_tracks.rst), but no detailed routing has finished since, so there is no GDS and no whole sign-off run yet. The open items stand in `signoff/pending`. Each figure below names the run that gave it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 889 ps (1.125 GHz) | WNS -8.8 ps, TNS -69 ps after placement, ideal clocks | runs/place_timing.rst |
| Core clock, setup after the tree | 889 ps | WNS -20.7 ps, TNS -28.8 ps after the tree with the chains stitched | runs/macro_pin_tracks.rst |
| Core clock, setup after global route | 889 ps | WNS -40.1 ps, on an earlier placement | runs/route_first.rst |
| Hold at FF | met | +14.2 ps after the tree, +11.0 ps after global route on an earlier placement | runs/macro_pin_tracks.rst |
| SRAM clock lead at FF | at least 45 ps | 37.6 to 59.0 ps, store SRAMs 0 and 1 short | runs/macro_pin_tracks.rst |
| Configuration clock | 100 MHz, asynchronous | register port and crossings met at placement | runs/place_timing.rst |
| Event rate | at most 675 cycles, 432 at eight lanes | 432 cycles | bench `workload` |
| Seed latency | at most 22 cycles | 17 cycles worst | bench `dense` |
| Starting utilization | 53% of the L | 52.8% of the L, 44.4% of the box | runs/floorplan_sizing.rst |
| SLVT share | at most 28% of cells | 6.3% placed, 7.6% after global route | `scripts/slvt_share.py` |
| Placed cells | about 48,000 | 59,141 before the tree, 65,363 after global route | runs/lane_count.rst |
| Signal layers | M1 to M7 | M2 to M7, no overflow at global route | runs/route_first.rst |
| Static IR drop | at most 2.5% per rail | not measured yet | |
| Scan | full scan, 7 + 1 chains | 7 x 1,421 and 63 flops stitched in the flow; shift simulation passes on a trial netlist | doc/verification.rst |
| Coverage | 90% of lines and branches | 98.8% and 97.5% | `make function` |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `make function` |
| DRC and LVS | clean | not run yet | |

Figures that rest on the SRAM macros' abstract, typical-only views (timing into and out of the SRAMs, the SRAM clock leads, power and IR drop) are estimates.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `albion_hsu` |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tests/` | generated bench cases, and the scripts that show each own check failing |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings by stage and the Tcl hooks |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, floorplan, verification and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project's sign-off is the installed `signoff` command (1.6d); only its SIGNOFF PASS signs the design off. The flow also needs OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI run: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its failing case |
| `make bench` | the ten testbench runs under `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make signoff` | every stage to GDS, then the whole sign-off run and the own checks |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is best a link to a cache folder. A flow stage is redone when the content of its inputs changes, not their dates.
