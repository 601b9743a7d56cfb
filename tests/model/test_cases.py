import re
from pathlib import Path

import pytest

from coati_model.cases import CASES, main
from coati_model.formats import END_OF_BATCHES, STAGE_WORDS, TARGET_ACTION, decode_header
from coati_model.image import Image
from coati_model.walker import walk

CASE_ROOT = Path(__file__).resolve().parents[1] / "cases"
FILES = ("batches.hex", "keys.hex", "expect.hex", "summary.txt")


def lines_of(name, file, digits):
    text = (CASE_ROOT / name / file).read_text()
    assert text.endswith("\n") and "\n\n" not in text
    lines = text.splitlines()
    assert all(re.fullmatch(f"[0-9A-F]{{{digits}}}", line) for line in lines), f"{name}/{file}"
    return [int(line, 16) for line in lines]


def read_case(name):
    words = lines_of(name, "batches.hex", 16)
    batches = []
    position = 0
    while words[position] != END_OF_BATCHES:
        count = words[position]
        assert 0 < count <= STAGE_WORDS
        batches.append((words[position + 2:position + 2 + count], words[position + 1]))
        position += 2 + count
    assert position == len(words) - 1
    keys = [(value >> 120, value >> 112 & 0xFF, value >> 104 & 0xFF, value & ((1 << 104) - 1))
            for value in lines_of(name, "keys.hex", 32)]
    expects = [(value >> 129 & 1, value >> 128 & 1, value >> 64 & ((1 << 64) - 1), value & ((1 << 64) - 1), value >> 130)
               for value in lines_of(name, "expect.hex", 34)]
    return batches, keys, expects


def replay(batches):
    image = Image()
    images = []
    for words, root in batches:
        image.apply_batch(words, root)
        images.append(image.copy())
    return images


@pytest.fixture(scope="module", params=sorted(CASES))
def case(request):
    return request.param, *read_case(request.param)


# FILE FORMAT
def test_case_files_exist():
    for name in CASES:
        for file in FILES:
            assert (CASE_ROOT / name / file).is_file(), f"{name}/{file}"


def test_keys_and_expect_agree_in_format(case):
    name, batches, keys, expects = case
    assert len(keys) == len(expects) > 0
    next_tag = [0] * 4
    for (pipeline, tag, batch, _), (previous_hit, hit, previous_action, action, spare) in zip(keys, expects):
        assert pipeline < 4 and batch < len(batches) and spare == 0
        assert tag == next_tag[pipeline]
        next_tag[pipeline] = (tag + 1) % 256
        assert hit or action == 0
        assert previous_hit or previous_action == 0
        assert batch or not previous_hit


# REPLAY OF THE WRITTEN FILES
def test_replayed_batches_give_the_expected_results(case):
    name, batches, keys, expects = case
    images = replay(batches)
    for (pipeline, tag, batch, key), (previous_hit, hit, previous_action, action, _) in zip(keys, expects):
        current = walk(images[batch], key).result
        assert (current.hit, current.action) == (hit, action), f"{name} key {key:026X} batch {batch}"
        if batch:
            previous = walk(images[batch], key, root=images[batch - 1].root).result
            assert (previous.hit, previous.action) == (previous_hit, previous_action), f"{name} key {key:026X}"


def test_generator_output_is_committed(tmp_path):
    main(["--output", str(tmp_path)])
    for name in CASES:
        for file in FILES:
            assert (tmp_path / name / file).read_bytes() == (CASE_ROOT / name / file).read_bytes(), f"{name}/{file}"


# CASE PURPOSES
@pytest.mark.parametrize("name", ["worst_depth", "small"])
def test_worst_depth_keys_walk_every_level(name):
    batches, keys, _ = read_case(name)
    images = replay(batches)
    for _, _, batch, key in keys:
        for root in {images[batch].root, images[batch - 1].root if batch else images[batch].root}:
            if root:
                result = walk(images[batch], key, root=root)
                assert (result.node_reads, result.rule_reads) == (15, 1)
                assert result.banks == tuple(level % 4 for level in range(1, 16))


def test_nested_destinations_use_full_lists():
    batches, keys, _ = read_case("nested_dst")
    images = replay(batches)
    sizes = set()
    for _, _, batch, key in keys:
        result = walk(images[batch], key)
        assert result.rule_reads == 1
        sizes.add(sum(images[batch].rules[bank][result.rule_row] >> 127 for bank in range(4)))
    assert 4 in sizes and max(result.node_reads for result in [walk(images[-1], key) for *_, key in keys]) >= 8


def test_action_race_old_key_keeps_the_old_action():
    batches, keys, expects = read_case("action_race")
    images = replay(batches)
    last_words, _ = batches[-1]
    target, _, index = decode_header(last_words[0])
    assert target == TARGET_ACTION and len(last_words) == 2
    first_tree = min(batch for _, _, batch, _ in keys)
    old_keys = [position for position, (pipeline, _, batch, _) in enumerate(keys) if batch == first_tree]
    banks = {walk(images[first_tree], keys[position][3]).result.action_index % 4 for position in old_keys}
    assert banks == {index % 4}
    last_old = max(position for position in old_keys if keys[position][0] == 0)
    assert walk(images[first_tree], keys[last_old][3]).result.action_index == index
    assert expects[last_old][3] == images[first_tree].actions[index] != last_words[1]
    assert images[-1].actions[index] == last_words[1]
