#!/usr/bin/env python3
"""Scan shift simulation in Icarus: a random pattern through every chain of a stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

from reset_sim import PLATFORM, instance, prepare, simulate, top_ports


def read_chains(path):
    chains = {}
    for index, clock, length, inverted in re.findall(r"^chain (\d+) (\S+) \S+ \S+ (\d+) (\d)", Path(path).read_text(), re.M):
        chains[int(index)] = (clock, int(length), int(inverted))
    return chains


def testbench(top, ports, chains, cycles, seed):
    lines = instance(top, ports)

    count = len(chains)
    pattern = "{" + ", ".join(["$random(seed)"] * ((count + 31) // 32)) + "}"
    table = "\n".join(f"    length[{index}] = {length}; inverted[{index}] = {inverted};"
                      for index, (_, length, inverted) in sorted(chains.items()))
    idle = "\n".join(f"    {name} = 0;" for name, (direction, _) in ports.items()
                     if direction == "input" and name not in ("clk_core", "clk_reg", "scan_en", "test_mode", "rst_core_n", "rst_reg_n"))
    lines.append(f"""
  integer length [0:{count - 1}];
  reg inverted [0:{count - 1}];
  integer compared [0:{count - 1}];
  integer wrong [0:{count - 1}];
  reg [{count - 1}:0] history [1:{cycles + 1}];
  integer cycle = 0, chain, seed = {seed};

  // shift mode: both clocks at 10 ns, resets released, synchronizers bypassed
  always #5 begin
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  initial begin
{table}
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end
{idle}
    clk_core = 0;
    clk_reg = 0;
    rst_core_n = 1;
    rst_reg_n = 1;
    scan_en = 1;
    test_mode = 1;
    scan_in = {pattern};
    history[1] = scan_in;
  end

  // After rising edge n, a chain of length L shows the bit that went in before edge n - L + 1.
  always @(negedge clk_core) begin
    cycle = cycle + 1;
    for (chain = 0; chain < {count}; chain = chain + 1) begin
      if (cycle >= length[chain]) begin
        compared[chain] = compared[chain] + 1;
        if (scan_out[chain] !== (history[cycle - length[chain] + 1][chain] ^ inverted[chain])) begin
          if (wrong[chain] == 0)
            $display("first miss chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain],
                     history[cycle - length[chain] + 1][chain] ^ inverted[chain]);
          wrong[chain] = wrong[chain] + 1;
        end
      end
    end
    if (cycle == {cycles}) begin
      for (chain = 0; chain < {count}; chain = chain + 1)
        $display("chain %0d length %0d compared %0d wrong %0d", chain, length[chain], compared[chain], wrong[chain]);
      $finish;
    end
    scan_in = {pattern};
    history[cycle + 1] = scan_in;
  end
endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist written from the database")
    parser.add_argument("--chains", required=True, help="scan_chains.txt or scan_chains_leaf_order.txt of the flow")
    parser.add_argument("--top", default="ampdu_aggregator")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra-cycles", type=int, default=64, help="cycles compared on the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--platform", default=PLATFORM)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist, models = prepare(args.netlist, out, args.platform)
    ports = top_ports(netlist, args.top)
    missing = [name for name in ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "test_mode", "scan_in", "scan_out"] if name not in ports]
    if missing:
        sys.exit(f"scan_sim: FAIL, {args.top} in the netlist has no port {' '.join(missing)}")

    # every scan_out bit must have its chain in the list
    width = int(re.match(r"\[(\d+):0\]", ports["scan_out"][1] or "[0:0]").group(1)) + 1
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(width)):
        sys.exit(f"scan_sim: FAIL, {args.chains} lists chains {sorted(chains)[:4]}... for {width} scan outputs")
    cycles = max(length for _, length, _ in chains.values()) + args.extra_cycles
    (out / "tb.v").write_text(testbench(args.top, ports, chains, cycles, args.seed))

    output = simulate([out / "tb.v"] + models + args.macro_models + [out / "netlist.v"], out, args.timeout)
    if output is None:
        sys.exit("scan_sim: FAIL, the simulation did not run to its end")
    print("".join(line + "\n" for line in output.splitlines() if line.startswith("first miss")), end="")

    results = {int(index): (int(compared), int(wrong))
               for index, compared, wrong in re.findall(r"^chain (\d+) length \d+ compared (\d+) wrong (\d+)", output, re.M)}
    if sorted(results) != sorted(chains):
        sys.exit(f"scan_sim: FAIL, results for {len(results)} of {len(chains)} chains, see {out / 'sim.log'}")
    failed = [index for index, (compared, wrong) in sorted(results.items()) if wrong or compared < args.extra_cycles]
    for index in failed:
        compared, wrong = results[index]
        clock, length, inverted = chains[index]
        print(f"scan_sim: chain {index} ({clock}, {length} flops, {'inverting' if inverted else 'not inverting'}): {wrong} of {compared} shifted bits wrong")
    lengths = [length for _, length, _ in chains.values()]
    print(f"scan_sim: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {cycles} shift cycles")
    if failed:
        sys.exit(f"scan_sim: FAIL, {len(failed)} chains do not shift their pattern: {' '.join(map(str, failed))}")
    print("scan_sim: pass, every chain shifts its pattern with the right length and polarity")


if __name__ == "__main__":
    main()
