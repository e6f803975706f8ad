"""Committed test cases"""

import pathlib

import pytest

from model import foulard, gen_cases, signal

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
DIGITS = {"adc": 96, "fec": 16, "ter": 4, "blocks": 16, "ofs": 4}


def read_hex(path):
    lines = path.read_text().split()
    return int(lines[0], 16), lines[1:]


@pytest.mark.parametrize("case", gen_cases.CASES, ids=lambda case: case.name)
def test_case_files(case):
    folder = CASES / case.name
    for index, segment in enumerate(case.segments):
        data_words = gen_cases.data_word_count(segment.blocks)
        expected = {
            "adc": 8 * foulard.TRAINING_PERIOD + data_words,
            "ter": data_words // foulard.TER_WORDS,
            "blocks" if segment.with_drops else "fec": foulard.RESULT_WORDS * segment.blocks,
        }
        if case.offsets:
            expected["ofs"] = segment.blocks
        for kind, count in expected.items():
            path = folder / f"seg{index}_{kind}.hex"
            print(f"checking {path.relative_to(CASES)}")
            header, entries = read_hex(path)
            assert header == count == len(entries)
            assert all(len(entry) == DIGITS[kind] for entry in entries)
        listed = sorted(path.name for path in folder.glob(f"seg{index}_*"))
        assert listed == sorted(f"seg{index}_{kind}.hex" for kind in expected)


# regenerate one case of each channel
@pytest.mark.parametrize("name", ["core_reset", "offset_pos"])
def test_cases_are_current(tmp_path, name):
    case = next(case for case in gen_cases.CASES if case.name == name)
    for index, segment in enumerate(case.segments):
        print(f"regenerating {name} segment {index}")
        gen_cases.write_segment(tmp_path, index, segment, case.offsets)
    for path in sorted(tmp_path.iterdir()):
        print(f"comparing {name}/{path.name}")
        assert path.read_bytes() == (CASES / name / path.name).read_bytes()


def test_engine_off_reset_replays_engine_off():
    # The same stream, adapting at another step, so only the input and the timing-error words match
    for kind in ("adc", "ter"):
        name = f"seg0_{kind}.hex"
        assert (CASES / "engine_off_reset" / name).read_bytes() == (CASES / "engine_off" / name).read_bytes()


def test_readme_names_the_command():
    assert gen_cases.COMMAND in (CASES / "README.rst").read_text()


def test_only_the_offset_cases_take_the_mild_channel():
    for case in gen_cases.CASES:
        expected = signal.MILD if case.offsets else signal.STRONG
        assert all(segment.channel == expected for segment in case.segments), case.name
