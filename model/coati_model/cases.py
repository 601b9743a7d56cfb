import argparse
import random
from collections import Counter
from dataclasses import dataclass, replace
from pathlib import Path

from .builder import TableError, build
from .formats import (BANKS, BRANCH, END_OF_BATCHES, PATH, RULE_LEVEL, STAGE_WORDS, decode_node, decode_rule,
                      make_key, node_kind, popcount)
from .image import Image
from .rules import FULL_PORTS, Rule, Table, check_default_action, miss_result
from .update import encode_update
from .walker import reachable, walk

DEFAULT_OUTPUT = Path("tests/cases")
PIPELINES = 4


class CaseError(Exception):
    pass


@dataclass(frozen=True)
class Key:
    pipeline: int
    tag: int
    batch: int
    value: int


@dataclass(frozen=True)
class Expect:
    previous: object
    current: object
    previous_walk: object
    current_walk: object


# ADDRESS HELPERS
def inside(rng, value, length):
    return value | (rng.getrandbits(32) & ((1 << (32 - length)) - 1))


def with_nibble(rng, address, position, avoid):
    """Keep nibbles before `position`, put a nibble other than `avoid` at it and random nibbles after it."""
    keep = address >> (32 - 4 * position) << (32 - 4 * position) if position else 0
    choice = rng.choice([value for value in range(16) if value not in avoid])
    rest = rng.getrandbits(32 - 4 * (position + 1)) if position < 7 else 0
    return keep | (choice << (28 - 4 * position)) | rest


def single_child_decoys(rng, addresses):
    """One address per trie node that has a single child, diverging from the others at that nibble."""
    decoys = []
    for position in range(8):
        groups = {}
        for address in addresses:
            groups.setdefault(address >> (32 - 4 * position) if position else 0, set()).add(
                (address >> (28 - 4 * position)) & 0xF)
        for prefix, nibbles in sorted(groups.items()):
            if len(nibbles) == 1:
                base = prefix << (32 - 4 * position) if position else 0
                decoys.append(with_nibble(rng, base, position, nibbles))
    return decoys


def key_for(rng, rule, hit_bias=0.7):
    src = inside(rng, rule.src, rule.src_len)
    dst = inside(rng, rule.dst, rule.dst_len)
    if rng.random() < hit_bias:
        sport = rng.randint(*rule.sport)
        dport = rng.randint(*rule.dport)
        proto = (rule.proto & rule.proto_mask) | (rng.getrandbits(8) & ~rule.proto_mask & 0xFF)
    else:
        sport = rng.getrandbits(16)
        dport = rng.getrandbits(16)
        proto = rng.choice([6, 17, 1, rng.getrandbits(8)])
    return make_key(src, dst, sport, dport, proto)


def random_range(rng, wide=0.5):
    if rng.random() < wide:
        return FULL_PORTS
    low = rng.randrange(0x10000)
    return low, min(0xFFFF, low + rng.choice([0, 1, 15, 255, 1023, 20000]))


def random_proto(rng):
    return rng.choice([(0, 0), (0, 0), (6, 0xFF), (17, 0xFF), (0x10, 0xF0)])


