#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CHAIN_LIMIT = 400
TILE_CHAINS = 12
TOP_CHAINS = 13
TILES = 8


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    print(f"scan_shift: FAIL {text}", flush=True)
    sys.exit(1)


def results(level):
    # Take the tile's second ECO round, and the top's final variant.
    variant = os.environ.get("TOP_FINAL_VARIANT", "eco4") if level == "vantaa_attn" else "eco2"
    return ROOT / os.environ.get("BUILD_DIR", "build") / level / "results" / "asap7" / level / variant


def read_chains(path):
    """Chain listing as {chain: [instance, ...]} in shift order."""
    if not path.is_file():
        fail(f"no chain listing {path}")
    chains = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            fail(f"{path} has no chain, position, instance header")
        for number, line in enumerate(listing, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path} line {number} is not a chain row")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))

    # Check the positions and the chain limit
    ordered = {}
    seen = set()
    for chain, rows in sorted(chains.items()):
        rows.sort()
        positions = [position for position, _ in rows]
        if positions != list(range(len(rows))):
            missing = sorted(set(range(max(positions) + 1)) - set(positions))
            fail(f"{path} chain {chain} is broken: positions {missing[:5]} missing or repeated")
        for _, instance in rows:
            if instance in seen:
                fail(f"{path} lists {instance} twice")
            seen.add(instance)
        if len(rows) > CHAIN_LIMIT:
            fail(f"{path} chain {chain} holds {len(rows)} flops, over {CHAIN_LIMIT}")
        ordered[chain] = [instance for _, instance in rows]
    if not ordered:
        fail(f"{path} lists no chain")
    return ordered


def netlist_cells(path):
    """Instance names and master names of a netlist's modules."""
    instances = set()
    masters = set()
    modules = set()
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules.add(line.split()[1].split("(")[0])
                continue
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                masters.add(found.group(1))
                instances.add(found.group(2).lstrip("\\"))
    return instances, masters, modules


def ports(path, module):
    """Ports of a module as {name: (direction, width)}."""
    found = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if inside and line.startswith("endmodule"):
                break
            declared = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line) if inside else None
            if declared:
                width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 0
                found[declared.group(4)] = (declared.group(1), width)
    if not found:
        fail(f"{path} has no module {module}")
    return found


def cell_models(work, masters):
    """Verilog models of the kit's cells from the Liberty files, with the clock gates written here."""
    models = work / "cells.v"
    if not models.is_file():
        liberty = sorted((FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_*.lib*"))
        liberty = [lib for lib in liberty if re.search(r"_(LVT|RVT|SLVT)_TT", lib.name)]
        if not liberty:
            fail(f"no ASAP7 Liberty under {FLOW_HOME}")
        plain = []
        for lib in liberty:
            target = work / lib.name.removesuffix(".gz")
            if lib.name.endswith(".gz"):
                subprocess.run(f"zcat {lib} > {target}", shell=True, check=True)
            else:
                target.write_bytes(lib.read_bytes())
            plain.append(target)
        say(f"cell models from {len(plain)} Liberty files")
        script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in plain)
        run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"], work / "yosys.log")
        for lib in plain:
            lib.unlink()

    # Find the cells that have no model
    defined = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))
    empty = set(re.findall(r"^module (\S+?)\((?:CLK)?\);", models.read_text(), re.M))
    extra = []
    memories = []
    for master in sorted(masters):
        memory_model = ROOT / "rtl" / "models" / f"{master}.sv"
        if memory_model.is_file():
            # Take an SRAM's behaviour from the project's model, since its Liberty has none.
            memories.append(memory_model)
        elif master.startswith("ICG"):
            extra.append(clock_gate_model(master))
        elif re.match(r"(TAPCELL|FILLER|FILLERxp5|DECAP)", master):
            if master not in defined:
                extra.append(f"module {master}();\nendmodule\n")
        elif master not in defined or master in empty:
            missing = master
            fail(f"no functional model for {missing}")
    gates = work / "gates.v"
    gates.write_text("\n".join(extra))
    if memories:
        say(f"memory models {', '.join(path.name for path in memories)}")
    return [models, gates, *memories]


def clock_gate_model(master):
    # Read_liberty leaves out clock_gating_integrated_cell, so the latch is written here.
    return (
        f"module {master}(CLK, ENA, SE, GCLK);\n"
        "  input CLK, ENA, SE;\n"
        "  output GCLK;\n"
        "  reg enabled;\n"
        "  always @(CLK or ENA or SE)\n"
        "    if (!CLK) enabled = ENA | SE;\n"
        "  assign GCLK = CLK & enabled;\n"
        "endmodule\n"
    )


