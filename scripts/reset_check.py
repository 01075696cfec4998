#!/usr/bin/env python3
"""Reset gdc netlists from all-X in the four-state simulator and check the control outputs."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_modules  # noqa: E402
from simulate import fail, physical_stubs, port_connections, run  # noqa: E402

CONTROLS = ["src_req_valid", "src_beat_ready", "pix_valid", "pix_last", "apb_pready", "apb_pslverr"]


def write_bench(path, module, core_reset_ns, apb_reset_ns, cycles):
    driven = {"clk": "clk", "pclk": "pclk", "rst_n": "rst_n", "presetn": "presetn",
              "pix_ready": "1'b1", "src_req_ready": "1'b1"}
    for name in CONTROLS:
        driven[name] = name
    wires = "\n".join(f"  wire {name};" for name in CONTROLS)
    samples = ", ".join(CONTROLS)
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ps/1ps
module reset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
{wires}

  {module.name} dut (
{port_connections(module, driven)}
  );

  // Core clock 0.941 ns, APB clock 10 ns, with the APB edges off the core edges
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #1300;
    forever #5000 pclk = ~pclk;
  end

  initial begin
    #{round(apb_reset_ns * 1000)} presetn = 1'b1;
  end

  initial begin
    #{round(core_reset_ns * 1000)} rst_n = 1'b1;
  end

  // Every control output at every falling edge of either clock
  always @(negedge clk or negedge pclk)
    $display("CONTROL %0d %b", $time, {{{samples}}});

  initial begin
    #{round(max(core_reset_ns, apb_reset_ns) * 1000)};
    repeat ({cycles}) @(posedge clk);
    $display("CONTROL DONE");
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True, help="name of the netlist in the report")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--core-reset-ns", type=float, required=True)
    parser.add_argument("--apb-reset-ns", type=float, required=True)
    parser.add_argument("--cycles", type=int, default=200, help="core cycles checked after release")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    print(f"{args.label}: {args.netlist}")

    try:
        module = read_modules([args.netlist]).get("gdc")
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")
    if module is None:
        fail(f"no module gdc in {args.netlist}")
    for name in CONTROLS + ["rst_n", "presetn", "clk", "pclk"]:
        if name not in module.directions:
            fail(f"gdc has no port {name}")
    # The interrupt output of release 5.0 is a control output where it exists
    if "irq" in module.directions:
        CONTROLS.append("irq")

    bench = os.path.join(args.work, "reset_tb.sv")
    write_bench(bench, module, args.core_reset_ns, args.apb_reset_ns, args.cycles)
    files = args.models + physical_stubs(module, args.models, args.work) + [args.netlist, bench]
    status, text, log_path = run(args.simulator, args.work, files, "reset_tb",
                                 "reset_sim.log", args.timeout)
    samples = []
    for line in text.splitlines():
        match = re.fullmatch(r"CONTROL (\d+) ([01xzXZ]+)", line.strip())
        if match:
            samples.append((int(match.group(1)) / 1000.0, match.group(2).lower()))
    if status != 0 or "CONTROL DONE" not in text or not samples:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"the reset simulation ended with status {status} before its last cycle ({log_path})\n{tail}")
    if any(len(value) != len(CONTROLS) for _, value in samples):
        fail(f"unparsed sample line in {log_path}")

    release = max(args.core_reset_ns, args.apb_reset_ns)
    after = [(time, value) for time, value in samples if time >= release]
    if len(after) < args.cycles:
        fail(f"only {len(after)} samples after release in {log_path}")

    print(f"resets: rst_n low for {args.core_reset_ns} ns, presetn low for {args.apb_reset_ns} ns, from all-X")
    print(f"checked {len(after)} samples from {release} ns to {after[-1][0]:.3f} ns")
    print(f"{'output':<16} {'known from (ns)':>16} {'unknown after release':>22}")
    faults = []
    for position, name in enumerate(CONTROLS):
        known_from = None
        for time, value in samples:
            if value[position] in "01":
                if known_from is None:
                    known_from = time
            else:
                known_from = None
        unknown = sum(1 for _, value in after if value[position] not in "01")
        shown = f"{known_from:.3f}" if known_from is not None else "never"
        print(f"{name:<16} {shown:>16} {unknown:>22}")
        if unknown:
            first = next(time for time, value in after if value[position] not in "01")
            faults.append(f"{name} is unknown at {first:.3f} ns, after both resets ended")
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"reset {args.label}: {len(faults)} control outputs unknown after reset")
    print(f"PASS reset {args.label}: every control output known for {args.cycles} core cycles after reset"
          f" ({', '.join(CONTROLS)})")


if __name__ == "__main__":
    main()
