#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# CHAINS
CORE_CHAINS = 8
CHAINS = 9
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FOLLOWERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")

# NETLIST
TOKEN = re.compile(
    r"\\(?P<escaped>\S+)\s"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.=:])"
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


# LEF
def pin_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, text):
        self.instances = {}                       # name -> (master, {pin: net})
        self.assigns = []                         # (left net, right net)
        tokens = []
        for match in TOKEN.finditer(COMMENTS.sub(" ", text)):
            kind = match.lastgroup
            tokens.append((kind, match.group(kind)))
        self.tokens = tokens
        self.position = 0
        self.parse()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] not in (";", None):
            pass

    def expression(self):
        # a concatenation or an empty connection gives None
        kind, value = self.peek()
        if value == "{":
            depth = 0
            while True:
                value = self.take()[1]
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                    if depth == 0:
                        return None
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                select = []
                self.take()
                while self.peek()[1] != "]":
                    select.append(self.take()[1])
                self.take()
                return f"{value}[{''.join(select)}]"
            return value
        if kind in ("constant", "number"):
            self.take()
            return "'" + value
        return None

    def parse(self):
        while self.position < len(self.tokens):
            kind, value = self.peek()
            if value in ("module", "endmodule"):
                if value == "module":
                    self.skip_statement()
                else:
                    self.take()
            elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.skip_statement()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take()
                right = self.expression()
                self.skip_statement()
                if left is not None and right is not None:
                    self.assigns.append((left, right))
            elif kind in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                master = self.take()[1]
                name = self.take()[1]
                self.take()
                pins = {}
                while self.peek()[1] == ".":
                    self.take()
                    pin = self.take()[1]
                    self.take()
                    net = self.expression() if self.peek()[1] != ")" else None
                    self.take()
                    pins[pin] = net
                    if self.peek()[1] == ",":
                        self.take()
                self.skip_statement()
                self.instances[name] = (master, pins)
            else:
                raise SyntaxError(f"unexpected {value!r} near token {self.position}")


# TRACING
# A chain runs from scan_in[i] through scan flops (SCD to Q), with any buffers, delay cells
# or inverters between them, to scan_out[i].
class Chains:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.loads = defaultdict(list)            # net -> [(instance, pin)]
        self.output_pins = outputs
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is not None and pin not in outputs.get(master, ()):
                    self.loads[net].append((name, pin))
        for left, right in netlist.assigns:
            self.loads[right].append((None, left))
        self.flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}

    def next_stops(self, net, polarity, end):
        stops = []
        pending = [(net, polarity)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                stops.append(("end", end, polarity))
            for instance, pin in self.loads.get(net, ()):
                if instance is None:
                    pending.append((pin, polarity))
                    continue
                master, pins = self.netlist.instances[instance]
                if instance in self.flops and pin == "SCD":
                    stops.append(("flop", instance, polarity))
                elif FOLLOWERS.match(master) or INVERTERS.match(master):
                    flip = polarity ^ bool(INVERTERS.match(master))
                    for output in self.output_pins.get(master, ()):
                        if pins.get(output):
                            pending.append((pins[output], flip))
        return stops

    def trace(self, index):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        chain = []
        net, polarity = start, False
        while True:
            stops = self.next_stops(net, polarity, end)
            where = f"after {chain[-1]}" if chain else f"from {start}"
            if not stops:
                return chain, polarity, f"chain {index} ends {where}, flop {len(chain)}, short of {end}"
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:3])
                return chain, polarity, f"chain {index} branches {where} to {names}"
            kind, name, polarity = stops[0]
            if kind == "end":
                return chain, polarity, None
            if name in chain:
                return chain, polarity, f"chain {index} loops at {name}"
            chain.append(name)
            pins = self.netlist.instances[name][1]
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net, polarity = pins["Q_N"], not polarity
            else:
                return chain, polarity, f"chain {index}: {name} drives nothing"


