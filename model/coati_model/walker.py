from dataclasses import dataclass

from .formats import (BRANCH, LEVELS, PATH, RULE_LEVEL, RULES_PER_LIST, bank_of_level, decode_node, decode_rule,
                      jump_level, level_bound, nibble, node_kind, popcount, split_key, walk_address)
from .rules import Result, miss_result


class WalkError(Exception):
    pass


@dataclass(frozen=True)
class Walk:
    result: Result
    node_reads: int
    rule_reads: int
    banks: tuple
    levels: tuple
    rule_row: int = None


def next_pointer(word, level, address):
    """Decode one node word against nibble `level` of the walk address.

    Returns (level, row) of the next read or None for a miss.
    """
    kind = node_kind(word)
    if kind == BRANCH:
        node = decode_node(word)
        value = nibble(address, level)
        below = (1 << value) - 1
        if node.child_map >> value & 1 and level not in (7, 15):
            return level + 1, (node.child_base + popcount(node.child_map & below)) & 0xFF
        runs = popcount(node.leaf_map & ((below << 1) | 1))
        if runs == 0:
            return None
        return jump_level(level), (node.leaf_base + runs - 1) & 0xFF
    if kind == PATH:
        node = decode_node(word)
        if level + len(node.skip) > level_bound(level):
            raise WalkError(f"path node at level {level} of length {len(node.skip)} crosses level {level_bound(level)}")
        if all(nibble(address, level + i) == value for i, value in enumerate(node.skip)):
            return level + len(node.skip), node.child_row
        if node.fallback_valid:
            return jump_level(level), node.fallback_row
        return None
    return None


def read_rule_list(image, row):
    words = []
    for bank in range(RULES_PER_LIST):
        word = image.rules[bank][row]
        if word is None:
            raise WalkError(f"rule bank {bank} row {row} read before it was written")
        words.append(word)
    return words


def select_rule(words, src_port, dst_port, proto):
    winner = None
    for word in words:
        rule = decode_rule(word)
        if rule.matches(src_port, dst_port, proto) and (winner is None or rule.priority < winner.priority):
            winner = rule
    return winner


def walk(image, key, root=None, default_action=0):
    """Walk the memory images for one key as the engine does.

    `root` overrides the root register, so a walk on the tree before a swap can be replayed.

    `default_action` is the 64-bit word that a miss carries in its action, misses while the root is invalid
    included, as written through DEFAULT_LO and DEFAULT_HI. It is 0 by default, the word after rst_n. A hit
    ignores it. A value outside 0 to 2**64 - 1 is rejected with ValueError and one that is not an int with
    TypeError (rules.check_default_action), never masked.
    """
    miss = miss_result(default_action)
    if root is None:
        if not image.root_valid:
            return Walk(miss, 0, 0, (), ())
        root = image.root
    address = walk_address(key)
    level = 0
    word = root
    banks = []
    levels = []
    while True:
        pointer = next_pointer(word, level, address)
        if pointer is None:
            return Walk(miss, len(banks), 0, tuple(banks), tuple(levels))
        next_level, row = pointer
        if next_level <= level or next_level > RULE_LEVEL:
            raise WalkError(f"walk moves from level {level} to level {next_level}")
        if next_level == RULE_LEVEL:
            break
        bank = bank_of_level(next_level)
        word = image.nodes[bank][row]
        if word is None:
            raise WalkError(f"node bank {bank} row {row} read before it was written")
        banks.append(bank)
        levels.append(next_level)
        level = next_level
        if len(banks) > LEVELS - 1:
            raise WalkError("walk exceeds 15 node reads")

    _, _, src_port, dst_port, proto = split_key(key)
    winner = select_rule(read_rule_list(image, row), src_port, dst_port, proto)
    if winner is None:
        return Walk(miss, len(banks), 1, tuple(banks), tuple(levels), row)
    action = image.actions[winner.action_index]
    if action is None:
        raise WalkError(f"action entry {winner.action_index} read before it was written")
    return Walk(Result(True, winner.action_index, action), len(banks), 1, tuple(banks), tuple(levels), row)


@dataclass
class Usage:
    nodes: list
    rule_rows: set
    actions: set

    def node_rows(self):
        return sum(len(rows) for rows in self.nodes)


def reachable(image, root=None):
    """Rows and action entries that some key can reach from the root."""
    usage = Usage([set() for _ in range(4)], set(), set())
    if root is None:
        if not image.root_valid:
            return usage
        root = image.root
    pending = [(0, root)]
    seen = set()
    while pending:
        level, word = pending.pop()
        targets = []
        kind = node_kind(word)
        if kind == BRANCH:
            node = decode_node(word)
            if level not in (7, 15):
                targets += [(level + 1, (node.child_base + i) & 0xFF) for i in range(popcount(node.child_map))]
            targets += [(jump_level(level), (node.leaf_base + i) & 0xFF) for i in range(popcount(node.leaf_map))]
        elif kind == PATH:
            node = decode_node(word)
            targets.append((level + len(node.skip), node.child_row))
            if node.fallback_valid:
                targets.append((jump_level(level), node.fallback_row))
        for target_level, row in targets:
            if (target_level, row) in seen:
                continue
            seen.add((target_level, row))
            if target_level == RULE_LEVEL:
                usage.rule_rows.add(row)
                for bank in range(RULES_PER_LIST):
                    rule_word = image.rules[bank][row]
                    if rule_word is not None and decode_rule(rule_word).valid:
                        usage.actions.add(decode_rule(rule_word).action_index)
                continue
            bank = bank_of_level(target_level)
            usage.nodes[bank].add(row)
            child = image.nodes[bank][row]
            if child is not None:
                pending.append((target_level, child))
    return usage
