from collections import Counter, defaultdict
from dataclasses import dataclass

from .formats import (BANKS, EMPTY, ROWS, RULE_LEVEL, RULES_PER_LIST, bank_of_level, branch_word, jump_level,
                      level_bound, path_word)
from .walker import Usage, reachable

MISS_LIST = (0,) * RULES_PER_LIST
EMPTY_WORD = EMPTY << 62


class TableError(Exception):
    pass


class LeafOverflow(TableError):
    pass


class CapacityError(TableError):
    pass


class ActionConflict(TableError):
    pass


@dataclass(eq=False)
class Node:
    level: int
    outcomes: list


@dataclass
class Stats:
    wrapped_blocks: int = 0
    reused_node_rows: int = 0
    reused_rule_rows: int = 0


@dataclass
class Plan:
    root: int
    node_writes: dict
    rule_writes: dict
    action_writes: dict
    live: Usage
    stats: Stats


def _fields(rule, level):
    if level < 8:
        return rule.src, rule.src_len, 4 * (level + 1)
    return rule.dst, rule.dst_len, 4 * (level - 7)


class Builder:
    def __init__(self, table, image=None, start_rows=None, straddle=False):
        self.table = table
        self.straddle = set(range(BANKS)) if straddle else set()
        self.rules = sorted((rule for rule in table.rules if rule.can_match()), key=lambda rule: rule.priority)
        self.image = image
        self.start_rows = dict(start_rows or {})
        for bank in self.straddle:
            self.start_rows.setdefault(bank, 16)
        self.stats = Stats()

        # LIVE ROWS
        self.live = reachable(image) if image is not None else Usage([set() for _ in range(BANKS)], set(), set())
        self.node_content = [dict() for _ in range(BANKS)]
        self.node_index = [defaultdict(set) for _ in range(BANKS)]
        for bank, rows in enumerate(self.live.nodes):
            for row in rows:
                self._record_node(bank, row, image.nodes[bank][row])
        self.rule_content = {}
        self.rule_index = defaultdict(set)
        for row in self.live.rule_rows:
            self._record_rule(row, tuple(image.rules[bank][row] for bank in range(RULES_PER_LIST)))

        self.node_writes = {}
        self.rule_writes = {}
        self.destination_roots = {}

    # ABSTRACT TRIES
    def trie(self, level, rules, path):
        outcomes = []
        for value in range(16):
            bits = (path << 4) | value
            finished = []
            pending = []
            for rule in rules:
                prefix, length, known = _fields(rule, level)
                if length <= known:
                    if length == 0 or bits >> (known - length) == prefix >> (32 - length):
                        finished.append(rule)
                elif prefix >> (32 - known) == bits:
                    pending.append(rule)
            if pending:
                outcomes.append(("node", self.trie(level + 1, finished + pending, bits)))
            elif finished and level < 8:
                outcomes.append(("leaf", tuple(sorted(finished, key=lambda rule: rule.priority))))
            elif finished:
                outcomes.append(("leaf", self.leaf_list(finished, level, bits)))
            else:
                outcomes.append(None)
        return Node(level, outcomes)

    def leaf_list(self, rules, level, bits):
        kept = []
        for rule in sorted(rules, key=lambda rule: rule.priority):
            if not any(winner.covers_fields_of(rule) for winner in kept):
                kept.append(rule)
        if len(kept) > RULES_PER_LIST:
            region = f"destination nibbles {bits:0{level - 7}X} (level {level})"
            listing = "; ".join(rule.describe() for rule in kept)
            raise LeafOverflow(f"leaf at {region} needs {len(kept)} rules, at most {RULES_PER_LIST} fit: {listing}")
        return tuple(kept)

    # ROW ALLOCATION
    def _record_node(self, bank, row, word):
        self.node_content[bank][row] = word
        self.node_index[bank][word].add(row)

    def _record_rule(self, row, words):
        self.rule_content[row] = words
        self.rule_index[words].add(row)

    @staticmethod
    def _find(content, index, words):
        for base in sorted(index.get(words[0], ())):
            if all(content.get((base + i) % ROWS) == word for i, word in enumerate(words)):
                return base
        return None

    def _allocate(self, taken, length, start, wrap, what):
        for offset in range(ROWS):
            base = (start + offset) % ROWS
            if not wrap and base + length > ROWS:
                continue
            if all((base + i) % ROWS not in taken for i in range(length)):
                if base + length > ROWS:
                    self.stats.wrapped_blocks += 1
                return base
        raise CapacityError(f"{what} has no run of {length} free rows ({len(taken)} of {ROWS} rows in use, "
                            f"live tree included)")

    def place_nodes(self, bank, words, wrap):
        words = tuple(words)
        base = self._find(self.node_content[bank], self.node_index[bank], words)
        if base is not None:
            self.stats.reused_node_rows += sum(1 for i in range(len(words))
                                               if ((base + i) % ROWS) in self.live.nodes[bank])
            return base
        base = None
        if wrap and bank in self.straddle and len(words) > 1:
            # Place the first child block of the bank across row 255, so the wrap-around add is exercised.
            self.straddle.discard(bank)
            if all((ROWS - 1 + i) % ROWS not in self.node_content[bank] for i in range(len(words))):
                base = ROWS - 1
                self.stats.wrapped_blocks += 1
        if base is None:
            base = self._allocate(self.node_content[bank], len(words), self.start_rows.get(bank, 0), wrap,
                                  f"node bank {bank}")
        for i, word in enumerate(words):
            row = (base + i) % ROWS
            self._record_node(bank, row, word)
            self.node_writes[(bank, row)] = word
        return base

    def place_rule_lists(self, lists):
        lists = tuple(lists)
        base = self._find(self.rule_content, self.rule_index, lists)
        if base is not None:
            self.stats.reused_rule_rows += sum(1 for i in range(len(lists)) if base + i in self.live.rule_rows)
            return base
        base = self._allocate(self.rule_content, len(lists), self.start_rows.get("rule", 0), False, "rule banks")
        for i, words in enumerate(lists):
            self._record_rule(base + i, words)
            self.rule_writes[base + i] = words
        return base

    def place(self, level, words, wrap=False):
        if level == RULE_LEVEL:
            return self.place_rule_lists(words)
        return self.place_nodes(bank_of_level(level), words, wrap)

    # ENCODING
    def leaf_word(self, level, key):
        if level == RULE_LEVEL:
            if key is None:
                return MISS_LIST
            return tuple(rule.word() for rule in key) + (0,) * (RULES_PER_LIST - len(key))
        if key is None:
            return EMPTY_WORD
        if key not in self.destination_roots:
            self.destination_roots[key] = self.encode(self.trie(8, list(key), 0))
        return self.destination_roots[key]

    def single_step(self, node, bound):
        """Return (nibble, outcome, fallback) when `node` can be one nibble of a path node."""
        outcomes = node.outcomes
        if node.level < bound - 1:
            children = [value for value in range(16) if outcomes[value] and outcomes[value][0] == "node"]
            if len(children) != 1:
                return None
            others = [outcomes[value] for value in range(16) if value != children[0]]
            if any(other != others[0] for other in others):
                return None
            return children[0], outcomes[children[0]], others[0]
        counts = Counter(outcomes)
        if len(counts) != 2:
            return None
        (single, single_count), (other, _) = sorted(counts.items(), key=lambda item: item[1])
        if single_count != 1 or single is None:
            return None
        return outcomes.index(single), single, other

    def path_chain(self, node):
        bound = level_bound(node.level)
        skip = []
        fallback = None
        current = node
        while len(skip) < 4:
            step = self.single_step(current, bound)
            if step is None:
                break
            value, outcome, other = step
            if skip and other != fallback:
                break
            fallback = other
            skip.append(value)
            if outcome[0] == "leaf":
                return skip, bound, outcome[1], fallback
            current = outcome[1]
        if not skip:
            return None
        return skip, current.level, current, fallback

    def encode(self, node):
        level = node.level
        jump = jump_level(level)

        # PATH NODE
        chain = self.path_chain(node)
        if chain is not None:
            skip, target_level, target, fallback = chain
            if target_level == level_bound(level):
                child_row = self.place(target_level, [self.leaf_word(target_level, target)])
            else:
                child_row = self.place(target_level, [self.encode(target)])
            fallback_row = None
            if fallback is not None:
                fallback_row = self.place(jump, [self.leaf_word(jump, fallback[1])])
            return path_word(skip, child_row, fallback_row)

        # BRANCH NODE
        child_map = 0
        child_words = []
        if level not in (7, 15):
            for value, outcome in enumerate(node.outcomes):
                if outcome and outcome[0] == "node":
                    child_map |= 1 << value
                    child_words.append(self.encode(outcome[1]))
        leaf_map = 0
        targets = []
        current = None
        for value, outcome in enumerate(node.outcomes):
            if child_map >> value & 1:
                continue
            if outcome != current:
                leaf_map |= 1 << value
                targets.append(None if outcome is None else outcome[1])
                current = outcome
        if not child_map and not targets:
            return EMPTY_WORD
        child_base = self.place(level + 1, child_words, wrap=True) if child_words else 0
        leaf_words = [self.leaf_word(jump, target) for target in targets]
        leaf_base = self.place(jump, leaf_words) if leaf_words else 0
        return branch_word(child_map, leaf_map, child_base, leaf_base)

    def build(self):
        root = self.encode(self.trie(0, self.rules, 0))
        return root


def build(table, image=None, start_rows=None, straddle=False):
    """Lay out `table` in the rows that the live tree of `image` leaves free, sharing identical blocks."""
    builder = Builder(table, image, start_rows, straddle)
    root = builder.build()
    actions = {}
    for index, value in sorted(table.actions.items()):
        current = image.actions[index] if image is not None else None
        if current == value:
            continue
        if index in builder.live.actions:
            raise ActionConflict(f"action entry {index} is used by the live tree and cannot change before its swap")
        actions[index] = value
    return Plan(root, builder.node_writes, builder.rule_writes, actions, builder.live, builder.stats)
