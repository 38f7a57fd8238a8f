#!/usr/bin/env python3
"""Cycle-based reference model of Izola-ACL."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

RANGE_ENTRIES = 48
LATENCY = 12
VECTOR_BITS = 512
HEADER_BITS = 448
HEADER_MASK = (1 << HEADER_BITS) - 1
DATA_MASK = (1 << 256) - 1

# packet kinds and opcodes
KIND_LOOKUP = 0
KIND_CONFIG = 1
KIND_BYPASS = 2
OP_READ = 0
OP_WRITE = 1
OP_LOG_READ = 2
OP_LOG_WRITE = 3

# table IDs
CONTROL = 0
OFFSETS = 1
SEEDS = 2
RANGES = 3
SRC_ROOT = 4
SRC_LEVEL1 = 5
SRC_LEVEL2 = 6
SRC_LEVEL3 = 7
DST_ROOT = 8
DST_LEVEL1 = 9
DST_LEVEL2 = 10
DST_LEVEL3 = 11
BUCKET0 = 12
BUCKET1 = 13
RULE_LOW = 14
RULE_HIGH = 15
CLASS_LOW = 16
CLASS_HIGH = 17
DENY = 18
SLOT_OFF = 19
# tables of releases 1.0 and 1.1; release 1.2 adds SLOT_OFF
TABLE_COUNT = 19
RELEASES = ("1.1", "1.2")

TABLE_NAMES = {
    CONTROL: "control",
    OFFSETS: "extractor offsets",
    SEEDS: "hash seeds",
    RANGES: "port ranges",
    SRC_ROOT: "source root",
    SRC_LEVEL1: "source level 1",
    SRC_LEVEL2: "source level 2",
    SRC_LEVEL3: "source level 3",
    DST_ROOT: "destination root",
    DST_LEVEL1: "destination level 1",
    DST_LEVEL2: "destination level 2",
    DST_LEVEL3: "destination level 3",
    BUCKET0: "bucket table 0",
    BUCKET1: "bucket table 1",
    RULE_LOW: "rule map, low",
    RULE_HIGH: "rule map, high",
    CLASS_LOW: "class map, low",
    CLASS_HIGH: "class map, high",
    DENY: "deny mask",
    SLOT_OFF: "slot disable",
}

# access edge, counted from the accept edge
ACCESS_EDGE = {
    CONTROL: 1,
    OFFSETS: 1,
    RANGES: 2,
    SRC_ROOT: 2,
    DST_ROOT: 2,
    SRC_LEVEL1: 3,
    DST_LEVEL1: 3,
    SRC_LEVEL2: 4,
    DST_LEVEL2: 4,
    SRC_LEVEL3: 5,
    DST_LEVEL3: 5,
    SEEDS: 7,
    BUCKET0: 7,
    BUCKET1: 7,
    RULE_LOW: 9,
    RULE_HIGH: 9,
    CLASS_LOW: 9,
    CLASS_HIGH: 9,
    DENY: 10,
    SLOT_OFF: 1,
}

TRIE_TABLES = {
    "source": (SRC_ROOT, SRC_LEVEL1, SRC_LEVEL2, SRC_LEVEL3),
    "destination": (DST_ROOT, DST_LEVEL1, DST_LEVEL2, DST_LEVEL3),
}

# stored bits of each word
OFFSETS_MASK = 0x3F | 0x3F << 8 | 0x3F << 16 | 0x3F << 24 | 0x3F << 32 | 0x1FF << 40
SEED_BITS = 30
SEED_MASK = (1 << SEED_BITS) - 1
SEEDS_MASK = SEED_MASK | SEED_MASK << 32
WORD_MASK = {
    CONTROL: 0x3,
    OFFSETS: OFFSETS_MASK,
    SEEDS: SEEDS_MASK,
    RANGES: (1 << 48) - 1,
    BUCKET0: (1 << 64) - 1,
    BUCKET1: (1 << 64) - 1,
    RULE_LOW: DATA_MASK,
    RULE_HIGH: DATA_MASK,
    CLASS_LOW: DATA_MASK,
    CLASS_HIGH: DATA_MASK,
    DENY: DATA_MASK,
    SLOT_OFF: 0xFF,
}
for _table in (*TRIE_TABLES["source"], *TRIE_TABLES["destination"]):
    WORD_MASK[_table] = (1 << 128) - 1

# log tables of the rule-logging revision, reached by opcodes 2 and 3
LOG_MASK = 0
LOG_RATES = 1
LOG_TABLE_COUNT = 2
LOG_ACCESS_EDGE = 10
LOG_TABLE_NAMES = {LOG_MASK: "log mask", LOG_RATES: "sampling rates"}
LOG_WORD_MASK = {LOG_MASK: DATA_MASK, LOG_RATES: (1 << 32) - 1}
LOG_RATES_RESET = 0
LFSR_RESET = 0xACE1
LFSR_TAPS = 0xB400

# reset values
SEED0_RESET = 0x2A5C3E71
SEED1_RESET = 0x1D3B96C5
SEEDS_RESET = SEED0_RESET | SEED1_RESET << 32
CONTROL_RESET = 0b10
OFFSETS_RESET = 0
SLOT_OFF_RESET = 0

# result field of a lookup
RESULT_DENY = 509
RESULT_MATCH = 508
RESULT_HIT = 507
RESULT_RULE_LSB = 498
RESULT_CLASS_LSB = 492
RESULT_SRC_GROUP_LSB = 482
RESULT_DST_GROUP_LSB = 472
RESULT_LOG = 471
RESULT_LOG_RULE_LSB = 462

KEY_BITS = 23
KEY_MASK = (1 << KEY_BITS) - 1
HASH_BITS = 8


class UnknownContentError(Exception):
    """An output depends on a table word that was never written."""


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def table_words(table, range_entries=RANGE_ENTRIES):
    if table in (CONTROL, OFFSETS, SEEDS, SLOT_OFF):
        return 1
    if table == RANGES:
        return range_entries
    if table in (CLASS_LOW, CLASS_HIGH):
        return 64
    if table == DENY:
        return 2
    return 256


def word_index(table, address, range_entries=RANGE_ENTRIES):
    """Word selected by an 8-bit address, or None for a range address past the table."""
    if table == RANGES:
        return address if address < range_entries else None
    return address % table_words(table, range_entries)


def log_word_index(table, address):
    return address % 2 if table == LOG_MASK else 0


def lfsr_step(value):
    """Next value of the sampling LFSR (16-bit Galois form)."""
    return value >> 1 ^ (LFSR_TAPS if value & 1 else 0)


def rate_of(rates, slot):
    return bits(rates, 4 * slot, 4)


def is_sampled(lfsr, exponent):
    return lfsr & ((1 << exponent) - 1) == 0


def bucket_hash(key, seed):
    """Toeplitz hash: bit i is the parity of key AND seed[i+22:i]."""
    value = 0
    for i in range(HASH_BITS):
        value |= ((key & (seed >> i) & KEY_MASK).bit_count() & 1) << i
    return value


def pair_key(slot, src_group, dst_group):
    return (slot & 7) << 20 | (src_group & 0x3FF) << 10 | (dst_group & 0x3FF)


@dataclass(frozen=True)
class Offsets:
    source: int = 0
    destination: int = 0
    source_port: int = 0
    destination_port: int = 0
    protocol: int = 0
    slot: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(bits(word, 0, 6), bits(word, 8, 6), bits(word, 16, 6),
                   bits(word, 24, 6), bits(word, 32, 6), bits(word, 40, 9))

    def word(self):
        return (self.source | self.destination << 8 | self.source_port << 16
                | self.destination_port << 24 | self.protocol << 32 | self.slot << 40)


@dataclass(frozen=True)
class Fields:
    source: int
    destination: int
    source_port: int
    destination_port: int
    protocol: int
    slot: int


def extract(header, offsets):
    """Header fields at the given offsets, reading bits above 447 as zero."""
    proper = header & HEADER_MASK
    return Fields(
        source=bits(proper, 8 * offsets.source, 32),
        destination=bits(proper, 8 * offsets.destination, 32),
        source_port=bits(proper, 8 * offsets.source_port, 16),
        destination_port=bits(proper, 8 * offsets.destination_port, 16),
        protocol=bits(proper, 8 * offsets.protocol, 8),
        slot=bits(proper, offsets.slot, 3),
    )


def range_matches(entry, fields):
    if not entry & 1:
        return False
    port = fields.destination_port if bits(entry, 1, 1) else fields.source_port
    return (bits(entry, 2, 8) == fields.protocol
            and bits(entry, 10, 16) <= port <= bits(entry, 26, 16))


def trie_entry(word, byte):
    return bits(word, 16 * (byte & 7), 16)


def result_field(deny=0, match=0, hit=0, rule=0, port_class=0, src_group=0, dst_group=0,
                 log=0, log_rule=0):
    """Bits 511:448 of a lookup's output (kind 0)."""
    return (deny << RESULT_DENY | match << RESULT_MATCH | hit << RESULT_HIT
            | rule << RESULT_RULE_LSB | port_class << RESULT_CLASS_LSB
            | src_group << RESULT_SRC_GROUP_LSB | dst_group << RESULT_DST_GROUP_LSB
            | log << RESULT_LOG | log_rule << RESULT_LOG_RULE_LSB)


