import re

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL|ASYNC)")
CHAINS = 16
LITE_CHAIN = 15


class ChainTracer:
    """Follows scan chains through a netlist by connectivity alone, through the buffers and inverters that repair adds."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers, self.loads, self.port_nets = netlist.connectivity(directions)
        self.problems = []

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        return self.netlist.canonical(bits[0]) if bits else None

    def scan_ends(self, start):
        """Every scan input and scan_out bit that a net reaches, with the inversions on the way."""
        ends = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop(0)
            for port, direction in self.port_nets.get(net, []):
                if direction == "output" and port.startswith("scan_out["):
                    ends.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if pin == "SI" and SCAN_FLOP.match(cell):
                    ends.append(("flop", instance, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = self.net(instance, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(cell))))
        return ends

    def source_port(self, net, through_gates):
        """The input port that drives a net through buffers, inverters and (for clocks) clock gates."""
        inversions = 0
        for _ in range(1000):
            for port, direction in self.port_nets.get(net, []):
                if direction == "input":
                    return port, inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions
            instance, pin = drivers[0]
            cell = self.cell(instance)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.net(instance, "A")
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.net(instance, "CLK")
            else:
                return None, inversions
            if net is None:
                return None, inversions
        return None, inversions

    def trace(self, chain):
        """Length, inversion parity at scan_out and clock ports of one chain, from scan_in to scan_out."""
        net = self.netlist.canonical(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        clocks = set()
        on_chain = set()
        where = "scan_in"
        while True:
            ends = self.scan_ends(net)
            if not ends:
                self.problems.append(f"chain {chain}: broken after {where}; its output reaches no scan input and no scan_out")
                return None
            if len(ends) > 1:
                listed = ", ".join(end[1] for end in ends[:4])
                self.problems.append(f"chain {chain}: forks after {where} into {listed}")
                return None
            kind, found, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                if found != f"scan_out[{chain}]":
                    self.problems.append(f"chain {chain}: ends at {found}")
                    return None
                break
            if found in on_chain:
                self.problems.append(f"chain {chain}: loops back to {found}")
                return None
            on_chain.add(found)
            flops.append(found)
            inversions += 1
            clock, clock_inversions = self.source_port(self.net(found, "CLK"), through_gates=True)
            clocks.add(clock if clock_inversions % 2 == 0 else f"inverted {clock}")
            where = found
            net = self.net(found, "QN")
            if net is None:
                self.problems.append(f"chain {chain}: {found} has no QN net")
                return None
        return {"chain": chain, "length": len(flops), "parity": inversions % 2, "clocks": sorted(map(str, clocks)),
                "flops": flops}

    def unused_spare(self, instance):
        """A spare flop that no ECO has used yet: the flow's spare cells, whose QN drives nothing."""
        if not instance.startswith("spare_"):
            return False
        net = self.net(instance, "QN")
        return net is None or not self.loads.get(net)

    def check(self):
        """Traces every chain and checks the chain set as a whole; problems collects every fault found."""
        chains = [self.trace(chain) for chain in range(CHAINS)]

        # EVERY FLOP ON ONE CHAIN
        # Unused spare flops stand outside the chains until an ECO wires one in; then it must join.
        spares = {name for name, (cell, _) in self.netlist.instances.items()
                  if SCAN_FLOP.match(cell) and self.unused_spare(name)}
        self.spare_count = len(spares)
        scan_flops = {name for name, (cell, _) in self.netlist.instances.items() if SCAN_FLOP.match(cell)} - spares
        placed = [flop for chain in chains if chain for flop in chain["flops"]]
        if len(placed) != len(set(placed)):
            self.problems.append(f"{len(placed) - len(set(placed))} scan flops sit on two chains")
        missing = sorted(scan_flops - set(placed))
        if missing and all(chains):
            self.problems.append(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, for example {missing[0]}")
        plain = sorted(name for name, (cell, _) in self.netlist.instances.items() if PLAIN_SEQUENTIAL.match(cell))
        if plain:
            self.problems.append(f"{len(plain)} flops or latches without scan, for example {plain[0]}")

        # SCAN ENABLE
        loose = []
        for name, (cell, _) in sorted(self.netlist.instances.items()):
            if name in spares:
                continue
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                port, inversions = self.source_port(self.net(name, "SE"), through_gates=False)
                if port != "scan_en" or inversions % 2:
                    loose.append(name)
        if loose:
            self.problems.append(f"{len(loose)} scan flops and clock gates have SE off scan_en, for example {loose[0]}")

        # CLOCKS AND BALANCE
        for chain in filter(None, chains):
            clock = "lite_clk" if chain["chain"] == LITE_CHAIN else "clk"
            if chain["clocks"] != [clock]:
                self.problems.append(f"chain {chain['chain']}: flops on {', '.join(chain['clocks'])}, expected only {clock}")
        core_lengths = [chain["length"] for chain in chains[:LITE_CHAIN] if chain]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            self.problems.append(f"clk chains not balanced: lengths {core_lengths}")
        return chains, len(scan_flops)
