import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models  # noqa: E402

CHAINS = 20
PARTITION_CHAINS = 4
PARTITIONS = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf)\w*$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)\w*$")
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
SPARE = 128


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = {}

    def connect(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def parse_expression(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(f"unclosed concatenation {text[:40]}")
        return [part for item in split_top(text[1:-1]) for part in parse_expression(item)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", text) or text == "":
        return [None]
    if not re.fullmatch(NAME, text):
        raise ValueError(f"unparsed net {text[:40]}")
    return [plain(text)]


def split_top(text):
    parts, depth, current, escaped = [], 0, "", False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def statements(text):
    current, escaped = "", False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield current.strip()
            current = ""
            continue
        current += char
    if current.strip() and current.strip() != "endmodule":
        yield current.strip()


def parse_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(kit_models.need(path)).read(), flags=re.S)
    for statement in statements(text):
        statement = re.sub(r"^endmodule\s*", "", statement)
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            module = Module(plain(statement.split(None, 2)[1].split("(")[0]))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:60]}")
        if head in ("input", "output", "inout"):
            found = re.fullmatch(rf"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*({NAME})", statement, re.S)
            if not found:
                raise ValueError(f"{path}: unparsed port {statement[:60]}")
            direction, high, low, name = found.groups()
            name = plain(name)
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            for bit in bits:
                module.ports[bit] = direction
            continue
        if head == "wire":
            continue
        if head == "assign":
            found = re.fullmatch(rf"assign\s+({NAME})\s*=\s*({NAME}|\d+'[bh][0-9a-fA-FxXzZ]+)", statement, re.S)
            if not found:
                raise ValueError(f"{path}: unparsed assign {statement[:60]}")
            target, source = plain(found.group(1)), parse_expression(found.group(2))[0]
            if source is not None:
                instance = ("assign", target)
                module.instances.append(instance)
                module.connect(source, instance, "A")
            continue
        found = re.fullmatch(rf"(\S+)\s+({NAME})\s*\((.*)\)", statement, re.S)
        if not found:
            raise ValueError(f"{path}: unparsed statement {statement[:60]}")
        cell, name, body = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for connection in split_top(body):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, re.S)
            if not pin:
                raise ValueError(f"{path}: unparsed connection {connection[:60]} of {name}")
            pins[pin.group(1)] = parse_expression(pin.group(2))
        instance = (cell, name, pins)
        module.instances.append(instance)
        for pin, nets in pins.items():
            for bit, net in enumerate(reversed(nets)):
                if net is not None:
                    module.connect(net, instance, f"{pin}[{bit}]" if len(nets) > 1 else pin)
    return modules


def output_net(instance, pin):
    return instance[2][pin][0] if pin in instance[2] else None


def next_elements(module, net, polarity, depth=0):
    """Chain elements reached from a net through buffers and inverters alone."""
    found = []
    if module.ports.get(net) == "output" and net.startswith("scan_out["):
        found.append(("port", net, polarity))
    if depth > 60:
        return found
    for instance, pin in module.loads.get(net, []):
        if instance[0] == "assign":
            found += next_elements(module, instance[1], polarity, depth + 1)
            continue
        cell = instance[0]
        if SCAN_FLOP.match(cell) and pin == "SCD":
            found.append(("flop", instance, polarity))
        elif BUFFER.match(cell) and pin == "A" and output_net(instance, "X"):
            found += next_elements(module, output_net(instance, "X"), polarity, depth + 1)
        elif INVERTER.match(cell) and pin == "A" and output_net(instance, "Y"):
            found += next_elements(module, output_net(instance, "Y"), 1 - polarity, depth + 1)
        elif cell == "eq_branch" and pin.startswith("scan_in["):
            found.append(("partition", (instance, int(pin[8:-1])), polarity))
    return found


def trace(module, start, partition_chains=None):
    """(length, polarity, last port) of the chain from a scan_in port bit, or an error."""
    net, polarity, length, seen = start, 0, 0, set()
    while True:
        elements = next_elements(module, net, polarity)
        if not elements:
            return f"{net} reaches no scan flop and no scan_out port, so the chain is not stitched"
        if len(elements) > 1:
            return f"{net} reaches {len(elements)} chain elements"
        kind, element, polarity = elements[0]
        if kind == "port":
            return length, polarity, element
        if kind == "flop":
            if element[1] in seen:
                return f"the chain loops at {element[1]}"
            seen.add(element[1])
            length += 1
            net = output_net(element, "Q")
            if net is None:
                return f"{element[1]} has no Q net"
            continue
        instance, bit = element
        if partition_chains is None:
            return f"{net} enters a partition where none is expected"
        chain = partition_chains[bit]
        if isinstance(chain, str):
            return f"{instance[1]} chain {bit}: {chain}"
        length += chain[0]
        polarity ^= chain[1]
        nets = instance[2].get("scan_out", [])
        if len(nets) != PARTITION_CHAINS or nets[PARTITION_CHAINS - 1 - bit] is None:
            return f"{instance[1]} scan_out[{bit}] is not connected"
        net = nets[PARTITION_CHAINS - 1 - bit]


