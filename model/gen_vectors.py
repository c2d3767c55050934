#!/usr/bin/env python3
# Model replay vectors

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from config_packet import ID_MASK, LANE_EN, MISS_LIMIT, good_packet
from deframer import READ_DISTANCE, WRITE_LATENCY
from schedule import FRAME_SYMBOLS
from stream import StreamBuilder, Subcarrier
from visor_model import Latency, check_payload, simulate

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUDGET = READ_DISTANCE - 20

# compare the output under these latency sets
LATENCIES = {
    "nominal": Latency(),
    "fast": Latency(first_command=1, lane_search=1, lane_check=1, seq_search=1, seq_check=1, seq_lock=1,
                    config_commit=4),
    "slow": Latency(first_command=10, lane_search=30, lane_check=20, seq_search=10, seq_check=30,
                    seq_lock=BUDGET - 20, config_commit=6),
}


def build(arguments):
    subcarrier = Subcarrier(id=arguments.id, phase=arguments.phase, swap=arguments.swap,
                            amplitude=arguments.amplitude, seed=arguments.seed + 1)
    builder = StreamBuilder([subcarrier], seed=arguments.seed)

    # open with a packet, idle cycles inside it
    packet = good_packet([(LANE_EN, 0x1), (ID_MASK, 1 << arguments.id)])
    builder.config(packet, gaps=[40, 2, 4])

    # add samples with idle cycles and a packet inside
    confirm_word = (arguments.phase + 3 * FRAME_SYMBOLS) // 4
    builder.samples(confirm_word + 7)
    builder.idle(3)
    builder.samples(700)
    builder.config(good_packet([(MISS_LIMIT, 3)]), gaps=[2, 0])
    builder.samples(500)
    builder.idle(1)
    remaining = arguments.words - builder.sample_count()
    builder.samples(remaining)
    builder.idle(arguments.drain)
    cycles, _ = builder.build()
    return builder, cycles


def write_stim(path, cycles):
    with open(path, "w") as out:
        for valid, ctrl, data in cycles:
            out.write(f"{valid}{ctrl} {data:0128x}\n")


