from dataclasses import dataclass, field

# ADDRESS FIELDS
DPN_BITS = 33
CHANNEL_ADDRESS_BITS = 38
GROUPS = 4
LINES_PER_PAGE = 64
WORDS_PER_LINE = 8
WORD_MASK = (1 << 64) - 1

# REMAP ENTRY FIELDS
ENTRY_VALID_BIT = 63
ENTRY_TAG_SHIFT = 34
ENTRY_TAG_MASK = (1 << 23) - 1
ENTRY_GROUP_SHIFT = 32
ENTRY_CPN_MASK = (1 << 32) - 1

# REGISTERS
REG_ID = 0x00
REG_TABLE_BASE = 0x01
REG_TABLE_GROUP = 0x02
REG_IDLE_CYCLES = 0x03
REG_STATUS = 0x04
REG_MIGRATIONS_DONE = 0x05
ENGINE_ID = 0x5645_5401

# RING STATUS
STATUS_DONE = 0x01
STATUS_REFUSED = 0x02
STATUS_NO_ANSWER = 0x03
STATUS_BAD_REGISTER = 0x04


@dataclass(frozen=True)
class Response:
    tag: int
    check: int


def split_address(address):
    """Return (dpn, line, word) of a 48-bit request address."""
    dpn = (address >> 15) & ((1 << DPN_BITS) - 1)
    line = (address >> 9) & 0x3F
    word = (address >> 6) & 0x7
    return dpn, line, word


def make_entry(dpn, group, cpn):
    tag = (dpn >> 10) & ENTRY_TAG_MASK
    return (1 << ENTRY_VALID_BIT) | (tag << ENTRY_TAG_SHIFT) | ((group & 3) << ENTRY_GROUP_SHIFT) | (cpn & ENTRY_CPN_MASK)


def decode_entry(dpn, entry):
    """Return (group, cpn) of a mapped entry, or None when the page is unmapped."""
    valid = (entry >> ENTRY_VALID_BIT) & 1
    tag = (entry >> ENTRY_TAG_SHIFT) & ENTRY_TAG_MASK
    if not valid or tag != (dpn >> 10) & ENTRY_TAG_MASK:
        return None
    return (entry >> ENTRY_GROUP_SHIFT) & 3, entry & ENTRY_CPN_MASK


def get_word(line_data, word):
    return (line_data >> (64 * word)) & WORD_MASK


def set_word(line_data, word, value):
    shift = 64 * word
    return (line_data & ~(WORD_MASK << shift)) | ((value & WORD_MASK) << shift)


def line_beats(line_data):
    """Split a 512-bit line into its two 256-bit beats, beat 0 first."""
    beat_mask = (1 << 256) - 1
    return [line_data & beat_mask, (line_data >> 256) & beat_mask]


@dataclass
class VetModel:
    table_base: int = 0
    table_group: int = 0
    memory: list = field(default_factory=lambda: [dict() for _ in range(GROUPS)])
    idle_cycles: int = 16
    unmapped_count: int = 0
    migrations_done: int = 0
    responses: list = field(default_factory=list)

    # MEMORY
    def read_line(self, group, channel_address):
        return self.memory[group].get(channel_address, 0)

    def write_line(self, group, channel_address, line_data):
        self.memory[group][channel_address] = line_data

    def table_location(self, dpn):
        """Return (group, channel address, word) of the remap entry of dpn."""
        address = (self.table_base + (dpn >> 3)) & ((1 << CHANNEL_ADDRESS_BITS) - 1)
        return self.table_group, address, dpn & 7

    def table_entry(self, dpn):
        group, address, word = self.table_location(dpn)
        return get_word(self.read_line(group, address), word)

    def set_table_entry(self, dpn, entry):
        group, address, word = self.table_location(dpn)
        self.write_line(group, address, set_word(self.read_line(group, address), word, entry))

    def map_page(self, dpn, group, cpn):
        """Write a mapping straight into the memory table, as software does before traffic."""
        self.set_table_entry(dpn, make_entry(dpn, group, cpn))

    def check_line_location(self, address):
        """Return (group, channel address, word) of the check word of a request, or None."""
        dpn, line, word = split_address(address)
        mapping = decode_entry(dpn, self.table_entry(dpn))
        if mapping is None:
            return None
        group, cpn = mapping
        return group, (cpn << 6) | line, word

    # REQUESTS
    def request(self, write, address, tag=0, check=0):
        """Apply one accepted request. A read returns its Response, a write None."""
        location = self.check_line_location(address)
        if location is None:
            self.unmapped_count = min(self.unmapped_count + 1, 0xFFFF)
            if write:
                return None
            response = Response(tag, 0)
            self.responses.append(response)
            return response

        group, channel_address, word = location
        line_data = self.read_line(group, channel_address)
        if write:
            self.write_line(group, channel_address, set_word(line_data, word, check))
            return None
        response = Response(tag, get_word(line_data, word))
        self.responses.append(response)
        return response

    def read(self, address, tag=0):
        return self.request(False, address, tag)

    def write(self, address, check, tag=0):
        return self.request(True, address, tag, check)

    # MIGRATION
    def migrate(self, dpn, new_group, new_cpn):
        """Carry out one migration completely and return the ring status."""
        old = decode_entry(dpn, self.table_entry(dpn))
        if old is not None:
            old_group, old_cpn = old
            lines = [self.read_line(old_group, (old_cpn << 6) | line) for line in range(LINES_PER_PAGE)]
            for line, line_data in enumerate(lines):
                self.write_line(new_group, (new_cpn << 6) | line, line_data)

        self.set_table_entry(dpn, make_entry(dpn, new_group, new_cpn))
        self.migrations_done = (self.migrations_done + 1) & 0xFFFF_FFFF
        return STATUS_DONE

    # REGISTERS
    def write_register(self, index, value):
        if index == REG_TABLE_BASE:
            self.table_base = value & ((1 << CHANNEL_ADDRESS_BITS) - 1)
        elif index == REG_TABLE_GROUP:
            self.table_group = value & 3
        elif index == REG_IDLE_CYCLES:
            self.idle_cycles = value & 0x1F
        else:
            return STATUS_BAD_REGISTER
        return STATUS_DONE

    def read_register(self, index):
        """Return (status, value). STATUS reports an empty lock table and an idle sequencer."""
        values = {
            REG_ID: ENGINE_ID,
            REG_TABLE_BASE: self.table_base,
            REG_TABLE_GROUP: self.table_group,
            REG_IDLE_CYCLES: self.idle_cycles,
            REG_STATUS: self.unmapped_count << 16,
            REG_MIGRATIONS_DONE: self.migrations_done,
        }
        if index not in values:
            return STATUS_BAD_REGISTER, None
        return STATUS_DONE, values[index]

    # RESULTS
    def memory_image(self):
        """Return {(group, channel address): line} of every line ever written or read."""
        return {(group, address): data for group in range(GROUPS) for address, data in self.memory[group].items()}

    def check_words(self, dpn):
        """Return the 512 check words of a mapped page in word order, or None."""
        mapping = decode_entry(dpn, self.table_entry(dpn))
        if mapping is None:
            return None
        group, cpn = mapping
        return [get_word(self.read_line(group, (cpn << 6) | line), word) for line in range(LINES_PER_PAGE) for word in range(WORDS_PER_LINE)]
