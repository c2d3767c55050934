#!/usr/bin/env python3
# Visor-FSI reference model

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from config_packet import REGISTER_NAMES, ConfigParser, good_packet, ID_MASK, LANE_EN
from correlator import LaneSymbols
from deframer import Deframer
from lane import Lane
from schedule import full_search_symbols, package_lags
from sequencer import LANES, Sequencer
from stream import StreamBuilder, Subcarrier
from words import config_bits, pack_lane_word

DRAIN_CYCLES = 200


@dataclass
class Latency:
    """Cycle latencies of the RTL.

    Lane latencies count from the pin cycle of the word that holds a window's
    last symbol to the edge at which m_pk_valid rises, and the model handles
    the report at that edge. The RTL's top takes it one edge later, the lane
    takes the check command three edges after that (seq_check) and set_valid
    rises two edges after it (seq_lock), both counted here from the rise. A
    search command is taken seq_search edges after s_cmd_ready rises.
    """

    first_command: int = 2
    lane_search: int = 10
    lane_check: int = 7
    seq_search: int = 2
    seq_check: int = 4
    seq_lock: int = 3
    config_commit: int = 4

    def decision(self):
        return self.lane_check + self.seq_lock


@dataclass
class Segment:
    begin: int
    end: int
    mode: int
    previous_end: int = 0
    cycles: np.ndarray = None
    symbols: list = None
    lanes: list = None
    settings: list = None
    frames: list = field(default_factory=list)


@dataclass
class Result:
    segments: list
    commits: list
    rejects: list
    log: list
    locks: list

    def frames(self, subcarrier=None):
        found = []
        for segment in self.segments:
            found += [f for f in segment.frames if subcarrier is None or f.subcarrier == subcarrier]
        return found


def lane_symbols(datas):
    """Per-subcarrier (symbols, 4) arrays of X_I, X_Q, Y_I, Y_Q from 512-bit sample words."""
    if not datas:
        return [np.zeros((0, 4), dtype=np.int64) for _ in range(LANES)]
    raw = b"".join(d.to_bytes(64, "little") for d in datas)
    fields = np.frombuffer(raw, dtype=np.int8).reshape(len(datas), 4, LANES, 4).astype(np.int64)
    return [fields[:, :, k, :].reshape(-1, 4) for k in range(LANES)]


