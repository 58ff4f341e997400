#!/usr/bin/env python3
# Scan shift check of a gate netlist
import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains  # noqa: E402
import models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
SHIFT_PERIOD = 5.0
SRAM_MODELS = [ROOT / "tb/models/fakeram7_128x64.sv", ROOT / "tb/models/fakeram_256x64.sv"]
START = time.time()


def say(message):
    print("scan-shift [%4.0fs] %s" % (time.time() - START, message), flush=True)


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log, and fail on an error or a time-out."""
    say("running %s (log %s)" % (" ".join(str(part) for part in command[:3]), log))
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise RuntimeError("%s timed out after %d s, see %s" % (command[0], timeout, log))
        except FileNotFoundError:
            raise RuntimeError("%s is not installed" % command[0])
    if result.returncode != 0:
        raise RuntimeError("%s exited with %d, see %s" % (command[0], result.returncode, log))


def testbench(netlist, cycles, reset_level, path):
    """Write a testbench that shifts pattern.hex through every chain and records scan_out."""
    levels = {"scan_en": 1, "scan_mode": 1, "rst_n": reset_level, "hresetn": reset_level}
    connections = []
    for port in netlist.port_order:
        direction = netlist.ports[port]
        base = port.split("[")[0]
        name = netlist_reader.escaped(port)
        if base in ("clk", "hclk"):
            connections.append(".%s(shift_clock)" % name)
        elif base in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, port))
        elif direction == "input":
            width = len(netlist.port_bits(port))
            connections.append(".%s(%d'd%d)" % (name, width, levels.get(base, 0)))
    text = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CYCLES = {cycles};
  reg shift_clock = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:CYCLES-1];
  integer cycle;
  integer stream;

  always #({half}) shift_clock = ~shift_clock;

  {module} dut (
    {connections}
  );

  // Sample scan_out and drive the next bits on every falling edge
  initial begin
    $readmemh("pattern.hex", pattern);
    stream = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge shift_clock);
      $fwrite(stream, "%b\\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(stream);
    $display("scan-shift: %0d cycles done", CYCLES);
    $finish;
  end
endmodule
""".format(cycles=cycles, half=SHIFT_PERIOD / 2, module=netlist.module, connections=",\n    ".join(connections))
    Path(path).write_text(text)


def read_output(path, cycles):
    """Read scan_out samples as 0, 1, -1 for an unknown bit and -2 for a missing one."""
    if not Path(path).exists():
        raise RuntimeError("the simulation wrote no %s" % path)
    rows = Path(path).read_text().split()
    values = np.full((cycles, 8), -2, dtype=np.int8)
    for cycle, row in enumerate(rows[:cycles]):
        if len(row) != 8 or any(bit not in "01xzXZ" for bit in row):
            raise RuntimeError("unparsed scan_out sample %r at cycle %d" % (row, cycle))
        for chain in range(8):
            bit = row[7 - chain]
            values[cycle, chain] = int(bit) if bit in "01" else -1
    return values


def diagnose(observed, pattern, chain, length):
    """Name the delay and inversion that the observed bits do match, if any."""
    best = None
    for delay in range(max(1, length - 8), length + 9):
        expected = pattern[: len(observed) - delay, chain]
        seen = observed[delay:, chain]
        for inversion in (0, 1):
            rate = np.mean(seen == (expected ^ inversion))
            if best is None or rate > best[0]:
                best = (rate, delay, inversion)
    rate, delay, inversion = best
    if rate > 0.99:
        return "the bits match delay %d with inversion %d" % (delay, inversion)
    return "no delay from %d to %d matches (best %.0f%%)" % (max(1, length - 8), length + 8, 100 * rate)


def main():
    parser = argparse.ArgumentParser(description="Scan shift check of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report, 'CHAIN INDEX INSTANCE' per line")
    parser.add_argument("--work", required=True, help="folder for the models, testbench and logs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--reset-level", type=int, choices=(0, 1), default=1, help="level of rst_n and hresetn in shift")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for each tool run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    figures = {}
    try:
        check(args, work, failures, figures)
    except Exception as error:  # a crash or a tool error fails the check
        failures.append(str(error) or repr(error))
    if len(figures) < 8:
        failures.append("only %d of 8 chains were simulated" % len(figures))
    summary = " ".join("%d:%d/%d" % (chain, *figures[chain]) for chain in sorted(figures)) or "none"
    (work / "summary.json").write_text(json.dumps({"pass": not failures, "failures": failures, "chains": figures}, indent=1))
    for failure in failures:
        say("failure: %s" % failure)
    verdict = "FAIL" if failures else "PASS"
    problems = " %d problems," % len(failures) if failures else ""
    print("%s scan-shift %s:%s chain:length/bits checked %s (%.0f s)" % (verdict, args.netlist, problems, summary, time.time() - START))
    return 1 if failures else 0


