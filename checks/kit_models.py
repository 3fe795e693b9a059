import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def tool(name):
    if shutil.which(name) is None:
        fail(f"{name} is not on PATH")
    return name


# The kit's cell models are rewritten into the build folder for a zero-delay
# run. Their timing checks drive the delayed_ inputs, which a run without
# specify blocks leaves floating, so each is assigned from its pin instead.
def write_models(folder):
    text = open(need(CELLS)).read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    rewired = 0

    def assign(match):
        nonlocal rewired
        names = [name.strip() for name in match.group(1).split(",")]
        rewired += len(names)
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};" for name in names)

    text = re.sub(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", assign, text)
    if rewired == 0:
        fail(f"{CELLS}: no delayed_ wires found, so the model rewrite no longer fits the kit")

    # Without delays, a clock that passes more buffers reaches its flop in a
    # later delta cycle, after the flop before it in the chain has already
    # changed, and the bit is lost. The top's tree has leaf delay chains of
    # many buffers, and its four chains lost about half their bits that way.
    # The outputs of flops and latches change 1 ns after their clock, well
    # inside the bench's half period; the clock gates keep zero delay, since
    # they are part of the tree.
    delayed = 0

    def output_delay(match):
        nonlocal delayed
        body, count = re.subn(r"\b(buf|not)\s*\(\s*(Q|Q_N)\s*,", r"\1 #1 (\2,", match.group(0))
        delayed += count
        return body

    text = re.sub(r"^module sg13g2_(?:s?df\w+|dl[hl]\w+)\b.*?^endmodule", output_delay, text, flags=re.S | re.M)
    if delayed == 0:
        fail(f"{CELLS}: no flop or latch output found, so the model rewrite no longer fits the kit")
    cells = os.path.join(folder, "cells.v")
    with open(cells, "w") as out:
        out.write(text)
    files = [cells, need(PRIMITIVES), need(os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))]
    files += [need(os.path.join(SRAM_DIR, f"{name}.v")) for name in SRAMS]
    return files


def compile_and_run(folder, sources, top, log, seconds, defines=("FUNCTIONAL",)):
    binary = os.path.abspath(os.path.join(folder, f"{top}.vvp"))
    command = [tool("iverilog"), "-g2012", "-gno-specify", "-o", binary, "-s", top]
    command += [f"-D{name}" for name in defines] + sources
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"iverilog took more than {seconds} s")
    with open(log, "a") as out:
        out.write(built.stdout + built.stderr)
    if built.returncode != 0:
        print("\n".join((built.stdout + built.stderr).splitlines()[:20]))
        fail(f"iverilog failed, see {log}")
    try:
        run = subprocess.run([tool("vvp"), "-n", binary], capture_output=True, text=True, timeout=seconds, cwd=folder)
    except subprocess.TimeoutExpired:
        fail(f"the simulation took more than {seconds} s")
    with open(log, "a") as out:
        out.write(run.stdout + run.stderr)
    if run.returncode != 0:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        fail(f"vvp exited with {run.returncode}, see {log}")
    return run.stdout
