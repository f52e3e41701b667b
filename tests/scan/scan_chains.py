#!/usr/bin/env python3
"""Scan chains of a gate netlist: trace them with the placement copies beside them, or write a netlist with one
chain broken."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}

# Cells that a chain may pass: kind, input, output, whether it inverts
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), "buffer", "A", "X", False),
    (re.compile(r"sg13g2_inv_\w+$"), "buffer", "A", "Y", True),
    (re.compile(r"sg13g2_dl\w*$"), "latch", "D", "Q", False),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")

# Placement copies of a register (flow/clone.tcl): name, and the pins that take the original's signals
CLONE_NAME = re.compile(r"(.+)_clone\d+$")
CLONE_PINS = ("SCE", "D", "CLK", "RESET_B")


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.instances = {}   # instance: (master, {pin: net})
        self.loads = {}       # net: [(instance, pin)]
        self.ports = {}       # port bit: direction; after resolve(), net: [(port bit, direction)]
        self.alias = {}       # net: net, from assign statements
        self.drivers = {}     # net: (input net, inverts) of the buffer or inverter that drives it
        self.flop_outputs = {}  # net: (scan flop, output pin) that drives it
        self.module = None
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "module":
                if self.module is not None:
                    raise TraceError("more than one module in the netlist")
                self.module = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                position += 1
            elif word in KEYWORDS:
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if word in ("input", "output"):
                        if width:
                            low, high = sorted(width)
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = self.net_name(tokens[position + 1:equal])
                right = self.net_name(tokens[equal + 1:end])
                self.alias[left] = right
                position = end + 1
            else:
                position = self.parse_instance(tokens, position)

    @staticmethod
    def net_name(expression):
        if len(expression) == 1:
            return expression[0]
        if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
            return f"{expression[0]}[{expression[2]}]"
        raise TraceError(f"unparsed net expression {' '.join(expression)}")

    def parse_instance(self, tokens, position):
        master, name = tokens[position], tokens[position + 1]
        if tokens[position + 2] != "(":
            raise TraceError(f"unparsed statement at {master} {name}")
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise TraceError(f"unparsed connection of {name} near {' '.join(tokens[position:position + 5])}")
            pin = tokens[position + 1]
            end = position + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            expression = tokens[position + 3:end - 1]
            if expression[:1] == ["{"] and expression[-1:] == ["}"]:
                # Bus pin (SRAM): one entry a bit, most significant first
                parts = " ".join(expression[1:-1]).split(" , ")
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = self.net_name(part.split())
            elif expression:
                pins[pin] = self.net_name(expression)
            position = end
        if tokens[position + 1] != ";":
            raise TraceError(f"unparsed end of instance {name}")
        self.instances[name] = (master, pins)
        return position + 2

    def resolve(self):
        def root(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = root(net)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))
        for name, (master, pins) in self.instances.items():
            cell = pass_cell(master)
            if cell and cell[0] == "buffer" and cell[1] in pins and cell[2] in pins:
                if pins[cell[2]] in self.drivers:
                    raise TraceError(f"net {pins[cell[2]]} has more than one buffer driving it")
                self.drivers[pins[cell[2]]] = (pins[cell[1]], cell[3])
            if is_scan_flop(master):
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        self.flop_outputs[pins[pin]] = (name, pin)
        ports = {}
        for port, direction in self.ports.items():
            ports.setdefault(root(port), []).append((port, direction))
        self.ports = ports


def is_scan_flop(master):
    return SCAN_FLOP.match(master) is not None


def pass_cell(master):
    for pattern, *cell in PASS_CELLS:
        if pattern.match(master):
            return cell
    return None


def copy_original(name):
    match = CLONE_NAME.match(name)
    return match.group(1) if match else None


def master_family(master):
    """Cell without its drive strength: placement may resize an original or a copy."""
    return re.sub(r"_\d+$", "", master)


def signal_source(netlist, net):
    """Net and polarity of a signal ahead of its buffers and inverters, with a placement copy's output taken as
    its original's. That holds because every copy is checked against its original where its chain is traced,
    and the trace fails on a copy that is on no chain."""
    invert = False
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"buffer loop through net {net}")
        seen.add(net)
        if net in netlist.drivers:
            net, inverts = netlist.drivers[net]
            invert ^= inverts
            continue
        flop, pin = netlist.flop_outputs.get(net, (None, None))
        original = copy_original(flop) if flop else None
        if original in netlist.instances and pin in netlist.instances[original][1]:
            net = netlist.instances[original][1][pin]
            continue
        return net, invert


def chain_elements(netlist, net, invert):
    """Chain elements that a net feeds, through buffers and inverters: scan_out ports, SCD pins, latches."""
    found = []
    stack = [(net, invert, 0)]
    while stack:
        net, invert, depth = stack.pop()
        if depth > 64:
            raise TraceError(f"more than 64 buffers after net {net}")
        for port, direction in netlist.ports.get(net, []):
            if direction == "output" and port.startswith("scan_out["):
                found.append(("port", port, invert, depth))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if is_scan_flop(master):
                if pin == "SCD":
                    found.append(("flop", name, invert, depth))
                continue
            cell = pass_cell(master)
            if not cell or pin != cell[1]:
                continue
            kind, _, output_pin, inverts = cell
            if kind == "latch":
                found.append(("latch", name, invert, depth))
            elif output_pin in pins:
                stack.append((pins[output_pin], invert ^ inverts, depth + 1))
    return found


def check_copy(netlist, original, copy):
    """A copy shifts beside its original: same cell, same signals on SCE, D, clock and reset, and SCD from the
    same stage with the same polarity (next_stage finds it there). What its Q feeds, next_stage checks."""
    master, pins = netlist.instances[original[1]]
    copy_master, copy_pins = netlist.instances[copy[1]]
    if master_family(copy_master) != master_family(master):
        raise TraceError(f"copy {copy[1]} is a {copy_master}, its original a {master}")
    if copy[2] != original[2]:
        raise TraceError(f"copy {copy[1]} takes its SCD inverted from its original's")
    for pin in CLONE_PINS:
        if pin not in pins or pin not in copy_pins:
            raise TraceError(f"pin {pin} of copy {copy[1]} or of its original is unconnected")
        source = signal_source(netlist, pins[pin])
        copy_source = signal_source(netlist, copy_pins[pin])
        if copy_source != source:
            raise TraceError(f"copy {copy[1]} has {pin} from net {copy_source[0]}{' inverted' * copy_source[1]}, "
                             f"its original from net {source[0]}{' inverted' * source[1]}")


def stage_outputs(netlist, name, invert):
    """Output nets of a register, each with the polarity of the chain's data on it."""
    pins = netlist.instances[name][1]
    return [(pins[pin], invert ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]


def next_stage(netlist, outputs):
    """Find the one chain element that a stage's outputs feed, and the placement copies of that register
    beside it. The outputs are those of the stage's register and of its copies, which hold the register's
    value in both modes: the next register's SCD, or a copy's, may hang on either. Anything else they feed
    is a second chain element, and fails."""
    found = []
    for net, invert in outputs:
        found += chain_elements(netlist, net, invert)
    names = {name for kind, name, _, _ in found if kind == "flop"}
    copies = [entry for entry in found if entry[0] == "flop" and copy_original(entry[1]) in names]
    stages = [entry for entry in found if entry not in copies]
    if len(stages) != 1 or (copies and stages[0][0] != "flop") \
            or any(copy_original(copy[1]) != stages[0][1] for copy in copies):
        what = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
        raise TraceError(f"net {outputs[0][0]} and its stage's copies feed {len(found)} chain elements ({what})")
    for copy in copies:
        check_copy(netlist, stages[0], copy)
    return stages[0], [copy[1] for copy in copies]


def trace(netlist, chain):
    """Follow scan_in[chain] to a scan_out port: flops, lock-up latches, buffers passed, inversion, and the
    placement copies, each with the position of its original."""
    start = f"scan_in[{chain}]"
    nets = [net for net, ports in netlist.ports.items() if (start, "input") in ports]
    if len(nets) != 1:
        raise TraceError(f"no net on port {start}")
    outputs = [(nets[0], False)]
    flops, latches, copies = [], [], []
    buffers = 0
    seen = set()
    while True:
        (kind, name, invert, passed), stage_copies = next_stage(netlist, outputs)
        buffers += passed
        copies += [(len(flops), copy) for copy in stage_copies]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"scan_in[{chain}] reaches {name}")
            return flops, latches, buffers, invert, copies
        if name in seen:
            raise TraceError(f"loop through {name}")
        seen.add(name)
        master, pins = netlist.instances[name]
        if kind == "flop":
            flops.append(name)
            outputs = stage_outputs(netlist, name, invert)
            if not outputs:
                raise TraceError(f"flop {name} has no output connected")
            for copy in stage_copies:
                outputs += stage_outputs(netlist, copy, invert)
        else:
            latches.append(name)
            if "Q" not in pins:
                raise TraceError(f"latch {name} has no output connected")
            outputs = [(pins["Q"], invert)]