# STITCH REPORT AND CUT
def stitch_lengths(report):
    lengths = None
    for line in Path(report).read_text(errors="replace").splitlines():
        match = re.match(r"SCAN chains((?:\s+\d+)+)\s*$", line.strip())
        if match:
            lengths = [int(word) for word in match.group(1).split()]
    return lengths


def cut_copy(text, flop, destination):
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else flop
    start = text.find(escaped)
    if start < 0:
        raise SystemExit(f"scan chains: {flop} not found for the cut")
    pin = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    match = pin.search(text, start)
    if not match or text.find(";", start) < match.start():
        raise SystemExit(f"scan chains: {flop} has no SCD connection to cut")
    destination.write_text(text[:match.start()] + ".SCD(1'b0)" + text[match.end():])


def judge(netlist_path, lef_files, report):
    text = Path(netlist_path).read_text()
    netlist = Netlist(text)
    chains = Chains(netlist, pin_directions(lef_files))
    errors = []
    traced = []
    for index in range(CHAINS):
        flops, inverted, error = chains.trace(index)
        traced.append((flops, inverted, error))
        if error:
            errors.append(error)

    # every scan flop on exactly one chain
    placed = defaultdict(int)
    for flops, _, _ in traced:
        for flop in flops:
            placed[flop] += 1
    twice = [flop for flop, count in placed.items() if count > 1]
    off_chain = sorted(chains.flops - set(placed))
    if twice:
        errors.append(f"{len(twice)} flops on two chains, e.g. {twice[0]}")
    if off_chain and not errors:
        errors.append(f"{len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")

    lengths = [len(flops) for flops, _, _ in traced]
    expected = lengths
    if report:
        reported = stitch_lengths(report)
        if reported is None or len(reported) != CHAINS:
            errors.append(f"no line 'SCAN chains' with {CHAINS} lengths in {report}")
        else:
            expected = reported
            for index, (have, want) in enumerate(zip(lengths, reported)):
                if have != want and not traced[index][2]:
                    errors.append(f"chain {index} has {have} flops, the stitch report {want}")
    core = expected[:CORE_CHAINS]
    if max(core) - min(core) > 1:
        errors.append(f"clk_core chains differ in length: {min(core)} to {max(core)}")
    return text, traced, lengths, expected, errors, len(chains.flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--report", help="stitch log with the line 'SCAN chains N ...'")
    parser.add_argument("--out", required=True, help="folder for the plusargs and the netlist copy")
    parser.add_argument("--cut", type=int, help="open this chain halfway, in a copy of the netlist")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    text, traced, lengths, expected, errors, flops = judge(netlist, args.lef, args.report)

    if args.cut is not None:
        chain = traced[args.cut][0]
        if not chain:
            raise SystemExit(f"scan chains: chain {args.cut} has no flops to cut")
        victim = chain[len(chain) // 2]
        netlist = out / "netlist.v"
        cut_copy(text, victim, netlist)
        print(f"scan chains: chain {args.cut} opened at {victim}, flop {len(chain) // 2 + 1} of {len(chain)}")
        text, traced, lengths, expected, errors, flops = judge(netlist, args.lef, args.report)

    print(f"scan chains: {flops} scan flops, traced lengths {' '.join(map(str, lengths))}")
    for error in errors:
        print(f"scan chains: {error}")

    # Chains that could not be traced are simulated with the reported length, so the flush
    # shows what a tester would see.
    plusargs = [f"+netlist_flops={flops}"]
    for index, (_, inverted, _) in enumerate(traced):
        plusargs.append(f"+length{index}={expected[index]}")
        plusargs.append(f"+invert{index}={int(inverted)}")
    (out / "plusargs.f").write_text("\n".join(plusargs) + "\n")
    (out / "netlist.f").write_text(f"{netlist}\n")
    (out / "trace.status").write_text("fail\n" if errors else "pass\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
