"""Foulard-HDM test case generator"""

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass

from . import foulard, signal

COMMAND = "python3 -m model.gen_cases"
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Segment:
    seed: int
    blocks: int
    offset_start: float = 0.0
    offset_end: float = None
    with_drops: bool = False
    channel: signal.Channel = signal.STRONG
    registers: foulard.Registers = None


@dataclass
class Case:
    name: str
    segments: list
    offsets: bool = False


# The engine_off_reset run replays the engine_off stream before its reset, with
# every engine adapting at the largest step and the estimate held.
ENGINE_OFF = Segment(4001, 40, with_drops=True)
ENGINE_OFF_ADAPTING = Segment(4001, 40, registers=foulard.Registers(lms_step=15, est_hold=True))

# The ofs_range run ramps the offset until the estimate leaves +-0.12 of the
# symbol rate by itself, and after a core reset holds it where the estimate,
# overshoot included, stays about 5% inside.
OFS_RAMP = Segment(5101, 64, 0.10, 0.145, channel=signal.MILD)
OFS_INSIDE = Segment(5102, 56, -0.105, channel=signal.MILD)

CASES = [
    Case("workload", [Segment(1001, 36)]),
    Case("core_reset", [Segment(2001, 12), Segment(2002, 8)]),
    Case("offset_pos", [Segment(3001, 120, 0.12, channel=signal.MILD)], offsets=True),
    Case("offset_neg", [Segment(3002, 120, -0.12, channel=signal.MILD)], offsets=True),
    Case("offset_drift", [Segment(3003, 120, 0.12, -0.12, channel=signal.MILD)], offsets=True),
    Case("engine_off", [ENGINE_OFF]),
    Case("overrun", [Segment(4002, 40, with_drops=True)]),
    Case("engine_off_reset", [ENGINE_OFF_ADAPTING, Segment(4003, 8)]),
    Case("ofs_range", [OFS_RAMP, OFS_INSIDE], offsets=True),
]


def write_hex(path, entries, digits):
    mask = (1 << (4 * digits)) - 1
    lines = [f"{len(entries):x}"] + [f"{entry & mask:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")
    return len(entries)


def data_word_count(blocks):
    return foulard.BLOCK_STRIDE * blocks + foulard.BLOCK_WORDS - foulard.BLOCK_STRIDE


def write_segment(folder, index, segment, offsets=False):
    offset_end = segment.offset_start if segment.offset_end is None else segment.offset_end
    words = signal.data_words(data_word_count(segment.blocks), segment.seed, segment.offset_start, offset_end,
                              segment.channel)
    stream = foulard.training_words(8) + words
    lanes = [[word[lane] for word in stream] for lane in range(foulard.LANES)]
    assert foulard.align_lanes(lanes) == words
    counts = {"adc": write_hex(folder / f"seg{index}_adc.hex", [foulard.adc_entry(word) for word in stream], 96)}

    # expected results, or every block on its own for runs with drops
    if segment.with_drops:
        registers = foulard.Registers(lms_step=0, est_hold=True)
        result = foulard.run_stream(words, registers, foulard.ENGINES)
        assert not any(block.dropped for block in result.blocks)
        blocks = [word for block in result.blocks for word in block.words]
        counts["blocks"] = write_hex(folder / f"seg{index}_blocks.hex", blocks, 16)
    else:
        result = foulard.run_stream(words, segment.registers or foulard.Registers(), foulard.ENGINES)
        assert not any(block.dropped for block in result.blocks)
        counts["fec"] = write_hex(folder / f"seg{index}_fec.hex", result.fec, 16)
        if offsets:
            counts["ofs"] = write_hex(folder / f"seg{index}_ofs.hex", [block.ofs for block in result.blocks], 4)
    counts["ter"] = write_hex(folder / f"seg{index}_ter.hex", result.ter, 4)
    return counts


def rate_text(value):
    text = f"{value:+.3f}"
    return text[:-1] if text.endswith("0") else text


def offset_text(segment):
    if segment.offset_end is None or segment.offset_end == segment.offset_start:
        return rate_text(segment.offset_start)
    return f"{rate_text(segment.offset_start)} to {rate_text(segment.offset_end)}"


def channel_name(channel):
    return next(name for name, known in signal.CHANNELS.items() if known == channel)


def write_readme(folder, rows):
    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Segment",
        "     - Seed",
        "     - Offset (symbol rate)",
        "     - Channel",
        "     - Blocks",
        "     - Entries",
    ]
    for case, index, segment, counts in rows:
        entries = ", ".join(f"{kind} {count}" for kind, count in counts.items())
        table += [
            f"   * - ``{case.name}``",
            f"     - {index}",
            f"     - {segment.seed}",
            f"     - {offset_text(segment)}",
            f"     - {channel_name(segment.channel)}",
            f"     - {segment.blocks}",
            f"     - {entries}",
        ]
    text = [
        "Test cases",
        "==========",
        "",
        f"Every case folder below is written by ``{COMMAND}``, run from",
        "the top of the repository. Do not edit its files by hand. The signal,",
        "its channels and the model behind them are described in doc/model.rst.",
        "",
        "Each segment starts with 8 periods of the training pattern, followed by",
        "the data words of the listed number of blocks (60 words a block and 4",
        "more). The ``fec`` and ``ter`` files hold every result that those data",
        f"words complete, computed with the register defaults and {foulard.ENGINES} engines,",
        "except in segment 0 of ``engine_off_reset``, which has ``LMS_STEP`` 15 and",
        "``EST_HOLD`` 1.",
        "The ``ofs`` files hold the offset estimate published for each block,",
        "from an estimate of 0 after reset.",
        "The ``blocks`` files hold every block as if it were accepted, with",
        "``LMS_STEP`` 0, ``EST_HOLD`` 1 and ``OFS`` 0, which no engine count",
        "changes.",
        "",
    ] + table
    (folder / "README.rst").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Foulard-HDM test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names, all when omitted")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    if len(selected) != len(arguments.cases or CASES):
        sys.exit(f"unknown case in {arguments.cases}")

    rows = []
    for case in selected:
        start = time.time()
        folder = arguments.out / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for index, segment in enumerate(case.segments):
            counts = write_segment(folder, index, segment, case.offsets)
            rows.append((case, index, segment, counts))
            print(f"{case.name} seg{index}: {segment.blocks} blocks, "
                  + ", ".join(f"{kind} {count}" for kind, count in counts.items()), flush=True)
        print(f"{case.name}: done in {time.time() - start:.1f} s", flush=True)
    if not arguments.cases:
        write_readme(arguments.out, rows)


if __name__ == "__main__":
    main()