# CASE RECORD
class Case:
    """Batches, keys and expected results of one test case.

    `default_action` is the 64-bit word that every miss carries in expect.hex, for the current and the previous
    tree alike. It is 0 by default, the word after rst_n, which gives the committed files under tests/cases.
    A nonzero word gives the results with that word written to DEFAULT_LO and DEFAULT_HI before the first
    key. It is checked as in rules.check_default_action (ValueError outside 64 bits,
    TypeError for a value that is not an int, never masked) and may be changed until the case is written.
    """

    def __init__(self, name, seed, default_action=0):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.default_action = default_action
        self.image = Image()
        self.batches = []
        self.trees = []
        self.table = None
        self.keys = []
        self.tags = [0] * PIPELINES
        self.notes = []
        self.loads = []

    @property
    def default_action(self):
        return self._default_action

    @default_action.setter
    def default_action(self, value):
        self._default_action = check_default_action(value)

    def commit(self, table, label, start_rows=None, straddle=False):
        plan, batches = encode_update(self.image, table, start_rows, straddle)
        first = len(self.batches)
        for number, batch in enumerate(batches):
            self.image.apply_batch(batch.words, batch.root)
            self.batches.append(batch)
            last = number == len(batches) - 1
            self.trees.append((table if last else self.table, self.image.copy(), self.image.root))
        self.table = table
        self.loads.append((label, first, len(self.batches) - 1, plan))
        return len(self.batches) - 1

    def add_key(self, pipeline, value, batch=None):
        batch = len(self.batches) - 1 if batch is None else batch
        self.keys.append(Key(pipeline, self.tags[pipeline], batch, value))
        self.tags[pipeline] = (self.tags[pipeline] + 1) % 256

    def add_keys(self, values, batch=None):
        for value in values:
            self.add_key(len(self.keys) % PIPELINES, value, batch)

    # EXPECTED RESULTS
    def expect(self, key):
        default = self.default_action
        miss = miss_result(default)
        table, image, root = self.trees[key.batch]
        current_walk = walk(image, key.value, default_action=default)
        current = table.classify(key.value, default) if table else miss
        if current_walk.result != current:
            raise CaseError(f"{self.name}: walker and linear search differ for key {key.value:026X} "
                            f"in batch {key.batch}")
        if key.batch == 0:
            return Expect(miss, current, None, current_walk)
        previous_table, previous_image, previous_root = self.trees[key.batch - 1]
        previous = previous_table.classify(key.value, default) if previous_table else miss
        previous_walk = (walk(image, key.value, root=previous_root, default_action=default)
                         if previous_table else None)
        before_writes = (walk(previous_image, key.value, root=previous_root, default_action=default)
                         if previous_table else None)
        if previous_table and (previous_walk.result != previous or before_writes.result != previous):
            raise CaseError(f"{self.name}: batch {key.batch} disturbs the tree before it for key "
                            f"{key.value:026X}")
        return Expect(previous, current, previous_walk, current_walk)

    # FILES
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        lines = []
        for batch in self.batches:
            if not 0 < len(batch.words) <= STAGE_WORDS:
                raise CaseError(f"{self.name}: batch of {len(batch.words)} words")
            lines.append(f"{len(batch.words):016X}")
            lines.append(f"{batch.root:016X}")
            lines += [f"{word:016X}" for word in batch.words]
        lines.append(f"{END_OF_BATCHES:016X}")
        (folder / "batches.hex").write_text("\n".join(lines) + "\n")

        expects = [self.expect(key) for key in self.keys]
        (folder / "keys.hex").write_text("".join(
            f"{(key.pipeline << 120) | (key.tag << 112) | (key.batch << 104) | key.value:032X}\n"
            for key in self.keys))
        (folder / "expect.hex").write_text("".join(
            f"{(int(item.previous.hit) << 129) | (int(item.current.hit) << 128) | (item.previous.action << 64) | item.current.action:034X}\n"
            for item in expects))
        (folder / "summary.txt").write_text(self.summary(expects))
        return expects

    def summary(self, expects):
        lines = [f"case {self.name} (seed {self.seed})", ""]
        if self.default_action:
            lines += [f"Default action {self.default_action:016X}: every miss carries it (this word in DEFAULT_LO "
                      "and DEFAULT_HI).", ""]
        lines += self.notes
        lines += ["", "batches"]
        for index, batch in enumerate(self.batches):
            table = self.trees[index][0]
            rules = len(table.rules) if table else 0
            state = f"tree with {rules} rules" if table else "no tree, every key misses"
            lines.append(f"  batch {index}: {len(batch.words)} staged words, root {batch.root:016X}, {state}")
        lines += ["", "trees (rows reachable from each new root; written = rows staged for it)"]
        for label, first, last, plan in self.loads:
            image = self.trees[last][1]
            profile = tree_profile(image, image.root)
            written = Counter(bank for bank, _ in plan.node_writes)
            lines.append(f"  {label} (batches {first}..{last}):")
            lines.append("    node rows per bank: " + ", ".join(
                f"bank {bank} {profile['rows'][bank]} (written {written[bank]})" for bank in range(BANKS)))
            lines.append(f"    rule-list rows: {profile['rule_rows']} (written {len(plan.rule_writes)}), "
                         f"action entries: {profile['actions']} (written {len(plan.action_writes)})")
            lines.append(f"    branch nodes {profile['branch']}, path nodes {profile['path']} "
                         f"(lengths {dict(sorted(profile['path_lengths'].items()))}, "
                         f"to the level bound {profile['path_to_bound']}, with fallback {profile['fallbacks']}), "
                         f"rules per list {dict(sorted(profile['list_sizes'].items()))}, "
                         f"child blocks across row 255: {profile['wraps']}")
        depth = Counter((item.current_walk.node_reads, item.current_walk.rule_reads) for item in expects)
        hits = sum(item.current.hit for item in expects)
        changed = sum(item.previous != item.current for item in expects if item.previous_walk is not None)
        per_batch = Counter(key.batch for key in self.keys)
        per_pipeline = Counter(key.pipeline for key in self.keys)
        lines += ["", f"keys: {len(self.keys)}, hits under their own tree: {hits}, "
                      f"result differs from the tree before: {changed}"]
        lines.append("  keys per batch: " + ", ".join(f"{batch}: {count}" for batch, count in sorted(per_batch.items())))
        lines.append("  keys per pipeline: " + ", ".join(f"{pipe}: {count}" for pipe, count in sorted(per_pipeline.items())))
        lines.append("  walk depth (node reads + rule reads: keys): " + ", ".join(
            f"{nodes}+{rules}: {count}" for (nodes, rules), count in sorted(depth.items())))
        deepest = max((item.current_walk.node_reads for item in expects), default=0)
        lines.append(f"  deepest walk: {deepest} node reads")
        return "\n".join(lines) + "\n"


