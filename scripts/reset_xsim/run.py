#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/scan_shift"))
import models  # noqa: E402
import netlist as netlist_reader  # noqa: E402

CLK_PERIOD = 0.943
HCLK_PERIOD = 2.0
SRAM_MODELS = [ROOT / "tb/models/fakeram7_128x64.sv", ROOT / "tb/models/fakeram_256x64.sv"]
CELL_MODELS = ROOT / "tb/models/asap7_cells.sv"
START = time.time()

# Idle levels of the inputs during and after reset
IDLE_INPUTS = {"ahb_hsize": 2, "ahb_hready": 1}

# Levels the interface gives the control outputs in each phase
AXI_QUIET = {"m_axi_arvalid": "0", "m_axi_awvalid": "0", "m_axi_wvalid": "0", "m_axi_rready": "0", "m_axi_bready": "0"}
EXPECTED = {
    "start": AXI_QUIET,
    "reset": dict(AXI_QUIET, ahb_hreadyout="1"),
    "after": {"m_axi_arvalid": "0", "m_axi_awvalid": "0", "m_axi_wvalid": "0",
              "ahb_hreadyout": "1", "ahb_hresp": "0", "irq": "0"},
}


def say(message):
    print("reset-xsim [%4.0fs] %s" % (time.time() - START, message), flush=True)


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
        errors = [line for line in Path(log).read_text().splitlines() if "error" in line.lower()]
        raise RuntimeError("%s exited with %d (%d error lines, first: %s), see %s" % (
            command[0], result.returncode, len(errors), errors[0] if errors else "none", log))


def port_groups(netlist):
    """Group the netlist's port bits into vectors by base name."""
    groups = {}
    for port in netlist.port_order:
        for bit in netlist.port_bits(port):
            base, _, index = bit.partition("[")
            index = int(index.rstrip("]")) if index else None
            entry = groups.setdefault(base, {"direction": netlist.ports[port], "bits": {}})
            entry["bits"][index] = bit
    for entry in groups.values():
        indices = [index for index in entry["bits"] if index is not None]
        entry["width"] = max(indices) + 1 if indices else 1
    return groups


def classify(name):
    """Name the AXI VALID and READY outputs, the AHB response and irq as control outputs."""
    if re.fullmatch(r"m_axi_\w+(valid|ready)", name) or name in ("ahb_hreadyout", "ahb_hresp", "irq"):
        return "control"
    return "other"


def testbench(netlist, groups, args, path, vector_ports):
    """Write a testbench that holds both resets, releases them and records every output."""
    declarations = []
    connections = []
    for base, entry in groups.items():
        width = entry["width"]
        vector = "[%d:0] " % (width - 1) if width > 1 or None not in entry["bits"] else ""
        if base in ("clk", "hclk", "rst_n", "hresetn", "scan_en", "scan_mode"):
            continue
        if entry["direction"] == "input":
            declarations.append("  wire %s%s = %d'd%d;" % (vector, base, width, IDLE_INPUTS.get(base, 0)))
        else:
            declarations.append("  wire %s%s;" % (vector, base))
    for base, entry in groups.items():
        # A netlist that keeps its port buses names them whole; one with split buses names each bit
        if vector_ports or base in netlist.ports:
            connections.append(".%s(%s)" % (base, base))
            continue
        for index, bit in sorted(entry["bits"].items(), key=lambda item: -1 if item[0] is None else item[0]):
            target = base if index is None else "%s[%d]" % (base, index)
            connections.append(".%s(%s)" % (netlist_reader.escaped(bit), target))
    outputs = [base for base, entry in groups.items() if entry["direction"] == "output"]
    record = "    $fwrite(stream, \"%%0s %%0t%s\\n\", phase, $realtime, %s);" % (" %b" * len(outputs), ", ".join(outputs))
    text = """`timescale 1ns/100fs
module reset_xsim_tb;
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  wire scan_en = 1'b0;
  wire scan_mode = 1'b0;
{declarations}
  integer stream;
  integer cycle;

  always #({clk_half}) clk = ~clk;
  always #({hclk_half}) hclk = ~hclk;

  {module} dut (
    {connections}
  );

  task sample(input [8*8-1:0] phase);
    begin
{record}
    end
  endtask

  // Release hresetn after its minimum, just after an hclk edge
  initial begin
    #({hresetn_time});
    @(posedge hclk);
    #0.1;
    sample("reset");
    hresetn = 1'b1;
    $display("reset-xsim: hresetn released at %0t ps", $realtime);
  end

  // Release rst_n once both of its minimum lengths have passed
  initial begin
    #({rst_time});
    @(posedge hclk);
    #0.1;
    sample("reset");
    rst_n = 1'b1;
    $display("reset-xsim: rst_n released at %0t ps", $realtime);
  end

  // Record every output on both clocks after the release
  initial begin
    $timeformat(-12, 0, "", 0);
    stream = $fopen("outputs.txt", "w");
    $display("reset-xsim: both resets low, clocks running");
    #0.1;
    sample("start");
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    for (cycle = 0; cycle < {after_cycles}; cycle = cycle + 1) begin
      @(negedge hclk);
      sample("after");
      @(negedge clk);
      sample("after");
    end
    $display("reset-xsim: %0d cycles after release done", {after_cycles});
    $fclose(stream);
    $finish;
  end
endmodule
""".format(declarations="\n".join(declarations), clk_half=CLK_PERIOD / 2, hclk_half=HCLK_PERIOD / 2,
           module=netlist.module, connections=",\n    ".join(connections), record=record,
           hresetn_time=args.hresetn_cycles * HCLK_PERIOD,
           rst_time=max(args.rst_cycles * HCLK_PERIOD, args.rst_clk_cycles * CLK_PERIOD),
           after_cycles=args.after_cycles)
    Path(path).write_text(text)
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the gate netlist or the RTL")
    parser.add_argument("--netlist", required=True, help="gate netlist, also the source of the port list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv instead of the netlist")
    parser.add_argument("--hresetn-cycles", type=int, default=3, help="hclk periods with hresetn low")
    parser.add_argument("--rst-cycles", type=int, default=5, help="hclk periods with rst_n low")
    parser.add_argument("--rst-clk-cycles", type=int, default=3, help="clk periods with rst_n low")
    parser.add_argument("--after-cycles", type=int, default=40, help="hclk cycles recorded after the release")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    finals = []
    try:
        finals = check(args, work, failures)
    except Exception as error:  # a crash or a tool error fails the check
        failures.append(str(error) or repr(error))
    if not finals:
        failures.append("no control output was checked")
    source = "RTL" if args.rtl else args.netlist
    for failure in failures:
        say("failure: %s" % failure)
    verdict = "FAIL" if failures else "PASS"
    problems = " %d problems," % len(failures) if failures else ""
    print("%s reset-xsim %s:%s after reset %s (%.0f s)" % (verdict, source, problems, " ".join(finals) or "none", time.time() - START))
    return 1 if failures else 0


