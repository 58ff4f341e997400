# Static scan chain trace
import re

CHAIN_DOMAINS = ["clk"] * 7 + ["hclk"]
FIRST_STAGE = "_sync.meta_reg"
SECOND_STAGE = "_sync.q_reg"
RESET_SYNC_PREFIX = "u_reset_sync."


def read_report(path):
    """Read the flow's chain report into one list of instance names per chain."""
    chains = {}
    problems = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append("report line %d is not 'CHAIN INDEX INSTANCE': %s" % (number, line.strip()))
                continue
            chain, index = int(fields[0]), int(fields[1])
            flops = chains.setdefault(chain, [])
            if index != len(flops):
                problems.append("report line %d: chain %d index %d, expected %d" % (number, chain, index, len(flops)))
            flops.append(re.sub(r"\\(.)", r"\1", fields[2]))
    return chains, problems


class Connectivity:
    """Drivers of every net and the kind of every instance."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers = {}
        self.kinds = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.drivers.setdefault(netlist.net(bit), []).append(("port", bit))
        for name, (cell, pins) in netlist.instances.items():
            self.kinds[name] = library.kind(cell)
            entry = library.lookup(cell)
            if entry is None:
                continue
            for pin, bits in pins.items():
                if entry["directions"].get(pin) != "output":
                    continue
                for bit in bits:
                    self.drivers.setdefault(netlist.net(bit), []).append((name, pin))
        self.clock_roots = {}

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.net(bits[0])

    def driver(self, net):
        """Return the one driver of a net, or a reason why there is none."""
        if net is None:
            return None, "unconnected"
        if net.startswith("1'b"):
            return None, "tied to %s" % net
        found = self.drivers.get(net, [])
        if not found:
            return None, "net %s has no driver" % net
        if len(found) > 1:
            return None, "net %s has %d drivers" % (net, len(found))
        return found[0], None

    def through_buffers(self, net, stop_kinds):
        """Walk back from a net through buffers and inverters to the first other driver."""
        inverters = 0
        buffers = 0
        seen = set()
        while True:
            (source, reason) = self.driver(net)
            if source is None:
                return None, reason, inverters, buffers
            instance, pin = source
            if instance == "port":
                return source, None, inverters, buffers
            if instance in seen:
                return None, "loop through %s" % instance, inverters, buffers
            seen.add(instance)
            kind = self.kinds.get(instance)
            if kind in stop_kinds:
                return source, None, inverters, buffers
            if kind == "buffer":
                buffers += 1
            elif kind == "inverter":
                inverters += 1
            else:
                return source, None, inverters, buffers
            entry = self.library.lookup(self.netlist.instances[instance][0])
            (input_pin,) = [port for port, direction in entry["directions"].items() if direction == "input"]
            net = self.pin_net(instance, input_pin)

    def clock_root(self, instance):
        """Follow a flop's clock back through buffers and clock gates to a port, ~ if inverted."""
        start = self.pin_net(instance, "CLK")
        if start in self.clock_roots:
            return self.clock_roots[start]
        net = start
        inversions = 0
        while True:
            source, reason, inverters, _ = self.through_buffers(net, ())
            inversions += inverters
            if source is None:
                root = "(%s)" % reason
                break
            gate, pin = source
            if gate == "port":
                root = ("~" if inversions % 2 else "") + pin
                break
            if self.kinds.get(gate) != "clock_gate" or pin != "GCLK":
                root = "(%s of %s)" % (pin, gate)
                break
            net = self.pin_net(gate, "CLK")
        self.clock_roots[start] = root
        return root


