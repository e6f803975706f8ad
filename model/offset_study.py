"""Foulard-HDM offset estimator study"""

import argparse
import time

from . import foulard, signal

SCENARIOS = {
    "pos": (0.12, 0.12),
    "neg": (-0.12, -0.12),
    "drift": (0.12, -0.12),
}
SEEDS = {"pos": 5001, "neg": 5002, "drift": 5003}

TOLERANCES = (0.02, 0.005)


def estimate(ofs):
    return (ofs - 65536 if ofs >= 32768 else ofs) / 65536


def run(name, blocks, engines=foulard.ENGINES, channel=signal.MILD):
    start, end = SCENARIOS[name]
    word_count = foulard.BLOCK_STRIDE * blocks + foulard.BLOCK_WORDS - foulard.BLOCK_STRIDE
    words = signal.data_words(word_count, SEEDS[name], start, end, channel)
    result = foulard.run_stream(words, foulard.Registers(), engines)

    # compare each block's offset with the true one at its centre
    rows = []
    for block in result.blocks:
        symbol = foulard.BLOCK_STRIDE * foulard.WORD_SYMBOLS * block.index + foulard.BLOCK_SYMBOLS // 2
        centre = signal.SAMPLES_PER_SYMBOL * symbol + signal.FIRST_CENTRE
        true = signal.offset_profile(centre, 32 * word_count, start, end)
        rows.append((block.index, true, estimate(block.ofs)))
    return rows


def settled(errors, tolerance):
    block = len(errors)
    while block > 0 and abs(errors[block - 1]) < tolerance:
        block -= 1
    return block if block < len(errors) else None


def summarize(rows):
    errors = [published - true for _, true, published in rows]
    acquired = [settled(errors, tolerance) for tolerance in TOLERANCES]
    tail = errors[len(errors) // 2:]
    mean = sum(tail) / len(tail)
    rms = (sum(error * error for error in tail) / len(tail)) ** 0.5
    peak = max(abs(error) for error in tail)
    return acquired, mean, rms, peak


def main():
    parser = argparse.ArgumentParser(description="Run the offset estimator over long streams.")
    parser.add_argument("--blocks", type=int, default=320)
    parser.add_argument("--engines", type=int, default=foulard.ENGINES)
    parser.add_argument("--channel", choices=list(signal.CHANNELS), default="mild")
    parser.add_argument("--every", type=int, default=8, help="print every this many blocks")
    parser.add_argument("--offset", help="an own scenario, START or START,END in symbol rates")
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()

    # add an own scenario
    if arguments.offset:
        limits = [float(value) for value in arguments.offset.split(",")]
        SCENARIOS["own"] = (limits[0], limits[-1])
        SEEDS["own"] = 5004
        arguments.scenarios = ["own"]

    summaries = []
    for name in arguments.scenarios:
        began = time.time()
        print(f"scenario {name}: {arguments.blocks} blocks, {arguments.engines} engines, {arguments.channel} "
              f"channel, offset {SCENARIOS[name][0]:+.3f} to {SCENARIOS[name][1]:+.3f} of the symbol rate",
              flush=True)
        rows = run(name, arguments.blocks, arguments.engines, signal.CHANNELS[arguments.channel])
        print("  block      true  estimate     error")
        for index, true, published in rows:
            if index % arguments.every == 0 or index == len(rows) - 1:
                print(f"  {index:5d}  {true:+.4f}   {published:+.4f}   {published - true:+.4f}")
        summaries.append((name, summarize(rows)))
        print(f"  done in {time.time() - began:.1f} s", flush=True)

    print("summary: acquisition is the first block from which the error stays within the tolerance; "
          "the error statistics cover the second half")
    columns = "".join(f"  within {tolerance:<5}" for tolerance in TOLERANCES)
    print(f"  scenario{columns}  mean error  rms error  peak error")
    for name, (acquired, mean, rms, peak) in summaries:
        blocks = "".join(f"  {'-' if block is None else block:>12}" for block in acquired)
        print(f"  {name:8s}{blocks}  {mean:+10.5f}  {rms:9.5f}  {peak:10.5f}")


if __name__ == "__main__":
    main()
