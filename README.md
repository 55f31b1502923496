# Albion-HSU

Albion-HSU is the seed-finding histogram unit of the endcap calorimeter trigger ASIC, one for each 120-degree sector. It adds the four stage-1 partial histograms of its sector (36 r/z rows by 96 phi bins of 16-bit energy) with saturation, smooths the sum in phi over a per-row width and in r/z, and sends the 3x3 local maxima that pass a per-row threshold as seed records, up to two a cycle. It is one flat ASAP7 macro with an L-shaped outline, eight phi lanes, ten SRAM macros and full scan, clocked at 1.125 GHz.

<img src="runs/place_timing.png" width="480" alt="Placed layout: line buffers and store SRAMs in blue, the eight lane columns of sliced registers in red, the notch hatched">

**The design is not signed off.** The figures below come from commit STATUS_COMMIT. SIGNOFF_STATUS

| Target | Specification | Measured | Source |
|---|---|---|---|
TARGET_ROWS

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
