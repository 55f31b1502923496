import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SRAM_MODELS = [ROOT / "tb/models/fakeram_256x128.v", ROOT / "tb/models/fakeram7_64x256.v"]

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
FLOP_BASE = re.compile(r"^(DFFHQN|SDFH)x\d+$")
FLOP_PORTS = {"DFFHQN": ["D", "CLK"], "SDFH": ["D", "SE", "SI", "CLK"]}

# The kit models switch QN in the same time step as the clock edge. A flop behind more
# buffers or a clock gate would then take its neighbour's new value, so every flop gets
# 10 ps of clock-to-output delay through a wrapper.
CLOCK_TO_OUTPUT_NS = 0.01


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def prepare(netlist, folder):
    """Writes the netlist with kit cell names and flop wrappers; returns the files to compile."""
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    for path in [CELL_DIR / name for name in CELL_FILES] + SRAM_MODELS:
        if not path.is_file():
            fail(f"no model {path}")
    folder.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    if "module albion_hsu" not in text:
        fail(f"{netlist} has no module albion_hsu")

    flops = set()

    def rename(match):
        base = match.group(1)
        if FLOP_BASE.match(base):
            flops.add(base)
            return f"{base}_delayed"
        return f"{base}_ASAP7_75t_R"

    (folder / "netlist.v").write_text(CELL_NAME.sub(rename, text))

    wrappers = []
    for base in sorted(flops):
        inputs = FLOP_PORTS[re.sub(r"x\d+$", "", base)]
        connections = ", ".join(f".{pin}({pin})" for pin in inputs)
        wrappers.append(
            f"module {base}_delayed (output QN, input {', '.join(inputs)});\n"
            f"  wire QN_flop;\n"
            f"  {base}_ASAP7_75t_R flop ({connections}, .QN(QN_flop));\n"
            f"  assign #{CLOCK_TO_OUTPUT_NS} QN = QN_flop;\n"
            f"endmodule\n")
    (folder / "flops.v").write_text("`timescale 1ns/1ps\n" + "\n".join(wrappers))
    return [folder / "netlist.v", folder / "flops.v"]


def run(bench, sources, folder, top, plusargs=(), timeout=1800):
    """Compiles and runs the bench; returns its output lines."""
    program = folder / f"{top}.vvp"
    files = [str(bench)] + [str(path) for path in sources]
    files += [str(CELL_DIR / name) for name in CELL_FILES] + [str(path) for path in SRAM_MODELS]
    compile_log = folder / f"{top}.compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(program)] + files,
                            capture_output=True, text=True, timeout=timeout)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(f"iverilog stopped, see {compile_log}")
    result = subprocess.run(["vvp", "-n", str(program)] + list(plusargs),
                            capture_output=True, text=True, timeout=timeout)
    (folder / f"{top}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"vvp stopped with {result.returncode}")
    return result.stdout.splitlines()
