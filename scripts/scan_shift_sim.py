#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from kit_models import write_models

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
PERIOD_NS = 10
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def read_netlist(path):
    """Ports, instances and net aliases of a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    instances = {}
    alias = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.\s*(\w+)\s*\(\s*([^()]*?)\s*\)")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        found = declaration.match(statement)
        if found:
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 0
            for name in found.group(4).split(","):
                ports[net_name(name)] = (found.group(1), width)
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=", 1)
            alias[net_name(left)] = net_name(right)
            continue
        found = instance.match(statement)
        if found:
            pins = {name: net_name(net) for name, net in pin.findall(found.group(3)) if not net.startswith("{")}
            instances[net_name(found.group(2))] = {"cell": found.group(1), "raw": found.group(2).strip(), "pins": pins}
    return ports, instances, alias


def trace_chains(instances, alias):
    """Follow each chain from scan_in through buffers, inverters and scan flops to scan_out."""
    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = defaultdict(list)
    for name, entry in instances.items():
        for pin, net in entry["pins"].items():
            loads[root(net)].append((name, pin))
    scan_flops = {name for name, entry in instances.items() if entry["cell"].startswith("SDF")}

    def reach(net):
        """Scan inputs and nets reached through buffers and inverters, with the inversions on the way."""
        found = []
        nets = [(root(net), 0)]
        visited = set()
        while nets:
            current, parity = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            found.append(("net", current, parity))
            for name, pin in loads.get(current, []):
                cell = instances[name]["cell"]
                if pin == "SI" and name in scan_flops:
                    found.append(("flop", name, parity))
                elif pin == "A" and PASS_THROUGH.match(cell) and "Y" in instances[name]["pins"]:
                    nets.append((root(instances[name]["pins"]["Y"]), parity ^ (1 if INVERTING.match(cell) else 0)))
        return found

    chains = []
    problems = []
    used = set()
    for chain in range(CHAINS):
        scan_out = root(f"scan_out[{chain}]")
        net = f"scan_in[{chain}]"
        flops = []
        parities = []
        parity = 0
        out_parity = None
        while True:
            found = reach(net)
            following = [(name, inverted) for kind, name, inverted in found if kind == "flop"]
            ends = [inverted for kind, name, inverted in found if kind == "net" and name == scan_out]
            if len(following) > 1:
                problems.append(f"chain {chain}: {net} reaches {len(following)} scan inputs "
                                f"({', '.join(name for name, _ in following[:3])})")
                break
            if following and ends:
                problems.append(f"chain {chain}: {net} reaches both scan_out and a scan input")
                break
            if ends:
                out_parity = parity ^ ends[0]
                break
            if not following:
                problems.append(f"chain {chain}: {net} after {len(flops)} flops reaches neither a scan input nor scan_out")
                break
            name, inverted = following[0]
            if name in used:
                problems.append(f"chain {chain}: {name} is reached twice")
                break
            used.add(name)
            # SDFH has only QN, so every flop inverts the bit it takes
            parity ^= inverted ^ 1
            flops.append(name)
            parities.append(parity)
            net = instances[name]["pins"].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN")
                break
        chains.append({"flops": flops, "parities": parities, "out_parity": out_parity})
    left_out = sorted(scan_flops - used)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are in no chain, such as {' '.join(left_out[:3])}")
    return chains, problems


def bits_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_bench(path, ports, instances, chains, seed):
    """Write a testbench that shifts random bits through every chain and checks both ends and the loaded state."""
    longest = max(len(chain["flops"]) for chain in chains)
    edges = 2 * longest
    load_edge = longest - 1
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int EDGES = {edges};",
             f"  localparam int LOAD_EDGE = {load_edge};", "", "  logic clk = 1'b0;"]
    held = {"core_rst_n": "1'b1", "fabric_rst_n": "1'b1", "test_mode": "1'b1", "scan_en": "1'b1"}
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if name in ("core_clk", "fabric_clk"):
            connections.append(f".{name}(clk)")
            continue
        if direction == "input":
            lines.append(f"  logic {vector}{name} = {held.get(name, chr(39) + '0')};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", "  tuxford_sru dut (", "    " + ",\n    ".join(connections), "  );", ""]

    lines += [f"  logic [EDGES-1:0] pattern [{CHAINS}];", f"  logic [EDGES-1:0] expected [{CHAINS}];",
              f"  int length [{CHAINS}];", f"  int wrong_out [{CHAINS}];", f"  int wrong_loaded [{CHAINS}];",
              "  int shown = 0;", ""]

    # Draw the patterns and derive what leaves each chain
    body = []
    loaded = []
    for number, chain in enumerate(chains):
        count = len(chain["flops"])
        bits = [generator.randint(0, 1) for _ in range(edges)]
        out = [0] * edges
        for edge in range(count - 1, edges):
            out[edge] = bits[edge - count + 1] ^ chain["out_parity"]
        body += [f"    pattern[{number}] = {bits_literal(bits)};", f"    expected[{number}] = {bits_literal(out)};",
                 f"    length[{number}] = {count};"]
        for index, name in enumerate(chain["flops"]):
            value = bits[load_edge - index] ^ chain["parities"][index]
            loaded.append(f"    loaded({number}, {index}, dut.{instances[name]['raw']} .QN, 1'b{value});")
    lines += ["  initial begin"] + body + ["  end", ""]

    lines += ["  task automatic loaded(input int chain, input int index, input logic actual, input logic value);",
              "    if (actual !== value) begin",
              "      wrong_loaded[chain]++;",
              "      if (shown < 20) $display(\"chain %0d flop %0d holds %b, expected %b\", chain, index, actual, value);",
              "      shown++;",
              "    end",
              "  endtask", "",
              "  task automatic check_loaded();"] + loaded + ["  endtask", ""]

    lines += [
        "  initial begin",
        "    bit failed;",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      wrong_out[chain] = 0;",
        "      wrong_loaded[chain] = 0;",
        "    end",
        f"    $display(\"scan: shifting %0d bits through {CHAINS} chains\", EDGES);",
        "    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) scan_in[chain] = pattern[chain][edge_index];",
        f"      #{PERIOD_NS // 2} clk = 1'b1;",
        f"      #{PERIOD_NS // 2 - 1};",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "        if (edge_index >= length[chain] - 1 && scan_out[chain] !== expected[chain][edge_index]) begin",
        "          wrong_out[chain]++;",
        "          if (shown < 20) $display(\"chain %0d edge %0d: scan_out %b, expected %b\", chain, edge_index, scan_out[chain], expected[chain][edge_index]);",
        "          shown++;",
        "        end",
        "      end",
        "      if (edge_index == LOAD_EDGE) begin",
        "        check_loaded();",
        "        $display(\"scan: every chain loaded after %0d edges\", edge_index + 1);",
        "      end",
        "      if (edge_index % 256 == 255) $display(\"scan: %0d of %0d edges\", edge_index + 1, EDGES);",
        "      #1 clk = 1'b0;",
        "    end",
        "    failed = 0;",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %0d bits compared at scan_out, %0d wrong, %0d flops loaded wrong\",",
        "               chain, length[chain], EDGES - length[chain] + 1, wrong_out[chain], wrong_loaded[chain]);",
        "      if (wrong_out[chain] != 0 || wrong_loaded[chain] != 0) failed = 1;",
        "    end",
        "    if (failed) $display(\"SCAN FAIL\");",
        "    else $display(\"SCAN PASS\");",
        "    $finish;",
        "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return edges


def damage(source, target, instances, chains):
    """Write a copy in which one flop of chain 3 has its scan enable tied low."""
    flops = chains[3]["flops"]
    name = flops[len(flops) // 2]
    raw = instances[name]["raw"]
    text = Path(source).read_text()
    start = text.index(f" {raw} ") if raw.startswith("\\") else re.search(rf"\s{re.escape(raw)}\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SE\s*\([^()]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_shift_sim: found no SE pin on {name}")
    Path(target).write_text(text[:start] + statement + text[end:])
    print(f"scan_shift_sim: wrote {target} with SE of {name} (chain 3, flop {len(flops) // 2}) tied low")


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the testbench, models and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage", metavar="COPY", help="write a damaged copy of the netlist and stop")
    args = parser.parse_args()

    print(f"scan_shift_sim: reading {args.netlist}", flush=True)
    ports, instances, alias = read_netlist(args.netlist)
    print(f"scan_shift_sim: {len(instances)} instances, {len(ports)} ports", flush=True)
    chains, problems = trace_chains(instances, alias)
    if args.damage:
        damage(args.netlist, args.damage, instances, chains)
        return 0
    for number, chain in enumerate(chains):
        inverting = sum(chain["parities"][index] == chain["parities"][index - 1] for index in range(1, len(chain["parities"])))
        print(f"chain {number:2d}: {len(chain['flops'])} flops, scan_out "
              f"{'inverted' if chain['out_parity'] else 'true'} against scan_in, {inverting} links with an odd number of inverters")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or not all(chain["flops"] for chain in chains):
        print("scan_shift_sim: FAIL, the chains could not be traced")
        return 1

    # Build the testbench and the cell models
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    edges = write_bench(bench, ports, instances, chains, args.seed)
    models = write_models(work / "models")
    macros = sorted(str(path) for path in (ROOT / "tb/macros").glob("*.sv"))
    print(f"scan_shift_sim: {bench}, {edges} shift cycles at {PERIOD_NS} ns", flush=True)

    # Run the simulator and keep its log
    command = [str(ROOT / "tools/simulate.sh"), "netlist", "scan_shift_tb", *models, *macros,
               str(Path(args.netlist).resolve()), str(bench)]
    log_path = work / "scan_shift.log"
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan", "chain", "SCAN", "simulate.sh")) or "rror" in line:
                print(line.rstrip(), flush=True)
            if line.strip() == "SCAN PASS":
                passed = True
        status = process.wait()
    print(f"scan_shift_sim: simulator exit {status}, log in {log_path}")
    if status != 0 or not passed:
        print("scan_shift_sim: FAIL")
        return 1
    print(f"scan_shift_sim: PASS, {sum(len(c['flops']) for c in chains)} flops in {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