def read_report(path):
    """Chain lengths and lock-up latch count from the scan stage's chain report."""
    lengths, latches = {}, None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"chain (\d+): (\d+) registers", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
            elif re.match(r"lockup_latches (\d+)$", line):
                latches = int(line.split()[1])
            elif line and not line.startswith("#"):
                raise TraceError(f"{path}: unparsed line: {line}")
    if not lengths or latches is None:
        raise TraceError(f"{path}: no chains or no lock-up latch count")
    return lengths, latches


def command_trace(arguments):
    print(f"scan_chains: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    netlist.resolve()
    chains = sorted(int(port[8:-1]) for ports in netlist.ports.values()
                    for port, direction in ports if port.startswith("scan_in["))
    print(f"scan_chains: {len(netlist.instances)} instances, {len(chains)} scan inputs", flush=True)
    report = read_report(arguments.report) if arguments.report else None

    failed = []
    plusargs = []
    on_chain = {}
    beside_chain = {}
    latch_count = 0
    for chain in chains:
        try:
            flops, latches, buffers, invert, copies = trace(netlist, chain)
            for flop in flops + [copy for _, copy in copies]:
                if flop in on_chain or flop in beside_chain:
                    raise TraceError(f"flop {flop} is also on chain {on_chain.get(flop, beside_chain.get(flop))}")
            for flop in flops:
                on_chain[flop] = chain
            for _, copy in copies:
                beside_chain[copy] = chain
            if report and report[0].get(chain) != len(flops):
                raise TraceError(f"{len(flops)} flops traced, the chain report says {report[0].get(chain)}")
        except TraceError as error:
            print(f"chain {chain} length -: FAIL ({error})")
            failed.append(chain)
            continue
        latch_count += len(latches)
        polarity = "inverting" if invert else "non-inverting"
        print(f"chain {chain} traced: {len(flops)} flops, {len(copies)} placement copies beside them, "
              f"{len(latches)} lock-up latches, {buffers} buffers, {polarity}")
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={int(invert)}"]

    # Whole netlist: every scan flop on exactly one chain, lock-up latches as reported
    problems = []
    scan_flops = [name for name, (master, _) in netlist.instances.items() if is_scan_flop(master)]
    missing = [name for name in scan_flops if name not in on_chain and name not in beside_chain]
    plain_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("sg13g2_df")]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(on_chain)} on traced chains, "
          f"{len(beside_chain)} placement copies beside them, {latch_count} lock-up latches")
    if not chains:
        problems.append("the netlist has no scan_in port")
    if missing and not failed:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    if report and set(report[0]) != set(chains):
        problems.append(f"the chain report lists chains {sorted(report[0])}, the netlist has {chains}")
    if report and latch_count != report[1] and not failed:
        problems.append(f"{latch_count} lock-up latches traced, the chain report says {report[1]}")
    for problem in problems:
        print(f"scan_chains: FAIL: {problem}")
    if failed or problems:
        print(f"scan_chains: {len(chains) - len(failed)} passed, {len(failed)} failed")
        return 1
    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join([f"+chains={len(chains)}"] + plusargs) + "\n")
    return 0


