from coati_model.formats import (BRANCH, PATH, Branch, Path, branch_word, decode_header, decode_node, decode_rule,
                                 header_word, make_key, nibble, path_word, rule_word, split_key, walk_address,
                                 FormatError)

import pytest


def test_branch_word_fields():
    word = branch_word(child_map=0x8001, leaf_map=0x0003, child_base=0x12, leaf_base=0x34)
    assert word == (1 << 62) | (0x8001 << 46) | (0x0003 << 30) | (0x12 << 22) | (0x34 << 14)
    assert word == 0x6000_4000_C48D_0000
    assert decode_node(word) == Branch(0x8001, 0x0003, 0x12, 0x34)
    assert word >> 62 == BRANCH


def test_path_word_fields():
    word = path_word([0xA, 0x5, 0xF], child_row=0x81, fallback_row=0x7E)
    assert word >> 62 == PATH
    assert (word >> 60) & 3 == 2
    assert (word >> 44) & 0xFFFF == 0xA5F0
    assert (word >> 36) & 0xFF == 0x81
    assert (word >> 35) & 1 == 1
    assert (word >> 27) & 0xFF == 0x7E
    assert word & ((1 << 27) - 1) == 0
    assert decode_node(word) == Path((0xA, 0x5, 0xF), 0x81, True, 0x7E)
    assert decode_node(path_word([3], 9)) == Path((3,), 9, False, 0)


def test_path_length_limits():
    with pytest.raises(FormatError):
        path_word([], 0)
    with pytest.raises(FormatError):
        path_word([1, 2, 3, 4, 5], 0)


def test_rule_word_fields():
    word = rule_word((0x1111, 0x2222), (0x3333, 0x4444), 0x55, 0x66, 0x777, 0x2AB)
    assert word >> 127 == 1
    assert (word >> 111) & 0xFFFF == 0x1111
    assert (word >> 95) & 0xFFFF == 0x2222
    assert (word >> 79) & 0xFFFF == 0x3333
    assert (word >> 63) & 0xFFFF == 0x4444
    assert (word >> 55) & 0xFF == 0x55
    assert (word >> 47) & 0xFF == 0x66
    assert (word >> 35) & 0xFFF == 0x777
    assert (word >> 25) & 0x3FF == 0x2AB
    assert word & ((1 << 25) - 1) == 0
    rule = decode_rule(word)
    assert rule.valid and rule.priority == 0x777 and rule.action_index == 0x2AB
    assert not decode_rule(0).valid


def test_rule_match_bounds():
    rule = decode_rule(rule_word((10, 20), (30, 30), 0x06, 0xFF, 5, 1))
    assert rule.matches(10, 30, 6) and rule.matches(20, 30, 6)
    assert not rule.matches(9, 30, 6) and not rule.matches(21, 30, 6)
    assert not rule.matches(15, 31, 6) and not rule.matches(15, 30, 17)
    masked = decode_rule(rule_word((0, 0xFFFF), (0, 0xFFFF), 0x10, 0xF0, 5, 1))
    assert masked.matches(0, 0, 0x1F) and not masked.matches(0, 0, 0x20)


def test_header_words():
    assert header_word(0, 2, 0x5A) == 0x2168_0000_0000_0000
    assert decode_header(header_word(1, 3, 0xFF)) == (1, 3, 0xFF)
    assert decode_header(header_word(2, 0, 0x3FF)) == (2, 0, 0x3FF)
    with pytest.raises(FormatError):
        decode_header(header_word(0, 0, 0x100))
    with pytest.raises(FormatError):
        decode_header(header_word(2, 0, 1) | 1)


def test_key_layout():
    key = make_key(0x0A000001, 0xC0A80102, 0x1234, 0x0050, 0x06)
    assert key == 0x0A000001_C0A80102_1234_0050_06
    assert split_key(key) == (0x0A000001, 0xC0A80102, 0x1234, 0x0050, 0x06)
    address = walk_address(key)
    assert [nibble(address, n) for n in range(16)] == [0, 0xA, 0, 0, 0, 0, 0, 1, 0xC, 0, 0xA, 8, 0, 1, 0, 2]