def tree_profile(image, root):
    usage = reachable(image, root)
    profile = {"rows": [len(rows) for rows in usage.nodes], "rule_rows": len(usage.rule_rows),
               "actions": len(usage.actions), "branch": 0, "path": 0, "path_lengths": Counter(),
               "path_to_bound": 0, "fallbacks": 0, "list_sizes": Counter(), "wraps": 0}
    words = [(0, root)]
    for bank, rows in enumerate(usage.nodes):
        words += [(None, image.nodes[bank][row]) for row in rows]
    for _, word in words:
        kind = node_kind(word)
        node = decode_node(word)
        if kind == BRANCH:
            profile["branch"] += 1
            if node.child_map and node.child_base + popcount(node.child_map) > 256:
                profile["wraps"] += 1
        elif kind == PATH:
            profile["path"] += 1
            profile["path_lengths"][len(node.skip)] += 1
            profile["fallbacks"] += node.fallback_valid
    for row in usage.rule_rows:
        profile["list_sizes"][sum(decode_rule(image.rules[bank][row]).valid for bank in range(4))] += 1
    profile["path_to_bound"] = _paths_to_bound(image, root)
    return profile


def _paths_to_bound(image, root):
    count = 0
    pending = [(0, root)]
    seen = set()
    while pending:
        level, word = pending.pop()
        node = decode_node(word)
        targets = []
        if node_kind(word) == PATH:
            if level + len(node.skip) in (8, RULE_LEVEL):
                count += 1
            targets.append(level + len(node.skip))
            target_rows = [node.child_row]
        elif node_kind(word) == BRANCH and level not in (7, 15):
            targets = [level + 1] * popcount(node.child_map)
            target_rows = [(node.child_base + i) & 0xFF for i in range(len(targets))]
        else:
            target_rows = []
        if node_kind(word) == BRANCH:
            jump = 8 if level < 8 else RULE_LEVEL
            targets += [jump] * popcount(node.leaf_map)
            target_rows += [(node.leaf_base + i) & 0xFF for i in range(popcount(node.leaf_map))]
        elif node_kind(word) == PATH and node.fallback_valid:
            targets.append(8 if level < 8 else RULE_LEVEL)
            target_rows.append(node.fallback_row)
        for target, row in zip(targets, target_rows):
            if target < RULE_LEVEL and (target, row) not in seen:
                seen.add((target, row))
                pending.append((target, image.nodes[target % 4][row]))
    return count


