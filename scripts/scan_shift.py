#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

CHAINS = 8
CLOCK_PINS = ("core_clk", "cfg_clk", "qdr_rclk0", "qdr_rclk1", "rld_rclk0", "rld_rclk1")
RESET_PINS = ("core_rst_n", "cfg_rst_n", "qdr_rst_n0", "qdr_rst_n1", "rld_rst_n0", "rld_rst_n1")
EXTRA_CYCLES = 64
PEEK_CYCLES = 16


def log(text):
    print(f"scan: {text}", flush=True)


def fail_to_run(message):
    log(f"FAIL cannot run, {message}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def read_scan_flops(netlist):
    """Scan flop instances of a flat netlist, in netlist order"""
    pattern = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [plain(name) for master, name in pattern.findall(open(netlist).read())]


def read_spare_flops(netlist):
    """Spare flops whose clock, scan enable and scan input are on their own group's low tie"""
    pattern = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s+(spare_g\d+)_(\w+)\s*\(([^;]*)\);", re.M)
    spares = set()
    for group, kind, pins in pattern.findall(open(netlist).read()):
        nets = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", pins))
        if all(re.fullmatch(rf"{group}_low_[ab]", nets.get(pin, "")) for pin in ("CLK", "SE", "SI")):
            spares.add(f"{group}_{kind}")
    return spares


def read_chains(path):
    chains = {}
    clocks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            fail_to_run(f"{path}:{number} cannot be parsed: '{line.strip()}'")
        chain = int(words[0])
        chains.setdefault(chain, []).append(plain(words[2]))
        clocks[chain] = words[1]
    return chains, clocks


def read_clock_gates(netlist):
    """Clock gate cells that a netlist uses"""
    return sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", open(netlist).read(), re.M)))


def write_clock_gates(path, masters):
    """Clock gate models, which Liberty leaves out"""
    with open(path, "w") as out:
        out.write("// Clock gate cells\n")
        for master in masters:
            out.write(f"""
module {master} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
""")


def build_models(libraries, out):
    """Cell models from the kit's Liberty, clock gates left out"""
    script = out + ".ys"
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -ignore_miss_func {library}\n")
        file.write(f"write_verilog -noattr {out}\n")
    result = subprocess.run(["yosys", "-q", script], capture_output=True, text=True)
    if result.returncode or not os.path.exists(out):
        fail_to_run(f"cell models from Liberty failed: {result.stderr[-500:]}")


def write_bench(path, flops):
    ports = [f".{pin}(clk)" for pin in CLOCK_PINS]
    ports += [f".{pin}(1'b1)" for pin in RESET_PINS]
    ports += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    with open(path, "w") as bench:
        bench.write(f"""// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int FLOPS = {len(flops)};
  localparam int WORDS = {(len(flops) + 4095) // 4096};

  logic clk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [WORDS*4096-1:0] flop_qn;
  logic [7:0] stimulus [0:65535];
  int cycles;
  int peek_from;
  int out;
  string stimulus_file;
  string observation_file;

  // Leave every other input low
  leq dut (
    {(","+chr(10)+"    ").join(ports)}
  );

""")
        bench.write("  // Probe every scan flop\n")
        for index, name in enumerate(flops):
            bench.write(f"  assign flop_qn[{index}] = dut.\\{name} .QN;\n")
        if len(flops) % 4096:
            bench.write(f"  assign flop_qn[WORDS*4096-1:{len(flops)}] = '0;\n")
        bench.write("""
  // Shift the stimulus in and record scan_out after every edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observations=%s", observation_file) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("peek_from=%d", peek_from)) begin
      $fatal(1, "scan bench: stimulus, observations, cycles and peek_from are needed");
    end
    if (cycles > 65536) begin
      $fatal(1, "scan bench: at most 65536 cycles");
    end
    $readmemh(stimulus_file, stimulus);
    out = $fopen(observation_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clk = 1;
      #1 $fwrite(out, "o %0d %h\\n", cycle, scan_out);
      if (cycle >= peek_from) begin
        $fwrite(out, "p %0d", cycle);
        for (int word = 0; word < WORDS; word++) begin
          $fwrite(out, " %h", flop_qn[word*4096 +: 4096]);
        end
        $fwrite(out, "\\n");
      end
      #4 clk = 0;
    end
    $fclose(out);
    $display("scan bench: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file from the flow")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, *args.liberty, *args.model]:
        if not os.path.exists(path):
            fail_to_run(f"{path} is missing")
    os.makedirs(args.build, exist_ok=True)

    # Read the netlist's scan flops and the chain order
    start = time.time()
    flops = read_scan_flops(args.netlist)

    # Leave out the spare flops, which stay out of every chain with their pins held low
    spares = read_spare_flops(args.netlist)
    if spares:
        flops = [name for name in flops if name not in spares]
        log(f"{len(spares)} spare flops left out, each with CLK, SE and SI on its group's low tie")
    index_of = {name: index for index, name in enumerate(flops)}
    chains, clocks = read_chains(args.chains)
    log(f"{len(flops)} scan flops in {args.netlist}, {sum(map(len, chains.values()))} in {len(chains)} chains of {args.chains}")
    misses = []
    if sorted(chains) != list(range(CHAINS)):
        misses.append(f"chains {sorted(chains)} listed, {CHAINS} expected")
    listed = [name for members in chains.values() for name in members]
    for name in sorted(set(listed) - set(index_of))[:10]:
        misses.append(f"{name} is listed in a chain but is no scan flop of the netlist")
    for name in sorted(set(index_of) - set(listed))[:10]:
        misses.append(f"{name} is in no chain")
    if len(listed) != len(set(listed)):
        misses.append(f"{len(listed) - len(set(listed))} flops are listed twice")

    # Build the bench once for each netlist
    binary = os.path.join(args.build, "obj", "Vscan_shift_tb")
    stamp = os.path.join(args.build, "inputs.stamp")
    inputs = " ".join(f"{os.path.abspath(path)}:{os.path.getmtime(path)}" for path in [args.netlist, __file__, *args.liberty, *args.model])
    fresh = os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == inputs
    if not fresh:
        models = os.path.join(args.build, "cells.v")
        log("writing cell models from Liberty")
        build_models(args.liberty, models)
        gates = os.path.join(args.build, "clock_gates.sv")
        write_clock_gates(gates, read_clock_gates(args.netlist))
        bench = os.path.join(args.build, "scan_shift_tb.sv")
        write_bench(bench, flops)
        log("compiling the netlist in Verilator")
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.build, "obj"), "-o", "Vscan_shift_tb",
                   bench, models, gates, *args.model, args.netlist]
        with open(os.path.join(args.build, "verilator.log"), "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        if result.returncode or not os.path.exists(binary):
            fail_to_run(f"Verilator failed, see {os.path.join(args.build, 'verilator.log')}")
        with open(stamp, "w") as file:
            file.write(inputs)
        log(f"compiled in {time.time() - start:.0f} s")

    # Shift random words through every chain at once
    longest = max((len(members) for members in chains.values()), default=0)
    cycles = longest + EXTRA_CYCLES
    peek_from = cycles - PEEK_CYCLES
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) for cycle in range(cycles)]
    stimulus_file = os.path.join(args.build, "stimulus.hex")
    observation_file = os.path.join(args.build, "observations.txt")
    with open(stimulus_file, "w") as file:
        file.write("".join(f"{word:02x}\n" for word in stimulus))
    log(f"shifting {cycles} cycles")
    result = subprocess.run([binary, f"+stimulus={stimulus_file}", f"+observations={observation_file}",
                             f"+cycles={cycles}", f"+peek_from={peek_from}"], capture_output=True, text=True)
    if result.returncode:
        fail_to_run(f"the bench stopped: {result.stdout[-300:]} {result.stderr[-300:]}")

    # Read scan_out after every edge and the flops in the last cycles
    outputs = {}
    peeks = {}
    for line in open(observation_file):
        kind, cycle, *words = re.sub(r"[xzXZ]", "0", line).split()
        if kind == "o":
            outputs[int(cycle)] = int(words[0], 16)
        else:
            peeks[int(cycle)] = sum(int(word, 16) << (4096 * index) for index, word in enumerate(words))
    if len(outputs) != cycles or len(peeks) != PEEK_CYCLES:
        fail_to_run(f"{observation_file} holds {len(outputs)} cycles, {cycles} expected")

    def stimulus_bit(chain, cycle):
        return (stimulus[cycle] >> chain) & 1

    # Check each chain's length, inversion and order
    lines = []
    for chain in sorted(chains):
        members = chains[chain]
        length = len(members)
        inverted = length & 1
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if (outputs[cycle] >> chain) & 1 != stimulus_bit(chain, cycle - length + 1) ^ inverted]
        seen = "none"
        for delay in range(1, cycles - 8):
            for flip in (0, 1):
                if all((outputs[cycle] >> chain) & 1 == stimulus_bit(chain, cycle - delay + 1) ^ flip
                       for cycle in range(delay - 1, cycles)):
                    seen = f"{delay}{' inverted' if flip else ''}"
                    break
            if seen != "none":
                break
        out_of_order = []
        for position, name in enumerate(members):
            if name not in index_of:
                continue
            bit = index_of[name]
            for cycle in range(peek_from, cycles):
                if (peeks[cycle] >> bit) & 1 != stimulus_bit(chain, cycle - position) ^ ((position + 1) & 1):
                    out_of_order.append((position, name))
                    break
        expected = f"{length}{' inverted' if inverted else ''}"
        lines.append(f"{chain:<6} {clocks[chain]:<10} {length:7d}  {expected:<14} {seen:<14} {len(wrong):6d} {len(out_of_order):8d}")
        if wrong:
            misses.append(f"chain {chain}: scan_out[{chain}] differs in {len(wrong)} of {cycles - length + 1} cycles, "
                          f"expected the input after {expected} cycles, seen after {seen}")
        for position, name in out_of_order[:5]:
            misses.append(f"chain {chain}: position {position} ({name}) does not hold the bit shifted in {position} cycles before")
        if len(out_of_order) > 5:
            misses.append(f"chain {chain}: {len(out_of_order) - 5} more flops out of order")
        log(f"chain {chain} on {clocks[chain]}: {length} flops, out after {seen}, {len(wrong)} wrong cycles, {len(out_of_order)} flops out of order")

    with open(args.report, "w") as report:
        report.write("Scan shift report\n")
        report.write(f"Netlist: {args.netlist}\n")
        report.write(f"Chain order: {args.chains}\n")
        report.write(f"Scan flops: {len(flops)} in the netlist, {len(listed)} in chains\n")
        report.write(f"Shift: {cycles} cycles of random words, scan_en at 1, one clock on all six clock pins, seed {args.seed}\n\n")
        report.write("chain  clock       flops  expected_out   seen_out       wrong  misplaced\n")
        for line in lines:
            report.write(line + "\n")
        report.write("\nEach chain must give scan_in back on scan_out after as many cycles as it has flops, inverted once for each\n"
                     "flop, and every flop must hold the bit that its place in the order file gives.\n\n")
        for text in misses:
            report.write(f"MISS {text}\n")
        report.write(f"Result: {'FAIL, %d misses' % len(misses) if misses else 'PASS'}\n")

    for text in misses:
        log(f"MISS {text}")
    log(f"report in {args.report}, {time.time() - start:.0f} s")
    if misses:
        log(f"FAIL, {len(misses)} misses")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
