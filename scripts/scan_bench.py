#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

COLUMNS = ["chain", "scan_in", "scan_out", "element", "name", "detail", "clock"]
PERIOD = 10
DRIVE = 1
SAMPLE = PERIOD // 2 - 1
BALANCE = 0.01                  # longest chain of a clock over its mean, at most


class Failure(Exception):
    pass


def read_chains(path):
    if not path.exists():
        raise Failure(f"no chain table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} does not start with the expected header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[3] not in ("flop", "buffer", "inverter", "block"):
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        row = dict(zip(COLUMNS, fields))
        chain = chains.setdefault(int(row["chain"]), {"scan_in": row["scan_in"], "scan_out": row["scan_out"],
                                                      "elements": []})
        chain["elements"].append(row)
    return chains


# EXPANSION
# A chain becomes the list of its flop edges and the count of its inversions. Every
# scan flop inverts, since the link leaves it at QN. A hard macro is replaced by its
# own chain of the same index.
def expand(chain, blocks):
    edges = []
    inversions = 0
    clocks = set()
    route = [chain["scan_in"]]
    for element in chain["elements"]:
        kind = element["element"]
        if kind == "flop":
            edges.append(element["detail"])
            inversions += 1
            clocks.add(element["clock"])
            if not isinstance(route[-1], int):
                route.append(0)
            route[-1] += 1
        elif kind == "inverter":
            inversions += 1
        elif kind == "block":
            master, pin = element["detail"].split(":")
            index = int(re.fullmatch(r"scan_out\[(\d+)\]", pin)[1])
            if master not in blocks:
                raise Failure(f"{element['name']} is a {master}, whose chains were not given")
            if index not in blocks[master]:
                raise Failure(f"{master} has no chain {index}")
            inner_edges, inner_inversions, _, _ = expand(blocks[master][index], {})
            edges += inner_edges
            inversions += inner_inversions
            clocks.add(element["clock"])
            route.append(f"{element['name']} chain {index} ({len(inner_edges)})")
    route.append(chain["scan_out"])
    route = [f"{step} flops" if isinstance(step, int) else step for step in route]
    return edges, inversions, clocks, route


# Cycles from a bit driven at scan_in to the same bit sampled at scan_out. The input
# changes early in a cycle, rising edges fall in its middle, and the output is sampled
# just before the rising edge.
def latency(edges):
    time = DRIVE
    for edge in edges:
        offset = PERIOD // 2 if edge == "rise" else PERIOD
        time = (time - offset) // PERIOD * PERIOD + PERIOD + offset
    return (time - SAMPLE) // PERIOD + 1


def stitched_lengths(log):
    lengths = {}
    for line in log.read_text().splitlines():
        found = re.match(r"chain (scan_in\[\d+\]) -> (\S+): (\d+) flops", line)
        if found:
            lengths[found[1]] = int(found[3])
    return lengths


# BALANCE
# The chains of one clock set the shift time by their longest, so none may exceed the
# clock's mean length by more than BALANCE (or one flop, for short chains).
def balance(chains):
    by_clock = {}
    for index, chain in sorted(chains.items()):
        by_clock.setdefault(chain["clock"], []).append((chain["length"], index))
    unbalanced = []
    for clock, lengths in sorted(by_clock.items()):
        mean = sum(length for length, _ in lengths) / len(lengths)
        longest, index = max(lengths)
        if len(lengths) == 1:
            print(f"clock {clock}: 1 chain of {longest} flops")
        else:
            print(f"clock {clock}: {len(lengths)} chains of {min(lengths)[0]} to {longest} flops, mean {mean:.1f}, "
                  f"longest chain {index}")
        if longest - mean > max(1.0, BALANCE * mean):
            unbalanced.append(f"chain {index} holds {longest} flops, {100 * (longest / mean - 1):.1f} % over "
                              f"the mean of {mean:.1f} on {clock} (limit {100 * BALANCE:.0f} %)")
    if unbalanced:
        raise Failure("; ".join(unbalanced))


def ports(netlist, top):
    text = netlist.read_text()
    found = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not found:
        raise Failure(f"no module {top} in {netlist}")
    declared = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;",
                                             found[2], flags=re.M):
        declared.append((direction, width, name))
    if not declared:
        raise Failure(f"no port declarations in {top} of {netlist}")
    return declared


