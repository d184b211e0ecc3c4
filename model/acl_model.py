"""Reference model of the HARRIER-ACL classifier (function only, no pipeline timing)."""

from dataclasses import dataclass

OKAY = 0
SLVERR = 2

SLICES = 4
BUCKETS = 64
TABLE_WORDS = 2048
META_BASE = 48

MASK32 = 0xFFFF_FFFF
MASK39 = (1 << 39) - 1

# SEC-DED code positions
CHECK_POSITIONS = (1, 2, 4, 8, 16, 32)
DATA_POSITIONS = tuple(p for p in range(1, 39) if p & (p - 1))

NO_ERROR = "no error"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"

# CMD fields that are stored and read back
CMD_FIELDS = 0x07FF_3FF7

OP_READ, OP_WRITE, OP_INIT = 0, 1, 2
TABLE_INDEX, TABLE_ACTION, TABLE_SLICE = 0, 1, 2


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    check = 0
    for i in range(6):
        bit = 0
        for k, position in enumerate(DATA_POSITIONS):
            if position >> i & 1:
                bit ^= data >> k & 1
        check |= bit << i
    return check


def ecc_encode(data):
    data &= MASK32
    check = check_bits(data)
    return data | check << 32 | (parity(data) ^ parity(check)) << 38


def syndrome(word):
    return (word >> 32 & 0x3F) ^ check_bits(word & MASK32)


def ecc_decode(word):
    """Return (data, outcome) for a stored 39-bit word."""
    data = word & MASK32
    s = syndrome(word)
    q = parity(word & MASK39)
    if q == 0:
        return data, NO_ERROR if s == 0 else UNCORRECTABLE
    if s & (s - 1) == 0:
        return data, CORRECTED
    if s <= 38:
        return data ^ 1 << DATA_POSITIONS.index(s), CORRECTED
    return data, UNCORRECTABLE


def cmd_value(op, table=0, address=0, slice_number=0, sram=0, raw=0):
    return (op | raw << 2 | table << 4 | slice_number << 6 | sram << 8
            | address << 16)


@dataclass(frozen=True)
class Result:
    hit: int
    error: int
    rule: int
    action: int