def split_segments(cycles, flushes):
    edges = [0]
    for start, end in flushes:
        edges += [start, end]
    edges.append(len(cycles))
    segments = []
    for index in range(0, len(edges), 2):
        previous_end = edges[index - 1] if index else 0
        segments.append(Segment(edges[index], edges[index + 1], (index // 2) % 2, previous_end))
    return segments


def parse_configuration(cycles, flushes, latency):
    parser = ConfigParser()
    flush_at = {start: end for start, end in flushes}
    cycle = 0
    while cycle < len(cycles):
        if cycle in flush_at:
            parser.sample(cycle)
            cycle = flush_at[cycle]
            continue
        valid, ctrl, data = cycles[cycle]
        if valid and ctrl:
            parser.config(cycle, config_bits(data))
        elif valid:
            parser.sample(cycle)
        cycle += 1
    commits = [(c.cycle + latency.config_commit, c.writes) for c in parser.commits]
    return commits, parser.rejects


def run_segment(segment, cycles, sequencer, commits, lags, latency, last, progress):
    sample_cycles = [c for c in range(segment.begin, segment.end) if cycles[c][0] and not cycles[c][1]]
    segment.cycles = np.array(sample_cycles, dtype=np.int64)
    segment.symbols = lane_symbols([cycles[c][2] for c in sample_cycles])
    segment.lanes = [Lane(k, lags, LaneSymbols(segment.symbols[k]), segment.cycles, latency)
                     for k in range(LANES)]
    for lane in segment.lanes:
        lane.free_edge = segment.begin + latency.first_command - latency.seq_search
    sequencer.mode = segment.mode
    sequencer.restart(segment.begin)
    sequencer.settings = [[] for _ in range(LANES)]
    sequencer.commands = []

    commit_at = {}
    for edge, writes in commits:
        commit_at.setdefault(edge, {}).update(writes)
    stop = segment.end + DRAIN_CYCLES if last else segment.end
    progress(f"segment {segment.begin}..{segment.end}: {len(sample_cycles)} sample words, mode "
             f"{'AB'[segment.mode]}")

    # apply commits that fell inside the flush
    for edge in sorted(commit_at):
        if segment.previous_end <= edge < segment.begin:
            sequencer.commit(edge, commit_at[edge])

    for edge in range(segment.begin, stop):
        # apply commits
        if edge in commit_at:
            sequencer.commit(edge, commit_at[edge])

        # clock the lanes
        for lane in segment.lanes:
            lane.clock(edge)
            lane.poll(edge)

        # deliver check commands
        due = [c for c in sequencer.commands if c[0] == edge]
        for command in due:
            _, _, k, (x, phase, enable) = command
            segment.lanes[k].accept_check(edge, x, phase, enable)
            sequencer.commands.remove(command)

        # take one report, lowest lane first
        for k, lane in enumerate(segment.lanes):
            report = lane.offer(edge)
            if report is not None:
                lane.take(report)
                sequencer.report(edge, k, report)
                break

        # keep a search command pending
        for k, lane in enumerate(segment.lanes):
            if sequencer.wants_command(k) and lane.ready(edge) and edge >= lane.free_edge + latency.seq_search:
                x, group = sequencer.next_command(k)
                lane.accept_search(edge, x, group)

    segment.settings = sequencer.settings
    for k in range(LANES):
        deframer = Deframer(k, segment.cycles, segment.symbols[k])
        segment.frames += deframer.frames(segment.settings[k])


def simulate(cycles, lags=None, latency=None, flushes=(), progress=print):
    lags = lags or package_lags()
    latency = latency or Latency()
    commits, rejects = parse_configuration(cycles, flushes, latency)
    sequencer = Sequencer(lags, latency)
    segments = split_segments(cycles, flushes)
    for index, segment in enumerate(segments):
        run_segment(segment, cycles, sequencer, commits, lags, latency, index == len(segments) - 1, progress)
    return Result(segments, commits, rejects, sequencer.log, sequencer.locks)


def describe(result, progress=print):
    for edge, writes in result.commits:
        names = ", ".join(f"{REGISTER_NAMES[a]}={v:#x}" for a, v in writes.items())
        progress(f"commit at edge {edge}: {names}")
    for cycle, reason in result.rejects:
        progress(f"packet rejected at pin cycle {cycle}: {reason}")
    for edge, kind, *rest in result.log:
        if kind in ("candidate", "lock", "loss", "swap", "false candidate", "displace", "miss"):
            progress(f"edge {edge}: lane {rest[0]} {kind} {rest[1:] if len(rest) > 1 else ''}")
    for index, segment in enumerate(result.segments):
        for k in range(LANES):
            frames = [f for f in segment.frames if f.subcarrier == k]
            if not frames:
                continue
            complete = sum(f.complete for f in frames)
            progress(f"segment {index} subcarrier {k}: {complete} whole frames from lane symbol "
                     f"{frames[0].start}, id {frames[0].id}, swap {frames[0].swap}")


def stream_offsets(cycles, segments):
    """Stream symbol index of each segment's lane symbol 0."""
    offsets = []
    for segment in segments:
        words = sum(1 for c in range(segment.begin) if cycles[c][0] and not cycles[c][1])
        offsets.append(4 * words)
    return offsets


def check_payload(result, cycles, transmitted, progress=print):
    """Compare every delivered word with the transmitted payload."""
    errors = 0
    checked = 0
    for segment, offset in zip(result.segments, stream_offsets(cycles, result.segments)):
        for frame in segment.frames:
            for j, word in enumerate(frame.words):
                first = offset + frame.start + 64 + 4 * j
                block = transmitted[frame.subcarrier][first:first + 4]
                expected = pack_lane_word([tuple(int(v) for v in row) for row in block])
                checked += 1
                if word != expected:
                    errors += 1
    progress(f"{checked} delivered words compared with the transmitted payload, {errors} differ")
    return errors


def demo(arguments):
    subcarriers = [Subcarrier(id=x, phase=p, swap=s, seed=10 + k)
                   for k, (x, p, s) in enumerate(zip(arguments.ids, arguments.phases, arguments.swaps))]
    builder = StreamBuilder(subcarriers, seed=arguments.seed)
    builder.config(good_packet([(LANE_EN, (1 << len(subcarriers)) - 1), (ID_MASK, arguments.mask)]))
    builder.samples(arguments.frames * 512)
    cycles, _ = builder.build()
    flushes = []
    for frame in arguments.switch:
        flushes.append((frame * 512, frame * 512 + arguments.flush_cycles))
    say = lambda text: print(f"visor_model: {text}")
    say(f"{len(cycles)} cycles, {len(subcarriers)} subcarriers, LAGS {arguments.lags}, "
        f"full search {full_search_symbols(arguments.lags)} symbols, mode switches at pin cycles "
        f"{[start for start, _ in flushes]}")
    result = simulate(cycles, arguments.lags, flushes=flushes, progress=say)
    describe(result, say)

    failed = check_payload(result, cycles, builder.transmitted(), say) != 0
    for index, segment in enumerate(result.segments):
        locked = {k: f.id for f in segment.frames for k in [f.subcarrier]}
        for k, spec in enumerate(subcarriers):
            if locked.get(k) != spec.id:
                say(f"FAIL: segment {index} subcarrier {k} delivered no frame of id {spec.id}")
                failed = True
            elif index:
                relock = min(f.first_read_edge for f in segment.frames if f.subcarrier == k) - segment.begin
                limit = full_search_symbols(arguments.lags) // 4
                say(f"segment {index} subcarrier {k}: first frame read {relock} cycles after the flush "
                    f"ends (one full search is {limit} words)")
                failed |= relock > limit
    say("FAIL" if failed else "PASS, every subcarrier delivered its own ID's payload")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Run the reference model on a generated stream: subcarriers with the given IDs, "
                    "phases and swaps after a configuration packet that enables their lanes, optionally "
                    "with mode switches, and report every commit, candidate, lock and delivered frame. "
                    "Exits 1 when a subcarrier does not deliver its own ID's payload, when a delivered "
                    "word differs from the transmitted payload, or when relock after a switch takes "
                    "longer than one full search.")
    parser.add_argument("--ids", type=int, nargs="+", default=[3, 0, 9, 12])
    parser.add_argument("--phases", type=int, nargs="+", default=[5, 2047, 1000, 64])
    parser.add_argument("--swaps", type=int, nargs="+", default=[0, 1, 0, 1])
    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0x1209,
                        help="ID_MASK written by the packet (default: %(default)#x)")
    parser.add_argument("--frames", type=int, default=40, help="frames of samples (default: %(default)s)")
    parser.add_argument("--lags", type=int, default=package_lags(),
                        help="lag slots per lane (default: %(default)s, from the RTL package)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--switch", type=int, nargs="*", default=[],
                        help="frames at which the mode changes (a flush of --flush-cycles cycles)")
    parser.add_argument("--flush-cycles", type=int, default=40)
    return demo(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