# WORST DEPTH
def worst_depth_tables(rng):
    source = rng.getrandbits(32)
    first = rng.getrandbits(32)
    second = with_nibble(rng, first, 2, {first >> 20 & 0xF})
    third = with_nibble(rng, first, 5, {first >> 8 & 0xF})
    fourth = with_nibble(rng, second, 6, {second >> 4 & 0xF})
    mains = [first, second, third, fourth]

    priority = iter(range(16, 4096, 3))
    actions = {}
    rules = []
    lists = [
        [((0, 0xFFFF), (0, 1023), 6, 0xFF), ((0, 0xFFFF), (1024, 0xFFFF), 17, 0xFF),
         ((0, 32767), (0, 0xFFFF), 0, 0), ((0, 0xFFFF), (0, 0xFFFF), 1, 0xFF)],
        [((1000, 1999), (0, 0xFFFF), 0, 0), ((0, 0xFFFF), (80, 80), 6, 0xFF), ((0, 0xFFFF), (0, 0xFFFF), 17, 0xFF)],
        [((0, 0xFFFF), (53, 53), 17, 0xFF), ((0, 0xFFFF), (0, 0xFFFF), 0, 0)],
        [((0, 0xFFFF), (443, 443), 6, 0xFF), ((40000, 0xFFFF), (0, 0xFFFF), 0x10, 0xF0),
         ((0, 0xFFFF), (0, 0xFFFF), 6, 0xFF), ((0, 0xFFFF), (0, 0xFFFF), 17, 0xFF)],
    ]
    for position, destination in enumerate(mains):
        for sport, dport, proto, mask in lists[position]:
            index = 4 + len(actions)
            actions[index] = rng.getrandbits(64)
            rules.append(Rule(source, 32, destination, 32, sport, dport, proto, mask, next(priority), index))
    decoy_action = 1
    actions[decoy_action] = rng.getrandbits(64)
    for decoy in single_child_decoys(rng, mains):
        rules.append(Rule(source, 32, decoy, 32, priority=next(priority), action=decoy_action))
    for decoy in single_child_decoys(rng, [source]):
        rules.append(Rule(decoy, 32, rng.getrandbits(32), 32, priority=next(priority), action=decoy_action))
    initial = Table(rules, actions)

    # Second tree: new ranges and fresh action entries in one main list, structure unchanged.
    changed = []
    new_actions = dict(actions)
    for rule in rules:
        if rule.src == source and rule.dst == fourth and rule.action != decoy_action:
            index = 64 + len(changed)
            new_actions[index] = rng.getrandbits(64)
            low = rng.randrange(0x8000)
            changed.append(replace(rule, dport=(low, low + 0x7FFF), action=index))
        else:
            changed.append(rule)
    return initial, Table(changed, new_actions), source, mains


def worst_depth_keys(rng, table, source, mains):
    values = []
    for destination in mains:
        for _ in range(6):
            rule = rng.choice([rule for rule in table.rules if rule.dst == destination])
            values.append(key_for(rng, replace(rule, src=source), hit_bias=0.8))
    return values


def case_worst_depth(seed=11, flow_keys=150, mixed_keys=150):
    case = Case("worst_depth", seed)
    rng = case.rng
    initial, second, source, mains = worst_depth_tables(rng)
    case.commit(initial, "tree 0")
    flow = make_key(source, mains[0], 4321, 80, 6)
    for _ in range(flow_keys):
        for pipeline in range(PIPELINES):
            case.add_key(pipeline, flow)
    for _ in range(mixed_keys):
        for pipeline in range(PIPELINES):
            case.add_key(pipeline, key_for(rng, rng.choice([rule for rule in initial.rules if rule.src == source
                                                            and rule.dst in mains])))
    case.commit(second, "tree 1")
    for _ in range(mixed_keys):
        for pipeline in range(PIPELINES):
            case.add_key(pipeline, key_for(rng, rng.choice([rule for rule in second.rules if rule.src == source
                                                            and rule.dst in mains])))
    last_load = case.loads[0][2]
    case.notes += [
        "Every rule has a /32 source and a /32 destination. The main source and its four main destinations",
        "branch at every level because one decoy rule leaves each single-child node, so no path node forms.",
        f"Keys 0..{PIPELINES * flow_keys - 1} are one flow (the same key in every pipeline), the next "
        f"{PIPELINES * mixed_keys} are mixed keys on the four main paths, both sent after batch {last_load}.",
        f"The last {PIPELINES * mixed_keys} keys belong to tree 1, whose batch replaces one main rule list "
        "and its path while the keys of tree 0 are in flight.",
    ]
    return case