class AclModel:

    def __init__(self, entries=40):
        self.entries = entries
        self.meta_srams = -(-entries // 16)
        self.action_tables = -(-entries // 8)
        self.slice_srams = (list(range(entries))
                            + list(range(META_BASE, META_BASE + self.meta_srams)))
        self.init_tables()
        self.reset()
        self.clk_reset = 0

    # tables

    def init_tables(self):
        self.index = [0] * TABLE_WORDS
        self.action = [[0] * TABLE_WORDS for _ in range(self.action_tables)]
        self.slice = [{sram: [0] * BUCKETS for sram in self.slice_srams}
                      for _ in range(SLICES)]

    # resets

    def reset(self):
        """rst_n: clears every register of the clk domain, never the tables."""
        self.enable = 0
        self.cmd = 0
        self.default_action = 0
        self.key_offset = [0] * 16
        self.index_bit = [0] * 11
        self.data = [0] * 8
        self.ecc_corr = [0] * (1 + self.action_tables)
        self.ecc_uncorr = [0] * (1 + self.action_tables)
        self.ecc_last = [0] * (1 + self.action_tables)
        self.rd_corr = 0
        self.rd_uncorr = 0
        self.clk_reset = 1

    def axi_reset(self):
        self.clk_reset = 0

    def start(self):
        """State a scenario starts from: both resets, init with zero DATA, ENABLE = 1.

        STATUS.CLK_RESET is left set because it depends on the order in which
        the two resets were released.
        """
        self.reset()
        for word in range(8):
            self.axi_write(0x100 + 4 * word, 0)
        self.axi_write(0x00C, cmd_value(OP_INIT))
        self.axi_write(0x004, 1)

    # error counters

    def count(self, table, address, outcome):
        if outcome == NO_ERROR:
            return
        if outcome == CORRECTED:
            self.ecc_corr[table] = min(self.ecc_corr[table] + 1, 0xFFFF)
        else:
            self.ecc_uncorr[table] = min(self.ecc_uncorr[table] + 1, 0xFFFF)
        self.ecc_last[table] = 1 << 31 | address

    # lookup

    def build_key(self, header):
        key = 0
        for i, offset in enumerate(self.key_offset):
            key |= (header >> 8 * offset & 0xFF) << 8 * i
        return key

    def index_address(self, key):
        address = 0
        for j, bit in enumerate(self.index_bit):
            address |= (key >> bit & 1) << j
        return address

    def rule_number(self, slice_number, bucket, entry):
        return (slice_number * BUCKETS + bucket) * self.entries + entry

    def entry_hits(self, slice_number, bucket, key):
        """Yield (priority, rule) for every rule of a bucket that hits."""
        srams = self.slice[slice_number]
        for entry in range(self.entries):
            field = srams[META_BASE + entry // 16][bucket] >> 16 * (entry % 16)
            if not field >> 12 & 1:
                continue
            word = srams[entry][bucket]
            value = word & (1 << 128) - 1
            mask = word >> 128
            if (key ^ value) & mask == 0:
                yield field & 0xFFF, self.rule_number(slice_number, bucket, entry)

    def beats(self, candidate, best):
        """Highest priority wins, then the lower rule index."""
        return (candidate[0], -candidate[1]) > (best[0], -best[1])

    def buckets(self, index_data):
        """Buckets read by each slice for an index word, slot by slot."""
        read = []
        for s in range(SLICES):
            field = index_data >> 8 * s & 0xFF
            first = field & 0x3F
            read.append([(first + k) % BUCKETS for k in range((field >> 6) + 1)])
        return read

    def lookup(self, header):
        key = self.build_key(header)
        address = self.index_address(key)
        index_data, outcome = ecc_decode(self.index[address])
        self.count(0, address, outcome)
        if outcome == UNCORRECTABLE:
            return Result(0, 1, 0, self.default_action)

        best = None
        for s, chain in enumerate(self.buckets(index_data)):
            for bucket in chain:
                for candidate in self.entry_hits(s, bucket, key):
                    if best is None or self.beats(candidate, best):
                        best = candidate
        if best is None:
            return Result(0, 0, 0, self.default_action)

        rule = best[1]
        table, word = rule >> 11, rule & 0x7FF
        action, outcome = ecc_decode(self.action[table][word])
        self.count(1 + table, word, outcome)
        if outcome == UNCORRECTABLE:
            return Result(1, 1, rule, self.default_action)
        return Result(1, 0, rule, action)

    # table commands

    def valid_command(self, value):
        op = value & 3
        table = value >> 4 & 3
        sram = value >> 8 & 0x3F
        address = value >> 16 & 0x7FF
        if op == OP_INIT:
            return True
        if op == 3 or table == 3:
            return False
        if table == TABLE_ACTION:
            return sram < self.action_tables
        if table == TABLE_SLICE:
            return sram in self.slice_srams and address < BUCKETS
        return True

    def command(self, value):
        if not self.valid_command(value):
            return SLVERR
        op = value & 3
        raw = value >> 2 & 1
        table = value >> 4 & 3
        slice_number = value >> 6 & 3
        sram = value >> 8 & 0x3F
        address = value >> 16 & 0x7FF
        if op == OP_INIT:
            self.cmd = value & CMD_FIELDS
            self.init_tables()
            return OKAY
        self.cmd = value & CMD_FIELDS

        if table == TABLE_SLICE:
            words = self.slice[slice_number][sram]
            if op == OP_WRITE:
                words[address] = sum(d << 32 * w for w, d in enumerate(self.data))
            else:
                self.data = [words[address] >> 32 * w & MASK32 for w in range(8)]
            return OKAY

        words = self.index if table == TABLE_INDEX else self.action[sram]
        counter = 0 if table == TABLE_INDEX else 1 + sram
        if op == OP_WRITE:
            if raw:
                words[address] = self.data[0] | (self.data[1] & 0x7F) << 32
            else:
                words[address] = ecc_encode(self.data[0])
            return OKAY
        data, outcome = ecc_decode(words[address])
        self.count(counter, address, outcome)
        self.data[0] = data
        self.data[1] = words[address] >> 32 & 0x7F
        self.rd_corr = int(outcome == CORRECTED)
        self.rd_uncorr = int(outcome == UNCORRECTABLE)
        return OKAY

    # registers

    def decode(self, address):
        """Map a byte address to (register, index), or None if unmapped."""
        address &= 0xFFFC
        fixed = {0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x00C: "CMD",
                 0x010: "DEFAULT_ACTION"}
        if address in fixed:
            return fixed[address], 0
        if 0x040 <= address < 0x040 + 4 * 16:
            return "KEY_OFFSET", (address - 0x040) // 4
        if 0x080 <= address < 0x080 + 4 * 11:
            return "INDEX_BIT", (address - 0x080) // 4
        if 0x100 <= address < 0x100 + 4 * 8:
            return "DATA", (address - 0x100) // 4
        if 0x200 <= address < 0x200 + 16 * (1 + self.action_tables):
            name = ("ECC_CORR", "ECC_UNCORR", "ECC_LAST", None)[address % 16 // 4]
            if name:
                return name, (address - 0x200) // 16
        return None

    def status(self):
        return (self.clk_reset << 2 | self.rd_corr << 4 | self.rd_uncorr << 5
                | self.enable << 8)

    def axi_read(self, address):
        """Return (data, RRESP)."""
        register = self.decode(address)
        if register is None:
            return 0, SLVERR
        name, i = register
        value = {
            "ID": lambda: 0x4841 << 16 | self.action_tables << 8 | self.entries,
            "CTRL": lambda: self.enable,
            "STATUS": self.status,
            "CMD": lambda: self.cmd,
            "DEFAULT_ACTION": lambda: self.default_action,
            "KEY_OFFSET": lambda: self.key_offset[i],
            "INDEX_BIT": lambda: self.index_bit[i],
            "DATA": lambda: self.data[i],
            "ECC_CORR": lambda: self.ecc_corr[i],
            "ECC_UNCORR": lambda: self.ecc_uncorr[i],
            "ECC_LAST": lambda: self.ecc_last[i],
        }[name]()
        return value, OKAY

    def axi_write(self, address, data):
        """Return BRESP."""
        register = self.decode(address)
        if register is None or register[0] == "ID":
            return SLVERR
        name, i = register
        data &= MASK32
        if name == "CTRL":
            self.enable = data & 1
        elif name == "STATUS":
            if data >> 2 & 1:
                self.clk_reset = 0
        elif name == "CMD":
            return self.command(data)
        elif name == "DEFAULT_ACTION":
            self.default_action = data
        elif name == "KEY_OFFSET":
            self.key_offset[i] = data & 0x3F
        elif name == "INDEX_BIT":
            self.index_bit[i] = data & 0x7F
        elif name == "DATA":
            self.data[i] = data
        elif name == "ECC_CORR":
            self.ecc_corr[i] = 0
        elif name == "ECC_UNCORR":
            self.ecc_uncorr[i] = 0
        elif name == "ECC_LAST":
            self.ecc_last[i] = 0
        return OKAY
