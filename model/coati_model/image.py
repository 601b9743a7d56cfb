import copy

from .formats import (ACTIONS, BANKS, MASK64, ROWS, TARGET_ACTION, TARGET_NODE, TARGET_RULE, FormatError,
                      decode_header)


class BatchError(Exception):
    pass


class Image:
    """Node banks, rule banks, action table and root register of one engine plus the top.

    A row that holds None was never written since reset or BIST, so its content is unknown.
    """

    def __init__(self):
        self.nodes = [[None] * ROWS for _ in range(BANKS)]
        self.rules = [[None] * ROWS for _ in range(BANKS)]
        self.actions = [None] * ACTIONS
        self.root = 0
        self.root_valid = False
        self.commits = 0

    @property
    def generation(self):
        return self.commits & 1

    def copy(self):
        return copy.deepcopy(self)

    def bist(self):
        self.nodes = [[None] * ROWS for _ in range(BANKS)]
        self.rules = [[None] * ROWS for _ in range(BANKS)]
        self.actions = [None] * ACTIONS
        self.root_valid = False

    def write_node(self, bank, row, word):
        self.nodes[bank][row] = word & MASK64

    def write_rule(self, bank, row, word):
        self.rules[bank][row] = word

    def write_action(self, index, value):
        self.actions[index] = value & MASK64

    def apply_batch(self, words, root):
        """Replay a batch as the sequencer does: entries in index order, then the root swap.

        A reserved target or an entry cut short by the word count stops the batch without a swap. Writes taken
        before that point stay in the tables.
        """
        position = 0
        while position < len(words):
            try:
                target, bank, index = decode_header(words[position])
            except FormatError as error:
                raise BatchError(str(error)) from error
            if target == TARGET_NODE:
                self._need(words, position, 1)
                self.write_node(bank, index, words[position + 1])
                position += 2
            elif target == TARGET_RULE:
                self._need(words, position, 2)
                self.write_rule(bank, index, (words[position + 1] << 64) | words[position + 2])
                position += 3
            elif target == TARGET_ACTION:
                self._need(words, position, 1)
                self.write_action(index, words[position + 1])
                position += 2
            else:
                raise BatchError(f"reserved target at staging word {position}")
        self.root = root & MASK64
        self.root_valid = True
        self.commits += 1

    @staticmethod
    def _need(words, position, count):
        if position + count >= len(words):
            raise BatchError(f"entry at staging word {position} runs past the word count {len(words)}")
