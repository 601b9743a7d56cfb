from dataclasses import dataclass

# SIZES
BANKS = 4
ROWS = 256
ACTIONS = 1024
LEVELS = 16
RULE_LEVEL = 16
RULES_PER_LIST = 4
STAGE_WORDS = 128
END_OF_BATCHES = 0xFFFFFFFFFFFFFFFF

MASK64 = (1 << 64) - 1

# NODE KINDS
EMPTY = 0
BRANCH = 1
PATH = 2

# STAGED ENTRY TARGETS
TARGET_NODE = 0
TARGET_RULE = 1
TARGET_ACTION = 2


class FormatError(ValueError):
    pass


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def bank_of_level(level):
    return level % BANKS


def jump_level(level):
    return 8 if level < 8 else RULE_LEVEL


def level_bound(level):
    return 8 if level < 8 else LEVELS


# WALK ADDRESS
def walk_address(key):
    return (key >> 40) & MASK64


def nibble(address, n):
    return (address >> (60 - 4 * n)) & 0xF


# KEY
def make_key(src_ip, dst_ip, src_port, dst_port, proto):
    return (src_ip << 72) | (dst_ip << 40) | (src_port << 24) | (dst_port << 8) | proto


def split_key(key):
    return (field(key, 103, 72), field(key, 71, 40), field(key, 39, 24), field(key, 23, 8), field(key, 7, 0))


# NODE WORDS
@dataclass(frozen=True)
class Branch:
    child_map: int
    leaf_map: int
    child_base: int
    leaf_base: int


@dataclass(frozen=True)
class Path:
    skip: tuple
    child_row: int
    fallback_valid: bool
    fallback_row: int


def branch_word(child_map, leaf_map, child_base, leaf_base):
    for name, value, width in (("child_map", child_map, 16), ("leaf_map", leaf_map, 16),
                               ("child_base", child_base, 8), ("leaf_base", leaf_base, 8)):
        if not 0 <= value < (1 << width):
            raise FormatError(f"{name} {value} does not fit {width} bits")
    return (BRANCH << 62) | (child_map << 46) | (leaf_map << 30) | (child_base << 22) | (leaf_base << 14)


def path_word(skip, child_row, fallback_row=None):
    if not 1 <= len(skip) <= 4:
        raise FormatError(f"path length {len(skip)} outside 1..4")
    packed = 0
    for i, value in enumerate(skip):
        packed |= (value & 0xF) << (12 - 4 * i)
    word = (PATH << 62) | ((len(skip) - 1) << 60) | (packed << 44) | (child_row << 36)
    if fallback_row is not None:
        word |= (1 << 35) | (fallback_row << 27)
    return word


def node_kind(word):
    return field(word, 63, 62)


def decode_node(word):
    kind = node_kind(word)
    if kind == BRANCH:
        return Branch(field(word, 61, 46), field(word, 45, 30), field(word, 29, 22), field(word, 21, 14))
    if kind == PATH:
        length = field(word, 61, 60) + 1
        packed = field(word, 59, 44)
        skip = tuple((packed >> (12 - 4 * i)) & 0xF for i in range(length))
        return Path(skip, field(word, 43, 36), bool(field(word, 35, 35)), field(word, 34, 27))
    return None


def popcount(value):
    return bin(value).count("1")


# RULE WORDS
@dataclass(frozen=True)
class RuleWord:
    valid: bool
    sport_lo: int
    sport_hi: int
    dport_lo: int
    dport_hi: int
    proto_value: int
    proto_mask: int
    priority: int
    action_index: int

    def matches(self, src_port, dst_port, proto):
        return (self.valid
                and self.sport_lo <= src_port <= self.sport_hi
                and self.dport_lo <= dst_port <= self.dport_hi
                and (proto & self.proto_mask) == (self.proto_value & self.proto_mask))


def rule_word(sport, dport, proto_value, proto_mask, priority, action_index):
    return ((1 << 127) | (sport[0] << 111) | (sport[1] << 95) | (dport[0] << 79) | (dport[1] << 63)
            | (proto_value << 55) | (proto_mask << 47) | (priority << 35) | (action_index << 25))


def decode_rule(word):
    return RuleWord(bool(field(word, 127, 127)), field(word, 126, 111), field(word, 110, 95),
                    field(word, 94, 79), field(word, 78, 63), field(word, 62, 55), field(word, 54, 47),
                    field(word, 46, 35), field(word, 34, 25))


# STAGED HEADERS
def header_word(target, bank, index):
    return (target << 62) | (bank << 60) | (index << 50)


def decode_header(word):
    if field(word, 49, 0):
        raise FormatError(f"header {word:016X} has nonzero bits [49:0]")
    target = field(word, 63, 62)
    bank = field(word, 61, 60)
    index = field(word, 59, 50)
    if target in (TARGET_NODE, TARGET_RULE) and index >> 8:
        raise FormatError(f"header {word:016X} has nonzero bits [59:58]")
    return target, bank, index
