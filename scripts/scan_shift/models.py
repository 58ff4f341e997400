# Simulation models of the cells in a netlist
import re

# Clock-to-output delay of every four-state flop model, in ns
FLOP_DELAY = 0.02

TWO_STATE_FLOPS = {
    "scan_flop": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "clock_gate": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
""",
}


def write_models(netlist, library, path, four_state=True):
    """Write models of the netlist's cells from the kit's own gate functions.

    Four-state models keep the kit's sequential primitives. Their delayed_*
    copies of the pins are driven only by the timing checks, so each one is
    tied to its pin here, and every flop output gets a small delay so that a
    flop behind a clock gate still samples the value from before the edge.
    Two-state models replace the sequential cells with plain always blocks,
    because Verilator turns the primitive tables into very slow code.
    """
    used = sorted({cell for cell, _ in netlist.instances.values()})
    missing = []
    modules = []
    primitives = set()
    for cell in used:
        entry = library.lookup(cell)
        if entry is None:
            missing.append(cell)
            continue
        if entry["source"] != "kit":
            continue
        kind = library.kind(cell)
        body = entry["function"]
        sequential = kind in ("scan_flop", "flop", "clock_gate")

        # Replace the sequential cells for a two-state run
        if sequential and not four_state:
            negative = re.search(r"not \(int_fwire_clk, delayed_CLK\)", body) and kind == "scan_flop"
            key = kind if kind != "flop" else re.sub(r"x\d.*", "", cell)
            if key not in TWO_STATE_FLOPS:
                missing.append(cell)
                continue
            modules.append(TWO_STATE_FLOPS[key].format(name=cell, edge="negedge" if negative else "posedge"))
            continue

        # Tie the timing copies and delay the flop outputs
        for name in re.findall(r"^\s*(altos_\w+)\s", body, re.M):
            primitives.add(name)
        for wire in sorted(set(re.findall(r"\bdelayed_(\w+)\b", body))):
            if wire in entry["directions"]:
                body += "\tassign delayed_%s = %s;\n" % (wire, wire)
        if kind in ("scan_flop", "flop"):
            outputs = [port for port, direction in entry["directions"].items() if direction == "output"]
            for port in outputs:
                body = re.sub(r"^(\s*)buf \(%s," % port, r"\1buf #(%g) (%s," % (FLOP_DELAY, port), body, flags=re.M)
        modules.append("module %s (%s);%sendmodule\n" % (cell, ", ".join(entry["ports"]), body))
    if missing:
        raise SystemExit("models: no %s model for %s" % ("four-state" if four_state else "two-state", ", ".join(missing)))
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        for name in sorted(primitives):
            stream.write(library.primitives[name] + "\n\n")
        stream.write("\n".join(modules))
    return used
