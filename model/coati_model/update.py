from dataclasses import dataclass

from .builder import build
from .formats import (RULES_PER_LIST, STAGE_WORDS, TARGET_ACTION, TARGET_NODE, TARGET_RULE, MASK64, header_word)


class UpdateError(Exception):
    pass


@dataclass(frozen=True)
class Batch:
    words: tuple
    root: int


def entries_of(image, plan):
    """Staged entries for a plan, leaving out rows whose known content is already right."""
    entries = []
    for (bank, row), word in sorted(plan.node_writes.items()):
        if image.nodes[bank][row] != word:
            entries.append((header_word(TARGET_NODE, bank, row), word))
    for row, words in sorted(plan.rule_writes.items()):
        for bank in range(RULES_PER_LIST):
            if image.rules[bank][row] != words[bank]:
                entries.append((header_word(TARGET_RULE, bank, row), words[bank] >> 64, words[bank] & MASK64))
    for index, value in sorted(plan.action_writes.items()):
        entries.append((header_word(TARGET_ACTION, 0, index), value))
    return entries


def split_entries(entries, hold_root, new_root, limit=STAGE_WORDS):
    """Pack entries into batches of at most `limit` staged words.

    Every batch but the last swaps in the live root again, so the rows it fills stay unreachable until the last
    commit.
    """
    if not entries:
        raise UpdateError("the new table needs no staged write, and a commit of zero words is refused")
    groups = [[]]
    for entry in entries:
        if len(groups[-1]) + len(entry) > limit:
            groups.append([])
        groups[-1].extend(entry)
    batches = [Batch(tuple(words), hold_root) for words in groups[:-1]]
    batches.append(Batch(tuple(groups[-1]), new_root))
    return batches


def encode_update(image, table, start_rows=None, straddle=False, limit=STAGE_WORDS):
    plan = build(table, image, start_rows, straddle)
    hold_root = image.root if image.root_valid else 0
    return plan, split_entries(entries_of(image, plan), hold_root, plan.root, limit)