def trace(netlist, library, report):
    """Trace every chain from scan_out back to scan_in and compare it with the report."""
    wiring = Connectivity(netlist, library)
    failures = []
    chains = []
    chained = {}
    for chain in range(8):
        out_port = "scan_out[%d]" % chain
        in_port = "scan_in[%d]" % chain
        net = netlist.net(out_port)
        flops = []
        on_chain = set()
        inverters = 0
        buffers = 0
        broken = None
        while True:
            source, reason, step_inverters, step_buffers = wiring.through_buffers(net, ("scan_flop",))
            inverters += step_inverters
            buffers += step_buffers
            if source is None:
                broken = reason
                break
            instance, pin = source
            if instance == "port":
                if pin != in_port:
                    broken = "reaches input port %s" % pin
                break
            if wiring.kinds.get(instance) != "scan_flop" or pin != "QN":
                cell = netlist.instances[instance][0]
                broken = "driven by %s (%s) pin %s" % (instance, cell, pin)
                break
            if instance in chained or instance in on_chain:
                broken = "reaches %s a second time" % instance
                break
            flops.append(instance)
            on_chain.add(instance)
            net = wiring.pin_net(instance, "SI")
        flops.reverse()
        for instance in flops:
            chained[instance] = chain
        record = {
            "chain": chain,
            "length": len(flops),
            "inverters": inverters,
            "buffers": buffers,
            "inversion": (len(flops) + inverters) % 2,
            "report_length": len(report.get(chain, [])),
            "domain": CHAIN_DOMAINS[chain],
        }
        chains.append(record)

        # Chain continuity
        if broken is not None:
            where = ("at the SI of %s" % flops[0]) if flops else ("at %s" % out_port)
            failures.append("chain %d is broken %s: %s (%d flops traced from scan_out)" % (chain, where, broken, len(flops)))
            record["broken"] = broken
            continue

        # Order against the report
        expected = report.get(chain, [])
        if flops != expected:
            for index, (traced, listed) in enumerate(zip(flops, expected)):
                if traced != listed:
                    failures.append("chain %d differs from the report at index %d: netlist %s, report %s" % (chain, index, traced, listed))
                    break
            else:
                failures.append("chain %d has %d flops in the netlist and %d in the report" % (chain, len(flops), len(expected)))

        # Clock domain and shift enable of every flop
        wrong_domain = []
        wrong_enable = []
        for instance in flops:
            root = wiring.clock_root(instance)
            if root != record["domain"]:
                wrong_domain.append("%s on %s" % (instance, root))
            source, reason, enable_inverters, _ = wiring.through_buffers(wiring.pin_net(instance, "SE"), ())
            if source is None or source != ("port", "scan_en") or enable_inverters % 2:
                wrong_enable.append(instance)
        if wrong_domain:
            failures.append("chain %d (%s) holds %d flops of another clock, first %s" % (chain, record["domain"], len(wrong_domain), wrong_domain[0]))
        if wrong_enable:
            failures.append("chain %d has %d flops whose SE is not scan_en, first %s" % (chain, len(wrong_enable), wrong_enable[0]))

        # Inverters on the path must cancel, so the chain inverts once per flop
        if inverters % 2:
            failures.append("chain %d has an odd number of inverters (%d) on its path" % (chain, inverters))

        # Synchronizer stages stay together
        for index, instance in enumerate(flops):
            if not instance.endswith(FIRST_STAGE):
                continue
            second = instance[: -len(FIRST_STAGE)] + SECOND_STAGE
            if index == len(flops) - 1:
                failures.append("chain %d ends on the first stage %s" % (chain, instance))
            elif flops[index + 1] != second:
                failures.append("chain %d: first stage %s is followed by %s, not %s" % (chain, instance, flops[index + 1], second))

    # Every scan flop in a chain, and no other flop but the reset synchronizer
    unchained = []
    plain_flops = []
    for instance, kind in wiring.kinds.items():
        if kind == "scan_flop" and instance not in chained:
            unchained.append(instance)
        if kind == "flop" and not instance.startswith(RESET_SYNC_PREFIX):
            plain_flops.append(instance)
    if unchained:
        failures.append("%d scan flops are in no chain, first %s" % (len(unchained), sorted(unchained)[0]))
    if plain_flops:
        failures.append("%d flops are not scan flops, first %s" % (len(plain_flops), sorted(plain_flops)[0]))
    for chain in sorted(report):
        if chain not in range(8):
            failures.append("report lists chain %d, which has no port" % chain)
    return chains, failures, len(chained)
