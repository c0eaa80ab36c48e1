#!/usr/bin/env python3
"""Switch tile cycle model"""

import argparse
import multiprocessing
import random
import statistics
import sys
import time
from collections import deque

PORTS = 8
NUM_VC = 6
ENTRIES_PER_VC = 5
REQUESTERS = PORTS + 1
AGENT = PORTS
MGMT_ID_RESET = 0xFFF

DOWN_PORTS = range(0, 6)
UP_PORTS = (6, 7)
UP, DOWN = 0, 1
DROP = -1

# Two-sided Student t quantiles at 95 % for 1 to 30 degrees of freedom
T_975 = (12.706, 4.303, 3.182, 2.776, 2.571, 2.447, 2.365, 2.306, 2.262, 2.228,
         2.201, 2.179, 2.160, 2.145, 2.131, 2.120, 2.110, 2.101, 2.093, 2.086,
         2.080, 2.074, 2.069, 2.064, 2.060, 2.056, 2.052, 2.048, 2.045, 2.042)


class Flit:
    __slots__ = ("head", "tail", "vc", "dpid", "spid", "born", "output",
                 "out_vc", "packet")

    def __init__(self, head, tail, vc, dpid, spid, born, packet):
        self.head = head
        self.tail = tail
        self.vc = vc
        self.dpid = dpid
        self.spid = spid
        self.born = born
        self.packet = packet
        self.output = None
        self.out_vc = None


class Tables:
    def __init__(self):
        self.mgmt_id = MGMT_ID_RESET
        self.down_range = [None] * PORTS
        self.up_entry = [None] * 8

    def route(self, flit, arrival):
        """Return (output, output VC), with output DROP or AGENT."""
        klass, phase = flit.vc // 2, flit.vc % 2

        # management request
        if flit.dpid == self.mgmt_id:
            if flit.head and flit.tail and klass == 0:
                return AGENT, None
            return DROP, None

        # lowest enabled down range
        for port in range(PORTS):
            limits = self.down_range[port]
            if limits and limits[0] <= flit.dpid <= limits[1]:
                if port == arrival:
                    return DROP, None
                return port, klass * 2 + DOWN

        # up table by hash
        if phase == UP:
            entry = self.up_entry[up_hash(flit.dpid, flit.spid)]
            if entry is None or self.down_range[entry] or entry == arrival:
                return DROP, None
            return entry, klass * 2 + UP

        return DROP, None


def up_hash(dpid, spid):
    value = 0
    for shift in (0, 3, 6, 9):
        value ^= (dpid >> shift) & 7
        value ^= (spid >> shift) & 7
    return value


def round_robin(requests, pointer, size):
    for step in range(size):
        index = (pointer + step) % size
        if requests[index]:
            return index
    return None


