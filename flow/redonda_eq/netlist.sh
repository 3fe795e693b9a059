#!/usr/bin/env bash
set -euo pipefail
results=$1
build=$2

# yosys-slang gives each black box instance a parameter (a generate variable
# of the partition's RTL), which OpenROAD's netlist reader cannot parse.
perl -0pi -e 's/\beq_branch #\(\n(?:\s*\.\w+\([^()]*\),?\n)*\s*\) (\S+) \(/eq_branch $1 (/g' "$results/1_2_yosys.v"
if grep -q 'eq_branch #(' "$results/1_2_yosys.v"; then
  echo "parameters left on eq_branch instances in $results/1_2_yosys.v" >&2
  exit 1
fi

# The partition's ports, for the area step that runs before it is placed.
yosys -q -p "read_rtlil $results/1_1_yosys_canonicalize.rtlil; select -none; select =eq_branch; \
  write_verilog -blackboxes -noattr -selected $build/eq_branch_ports.v"
grep -q '^module eq_branch(' "$build/eq_branch_ports.v"

cp "$results/1_2_yosys.v" "$build/synth.v"