def bench(top, declared, clocks, chains, width):
    longest = max(chain["latency"] for chain in chains.values())
    flush = longest + 2
    walk = flush + (longest + 16) + (longest + 2)
    cycles = walk + longest + 8
    connections = []
    for direction, _, name in declared:
        if name in clocks:
            connections.append(f"    .{name} (clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name} (1'b1)")
        elif name == "scan_in":
            connections.append(f"    .{name} (scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name} (scan_out)")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
        else:
            connections.append(f"    .{name} ()")
    connected = ",\n".join(connections)
    indices = sorted(chains)
    table = lambda key: ", ".join(str(int(chains[index][key])) for index in indices)
    return f"""// Scan shift through every chain of {top}; generated by scripts/scan_bench.py.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {len(indices)};
  localparam int INDEX [CHAINS] = '{{{", ".join(str(index) for index in indices)}}};
  localparam int LENGTH [CHAINS] = '{{{table("length")}}};
  localparam int LATENCY [CHAINS] = '{{{table("latency")}}};
  localparam bit INVERT [CHAINS] = '{{{table("invert")}}};
  localparam int FLUSH = {flush};
  localparam int GAP = {walk - (longest + 2)};
  localparam int WALK = {walk};
  localparam int CYCLES = {cycles};

  // CLOCK
  // Every clock port is driven by one clock, rising in the middle of each cycle.
  logic clock = 0;
  always #{PERIOD // 2} clock = ~clock;

  // DEVICE UNDER TEST
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;

  {top} u_dut (
{connected}
  );

  // PATTERN
  // Zeros, then 0011 repeated, zeros again, and a single one walking through.
  function automatic bit pattern(int cycle);
    if (cycle < FLUSH || cycle >= GAP) return cycle == WALK;
    return ((cycle - FLUSH) >> 1) & 1;
  endfunction

  // SHIFT AND COMPARE
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  int measured [CHAINS];
  string source = "netlist";

  initial begin
    void'($value$plusargs("source=%s", source));
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
      measured[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #{DRIVE};
      foreach (INDEX[chain]) scan_in[INDEX[chain]] = pattern(cycle);
      #{SAMPLE - DRIVE};
      foreach (INDEX[chain]) begin
        logic value;
        value = scan_out[INDEX[chain]] ^ INVERT[chain];
        if (cycle >= LATENCY[chain]) begin
          compared[chain]++;
          if (value !== pattern(cycle - LATENCY[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        if (cycle >= WALK && measured[chain] < 0 && value === 1'b1) measured[chain] = cycle - WALK;
      end
      #{PERIOD - SAMPLE};
    end

    begin
      automatic int failed = 0;
      foreach (INDEX[chain]) begin
        $display("chain %0d: %0d flops, latency %0d cycles, walking one out after %0d, %s, %0d of %0d bits wrong (first at cycle %0d)",
                 INDEX[chain], LENGTH[chain], LATENCY[chain], measured[chain],
                 INVERT[chain] ? "inverting" : "not inverting", mismatches[chain], compared[chain], first_mismatch[chain]);
        if (mismatches[chain] != 0 || measured[chain] != LATENCY[chain]) failed++;
      end
      if (failed == 0) begin
        $display("PASS scan_shift {top} %s: %0d chains shift the pattern and the walking one out after their length", source, CHAINS);
      end else begin
        $display("FAIL scan_shift {top} %s: %0d of %0d chains do not shift as traced", source, failed, CHAINS);
        $error("scan shift mismatch");
      end
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("chains", type=Path, help="chain table that scan_chains.tcl wrote")
    parser.add_argument("netlist", type=Path, help="netlist to take the ports from")
    parser.add_argument("output", type=Path, help="testbench to write")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=TABLE",
                        help="chain table of a hard macro")
    parser.add_argument("--stitch-log", type=Path, help="log of the stitch stage, to compare lengths with")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            master, path = entry.split("=", 1)
            blocks[master] = read_chains(Path(path))
        chains = read_chains(arguments.chains)
        design = json.loads(Path(f"designs/{arguments.level}.json").read_text())
        clocks = {clock["port"] for clock in design["clocks"]}

        for index, chain in chains.items():
            if chain["scan_in"] != f"scan_in[{index}]":
                raise Failure(f"chain {chain['scan_out']} starts at {chain['scan_in']}")
            edges, inversions, chain_clocks, route = expand(chain, blocks)
            if len(chain_clocks) != 1 or not chain_clocks <= clocks:
                raise Failure(f"chain {index} is clocked from {sorted(chain_clocks)}")
            chain.update(length=len(edges), latency=latency(edges), invert=inversions % 2, clock=chain_clocks.pop(),
                         own=sum(1 for element in chain["elements"] if element["element"] == "flop"))
            print(f"chain {index}: {', '.join(route)}; {len(edges)} flops ({chain['own']} at this level), "
                  f"{inversions} inversions, clock {chain['clock']}")

        if arguments.stitch_log and arguments.stitch_log.exists():
            stitched = stitched_lengths(arguments.stitch_log)
            for index, chain in chains.items():
                if chain["scan_in"] in stitched and stitched[chain["scan_in"]] != chain["own"]:
                    raise Failure(f"chain {index} holds {chain['own']} flops, the stitch logged "
                                  f"{stitched[chain['scan_in']]}")
        else:
            print(f"note: no stitch log, lengths not compared with the stitcher's")
        balance(chains)

        declared = ports(arguments.netlist, arguments.level)
        scan_ports = {name: width for _, width, name in declared if name in ("scan_in", "scan_out")}
        if set(scan_ports) != {"scan_in", "scan_out"}:
            raise Failure(f"{arguments.level} lacks scan_in or scan_out in {arguments.netlist}")
        width = int(re.match(r"\[(\d+):0\]", scan_ports["scan_in"])[1]) + 1 if scan_ports["scan_in"] else 1
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(bench(arguments.level, declared, clocks, chains, width))
    except (Failure, OSError, KeyError, ValueError, TypeError) as error:
        print(f"FAIL scan_shift {arguments.level}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
