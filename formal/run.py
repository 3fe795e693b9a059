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
# text, mutated text, count), the miter, its top and the engine. Optional:
# defines, units cut out of the miter (blackboxes), Yosys commands ahead of
# the cut (script, where memory_map turns register arrays into flip-flops,
# which z3 takes far faster), depth, a deeper base case for the control
# (control_depth), timeout, the solver that replays an abc trace (aigsmt), a
# bounded mode (mode bmc) and a free first state (free_start), which leaves
# every register without an initial value to the miter's assumptions.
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
        "script": ["memory_map"],
        "miter": "formal/control_miter.sv",
        "top": "control_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 12,
        "timeout": 1200,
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
        "script": ["memory_map"],
        "miter": "formal/estimator_miter.sv",
        "top": "estimator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 30,
        "timeout": 1200,
    },
    "partition_decision_load": {
        "mutant": "partition: surv_valid stuck at 1 in the load of a lane's decision_q in the metric units",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_unit.sv"],
        "changes": [("rtl/branch_metric_unit.sv", "        if (surv_valid) begin\n          decision_q <= surv_dec[3*lane +: 3];",
                     "        if (1'b1) begin\n          decision_q <= surv_dec[3*lane +: 3];", 1)],
        "controls": [("rtl/branch_metric_unit.sv", "feedback_table[decision_q][11*part +: 11]",
                      "feedback_table[decision_q + 3'd1][11*part +: 11]", 1)],
        "miter": "formal/metric_unit_miter.sv",
        "top": "metric_unit_miter",
        "engine": "abc pdr",
        "aigsmt": "z3",
        "timeout": 1200,
    },
    "partition_code_load": {
        "mutant": "partition: bst_start stuck at 1 in the load of code_q",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv",
                  "rtl/reset_sync.sv", "rtl/branch_intake.sv", "rtl/branch_derotator.sv", "rtl/branch_sample_buffer.sv",
                  "rtl/branch_estimator.sv", "rtl/branch_table_builder.sv", "rtl/branch_metric_unit.sv",
                  "rtl/branch_metric_generator.sv", "rtl/eq_branch.sv"],
        "blackboxes": ["branch_intake", "branch_derotator", "branch_sample_buffer", "branch_estimator",
                       "branch_table_builder", "branch_metric_generator", "branch_metric_unit"],
        "changes": [("rtl/eq_branch.sv", "      carrier_q <= bst_carrier;\n      code_q <= cfg_code;\n    end\n",
                     "      carrier_q <= bst_carrier;\n    end\n    code_q <= cfg_code;\n", 1)],
        "controls": [("rtl/eq_branch.sv", "code_q <= cfg_code;", "code_q <= cfg_code + 3'd1;", 1)],
        "miter": "formal/partition_input_miter.sv",
        "top": "partition_input_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "timeout": 1200,
    },
    "partition_estimator_code": {
        "mutant": "partition: the estimator's training code outside its start cycle, as code_q reaches it",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/branch_estimator.sv"],
        "changes": [],
        "controls": [("rtl/branch_estimator.sv", "      carrier_q <= carrier;\n      training <= training_sequence(code);\n    end\n",
                      "      carrier_q <= carrier;\n    end\n    training <= training_sequence(code);\n", 1)],
        "defines": {"CODE_USE": 1, "GATE_ESTIMATOR": "branch_estimator"},
        "control_defines": {"CODE_USE": 1},
        "script": ["memory_map"],
        "miter": "formal/estimator_miter.sv",
        "top": "estimator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 30,
        "timeout": 1200,
    },
    "partition_generator_code": {
        "mutant": "partition: the metric generator's training code outside a segment start, as code_q reaches it",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_generator.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_generator.sv", "assign row3 = seg_start ? known_row3", "assign row3 = seg ? known_row3", 1)],
        "defines": {"CODE_USE": 1, "GATE_GENERATOR": "branch_metric_generator"},
        "control_defines": {"CODE_USE": 1},
        "miter": "formal/generator_miter.sv",
        "top": "generator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 10,
        "timeout": 1200,
    },
    "top_read_capture": {
        "mutant": "top: u_branch2.u_sample_buffer.capture_q[1] stuck at 1 at the clock gate of data1_q",
        "files": ["rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/branch_sample_buffer.sv"],
        "changes": [("rtl/branch_sample_buffer.sv", "    .enable(capture_q[1]),\n", "    .enable(1'b1),\n", 1)],
        "controls": [("rtl/branch_sample_buffer.sv", "    .enable(capture_q[1]),\n", "    .enable(capture_q[0]),\n", 1)],
        "script": ["delete c:gate.g_sram*.u_macro",
                   "connect -set gate.g_sram[0].u_sram.read_data gold.g_sram[0].u_sram.read_data",
                   "connect -set gate.g_sram[1].u_sram.read_data gold.g_sram[1].u_sram.read_data"],
        "miter": "formal/sample_buffer_miter.sv",
        "top": "sample_buffer_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "control_depth": 8,
        "timeout": 1200,
    },
    "partition_estimator_read": {
        "mutant": "partition: the estimator's read data outside the third cycle after each of its reads",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/branch_estimator.sv"],
        "changes": [],
        "controls": [("rtl/branch_estimator.sv", "sample <= carrier_q ? read_data[63:32] : read_data[31:0];",
                      "sample <= carrier_q ? read_data[31:0] : read_data[63:32];", 1)],
        "defines": {"READ_USE": 1, "GATE_ESTIMATOR": "branch_estimator"},
        "control_defines": {"READ_USE": 1},
        "script": ["memory_map"],
        "miter": "formal/estimator_miter.sv",
        "top": "estimator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 30,
        "timeout": 1200,
    },
    "partition_generator_read": {
        "mutant": "partition: the metric generator's read data outside the third cycle after each of its reads",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_generator.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_generator.sv", "      2'b00: field = read_data[15:0];",
                      "      2'b00: field = read_data[31:16];", 1)],
        "defines": {"READ_USE": 1, "GATE_GENERATOR": "branch_metric_generator"},
        "control_defines": {"READ_USE": 1},
        "miter": "formal/generator_miter.sv",
        "top": "generator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 10,
        "timeout": 1200,
    },
    "partition_fetch_stop": {
        "mutant": "partition: 'fetch_address_q == LAST_STEP' stuck at 0 in the clear of u_metric_generator.fetching_q",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_generator.sv"],
        "changes": [("rtl/branch_metric_generator.sv", "        if (fetch_address_q == 8'(LAST_STEP)) begin\n",
                     "        if (1'b0) begin\n", 1)],
        "controls": [("rtl/branch_metric_generator.sv", "        if (fetch_address_q == 8'(LAST_STEP)) begin\n",
                      "        if (fetch_address_q == 8'(SEGMENT0_FIRST_STEP + 1)) begin\n", 1)],
        "miter": "formal/fetch_miter.sv",
        "top": "fetch_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "control_depth": 12,
        "timeout": 3600,  # 1,069 s in m11f
    },
    "partition_read_extra": {
        "mutant": "partition: the sample buffer with further read requests in cycles where the original makes none",
        "files": ["rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/branch_sample_buffer.sv"],
        "changes": [],
        "controls": [("rtl/branch_sample_buffer.sv", "      if (capture_q != 2'b00) begin\n        select_q <= capture_q[1];",
                      "      if ((enable_q & ~write_q) != 2'b00) begin\n        select_q <= enable_q[1];", 1)],
        "defines": {"EXTRA_READS": 1, "GATE_BUFFER": "branch_sample_buffer"},
        "control_defines": {"EXTRA_READS": 1},
        "script": ["delete c:gate.g_sram*.u_macro",
                   "connect -set gate.g_sram[0].u_sram.read_data gold.g_sram[0].u_sram.read_data",
                   "connect -set gate.g_sram[1].u_sram.read_data gold.g_sram[1].u_sram.read_data"],
        "miter": "formal/sample_buffer_miter.sv",
        "top": "sample_buffer_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "control_depth": 8,
        "timeout": 1200,
    },
    "partition_partial_use": {
        "mutant": "partition: the metric units' partial sums outside the batch cycles of a step",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_unit.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_unit.sv",
                      "assign magnitude[part] = !active ? 11'd0 : difference[11] ? negated[10:0] : difference[10:0];",
                      "assign magnitude[part] = difference[11] ? negated[10:0] : difference[10:0];", 1)],
        "defines": {"PARTIAL_USE": 1, "GATE_UNIT": "branch_metric_unit"},
        "control_defines": {"PARTIAL_USE": 1},
        "miter": "formal/metric_unit_miter.sv",
        "top": "metric_unit_miter",
        "engine": "abc pdr",
        "aigsmt": "z3",
        "timeout": 1200,
    },
    "top_step_reset": {
        "mutant": "top: u_sequencer.surv_valid is never reset",
        "files": CONTROL_FILES,
        "changes": [
            ("rtl/burst_sequencer.sv", "      surv_valid <= 1'b0;\n", "", 1),
            ("rtl/burst_sequencer.sv", "      surv_valid <= issue;\n", "", 1),
            ("rtl/burst_sequencer.sv", "  assign pop = release_mask;\n",
             "  always_ff @(posedge clk) begin\n    surv_valid <= issue;\n  end\n\n  assign pop = release_mask;\n", 1),
        ],
        "controls": [("rtl/burst_sequencer.sv", "      surv_valid <= 1'b0;\n", "      surv_valid <= 1'b1;\n", 1)],
        "defines": {"MUTANT_SEQUENCER": 1, "MUTANT_DETECTOR": 0, "RELAX_SURV_VALID": 1},
        "script": ["memory_map"],
        "miter": "formal/control_miter.sv",
        "top": "control_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "timeout": 1200,
    },
    "partition_input_stale": {
        "mutant": "partition: a step pulse while the reset pin is low, as the partition's own registers take it",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv",
                  "rtl/reset_sync.sv", "rtl/branch_intake.sv", "rtl/branch_derotator.sv", "rtl/branch_sample_buffer.sv",
                  "rtl/branch_estimator.sv", "rtl/branch_table_builder.sv", "rtl/branch_metric_unit.sv",
                  "rtl/branch_metric_generator.sv", "rtl/eq_branch.sv"],
        "blackboxes": ["branch_intake", "branch_derotator", "branch_sample_buffer", "branch_estimator",
                       "branch_table_builder", "branch_metric_generator", "branch_metric_unit"],
        "changes": [],
        "controls": [("rtl/eq_branch.sv", "      surv_valid_q <= 1'b0;\n", "      surv_valid_q <= surv_valid;\n", 1)],
        "defines": {"STALE_STEP": 1, "GATE_BRANCH": "eq_branch"},
        "control_defines": {"STALE_STEP": 1},
        "miter": "formal/partition_input_miter.sv",
        "top": "partition_input_miter",
        "engine": "smtbmc z3",
        "depth": 4,
        "timeout": 1200,
    },
    "partition_generator_decision": {
        "mutant": "partition: the metric generator's decisions outside a step pulse, as surv_dec_q reaches it",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_generator.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_generator.sv", "end else if (surv_valid && psk) begin", "end else if (psk) begin", 1)],
        "defines": {"DECISION_USE": 1, "GATE_GENERATOR": "branch_metric_generator"},
        "control_defines": {"DECISION_USE": 1},
        "miter": "formal/generator_miter.sv",
        "top": "generator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 10,
        "timeout": 1200,
    },
    "partition_unit_stale": {
        "mutant": "partition: the metric units with a step pulse while their reset is low",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_unit.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_unit.sv", "        active <= 1'b0;\n", "        active <= active_next;\n", 1)],
        "defines": {"STALE_STEP": 1, "GATE_UNIT": "branch_metric_unit"},
        "control_defines": {"STALE_STEP": 1},
        "miter": "formal/metric_unit_miter.sv",
        "top": "metric_unit_miter",
        "engine": "abc pdr",
        "aigsmt": "z3",
        "timeout": 1200,
    },
    "partition_unit_clock": {
        "mutant": "partition: u_metric_generator.unit_enable stuck at 1 at the clock gate of the metric units",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_unit.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_unit.sv", "      magnitude_q <= magnitude;\n", "      magnitude_q <= magnitude | 22'd1;\n", 1)],
        "defines": {"UNIT_CLOCK": 1, "GATE_UNIT": "branch_metric_unit"},
        "control_defines": {"UNIT_CLOCK": 1},
        "miter": "formal/metric_unit_miter.sv",
        "top": "metric_unit_miter",
        "engine": "abc pdr",
        "aigsmt": "z3",
        "timeout": 1200,
    },
    "partition_unit_enable": {
        "mutant": "partition: the metric generator's unit_enable around each bm_valid, for the metric registers",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/branch_metric_generator.sv"],
        "changes": [],
        "controls": [("rtl/branch_metric_generator.sv", "assign unit_enable = issue || issue_q;", "assign unit_enable = issue;", 1)],
        "defines": {"UNIT_CLOCK": 1, "GATE_GENERATOR": "branch_metric_generator"},
        "control_defines": {"UNIT_CLOCK": 1},
        "miter": "formal/generator_miter.sv",
        "top": "generator_miter",
        "engine": "smtbmc z3",
        "depth": 1,
        "control_depth": 10,
        "timeout": 1200,
    },
    "partition_metric_use_input": {
        "mutant": "partition: the branch metrics outside bm_valid, as the top's metric adder registers them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/metric_adder.sv", "      input_valid <= bm_valid;\n", "      input_valid <= '1;\n", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 0},
        "control_defines": {"STEP_GROUP": 0, "ADDER": "metric_adder_mutant", "GATE_ACS": "acs_unit"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_metric_use_adder": {
        "mutant": "partition: the adder's input registers outside their valid cycles, as its sums take them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/metric_adder.sv", "      sum_valid <= input_valid[0];\n", "      sum_valid <= 1'b1;\n", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 1},
        "control_defines": {"STEP_GROUP": 1, "ADDER": "metric_adder_mutant", "GATE_ACS": "acs_unit"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_metric_use_sum": {
        "mutant": "partition: the summed metrics outside sum_valid, as the ACS adds them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/acs_unit.sv", "      add_valid <= sum_valid;\n", "      add_valid <= 1'b1;\n", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 2},
        "control_defines": {"STEP_GROUP": 2, "GOLD_ACS": "acs_unit_mutant", "GATE_ACS": "acs_unit_mutant"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_metric_use_candidate": {
        "mutant": "partition: the ACS candidates outside add_valid, as its compare stages read them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/acs_unit.sv", "compare_valid <= add_valid & psk;", "compare_valid <= psk;", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 3},
        "control_defines": {"STEP_GROUP": 3, "GOLD_ACS": "acs_unit_mutant", "GATE_ACS": "acs_unit_mutant"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_metric_use_compare": {
        "mutant": "partition: the 8PSK set minima and winners outside compare_valid, as the select stage reads them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/acs_unit.sv", "    if (compare_valid) begin\n      select_batch <= compare_batch;", "    if (1'b1) begin\n      select_batch <= compare_batch;", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 4},
        "control_defines": {"STEP_GROUP": 4, "GOLD_ACS": "acs_unit_mutant", "GATE_ACS": "acs_unit_mutant"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_metric_use_gmsk": {
        "mutant": "partition: the GMSK differences outside gmsk_valid, as the margin stage reads them",
        "files": ["rtl/redonda_pkg.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv", "rtl/metric_adder.sv",
                  "rtl/acs_unit.sv"],
        "changes": [],
        "controls": [("rtl/acs_unit.sv", "    if (gmsk_valid) begin\n      for (int slot = 0; slot < GMSK_SLOTS; slot++) begin", "    if (1'b1) begin\n      for (int slot = 0; slot < GMSK_SLOTS; slot++) begin", 1)],
        "defines": {"GATE_ACS": "acs_unit", "STEP_GROUP": 5},
        "control_defines": {"STEP_GROUP": 5, "GOLD_ACS": "acs_unit_mutant", "GATE_ACS": "acs_unit_mutant"},
        "script": ["memory_map"],
        "miter": "formal/metric_use_miter.sv",
        "top": "metric_use_miter",
        "engine": "smtbmc z3",
        "mode": "bmc",
        "depth": 2,
        "free_start": True,
        "timeout": 1200,
    },
    "partition_reset_release": {
        "mutant": "partition: test_mode inverted in u_reset_sync's bypass, the partition leaving reset one edge early or late",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x64.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv",
                  "rtl/reset_sync.sv", "rtl/branch_intake.sv", "rtl/branch_derotator.sv", "rtl/branch_sample_buffer.sv",
                  "rtl/branch_estimator.sv", "rtl/branch_table_builder.sv", "rtl/branch_metric_unit.sv",
                  "rtl/branch_metric_generator.sv", "rtl/eq_branch.sv"],
        "changes": [],
        "controls": [("rtl/eq_branch.sv", "      start_q <= bst_start;\n", "      start_q <= bst_start || !start_q;\n", 1)],
        "defines": {"GATE_BRANCH": "eq_branch"},
        "control_defines": {},
        "miter": "formal/reset_release_miter.sv",
        "top": "reset_release_miter",
        "engine": "smtbmc z3",
        "depth": 3,
        "timeout": 1200,
    },
    "top_soft_clock": {
        "mutant": "top: '~rst_top_n' inverted in soft_enable, the soft store's clock gate",
        "files": ["rtl/sram_256x32.sv", "rtl/clock_gate.sv", "rtl/soft_output.sv"],
        "changes": [],
        "controls": [("rtl/soft_output.sv", "      if (!complete[read_slot]) begin\n        read_index <= '0;\n        read_address <= 8'd3;\n",
                      "      if (!complete[read_slot]) begin\n        read_index <= '0;\n        read_address <= read_address + 8'd1;\n", 1)],
        "defines": {"GATE_SOFT": "soft_output"},
        "control_defines": {},
        "script": ["memory_map", "delete c:gate.g_ram*.u_ram.u_macro",
                   "connect -set gate.ram_data gold.ram_data"],
        "miter": "formal/soft_clock_miter.sv",
        "top": "soft_clock_miter",
        "engine": "abc pdr",
        "aigsmt": "z3",
        # 936 to 1,174 s in runs m9f to m10l; over 2,400 s on a machine that
        # routes 2.6 times slower (m11f, m11g)
        "timeout": 6000,
    },
    "top_soft_write": {
        "mutant": "top: the traceback's soft writes and burst ends, only in the slot of a burst that has begun and not ended",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x32.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv",
                  "rtl/burst_sequencer.sv", "rtl/metric_adder.sv", "rtl/acs_unit.sv", "rtl/survivor_memory.sv",
                  "rtl/traceback_unit.sv", "rtl/soft_output.sv"],
        "changes": [],
        "controls": [("rtl/traceback_unit.sv", "      if (phase == PREPARE) begin\n        write_valid <= 1'b1;",
                      "      if (phase != READ) begin\n        write_valid <= 1'b1;", 1)],
        "defines": {"SEQUENCER": "burst_sequencer"},
        "control_defines": {"SEQUENCER": "burst_sequencer", "TRACEBACK": "traceback_unit_mutant"},
        "miter": "formal/soft_write_miter.sv",
        "top": "soft_write_miter",
        "engine": "smtbmc z3",
        "depth": 3,
        "control_depth": 8,
        "timeout": 1200,
    },
    "top_path_stale": {
        "mutant": "top: bit 21 of u_acs.path_next[11] loaded by every 8PSK select, as the GMSK steps read it",
        "files": ["rtl/redonda_pkg.sv", "rtl/sram_256x32.sv", "rtl/clock_gate.sv", "rtl/carry_select_add.sv",
                  "rtl/burst_sequencer.sv", "rtl/metric_adder.sv", "rtl/acs_unit.sv", "rtl/survivor_memory.sv",
                  "rtl/traceback_unit.sv", "rtl/soft_output.sv"],
        "changes": [],
        "controls": [("rtl/acs_unit.sv", "operand_select[FROM_GMSK0] <= !psk && batch_next", "operand_select[FROM_GMSK0] <= batch_next", 1)],
        "defines": {"SEQUENCER": "burst_sequencer", "PATH_READ": 1},
        "control_defines": {"SEQUENCER": "burst_sequencer", "ACS": "acs_unit_mutant", "PATH_READ": 1},
        "miter": "formal/soft_write_miter.sv",
        "top": "soft_write_miter",
        "engine": "smtbmc z3",
        "depth": 3,
        "control_depth": 20,
        "timeout": 1200,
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
        f"mode {proof.get('mode', 'prove')}",
        f"timeout {proof.get('timeout', 1500)}",
        f"depth {proof['depth']}" if "depth" in proof else "",
        f"aigsmt {proof['aigsmt']}" if "aigsmt" in proof else "",

        "",
        "[engines]",
        proof["engine"],
        "",
        "[script]",
        f"read_verilog -sv -lib {ROOT / 'formal/macro_stubs.v'}",
        f"read_verilog -sv {ROOT / 'formal/clock_gate_model.v'}",
        f"read_slang --top {proof['top']} -DSYNTHESIS {defines} --ignore-timing "
        + "".join(f"--blackboxed-module {module} " for module in proof.get("blackboxes", [])) + " ".join(files),
        f"prep -top {proof['top']}",
        "flatten",
        "setundef -zero",
        *proof.get("script", []),
        "cutpoint -blackbox",
        "formalff -declockgate",
        "" if proof.get("free_start") else "zinit -all",
        "",
    ])


def run(name, out_root, control):
    proof = dict(PROOFS[name])
    if control:
        # A change that the ports do see, so the miter must fail
        proof["changes"] = proof["controls"]
        proof["defines"] = proof.get("control_defines", proof.get("defines", {}))
        proof["mutant"] = "control for " + name
        if "control_depth" in proof:
            proof["depth"] = proof["control_depth"]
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
    # SBY runs inside each proof's folder, so the folder is made absolute
    out = Path(args.out).resolve()
    passed = [run(name, out, args.controls) for name in names]
    print(f"{sum(passed)} passed, {len(passed) - sum(passed)} failed")
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