def decode_result(data):
    return {
        "kind": bits(data, 510, 2),
        "deny": bits(data, RESULT_DENY, 1),
        "match": bits(data, RESULT_MATCH, 1),
        "hit": bits(data, RESULT_HIT, 1),
        "rule": bits(data, RESULT_RULE_LSB, 9),
        "class": bits(data, RESULT_CLASS_LSB, 6),
        "src_group": bits(data, RESULT_SRC_GROUP_LSB, 10),
        "dst_group": bits(data, RESULT_DST_GROUP_LSB, 10),
        "log": bits(data, RESULT_LOG, 1),
        "log_rule": bits(data, RESULT_LOG_RULE_LSB, 9),
    }


@dataclass
class _Walk:
    tables: tuple
    address: int
    group: int = 0
    node: int = 0
    done: bool = False


@dataclass
class _Packet:
    accept: int
    data: int
    kind: int
    opcode: int = 0
    table: int = 0
    address: int = 0
    access: bool = False
    log_access: bool = False
    readback: int = 0
    unknown: list = field(default_factory=list)
    # lookup state
    enable: int = 0
    default_deny: int = 1
    fields: Fields = None
    walks: tuple = ()
    port_class: int = 0
    hit: int = 0
    pointer: int = 0
    candidates: int = 0
    deny: int = 0
    match: int = 0
    rule: int = 0
    sampled: bool = False
    log: int = 0
    log_rule: int = 0