class Tile:
    def __init__(self, tables, input_pointer="used", iterations=1, allocator="separable",
                 class_rule="round_robin"):
        self.tables = tables
        self.class_rule = class_rule
        self.input_pointer = input_pointer
        self.iterations = iterations
        self.allocator = allocator
        self.census = dict.fromkeys(("empty", "vc busy", "no credit", "lost", "granted"), 0)

        # input units
        self.ir_flit = [None] * PORTS
        self.ir_credit = [None] * PORTS
        self.buffer = [[deque() for _ in range(NUM_VC)] for _ in range(PORTS)]
        self.held = [[None] * NUM_VC for _ in range(PORTS)]
        self.input_rr = [0] * PORTS

        # outputs
        self.counter = [[ENTRIES_PER_VC] * NUM_VC for _ in range(PORTS)]
        self.free = [[True] * NUM_VC for _ in range(PORTS)]
        self.output_rr = [0] * PORTS

        # registered stages behind the grant
        self.read_stage = [None] * PORTS
        self.crossbar_stage = [None] * PORTS
        self.flit_out = [None] * PORTS
        self.credit_out = [None] * PORTS

        self.drop_count = 0
        self.credit_errors = 0
        self.input_errors = 0
        self.violations = []

    def ready(self, port, vc):
        """Return the request of one input VC: output, DROP, or None."""
        queue = self.buffer[port][vc]
        if not queue:
            return None
        flit = queue[0]
        held = self.held[port][vc]
        if held is not None:
            output, out_vc = held
            if output == DROP:
                return DROP
            return output if self.counter[output][out_vc] > 0 else None
        if flit.output == DROP:
            return DROP
        if flit.output == AGENT:
            return None
        if self.free[flit.output][flit.out_vc] and self.counter[flit.output][flit.out_vc] > 0:
            return flit.output
        return None

    def blocked(self, port):
        """Name why an input with no ready VC is idle."""
        reason = "empty"
        for vc in range(NUM_VC):
            queue = self.buffer[port][vc]
            if not queue:
                continue
            held = self.held[port][vc]
            if held is None and queue[0].output not in (DROP, AGENT):
                if not self.free[queue[0].output][queue[0].out_vc]:
                    reason = "vc busy"
                    continue
            return "no credit"
        return reason

    def allocate(self):
        """One allocation cycle on registered state; return the grants."""
        requests = [[self.ready(port, vc) for vc in range(NUM_VC)]
                    for port in range(PORTS)]

        # mask the request class behind a ready response-class VC (class priority)
        if self.class_rule == "priority":
            for port in range(PORTS):
                if requests[port][2] is not None or requests[port][3] is not None:
                    requests[port][0] = None
                    requests[port][1] = None
        if self.allocator == "maximum":
            grants = self.maximum(requests)
        else:
            grants = self.separable(requests)

        # classify every input for the census
        granted = {port for port, _, _ in grants}
        for port in range(PORTS):
            if port in granted:
                self.census["granted"] += 1
            elif any(request is not None for request in requests[port]):
                self.census["lost"] += 1
            else:
                self.census[self.blocked(port)] += 1
        return grants

    def maximum(self, requests):
        """Largest matching of inputs to outputs, as a bound for any allocator."""
        grants = []
        wants = [set() for _ in range(PORTS)]
        for port in range(PORTS):
            vc = round_robin([request == DROP for request in requests[port]], 0, NUM_VC)
            if vc is not None:
                grants.append((port, vc, DROP))
                continue
            wants[port] = {request for request in requests[port] if request is not None}
        owner = {}

        def augment(port, seen):
            for output in wants[port]:
                if output in seen:
                    continue
                seen.add(output)
                if output not in owner or augment(owner[output], seen):
                    owner[output] = port
                    return True
            return False

        for port in range(PORTS):
            augment(port, set())
        for output, port in owner.items():
            vcs = [request == output for request in requests[port]]
            vc = round_robin(vcs, self.input_rr[port], NUM_VC)
            self.input_rr[port] = (vc + 1) % NUM_VC
            grants.append((port, vc, output))
        return grants

    def separable(self, requests):
        grants = []
        input_done = [False] * PORTS
        output_done = [False] * PORTS

        for iteration in range(self.iterations):
            # input stage
            choice = [None] * PORTS
            for port in range(PORTS):
                if input_done[port]:
                    continue
                usable = [request is not None and (request == DROP or not output_done[request])
                          for request in requests[port]]
                vc = round_robin(usable, self.input_rr[port], NUM_VC)
                if vc is None:
                    continue
                choice[port] = vc
                if self.input_pointer == "always" and iteration == 0:
                    self.input_rr[port] = (vc + 1) % NUM_VC

            # drops need no output
            for port in range(PORTS):
                vc = choice[port]
                if vc is not None and requests[port][vc] == DROP:
                    grants.append((port, vc, DROP))
                    input_done[port] = True
                    if self.input_pointer == "used":
                        self.input_rr[port] = (vc + 1) % NUM_VC

            # output stage
            for output in range(PORTS):
                if output_done[output]:
                    continue
                wanting = [False] * REQUESTERS
                for port in range(PORTS):
                    vc = choice[port]
                    if vc is not None and not input_done[port] and requests[port][vc] == output:
                        wanting[port] = True
                winner = round_robin(wanting, self.output_rr[output], REQUESTERS)
                if winner is None:
                    continue
                vc = choice[winner]
                grants.append((winner, vc, output))
                input_done[winner] = True
                output_done[output] = True
                if iteration == 0:
                    self.output_rr[output] = (winner + 1) % REQUESTERS
                if self.input_pointer == "used" and iteration == 0:
                    self.input_rr[winner] = (vc + 1) % NUM_VC
        return grants

    def clock(self, cycle, flit_in, credit_in):
        """Advance one cycle: the inputs are the values driven in this cycle."""
        grants = self.allocate()

        # next-state credit, free and held bits beside the grant
        counter_next = [row[:] for row in self.counter]
        credit_out = [None] * PORTS
        read_stage = [None] * PORTS
        for port, vc, output in grants:
            flit = self.buffer[port][vc].popleft()
            credit_out[port] = vc
            if output == DROP:
                self.held[port][vc] = None if flit.tail else (DROP, None)
                if flit.head:
                    self.drop_count += 1
                continue
            if flit.head:
                out_vc = flit.out_vc
                self.free[output][out_vc] = False
                self.held[port][vc] = (output, out_vc)
            else:
                out_vc = self.held[port][vc][1]
            if counter_next[output][out_vc] <= 0:
                self.violations.append((cycle, "sent without credit", output, out_vc))
            counter_next[output][out_vc] -= 1
            if flit.tail:
                self.free[output][out_vc] = True
                self.held[port][vc] = None
            flit.out_vc = out_vc
            read_stage[output] = flit

        # apply credits registered in the previous cycle
        for output in range(PORTS):
            vc = self.ir_credit[output]
            if vc is None:
                continue
            if vc >= NUM_VC or counter_next[output][vc] >= ENTRIES_PER_VC:
                self.credit_errors += 1
                continue
            counter_next[output][vc] += 1
        self.counter = counter_next

        # route compute and buffer write from the input register
        for port in range(PORTS):
            flit = self.ir_flit[port]
            if flit is None:
                continue
            if flit.vc >= NUM_VC or len(self.buffer[port][flit.vc]) >= ENTRIES_PER_VC:
                self.input_errors += 1
                continue
            if flit.head:
                flit.output, flit.out_vc = self.tables.route(flit, port)
            self.buffer[port][flit.vc].append(flit)

        # read, crossbar and output registers
        self.flit_out = self.crossbar_stage
        self.crossbar_stage = self.read_stage
        self.read_stage = read_stage
        self.credit_out = credit_out

        # input registers
        self.ir_flit = list(flit_in)
        self.ir_credit = list(credit_in)


