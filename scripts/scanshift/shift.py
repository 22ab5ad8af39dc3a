#!/usr/bin/env python3
# Scan shift bench helpers

import argparse
import random
import re
import sys

WALK = 64
MARGIN = 192
MINIMUM_SHARE = 0.9

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"scanshift: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = {}
    broken = []
    clock_flops = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {
                "clock": fields[3],
                "length": int(fields[5]),
                "inversions": int(fields[7]),
                "first": plain(fields[9]),
                "last": plain(fields[11]),
            }
        elif fields[0] in ("broken", "hazard"):
            broken.append(line)
        elif fields[0] == "clock":
            clock_flops[fields[1]] = int(fields[3])
        elif fields[0] != "flops":
            fail(f"unparsed line in {path}: {line}")
    return chains, broken, clock_flops


def netlist_masters(path):
    masters = {}
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            pinless = match.group(3).strip() == ");"
            masters[match.group(1)] = masters.get(match.group(1), True) and pinless
    return masters


def top_ports(path, module):
    ports = []
    inside = False
    for line in open(path):
        if line.startswith(f"module {module} "):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of {module} in {path}")
    return ports


def chain_pattern(port, cycles):
    bits = [1] + [0] * (WALK - 1) + [0] + [1] * (WALK - 1)
    generator = random.Random(port + 1)
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    return bits