def connect_pin(text, instance, pin, value):
    """Netlist text with one pin of one instance connected to another net or a constant."""
    pattern = re.compile(r"(\s" + re.escape(instance) + r"(?=[\s(])[^;]*?\." + pin + r"\()([^)]*)(\))")
    text, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text, count=1)
    if count != 1:
        raise TraceError(f"pin {pin} of {instance} not found in the netlist text")
    return text


def pin_text(text, instance, pin):
    """Net of one pin of one instance as the netlist text writes it."""
    match = re.search(r"\s" + re.escape(instance) + r"(?=[\s(])[^;]*?\." + pin + r"\(([^)]*)\)", text)
    if not match:
        raise TraceError(f"pin {pin} of {instance} not found in the netlist text")
    return match.group(1)


def command_break(arguments):
    """Copy the netlist with one scan flop's SCE or SCD pin tied low, one placement copy's SCE moved to its D net,
    or a stage skipped through a placement copy's Q."""
    netlist = Netlist(arguments.netlist)
    netlist.resolve()
    try:
        flops, _, _, _, copies = trace(netlist, arguments.chain)
    except TraceError as error:
        raise TraceError(f"chain {arguments.chain}: {error}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "clone":
        # Take the first copy at or after the position, else the chain's first
        if not copies:
            raise TraceError(f"chain {arguments.chain} has no placement copy")
        later = [entry for entry in copies if entry[0] >= arguments.position]
        position, victim = (later or copies)[0]
        net = pin_text(text, victim, "D").strip()
        print(f"scan_chains: moving SCE of {victim}, copy of chain {arguments.chain} flop {position} "
              f"({flops[position]}), to its D net {net}")
        text = connect_pin(text, victim, "SCE", pin_text(text, victim, "D"))
    elif arguments.mode == "feed":
        # A copy's output may feed only the next stage: hang the SCD of the flop two stages on from the
        # copy's original on the copy's Q, which skips a stage
        later = [entry for entry in copies if arguments.position <= entry[0] < len(flops) - 2]
        position, victim = (later or [entry for entry in copies if entry[0] < len(flops) - 2] or [(None, None)])[0]
        if victim is None:
            raise TraceError(f"chain {arguments.chain} has no placement copy two stages before its end")
        target = flops[position + 2]
        print(f"scan_chains: moving SCD of chain {arguments.chain} flop {position + 2} ({target}) to the Q of "
              f"{victim}, copy of flop {position} ({flops[position]})")
        text = connect_pin(text, target, "SCD", pin_text(text, victim, "Q"))
    else:
        victim = flops[arguments.position]
        pin = arguments.mode.upper()
        print(f"scan_chains: tying {pin} of chain {arguments.chain} flop {arguments.position} ({victim}) low")
        text = connect_pin(text, victim, pin, "1'b0")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: broken netlist {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace", help="trace every chain, write the bench's plusargs")
    tracer.add_argument("netlist")
    tracer.add_argument("plusargs")
    tracer.add_argument("--report", help="chain report of the scan stage, to compare lengths with")
    breaker = commands.add_parser("break", help="write a copy with one chain broken")
    breaker.add_argument("netlist")
    breaker.add_argument("output")
    breaker.add_argument("--mode", choices=["sce", "scd", "clone", "feed"], default="sce",
                         help="tie a flop's SCE or SCD low, move a placement copy's SCE to its D net, or hang "
                              "the SCD of the flop two stages on from a copy's original on the copy's Q")
    breaker.add_argument("--chain", type=int, default=3)
    breaker.add_argument("--position", type=int, default=1000)
    arguments = parser.parse_args()
    try:
        return command_trace(arguments) if arguments.command == "trace" else command_break(arguments)
    except (TraceError, OSError, ValueError, IndexError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
