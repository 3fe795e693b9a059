import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CONTROL_FILES = ["rtl/redonda_pkg.sv", "rtl/sram_256x32.sv", "rtl/clock_gate.sv", "rtl/burst_sequencer.sv",
                 "rtl/modulation_detector.sv", "rtl/soft_output.sv"]

# PROOFS
# name: the RTL files, the one change that makes the mutant (file, original
# text, mutated text, count), the miter, its top and the engine.
PROOFS = {
    "top_write_count": {
        "mutant": "top: u_survivor.write_remaining[2] stuck at 0 in 'write_remaining == 3'd1'",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x32.sv", "rtl/survivor_memory.sv"],
        "changes": [("rtl/survivor_memory.sv", "write_remaining == 3'd1", "{1'b0, write_remaining[1:0]} == 3'd1", 2)],
        "controls": [("rtl/survivor_memory.sv", "write_remaining == 3'd1", "write_remaining[0] == 1'b1", 2)],
        "miter": "formal/survivor_count_miter.sv",
        "top": "survivor_count_miter",
        "engine": "abc pdr",
    },
    "top_mod_valid_reset": {
        "mutant": "top: u_detector.mod_valid is never reset",
        "files": CONTROL_FILES,
        "changes": [
            ("rtl/modulation_detector.sv", "      mod_valid <= 1'b0;\n", "", 1),
            ("rtl/modulation_detector.sv", "      mod_valid <= total_valid;\n", "", 1),
            ("rtl/modulation_detector.sv", "  // DECISION\n",
             "  always_ff @(posedge clk) begin\n    mod_valid <= total_valid;\n  end\n\n  // DECISION\n", 1),
        ],
        "controls": [("rtl/modulation_detector.sv", "      mod_valid <= 1'b0;\n", "      mod_valid <= 1'b1;\n", 1)],
        "defines": {"MUTANT_SEQUENCER": 0, "MUTANT_DETECTOR": 1, "RELAX_MOD_VALID": 1},
        "miter": "formal/control_miter.sv",
        "top": "control_miter",
        "engine": "smtbmc z3",
        "depth": 4,
    },
    "top_bias_load": {
        "mutant": "top: the WAIT_SOFT case match inverted in the load of u_sequencer.bias",
        "files": CONTROL_FILES,
        "changes": [
            ("rtl/burst_sequencer.sv", "              bias <= queue_config[0][13:6];\n", "", 1),
            ("rtl/burst_sequencer.sv", "      burst_begin <= 1'b0;\n\n      case (state)\n",
             "      burst_begin <= 1'b0;\n      if (state != WAIT_SOFT && !soft_busy[write_slot] && !carrier) begin\n"
             "        bias <= queue_config[0][13:6];\n      end\n\n      case (state)\n", 1),
        ],
        "controls": [("rtl/burst_sequencer.sv", "bias <= queue_config[0][13:6];", "bias <= queue_config[0][13:6] + 8'd1;", 1)],
        "defines": {"MUTANT_SEQUENCER": 1, "MUTANT_DETECTOR": 0, "RELAX_BIAS": 1},
        "miter": "formal/control_miter.sv",
        "top": "control_miter",
        "engine": "smtbmc z3",
        "depth": 2,
    },
    "partition_close_report": {
        "mutant": "partition: u_intake.close_valid_pipe[1] stuck at 1 as the condition of the est_ts_* capture",
        "files": ["rtl/redonda_pkg.sv", "rtl/branch_intake.sv"],
        "changes": [("rtl/branch_intake.sv", "if (close_valid_pipe[CLOSE_DELAY-1]) begin", "if (1'b1) begin", 1)],
        "controls": [("rtl/branch_intake.sv", "if (close_valid_pipe[CLOSE_DELAY-1]) begin",
                      "if (close_valid_pipe[CLOSE_DELAY-2]) begin", 1)],
        "miter": "formal/intake_close_miter.sv",
        "top": "intake_close_miter",
        "engine": "abc pdr",
    },
    "partition_close_report_use": {
        "mutant": "partition: the close report outside its valid cycle, as the top reads it",
        "files": CONTROL_FILES,
        "changes": [],
        "controls": [("rtl/burst_sequencer.sv", "            queue_number[b][e] <= ts_number[b];",
                      "            queue_number[b][e] <= est_ts_number[b];", 1)],
        "defines": {"MUTANT_SEQUENCER": 0, "MUTANT_DETECTOR": 0, "DONT_CARE_TS": 1},
        "control_defines": {"MUTANT_SEQUENCER": 1, "MUTANT_DETECTOR": 0, "DONT_CARE_TS": 1},
        "miter": "formal/control_miter.sv",
        "top": "control_miter",
        "engine": "smtbmc z3",
        "depth": 4,
    },
    "carry_select_sum": {
        "mutant": "no mutant: the carry-select adders against the plain sum",
        "files": ["rtl/carry_select_add.sv"],
        "changes": [],
        "controls": [("rtl/carry_select_add.sv", "assign carry[segment+1] = carry[segment] ? carry_one : carry_zero;",
                      "assign carry[segment+1] = carry_zero;", 1)],
        "control_defines": {"CONTROL": 1},
        "miter": "formal/adder_miter.sv",
        "top": "adder_miter",
        "engine": "smtbmc z3",
        "depth": 2,
    },
    "top_residual_accumulate": {
        "mutant": "top: '!sample_residual' stuck at 1 in the accumulator load of u_branch3.u_estimator",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/branch_estimator.sv"],
        "changes": [("rtl/branch_estimator.sv", "sample_valid && !sample_residual && correlation_use[tap]",
                     "sample_valid && correlation_use[tap]", 1)],
        "controls": [("rtl/branch_estimator.sv", "acc[tap] <= 12'sd0;", "acc[tap] <= 12'sd1;", 1)],
        "miter": "formal/estimator_miter.sv",
        "top": "estimator_miter",
        "engine": "smtbmc z3",
        "depth": 2,
    },
}


