#!/usr/bin/env python3
# Scan shift check on damaged netlists
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains  # noqa: E402
import netlist as netlist_reader  # noqa: E402

CHECK = Path(__file__).resolve().parent / "run.py"


def check(name, netlist, report, work, log):
    print("test: running the check on the %s netlist (log %s)" % (name, log), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist), "--chains", str(report),
                                 "--work", str(work / name)], stdout=stream, stderr=subprocess.STDOUT)
    output = Path(log).read_text()
    verdict = [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]
    print("test: %s netlist: exit %d, %s" % (name, result.returncode, verdict[-1] if verdict else "no verdict line"), flush=True)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Scan shift check on damaged netlists")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).exists():
            print("test: %s is missing" % path)
            print("0 passed, 1 failed")
            return 1
    report, _ = chains.read_report(args.chains)
    text = Path(args.netlist).read_text()
    results = []

    def expect(label, condition):
        print("test: %s %s" % ("PASS" if condition else "FAIL", label), flush=True)
        results.append(condition)

    # Tie the SI of a flop in the middle of chain 3
    broken_flop = report[3][len(report[3]) // 2]
    broken_text, _ = netlist_reader.reconnect(text, broken_flop, "SI", "broken_si_low",
                                              " TIELOx1_ASAP7_75t_L broken_si_tie (.L(broken_si_low));\n")
    broken = work / "broken_chain.v"
    broken.write_text(broken_text)
    print("test: tied SI of %s (chain 3) low in %s" % (broken_flop, broken), flush=True)

    # Put one inverter in front of the SI of a flop in the middle of chain 5
    inverted_flop = report[5][len(report[5]) // 2]
    start, end = netlist_reader.connection(text, inverted_flop, "SI")
    old = text[start:end]
    inverted_text, _ = netlist_reader.reconnect(text, inverted_flop, "SI", "extra_si_inverted",
                                                " INVx1_ASAP7_75t_L extra_si_inverter (.A(%s),\n    .Y(extra_si_inverted));\n" % old)
    inverted = work / "inverted_chain.v"
    inverted.write_text(inverted_text)
    print("test: put an inverter between %s and the SI of %s (chain 5) in %s" % (old, inverted_flop, inverted), flush=True)

    status, output = check("good", Path(args.netlist).resolve(), args.chains, work, work / "good.log")
    expect("good netlist passes", status == 0 and "\nPASS scan-shift" in output)

    status, output = check("broken", broken, args.chains, work, work / "broken.log")
    expect("broken chain fails", status == 1 and "\nFAIL scan-shift" in output)
    expect("trace finds chain 3 broken at the tie", re.search(r"chain 3 is broken at the SI of .*broken_si_tie", output) is not None)
    expect("flops cut off the chain are reported", "scan flops are in no chain" in output)
    expect("simulation finds wrong bits on chain 3", re.search(r"failure: chain 3: delay \d+.*: [1-9]\d* wrong", output) is not None)
    expect("other chains still shift", all(re.search(r"chain %d: delay \d+.*: 0 wrong, 0 unknown, 0 missing" % chain, output) for chain in (0, 1, 2, 4, 5, 6, 7)))

    status, output = check("inverted", inverted, args.chains, work, work / "inverted.log")
    expect("inverted chain fails", status == 1 and "\nFAIL scan-shift" in output)
    expect("trace finds the odd inverter on chain 5", "chain 5 has an odd number of inverters" in output)
    expect("simulation sees chain 5 inverted", re.search(r"failure: chain 5: .* match delay %d with inversion %d" % (len(report[5]), 1 - len(report[5]) % 2), output) is not None)

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
