from dataclasses import dataclass, field as dataclass_field

from .formats import ACTIONS, MASK64, rule_word, split_key

FULL_PORTS = (0, 0xFFFF)


def prefix_covers(value, length, address):
    if length == 0:
        return True
    return (address >> (32 - length)) == (value >> (32 - length))


@dataclass(frozen=True)
class Rule:
    src: int
    src_len: int
    dst: int
    dst_len: int
    sport: tuple = FULL_PORTS
    dport: tuple = FULL_PORTS
    proto: int = 0
    proto_mask: int = 0
    priority: int = 0
    action: int = 0

    def __post_init__(self):
        for name, value, length in (("src", self.src, self.src_len), ("dst", self.dst, self.dst_len)):
            if not 0 <= length <= 32:
                raise ValueError(f"{name} prefix length {length} outside 0..32")
            if not 0 <= value < (1 << 32):
                raise ValueError(f"{name} address {value:#x} outside 32 bits")
            if value & ((1 << (32 - length)) - 1):
                raise ValueError(f"{name} {value:08X}/{length} has host bits set")
        for name, bounds in (("sport", self.sport), ("dport", self.dport)):
            if len(bounds) != 2 or not all(0 <= bound <= 0xFFFF for bound in bounds):
                raise ValueError(f"{name} range {bounds} is not two 16-bit bounds")
        if not (0 <= self.proto <= 0xFF and 0 <= self.proto_mask <= 0xFF):
            raise ValueError("protocol value and mask are 8 bits")
        if not 0 <= self.priority < 4096:
            raise ValueError(f"priority {self.priority} outside 12 bits")
        if not 0 <= self.action < ACTIONS:
            raise ValueError(f"action index {self.action} outside 0..{ACTIONS - 1}")

    def matches_fields(self, src_port, dst_port, proto):
        return (self.sport[0] <= src_port <= self.sport[1]
                and self.dport[0] <= dst_port <= self.dport[1]
                and (proto & self.proto_mask) == (self.proto & self.proto_mask))

    def matches(self, key):
        src_ip, dst_ip, src_port, dst_port, proto = split_key(key)
        return (prefix_covers(self.src, self.src_len, src_ip)
                and prefix_covers(self.dst, self.dst_len, dst_ip)
                and self.matches_fields(src_port, dst_port, proto))

    def can_match(self):
        return self.sport[0] <= self.sport[1] and self.dport[0] <= self.dport[1]

    def covers_fields_of(self, other):
        # Used to drop a rule from a leaf list when a rule that wins over it matches everything it matches.
        return (self.sport[0] <= other.sport[0] and other.sport[1] <= self.sport[1]
                and self.dport[0] <= other.dport[0] and other.dport[1] <= self.dport[1]
                and (self.proto_mask & ~other.proto_mask) == 0
                and (self.proto & self.proto_mask) == (other.proto & self.proto_mask))

    def word(self):
        return rule_word(self.sport, self.dport, self.proto, self.proto_mask, self.priority, self.action)

    def describe(self):
        return (f"{self.src:08X}/{self.src_len} -> {self.dst:08X}/{self.dst_len} "
                f"sport {self.sport[0]}-{self.sport[1]} dport {self.dport[0]}-{self.dport[1]} "
                f"proto {self.proto:02X}/{self.proto_mask:02X} priority {self.priority} action {self.action}")


@dataclass(frozen=True)
class Result:
    hit: bool
    action_index: int = 0
    action: int = 0


MISS = Result(False)


def check_default_action(default_action):
    """Return the default action word of a miss after checking it.

    The default action word is what res_action carries on a miss. Software writes it through DEFAULT_LO and
    DEFAULT_HI, and rst_n clears it, so 0 gives the results after a reset (and those of release 1.3, which
    returned 0 on every miss).

    The word must be an int from 0 to 2**64 - 1. It is not masked: a value outside that range raises ValueError
    and a value that is not an int (bool and None included) raises TypeError, because the hardware word cannot
    hold it and a silently truncated word would hide a mistake in the caller.
    """
    if isinstance(default_action, bool) or not isinstance(default_action, int):
        raise TypeError(f"default action {default_action!r} is not an int")
    if not 0 <= default_action <= MASK64:
        raise ValueError(f"default action {default_action:#x} outside 64 bits")
    return default_action


def miss_result(default_action=0):
    """Result of a miss: res_hit = 0, action index 0, and the default action word (checked as in
    check_default_action). With the word 0 it equals MISS."""
    return Result(False, 0, check_default_action(default_action))


@dataclass
class Table:
    rules: tuple
    actions: dict = dataclass_field(default_factory=dict)

    def __post_init__(self):
        self.rules = tuple(self.rules)
        priorities = [rule.priority for rule in self.rules]
        if len(set(priorities)) != len(priorities):
            raise ValueError("priorities must be unique within a rule set")
        for rule in self.rules:
            if rule.action not in self.actions:
                raise ValueError(f"rule {rule.describe()} names action {rule.action} with no entry")
        for index, value in self.actions.items():
            if not 0 <= index < ACTIONS or not 0 <= value <= MASK64:
                raise ValueError(f"action entry {index} = {value:#x} out of range")

    def classify(self, key, default_action=0):
        """Result of the key by linear search over the rules.

        A miss carries `default_action` (see check_default_action), 0 by default as after rst_n.
        A hit ignores it.
        """
        miss = miss_result(default_action)
        winner = None
        for rule in self.rules:
            if rule.matches(key) and (winner is None or rule.priority < winner.priority):
                winner = rule
        if winner is None:
            return miss
        return Result(True, winner.action, self.actions[winner.action])

    def used_actions(self):
        return {rule.action: self.actions[rule.action] for rule in self.rules}