class Source:
    """Saturated driver of one input link, with its own credit counters."""

    def __init__(self, port, rng, credit_delay, per_vc, fixed=None):
        self.port = port
        self.rng = rng
        self.phase = UP if port in DOWN_PORTS else DOWN
        self.counter = [ENTRIES_PER_VC] * NUM_VC
        self.pending = deque([None] * (credit_delay - 1))
        self.per_vc = per_vc
        self.fixed = fixed
        self.classes = [0, 1, 2] if fixed is None else fixed["classes"]
        self.queues = {klass * 2 + self.phase: deque() for klass in self.classes}
        self.current = None
        self.turn = 0
        self.packets = 0

    def destinations(self):
        if self.phase == DOWN:
            return list(DOWN_PORTS)
        return [port for port in range(PORTS) if port != self.port]

    def make_packet(self, klass, cycle):
        if self.fixed:
            length, output = self.fixed["length"], self.fixed["output"]
        else:
            length = self.rng.choice((1, 5))
            output = self.rng.choice(self.destinations())
        dpid, spid = self.address(output)
        vc = klass * 2 + self.phase
        self.packets += 1
        packet = (self.port, self.packets)
        return deque(Flit(index == 0, index == length - 1, vc, dpid, spid, cycle, packet)
                     for index in range(length))

    def address(self, output):
        spid = self.rng.randrange(0x600, 0xF00)
        if output in DOWN_PORTS:
            return output * 0x100 + self.rng.randrange(0x100), spid
        # pick a DPID above the down ranges whose hash names the wanted up port
        while True:
            dpid = self.rng.randrange(0x600, 0xFFF)
            if UP_PORTS[up_hash(dpid, spid) & 1] == output:
                return dpid, spid

    def drive(self, cycle):
        if self.per_vc:
            for klass in self.classes:
                vc = klass * 2 + self.phase
                if not self.queues[vc]:
                    self.queues[vc] = self.make_packet(klass, cycle)
            vcs = [klass * 2 + self.phase for klass in self.classes]
            for step in range(len(vcs)):
                vc = vcs[(self.turn + step) % len(vcs)]
                if self.counter[vc] > 0:
                    self.turn = (self.turn + step + 1) % len(vcs)
                    return self.send(self.queues[vc], cycle)
            return None
        if not self.current:
            self.current = self.make_packet(self.rng.choice(self.classes), cycle)
        if self.counter[self.current[0].vc] > 0:
            return self.send(self.current, cycle)
        return None

    def send(self, queue, cycle):
        flit = queue.popleft()
        flit.born = cycle
        self.counter[flit.vc] -= 1
        return flit

    def clock(self, credit):
        self.pending.append(credit)
        returned = self.pending.popleft()
        if returned is not None and returned < NUM_VC:
            self.counter[returned] += 1


