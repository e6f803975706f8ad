"""Committed test cases"""

import pathlib

import pytest

from model import foulard, gen_cases

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
DIGITS = {"adc": 96, "fec": 16, "ter": 4, "blocks": 16}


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
            "blocks" if case.with_drops else "fec": foulard.RESULT_WORDS * segment.blocks,
        }
        for kind, count in expected.items():
            path = folder / f"seg{index}_{kind}.hex"
            print(f"checking {path.relative_to(CASES)}")
            header, entries = read_hex(path)
            assert header == count == len(entries)
            assert all(len(entry) == DIGITS[kind] for entry in entries)


def test_cases_are_current(tmp_path):
    case = next(case for case in gen_cases.CASES if case.name == "core_reset")
    for index, segment in enumerate(case.segments):
        gen_cases.write_segment(tmp_path, index, case, segment)
    for path in sorted(tmp_path.iterdir()):
        print(f"comparing {path.name}")
        assert path.read_bytes() == (CASES / case.name / path.name).read_bytes()


def test_readme_names_the_command():
    assert gen_cases.COMMAND in (CASES / "README.rst").read_text()
