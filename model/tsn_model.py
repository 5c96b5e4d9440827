#!/usr/bin/env python3
# Transmit port reference model

import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

import yaml

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_engine import DIVIDE_CYCLES, OPERATIONS, Entry, GateEngine, ListConfig  # noqa: E402
from mac_merge import PREEMPT_GAP, MacMerge  # noqa: E402

CYCLE_NS = 8
GUARD_PIPE = 4
HEAD_REFRESH_CYCLES = 8
LINE_RATE = 65536
WIRE_OVERHEAD = 8 + 4


@dataclass
class Frame:
    queue: int
    index: int
    data: bytes
    ready_ns: int
    frame_count: int = None
    done_cycle: int = None


@dataclass
class Queue:
    number: int
    enabled: bool = True
    preemptable: bool = False
    cbs_en: bool = False
    idle_slope: int = 0
    hi_credit: int = 0x7FFFFFFF
    lo_credit: int = -0x80000000
    credit: int = 0
    frames: list = field(default_factory=list)
    next_frame: int = 0
    in_progress: bool = False
    refresh_cycle: int = 0
    frames_tx: int = 0
    octets_tx: int = 0


def frame_data(queue, index, length):
    return bytes((queue * 16 + index * 3 + i) & 0xFF for i in range(length))


def parse_list(entry):
    entries = [
        Entry(int(e["interval_ns"]), int(e["gates"]), OPERATIONS[e.get("op", "set")])
        for e in entry["entries"]
    ]
    return ListConfig(
        int(entry.get("base_ns", 0)),
        int(entry["cycle_time_ns"]),
        int(entry.get("cycle_ext_ns", 0)),
        entries,
    )