@dataclass(frozen=True)
class Output:
    accept: int
    data: int


class IzolaModel:
    """Izola-ACL at its ports, stepped one clock edge at a time.

    power_up=None leaves every table that is not reset unknown until written,
    and an output that depends on an unknown word raises UnknownContentError.
    An integer fills those tables with that word instead. rule_log=True gives
    the rule-logging revision (IZOLA_RULE_LOG). release="1.2" adds table 19,
    the slot disable word; by default table 19 is a no-op as in release 1.1.
    """

    def __init__(self, range_entries=RANGE_ENTRIES, rule_log=False, power_up=None, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.range_entries = range_entries
        self.rule_log = rule_log
        self.release = release
        self.slot_disable = release != "1.1"
        self.table_count = SLOT_OFF + 1 if self.slot_disable else TABLE_COUNT
        self.tables = {}
        for table in range(self.table_count):
            count = table_words(table, range_entries)
            fill = None if power_up is None else power_up & WORD_MASK[table]
            self.tables[table] = [fill] * count
        for table in (CONTROL, OFFSETS, SEEDS, SLOT_OFF):
            if table < self.table_count:
                self.tables[table] = [None]
        mask_fill = None if power_up is None else power_up & LOG_WORD_MASK[LOG_MASK]
        self.log_tables = {LOG_MASK: [mask_fill] * 2, LOG_RATES: [None]}
        self.lfsr = None
        self.cycle = 0
        self.reset_seen = False
        self.reset_pending = False
        self.pipeline = []
        self.outputs = []
        self.out_valid = 0
        self.out_data = None

    # one clock edge
    def step(self, rst_n, valid, data):
        edge = self.cycle
        leaving = None
        if self.reset_pending:
            self._apply_reset()
        else:
            for packet in self.pipeline:
                self._stage(packet, edge - packet.accept)
            if self.pipeline and edge - self.pipeline[0].accept == LATENCY:
                leaving = self._finish(self.pipeline.pop(0))
        if rst_n and valid:
            if not self.reset_seen:
                raise ValueError(f"cycle {edge}: header accepted before the first reset")
            self.pipeline.append(self._accept(edge, data))
        self.reset_pending = not rst_n
        self.out_valid = int(leaving is not None)
        if leaving is not None:
            self.outputs.append(leaving)
            self.out_data = leaving.data
        self.cycle += 1
        return leaving

    def run(self, stimulus):
        for rst_n, valid, data in stimulus:
            self.step(rst_n, valid, data)
        return self.outputs

    def _apply_reset(self):
        self.pipeline.clear()
        self.tables[CONTROL][0] = CONTROL_RESET
        self.tables[OFFSETS][0] = OFFSETS_RESET
        self.tables[SEEDS][0] = SEEDS_RESET
        if self.slot_disable:
            self.tables[SLOT_OFF][0] = SLOT_OFF_RESET
        if self.rule_log:
            self.log_tables[LOG_RATES][0] = LOG_RATES_RESET
            self.lfsr = LFSR_RESET
        self.reset_seen = True

    def _accept(self, edge, data):
        packet = _Packet(accept=edge, data=data, kind=bits(data, 510, 2))
        if packet.kind == KIND_CONFIG:
            packet.opcode = bits(data, 508, 2)
            packet.table = bits(data, 503, 5)
            packet.address = bits(data, 495, 8)
            packet.access = packet.opcode in (OP_READ, OP_WRITE) and packet.table < self.table_count
            packet.log_access = (self.rule_log and packet.opcode in (OP_LOG_READ, OP_LOG_WRITE)
                                 and packet.table < LOG_TABLE_COUNT)
        return packet

    def _read(self, packet, table, index):
        word = self.tables[table][index]
        if word is None:
            packet.unknown.append(f"{TABLE_NAMES[table]} word {index}")
        return word

    def _read_log(self, packet, table, index):
        word = self.log_tables[table][index]
        if word is None:
            packet.unknown.append(f"{LOG_TABLE_NAMES[table]} word {index}")
        return word

    # work at edge A+stage
    def _stage(self, packet, stage):
        if packet.access and ACCESS_EDGE[packet.table] == stage:
            self._configure(packet)
        if packet.log_access and stage == LOG_ACCESS_EDGE:
            self._configure_log(packet)
        if packet.kind != KIND_LOOKUP:
            return
        # The LFSR steps for every lookup, enabled or not and its slot disabled or
        # not, so it goes ahead of the early return for disabled lookups below.
        if self.rule_log and stage == LOG_ACCESS_EDGE:
            self._sample(packet)
        if stage == 1:
            self._lookup_control(packet)
        elif not packet.enable or packet.unknown:
            return
        elif stage == 2:
            self._lookup_ranges(packet)
            for walk in packet.walks:
                self._walk_level(packet, walk, 0)
        elif stage in (3, 4, 5):
            for walk in packet.walks:
                self._walk_level(packet, walk, stage - 2)
        elif stage == 7:
            self._lookup_buckets(packet)
        elif stage == 9:
            self._lookup_maps(packet)
        elif stage == 10:
            self._lookup_deny(packet)
            if self.rule_log:
                self._lookup_log(packet)

    def _configure(self, packet):
        table = packet.table
        index = word_index(table, packet.address, self.range_entries)
        if index is None:
            packet.readback = 0
            return
        previous = self._read(packet, table, index)
        packet.readback = 0 if previous is None else previous
        if packet.opcode == OP_WRITE:
            self.tables[table][index] = packet.data & WORD_MASK[table]

    def _configure_log(self, packet):
        table = packet.table
        index = log_word_index(table, packet.address)
        previous = self._read_log(packet, table, index)
        packet.readback = 0 if previous is None else previous
        if packet.opcode == OP_LOG_WRITE:
            self.log_tables[table][index] = packet.data & LOG_WORD_MASK[table]

    def _lookup_control(self, packet):
        control = self.tables[CONTROL][0]
        packet.enable = bits(control, 0, 1)
        packet.default_deny = bits(control, 1, 1)
        if not packet.enable:
            return
        offsets = Offsets.from_word(self.tables[OFFSETS][0])
        packet.fields = extract(packet.data, offsets)
        # A lookup of a disabled slot is handled as one with enable 0 from here on:
        # it reads no further table, is never sampled, and leaves with the first result row.
        if self.slot_disable and bits(self.tables[SLOT_OFF][0], packet.fields.slot, 1):
            packet.enable = 0
            return
        packet.walks = (_Walk(TRIE_TABLES["source"], packet.fields.source),
                        _Walk(TRIE_TABLES["destination"], packet.fields.destination))

    def _lookup_ranges(self, packet):
        # Every entry takes part in the priority select, so all must be known.
        entries = [self._read(packet, RANGES, index) for index in range(self.range_entries)]
        if None in entries:
            return
        matches = (bits(entry, 42, 6) for entry in entries if range_matches(entry, packet.fields))
        packet.port_class = next(matches, 0)

    def _walk_level(self, packet, walk, level):
        if walk.done:
            return
        byte = bits(walk.address, 24 - 8 * level, 8)
        if level == 0:
            index = packet.fields.slot << 5 | byte >> 3
        else:
            index = walk.node << 5 | byte >> 3
        word = self._read(packet, walk.tables[level], index)
        if word is None:
            walk.done = True
            return
        entry = trie_entry(word, byte)
        if entry >> 15:
            walk.group = entry & 0x3FF
            walk.done = True
        elif level == 3:
            walk.group = 0
            walk.done = True
        else:
            walk.node = entry & 7

    def _lookup_buckets(self, packet):
        seeds = self.tables[SEEDS][0]
        key = pair_key(packet.fields.slot, packet.walks[0].group, packet.walks[1].group)
        words = []
        for table, seed in ((BUCKET0, bits(seeds, 0, SEED_BITS)), (BUCKET1, bits(seeds, 32, SEED_BITS))):
            words.append(self._read(packet, table, bucket_hash(key, seed)))
        if None in words:
            return
        for word in words:
            for entry in (bits(word, 0, 32), bits(word, 32, 32)):
                if entry >> 31 and bits(entry, 8, KEY_BITS) == key:
                    packet.hit = 1
                    packet.pointer = entry & 0xFF
                    return

    def _lookup_maps(self, packet):
        if not packet.hit:
            return
        words = [self._read(packet, RULE_LOW, packet.pointer),
                 self._read(packet, RULE_HIGH, packet.pointer),
                 self._read(packet, CLASS_LOW, packet.port_class),
                 self._read(packet, CLASS_HIGH, packet.port_class)]
        if None in words:
            return
        rule_low, rule_high, class_low, class_high = words
        packet.candidates = (rule_low | rule_high << 256) & (class_low | class_high << 256)

    def _lookup_deny(self, packet):
        if not packet.hit:
            return
        mask = [self._read(packet, DENY, 0), self._read(packet, DENY, 1)]
        if None in mask or not packet.candidates:
            return
        packet.rule = (packet.candidates & -packet.candidates).bit_length() - 1
        packet.match = 1
        packet.deny = bits(mask[0] | mask[1] << 256, packet.rule, 1)

    def _sample(self, packet):
        value = self.lfsr
        self.lfsr = lfsr_step(value)
        if not packet.enable or packet.unknown:
            return
        rates = self._read_log(packet, LOG_RATES, 0)
        if rates is not None:
            packet.sampled = is_sampled(value, rate_of(rates, packet.fields.slot))

    def _lookup_log(self, packet):
        if not packet.hit:
            return
        mask = [self._read_log(packet, LOG_MASK, 0), self._read_log(packet, LOG_MASK, 1)]
        if None in mask:
            return
        marked = packet.candidates & (mask[0] | mask[1] << 256)
        if packet.sampled and marked:
            packet.log = 1
            packet.log_rule = (marked & -marked).bit_length() - 1

    def _finish(self, packet):
        if packet.unknown:
            raise UnknownContentError(
                f"output of the header accepted in cycle {packet.accept} depends on "
                f"unwritten {', '.join(packet.unknown)}")
        data = packet.data
        if packet.kind == KIND_CONFIG and (packet.access or packet.log_access):
            data = (data & ~DATA_MASK) | packet.readback
        elif packet.kind == KIND_LOOKUP:
            data &= HEADER_MASK
            if not packet.enable:
                data |= result_field(deny=packet.default_deny)
            else:
                deny = packet.deny if packet.match else packet.default_deny
                data |= result_field(
                    deny=deny, match=packet.match, hit=packet.hit, rule=packet.rule,
                    port_class=packet.port_class, src_group=packet.walks[0].group,
                    dst_group=packet.walks[1].group, log=packet.log, log_rule=packet.log_rule)
        return Output(packet.accept, data)


def run(stimulus, **options):
    return IzolaModel(**options).run(stimulus)


# case files
def stimulus_line(rst_n, valid, data):
    return f"{(rst_n & 1) << 513 | (valid & 1) << 512 | data:0129x}"


def expect_line(output):
    return f"{output.accept << 512 | output.data:0136x}"


def hex_lines(path):
    """Words of a case file, without its // comment lines."""
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("//")]