def mutant_source(changes, out):
    if not changes:
        return None
    path = changes[0][0]
    text = (ROOT / path).read_text()
    for file, original, mutated, count in changes:
        found = text.count(original)
        if file != path or found != count:
            sys.exit(f"{file}: '{original}' found {found} times, expected {count}; the RTL has moved")
        text = text.replace(original, mutated)
    text = re.sub(r"^module (\w+)", r"module \1_mutant", text, flags=re.M)
    target = out / "mutant.sv"
    target.write_text(text)
    return target


def sby_file(name, proof, mutant, out):
    files = [str(ROOT / f) for f in proof["files"]] + ([str(mutant)] if mutant else []) + [str(ROOT / proof["miter"])]
    defines = " ".join(f"-D{key}={value}" for key, value in proof.get("defines", {}).items())
    return "\n".join([
        "[options]",
        "mode prove",
        "timeout 1500",
        f"depth {proof['depth']}" if "depth" in proof else "",

        "",
        "[engines]",
        proof["engine"],
        "",
        "[script]",
        f"read_verilog -sv -lib {ROOT / 'formal/macro_stubs.v'}",
        f"read_verilog -sv {ROOT / 'formal/clock_gate_model.v'}",
        f"read_slang --top {proof['top']} -DSYNTHESIS {defines} --ignore-timing " + " ".join(files),
        f"prep -top {proof['top']}",
        "flatten",
        "setundef -zero",
        "cutpoint -blackbox",
        "formalff -declockgate",
        "zinit -all",
        "",
    ])


def run(name, out_root, control):
    proof = dict(PROOFS[name])
    if control:
        # A change that the ports do see, so the miter must fail
        proof["changes"] = proof["controls"]
        proof["defines"] = proof.get("control_defines", proof.get("defines", {}))
        proof["mutant"] = "control for " + name
        name = name + "_control"
    out = out_root / name
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    mutant = mutant_source(proof["changes"], out)
    sby = out / f"{name}.sby"
    sby.write_text(sby_file(name, proof, mutant, out))
    result = subprocess.run(["sby", "-f", str(sby)], cwd=out, capture_output=True, text=True)
    (out / "sby.log").write_text(result.stdout + result.stderr)
    status = "ERROR"
    for line in result.stdout.splitlines():
        match = re.search(r"DONE \((\w+), rc=\d+\)", line)
        if match:
            status = match.group(1)
    summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
    print(f"{name}: {status}  ({proof['mutant']})")
    for line in summary[-4:]:
        print("    " + line.strip())
    return status == ("FAIL" if control else "PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build/formal"))
    parser.add_argument("--controls", action="store_true", help="run each proof's control change, which must fail")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(PROOFS)
    passed = [run(name, Path(args.out), args.controls) for name in names]
    print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
