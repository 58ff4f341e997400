#!/usr/bin/env python3
# Reset simulation on netlists with a reset removed
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/scan_shift"))
import chains  # noqa: E402
import netlist as netlist_reader  # noqa: E402

CHECK = Path(__file__).resolve().parent / "run.py"
SRAM_MODELS = [ROOT / "tb/models/fakeram7_128x64.sv", ROOT / "tb/models/fakeram_256x64.sv"]


def cone_flops(netlist, wiring, port):
    """Find the flops whose outputs reach a port through logic alone."""
    pending = [netlist.net(port)]
    seen = set()
    flops = set()
    while pending:
        net = pending.pop()
        for instance, pin in wiring.drivers.get(net, []):
            if instance == "port" or instance in seen:
                continue
            seen.add(instance)
            if wiring.kinds[instance] == "scan_flop":
                flops.add(instance)
            if wiring.kinds[instance] in ("scan_flop", "flop"):
                continue
            cell, pins = netlist.instances[instance]
            directions = wiring.library.lookup(cell)["directions"]
            for name, bits in pins.items():
                if directions.get(name) == "input":
                    pending.extend(netlist.net(bit) for bit in bits)
    return sorted(flops)


def remove_resets(text, flops, label):
    """Let each flop hold its own value, so that it never leaves its power-up state."""
    for number, flop in enumerate(flops):
        start, end = netlist_reader.connection(text, flop, "QN")
        output = text[start:end]
        hold = "%s_hold_%d" % (label, number)
        cells = " INVx1_ASAP7_75t_L %s_inverter (.A(%s),\n    .Y(%s));\n" % (hold, output, hold)
        text, _ = netlist_reader.reconnect(text, flop, "D", hold, cells)
    return text


def check(name, netlist, work, log):
    print("test: running the check on the %s netlist (log %s)" % (name, log), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--work", str(work / name)],
                                stdout=stream, stderr=subprocess.STDOUT)
    output = Path(log).read_text()
    verdict = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    print("test: %s netlist: exit %d, %s" % (name, result.returncode, verdict[-1] if verdict else "no verdict line"), flush=True)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Reset simulation on netlists with a reset removed")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not Path(args.netlist).exists():
        print("test: %s is missing" % args.netlist)
        print("0 passed, 1 failed")
        return 1
    netlist = netlist_reader.Netlist(args.netlist)
    wiring = chains.Connectivity(netlist, netlist_reader.CellLibrary(args.kit, SRAM_MODELS))
    text = Path(args.netlist).read_text()
    results = []

    def expect(label, condition):
        print("test: %s %s" % ("PASS" if condition else "FAIL", label), flush=True)
        results.append(condition)

    # Remove the resets of the flops behind irq and behind m_axi_arvalid
    copies = {}
    for port in ("irq", "m_axi_arvalid"):
        flops = cone_flops(netlist, wiring, port)
        path = work / ("%s_no_reset.v" % port)
        path.write_text(remove_resets(text, flops, "%s_no_reset" % port))
        copies[port] = path
        print("test: removed the reset of %s (behind %s) in %s" % (", ".join(flops), port, path), flush=True)

    status, output = check("good", Path(args.netlist).resolve(), work, work / "good.log")
    expect("good netlist passes", status == 0 and "\nPASS reset-xsim" in output)

    status, output = check("irq", copies["irq"], work, work / "irq.log")
    expect("netlist without the irq reset fails", status == 1 and "\nFAIL reset-xsim" in output)
    expect("irq is reported unknown", re.search(r"failure: irq is x at \d+ ps", output) is not None)

    status, output = check("arvalid", copies["m_axi_arvalid"], work, work / "arvalid.log")
    expect("netlist without the arvalid reset fails", status == 1 and "\nFAIL reset-xsim" in output)
    expect("m_axi_arvalid is 0 in reset, through the reset gating", re.search(r"m_axi_arvalid\s+start 0, reset 0, after x", output) is not None)
    expect("m_axi_arvalid is reported unknown after reset", re.search(r"failure: m_axi_arvalid is x at \d+ ps \(after\)", output) is not None)

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