def check(args, work, failures, figures):
    for path in (args.netlist, args.chains, args.kit, *SRAM_MODELS):
        if not Path(path).exists():
            raise RuntimeError("%s is missing" % path)

    # Read the netlist, the kit models and the report
    say("reading %s" % args.netlist)
    netlist = netlist_reader.Netlist(args.netlist)
    library = netlist_reader.CellLibrary(args.kit, SRAM_MODELS)
    report, problems = chains.read_report(args.chains)
    failures.extend(problems)
    say("%d instances, %d chains in %s" % (len(netlist.instances), len(report), args.chains))

    # Trace the chains
    traced, trace_failures, chained = chains.trace(netlist, library, report)
    failures.extend(trace_failures)
    for record in traced:
        say("chain %(chain)d (%(domain)s): %(length)d flops traced, %(report_length)d in the report, "
            "%(inverters)d inverters, %(buffers)d buffers, inversion %(inversion)d" % record)
    say("%d scan flops chained, %d trace problems" % (chained, len(trace_failures)))

    # Expect the report's length as delay and one inversion per flop
    lengths = {chain: len(report.get(chain, [])) for chain in range(8)}
    for chain, length in lengths.items():
        if length == 0:
            failures.append("chain %d has no flops in the report, so its bits cannot be checked" % chain)

    # Make the pattern longer than twice the longest chain
    cycles = 2 * max(lengths.values()) + 64
    rng = np.random.default_rng(args.seed)
    pattern = rng.integers(0, 2, size=(cycles, 8), dtype=np.int8)
    with open(work / "pattern.hex", "w") as stream:
        for row in pattern:
            stream.write("%02x\n" % int(sum(int(bit) << chain for chain, bit in enumerate(row))))
    testbench(netlist, cycles, args.reset_level, work / "scan_shift_tb.v")
    four_state = args.simulator == "icarus"
    models.write_models(netlist, library, work / "cells.v", four_state=four_state)
    say("wrote %s models, testbench and a %d-cycle pattern to %s" % ("four-state" if four_state else "two-state", cycles, work))
    say("shift at %.0f MHz with scan_en = scan_mode = 1 and rst_n = hresetn = %d" % (1000 / SHIFT_PERIOD, args.reset_level))
    sources = [work / "scan_shift_tb.v", work / "cells.v", *SRAM_MODELS, Path(args.netlist).resolve()]

    # Build and run, twice from different random flop states in Verilator
    runs = []
    if args.simulator == "verilator":
        run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", work / "obj", *sources],
            work / "build.log", args.timeout)
        for seed in (1, 2):
            folder = work / ("seed%d" % seed)
            folder.mkdir(exist_ok=True)
            (folder / "pattern.hex").write_bytes((work / "pattern.hex").read_bytes())
            run([work / "obj/Vscan_shift_tb", "+verilator+rand+reset+2", "+verilator+seed+%d" % seed],
                work / ("run_seed%d.log" % seed), args.timeout, cwd=folder)
            runs.append(read_output(folder / "scan_out.txt", cycles))
    else:
        run(["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_tb", *sources],
            work / "build.log", args.timeout)
        run(["vvp", "-n", work / "scan_shift.vvp"], work / "run.log", args.timeout, cwd=work)
        runs.append(read_output(work / "scan_out.txt", cycles))

    # Compare every bit that left a chain with the bit that went in
    for chain in range(8):
        length = lengths[chain]
        if length == 0:
            continue
        inversion = length % 2
        checked = cycles - length
        expected = pattern[:checked, chain] ^ inversion
        wrong = unknown = missing = 0
        first = None
        for observed in runs:
            seen = observed[length:, chain]
            missing += int(np.sum(seen == -2))
            unknown += int(np.sum(seen == -1))
            bad = np.nonzero((seen >= 0) & (seen != expected))[0]
            wrong += len(bad)
            if len(bad) and first is None:
                first = int(bad[0])

        # A bit that depends on the random start state is unknown
        if len(runs) == 2:
            first_run, second_run = runs[0][length:, chain], runs[1][length:, chain]
            unknown += int(np.sum((first_run >= 0) & (second_run >= 0) & (first_run != second_run)))
        figures[chain] = (length, checked)
        line = "chain %d: delay %d, inversion %d, %d bits checked in %d run%s: %d wrong, %d unknown, %d missing" % (
            chain, length, inversion, checked, len(runs), "s" if len(runs) > 1 else "", wrong, unknown, missing)
        say(line)
        if wrong or unknown or missing:
            detail = ""
            if first is not None:
                detail = ", first at input bit %d, and %s" % (first, diagnose(runs[0], pattern, chain, length))
            failures.append(line + detail)

if __name__ == "__main__":
    sys.exit(main())
