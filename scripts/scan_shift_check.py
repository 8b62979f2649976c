#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_check.py : shift a pattern through every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The Liberty views carry no model of the clock gate, so it is written
# here: the enable is latched while the clock is low.
CLOCK_GATE_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
    reg enabled;
    always @(CLK or ENA or SE)
        if (!CLK) enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
"""


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"FAIL: {' '.join(command[:2])} ended with {result.returncode}, see {log}")


def liberty_files():
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("L", "R", "SL"):
        for name in sorted(os.listdir(folder)):
            if re.match(rf"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_{flavour}VT_TT_nldm_\d+\.lib(\.gz)?$", name):
                files.append(os.path.join(folder, name))
    return files


def read_ports(netlist):
    text = open(netlist).read()
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        ports.append((direction, width.strip(), name))
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)
    return ports, cells


def expected_lengths(report):
    lengths = {}
    if report and os.path.exists(report):
        for line in open(report):
            fields = line.split()
            if fields and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", nargs="?", help="chain report of the scan stage")
    parser.add_argument("--work", help="folder for the simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "6")))
    args = parser.parse_args()

    work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "scan_check")
    os.makedirs(work, exist_ok=True)
    ports, cells = read_ports(args.netlist)
    scan_flops = sum(1 for cell in cells if cell.startswith("SDFH"))
    gates = sorted({cell for cell in cells if cell.startswith("ICG")})
    if not scan_flops:
        sys.exit("FAIL: the netlist holds no scan flop")

    # Cell models from the Liberty functions, the own clock gate model and
    # the project's macro model
    models = os.path.join(work, "clock_gates.v")
    with open(models, "w") as out:
        for name in gates:
            out.write(CLOCK_GATE_MODEL.format(name=name))
    model = os.path.join(work, "model.v")
    script = os.path.join(work, "model.ys")
    with open(script, "w") as out:
        for lib in liberty_files():
            out.write(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}\n")
        for name in gates:
            out.write(f"delete {name}\n")
        out.write(f"read_verilog {models}\n")
        out.write(f"read_verilog -sv {os.path.join(PROJECT, 'tb/models/fakeregfile_64x64.sv')}\n")
        out.write(f"read_verilog {os.path.abspath(args.netlist)}\n")
        # Taps, fill and decap cells have no function
        out.write("hierarchy -top pcs_rx\n")
        out.write("delete t:TAPCELL* t:FILLER* t:DECAP*\nhierarchy -check -top pcs_rx\n")
        out.write(f"write_verilog -noattr {model}\n")
    run(["yosys", "-q", "-s", script], os.path.join(work, "yosys.log"))

    # Random bits on every scan_in for longer than the longest chain, with
    # the functional inputs quiet and shift mode on
    longest = scan_flops // CHAINS + 1
    cycles = longest + 200
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    bench = os.path.join(work, "scan_shift_tb.sv")
    values = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
    with open(bench, "w") as out:
        out.write("module scan_shift_tb;\n")
        for direction, width, name in ports:
            kind = "reg" if direction == "input" else "wire"
            out.write(f"    {kind} {width} {name};\n")
        out.write("    reg [15:0] pattern [0:%d];\n" % (cycles - 1))
        out.write("    integer cycle;\n")
        out.write("    pcs_rx dut (%s);\n" % ", ".join(f".{name}({name})" for _, _, name in ports))
        out.write("    initial begin\n")
        for direction, width, name in ports:
            if direction == "input":
                out.write(f"        {name} = {values.get(name, 0)};\n")
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(CHAINS))
            out.write(f"        pattern[{cycle}] = 16'h{word:04x};\n")
        out.write("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin\n" % cycles)
        out.write("            scan_in = pattern[cycle];\n")
        out.write("            #5 scan_clk = 1;\n")
        out.write("            #5 scan_clk = 0;\n")
        out.write("            $display(\"OUT %0d %b\", cycle, scan_out);\n")
        out.write("        end\n")
        out.write("        $finish;\n")
        out.write("    end\n")
        out.write("endmodule\n")

    # Verilator is two-state, so the flops start at random values and an
    # open chain shows as a stream that matches no delay
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1", "-O1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", build, model, bench],
        os.path.join(work, "verilator.log"))
    sim_log = os.path.join(work, "sim.log")
    run([os.path.join(build, "Vscan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"], sim_log)

    # scan_out[c] after edge t holds scan_in[c] of edge t - length + 1,
    # inverted once for each flop of the chain
    seen = [[] for _ in range(CHAINS)]
    for line in open(sim_log):
        match = re.match(r"OUT (\d+) ([01xz]{16})$", line.strip())
        if match:
            bits = match.group(2)
            for chain in range(CHAINS):
                seen[chain].append(bits[CHAINS - 1 - chain])
    if any(len(values) != cycles for values in seen):
        sys.exit(f"FAIL: the simulation printed {len(seen[0])} of {cycles} cycles")

    expected = expected_lengths(args.chains)
    failures = []
    lengths = {}
    print(f"{'chain':<6} {'flops':>6} {'inverted':>9} {'expected':>9}")
    for chain in range(CHAINS):
        found = None
        for length in range(1, cycles - 100):
            for inverted in (0, 1):
                if all(seen[chain][t] == str(pattern[chain][t - length + 1] ^ inverted) for t in range(length - 1, cycles)):
                    found = (length, inverted)
                    break
            if found:
                break
        want = expected.get(chain, "")
        if not found:
            print(f"{chain:<6} {'broken':>6}")
            failures.append(f"chain {chain} does not carry its input to scan_out[{chain}]")
            continue
        length, inverted = found
        lengths[chain] = length
        print(f"{chain:<6} {length:>6} {'yes' if inverted else 'no':>9} {want:>9}")
        if inverted != length % 2:
            failures.append(f"chain {chain} of {length} flops should {'' if length % 2 else 'not '}invert")
        if want != "" and want != length:
            failures.append(f"chain {chain} has {length} flops, the scan stage stitched {want}")
    if len(lengths) == CHAINS:
        if sum(lengths.values()) != scan_flops:
            failures.append(f"chains hold {sum(lengths.values())} flops, the netlist {scan_flops} scan flops")
        if max(lengths.values()) - min(lengths.values()) > 1:
            failures.append(f"chains of {min(lengths.values())} to {max(lengths.values())} flops are not balanced")
    if failures:
        print("\n".join(f"FAIL: {failure}" for failure in failures))
        print(f"SCAN SHIFT CHECK FAILED on {args.netlist}")
        sys.exit(1)
    print(f"SCAN SHIFT CHECK PASSED: {CHAINS} chains, {scan_flops} scan flops, {cycles} shift cycles on {args.netlist}")


if __name__ == "__main__":
    main()
