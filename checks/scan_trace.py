#!/usr/bin/env python3
"""Scan chain tracing through a gate netlist."""

import argparse
import json
import re
import sys

# Cells that pass a scan bit on unchanged or inverted
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data.get("ports", {})
        self.cells = data.get("cells", {})
        self.loads = {}
        self.output_bits = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.output_bits.setdefault(bit, []).append((port, index))

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]


class Tracer:
    def __init__(self, design):
        self.modules = {name: Module(name, data) for name, data in design["modules"].items()}
        self.leads = {}
        self.flops_seen = set()

    def next_stops(self, module, bit, parity):
        """Follow a net through buffers and inverters to the scan inputs, instance pins and ports it reaches."""
        stops = []
        pending = [(bit, parity)]
        visited = set()
        while pending:
            bit, parity = pending.pop()
            if bit in visited or isinstance(bit, str):
                continue
            visited.add(bit)
            for port, index in module.output_bits.get(bit, []):
                if port == "scan_out":
                    stops.append(("port", port, index, parity))
            for cell_name, pin, index in module.loads.get(bit, []):
                cell = module.cells[cell_name]
                kind = cell["type"]
                if self.is_block(kind):
                    if self.leads_to_scan(kind, pin, index):
                        stops.append(("instance", cell_name, pin, index, parity))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    stops.append(("flop", cell_name, parity))
                elif PASS_THROUGH.match(kind) or INVERTING.match(kind):
                    invert = 1 if INVERTING.match(kind) else 0
                    for out_pin, direction in cell["port_directions"].items():
                        if direction == "output":
                            for out_bit in cell["connections"][out_pin]:
                                pending.append((out_bit, parity ^ invert))
        return stops

    def is_block(self, kind):
        return kind in self.modules and bool(self.modules[kind].cells)

    def leads_to_scan(self, module_name, port, index):
        """Tell whether an input port bit of a block feeds a scan input inside it."""
        key = (module_name, port, index)
        if key not in self.leads:
            module = self.modules[module_name]
            self.leads[key] = bool(self.next_stops(module, module.port_bit(port, index), 0))
        return self.leads[key]

    def segment(self, module_name, port, index, path):
        """Trace one chain from an input port bit of a module to the scan output that it reaches."""
        module = self.modules[module_name]
        bit = module.port_bit(port, index)
        parity = 0
        length = 0
        parts = []
        while True:
            stops = self.next_stops(module, bit, parity)
            if len(stops) != 1:
                names = ", ".join(str(stop[1]) + ("/" + str(stop[2]) if stop[0] == "instance" else "")
                                  for stop in stops[:4])
                raise TraceError(f"{path}{port}[{index}] reaches {len(stops)} scan inputs after {length} flops"
                                 + (f" ({names})" if names else ""))
            stop = stops[0]
            if stop[0] == "port":
                _, out_port, out_index, parity = stop
                break
            if stop[0] == "flop":
                _, cell_name, parity = stop
                flop_key = (path, cell_name)
                if flop_key in self.flops_seen:
                    raise TraceError(f"{path}{cell_name} is reached twice")
                self.flops_seen.add(flop_key)
                cell = module.cells[cell_name]
                length += 1
                if "QN" in cell["connections"]:
                    bit = cell["connections"]["QN"][0]
                    parity ^= 1
                else:
                    bit = cell["connections"]["Q"][0]
                continue
            _, cell_name, pin, pin_index, parity = stop
            cell = module.cells[cell_name]
            inner = self.segment(cell["type"], pin, pin_index, f"{path}{cell_name}/")
            inner_length, inner_parity, inner_port, inner_index, _ = inner
            length += inner_length
            parity ^= inner_parity
            parts.append((cell_name, pin, pin_index, inner_length))
            bit = cell["connections"][inner_port][inner_index]
        return length, parity, out_port, out_index, parts

    def unchained(self, module_name, path=""):
        """Count the scan flops that no traced chain passed through."""
        count = 0
        for cell_name, cell in self.modules[module_name].cells.items():
            kind = cell["type"]
            if self.is_block(kind):
                count += self.unchained(kind, f"{path}{cell_name}/")
            elif SCAN_FLOP.match(kind) and (path, cell_name) not in self.flops_seen:
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="netlist written by yosys write_json")
    parser.add_argument("top", help="top module")
    parser.add_argument("--plusargs", help="file for the simulation's expected lengths")
    parser.add_argument("--icg-models", help="file for the clock-gate models that Liberty does not give")
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)
    tracer = Tracer(design)
    if args.top not in tracer.modules:
        print(f"trace: FAIL, no module {args.top} in {args.json}")
        return 1
    top = tracer.modules[args.top]
    chains = len(top.ports.get("scan_in", {}).get("bits", []))
    if chains == 0 or chains != len(top.ports.get("scan_out", {}).get("bits", [])):
        print(f"trace: FAIL, {args.top} has no matching scan_in and scan_out ports")
        return 1

    # Trace each chain from scan_in[i]
    failures = 0
    plusargs = [f"+chains={chains}"]
    for chain in range(chains):
        try:
            length, parity, port, index, parts = tracer.segment(args.top, "scan_in", chain, "")
        except TraceError as error:
            print(f"trace: chain {chain}: {error}")
            failures += 1
            continue
        if (port, index) != ("scan_out", chain):
            print(f"trace: chain {chain} ends at {port}[{index}], not scan_out[{chain}]")
            failures += 1
            continue
        own = length - sum(part[3] for part in parts)
        detail = "".join(f", {name}/{pin}[{pin_index}] {inner}" for name, pin, pin_index, inner in parts)
        print(f"trace: chain {chain}: {length} flops ({own} own{detail}), "
              f"{'inverting' if parity else 'not inverting'}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]

    # Every scan flop must be on a chain
    left = tracer.unchained(args.top)
    print(f"trace: {len(tracer.flops_seen)} scan flops on chains, {left} on none")
    if left:
        failures += 1

    # Write the simulation's expectations and the clock-gate models
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    if args.icg_models:
        gates = sorted({cell["type"] for module in tracer.modules.values() for cell in module.cells.values()
                        if CLOCK_GATE.match(cell["type"]) and not tracer.is_block(cell["type"])})
        with open(args.icg_models, "w") as handle:
            handle.write("// Clock gate cells\n")
            for gate in gates:
                handle.write(ICG_MODEL.format(name=gate))
        print(f"trace: clock-gate models for {', '.join(gates) or 'no cell'}")

    if failures:
        print(f"trace: FAIL, {failures} problems")
        return 1
    print(f"trace: {chains} chains traced")
    return 0


# The kit's clock gate: the enable is latched while CLK is low
ICG_MODEL = """
module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

if __name__ == "__main__":
    sys.exit(main())
