import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models  # noqa: E402

PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
PARTITION_CONTROLS = ["rx_ready", "est_ts_valid", "est_res_valid", "est_ready", "bm_valid"]
BLOCK_CONTROLS = [f"rx{stream}_ready" for stream in range(4)] + ["soft_valid"]

TESTBENCH = """`timescale 1ns/10ps
module reset_x_tb;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = {idle};
  localparam int TAIL_CYCLES = {tail};
  localparam int WORDS = {words};

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [31:0] rx_data [0:3];
  reg [3:0] rx_valid = 4'b0;
  wire [3:0] rx_ready;
  wire [23:0] soft_data;
  wire soft_valid;
  reg soft_ready = 1'b1;
  wire [19:0] scan_out;
  reg [31:0] words [0:3][0:WORDS-1];
  integer lengths [0:3];
  integer next [0:3];
  integer cycle = 0;
  integer unknown = 0;
  integer checked = 0;
  integer accepted = 0;
  integer soft_words = 0;

  redonda_eq dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'b0), .scan_out(scan_out),
    .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]), .rx0_ready(rx_ready[0]),
    .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]), .rx1_ready(rx_ready[1]),
    .rx2_data(rx_data[2]), .rx2_valid(rx_valid[2]), .rx2_ready(rx_ready[2]),
    .rx3_data(rx_data[3]), .rx3_valid(rx_valid[3]), .rx3_ready(rx_ready[3]),
    .soft_data(soft_data), .soft_valid(soft_valid), .soft_ready(soft_ready));

  always #3.57 clk = ~clk;

  // CONTROL OUTPUTS
  task automatic check(input [8*40-1:0] name, input value);
    begin
      checked = checked + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
        if (unknown <= 20)
          $display("UNKNOWN cycle %0d %0s", cycle, name);
      end
    end
  endtask

  always @(negedge clk) begin
{checks}
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (soft_valid === 1'b1)
      soft_words <= soft_words + 1;
  end

  // TRAFFIC
  // Inputs change at the falling edge. ready comes from a register, so its
  // value there is the one that the next rising edge sees.
  initial begin : run
    integer stream, wait_cycles;
    reg [3:0] taken;
{loads}
    for (stream = 0; stream < 4; stream = stream + 1) begin
      next[stream] = 0;
      rx_data[stream] = 32'b0;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    wait_cycles = 0;
    while ((next[0] < lengths[0] || next[1] < lengths[1] || next[2] < lengths[2] || next[3] < lengths[3])
           && wait_cycles < 20 * WORDS) begin
      for (stream = 0; stream < 4; stream = stream + 1) begin
        rx_valid[stream] = next[stream] < lengths[stream];
        rx_data[stream] = next[stream] < lengths[stream] ? words[stream][next[stream]] : 32'b0;
        taken[stream] = rx_valid[stream] && rx_ready[stream] === 1'b1;
      end
      @(negedge clk);
      for (stream = 0; stream < 4; stream = stream + 1)
        if (taken[stream]) begin
          next[stream] = next[stream] + 1;
          accepted = accepted + 1;
        end
      wait_cycles = wait_cycles + 1;
    end
    rx_valid = 4'b0;
    repeat (TAIL_CYCLES) @(negedge clk);
    $display("RESULT cycles %0d checked %0d unknown %0d accepted %0d of %0d soft %0d",
             cycle, checked, unknown, accepted, lengths[0] + lengths[1] + lengths[2] + lengths[3], soft_words);
    $finish;
  end
endmodule
"""


def first_timeslot(path):
    """The words up to and including the marker that closes the first timeslot."""
    words = []
    markers = 0
    try:
        lines = open(path).read().split()
    except OSError as error:
        kit_models.fail(f"cannot read {path}: {error}")
    for number, text in enumerate(lines, 1):
        if not re.fullmatch(r"[0-9a-fA-F]{1,9}", text):
            kit_models.fail(f"{path}:{number}: unparsed word {text}")
        value = int(text, 16)
        if value >> 32:
            break
        words.append(value)
        if value & 0xFFFF == 0x0080:
            markers += 1
            if markers == 2:
                return words
    kit_models.fail(f"{path}: no second marker, so no complete timeslot")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/redonda_eq/synth.v")
    parser.add_argument("--partition-netlist", default="build/eq_branch/synth.v")
    parser.add_argument("--cases", default="tests/cases/workload")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--idle", type=int, default=300)
    parser.add_argument("--tail", type=int, default=4000)
    parser.add_argument("--seconds", type=int, default=5400)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # STIMULUS
    streams = [first_timeslot(os.path.join(arguments.cases, f"rx{stream}.hex")) for stream in range(4)]
    width = max(len(words) for words in streams)
    loads = []
    for stream, words in enumerate(streams):
        loads.append(f"    lengths[{stream}] = {len(words)};")
        loads += [f"    words[{stream}][{index}] = 32'h{word:08x};" for index, word in enumerate(words)]
    print(f"reset_x: one timeslot of {', '.join(str(len(words)) for words in streams)} words from {arguments.cases}")

    # TESTBENCH
    signals = [(name, f"dut.{name}") for name in BLOCK_CONTROLS]
    signals += [(f"{partition}.{name}", f"dut.{partition}.{name}") for partition in PARTITIONS for name in PARTITION_CONTROLS]
    checks = "\n".join(f'    if (cycle >= 1) check("{label}", {path});' for label, path in signals)
    testbench = os.path.join(arguments.out, "reset_x_tb.v")
    with open(testbench, "w") as out:
        out.write(TESTBENCH.format(idle=arguments.idle, tail=arguments.tail, words=width,
                                   checks=checks, loads="\n".join(loads)))

    # SIMULATION
    sources = kit_models.write_models(arguments.out)
    sources += [kit_models.need(arguments.partition_netlist), kit_models.need(arguments.top_netlist), testbench]
    log = os.path.join(arguments.out, "reset_x.log")
    output = kit_models.compile_and_run(arguments.out, sources, "reset_x_tb", log, arguments.seconds)

    # RESULT
    for line in output.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    result = re.search(r"^RESULT cycles (\d+) checked (\d+) unknown (\d+) accepted (\d+) of (\d+) soft (\d+)$", output, re.M)
    if not result:
        kit_models.fail(f"the simulation printed no result, see {log}")
    cycles, checked, unknown, accepted, offered, soft = map(int, result.groups())
    print(f"reset_x: {cycles} cycles, {len(signals)} control outputs, {checked} samples, {unknown} unknown, "
          f"{accepted} of {offered} words accepted, {soft} soft words sent")
    if checked == 0:
        kit_models.fail("no control output was sampled")
    if unknown:
        kit_models.fail(f"{unknown} samples of control outputs are unknown after reset")
    if accepted != offered:
        kit_models.fail(f"only {accepted} of {offered} words were accepted")
    print("PASS no control output is unknown after reset")


main()
