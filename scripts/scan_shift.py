#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV(x|xp)\w*_ASAP7_75t_(L|R|SL)$")
PATTERN_SEED = 0x5A17


class ChainError(Exception):
    pass


def read_chain_report(path, chains):
    """element names of each chain as the flow stitched them"""
    path = Path(path)
    if not path.is_file():
        raise ChainError(f"{path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
            raise ChainError(f"{path}:{number}: cannot read '{line[:60]}'")
        index, count = int(fields[1]), int(fields[2])
        names = [name.replace("\\", "") for name in fields[3:]]
        if len(names) != count:
            raise ChainError(f"{path}:{number}: chain {index} gives {count} elements and lists {len(names)}")
        if index in found:
            raise ChainError(f"{path}:{number}: chain {index} twice")
        found[index] = names
    if sorted(found) != list(range(chains)):
        raise ChainError(f"{path}: chains {sorted(found)}, where 0 to {chains - 1} are due")
    return [found[index] for index in range(chains)]


class Connectivity:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.connections.items():
                for position, bit in enumerate(bits):
                    self.loads[bit].append((instance, pin, position))
        self.aliases = defaultdict(list)
        for left, right in module.assigns:
            self.aliases[right].append(left)

    def output_net(self, instance, pin):
        bits = instance.connections.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{instance.name} has no single net on {pin}")
        return bits[0]

    def block_pin(self, instance, pin, position):
        """bus index of a bit of a hardened block's pin"""
        block = self.blocks[instance.master]
        width = block.widths.get(pin)
        if width is None:
            return None
        high, low = width
        return high - position if high >= low else low + position

    def sinks(self, net):
        """chain inputs that a net reaches through buffers and inverters"""
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for alias in self.aliases.get(current, []):
                queue.append((alias, inversions))
            if current.startswith("scan_out[") and self.module.ports.get("scan_out") == "output":
                found.append(("port", current, inversions))
            for instance, pin, position in self.loads.get(current, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("element", instance, inversions))
                elif LATCH.match(master) and pin == "D":
                    found.append(("element", instance, inversions))
                elif master in self.blocks and pin == "scan_in":
                    found.append(("block", (instance, self.block_pin(instance, pin, position)), inversions))
                elif BUFFER.match(master) and pin == "A":
                    queue.append((self.output_net(instance, "Y"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.output_net(instance, "Y"), inversions + 1))
        return found

    def trace(self, index):
        """walk from scan_in[index] to scan_out[index]; each step is an element or a block's chain"""
        steps = []
        inversions = 0
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            sinks = self.sinks(net)
            if len(sinks) != 1:
                where = steps[-1][1] if steps else f"scan_in[{index}]"
                described = ", ".join(describe(sink) for sink in sinks) or "no chain input"
                raise ChainError(f"after {where} the chain reaches {described}")
            kind, target, hops = sinks[0]
            inversions += hops
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"ends at {target}")
                return steps, inversions
            if kind == "element":
                if target.name in visited:
                    raise ChainError(f"loops at {target.name}")
                visited.add(target.name)
                steps.append(("element", target.name))
                net = self.output_net(target, "QN" if SCAN_FLOP.match(target.master) else "Q")
                continue
            instance, bit = target
            if bit != index:
                raise ChainError(f"enters scan_in[{bit}] of {instance.name}")
            if instance.name in visited:
                raise ChainError(f"passes {instance.name} twice")
            visited.add(instance.name)
            steps.append(("block", instance.name))
            out_bits = instance.connections.get("scan_out")
            if not out_bits:
                raise ChainError(f"{instance.name} has no scan_out")
            high, low = self.blocks[instance.master].widths["scan_out"]
            net = out_bits[high - index if high >= low else index - low]


def describe(sink):
    kind, target, _ = sink
    if kind == "element":
        return target.name
    if kind == "block":
        return f"{target[0].name}/scan_in[{target[1]}]"
    return target


def pattern(chain, cycles):
    """a fixed pseudo-random bit sequence for each chain, from a 16-bit Galois LFSR"""
    state = (PATTERN_SEED + 977 * (chain + 1)) & 0xFFFF or 1
    bits = []
    for _ in range(cycles):
        bits.append(state & 1)
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    return bits


def mutate(module, reports, mutations):
    """break the copy of the netlist, or the scan report as read, on purpose for the bad case"""
    extra = []
    instances = {instance.name: instance for instance in module.instances}
    for number, mutation in enumerate(mutations):
        names = reports[mutation["chain"]]
        position = mutation["position"]
        if mutation["kind"] == "report_drop":
            del names[position]
            continue
        element = instances[names[position]]
        if mutation["kind"] == "invert":
            net = f"scan_check_inverted_{number}"
            extra.append(f"wire {net};")
            extra.append(f"INVx1_ASAP7_75t_R scan_check_inverter_{number} (.A({element.raw['SI']} ), .Y({net}));")
            element.raw["SI"] = net
        elif mutation["kind"] == "skip":
            element.raw["SI"] = instances[names[position - 1]].raw["SI"]
        else:
            raise ChainError(f"unknown mutation {mutation['kind']}")
        module.statements[element.index] = element.statement()
    return extra


def harness(top, ports, clocks, held, cycles, chains, stimulus):
    connections = []
    for port in ports:
        direction = ports[port]
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port in held:
            connections.append(f".{port}(1'b{held[port]})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_harness;
  logic clk = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];

  {top} dut (
    {body}
  );

  initial begin
    $readmemb("{stimulus}", stimulus);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #4 $display("SCAN %0d %b", cycle, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
"""


def has_logic(instance):
    return not netlist.PHYSICAL_ONLY.match(instance.master)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("harness.sv", "expect.json", "stimulus.mem", "files.f", "simulation.log", "result.txt"):
        (out / stale).unlink(missing_ok=True)

    # copies without fill, taps and decaps, which the bad case breaks
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        raise ChainError(f"{args.netlist}: no module {args.top}")
    module = modules[args.top]
    reports = read_chain_report(args.report, args.chains)
    extra = []
    if args.mutate:
        extra = mutate(module, reports, json.loads(Path(args.mutate).read_text())["mutations"])
    sources = [out / f"{args.top}.v"]
    sources[0].write_text(netlist.module_text(module, has_logic, extra))

    blocks = {}
    block_chains = {}
    for block_netlist, block_report in zip(args.block_netlist, args.block_report):
        for name, block in netlist.read(block_netlist).items():
            blocks[name] = block
            block_chains[name] = read_chain_report(block_report, args.chains)
            path = out / f"{name}.v"
            path.write_text(netlist.module_text(block, has_logic))
            sources.append(path)

    # trace every chain in the copies as they will be simulated
    copies = {name: netlist.read(out / f"{name}.v")[name] for name in blocks}
    level = Connectivity(netlist.read(sources[0])[args.top], copies)
    block_traces = {}
    block_instances = {}
    for name, block in level.blocks.items():
        inner = Connectivity(block, {})
        block_traces[name] = []
        for index in range(args.chains):
            try:
                block_traces[name].append(inner.trace(index))
            except ChainError as error:
                block_traces[name].append(str(error))
        block_instances[name] = inner.instances

    # the expected shift comes from the scan reports alone, and the trace tells where the netlist differs
    expected = []
    failures = []
    for index in range(args.chains):
        reason = None
        inversions = 0
        try:
            steps, inversions = level.trace(index)
            own = [name for kind, name in steps if kind == "element"]
            partitions = [name for kind, name in steps if kind == "block"]
            if own != reports[index]:
                reason = order_difference(own, reports[index])
            elif partitions != args.partitions:
                reason = f"passes the blocks {partitions}, where {args.partitions} are due"
        except ChainError as error:
            reason = str(error)
        flops = count_flops(reports[index], level.instances)
        for partition in args.partitions:
            if partition not in level.instances or level.instances[partition].master not in blocks:
                raise ChainError(f"{args.netlist}: no hardened block {partition}")
            block = level.instances[partition].master
            inner = block_traces[block][index]
            if isinstance(inner, str):
                reason = reason or f"inside {partition}: {inner}"
            else:
                inner_own = [name for kind, name in inner[0] if kind == "element"]
                if inner_own != block_chains[block][index]:
                    reason = reason or f"inside {partition}: {order_difference(inner_own, block_chains[block][index])}"
                inversions += inner[1]
            flops += count_flops(block_chains[block][index], block_instances[block])
        if reason:
            failures.append({"chain": index, "reason": reason})
        expected.append({"chain": index, "flops": flops, "inverting": flops % 2, "inverters_on_path": inversions})

    length = max(entry["flops"] for entry in expected)
    cycles = length + args.pattern_bits
    patterns = [pattern(index, cycles) for index in range(args.chains)]
    with open(out / "stimulus.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[index][cycle]) for index in reversed(range(args.chains))) + "\n")

    held = dict(item.split("=") for item in args.hold)
    (out / "harness.sv").write_text(harness(args.top, {port: module.ports[port] for port in module.port_order},
                                            args.clocks, held, cycles, args.chains, (out / "stimulus.mem").resolve()))
    cell_files = [Path(path).resolve() for path in args.cells]
    (out / "files.f").write_text("\n".join(str(path) for path in
                                           cell_files + [source.resolve() for source in sources] + [(out / "harness.sv").resolve()]) + "\n")
    (out / "expect.json").write_text(json.dumps({"level": args.top, "cycles": cycles, "chains": expected,
                                                 "trace_failures": failures}, indent=1) + "\n")
    for failure in failures:
        print(f"trace: chain {failure['chain']} {failure['reason']}")
    print(f"{args.top}: {args.chains} chains traced, {len(failures)} with faults, {cycles} shift cycles")
    return 0


def count_flops(names, instances):
    """lockup latches pass their bit within the same cycle, so only flops count"""
    return sum(1 for name in names if not (name in instances and LATCH.match(instances[name].master)))


def order_difference(found, listed):
    if len(found) != len(listed):
        return f"has {len(found)} elements in the netlist and {len(listed)} in the scan report"
    for position, (one, other) in enumerate(zip(found, listed)):
        if one != other:
            return f"holds {one} at position {position}, where the scan report lists {other}"
    return "differs from the scan report"


def read_simulation(path, cycles, chains):
    if not path.is_file():
        raise ChainError(f"{path} is missing")
    samples = {}
    done = False
    for line in path.read_text().splitlines():
        if line.startswith("SCAN DONE"):
            done = True
            continue
        if not line.startswith("SCAN "):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != chains:
            raise ChainError(f"{path}: cannot read '{line}'")
        samples[int(fields[1])] = fields[2].lower()
    if not done or sorted(samples) != list(range(cycles)):
        raise ChainError(f"{path}: the simulation did not print all {cycles} cycles")
    return [samples[cycle] for cycle in range(cycles)]


def measured_length(outputs, bits, inverting, limit):
    """the shift count at which the chain's output repeats its input, if any"""
    for delay in range(limit):
        if all(outputs[cycle] == str(bits[cycle - delay] ^ inverting) for cycle in range(delay, len(outputs))):
            return delay
    return None


def judge(args):
    out = Path(args.out)
    expect = json.loads((out / "expect.json").read_text())
    cycles = expect["cycles"]
    chains = len(expect["chains"])
    samples = read_simulation(out / "simulation.log", cycles, chains)
    traced = {failure["chain"]: failure["reason"] for failure in expect["trace_failures"]}
    results = []
    for entry in expect["chains"]:
        index = entry["chain"]
        outputs = [sample[chains - 1 - index] for sample in samples]
        bits = pattern(index, cycles)
        flops, inverting = entry["flops"], entry["inverting"]
        wrong = [cycle for cycle in range(flops, cycles) if outputs[cycle] != str(bits[cycle - flops] ^ inverting)]
        if not wrong and index not in traced:
            results.append((index, True, f"{flops} flops, {cycles - flops} bits out as shifted in"
                                         f"{', inverted' if inverting else ''}"))
            continue
        limit = cycles - args.pattern_bits + 1
        found = measured_length(outputs, bits, inverting, limit)
        other = measured_length(outputs, bits, 1 - inverting, limit)
        if not wrong:
            why = "shifts as due"
        elif found is not None:
            why = f"shifts through {found} flops, where {flops} are due"
        elif other is not None:
            why = (f"shifts through {other} flops {'without' if inverting else 'with'} inversion, "
                   f"where {flops} {'inverting' if inverting else 'non-inverting'} are due")
        else:
            unknown = sum(1 for value in outputs[flops:] if value not in "01")
            why = f"{len(wrong)} wrong bits from cycle {wrong[0]}, {unknown} of them unknown"
        if index in traced:
            why += f", and the trace fails: {traced[index]}"
        results.append((index, False, why))

    failed = {f"{expect['level']}/{index}" for index, passed, _ in results if not passed}
    for index, passed, message in sorted(results):
        print(f"{'PASS' if passed else 'FAIL'} scan {expect['level']} chain {index}: {message}")

    if args.expect_failure:
        case = json.loads(Path(args.expect_failure).read_text())
        if failed != set(case["failing"]):
            print(f"FAIL bad case {args.expect_failure}: expected {sorted(case['failing'])} to fail, got {sorted(failed)}")
            return 1
        print(f"PASS bad case {args.expect_failure}: {', '.join(sorted(failed))} failed, as expected")
        return 0
    print(f"{'FAIL' if failed else 'PASS'} scan {expect['level']}: {chains - len(failed)} of {chains} chains shift correctly")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("top")
    first.add_argument("--netlist", required=True)
    first.add_argument("--report", required=True, help="the flow's scan chain report of this level")
    first.add_argument("--block-netlist", nargs="*", default=[])
    first.add_argument("--block-report", nargs="*", default=[])
    first.add_argument("--partitions", nargs="*", default=[], help="instances that each chain passes, in order")
    first.add_argument("--cells", nargs="+", required=True, help="cell and macro models")
    first.add_argument("--clocks", nargs="+", required=True)
    first.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE")
    first.add_argument("--chains", type=int, required=True)
    first.add_argument("--pattern-bits", type=int, required=True)
    first.add_argument("--mutate", help="a bad case that breaks the copy")
    first.add_argument("--out", required=True)
    second = steps.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--pattern-bits", type=int, required=True)
    second.add_argument("--expect-failure", metavar="CASE")
    args = parser.parse_args()

    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (ChainError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