def expect_lines(frames):
    lines = []
    for frame in frames:
        for j, word in enumerate(frame.words):
            lines.append(f"{frame.subcarrier} {int(j == 0)} {frame.id:x} {word:032x}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Write tests/cases/model_basic.stim, .expect and .txt: one subcarrier locked fast after "
                    "a configuration packet in the first cycle after reset, replayed through the reference "
                    "model. The expected output is checked to be the same for fast, nominal and slow "
                    "latency assumptions and equal to the transmitted payload.")
    parser.add_argument("--output-dir", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--name", default="model_basic")
    parser.add_argument("--id", type=int, default=10)
    parser.add_argument("--phase", type=int, default=1029,
                        help="lane symbol index of the first training word (default: %(default)s)")
    parser.add_argument("--swap", type=int, default=1)
    parser.add_argument("--amplitude", type=int, default=48)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--words", type=int, default=3400, help="sample words (default: %(default)s)")
    parser.add_argument("--drain", type=int, default=300, help="idle cycles at the end (default: %(default)s)")
    arguments = parser.parse_args()
    say = lambda text: print(f"gen_vectors: {text}")

    say(f"building the stream: id {arguments.id}, phase {arguments.phase}, swap {arguments.swap}, "
        f"{arguments.words} sample words")
    builder, cycles = build(arguments)

    results = {}
    for name, latency in LATENCIES.items():
        say(f"running the model with {name} latencies (decision {latency.decision()} cycles)")
        results[name] = simulate(cycles, latency=latency, progress=lambda text: None)
    reference = results["nominal"]
    frames = [f for f in reference.frames(0) if f.complete]
    lines = expect_lines(frames)
    for name, result in results.items():
        other = expect_lines([f for f in result.frames(0) if f.complete])
        partial = [f for f in result.frames() if not f.complete]
        if other != lines or partial or any(result.frames(k) for k in (1, 2, 3)):
            say(f"FAIL: {name} latencies give a different or partial output")
            return 1
    if check_payload(reference, cycles, builder.transmitted(), say):
        say("FAIL: delivered words differ from the transmitted payload")
        return 1
    if not frames:
        say("FAIL: no frame delivered")
        return 1

    # locate the first delivered frame
    segment = reference.segments[0]
    first = frames[0]
    last_word = (first.start + 63) // 4
    payload_word = (first.start + 64) // 4
    window_cycle = int(segment.cycles[last_word])
    read_edge = int(segment.cycles[payload_word + READ_DISTANCE]) + WRITE_LATENCY
    lock_edges = [edge for edge, kind, *rest in reference.log if kind == "lock"]
    candidate = [rest for edge, kind, *rest in reference.log if kind == "candidate"][0]
    steps = segment.lanes[0].steps
    found = next(s for s in steps if s.id == arguments.id)
    first_sample = int(segment.cycles[0])
    training = [arguments.phase + n * FRAME_SYMBOLS for n in range(len(frames) + 4)]
    index = training.index(first.start)
    found_index = next(n for n in range(len(training))
                       if found.start <= training[n] <= found.last_symbol() - 63)

    # hold the scenario to what the text claims
    claims = {
        "two ID 0 steps run first": [(s.id, s.group) for s in steps[:3]] == [(0, 0), (0, 1), (arguments.id, 0)],
        "lane 0 locks once": len(lock_edges) == 1,
        "idle cycles inside the confirming window":
            any(not cycles[c][0] for c in range(int(segment.cycles[first.start // 4]), window_cycle)),
        "packet inside the next frame's payload":
            any(cycles[c][0] and cycles[c][1]
                for c in range(int(segment.cycles[(first.start + FRAME_SYMBOLS + 64) // 4]),
                               int(segment.cycles[(first.start + 2 * FRAME_SYMBOLS) // 4]))),
        "decision budget inside the read distance": read_edge - window_cycle > BUDGET,
    }
    for claim, holds in claims.items():
        if not holds:
            say(f"FAIL: the scenario text does not hold for these arguments ({claim})")
            return 1

    arguments.output_dir.mkdir(parents=True, exist_ok=True)
    stem = arguments.output_dir / arguments.name
    write_stim(stem.with_suffix(".stim"), cycles)
    stem.with_suffix(".expect").write_text("\n".join(lines) + "\n")
    text = f"""Model replay: one subcarrier, fast lock
=======================================

Generated by model/gen_vectors.py with its default arguments, together with
{arguments.name}.stim and {arguments.name}.expect. Do not edit; rerun the generator.

Scenario
--------

Subcarrier 0 carries ID {arguments.id} at amplitude {arguments.amplitude} with its X and Y
polarizations swapped. Its first training word starts at lane symbol {arguments.phase} (offset
{arguments.phase % 64}, lag group 0; realignment by {arguments.phase % 4} symbol), and the payload is
random QPSK. Subcarriers 1 to 3 are zero. Idle cycles carry random data and a random fe_ctrl.

The first line of the .stim file is the first pin cycle in which the block
takes words after the line reset (the interface specification, Resets).
It holds the header of a configuration packet that sets LANE_EN to 4'b0001 and
ID_MASK to 16'h{1 << arguments.id:04x}. Forty idle cycles follow the header, and two inside the
body, so the packet's last body word is at pin cycle {first_sample - 5} and the registers hold the
new values from cycle {first_sample - 1}. Sample words start at pin cycle {first_sample}. Three idle
cycles fall inside the confirming training word, and a good packet that
rewrites MISS_LIMIT with its reset value (3) sits inside the payload of the
next frame. The stream ends after {arguments.words} sample words and {arguments.drain} idle cycles,
{len(cycles)} cycles in all. Bits [511:128] of every configuration word are random.

Expected output
---------------

The .expect file lists {len(frames)} whole frames of subcarrier 0, {len(lines)} words, with id {arguments.id:x}.
No word is expected on subcarriers 1 to 3. The first delivered frame is the one
whose training word starts at lane symbol {first.start} (training word {index} of the stream,
counting from 0 at lane symbol {arguments.phase}), for these reasons:

- The sequencer sends search commands (ID 0, group 0) and (ID 0, group 1) to
  lane 0 before the packet commits, and both steps run (symbols {steps[0].start} to
  {steps[1].last_symbol()}). At the next command ID 0 is no longer in ID_MASK, so the pointer
  moves to ID {arguments.id}.
- Step (ID {arguments.id}, group 0) starts at lane symbol {found.start}. Slot {arguments.phase % 64} finds training word
  {found_index} at lane symbol {training[found_index]} (metric {candidate[1][3]}, swap {candidate[1][2]}).
  The step report follows its last window, which closes at lane symbol
  {found.last_symbol()}.
- The check command is accepted long before training word {index}, which is then
  the confirming window. It ends at lane symbol {first.start + 63}, in sample word
  {last_word} (pin cycle {window_cycle}).
- The lock decision reaches the deframer before the reader requests
  word {payload_word}, the word that holds the frame's first payload symbol. That
  read happens at edge {read_edge}, {read_edge - window_cycle} cycles after the confirming window's
  last word, so the frame is delivered whole.

The stream stops with the reader past the last word of the frame at lane
symbol {frames[-1].start} and short of the next frame's payload, so no partial frame is
delivered.

Assumptions
-----------

- The decision latency (from the pin cycle of the confirming window's last
  word to the first cycle in which set_valid is high) is at most {BUDGET}
  cycles, the specification's limit. The model gives the same output for {', '.join(f'{n} ({l.decision()} cycles)' for n, l in LATENCIES.items())}.
- The sequencer sends lane 0's first two search commands within about 40
  cycles after reset, before the packet commits. If it sent only one, or
  none, the first delivered frame would move one or two frames earlier.
"""
    stem.with_suffix(".txt").write_text(text)
    size = sum(stem.with_suffix(s).stat().st_size for s in (".stim", ".expect", ".txt"))
    say(f"lock at edge {lock_edges[0]}, first delivered frame at lane symbol {first.start}, "
        f"{len(frames)} frames, {len(lines)} words")
    say(f"wrote {stem}.stim ({len(cycles)} lines), .expect ({len(lines)} lines), .txt; {size} bytes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
