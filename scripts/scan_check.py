#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a gdc netlist in the simulator."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, NetlistError, read_modules, pin_directions  # noqa: E402
from simulate import fail, physical_stubs, port_connections, run  # noqa: E402

CHAINS = 9
CHAIN_CLOCK = ["clk"] * 8 + ["pclk"]
MARGIN = 64
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_g\d+_")


def is_scan_flop(directions, master):
    pins = directions.get(master, {})
    return pins.get("SI") == "input" and pins.get("SE") == "input"


def trace_to_port(wiring, net, through_gates=False):
    """Follow a net back through buffers, inverters and clock gates to a port.

    Returns (port, inversions) or (None, reason).
    """
    if net is None:
        return None, "the pin is open"
    inversions = 0
    for _ in range(200):
        source = wiring.source(net)
        if source is None:
            return None, f"net {net} has no driver"
        instance, pin = source
        if not instance:
            return pin, inversions
        master = wiring.module.instances[instance][0]
        if BUFFER.match(master):
            net = wiring.pin_net(instance, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = wiring.pin_net(instance, "A")
        elif through_gates and pin == "GCLK":
            net = wiring.pin_net(instance, "CLK")
        else:
            return None, f"{instance} ({master}) drives it"
        if net is None:
            return None, f"{instance} has an open input"
    return None, "no port within 200 stages"


def trace_chain(wiring, directions, index):
    """Walk chain index from scan_out back to scan_in. Returns flops (scan_in first), inverters, fault."""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        source = wiring.source(net)
        if source is None:
            return flops[::-1], inverters, f"net {net} has no driver"
        instance, pin = source
        if not instance:
            if pin != f"scan_in[{index}]":
                return flops[::-1], inverters, f"the chain starts at {pin}"
            return flops[::-1], inverters, None
        if instance in seen:
            return flops[::-1], inverters, f"{instance} is met twice"
        seen.add(instance)
        master = wiring.module.instances[instance][0]
        if is_scan_flop(directions, master):
            if pin not in ("Q", "QN"):
                return flops[::-1], inverters, f"{instance} drives it from {pin}"
            flops.append(instance)
            if pin == "QN":
                inverters += 1
            net = wiring.pin_net(instance, "SI")
        elif BUFFER.match(master):
            net = wiring.pin_net(instance, "A")
        elif INVERTER.match(master):
            inverters += 1
            net = wiring.pin_net(instance, "A")
        else:
            return flops[::-1], inverters, f"{instance} ({master}) sits in the chain"
        if net is None:
            return flops[::-1], inverters, f"{instance} has an open input"


def static_checks(module, directions, required=()):
    wiring = Connectivity(module, directions)
    chains = []
    faults = []
    on_chain = {}
    for index in range(CHAINS):
        flops, inversions, fault = trace_chain(wiring, directions, index)
        length = len(flops)
        if fault:
            faults.append(f"chain {index} is broken after {length} flops from scan_out: {fault}")
        elif inversions % 2 != length % 2:
            faults.append(f"chain {index} inverts {inversions} times over {length} flops, so an "
                          f"inverter outside the flops turns its polarity")
        for flop in flops:
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
            clock, detail = trace_to_port(wiring, wiring.pin_net(flop, "CLK"), True)
            if clock != CHAIN_CLOCK[index]:
                faults.append(f"chain {index}: {flop} is clocked from {clock or detail}, "
                              f"not {CHAIN_CLOCK[index]}")
            enable, detail = trace_to_port(wiring, wiring.pin_net(flop, "SE"))
            if enable != "scan_en" or detail != 0:
                faults.append(f"chain {index}: the scan enable of {flop} is not scan_en ({detail})")
        chains.append({"index": index, "length": length, "invert": length % 2})

    # Spare flops have their scan pins tied and belong to no chain.
    scan_flops = [name for name, (master, _) in module.instances.items()
                  if is_scan_flop(directions, master) and not SPARE.match(name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, the first {off_chain[0]}")

    # Registers named on the command line must be on a chain.
    for register in required:
        found = [(flop, on_chain[flop]) for flop in on_chain if flop.startswith(register + "$")]
        if len(found) != 1:
            faults.append(f"{register} is on no chain" if not found else f"{register} matches {len(found)} chain flops")
        else:
            print(f"{register} is on chain {found[0][1]} ({found[0][0]})")
    return chains, faults, len(scan_flops)


def write_bench(path, module, cycles, shift_ns):
    half = shift_ns / 2.0
    connections = port_connections(module, {
        "clk": "clk", "pclk": "clk", "rst_n": "1'b1", "presetn": "1'b1",
        "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"})
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
module scan_tb;

  logic clk = 1'b0;
  logic [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  logic [31:0] state [{CHAINS}];

  {module.name} dut (
{connections}
  );

  always #{half} clk = ~clk;

  // One xorshift stream per chain, so no two chains carry the same bits
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      scan_in[chain] = state[chain][0];
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""")


def read_shifts(text, cycles):
    inputs, outputs = {}, {}
    for line in text.splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)", line.strip())
        if match:
            cycle = int(match.group(1))
            # Bit CHAINS-1 is printed first.
            inputs[cycle] = match.group(2)[::-1].lower()
            outputs[cycle] = match.group(3)[::-1].lower()
    if "SHIFT DONE" not in text or len(outputs) != cycles:
        return None, None
    return inputs, outputs


def compare(inputs, outputs, cycles, chain, length, invert):
    """Mismatches of chain against its input delayed by length and inverted as expected.

    The output sampled after edge n holds the input taken at edge n - length + 1.
    """
    errors = 0
    first = None
    for cycle in range(length - 1, cycles):
        expected = inputs[cycle - length + 1][chain]
        if invert:
            expected = "1" if expected == "0" else "0"
        if outputs[cycle][chain] != expected:
            errors += 1
            if first is None:
                first = cycle
    return errors, first, cycles - length + 1


def observed_shift(inputs, outputs, cycles, chain):
    """The delay and polarity at which the output follows the input, or None."""
    for length in range(1, cycles - MARGIN + 1):
        for invert in (0, 1):
            if compare(inputs, outputs, cycles, chain, length, invert)[0] == 0:
                return length, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--shift-ns", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--on-chain", nargs="*", default=[], help="registers that must be on a chain")
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.work, exist_ok=True)
    print(f"netlist {args.netlist}")

    try:
        modules = read_modules([args.netlist])
        directions = pin_directions(args.models)
        module = modules.get("gdc")
        if module is None:
            fail(f"no module gdc in {args.netlist}")
        chains, faults, flop_count = static_checks(module, directions, args.on_chain)
    except NetlistError as error:
        fail(f"{args.netlist}: {error}")

    longest = max(chain["length"] for chain in chains)
    # Every flop must pass a full pattern longer than the chain, so twice the longest chain is shifted.
    cycles = 2 * longest + MARGIN
    print(f"{flop_count} scan flops, longest chain {longest}, {cycles} shift cycles at {args.shift_ns} ns")

    bench = os.path.join(args.work, "scan_tb.sv")
    write_bench(bench, module, cycles, args.shift_ns)
    files = args.models + physical_stubs(module, args.models, args.work) + [args.netlist, bench]
    status, text, log_path = run(args.simulator, args.work, files, "scan_tb",
                                 "scan_sim.log", args.timeout)
    inputs, outputs = read_shifts(text, cycles)
    if status != 0 or inputs is None:
        tail = "\n".join(text.splitlines()[-15:])
        fail(f"the shift simulation ended with status {status} before all {cycles} cycles ({log_path})\n{tail}")

    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'invert':>6} {'checked':>8} {'errors':>7}  result")
    for chain in chains:
        index, length, invert = chain["index"], chain["length"], chain["invert"]
        if length == 0:
            errors, first, checked = cycles, 0, 0
        else:
            errors, first, checked = compare(inputs, outputs, cycles, index, length, invert)
        result = "ok"
        if errors:
            found = observed_shift(inputs, outputs, cycles, index)
            if found:
                result = f"shifts in {found[0]} cycles, {'inverted' if found[1] else 'not inverted'}"
            else:
                result = f"first error at cycle {first}, no delay matches"
            faults.append(f"chain {index}: {errors} of {checked} bits differ, {result}")
        print(f"{index:>5} {CHAIN_CLOCK[index]:>5} {length:>6} {'yes' if invert else 'no':>6} "
              f"{checked:>8} {errors:>7}  {result}")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"scan shift: {len(faults)} faults")
    print(f"PASS scan shift: {CHAINS} chains, {flop_count} flops, every bit as expected")


if __name__ == "__main__":
    main()
