import gzip
import os
import re
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
THREADS = 4
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
LIB_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# Tcl that lists the taps, fill and decap, which have no function and no model.
PHYSICAL_MASTERS = """set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=REPO, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=None if env is None else {**os.environ, **env})
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited {result.returncode}, see {log}")


def liberty_files(corner_tag):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, date in LIB_DATES.items():
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_{corner_tag}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise CheckError(f"no single {group} {vt} {corner_tag} library in {LIB_DIR}")
            files.append(found[0])
    return files


def write_netlist(database, netlist, build):
    if not Path(database).is_file():
        raise CheckError(f"database {database} not found")
    script = build / "write_netlist.tcl"
    script.write_text("read_db $::env(CHECK_DATABASE)\n" + PHYSICAL_MASTERS
                      + "write_verilog -remove_cells $physical $::env(CHECK_NETLIST)\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / "write_netlist.log", 600,
        env={"CHECK_DATABASE": str(Path(database).resolve()), "CHECK_NETLIST": str(netlist)})


# Functional models of the kit's cells from Liberty. read_liberty skips the clock gates,
# whose function is a statetable, so every size and flavour of them gets a wrapper around
# the model in sim/.
def cell_models(models, build):
    libraries = liberty_files("SS")
    lines = [f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in libraries]
    lines.append(f"write_verilog -noattr {models}")
    script = build / "cell_models.ys"
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], build / "cell_models.log", 600)

    gates = set()
    for path in libraries:
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        gates.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+?)\"?\s*\)", text))
    gates.discard(CLOCK_GATE)
    if not gates:
        raise CheckError("no clock gate found in the kit's Liberty")
    with open(models, "a") as out:
        for gate in sorted(gates):
            out.write(f"\nmodule {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                      f"  {CLOCK_GATE} model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")


def verilate(top, sources, build, log, extra=(), optimize="-O1", threads=THREADS):
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--top-module", top, "--Mdir", str(objects),
               "-j", str(threads), "--build-jobs", str(threads), "-O1",
               "-MAKEFLAGS", f"OPT_FAST={optimize} OPT_SLOW=-O0 OPT_GLOBAL=-O1", *extra,
               *[str(path) for path in sources]]
    run(command, log, 3600)
    binary = objects / f"V{top}"
    if not binary.is_file():
        raise CheckError(f"verilator left no binary {binary}")
    return binary