# Apply a bad input to the netlist copy
def break_netlist(arguments):
    stages = {}
    for line in open(arguments.order):
        if line.startswith("#"):
            continue
        port, index, name = line.split(maxsplit=2)
        stages.setdefault(int(port), []).append(plain(name.strip()))
    chain = stages.get(arguments.chain)
    if not chain or len(chain) < 8:
        fail(f"chain {arguments.chain} has too few flops for a bad input")
    victim = chain[len(chain) // 2]
    text = open(arguments.netlist).read()
    statements = text.split(";")

    def find(name):
        for number, statement in enumerate(statements):
            match = STATEMENT.match(statement)
            if match and plain(match.group(2)) == name:
                return number
        fail(f"instance {name} not found in {arguments.netlist}")

    target = find(victim)
    if arguments.mode == "cut":
        replacement = "1'b0"
        detail = f"SI of {victim} (stage {len(chain) // 2} of chain {arguments.chain}) tied low"
    elif arguments.mode == "short":
        source = chain[len(chain) // 2 - 3]
        match = re.search(r"\.QN\(([^()]*)\)", statements[find(source)])
        if not match:
            fail(f"no QN net on {source}")
        replacement = match.group(1)
        detail = f"SI of {victim} (stage {len(chain) // 2} of chain {arguments.chain}) moved to QN of {source}, " \
                 f"so two flops are bypassed"
    else:
        fail(f"unknown bad input {arguments.mode} (cut or short)")
    statement, count = re.subn(r"\.SI\(([^()]*)\)", f".SI({replacement})", statements[target])
    if count != 1:
        fail(f"{victim} has {count} SI connections")
    statements[target] = statement
    open(arguments.output, "w").write(";".join(statements))
    print(f"scanshift: bad input {arguments.mode}, {detail}")


# Write clock gate wrappers and stubs for pinless cells
def write_models(arguments):
    defined = set()
    for path in arguments.defined:
        for line in open(path):
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                defined.add(match.group(1))
    masters = {}
    for path in arguments.netlists:
        for master, pinless in netlist_masters(path).items():
            masters[master] = masters.get(master, True) and pinless
    lines = ["// Generated by scripts/scanshift/shift.py from the netlist masters", ""]
    missing = []
    gates = stubs = 0
    for master in sorted(masters):
        if master in defined:
            continue
        if master.startswith("ICG"):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      "    scanshift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
            gates += 1
        elif masters[master]:
            lines += [f"module {master} ();", "endmodule", ""]
            stubs += 1
        else:
            missing.append(master)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    open(arguments.output, "w").write("\n".join(lines))
    print(f"scanshift: {len(masters)} masters, {gates} clock gate wrappers, {stubs} pinless stubs")


# Write the testbench and its patterns
def write_bench(arguments):
    chains, broken, _ = read_chains(arguments.chains)
    if any(line.startswith("broken") for line in broken) or not chains:
        fail("no complete chains to simulate")
    clocks = set()
    for path in [arguments.chains] + arguments.more_chains:
        _, _, clock_flops = read_chains(path)
        clocks |= set(clock_flops)
    ports = top_ports(arguments.netlist, arguments.module)
    names = {name: (direction, width) for direction, name, width in ports}
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in names:
            fail(f"{arguments.module} has no {name} port")
    clock_ports = sorted(name for name in names if name in clocks and names[name][0] == "input")
    if not clock_ports:
        fail(f"no clock port among {', '.join(sorted(clocks))}")
    width = names["scan_in"][1]
    cycles = 2 * max(chain["length"] for chain in chains.values()) + MARGIN

    patterns = {port: chain_pattern(port, cycles) for port in chains}
    with open(arguments.patterns, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[port][cycle]) if port in patterns else "0"
                                 for port in reversed(range(width))) + "\n")

    lines = ["// Generated by scripts/scanshift/shift.py for the scan shift of " + arguments.module,
             "`timescale 1ns/1ps", "module scanshift_tb;", ""]
    connections = []
    for direction, name, size in ports:
        vector = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"    {'reg' if direction == 'input' else 'wire'} {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"    {arguments.module} dut ({', '.join(connections)});", "",
              f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
              "    integer cycle;", "    integer dump;", "",
              "    initial begin"]
    lines.append("        // Hold resets released and scan_en asserted")
    for direction, name, size in ports:
        if direction != "input" or name == "scan_in":
            continue
        value = 1 if name == "scan_en" or re.search(r"(rst_n|resetn)$", name) else 0
        lines.append(f"        {name} = {size}'d{value};")
    lines += ["        scan_in = '0;",
              f"        $readmemb(\"{arguments.patterns}\", pattern);",
              f"        dump = $fopen(\"{arguments.dump}\", \"w\");",
              f"        $display(\"scanshift: shifting {len(chains)} chains for {cycles} cycles\");",
              "",
              "        // Shift, sampling scan_out before each rising edge",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            #1 scan_in = pattern[cycle];",
              "            #4 $fdisplay(dump, \"%0d %b %b\", cycle, scan_in, scan_out);"]
    lines += [f"            {name} = 1'b1;" for name in clock_ports]
    lines += ["            #5;"]
    lines += [f"            {name} = 1'b0;" for name in clock_ports]
    lines += ["            if (cycle % 500 == 0) begin",
              f"                $display(\"scanshift: cycle %0d of {cycles}\", cycle);",
              "                $fflush();",
              "            end",
              "        end",
              "        $fclose(dump);",
              "        $display(\"scanshift: shift done\");",
              "        $finish;",
              "    end", "", "endmodule", ""]
    open(arguments.bench, "w").write("\n".join(lines))
    print(f"scanshift: bench for {arguments.module}, clocks {', '.join(clock_ports)}, {cycles} cycles")