def run(command, log):
    with open(log, "w") as output:
        done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        print("\n".join(tail), flush=True)
        fail(f"{command[0]} stopped with {done.returncode}, see {log}")


def bench(top, top_ports, chains, cycles):
    """Testbench that shifts an LFSR pattern through every chain and checks it at scan_out."""
    count = top_ports["scan_in"][1]
    lengths = [chains.get(bit, (0, ""))[0] for bit in range(count)]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        "  reg clock = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = 0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  reg [{cycles - 1}:0] sent [0:{count - 1}];",
        f"  reg [31:0] state [0:{count - 1}];",
        f"  integer length [0:{count - 1}];",
        f"  integer errors [0:{count - 1}];",
        f"  integer compared [0:{count - 1}];",
        f"  integer first [0:{count - 1}];",
        "  integer cycle, i, k;",
        "  reg expected;",
        "",
    ]

    # Hold the test inputs and tie the rest
    connections = []
    for name, (direction, width) in sorted(top_ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            continue
        elif name in ("core_clk", "apb_clk"):
            connections.append(f".{name}(clock)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}({max(width, 1)}'b{'1' * max(width, 1)})")
        else:
            connections.append(f".{name}({max(width, 1)}'b0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")

    lines.append("  initial begin")
    for bit in range(count):
        lines.append(f"    length[{bit}] = {lengths[bit]};")
    lines += [
        f"    for (i = 0; i < {count}; i = i + 1) begin",
        "      state[i] = 32'h1234567 ^ (i * 32'h9e3779b9) | 32'h1;",
        "      errors[i] = 0;",
        "      compared[i] = 0;",
        "      first[i] = -1;",
        "    end",
        "    #3;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      for (i = 0; i < {count}; i = i + 1) begin",
        "        scan_in[i] = state[i][0];",
        "        sent[i][cycle] = state[i][0];",
        "        state[i] = {1'b0, state[i][31:1]} ^ (state[i][0] ? 32'h80200003 : 32'h0);",
        "      end",
        "      #2 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "      #3;",
        "      k = cycle + 1;",
        f"      for (i = 0; i < {count}; i = i + 1) begin",
        "        if (length[i] > 0 && k >= length[i]) begin",
        "          expected = sent[i][k - length[i]] ^ (length[i] % 2 == 1);",
        "          compared[i] = compared[i] + 1;",
        "          if (scan_out[i] !== expected) begin",
        "            errors[i] = errors[i] + 1;",
        "            if (first[i] < 0) first[i] = k;",
        "          end",
        "        end",
        "      end",
        f"      if (cycle % 100 == 99) $display(\"scan_shift: shifted %0d of {cycles} cycles\", cycle + 1);",
        "    end",
        f"    for (i = 0; i < {count}; i = i + 1)",
        "      if (length[i] > 0)",
        "        $display(\"scan_shift: chain %0d length %0d compared %0d mismatches %0d first %0d\","
        " i, length[i], compared[i], errors[i], first[i]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Push a pattern through every scan chain of a routed netlist.")
    parser.add_argument("level", choices=["attn_tile", "vantaa_attn"])
    parser.add_argument("--netlist", default=os.environ.get("SCAN_SHIFT_NETLIST"))
    parser.add_argument("--chains", default=os.environ.get("SCAN_SHIFT_CHAINS"))
    parser.add_argument("--tile-netlist", default=os.environ.get("SCAN_SHIFT_TILE_NETLIST"))
    parser.add_argument("--tile-chains", default=os.environ.get("SCAN_SHIFT_TILE_CHAINS"))
    parser.add_argument("--work", default=os.environ.get("SCAN_SHIFT_WORK"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"],
                        default=os.environ.get("SCAN_SHIFT_SIMULATOR", "verilator"))
    options = parser.parse_args()
    started = time.time()

    level = options.level
    netlist = Path(options.netlist or results(level) / "6_final.v")
    chains_file = Path(options.chains or results(level) / f"{level}.scan_chains.tsv")
    work = Path(options.work or ROOT / os.environ.get("BUILD_DIR", "build") / f"own_checks_scan_shift_{level}")
    work.mkdir(parents=True, exist_ok=True)
    say(f"{level} netlist {netlist}")
    say(f"{level} chains {chains_file}")
    if not netlist.is_file():
        fail(f"no netlist {netlist}")

    # Chains of the level
    chains = read_chains(chains_file)
    instances, masters, modules = netlist_cells(netlist)
    for chain, flops in chains.items():
        absent = [flop for flop in flops if flop not in instances]
        if absent:
            fail(f"chain {chain} lists {len(absent)} flops that {netlist.name} lacks, {absent[0]} first")
    say(f"{len(chains)} chains of {min(map(len, chains.values()))} to {max(map(len, chains.values()))} flops,"
        f" at most {CHAIN_LIMIT}")
    expected = {chain: (len(flops), level) for chain, flops in chains.items()}
    sources = [netlist]

    # Tile chains seen from the top's scan ports
    if level == "vantaa_attn":
        if len(chains) != TOP_CHAINS:
            fail(f"the top lists {len(chains)} chains of its own, and its scan ports give it {TOP_CHAINS}")
        tile_netlist = Path(options.tile_netlist or results("attn_tile") / "6_final.v")
        tile_chains_file = Path(options.tile_chains or results("attn_tile") / "attn_tile.scan_chains.tsv")
        say(f"attn_tile netlist {tile_netlist}")
        say(f"attn_tile chains {tile_chains_file}")
        if not tile_netlist.is_file():
            fail(f"no tile netlist {tile_netlist}")
        tile_chains = read_chains(tile_chains_file)
        if sorted(tile_chains) != list(range(TILE_CHAINS)):
            fail(f"the tile lists chains {sorted(tile_chains)}, not 0 to {TILE_CHAINS - 1}")
        tile_instances, tile_masters, tile_modules = netlist_cells(tile_netlist)
        for chain, flops in tile_chains.items():
            absent = [flop for flop in flops if flop not in tile_instances]
            if absent:
                fail(f"tile chain {chain} lists {len(absent)} flops that {tile_netlist.name} lacks, {absent[0]} first")
        masters = (masters | tile_masters) - tile_modules
        for tile in range(TILES):
            for chain, flops in tile_chains.items():
                expected[TOP_CHAINS + TILE_CHAINS * tile + chain] = (len(flops), f"u_tile_{tile}")
        sources.append(tile_netlist)
    masters -= modules

    # Cell models and bench
    top_ports = ports(netlist, level)
    if "scan_in" not in top_ports or "scan_out" not in top_ports:
        fail(f"{level} has no scan_in or scan_out port")
    if max(expected) >= top_ports["scan_in"][1]:
        fail(f"chain {max(expected)} has no scan port")
    models = cell_models(work, masters)
    cycles = max(length for length, _ in expected.values()) + 64
    bench_file = work / "scan_shift_bench.v"
    bench_file.write_text(bench(level, top_ports, expected, cycles))
    say(f"bench {bench_file}, {cycles} shift cycles with scan_en and test_mode at 1")

    # Build and run
    files = [str(path) for path in [bench_file, *models, *sources]]
    if options.simulator == "verilator":
        say("building with verilator")
        run(["verilator", "--binary", "--timing", "-j", "3", "--build-jobs", "3", "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--top-module", "scan_shift_bench", "--Mdir", str(work / "verilated"), *files],
            work / "build.log")
        simulation = [str(work / "verilated" / "Vscan_shift_bench")]
    else:
        say("building with iverilog")
        run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(work / "bench.vvp"), *files],
            work / "build.log")
        simulation = ["vvp", "-n", str(work / "bench.vvp")]
    say(f"built in {time.time() - started:.0f} s, shifting")
    log = work / "simulation.log"
    with open(log, "w") as output:
        process = subprocess.Popen(simulation, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if line.startswith("scan_shift: shifted"):
                print(line, end="", flush=True)
        process.wait()

    # Judge each chain
    reported = {}
    for line in log.read_text().splitlines():
        found = re.match(r"scan_shift: chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if found:
            reported[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    bad = []
    for chain, (length, owner) in sorted(expected.items()):
        if chain not in reported:
            bad.append(f"chain {chain} not reported")
            continue
        _, compared, mismatches, first = reported[chain]
        state = "pass" if compared > 0 and mismatches == 0 else "FAIL"
        say(f"chain {chain:3d} ({owner}) {length} flops, {compared} bits compared, {mismatches} wrong  {state}")
        if state != "pass":
            bad.append(f"chain {chain} ({owner}) {mismatches} of {compared} bits wrong from cycle {first}")
    say(f"simulated in {time.time() - started:.0f} s")
    if bad:
        fail(f"{len(bad)} of {len(expected)} chains: {bad[0]}")
    print(f"scan_shift: pass  {len(expected)} chains of {level} shift a pattern end to end", flush=True)


if __name__ == "__main__":
    main()
