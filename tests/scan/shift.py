#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_chains  # noqa: E402

PERIOD = 20
RANDOM_BITS = 64
FRAME_BITS = 32


def planned_chains(level):
    """Clock of each scan_out bit, and the partition instance that holds it."""
    if level == "cdr_lane":
        return {bit: ("core_clk" if bit < 4 else "lane_clk", None) for bit in range(5)}
    plan = {}
    for lane in range(4):
        for chain in range(5):
            clock = "core_clk" if chain < 4 else f"lane_clk{lane}"
            plan[5 * lane + chain] = (clock, f"u_lane{lane}")
    for bit in range(20, 24):
        plan[bit] = ("core_clk", None)
    return plan


def note(message):
    print(f"[scan] {message}", flush=True)


def liberty_models(names, liberty, path, work):
    """Functional models of the named cells, from Liberty by yosys."""
    script = [f"read_liberty -ignore_miss_func {file}" for file in liberty]
    script += [
        "select -set used " + " ".join(names),
        "delete @used %n",
        # Factor the sums of products, which simulate slowly as Liberty writes them.
        "proc",
        "opt -full",
        "techmap",
        "opt -fast",
        "abc -g AND,OR,XOR,MUX",
        "opt_clean",
        f"write_verilog -noattr {path}",
    ]
    if os.path.exists(path):
        os.remove(path)
    script_path = os.path.join(work, "cells.ys")
    with open(script_path, "w") as out:
        out.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-s", script_path],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(path):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        note("FAIL: yosys could not write the cell models")
        return False
    return True


def clock_gate_models(names, path):
    """Models of the clock gate cells, whose Liberty statetable yosys leaves out."""
    with open(path, "w") as out:
        out.write("// Clock gate cell models, written by tests/scan/shift.py\n")
        for name in sorted(names):
            # The latch is open while the clock is low, as in the cell's statetable.
            out.write(f"\nmodule {name} (input CLK, input ENA, input SE, output GCLK);\n"
                      "  reg enable_latched;\n"
                      "  always @(CLK or ENA or SE)\n"
                      "    if (!CLK)\n"
                      "      enable_latched = ENA | SE;\n"
                      "  assign GCLK = CLK & enable_latched;\n"
                      "endmodule\n")
    return names


def pattern(bit, length):
    """Pseudo-random bits from a 16-bit LFSR seeded by the chain, with a single one in a frame of zeros."""
    state = (0xACE1 ^ (bit * 0x3F1B)) & 0xFFFF or 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    frame = range(RANDOM_BITS, min(length, RANDOM_BITS + FRAME_BITS))
    for index in frame:
        bits[index] = 1 if index == RANDOM_BITS + FRAME_BITS // 2 else 0
    return bits