def check(args, work, failures):
    if args.hresetn_cycles < 3 or args.rst_cycles < 5 or args.rst_clk_cycles < 3:
        raise RuntimeError("the reset lengths are below the interface minimums")
    for path in (args.netlist, args.kit, *SRAM_MODELS, *([CELL_MODELS] if args.rtl else [])):
        if not Path(path).exists():
            raise RuntimeError("%s is missing" % path)

    # Read the netlist for its ports and cells
    say("reading %s" % args.netlist)
    netlist = netlist_reader.Netlist(args.netlist)
    groups = port_groups(netlist)
    outputs = testbench(netlist, groups, args, work / "reset_xsim_tb.v", vector_ports=args.rtl)
    if args.rtl:
        packages = sorted(ROOT.glob("rtl/*_pkg.sv"))
        sources = [*packages, *sorted(set(ROOT.glob("rtl/*.sv")) - set(packages)), CELL_MODELS, *SRAM_MODELS]
        say("simulating the RTL, %d files" % len(sources))
    else:
        library = netlist_reader.CellLibrary(args.kit, SRAM_MODELS)
        models.write_models(netlist, library, work / "cells.v", four_state=True)
        sources = [work / "cells.v", *SRAM_MODELS, Path(args.netlist).resolve()]
        say("%d instances, four-state kit models in %s" % (len(netlist.instances), work / "cells.v"))
    say("hresetn low for %d hclk cycles, rst_n for %d hclk and %d clk cycles, then %d hclk cycles recorded" % (
        args.hresetn_cycles, args.rst_cycles, args.rst_clk_cycles, args.after_cycles))

    # Compile and run in Icarus
    run(["iverilog", "-g2012", "-o", work / "reset_xsim.vvp", "-s", "reset_xsim_tb", work / "reset_xsim_tb.v", *sources],
        work / "build.log", args.timeout)
    run(["vvp", "-n", work / "reset_xsim.vvp"], work / "run.log", args.timeout, cwd=work)

    # Read the samples
    samples = []
    path = work / "outputs.txt"
    if not path.exists():
        raise RuntimeError("the simulation wrote no outputs.txt")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 + len(outputs) or any(not re.fullmatch(r"[01xzXZ]+", value) for value in fields[2:]):
            raise RuntimeError("unparsed line %d of outputs.txt" % number)
        samples.append((fields[0], int(fields[1]), dict(zip(outputs, fields[2:]))))
    expected_count = 3 + 2 * args.after_cycles
    if len(samples) != expected_count:
        raise RuntimeError("outputs.txt has %d samples, expected %d" % (len(samples), expected_count))

    # Control outputs: known in and after reset, at the interface's levels
    controls = [name for name in outputs if classify(name) == "control"]
    finals = []
    say("control outputs at the start, at the release of rst_n and at the end:")
    for name in controls:
        bad = []
        for phase, moment, values in samples:
            value = values[name].lower()
            wanted = EXPECTED[phase].get(name)
            if phase == "start" and wanted is None:
                continue
            if "x" in value or "z" in value:
                bad.append("%s at %d ps (%s)" % (value, moment, phase))
                continue
            if wanted is not None and value != wanted:
                bad.append("%s at %d ps (%s, expected %s)" % (value, moment, phase, wanted))
        levels = ", ".join("%s %s" % (phase, values[name]) for phase, _, values in (samples[0], samples[2], samples[-1]))
        say("  %-16s %s%s" % (name, levels, "" if not bad else ", %d bad samples, first %s" % (len(bad), bad[0])))
        finals.append("%s=%s" % (name, samples[-1][2][name]))
        if bad:
            failures.append("%s is %s" % (name, bad[0]))

    # Other outputs: never Z after the release, unknown bits only counted
    for name in outputs:
        if classify(name) == "control":
            continue
        final = samples[-1][2][name].lower()
        floating = [moment for phase, moment, values in samples if phase != "start" and "z" in values[name].lower()]
        unknown = final.count("x")
        say("  %-16s %3d bits, %d unknown after reset%s" % (name, len(final), unknown, ", Z at %d ps" % floating[0] if floating else ""))
        if floating:
            failures.append("%s floats (Z) at %d ps" % (name, floating[0]))
    return finals


if __name__ == "__main__":
    sys.exit(main())
