import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mlse_model as model  # noqa: E402


def test_canceller_saturation_and_rounding():
    assert model.correct(31, -32, 3, -32, 3) == 31
    assert model.correct(-32, 31, 3, 31, 3) == -32
    assert model.correct(31, -4, 1, 0, 0) == 31
    assert model.correct(0, -4, 1, 0, 0) == 1
    assert model.correct(0, 4, 1, 0, 0) == 0
    assert model.correct(0, 12, 1, 0, 0) == -1
    model.check_canceller_values()


def test_canceller_history_window():
    model.check_canceller_symbols(random.Random(11), words=80, changes=10)


def test_negative_symbols_take_level_zero():
    word = model.Word([0] * model.LANES, [3] * model.LANES, (-8, 0, 150, 64))
    corrected = model.cancel_stream([word, word._replace(samples=[0] * model.LANES)])
    assert corrected[0] == [0] * model.LANES
    assert corrected[1] == [0] * 50 + [3] * 50


def test_q_change_refills_kept_word():
    words = [model.Word([0] * model.LANES, [3] * model.LANES, (-8, 0, 130, 64)) for _ in range(6)]
    for t in (4, 5):
        words[t] = words[t]._replace(settings=(-8, 0, 230, 64))
    corrected = model.cancel_stream(words)
    assert corrected[4] == [3] * model.LANES
    assert corrected[5] == [3] * model.LANES


def test_q_change_close_after_commit_blanks_low_lanes():
    words = [model.Word([0] * model.LANES, [3] * model.LANES, (-8, 0, 130, 64)) for _ in range(6)]
    for t in (4, 5):
        words[t] = words[t]._replace(settings=(-8, 0, 230, 64))
    words[4] = words[4]._replace(close_after_commit=True)
    corrected = model.cancel_stream(words)
    assert corrected[4] == [0] * 30 + [3] * 70
    assert corrected[5] == [3] * model.LANES


def test_branch_metric():
    model.check_branch_values()


def test_engine_against_exhaustive_search():
    model.check_engine_exhaustive(random.Random(21), trials=4)


def test_engine_against_path_survivors():
    model.check_engine_paths(random.Random(22), blocks=8)


def test_blocks_cover_every_symbol_once():
    model.check_blocks(random.Random(23), words=120)


def test_output_and_timing():
    model.check_output(random.Random(24), words=40)
    model.check_end_to_end(random.Random(25), words=60)


def test_ring_round_trip():
    model.check_ring(random.Random(26), trials=5)
    bits = model.ring_encode(*model.RESET_SETTINGS, 0, [model.RESET_LEVELS] * model.TILES)
    assert len(bits) == 808
    # the last bits shifted in land in the top segment, D2 = 64 at bits 35:24
    assert bits[-36:-24] == [0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0]


def test_case_file(tmp_path):
    model.check_case_file(random.Random(27), tmp_path / "case.txt")


def test_stored_cases_replay():
    cases = sorted((Path(__file__).resolve().parent / "cases").glob("model_*.txt"))
    assert cases
    for path in cases:
        words, accept, tile_levels, expected = model.read_case(path)
        assert expected
        assert model.run_model(words, accept, tile_levels)["outputs"] == expected, path.name