def testbench(module, clocks, cycles, directory):
    """A testbench that shifts stimulus.txt in and writes scan_out of every cycle to response.txt."""
    width = module.ports["scan_out"][1]
    lines = ["// Scan shift testbench, written by tests/scan/shift.py", "", "module scan_shift_tb;"]
    connections = []
    for port, (direction, port_width) in module.ports.items():
        vector = f"[{port_width - 1}:0] " if port_width else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "",
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        "  initial begin",
    ]
    for port, (direction, port_width) in module.ports.items():
        if direction == "input" and port not in ("scan_en", "scan_in"):
            lines.append(f"    {port} = 0;")
    lines += [
        "    scan_en = 1;",
        "    scan_in = 0;",
        f'    $readmemb("{directory}/stimulus.txt", stimulus);',
        f'    response = $fopen("{directory}/response.txt");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
    ]

    # Raise each clock one step after the one before, so that a chain that
    # crosses from an earlier clock to a later one loses a cycle.
    time_step = 0
    for index, clock in enumerate(clocks):
        lines.append(f"      #{4 + index - time_step} {clock} = 1;")
        time_step = 4 + index
    lines.append(f"      #{PERIOD // 2 + 4 - time_step} " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines += [
        f"      #{PERIOD // 2 - 6} $fdisplay(response, \"%b\", scan_out);",
        "      #2;",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(directory, "scan_shift_tb.v")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def best_latency(sent, received, inversion):
    """The shift, in cycles, at which most received bits match the sent ones."""
    best = (0, -1)
    for latency in range(1, len(received) + 1):
        pairs = [(sent[cycle - latency + 1], received[cycle]) for cycle in range(latency - 1, len(received))]
        if len(pairs) < RANDOM_BITS:
            break
        matches = sum(1 for bit, seen in pairs if seen == str(bit ^ inversion))
        if matches > best[0]:
            best = (matches, latency)
    return best[1]


def report(chains):
    """One line per chain, with its result."""
    print(f"{'bit':>3}  {'chain':<22} {'clock':<10} {'length':>6} {'inversions':>10} {'compared':>8}  result")
    for chain in chains.values():
        result = "FAIL: " + "; ".join(chain["problems"]) if chain["problems"] else "pass"
        print(f"{chain['bit']:>3}  {chain['name']:<22} {chain['clock']:<10} {len(chain['flops']):>6} "
              f"{chain['inversions']:>10} {chain.get('compared', '-'):>8}  {result}", flush=True)


def read_design(arguments, work):
    """Top module, partition modules, cell ports and model files, or None."""
    note(f"read {arguments.netlist}")
    started = time.time()
    try:
        modules = trace_chains.parse_netlist(arguments.netlist)
        blocks = {}
        for path in arguments.block:
            note(f"read partition netlist {path}")
            blocks.update(trace_chains.parse_netlist(path))
    except (OSError, trace_chains.NetlistError) as error:
        note(f"FAIL: {error}")
        return None
    if arguments.level not in modules:
        note(f"FAIL: {arguments.netlist} has no module {arguments.level}")
        return None
    top = modules[arguments.level]
    note(f"read {len(top.instances)} instances of {arguments.level} in {time.time() - started:.1f} s")
    for name, block in blocks.items():
        note(f"and {len(block.instances)} instances of partition {name}")

    # take macro models as given, write the clock gates, and the rest from Liberty
    cells = {}
    for path in arguments.models:
        cells.update(trace_chains.model_ports(open(path).read()))
    used = {cell for module in [top] + list(blocks.values()) for cell, _ in module.instances.values()}
    used -= set(blocks) | set(cells)
    gates = os.path.join(work, "clock_gates.v")
    gate_names = clock_gate_models(sorted(cell for cell in used if cell.startswith("ICG")), gates)
    library = os.path.join(work, "cells.v")
    liberty_cells = sorted(used - set(gate_names))
    note(f"models of {len(liberty_cells)} cells from Liberty with yosys, {len(gate_names)} clock gates written here")
    if not liberty_models(liberty_cells, arguments.liberty, library, work):
        return None
    for path in [gates, library]:
        cells.update(trace_chains.model_ports(open(path).read()))
    missing = sorted(cell for cell in used if cell not in cells)
    if missing:
        note(f"FAIL: no model of {len(missing)} cells, such as {', '.join(missing[:5])}")
        return None
    return top, blocks, cells, arguments.models + [gates, library]


def hold_to_plan(level, chains):
    """Failures of the chain count against the plan, and each chain's own against its planned clock."""
    failures = []
    plan = planned_chains(level)
    if len(chains) != len(plan):
        failures.append(f"{len(chains)} chains at the ports, the plan has {len(plan)}")

    # count the level's own chains and those of each partition
    own = [chain for chain in chains.values() if not chain.get("blocks")]
    planned_own = sum(1 for _, holder in plan.values() if holder is None)
    if len(own) != planned_own:
        failures.append(f"{len(own)} chains of the level's own flops, the plan has {planned_own}")
    by_partition = {}
    for chain in chains.values():
        if not chain.get("blocks"):
            continue
        holders = {flop.split("/")[0] if "/" in flop else level for flop in chain["flops"]}
        if len(holders) != 1:
            chain["problems"].append("joins flops of " + ", ".join(sorted(holders)))
        for holder in holders:
            by_partition.setdefault(holder, []).append(chain)
    for holder in sorted({holder for _, holder in plan.values() if holder}):
        count = len(by_partition.get(holder, []))
        if count != 5:
            failures.append(f"{count} chains through {holder}, the plan has 5")

    # check each chain's clock and partition
    for chain in chains.values():
        clock, holder = plan.get(chain["bit"], (None, None))
        chain["clock"] = ", ".join(sorted(chain["clocks"])) or "-"
        chain["name"] = chain["blocks"][0] if chain.get("blocks") else f"{level}/scan_out[{chain['bit']}]"
        if clock and chain["clocks"] != {clock}:
            chain["problems"].append(f"is clocked by {chain['clock']}, the plan has {clock}")
        if holder != (chain["blocks"][0].split("/")[0] if chain.get("blocks") else None):
            chain["problems"].append(f"is held in {chain['name']}, the plan has {holder or level}")
    return failures


def simulate(arguments, work, top, models, chains):
    """scan_out of every cycle as bit strings, the stimulus sent, or None."""
    width = len(chains)
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = longest + RANDOM_BITS + FRAME_BITS
    sent = {bit: pattern(bit, cycles) for bit in range(width)}
    with open(os.path.join(work, "stimulus.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(sent[bit][cycle]) for bit in range(width - 1, -1, -1)) + "\n")

    # clock every domain: the chains' clock ports and every other clock input
    clocks = sorted({clock for chain in chains.values() for clock in chain["clocks"] if clock in top.ports}
                    | {port for port, (direction, _) in top.ports.items()
                       if direction == "input" and re.fullmatch(r"\w*_clk\d*", port)},
                    key=lambda name: (name != "core_clk", name))
    note(f"clocks {', '.join(clocks)}, {cycles} cycles with scan_en high")
    bench = testbench(top, clocks, cycles, work)

    # build and run under Icarus
    response_path = os.path.join(work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    note("build with iverilog")
    started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "shift.vvp"), "-s", "scan_shift_tb",
                            bench, arguments.netlist] + arguments.block + models, capture_output=True, text=True)
    with open(os.path.join(work, "iverilog.log"), "w") as log:
        log.write(build.stdout + build.stderr)
    if build.returncode != 0 or "warning" in (build.stdout + build.stderr).lower():
        print((build.stdout + build.stderr)[-3000:])
        note("FAIL: iverilog build, with errors or warnings")
        return None
    note(f"built in {time.time() - started:.1f} s, run vvp")
    started = time.time()
    # The limit only guards against a hung simulation. The routed top's
    # 1,679 shift cycles over 26,965 flops took close to 900 s of vvp (and
    # ran past 900 s twice on the next layout), so the limit is twice that.
    try:
        run = subprocess.run(["vvp", "-n", os.path.join(work, "shift.vvp")], capture_output=True, text=True,
                             timeout=1800)
    except subprocess.TimeoutExpired:
        note("FAIL: vvp ran past 1800 s")
        return None
    with open(os.path.join(work, "vvp.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(response_path):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        note("FAIL: vvp did not finish")
        return None
    note(f"simulated in {time.time() - started:.1f} s")
    lines = [line.strip() for line in open(response_path) if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        note(f"FAIL: the response has {len(lines)} lines, expected {cycles} of {width} bits")
        return None
    return lines, sent


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["cdr_lane", "cdr_top"])
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", default=[], help="Verilog models of the macros")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of the standard cells")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened partition")
    parser.add_argument("--work", required=True, help="folder for the testbench and simulation files")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    design = read_design(arguments, work)
    if design is None:
        return 1
    top, blocks, cells, models = design

    # trace the chains
    started = time.time()
    try:
        chains, failures, scan_flops = trace_chains.trace_design(top, blocks, cells)
    except trace_chains.NetlistError as error:
        note(f"FAIL: {error}")
        return 1
    note(f"traced {len(chains)} chains over {scan_flops} scan flops of {arguments.level} "
         f"in {time.time() - started:.1f} s")
    failures += hold_to_plan(arguments.level, chains)

    # Simulate only chains that trace as planned, since a broken one has no length to check.
    if failures or any(chain["problems"] for chain in chains.values()):
        report(chains)
        for failure in failures:
            note(f"FAIL: {failure}")
        note("FAIL: the chains do not trace as planned, so the shift is not simulated")
        return 1
    simulation = simulate(arguments, work, top, models, chains)
    if simulation is None:
        return 1
    lines, sent = simulation

    # compare every chain after exactly its length
    width = len(chains)
    for bit in range(width):
        chain = chains[f"scan_out[{bit}]"]
        length = len(chain["flops"])
        inversion = chain["inversions"] % 2
        received = [line[width - 1 - bit] for line in lines]
        mismatches = [cycle for cycle in range(length - 1, len(lines))
                      if received[cycle] != str(sent[bit][cycle - length + 1] ^ inversion)]
        chain["compared"] = len(lines) - length + 1
        if mismatches:
            latency = best_latency(sent[bit], received, inversion)
            arrival = f"best match at a shift of {latency} cycles" if latency > 0 else "no shift matches"
            chain["problems"].append(f"{len(mismatches)} of {chain['compared']} bits differ from cycle "
                                     f"{mismatches[0]}, {arrival}")
            failures.append(f"scan_out[{bit}] fails")
    report(chains)
    for failure in failures:
        note(f"FAIL: {failure}")
    if failures:
        return 1
    note(f"PASS: {width} chains, {sum(len(chain['flops']) for chain in chains.values())} flops shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
