import random

import pytest

from coati_model.builder import CapacityError, LeafOverflow, build
from coati_model.cases import fitting_table
from coati_model.formats import BRANCH, PATH, decode_node, decode_rule, node_kind, popcount
from coati_model.image import Image
from coati_model.rules import Rule, Table
from coati_model.walker import reachable

SOURCE = 0x0A010203
DESTINATION = 0xC0A80001


def listed(count, **fields):
    rules = [Rule(SOURCE, 32, DESTINATION, 32, dport=(100 * number, 100 * number + 9), priority=number + 1,
                  action=number, **fields) for number in range(count)]
    return Table(rules, {number: number for number in range(count)})


def image_of(plan):
    image = Image()
    for (bank, row), word in plan.node_writes.items():
        image.write_node(bank, row, word)
    for row, words in plan.rule_writes.items():
        for bank, word in enumerate(words):
            image.write_rule(bank, row, word)
    image.root = plan.root
    image.root_valid = True
    return image


def levelled_words(image):
    pending = [(0, image.root)]
    seen = set()
    while pending:
        level, word = pending.pop()
        yield level, word
        node = decode_node(word)
        targets = []
        if node_kind(word) == BRANCH:
            if level not in (7, 15):
                targets += [(level + 1, (node.child_base + i) & 0xFF) for i in range(popcount(node.child_map))]
            targets += [(8 if level < 8 else 16, node.leaf_base + i) for i in range(popcount(node.leaf_map))]
        elif node_kind(word) == PATH:
            targets.append((level + len(node.skip), node.child_row))
            if node.fallback_valid:
                targets.append((8 if level < 8 else 16, node.fallback_row))
        for target in targets:
            if target[0] < 16 and target not in seen:
                seen.add(target)
                pending.append((target[0], image.nodes[target[0] % 4][target[1]]))


# REFUSALS
def test_four_rules_fit_a_leaf():
    plan = build(listed(4))
    image = image_of(plan)
    rows = reachable(image).rule_rows
    assert max(sum(decode_rule(image.rules[bank][row]).valid for bank in range(4)) for row in rows) == 4


def test_five_rules_at_a_leaf_are_refused():
    with pytest.raises(LeafOverflow, match="needs 5 rules"):
        build(listed(5))


def test_covered_rules_are_dropped_from_a_leaf():
    table = listed(6)
    wildcard = Rule(SOURCE, 32, DESTINATION, 32, priority=0, action=0)
    build(Table((wildcard,) + table.rules, table.actions))


def test_rule_banks_overflow_is_refused():
    rules = [Rule(0, 0, number << 24, 8, priority=number + 10, action=0) for number in range(256)]
    build(Table(rules, {0: 0}))
    rules.append(Rule(0, 0, 0x00010000, 16, dport=(1, 1), priority=1, action=0))
    rules.append(Rule(0, 0, 0x01010000, 16, dport=(1, 1), priority=2, action=0))
    with pytest.raises(CapacityError, match="rule banks"):
        build(Table(rules, {0: 0}))


def test_node_bank_overflow_is_refused():
    rng = random.Random(3)
    rules = [Rule(0, 0, 0, 0, priority=0, action=0)]
    rules += [Rule(rng.getrandbits(32), 32, rng.getrandbits(32), 32, priority=number + 1, action=0)
              for number in range(300)]
    with pytest.raises(CapacityError, match="node bank"):
        build(Table(rules, {0: 0}))


# LAYOUT RULES
@pytest.mark.parametrize("seed", range(3))
def test_layout_follows_the_node_format(seed):
    rng = random.Random(seed)
    for _ in range(30):
        image = image_of(build(fitting_table(rng, rng.randrange(2, 20), 0)))
        for level, word in levelled_words(image):
            kind = node_kind(word)
            assert kind in (BRANCH, PATH) or (kind == 0 and level == 8)
            node = decode_node(word)
            if kind == PATH:
                bound = 8 if level < 8 else 16
                assert level + len(node.skip) <= bound
                assert word & ((1 << 27) - 1) == 0
            else:
                assert word & ((1 << 14) - 1) == 0
                if level in (7, 15):
                    assert node.child_map == 0


def test_identical_subtrees_share_rows():
    rules = [Rule(0, 0, 0, 0, priority=2, action=0), Rule(0x50000000, 4, 0, 0, priority=1, action=0)]
    plan = build(Table(rules, {0: 0}))
    destination_roots = [word for (bank, _), word in sorted(plan.node_writes.items()) if bank == 0]
    assert len(destination_roots) == 3 and destination_roots[0] == destination_roots[2]
    assert len(plan.rule_writes) == 2


def test_rule_set_without_rules_gives_empty_root():
    assert build(Table([], {})).root == 0


def test_wildcard_rule_needs_one_node_and_one_list():
    plan = build(Table([Rule(0, 0, 0, 0, action=3)], {3: 9}))
    assert len(plan.node_writes) == 1 and len(plan.rule_writes) == 1 and plan.action_writes == {3: 9}


def test_straddled_block_crosses_row_255():
    rng = random.Random(8)
    table = fitting_table(rng, 20, 0)
    image = image_of(build(table, straddle=True))
    wraps = [word for level, word in levelled_words(image) if node_kind(word) == BRANCH and level not in (7, 15)
             and decode_node(word).child_base + popcount(decode_node(word).child_map) > 256]
    assert wraps
