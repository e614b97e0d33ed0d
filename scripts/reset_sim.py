#!/usr/bin/env python3
"""Four-state reset simulation of a gate-level netlist in Icarus: no control output is X or Z after reset."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

CONTROLS = ["mac_req_ready", "mac_dma_ready", "phy_lane_valid", "phy_lane_last", "phy_len_valid",
            "phy_len_last", "phy_len_error", "reg_ack"]
REGISTER_DOMAIN = {"reg_ack"}

# The kit's flops and clock gates are UDPs that switch in the same time step as the clock
# nets, so a flop behind a clock gate or buffer can sample its neighbour's new value. These
# models switch in the non-blocking region instead, and a clock edge from or to X gives X.
SEQUENTIAL = {
    r"DFFHQNx\d": """
module {name} (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= CLK === 1'b1 ? ~D : 1'bx;
endmodule
""",
    r"DFFASRHQNx\d": """
module {name} (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN !== 1'b1 || SETN !== 1'b1 || CLK !== 1'b1) QN <= 1'bx;
    else QN <= ~D;
endmodule
""",
    r"SDFHx\d": """
module {name} (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;
endmodule
""",
    r"ICGx\d\w*": """
module {name} (output GCLK, input ENA, SE, CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK !== 1'b1) enable <= CLK === 1'b0 ? ENA | SE : 1'bx;
  assign GCLK = CLK & enable;
endmodule
""",
}


def top_ports(netlist, top):
    body = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", netlist, re.S | re.M)
    if not body:
        return {}
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*\\?(\w+)\s*;", body.group(1), re.M):
        ports[name] = (direction, width or "")
    return ports


def prepare(netlist_path, out, platform):
    """The netlist on the kit's RVT models, and the model files to compile with it."""
    # The kit ships RVT models only, and the threshold does not change a cell's function.
    netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", Path(netlist_path).read_text())
    (out / "netlist.v").write_text(netlist)

    models = ["`timescale 1ns/10ps"]
    for master in sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", netlist, re.M))):
        for pattern, model in SEQUENTIAL.items():
            if re.fullmatch(pattern + "_ASAP7_75t_R", master):
                models.append(model.format(name=master))
    (out / "sequential.v").write_text("\n".join(models))
    kit = Path(platform) / "verilog" / "stdcell"
    return netlist, [out / "sequential.v"] + [kit / name for name in KIT_MODELS]


def instance(top, ports):
    """Testbench head: a signal for every port and the design on them."""
    lines = ["`timescale 1ns/1ps", "module tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    return lines


def simulate(sources, out, timeout):
    """Compile and run in Icarus; the output, or None when it did not compile or finish."""
    command = ["iverilog", "-g2012", "-s", "tb", "-o", str(out / "sim.vvp")] + [str(path) for path in sources]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode:
            print(f"iverilog stopped, see {out / 'compile.log'}")
            return None
        run = subprocess.run(["vvp", "-n", str(out / "sim.vvp")], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"no result within {timeout} s")
        return None
    (out / "sim.log").write_text(run.stdout + run.stderr)
    return run.stdout if run.returncode == 0 else None


def testbench(top, ports, reset_cycles, cycles):
    lines = instance(top, ports)

    checks = {"clk_core": [], "clk_reg": []}
    for name in CONTROLS:
        clock = "clk_reg" if name in REGISTER_DOMAIN else "clk_core"
        counter = "register_cycles" if name in REGISTER_DOMAIN else "core_cycles"
        checks[clock].append(f'    if (^{name} === 1\'bx) $display("unknown {name} {clock} %0d %b", {counter}, {name});')
    idle = "\n".join(f"    {name} = 0;" for name, (direction, _) in ports.items()
                     if direction == "input" and not name.startswith(("clk_", "rst_")))
    lines.append(f"""
  integer core_cycles = 0, register_cycles = 0, released = 0;
  always #0.625 clk_core = ~clk_core;
  always #2.5 clk_reg = ~clk_reg;

  always @(negedge clk_core) if (released) begin
    core_cycles = core_cycles + 1;
{chr(10).join(checks["clk_core"])}
  end

  always @(negedge clk_reg) if (released) begin
    register_cycles = register_cycles + 1;
{chr(10).join(checks["clk_reg"])}
  end

  // both resets from the start, released together between clock edges
  initial begin
    clk_core = 0;
    clk_reg = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
{idle}
    #({reset_cycles} * 5.0 + 0.3);
    rst_core_n = 1;
    rst_reg_n = 1;
    released = 1;
    #({cycles} * 1.25);
    $display("checked %0d core and %0d register cycles", core_cycles, register_cycles);
    $finish;
  end
endmodule""")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ampdu_aggregator")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-cycles", type=int, default=4, help="register clock cycles in reset")
    parser.add_argument("--cycles", type=int, default=300, help="core clock cycles checked after release")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--platform", default=PLATFORM)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist, models = prepare(args.netlist, out, args.platform)
    ports = top_ports(netlist, args.top)
    missing = [name for name in CONTROLS + ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n"] if name not in ports]
    if missing:
        sys.exit(f"reset_sim: FAIL, {args.top} in the netlist has no port {' '.join(missing)}")
    (out / "tb.v").write_text(testbench(args.top, ports, args.reset_cycles, args.cycles))
    output = simulate([out / "tb.v"] + models + args.macro_models + [out / "netlist.v"], out, args.timeout)
    if output is None:
        sys.exit("reset_sim: FAIL, the simulation did not run to its end")

    # unknown outputs, by port
    first = {}
    count = {}
    for name, clock, cycle, value in re.findall(r"^unknown (\w+) (\w+) (\d+) (\S+)", output, re.M):
        first.setdefault(name, (clock, int(cycle), value))
        count[name] = count.get(name, 0) + 1
    for name in CONTROLS:
        if name in first:
            clock, cycle, value = first[name]
            print(f"reset_sim: {name} unknown in {count[name]} {clock} cycles, first in cycle {cycle} after release ({value})")

    summary = re.search(r"^checked (\d+) core and (\d+) register cycles", output, re.M)
    if not summary:
        sys.exit(f"reset_sim: FAIL, the simulation ended without its summary, see {out / 'sim.log'}")
    core_cycles, register_cycles = map(int, summary.groups())
    if core_cycles < args.cycles - 1 or register_cycles < 1:
        sys.exit(f"reset_sim: FAIL, only {core_cycles} core and {register_cycles} register cycles were checked")
    if first:
        sys.exit(f"reset_sim: FAIL, X or Z after reset on {' '.join(first)}")
    print(f"reset_sim: pass, {len(CONTROLS)} control outputs known in {core_cycles} core and {register_cycles} register cycles after release")


if __name__ == "__main__":
    main()