class Sink:
    """Output link partner that returns each credit a fixed time after the flit."""

    def __init__(self, turnaround):
        self.line = deque([None] * turnaround)
        self.flits = 0
        self.order = {}
        self.violations = []

    def drive(self):
        return self.line[0]

    def clock(self, cycle, flit):
        self.line.popleft()
        self.line.append(None if flit is None else flit.out_vc)
        if flit is None:
            return
        self.flits += 1

        # check flits of one packet arrive in order on one VC
        last = self.order.get(flit.packet)
        if flit.head != (last is None):
            self.violations.append((cycle, "packet order", flit.packet))
        self.order[flit.packet] = None if flit.tail else flit.out_vc


def bench_tables():
    tables = Tables()
    for port in DOWN_PORTS:
        tables.down_range[port] = (port * 0x100, port * 0x100 + 0xFF)
    for entry in range(8):
        tables.up_entry[entry] = UP_PORTS[entry % 2]
    return tables


def run(seed, cycles, warmup, turnaround=3, credit_delay=1, per_vc=False,
        input_pointer="used", iterations=1, allocator="separable", sources=None,
        class_rule="round_robin"):
    """Run the bench and return flits per cycle and the latency samples."""
    rng = random.Random(seed)
    tables = bench_tables()
    tile = Tile(tables, input_pointer, iterations, allocator, class_rule)
    if sources is None:
        sources = {port: None for port in range(PORTS)}
    drivers = {port: Source(port, random.Random(rng.random()), credit_delay, per_vc, fixed)
               for port, fixed in sources.items()}
    sinks = [Sink(turnaround) for _ in range(PORTS)]

    counted = 0
    per_port = [0] * PORTS
    latency = []
    for cycle in range(warmup + cycles):
        if cycle == warmup:
            tile.census = dict.fromkeys(tile.census, 0)
        flit_in = [drivers[port].drive(cycle) if port in drivers else None
                   for port in range(PORTS)]
        credit_in = [sink.drive() for sink in sinks]
        flit_out = tile.flit_out
        credit_out = tile.credit_out

        for port in range(PORTS):
            flit = flit_out[port]
            if flit is not None and cycle >= warmup:
                counted += 1
                per_port[port] += 1
                latency.append(cycle - flit.born)
            sinks[port].clock(cycle, flit)
            if port in drivers:
                drivers[port].clock(credit_out[port])
        tile.clock(cycle, flit_in, credit_in)

    problems = tile.violations + [item for sink in sinks for item in sink.violations]
    if tile.credit_errors or tile.input_errors:
        problems.append(("errors", tile.credit_errors, tile.input_errors))
    return {
        "throughput": counted / cycles,
        "per_port": [count / cycles for count in per_port],
        "latency": latency,
        "problems": problems,
        "census": tile.census,
    }


def uncontested_latency():
    """Send one single-flit packet through an idle tile."""
    tile = Tile(bench_tables())
    flit = Flit(True, True, 0, 0x623, 0x100, 0, (0, 1))
    while up_hash(flit.dpid, flit.spid) & 1:
        flit.dpid += 1
    sent_at = 10
    seen = {}
    for cycle in range(40):
        flit_in = [flit if (cycle == sent_at and port == 0) else None for port in range(PORTS)]
        for port in range(PORTS):
            if tile.flit_out[port] is flit:
                seen["flit"] = (cycle, port)
            if tile.credit_out[port] is not None:
                seen["credit"] = (cycle, port)
        tile.clock(cycle, flit_in, [None] * PORTS)
    return seen["flit"][0] - sent_at, seen["credit"][0] - sent_at, seen["flit"][1]


def credit_to_flit():
    """Hold a flit on an empty counter, return one credit and time the flit."""
    tile = Tile(bench_tables())
    tile.counter[6][0] = 0
    flit = Flit(True, True, 0, 0x623, 0x100, 0, (0, 1))
    while up_hash(flit.dpid, flit.spid) & 1:
        flit.dpid += 1
    credit_at = 20
    for cycle in range(40):
        flit_in = [flit if (cycle == 2 and port == 0) else None for port in range(PORTS)]
        credit_in = [0 if (cycle == credit_at and port == 6) else None for port in range(PORTS)]
        if tile.flit_out[6] is flit:
            return cycle - credit_at
        tile.clock(cycle, flit_in, credit_in)
    return None


def stream(classes, length, credit_delay=1, cycles=4000):
    """Stream on input 0 to up port 6 over the given classes."""
    fixed = {"classes": classes, "length": length, "output": 6}
    result = run(7, cycles, 200, credit_delay=credit_delay, per_vc=True,
                 sources={0: fixed})
    return result["per_port"][6], result["problems"]