# NESTED DESTINATIONS
def nested_tables(rng):
    priority = iter(range(100, 4096, 7))
    actions = {}
    rules = []
    chains = []

    def action():
        index = 128 + len(actions)
        actions[index] = rng.getrandbits(64)
        return index

    for source, length in ((rng.getrandbits(24) << 8, 24), (rng.getrandbits(12) << 20, 12)):
        chain = rng.getrandbits(32)
        chains.append((source, length, chain))
        level_rules = []
        for depth in range(8, 0, -1):
            prefix = chain >> (32 - 4 * depth) << (32 - 4 * depth)
            if depth in (4, 8):
                fields = {}
            elif depth % 2:
                fields = {"dport": (1000 * depth, 1000 * depth + 999)}
            else:
                fields = {"sport": (0, 1023 * depth), "proto": 6, "proto_mask": 0xFF}
            level_rules.append(Rule(source, length, prefix, 4 * depth, priority=next(priority), action=action(),
                                    **fields))
        rules += level_rules
    default = 1
    actions[default] = rng.getrandbits(64)
    rules.append(Rule(0, 0, 0, 0, priority=4000, action=default))
    initial = Table(rules, actions)

    changed = []
    new_actions = dict(actions)
    first_source = chains[0][0]
    for rule in rules:
        if rule.src == first_source and rule.dst_len in (8, 20, 28):
            index = 512 + len(changed)
            new_actions[index] = rng.getrandbits(64)
            low = rng.randrange(0x8000)
            rule = replace(rule, dport=(low, low + 0x3FFF), action=index)
        changed.append(rule)
    return initial, Table(changed, new_actions), chains


def nested_keys(rng, chains, count):
    values = []
    for _ in range(count):
        source, length, chain = rng.choice(chains)
        src = inside(rng, source, length) if rng.random() < 0.9 else rng.getrandbits(32)
        depth = rng.randrange(9)
        dst = chain if depth == 8 else with_nibble(rng, chain, depth, {chain >> (28 - 4 * depth) & 0xF})
        sport = rng.choice([rng.randrange(0x10000), rng.randrange(2048)])
        dport = rng.choice([rng.randrange(0x10000), rng.randrange(1000, 9000)])
        proto = rng.choice([6, 6, 17, 1])
        values.append(make_key(src, dst, sport, dport, proto))
    return values


def case_nested_dst(seed=23, keys_per_batch=300):
    case = Case("nested_dst", seed)
    rng = case.rng
    initial, second, chains = nested_tables(rng)
    case.commit(initial, "tree 0")
    case.add_keys(nested_keys(rng, chains, keys_per_batch))
    case.commit(second, "tree 1")
    case.add_keys(nested_keys(rng, chains, keys_per_batch))
    case.notes += [
        "Two sources each carry rules on a nested destination chain at lengths 4, 8, .. 32, with a default rule.",
        "Leaf pushing leaves at most four rules in any list, and every walk makes exactly one rule read.",
        "Tree 1 changes the ranges and actions of three chain rules of the first source (a rule commit).",
    ]
    return case


# RANDOM RULE SETS
def random_table(rng, count, action_base, clusters=3):
    seeds = [rng.getrandbits(32) for _ in range(clusters)]
    lengths = [0, 3, 8, 12, 13, 16, 20, 24, 27, 32, 32]
    priorities = rng.sample(range(4096), count)
    rules = []
    actions = {}
    for number in range(count):
        prefixes = []
        for _ in range(2):
            length = rng.choice(lengths)
            base = rng.choice(seeds) if rng.random() < 0.8 else rng.getrandbits(32)
            base ^= rng.getrandbits(8) << 8 if rng.random() < 0.4 else 0
            prefixes.append((base >> (32 - length) << (32 - length) if length else 0, length))
        proto, mask = random_proto(rng)
        index = action_base + number
        actions[index] = rng.getrandbits(64)
        rules.append(Rule(prefixes[0][0], prefixes[0][1], prefixes[1][0], prefixes[1][1], random_range(rng),
                          random_range(rng), proto, mask, priorities[number], index))
    return Table(rules, actions)


