"""Default action on a miss: the model's `default_action` option."""
import random
from pathlib import Path

import pytest

from coati_model.builder import TableError
from coati_model.cases import CASES, Case, case_mixed, main, random_keys, random_table
from coati_model.formats import MASK64, make_key
from coati_model.image import Image
from coati_model.rules import MISS, Result, Rule, Table, check_default_action, miss_result
from coati_model.update import encode_update
from coati_model.walker import walk

CASES_ROOT = Path(__file__).resolve().parents[1] / "cases"
WORD = 0xDEAD_BEEF_0123_4567
OTHER = 0x8000_0000_0000_0001

SOURCE = 0x0A01_0000
DESTINATION = 0xC0A8_0100


def loaded(table):
    image = Image()
    _, batches = encode_update(image, table)
    for batch in batches:
        image.apply_batch(batch.words, batch.root)
    return image


def small_table():
    """One rule: 10.1.0.0/16 -> 192.168.1.0/24, destination ports 80 to 90, action entry 5."""
    rule = Rule(SOURCE, 16, DESTINATION, 24, dport=(80, 90), priority=1, action=5)
    return Table([rule], {5: 0x1111_2222_3333_4444})


HIT = make_key(SOURCE | 0x0203, DESTINATION | 0x07, 1000, 85, 6)
RULE_MISS = make_key(SOURCE | 0x0203, DESTINATION | 0x07, 1000, 443, 6)
NODE_MISS = make_key(0x0B00_0000, DESTINATION | 0x07, 1000, 85, 6)


# MISSES CARRY THE WORD
@pytest.mark.parametrize("key, rule_reads", [(RULE_MISS, 1), (NODE_MISS, 0)])
def test_miss_returns_the_default_word(key, rule_reads):
    table = small_table()
    image = loaded(table)
    result = walk(image, key, default_action=WORD)
    assert result.result == Result(False, 0, WORD)
    assert result.rule_reads == rule_reads
    assert table.classify(key, WORD) == Result(False, 0, WORD)


def test_hit_ignores_the_default_word():
    table = small_table()
    image = loaded(table)
    expected = Result(True, 5, 0x1111_2222_3333_4444)
    for default in (0, WORD, MASK64):
        assert walk(image, HIT, default_action=default).result == expected
        assert table.classify(HIT, default) == expected


def test_invalid_roots_miss_with_the_default_word():
    fresh = Image()
    assert walk(fresh, HIT, default_action=WORD).result == Result(False, 0, WORD)
    image = loaded(small_table())
    assert walk(image, HIT, default_action=WORD).result.hit
    image.bist()
    assert not image.root_valid
    assert walk(image, HIT, default_action=WORD).result == Result(False, 0, WORD)
    assert walk(image, HIT).result == MISS


def test_previous_root_miss_carries_the_word():
    image = loaded(small_table())
    assert walk(image, NODE_MISS, root=image.root, default_action=OTHER).result.action == OTHER


# ZERO IS THE WORD AFTER RESET
def test_zero_is_the_old_miss():
    image = loaded(small_table())
    for key in (HIT, RULE_MISS, NODE_MISS):
        assert walk(image, key, default_action=0) == walk(image, key)
    assert walk(image, RULE_MISS).result == MISS == miss_result() == miss_result(0)
    assert MISS.action == 0


@pytest.mark.parametrize("seed", range(2))
def test_random_tables_differ_only_in_the_action_of_a_miss(seed):
    rng = random.Random(100 + seed)
    loads = 0
    misses = hits = 0
    while loads < 12:
        table = random_table(rng, rng.randrange(1, 20), rng.randrange(0, 900), clusters=rng.choice([1, 2, 4]))
        try:
            image = loaded(table)
        except TableError:
            continue
        loads += 1
        for key in random_keys(rng, table, 100):
            old = walk(image, key)
            new = walk(image, key, default_action=WORD)
            assert new.result == table.classify(key, WORD)
            assert (new.node_reads, new.rule_reads, new.banks, new.levels) == (
                old.node_reads, old.rule_reads, old.banks, old.levels)
            if old.result.hit:
                hits += 1
                assert new.result == old.result
            else:
                misses += 1
                assert old.result == MISS and new.result == Result(False, 0, WORD)
    assert hits and misses


# RANGE OF THE WORD
@pytest.mark.parametrize("value", [0, 1, WORD, MASK64])
def test_every_64_bit_word_is_taken(value):
    assert check_default_action(value) == value
    assert walk(Image(), 0, default_action=value).result.action == value


@pytest.mark.parametrize("value", [-1, MASK64 + 1, 1 << 70])
def test_words_outside_64_bits_are_rejected(value):
    image = loaded(small_table())
    with pytest.raises(ValueError):
        walk(image, HIT, default_action=value)
    with pytest.raises(ValueError):
        small_table().classify(HIT, value)
    with pytest.raises(ValueError):
        Case("bad", 1, default_action=value)


@pytest.mark.parametrize("value", [None, 1.0, "0x10", True])
def test_words_that_are_not_ints_are_rejected(value):
    with pytest.raises(TypeError):
        walk(Image(), 0, default_action=value)
    with pytest.raises(TypeError):
        miss_result(value)


# GENERATED CASES
def expect_lines(folder):
    return [int(line, 16) for line in (folder / "expect.hex").read_text().splitlines()]


def test_case_with_a_default_word(tmp_path):
    plain = case_mixed()
    plain.write(tmp_path / "plain")
    marked = case_mixed()
    marked.default_action = WORD
    marked.write(tmp_path / "marked")
    for file in ("batches.hex", "keys.hex"):
        assert (tmp_path / "plain" / file).read_bytes() == (tmp_path / "marked" / file).read_bytes()
    misses = 0
    for old, new in zip(expect_lines(tmp_path / "plain"), expect_lines(tmp_path / "marked"), strict=True):
        assert old >> 128 == new >> 128
        for hit_bit, shift in ((129, 64), (128, 0)):
            old_action, new_action = old >> shift & MASK64, new >> shift & MASK64
            if old >> hit_bit & 1:
                assert new_action == old_action
            else:
                misses += 1
                assert (old_action, new_action) == (0, WORD)
    assert misses
    plain_summary = (tmp_path / "plain" / "summary.txt").read_text()
    marked_summary = (tmp_path / "marked" / "summary.txt").read_text()
    header = f"case mixed (seed {plain.seed})\n\n"
    line = (f"Default action {WORD:016X}: every miss carries it (this word in DEFAULT_LO and DEFAULT_HI).\n\n")
    assert "Default action" not in plain_summary
    assert marked_summary == plain_summary.replace(header, header + line, 1)


def test_command_line_default_word(tmp_path, capsys):
    main(["--output", str(tmp_path / "zero"), "--default-action", "0", "small"])
    main(["--output", str(tmp_path / "word"), "--default-action", f"{WORD:#x}", "small"])
    assert "small" in capsys.readouterr().out
    assert (tmp_path / "zero" / "small" / "expect.hex").read_bytes() == (
        CASES_ROOT / "small" / "expect.hex").read_bytes()
    assert f"Default action {WORD:016X}" in (tmp_path / "word" / "small" / "summary.txt").read_text()
    for bad in ("-1", f"{MASK64 + 1:#x}", "word"):
        with pytest.raises(SystemExit):
            main(["--output", str(tmp_path / "bad"), "--default-action", bad, "small"])


def test_committed_cases_stay_at_zero():
    assert all(CASES[name]().default_action == 0 for name in ("small", "action_race"))

