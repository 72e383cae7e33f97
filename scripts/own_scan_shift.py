#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 8
CLK_CHAINS = range(7)
PCLK_CHAIN = 7
MARGIN = 100   # bits compared after each chain has filled


def fail(message):
    print(f"own-scan-shift: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# CHAIN LENGTHS
def chain_lengths(scan_log):
    if not scan_log.is_file():
        fail(f"scan report {scan_log} does not exist")
    lengths = {}
    for line in scan_log.read_text(errors="replace").splitlines():
        match = re.match(r"scan chain (\d+):\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{scan_log} gives chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


# Spare flops stay off the chains until a change takes them.
def scan_flop_count(netlist):
    text = netlist.read_text(errors="replace")
    return len(re.findall(r"^\s*sg13g2_sdf\w+\s+(?!spare_)\S+\s*\(", text, re.MULTILINE))


# MODELS
# Icarus evaluates the kit's UDP flops in the active region, so a flop behind
# more clock buffers samples its neighbour's new value. The models are built from
# the kit's Liberty instead, whose flops update as non-blocking assignments.
CLOCK_GATE = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(liberty, folder):
    models = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], folder / "yosys.log", 300)
    text = models.read_text()
    if "module sg13g2_slgcp_1" in text:
        fail("read_liberty now models sg13g2_slgcp_1; drop the own model")
    models.write_text("`timescale 1ns/1ps\n" + text + CLOCK_GATE)
    return models


# TESTBENCH
# Phase 1 clocks clk alone and phase 2 pclk alone. Before each rising edge the
# bench drives one pattern bit per chain and after it records scan_out.
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 0;
  reg pclk = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:{depth}];
  integer edge_count;
  integer out;

  spectrum_accumulator dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .spec_tvalid(1'b0), .spec_tready(), .spec_tdata(64'd0), .spec_tlast(1'b0), .spec_tuser(32'd0),
    .meta_valid(1'b0), .meta_ready(), .meta_data(96'd0),
    .readout_tvalid(), .readout_tready(1'b0), .readout_tdata(), .readout_tlast(),
    .apb_paddr(12'd0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    $readmemb("{patterns}", pattern);
    out = $fopen("{stream}", "w");
    #20;
    for (edge_count = 1; edge_count <= {clk_edges}; edge_count = edge_count + 1) begin
      scan_in = pattern[edge_count - 1];
      #20 clk = 1;
      #20 clk = 0;
      $fdisplay(out, "clk %0d %b", edge_count, scan_out);
    end
    for (edge_count = 1; edge_count <= {pclk_edges}; edge_count = edge_count + 1) begin
      scan_in = pattern[edge_count - 1];
      #20 pclk = 1;
      #20 pclk = 0;
      $fdisplay(out, "pclk %0d %b", edge_count, scan_out);
    end
    $fclose(out);
    $finish;
  end
endmodule
"""


# JUDGE
def latency(stream, bits):
    """The shift that maps the driven bits onto the recorded ones, or None."""
    for shift in range(1, len(stream)):
        window = range(shift, len(stream))
        if all(stream[edge] == bits[edge - shift] for edge in window) and len(window) >= MARGIN:
            return shift
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--scan-log", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--sram-models", type=Path, nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--added", type=Path, help="chain of each spare flop that a metal-only change put on a chain, one a line")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [args.netlist, args.liberty, *args.sram_models]:
        if not path.is_file():
            fail(f"{path} does not exist")
    args.out.mkdir(parents=True, exist_ok=True)

    lengths = chain_lengths(args.scan_log)
    flops = scan_flop_count(args.netlist)
    if args.added is not None:
        if not args.added.is_file():
            fail(f"{args.added} does not exist")
        for line in args.added.read_text().split():
            if not line.isdigit() or int(line) >= CHAINS:
                fail(f"{args.added} names no chain: {line}")
            lengths[int(line)] += 1
            flops += 1
    if flops != sum(lengths):
        fail(f"the netlist has {flops} scan flops, the chains {sum(lengths)}")

    clk_edges = max(lengths[chain] for chain in CLK_CHAINS) + MARGIN
    pclk_edges = lengths[PCLK_CHAIN] + MARGIN
    generator = random.Random(args.seed)
    depth = max(clk_edges, pclk_edges)
    patterns = [generator.getrandbits(CHAINS) for _ in range(depth)]
    (args.out / "patterns.txt").write_text("".join(f"{value:08b}\n" for value in patterns))

    models = cell_models(args.liberty, args.out)
    bench = args.out / "scan_shift_tb.v"
    bench.write_text(BENCH.format(depth=depth - 1, patterns=args.out / "patterns.txt",
                                  stream=args.out / "stream.txt", clk_edges=clk_edges, pclk_edges=pclk_edges))

    simulation = args.out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", str(bench), str(models),
         *map(str, args.sram_models), str(args.netlist)], args.out / "compile.log", 900)
    run(["vvp", "-n", str(simulation)], args.out / "simulation.log", 1800)

    streams = {"clk": {}, "pclk": {}}
    for line in (args.out / "stream.txt").read_text().splitlines():
        clock, edge, bits = line.split()
        if len(bits) != CHAINS:
            fail(f"unparsed line in {args.out / 'stream.txt'}: {line}")
        streams[clock][int(edge)] = bits
    if len(streams["clk"]) != clk_edges or len(streams["pclk"]) != pclk_edges:
        fail("the simulation ended early, see " + str(args.out / "simulation.log"))

    # scan_out is printed MSB first, so chain n is character 7 - n
    failures = 0
    for chain in range(CHAINS):
        clock = "pclk" if chain == PCLK_CHAIN else "clk"
        edges = streams[clock]
        stream = [None] + [edges[edge][CHAINS - 1 - chain] for edge in sorted(edges)]
        bits = [str(value >> chain & 1) for value in patterns]
        expected = lengths[chain]
        measured = latency(stream, bits)
        if measured == expected:
            print(f"chain {chain} ({clock}): {expected} flops, pattern out after exactly {expected} cycles")
            continue
        failures += 1
        unknown = sum(1 for bit in stream[expected:] if bit not in "01")
        found = f"after {measured} cycles" if measured else f"never intact ({unknown} unknown bits after {expected} cycles)"
        print(f"chain {chain} ({clock}): {expected} flops, pattern came out {found}")

    # A clk chain must hold still while only pclk runs.
    last = streams["clk"][clk_edges]
    for chain in CLK_CHAINS:
        index = CHAINS - 1 - chain
        moved = [edge for edge, bits in sorted(streams["pclk"].items()) if bits[index] != last[index]]
        if moved:
            failures += 1
            print(f"chain {chain} moved on pclk edge {moved[0]}")

    if failures:
        fail(f"{failures} chain faults on {args.netlist}")
    print(f"own-scan-shift: PASS: {CHAINS} chains, {sum(lengths)} flops, on {args.netlist}")


if __name__ == "__main__":
    main()
