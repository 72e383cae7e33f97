#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CONTROLS = ["spec_tready", "meta_ready", "readout_tvalid", "readout_tlast", "apb_pready", "apb_pslverr", "scan_out"]


def fail(message):
    print(f"own-four-state: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# TESTBENCH
# Every variable starts unknown, resets included. Both resets are then asserted
# together for their minimum length of 80 ns and released. From the release on, every
# control output is sampled in the middle of each cycle of its clock.
BENCH = """`timescale 1ns/1ps
module four_state_tb;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        spec_tready;
  logic        meta_ready;
  logic        readout_tvalid;
  logic        readout_tlast;
  logic [63:0] readout_tdata;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  logic        checking = 1'b0;
  integer      unknowns = 0;
  integer      cycles;
  logic [31:0] value;

  always #4.854 clk = ~clk;
  initial begin
    #3.1;
    forever #10 pclk = ~pclk;
  end

  spectrum_accumulator dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .spec_tvalid(1'b0), .spec_tready(spec_tready), .spec_tdata(64'd0), .spec_tlast(1'b0), .spec_tuser(32'd0),
    .meta_valid(1'b0), .meta_ready(meta_ready), .meta_data(96'd0),
    .readout_tvalid(readout_tvalid), .readout_tready(1'b1), .readout_tdata(readout_tdata), .readout_tlast(readout_tlast),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // CHECKS
  task automatic report(input string name, input string level);
    unknowns = unknowns + 1;
    if (unknowns <= 20)
      $display("UNKNOWN %s = %s at %0.3f ns", name, level, $realtime);
  endtask

  always @(negedge clk) if (checking) begin
    if ($isunknown(spec_tready)) report("spec_tready", $sformatf("%b", spec_tready));
    if ($isunknown(meta_ready)) report("meta_ready", $sformatf("%b", meta_ready));
    if ($isunknown(readout_tvalid)) report("readout_tvalid", $sformatf("%b", readout_tvalid));
    if ($isunknown(readout_tlast)) report("readout_tlast", $sformatf("%b", readout_tlast));
    if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
  end

  always @(negedge pclk) if (checking) begin
    if ($isunknown(apb_pready)) report("apb_pready", $sformatf("%b", apb_pready));
    if ($isunknown(apb_pslverr)) report("apb_pslverr", $sformatf("%b", apb_pslverr));
  end

  // APB
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] result);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles = cycles + 1;
    end while (apb_pready !== 1'b1 && cycles < 100);
    if (cycles >= 100) begin
      $display("STUCK apb access to 0x%03h never completed", address);
      $finish;
    end
    result = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] wanted);
    integer polls;
    polls = 0;
    do begin
      apb(1'b0, address, 32'd0, value);
      polls = polls + 1;
    end while ((value & mask) !== wanted && polls < 1000);
    if (polls >= 1000) begin
      $display("STUCK register 0x%03h reads %h, waited for %h under %h", address, value, wanted, mask);
      $finish;
    end
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #80;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("RELEASE at %0.3f ns", $realtime);

    wait_register(12'h004, 32'h1, 32'h0);
    apb(1'b0, 12'h000, 32'd0, value);
    $display("ID %h", value);
    wait_register(12'h014, 32'h9, 32'h1);
    apb(1'b1, 12'h010, 32'h1, value);
    repeat (200) @(posedge clk);
    apb(1'b1, 12'h010, 32'h3, value);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles = cycles + 1;
    end while (!(readout_tvalid === 1'b1 && readout_tlast === 1'b1) && cycles < 20000);
    if (cycles >= 20000) begin
      $display("STUCK readout packet never ended");
      $finish;
    end
    repeat (100) @(posedge clk);
    $display("DONE unknowns %0d at %0.3f ns", unknowns, $realtime);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--rtl-root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cell-models", type=Path, nargs="+", required=True)
    parser.add_argument("--sram-models", type=Path, nargs="+", required=True)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not args.design.is_file():
        fail(f"{args.design} does not exist")
    sources = [args.rtl_root / name for name in json.loads(args.design.read_text())["files"]]
    for path in [*sources, *args.cell_models, *args.sram_models]:
        if not path.is_file():
            fail(f"{path} does not exist")
    args.out.mkdir(parents=True, exist_ok=True)

    bench = args.out / "four_state_tb.sv"
    bench.write_text(BENCH)
    simulation = args.out / "four_state.vvp"
    # Icarus cannot compile the concurrent assertions, which the main bench runs.
    run(["iverilog", "-g2012", "-gno-assertions", "-o", str(simulation), "-s", "four_state_tb", str(bench),
         *map(str, sources), *map(str, args.sram_models), *map(str, args.cell_models)], args.out / "compile.log", 600)
    log = args.out / "simulation.log"
    run(["vvp", "-n", str(simulation)], log, 1200)

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "STUCK", "RELEASE", "ID", "DONE")):
            print(line)
    done = [line for line in lines if line.startswith("DONE")]
    if any(line.startswith("STUCK") for line in lines):
        fail(f"the simulation stopped early, see {log}")
    if not done:
        fail(f"the simulation ended without its closing line, see {log}")
    match = re.match(r"DONE unknowns (\d+)", done[0])
    if not match:
        fail(f"unparsed line in {log}: {done[0]}")
    if int(match.group(1)):
        fail(f"{match.group(1)} samples of a control output were unknown after reset")
    print(f"own-four-state: PASS: {', '.join(CONTROLS)} known in every cycle after reset")


if __name__ == "__main__":
    main()
