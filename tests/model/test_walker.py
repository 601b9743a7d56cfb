import random

import pytest

from coati_model.builder import TableError, build
from coati_model.cases import random_keys, random_table
from coati_model.formats import branch_word, make_key, path_word, rule_word
from coati_model.image import Image
from coati_model.rules import Rule, Table
from coati_model.update import encode_update
from coati_model.walker import WalkError, next_pointer, walk


def loaded(table):
    image = Image()
    _, batches = encode_update(image, table)
    for batch in batches:
        image.apply_batch(batch.words, batch.root)
    return image


def random_loads(count, seed):
    rng = random.Random(seed)
    loads = []
    while len(loads) < count:
        table = random_table(rng, rng.randrange(1, 24), rng.randrange(0, 900), clusters=rng.choice([1, 2, 4]))
        try:
            loads.append((rng, table, loaded(table)))
        except TableError:
            continue
    return loads


# DECODING BY HAND
def address(*nibbles):
    value = 0
    for item in nibbles:
        value = (value << 4) | item
    return value << (4 * (16 - len(nibbles)))


def test_branch_child_popcount():
    word = branch_word(child_map=0b1010_0000_0001_0100, leaf_map=0, child_base=10, leaf_base=0)
    assert next_pointer(word, 3, address(0, 0, 0, 2)) == (4, 10)
    assert next_pointer(word, 3, address(0, 0, 0, 4)) == (4, 11)
    assert next_pointer(word, 3, address(0, 0, 0, 13)) == (4, 12)
    assert next_pointer(word, 3, address(0, 0, 0, 15)) == (4, 13)
    assert next_pointer(word, 3, address(0, 0, 0, 0)) is None


def test_branch_child_base_wraps():
    word = branch_word(child_map=0x000F, leaf_map=0, child_base=254, leaf_base=0)
    assert [next_pointer(word, 1, address(0, value))[1] for value in range(4)] == [254, 255, 0, 1]


def test_branch_leaf_runs():
    word = branch_word(child_map=0b0000_0000_0010_0000, leaf_map=0b0001_0000_0010_0100, child_base=7, leaf_base=40)
    rows = [next_pointer(word, 9, address(*([0] * 9), value)) for value in range(16)]
    assert rows[:2] == [None, None]
    assert rows[2:5] == [(16, 40)] * 3
    assert rows[5] == (10, 7)
    assert rows[6:12] == [(16, 41)] * 6
    assert rows[12:] == [(16, 42)] * 4


def test_child_map_ignored_at_last_levels():
    word = branch_word(child_map=0xFFFF, leaf_map=0x0001, child_base=3, leaf_base=5)
    assert next_pointer(word, 7, address(*([0] * 7), 9)) == (8, 5)
    assert next_pointer(word, 15, address(*([0] * 15), 9)) == (16, 5)
    assert next_pointer(word, 6, address(*([0] * 6), 9)) == (7, 3 + 9)


def test_path_match_and_fallback():
    word = path_word([1, 2, 3], child_row=20, fallback_row=30)
    assert next_pointer(word, 9, address(*([0] * 9), 1, 2, 3)) == (12, 20)
    assert next_pointer(word, 9, address(*([0] * 9), 1, 2, 4)) == (16, 30)
    assert next_pointer(word, 2, address(0, 0, 1, 2, 3)) == (5, 20)
    assert next_pointer(word, 2, address(0, 0, 7, 2, 3)) == (8, 30)
    assert next_pointer(path_word([1], 20), 2, address(0, 0, 7)) is None
    assert next_pointer(path_word([1, 2, 3, 4], 20), 4, address(0, 0, 0, 0, 1, 2, 3, 4)) == (8, 20)
    with pytest.raises(WalkError):
        next_pointer(path_word([1, 2, 3], 20), 6, 0)


def test_empty_and_reserved_miss():
    assert next_pointer(0, 0, 0) is None
    assert next_pointer(3 << 62, 0, 0) is None


def test_invalid_root_misses():
    table = Table([Rule(0, 0, 0, 0, action=1)], {1: 7})
    image = loaded(table)
    key = make_key(1, 2, 3, 4, 5)
    assert walk(image, key).result.action == 7
    image.root_valid = False
    assert not walk(image, key).result.hit


def test_unwritten_row_is_an_error():
    image = Image()
    image.root = branch_word(1, 0, 0, 0)
    image.root_valid = True
    with pytest.raises(WalkError):
        walk(image, 0)


def test_rule_tie_goes_to_lower_bank():
    image = Image()
    image.root = branch_word(0, 1, 0, 0)
    image.root_valid = True
    image.write_node(0, 0, branch_word(0, 1, 0, 0))
    for bank in range(4):
        image.write_rule(bank, 0, rule_word((0, 0xFFFF), (0, 0xFFFF), 0, 0, 9, 4 * bank + 1))
    image.write_action(1, 111)
    image.write_action(5, 555)
    assert walk(image, 0).result.action == 111


# WALKER AGAINST LINEAR SEARCH
@pytest.mark.parametrize("seed", range(4))
def test_walker_matches_linear_search(seed):
    for rng, table, image in random_loads(40, seed):
        for key in random_keys(rng, table, 150):
            result = walk(image, key)
            assert result.result == table.classify(key), f"key {key:026X}"
            assert result.node_reads <= 15 and result.rule_reads <= 1
            assert list(result.levels) == sorted(set(result.levels))
            assert list(result.banks) == [level % 4 for level in result.levels]


def test_corrupted_node_word_is_caught():
    caught = 0
    for rng, table, image in random_loads(20, 99):
        rows = [(bank, row) for bank in range(4) for row in range(256) if image.nodes[bank][row]]
        if not rows:
            continue
        bank, row = rng.choice(rows)
        image.nodes[bank][row] ^= 1 << rng.randrange(14, 62)
        for key in random_keys(rng, table, 400):
            try:
                if walk(image, key).result != table.classify(key):
                    caught += 1
                    break
            except WalkError:
                caught += 1
                break
    assert caught >= 10


def test_table_rejects_duplicate_priority():
    with pytest.raises(ValueError):
        Table([Rule(0, 0, 0, 0, priority=3, action=0), Rule(0, 0, 0, 0, priority=3, action=0)], {0: 0})


def test_build_does_not_touch_image():
    table = random_table(random.Random(5), 6, 0)
    image = Image()
    plan = build(table, image)
    assert all(row is None for bank in image.nodes for row in bank)
    assert plan.node_writes or plan.root