# Judge the chains and the shift
def judge(arguments):
    chains, broken, clock_flops = read_chains(arguments.chains)
    for path in arguments.more_chains:
        broken += [f"{line} (slice)" for line in read_chains(path)[1]]
    failures = len(broken)
    for line in broken:
        print(f"scanshift: FAIL {line}")

    # Check each own chain against its share of its clock's flops
    own_counts = {}
    for chain in chains.values():
        own_counts[chain["clock"]] = own_counts.get(chain["clock"], 0) + 1
    for port, chain in sorted(chains.items()):
        if chain["clock"] == "slice":
            slice_index, slice_port = divmod(port, 4)
            expected = f"g_slice[{slice_index}].u_slice/{slice_port}"
            if chain["first"] != expected or chain["last"] != expected:
                print(f"scanshift: FAIL chain {port} runs through {chain['first']} and {chain['last']}, "
                      f"not exactly {expected}")
                failures += 1
            continue
        if chain["clock"] not in clock_flops or chain["clock"] == "none":
            print(f"scanshift: FAIL chain {port} mixes or lacks clocks ({chain['clock']})")
            failures += 1
            continue
        share = clock_flops[chain["clock"]] / own_counts[chain["clock"]]
        if chain["length"] < MINIMUM_SHARE * share:
            print(f"scanshift: FAIL chain {port} has {chain['length']} flops, under {MINIMUM_SHARE:.0%} "
                  f"of its share of {share:.1f}")
            failures += 1

    # Read the dump
    cycles = []
    try:
        for line in open(arguments.dump):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"unparsed dump line: {line.strip()}")
            cycles.append((fields[1], fields[2]))
    except OSError as error:
        fail(f"cannot read {arguments.dump}: {error}")
    if not cycles:
        fail(f"{arguments.dump} is empty")
    width = len(cycles[0][0])
    count = len(cycles)
    needed = 2 * max(chain["length"] for chain in chains.values()) + MARGIN
    if count < needed:
        print(f"scanshift: FAIL the dump holds {count} cycles, {needed} are needed")
        failures += 1

    # Compare each scan_out with its scan_in, delayed and inverted as the trace expects
    print(f"{'chain':>5} {'clock':>6} {'length':>6} {'invert':>6} {'measured':>9}  result")
    for port in range(width):
        column = width - 1 - port
        shifted_in = "".join(cycle[0][column] for cycle in cycles)
        shifted_out = "".join(cycle[1][column] for cycle in cycles)
        if port not in chains:
            print(f"{port:>5} {'-':>6} {'-':>6} {'-':>6} {'-':>9}  FAIL, not traced")
            failures += 1
            continue
        chain = chains[port]
        length = chain["length"]
        invert = chain["inversions"] % 2
        flipped = shifted_in.translate(str.maketrans("01", "10"))
        source = flipped if invert else shifted_in
        window = shifted_out[length:]
        unknown = sum(1 for bit in window if bit not in "01")
        mismatches = sum(1 for seen, sent in zip(window, source) if seen != sent)

        # Measure the delay and polarity that the chain really shows
        measured = "none"
        for delay in range(0, count - WALK):
            if shifted_out[delay:] == shifted_in[:count - delay]:
                measured = f"{delay}"
                break
            if shifted_out[delay:] == flipped[:count - delay]:
                measured = f"{delay}inv"
                break
        if unknown:
            result = f"FAIL, {unknown} unknown bits on scan_out"
        elif mismatches:
            result = f"FAIL, {mismatches} of {len(window)} bits differ"
        else:
            result = "PASS"
        if result != "PASS":
            failures += 1
        print(f"{port:>5} {chain['clock']:>6} {length:>6} {'yes' if invert else 'no':>6} {measured:>9}  {result}")

    if failures:
        print(f"scanshift: FAIL {failures} problems")
        sys.exit(1)
    print(f"scanshift: PASS {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("break")
    command.add_argument("--mode", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--order", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=break_netlist)
    command = commands.add_parser("models")
    command.add_argument("--defined", nargs="+", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=write_models)
    command = commands.add_parser("bench")
    command.add_argument("--chains", required=True)
    command.add_argument("--more-chains", nargs="*", default=[])
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--dump", required=True)
    command.add_argument("--bench", required=True)
    command.set_defaults(run=write_bench)
    command = commands.add_parser("judge")
    command.add_argument("--chains", required=True)
    command.add_argument("--more-chains", nargs="*", default=[])
    command.add_argument("--dump", required=True)
    command.set_defaults(run=judge)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