TESTBENCH = """`timescale 1ns/10ps
module scan_shift_tb;
  localparam int EDGES = {edges};
  reg clk = 1'b0;
  reg [19:0] scan_in = 20'b0;
  wire [19:0] scan_out;
  reg [19:0] history [0:EDGES];
  integer length [0:19];
  reg [19:0] inverted = 20'b{inverted};
  integer compared [0:19];
  integer wrong [0:19];
  integer edge_count, chain;
  integer seed = {seed};

  redonda_eq dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx0_data(32'b0), .rx0_valid(1'b0), .rx0_ready(),
    .rx1_data(32'b0), .rx1_valid(1'b0), .rx1_ready(),
    .rx2_data(32'b0), .rx2_valid(1'b0), .rx2_ready(),
    .rx3_data(32'b0), .rx3_valid(1'b0), .rx3_ready(),
    .soft_data(), .soft_valid(), .soft_ready(1'b0));

  // A bit set up before edge e sits on scan_out after edge e + length - 1.
  initial begin
{lengths}
    for (chain = 0; chain < 20; chain = chain + 1) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end
    for (edge_count = 1; edge_count <= EDGES; edge_count = edge_count + 1) begin
      #10;
      for (chain = 0; chain < 20; chain = chain + 1)
        if (edge_count - length[chain] >= 1) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (history[edge_count - length[chain]][chain] ^ inverted[chain]))
            wrong[chain] = wrong[chain] + 1;
        end
      scan_in = $random(seed);
      history[edge_count] = scan_in;
      #10 clk = 1'b1;
      #20 clk = 1'b0;
    end
    for (chain = 0; chain < 20; chain = chain + 1)
      $display("CHAIN %0d length %0d compared %0d wrong %0d", chain, length[chain], compared[chain], wrong[chain]);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/signoff/redonda_eq/layout/final.v")
    parser.add_argument("--partition-netlist", default="build/signoff/eq_branch/layout/final.v")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--seconds", type=int, default=5400)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # CHAINS FROM THE NETLISTS
    try:
        partition = parse_netlist(arguments.partition_netlist).get("eq_branch")
        top = parse_netlist(arguments.top_netlist).get("redonda_eq")
    except (ValueError, OSError) as error:
        kit_models.fail(f"scan shift: {error}")
    if partition is None or top is None:
        kit_models.fail("scan shift: the netlists hold no eq_branch or no redonda_eq module")

    partition_chains = [trace(partition, f"scan_in[{bit}]") for bit in range(PARTITION_CHAINS)]
    for bit, chain in enumerate(partition_chains):
        if not isinstance(chain, str) and chain[2] != f"scan_out[{bit}]":
            partition_chains[bit] = f"scan_in[{bit}] ends on {chain[2]}"
    partitions = [instance for instance in top.instances if instance[0] == "eq_branch"]
    if sorted(instance[1] for instance in partitions) != PARTITIONS:
        kit_models.fail(f"scan shift: partition instances {sorted(instance[1] for instance in partitions)}")

    chains, problems = [], []
    for bit in range(CHAINS):
        chain = trace(top, f"scan_in[{bit}]", partition_chains)
        if isinstance(chain, str):
            problems.append(f"chain {bit}: {chain}")
            continue
        length, polarity, end = chain
        if end != f"scan_out[{bit}]":
            problems.append(f"chain {bit}: scan_in[{bit}] ends on {end}")
            continue
        level = f"u_branch{bit // PARTITION_CHAINS}" if bit < 16 else "top"
        print(f"chain {bit:2d} through {level:9s} {length:5d} flops{', inverted' if polarity else ''}")
        chains.append((bit, length, polarity))
    if problems:
        for problem in problems:
            print(problem)
        kit_models.fail(f"scan shift: {len(problems)} of {CHAINS} chains cannot be traced")

    # SIMULATION
    edges = max(length for _, length, _ in chains) + SPARE
    testbench = os.path.join(arguments.out, "scan_shift_tb.v")
    with open(testbench, "w") as out:
        out.write(TESTBENCH.format(
            edges=edges, seed=arguments.seed,
            inverted="".join(str(polarity) for _, _, polarity in reversed(chains)),
            lengths="\n".join(f"    length[{bit}] = {length};" for bit, length, _ in chains)))
    sources = kit_models.write_models(arguments.out)
    sources += [arguments.partition_netlist, arguments.top_netlist, testbench]
    log = os.path.join(arguments.out, "scan_shift.log")
    output = kit_models.compile_and_run(arguments.out, sources, "scan_shift_tb", log, arguments.seconds)

    # RESULT
    results = {int(found[0]): tuple(map(int, found[1:])) for found in
               re.findall(r"^CHAIN (\d+) length (\d+) compared (\d+) wrong (\d+)$", output, re.M)}
    if sorted(results) != list(range(CHAINS)):
        kit_models.fail(f"scan shift: the simulation reported {len(results)} of {CHAINS} chains, see {log}")
    failed = 0
    for bit in range(CHAINS):
        length, compared, wrong = results[bit]
        if compared < SPARE or wrong:
            failed += 1
            print(f"chain {bit}: {wrong} of {compared} bits wrong at scan_out[{bit}]")
    print(f"scan shift: {CHAINS} chains, {edges} shift cycles, "
          f"{sum(result[1] for result in results.values())} bits compared")
    if failed:
        kit_models.fail(f"scan shift: {failed} chains do not shift")
    print("PASS every chain shifts its pattern from scan_in to scan_out")


main()