def read_stimulus(path):
    stimulus = []
    for line in hex_lines(path):
        value = int(line, 16)
        stimulus.append((bits(value, 513, 1), bits(value, 512, 1), value & ((1 << 512) - 1)))
    return stimulus


def read_expected(path):
    outputs = []
    for line in hex_lines(path):
        value = int(line, 16)
        outputs.append(Output(value >> 512, value & ((1 << 512) - 1)))
    return outputs


def check_case(folder, rule_log=False, release="1.1"):
    """Replay a case folder and compare with its expect.hex; returns a list of differences."""
    folder = Path(folder)
    stimulus = read_stimulus(folder / "stim.hex")
    expected = read_expected(folder / "expect.hex")
    counts = [int(line, 16) for line in hex_lines(folder / "count.hex")]
    problems = []
    if counts != [len(stimulus), len(expected)]:
        problems.append(f"count.hex gives {counts}, the files hold {len(stimulus)} and {len(expected)} lines")
    outputs = run(stimulus, rule_log=rule_log, release=release)
    if len(outputs) != len(expected):
        problems.append(f"model gives {len(outputs)} outputs, expect.hex holds {len(expected)}")
    for index, (got, want) in enumerate(zip(outputs, expected)):
        if got != want:
            problems.append(f"output {index} (accepted in cycle {want.accept}): model {got.accept} "
                            f"{decode_result(got.data)}, file {decode_result(want.data)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay Izola-ACL case folders through the model.")
    parser.add_argument("folders", nargs="+", type=Path)
    parser.add_argument("--rule-log", action="store_true",
                        help="replay with the rule-logging revision (IZOLA_RULE_LOG)")
    parser.add_argument("--release", choices=RELEASES, default="1.1",
                        help="release whose behaviour to replay (1.2 adds table 19, slot disable)")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        problems = check_case(folder, arguments.rule_log, arguments.release)
        for problem in problems[:10]:
            print(f"{folder.name}: {problem}")
        print(f"{folder.name}: {'FAIL' if problems else 'PASS'}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