class Port:
    def __init__(self, case):
        self.case = case
        port = case.get("port", {})
        self.num_tc = int(port.get("num_tc", 8))
        self.preempt_en = bool(port.get("preempt_en", False))
        self.stepping = str(case.get("stepping", "A"))
        gate = case.get("gate", {})
        gate_en = bool(port.get("gate_en", bool(gate.get("changes"))))
        restart_cycles = int(gate.get("restart_cycles", DIVIDE_CYCLES + self.num_tc + 2))
        self.engine = GateEngine(self.num_tc, gate_en, int(gate.get("admin_gate_states", 0xFF)), restart_cycles)
        self.changes = {int(c["cycle"]): parse_list(c) for c in gate.get("changes", [])}
        self.mac = MacMerge(self.stepping, self.preempt_en)

        # Build the queues and their frames
        self.queues = [Queue(q) for q in range(self.num_tc)]
        for spec in case.get("queues", []):
            queue = self.queues[int(spec["queue"])]
            queue.enabled = bool(spec.get("enabled", True))
            queue.preemptable = bool(spec.get("preemptable", False))
            cbs = spec.get("cbs")
            if cbs:
                queue.cbs_en = True
                queue.idle_slope = int(cbs["idle_slope"])
                queue.hi_credit = int(cbs.get("hi_credit", queue.hi_credit))
                queue.lo_credit = int(cbs.get("lo_credit", queue.lo_credit))
            for group in spec.get("frames", []):
                count = int(group.get("count", 1))
                for n in range(count):
                    index = len(queue.frames)
                    ready = int(group.get("ready_ns", 0)) + n * int(group.get("spacing_ns", 0))
                    queue.frames.append(Frame(queue.number, index, frame_data(queue.number, index, int(group["length"])), ready))

        # Build the time source
        time_spec = case.get("time", {})
        self.start_ns = int(time_spec.get("start_ns", 0))
        self.drift_ppm = float(time_spec.get("drift_ppm", 0))
        self.steps = {int(s["cycle"]): int(s["delta_ns"]) for s in time_spec.get("steps", [])}
        self.cycles = int(case["cycles"])

        self.octets = {}
        self.times = []
        self.closed_octets = []
        self.frame_done = []

    def express(self, q):
        return not (self.preempt_en and self.queues[q].preemptable)

    def time_at(self, k, offset):
        return self.start_ns + int(CYCLE_NS * k * (1 + self.drift_ppm * 1e-6)) + offset

    def head(self, q, k, now):
        queue = self.queues[q]
        if queue.in_progress or queue.next_frame >= len(queue.frames) or k < queue.refresh_cycle:
            return None
        frame = queue.frames[queue.next_frame]
        if frame.ready_ns > now:
            return None
        return frame

    def waiting(self, q, now):
        queue = self.queues[q]
        if queue.in_progress:
            return True
        return queue.next_frame < len(queue.frames) and queue.frames[queue.next_frame].ready_ns <= now

    def eligibility(self, k, now, rem, forever, hold, restart):
        elig = [False] * self.num_tc
        elig_preempt = [False] * self.num_tc
        for q, queue in enumerate(self.queues):
            frame = self.head(q, k, now)
            if frame is None or not queue.enabled or restart:
                continue
            if rem[q] is None:
                continue
            if queue.cbs_en and queue.credit < 0:
                continue
            if not self.express(q) and hold:
                continue
            wire = WIRE_OVERHEAD + len(frame.data)
            if forever[q] or rem[q] >= CYCLE_NS * (wire + GUARD_PIPE):
                elig[q] = True
            if forever[q] or rem[q] >= CYCLE_NS * (wire + GUARD_PIPE + PREEMPT_GAP):
                elig_preempt[q] = True
        return elig, elig_preempt

    def decide(self, k, elig, elig_preempt, hold):
        mac = self.mac
        preempt = False
        if mac.in_preemptable_data() and mac.permit_now():
            express_waiting = any(elig_preempt[q] and self.express(q) for q in range(self.num_tc))
            preempt = hold or express_waiting

        # Pick the next packet once the IPG has passed
        if mac.ready_to_start():
            express = [q for q in range(self.num_tc) if elig[q] and self.express(q)]
            if mac.remainder is not None:
                if express:
                    self.start(max(express))
                elif not hold:
                    mac.start_continuation()
            else:
                candidates = [q for q in range(self.num_tc) if elig[q]]
                if candidates:
                    self.start(max(candidates))

        packet = mac.packet
        octet, is_data, done = mac.step(preempt)
        out_cycle = k + 2
        if octet is not None:
            if packet.start_cycle is None:
                packet.start_cycle = out_cycle
            packet.end_cycle = out_cycle
            self.octets[out_cycle] = (octet, packet)
        if done:
            queue = self.queues[packet.queue]
            queue.in_progress = False
            queue.next_frame += 1
            queue.refresh_cycle = out_cycle + HEAD_REFRESH_CYCLES
            queue.frames_tx += 1
            packet.frame.done_cycle = out_cycle
            self.frame_done.append((out_cycle, packet.queue, packet.frame.index))
        if is_data:
            self.queues[packet.queue].octets_tx += 1

    def start(self, q):
        queue = self.queues[q]
        frame = queue.frames[queue.next_frame]
        queue.in_progress = True
        if self.express(q):
            self.mac.start_express(frame)
        else:
            self.mac.start_preemptable(frame)

    def shape(self, k, now):
        # Update each queue's credit from the octet on the wire
        on_wire = self.octets.get(k)
        sending = on_wire[1].queue if on_wire else None
        for q, queue in enumerate(self.queues):
            if not queue.cbs_en:
                queue.credit = 0
                continue
            credit = queue.credit
            if sending == q:
                credit += queue.idle_slope - LINE_RATE
            elif self.waiting(q, now):
                credit += queue.idle_slope
            elif credit > 0:
                credit = 0
            elif credit < 0:
                credit = min(0, credit + queue.idle_slope)
            queue.credit = max(queue.lo_credit, min(queue.hi_credit, credit))

    def run(self):
        engine = self.engine
        num_tc = self.num_tc
        elig = [False] * num_tc
        elig_preempt = [False] * num_tc
        rem = [None] * num_tc
        open_forever = [False] * num_tc
        offset = 0
        for k in range(self.cycles + 2):
            offset += self.steps.get(k, 0)
            now = self.time_at(k, offset)
            self.times.append(now)

            # Sample the registered gate engine outputs
            gate = engine.gate_state
            hold = engine.hold
            restart = engine.restart > 0
            close = [engine.close_ns(q, now) for q in range(num_tc)]
            forever = [engine.open_forever(q) for q in range(num_tc)]

            # Check the octet now at the GMII register against its gate
            on_wire = self.octets.get(k)
            if on_wire and not engine.gates_at(now) >> on_wire[1].queue & 1:
                self.closed_octets.append((k, now, on_wire[1]))

            if k < self.cycles:
                self.decide(k, elig, elig_preempt, hold)
            next_elig, next_elig_preempt = self.eligibility(k, now, rem, open_forever, hold, restart)

            # Register the remaining open time of each open gate
            next_rem = [close[q] - now if gate >> q & 1 else None for q in range(num_tc)]
            next_forever = [forever[q] and bool(gate >> q & 1) for q in range(num_tc)]
            self.shape(k, now)

            if k in self.changes:
                engine.request_change(self.changes[k], now)
            engine.tick(now)

            elig, elig_preempt = next_elig, next_elig_preempt
            rem, open_forever = next_rem, next_forever
        return self.report()

    def report(self):
        packets = []
        seen = set()
        for cycle in sorted(self.octets):
            packet = self.octets[cycle][1]
            if id(packet) in seen:
                continue
            seen.add(id(packet))
            packets.append(packet)
        closed = {}
        for cycle, now, packet in self.closed_octets:
            closed.setdefault(id(packet), []).append(cycle)
        rows = []
        for packet in packets:
            octets = [self.octets[c][0] for c in range(packet.start_cycle, packet.end_cycle + 1)]
            rows.append(
                {
                    "start_cycle": packet.start_cycle,
                    "start_time_ns": self.times[packet.start_cycle],
                    "end_cycle": packet.end_cycle,
                    "kind": packet.kind,
                    "queue": packet.queue,
                    "frame": packet.frame.index,
                    "frame_length": len(packet.frame.data),
                    "frame_count": packet.frame_count,
                    "fragment_count": packet.fragment_count,
                    "smd": octets[len(packet.header) - 1 - (1 if packet.kind == "continuation" else 0)],
                    "data_start": packet.data_start,
                    "data_end": packet.data_end,
                    "check": packet.check_kind,
                    "check_value": packet.check,
                    "wire_octets": len(octets),
                    "closed_gate_octets": len(closed.get(id(packet), [])),
                    "octets": octets,
                }
            )
        counters = {
            "frames_tx": {q.number: q.frames_tx for q in self.queues if q.frames_tx},
            "octets_tx": {q.number: q.octets_tx for q in self.queues if q.octets_tx},
            "fragments_tx": self.mac.fragments_tx,
            "holds": self.engine.hold_entries,
            "config_errors": self.engine.config_errors,
            "swaps_ns": self.engine.swaps,
            "restarts_ns": self.engine.restarts,
        }
        unsent = {q.number: len(q.frames) - q.frames_tx for q in self.queues if len(q.frames) > q.frames_tx}
        return {"title": self.case.get("title", ""), "packets": rows, "counters": counters, "unsent": unsent, "frame_done": self.frame_done}


