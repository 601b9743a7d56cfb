import random

import pytest

from coati_model.builder import ActionConflict, TableError
from coati_model.cases import fitting_table, random_keys
from coati_model.formats import (STAGE_WORDS, TARGET_ACTION, TARGET_NODE, TARGET_RULE, decode_header, header_word,
                                 make_key)
from coati_model.image import BatchError, Image
from coati_model.rules import Rule, Table
from coati_model.update import UpdateError, encode_update
from coati_model.walker import reachable, walk


def entries(words):
    position = 0
    while position < len(words):
        target, bank, index = decode_header(words[position])
        size = 3 if target == TARGET_RULE else 2
        yield target, bank, index, words[position + 1:position + size]
        position += size


def commit(image, table, **options):
    plan, batches = encode_update(image, table, **options)
    for batch in batches:
        image.apply_batch(batch.words, batch.root)
    return plan, batches


# SEQUENCES OF TABLES
@pytest.mark.parametrize("seed", range(3))
def test_updates_leave_the_live_tree_alone(seed):
    rng = random.Random(seed)
    image = Image()
    previous = None
    for step in range(8):
        table = fitting_table(rng, rng.randrange(2, 18), 256 * (step % 4), image)
        live = reachable(image)
        live_root = image.root if image.root_valid else None
        before = image.copy()
        plan, batches = encode_update(image, table)
        assert all(0 < len(batch.words) <= STAGE_WORDS for batch in batches)
        for batch in batches[:-1]:
            assert batch.root == (live_root or 0)
        assert batches[-1].root == plan.root

        for batch in batches:
            for target, bank, index, data in entries(batch.words):
                if target == TARGET_NODE:
                    assert index not in live.nodes[bank]
                elif target == TARGET_RULE:
                    assert index not in live.rule_rows
                else:
                    assert index not in live.actions
            image.apply_batch(batch.words, batch.root)
            if previous is not None:
                for key in random_keys(rng, previous, 60):
                    assert walk(image, key, root=live_root).result == previous.classify(key)
                    assert walk(before, key).result == previous.classify(key)

        for key in random_keys(rng, table, 200):
            assert walk(image, key).result == table.classify(key)
        previous = table


def test_unchanged_subtrees_are_shared():
    rng = random.Random(12)
    image = Image()
    table = fitting_table(rng, 16, 0)
    first, _ = commit(image, table)
    rules = list(table.rules)
    rules[0] = Rule(rules[0].src, rules[0].src_len, rules[0].dst, rules[0].dst_len, (1, 2), rules[0].dport,
                    rules[0].proto, rules[0].proto_mask, rules[0].priority, rules[0].action)
    second, _ = commit(image, Table(rules, table.actions))
    assert len(second.node_writes) < len(first.node_writes)
    assert len(second.rule_writes) < len(first.rule_writes)
    assert second.stats.reused_node_rows > 0


def test_batches_split_at_the_staging_size():
    rng = random.Random(4)
    table = fitting_table(rng, 20, 0)
    image = Image()
    _, batches = encode_update(image, table)
    assert len(batches) > 1
    assert all(batch.root == 0 for batch in batches[:-1])
    _, small = encode_update(Image(), table, limit=16)
    assert all(len(batch.words) <= 16 for batch in small)
    assert [word for batch in small for word in batch.words] == [word for batch in batches for word in batch.words]


def test_rule_entries_name_their_rule_bank():
    table = Table([Rule(0, 0, 0, 0, dport=(number, number), priority=number, action=0) for number in range(4)],
                  {0: 5})
    _, batches = encode_update(Image(), table)
    rule_entries = [(bank, index) for target, bank, index, _ in entries(batches[0].words) if target == TARGET_RULE]
    assert sorted(bank for bank, _ in rule_entries) == [0, 1, 2, 3]
    assert len({index for _, index in rule_entries}) == 1


# ACTIONS
def test_live_action_entry_cannot_change():
    rule = Rule(0, 0, 0, 0, action=6)
    image = Image()
    commit(image, Table([rule], {6: 1}))
    with pytest.raises(ActionConflict):
        encode_update(image, Table([rule], {6: 2}))


def test_retired_action_entry_can_be_rewritten():
    key = make_key(1, 2, 3, 4, 5)
    image = Image()
    commit(image, Table([Rule(0, 0, 0, 0, action=6)], {6: 1}))
    old_root = image.root
    commit(image, Table([Rule(0, 0, 0, 0, action=7)], {6: 1, 7: 2}))
    plan, batches = commit(image, Table([Rule(0, 0, 0, 0, action=7)], {6: 3, 7: 2}))
    assert plan.action_writes == {6: 3} and not plan.node_writes and not plan.rule_writes
    assert batches[0].words == (header_word(TARGET_ACTION, 0, 6), 3)
    assert walk(image, key).result.action == 2
    assert walk(image, key, root=old_root).result.action == 3


def test_nothing_to_stage_is_refused():
    image = Image()
    table = Table([Rule(0, 0, 0, 0, action=6)], {6: 1})
    commit(image, table)
    with pytest.raises(UpdateError):
        encode_update(image, table)


# COMMITS AND BIST
def test_generation_flips_on_every_commit():
    image = Image()
    assert image.generation == 0
    commit(image, Table([Rule(0, 0, 0, 0, action=6)], {6: 1}))
    assert image.generation == 1
    commit(image, Table([Rule(0, 0, 0, 0, action=6, dport=(5, 5))], {6: 1}))
    assert image.generation == 0


def test_reserved_target_stops_the_batch():
    image = Image()
    words = [header_word(TARGET_NODE, 1, 3), 0x1234, 3 << 62, 0]
    with pytest.raises(BatchError):
        image.apply_batch(words, 0x4000000000000000)
    assert image.nodes[1][3] == 0x1234
    assert not image.root_valid and image.commits == 0


def test_short_batch_is_refused():
    with pytest.raises(BatchError):
        Image().apply_batch([header_word(TARGET_RULE, 0, 3), 1], 0)


def test_bist_invalidates_the_root_and_the_tables():
    rng = random.Random(21)
    table = fitting_table(rng, 12, 0)
    image = Image()
    commit(image, table)
    keys = random_keys(rng, table, 100)
    assert any(walk(image, key).result.hit for key in keys)
    image.bist()
    assert not any(walk(image, key).result.hit for key in keys)

    plan, _ = commit(image, table)
    assert plan.stats.reused_node_rows == 0 and plan.stats.reused_rule_rows == 0
    assert all(walk(image, key).result == table.classify(key) for key in keys)


def test_capacity_counts_the_live_tree():
    image = Image()
    rules = [Rule(0, 0, number << 24, 8, priority=number, action=0) for number in range(200)]
    commit(image, Table(rules, {0: 0}))
    moved = [Rule(0, 0, number << 24, 8, priority=number + 1000, action=0) for number in range(200)]
    with pytest.raises(TableError, match="rule banks"):
        encode_update(image, Table(moved, {0: 0}))