def confidence(values):
    mean = statistics.fmean(values)
    if len(values) < 2:
        return mean, 0.0
    half = T_975[min(len(values) - 1, len(T_975)) - 1] * statistics.stdev(values) / len(values) ** 0.5
    return mean, half


def workload(job):
    seed, options = job
    result = run(seed, **options)
    latency = result["latency"]
    return (seed, result["throughput"], statistics.fmean(latency), result["per_port"],
            result["problems"], result["census"])


def sweep(label, seeds, options, pool):
    started = time.time()
    outcomes = pool.map(workload, [(seed, options) for seed in seeds])
    values = [outcome[1] for outcome in outcomes]
    mean, half = confidence(values)
    latency = statistics.fmean(outcome[2] for outcome in outcomes)
    per_port = [statistics.fmean(outcome[3][port] for outcome in outcomes) for port in range(PORTS)]
    problems = [problem for outcome in outcomes for problem in outcome[4]]
    print(f"{label:<34} {mean:6.3f} +/- {half:5.3f} flits/cycle  "
          f"min {min(values):.3f} max {max(values):.3f}  mean latency {latency:5.1f}  "
          f"({time.time() - started:.0f} s)", flush=True)
    print(f"{'':<34} per output " + " ".join(f"{value:.3f}" for value in per_port), flush=True)
    census = {key: sum(outcome[5][key] for outcome in outcomes) for key in outcomes[0][5]}
    total = sum(census.values())
    print(f"{'':<34} inputs " + ", ".join(f"{key} {census[key] / total:.3f}" for key in census),
          flush=True)
    for problem in problems[:5]:
        print(f"{'':<34} PROBLEM {problem}", flush=True)
    return mean, half, problems


def main():
    parser = argparse.ArgumentParser(description="Switch tile cycle model")
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--class-rule", choices=("round_robin", "priority"), default="round_robin",
                        help="input stage between the classes: round-robin (stepping A, and stepping C with "
                             "CLASS_RR at 1) or response-class priority (stepping B, and stepping C with it at 0)")
    parser.add_argument("--explore", action="store_true",
                        help="also run the bench variants and allocator options")
    args = parser.parse_args()
    jobs = min(args.jobs, 4)

    # fixed timing figures
    latency, turnaround, output = uncontested_latency()
    print(f"FIGURE latency_cycles {latency} (credit turnaround {turnaround}, output {output})", flush=True)
    print(f"FIGURE credit_to_flit_cycles {credit_to_flit()}", flush=True)

    # stream figures
    failed = False
    for name, classes, length in (("one_vc", [0], 1), ("one_vc_5flit", [0], 5),
                                  ("two_vc", [0, 1], 1), ("three_vc", [0, 1, 2], 5)):
        rate, problems = stream(classes, length)
        failed |= bool(problems)
        print(f"FIGURE stream_{name} {rate:.3f}", flush=True)

    # workload
    seeds = range(1, args.seeds + 1)
    base = {"cycles": args.cycles, "warmup": args.warmup, "class_rule": args.class_rule}
    print(f"model: class rule {args.class_rule}", flush=True)
    with multiprocessing.Pool(jobs) as pool:
        mean, half, problems = sweep("bench", seeds, base, pool)
        failed |= bool(problems)
        print(f"FIGURE flits_per_cycle {mean:.3f} +/- {half:.3f} "
              f"(95 % over {args.seeds} seeds of {args.cycles} cycles)", flush=True)

        if args.explore:
            variants = (
                ("two iterations", {"iterations": 2}),
                ("maximum matching (bound)", {"allocator": "maximum"}),
                ("input pointer on every pick", {"input_pointer": "always"}),
                ("source per VC", {"per_vc": True}),
                ("source per VC, two iterations", {"per_vc": True, "iterations": 2}),
                ("source per VC, maximum (bound)", {"per_vc": True, "allocator": "maximum"}),
                ("source credit delay 5", {"credit_delay": 5}),
                ("source per VC, delay 5", {"per_vc": True, "credit_delay": 5}),
                ("partner turnaround 1", {"turnaround": 1}),
            )
            # run each variant at half length to keep the whole run short
            shorter = {"cycles": args.cycles // 2, "warmup": args.warmup, "class_rule": args.class_rule}
            for label, change in variants:
                _, _, problems = sweep(label, range(1, 9), {**shorter, **change}, pool)
                failed |= bool(problems)

    if failed:
        print("model: FAIL (protocol violation in the model)")
        return 1
    verdict = "meets" if mean - half >= 5.0 else ("below" if mean + half < 5.0 else "straddles")
    print(f"model: done, prediction {verdict} the goal of 5.0 flits per cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