def load_case(path):
    with open(path) as handle:
        return yaml.safe_load(handle)


def simulate(path):
    return Port(load_case(path)).run()


def print_report(result, show_octets):
    print(f"# {result['title']}")
    print(f"{'cycle':>7} {'time_ns':>9} {'end':>7} {'kind':<12} {'q':>2} {'frame':>5} {'smd':>4} {'frag':>4} "
          f"{'data':>11} {'check':<5} {'value':>10} {'wire':>5} {'closed':>6}")
    for row in result["packets"]:
        fragment = "" if row["fragment_count"] is None else str(row["fragment_count"])
        value = "" if row["check_value"] is None else f"{row['check_value']:#010x}"
        check = row["check"] or "open"
        data = f"{row['data_start']}..{row['data_end']}"
        print(f"{row['start_cycle']:>7} {row['start_time_ns']:>9} {row['end_cycle']:>7} {row['kind']:<12} "
              f"{row['queue']:>2} {row['frame']:>5} {row['smd']:>#4x} {fragment:>4} {data:>11} {check:<5} "
              f"{value:>10} {row['wire_octets']:>5} {row['closed_gate_octets']:>6}")
        if show_octets:
            text = " ".join(f"{o:02x}" for o in row["octets"])
            print(f"        {text}")
    counters = result["counters"]
    print(f"# frames {counters['frames_tx']} fragments {counters['fragments_tx']} holds {counters['holds']} "
          f"unsent {result['unsent']}")


def main():
    parser = argparse.ArgumentParser(description="Print the packets that one transmit port sends for a case.")
    parser.add_argument("case")
    parser.add_argument("--octets", action="store_true", help="print every octet of each packet")
    parser.add_argument("--json", action="store_true", help="print the result as JSON")
    arguments = parser.parse_args()
    result = simulate(arguments.case)
    if arguments.json:
        print(json.dumps(result, indent=1))
    else:
        print_report(result, arguments.octets)


if __name__ == "__main__":
    main()