def fitting_table(rng, count, action_base, image=None, clusters=3):
    for _ in range(200):
        table = random_table(rng, count, action_base, clusters)
        try:
            build(table, image)
        except TableError:
            continue
        return table
    raise CaseError("no random rule set fits")


def random_keys(rng, table, count):
    values = []
    for _ in range(count):
        if rng.random() < 0.85:
            values.append(key_for(rng, rng.choice(table.rules)))
        else:
            values.append(make_key(rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                                   rng.getrandbits(16), rng.getrandbits(8)))
    return values


def case_mixed(seed=37, keys_per_tree=300, rules_per_tree=(20, 16, 20)):
    case = Case("mixed", seed)
    rng = case.rng
    for number, count in enumerate(rules_per_tree):
        table = fitting_table(rng, count, 256 * (number % 2) + 8 * number, case.image)
        case.commit(table, f"tree {number}", start_rows={bank: 128 for bank in range(BANKS)} if number == 1 else None,
                    straddle=number == 0)
        case.add_keys(random_keys(rng, table, keys_per_tree))
    case.notes += [
        "Three unrelated random rule sets with prefixes of every length, port ranges, protocol masks and misses.",
        "In tree 0 the first child block of every node bank starts at row 255 and wraps into row 0.",
    ]
    return case


# UPDATES
def case_updates(seed=41, keys_per_tree=120):
    case = Case("updates", seed)
    rng = case.rng
    table = fitting_table(rng, 18, 300)
    case.commit(table, "tree 0: initial")
    case.add_keys(random_keys(rng, table, keys_per_tree))
    steps = []

    # NODE CHANGES
    extra = random_table(rng, 3, 400)
    priorities = {rule.priority for rule in table.rules}
    added = [replace(rule, priority=max(priorities) + 1 + number) for number, rule in enumerate(extra.rules)]
    table = Table(table.rules + tuple(added), {**table.actions, **extra.actions})
    steps.append(("tree 1: three rules added", table))

    # RULE CHANGES
    rules = list(table.rules)
    for position in rng.sample(range(len(rules)), 3):
        low = rng.randrange(0x8000)
        rules[position] = replace(rules[position], sport=(low, low + 0x7FFF), proto=17, proto_mask=0xFF)
    table = Table(rules, table.actions)
    steps.append(("tree 2: ranges and protocol of three rules", table))

    # ACTION CHANGES
    rules = list(table.rules)
    moved = rng.sample(range(len(rules)), 2)
    retired = [rules[position].action for position in moved]
    actions = dict(table.actions)
    for number, position in enumerate(moved):
        actions[500 + number] = rng.getrandbits(64)
        rules[position] = replace(rules[position], action=500 + number)
    table = Table(rules, actions)
    steps.append(("tree 3: two rules move to new action entries", table))

    # PREFIX CHANGES AND DELETIONS
    rules = list(table.rules)
    for position in sorted(rng.sample(range(len(rules)), 3), reverse=True):
        if rules[position].action not in retired:
            del rules[position]
    position = rng.randrange(len(rules))
    rule = rules[position]
    shorter = max(0, rule.dst_len - 5)
    rules[position] = replace(rule, dst=rule.dst >> (32 - shorter) << (32 - shorter) if shorter else 0,
                              dst_len=shorter)
    table = Table(rules, table.actions)
    steps.append(("tree 4: rules deleted and a destination prefix shortened", table))

    # REWRITE OF A RETIRED ACTION ENTRY
    rules = list(table.rules)
    actions = dict(table.actions)
    actions[retired[0]] = rng.getrandbits(64)
    position = rng.randrange(len(rules))
    rules[position] = replace(rules[position], action=retired[0])
    table = Table(rules, actions)
    steps.append((f"tree 5: action entry {retired[0]} rewritten and used again", table))

    for label, table in steps:
        case.commit(table, label)
        case.add_keys(random_keys(rng, table, keys_per_tree))
    case.notes += [
        "Six trees in sequence. Each batch writes only rows and action entries that the live tree does not use,",
        "and the rows of unchanged subtrees are shared with the tree before it.",
    ]
    return case


# ACTION RACE
def case_action_race(seed=53, rounds=24):
    case = Case("action_race", seed)
    rng = case.rng
    target = 4 * 37 + 2
    sources = [rng.getrandbits(32) for _ in range(PIPELINES)]
    destination = rng.getrandbits(32)
    actions = {}
    rules = []
    for pipeline, source in enumerate(sources):
        index = target + 4 * 8 * pipeline
        actions[index] = rng.getrandbits(64)
        rules.append(Rule(source, 32, destination, 32, priority=10 + pipeline, action=index))
    initial = Table(rules, actions)
    moved = target + 4 * 64
    second_actions = {**actions, moved: rng.getrandbits(64)}
    second = Table([replace(rules[0], action=moved)] + rules[1:], second_actions)
    third = Table(second.rules, {**second_actions, target: rng.getrandbits(64)})

    case.commit(initial, "tree 0")
    for _ in range(rounds):
        for pipeline in range(PIPELINES):
            case.add_key(pipeline, make_key(sources[pipeline], destination, rng.getrandbits(16),
                                            rng.getrandbits(16), 6))
    case.commit(second, "tree 1: pipeline 0 rule moves to a new action entry")
    for pipeline in range(PIPELINES):
        case.add_key(pipeline, make_key(sources[pipeline], destination, 1, 2, 6))
    case.commit(third, f"tree 2: only action entry {target} is rewritten")
    for pipeline in range(PIPELINES):
        case.add_key(pipeline, make_key(sources[pipeline], destination, 3, 4, 6))
    first_load = case.loads[0][2]
    case.notes += [
        f"Every key of tree 0 reads an action entry in action bank {target % 4} (indices "
        f"{', '.join(str(index) for index in sorted(actions))}).",
        f"The last key of pipeline 0 in batch {first_load} is the old-tree key. Its rule uses action entry "
        f"{target}, which tree 1 no longer uses",
        f"and the batch of tree 2 rewrites. That key must return the value of tree 0, "
        f"{actions[target]:016X}, never {third.actions[target]:016X}.",
    ]
    return case


# LATENCY
def case_small(seed=11):
    case = Case("small", seed)
    rng = case.rng
    initial, _, source, mains = worst_depth_tables(rng)
    case.commit(initial, "tree 0")
    values = worst_depth_keys(rng, initial, source, mains)
    for pipeline in range(PIPELINES):
        case.add_key(pipeline, make_key(source, mains[pipeline], 4321, 80, 6))
        case.add_key(pipeline, values[pipeline * 5])
    case.notes += ["Two keys per pipeline, each on a path of 15 node reads and one rule read (the tree of worst_depth)."]
    return case


CASES = {
    "worst_depth": case_worst_depth,
    "nested_dst": case_nested_dst,
    "mixed": case_mixed,
    "updates": case_updates,
    "action_race": case_action_race,
    "small": case_small,
}


def default_action_argument(text):
    """Parse --default-action (decimal, or hex with 0x) and check it as rules.check_default_action does."""
    try:
        return check_default_action(int(text, 0))
    except (TypeError, ValueError) as error:
        raise argparse.ArgumentTypeError(f"{text!r} is not a 64-bit word") from error


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m coati_model.cases")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--default-action", type=default_action_argument, default=0,
                        help="64-bit word that every miss carries, as written to DEFAULT_LO and DEFAULT_HI; "
                             "0, the default and the word after rst_n, gives the committed cases")
    parser.add_argument("names", nargs="*", default=list(CASES))
    arguments = parser.parse_args(argv)
    for name in arguments.names:
        case = CASES[name]()
        case.default_action = arguments.default_action
        expects = case.write(arguments.output / name)
        deepest = max(item.current_walk.node_reads for item in expects)
        print(f"{name}: {len(case.batches)} batches, {len(case.keys)} keys, deepest walk {deepest} node reads")


if __name__ == "__main__":
    main()
