"""Tests of the Izola-ACL model, table builders and generated cases."""

import json
import random
import re
from pathlib import Path

import pytest

import gen_cases
import gen_eco1_cases
import gen_log_cases
import izola_model
from izola_model import (
    BUCKET0, BUCKET1, CLASS_HIGH, CLASS_LOW, CONTROL, DENY, DST_ROOT, HEADER_MASK, LATENCY,
    LFSR_RESET, LOG_MASK, LOG_RATES, OFFSETS, RANGE_ENTRIES, RANGES, RESULT_LOG,
    RESULT_LOG_RULE_LSB, RULE_HIGH, RULE_LOW, SEED0_RESET, SEED1_RESET, SEEDS, SLOT_OFF, SRC_LEVEL3,
    SRC_ROOT, IzolaModel, Offsets, UnknownContentError, bucket_hash, check_case, decode_result,
    extract, lfsr_step, pair_key, read_stimulus,
)
from tables import (
    PAIR_CAPACITY, PairTable, PortRange, Prefix, TableCapacityError, TrieImage, bitmap_words,
    bucket_entry, build_rule_maps, class_map_words, colliding_keys, config_packet, control_word,
    first_logged_rule, first_rule, hash_rank, leaf_entry, lfsr_values, log_read_packet,
    log_write_packet, longest_prefix_match, lookup_header, new_seeds, place_pairs, port_class,
    rates_word, read_packet, seeds_word, write_packet,
)

RESET = (0, 0, 0)
IDLE = (1, 0, 0)
RESET_SEEDS = (SEED0_RESET, SEED1_RESET)
ROOT = Path(__file__).resolve().parent.parent


def packet(data):
    return (1, 1, data)


def run(stimulus, **options):
    model = IzolaModel(**options)
    outputs = model.run(stimulus + [IDLE] * LATENCY)
    return {output.accept: output.data for output in outputs}


def readback(data):
    return data & ((1 << 256) - 1)


# model: hand-made sequences with hand-derived results
def test_latency_and_pass_through():
    bypass = 2 << 510 | 0x1234 << 300 | 0xABC
    reserved_kind = 3 << 510 | 0x55
    model = IzolaModel(power_up=0)
    seen = []
    for cycle, (rst_n, valid, data) in enumerate([RESET, packet(bypass), packet(reserved_kind)]
                                                 + [IDLE] * 14):
        output = model.step(rst_n, valid, data)
        seen.append((cycle, model.out_valid, output))
    assert [(cycle, output.accept, output.data) for cycle, valid, output in seen if output] == [
        (13, 1, bypass), (14, 2, reserved_kind)]
    assert [cycle for cycle, valid, _ in seen if valid] == [13, 14]


def test_header_before_first_reset_is_refused():
    with pytest.raises(ValueError):
        IzolaModel().step(1, 1, 0)


def test_back_to_back_configuration_on_one_word():
    # class map words repeat every 64 addresses, so 0x45, 0x85 and 0xC5 are word 5
    stimulus = [RESET,
                packet(write_packet(CLASS_LOW, 0x45, 0x11)),
                packet(write_packet(CLASS_LOW, 0x85, 0x22)),
                packet(read_packet(CLASS_LOW, 0xC5)),
                packet(read_packet(CLASS_LOW, 0x05)),
                packet(write_packet(CLASS_LOW, 0x05, 0x33)),
                packet(read_packet(CLASS_LOW, 0x45))]
    outputs = run(stimulus, power_up=0)
    assert [readback(outputs[cycle]) for cycle in range(1, 7)] == [0, 0x11, 0x22, 0x22, 0x22, 0x33]
    assert outputs[2] >> 256 == write_packet(CLASS_LOW, 0x85, 0x22) >> 256


def test_control_write_between_lookups():
    # Every table zero: each trie entry is an inner entry to node 0, so both walks
    # reach level 3 and end with group 0; all ranges and buckets are invalid.
    header = 0x0F0F << 100
    stimulus = [RESET, packet(header), packet(write_packet(CONTROL, 0, control_word(1, 0))),
                packet(header), packet(write_packet(CONTROL, 0, control_word(1, 1))),
                packet(header)]
    outputs = run(stimulus, power_up=0)
    assert outputs[1] == header | 1 << 509
    assert outputs[3] == header
    assert outputs[5] == header | 1 << 509
    assert readback(outputs[2]) == 0b10 and readback(outputs[4]) == 0b01


def test_seed_write_applies_to_later_lookups_only():
    # Addresses 0.0.0.0 in slot 0 give source group 1 and destination group 2, so the
    # key is 0x402. Its bits 1 and 10 make h0[i] = seed0[i+1] ^ seed0[i+10], which for
    # 0x2A5C3E71 is 0x37. With seeds of zero every key hashes to word 0.
    key = pair_key(0, 1, 2)
    assert key == 0x402 and bucket_hash(key, SEED0_RESET) == 0x37
    lookup = 0x5A << 200
    stimulus = [RESET,
                packet(write_packet(CONTROL, 0, control_word(1, 0))),
                packet(write_packet(SRC_ROOT, 0, leaf_entry(1))),
                packet(write_packet(DST_ROOT, 0, leaf_entry(2))),
                packet(write_packet(BUCKET0, 0x37, bucket_entry(key, 5))),
                packet(write_packet(RULE_LOW, 5, 1 << 3)),
                packet(write_packet(CLASS_LOW, 0, 1 << 3)),
                packet(write_packet(DENY, 0, 1 << 3)),
                packet(lookup),
                packet(write_packet(SEEDS, 0, 0)),
                packet(lookup),
                packet(write_packet(SEEDS, 0, seeds_word(*RESET_SEEDS))),
                packet(lookup)]
    outputs = run(stimulus, power_up=0)
    hit = dict(kind=0, deny=1, match=1, hit=1, rule=3, src_group=1, dst_group=2, log=0, log_rule=0)
    miss = dict(hit, deny=0, match=0, hit=0, rule=0)
    assert decode_result(outputs[8]) == {**hit, "class": 0}
    assert decode_result(outputs[10]) == {**miss, "class": 0}
    assert decode_result(outputs[12]) == {**hit, "class": 0}
    assert outputs[8] & HEADER_MASK == lookup


def test_one_cycle_reset_with_writes_in_flight():
    # rst_n low at edge 13 only. The bypass at 1 (T-12) leaves at 13; headers at 2 to
    # 12 are dropped. Their writes land when the access edge is at most 13.
    bypass = 2 << 510 | 0x77
    in_flight = [
        packet(write_packet(DENY, 0, 0xAA)),         # accepted 2, access edge 12: lands
        packet(write_packet(RULE_LOW, 1, 0xBB)),     # 3, edge 12: lands
        packet(write_packet(RULE_LOW, 2, 0xCC)),     # 4, edge 13: lands
        packet(write_packet(RULE_HIGH, 7, 0xEE)),    # 5, edge 14: lost
        packet(write_packet(SRC_LEVEL3, 0, 0xDD)),   # 6, edge 11: lands
        packet(write_packet(BUCKET1, 9, 0x99)),      # 7, edge 14: lost
        packet(write_packet(CONTROL, 0, 0b01)),      # 8, edge 9: lands, then reset at 14
        IDLE, IDLE,
        packet(write_packet(RANGES, 4, 0x44)),       # 11, edge 13: lands
        packet(write_packet(SRC_ROOT, 3, 0x33)),     # 12, edge 14: lost
    ]
    after = [packet(read_packet(table, address)) for table, address in (
        (CONTROL, 0), (DENY, 0), (RULE_LOW, 1), (RULE_LOW, 2), (RULE_HIGH, 7), (SRC_LEVEL3, 0),
        (BUCKET1, 9), (RANGES, 4), (SRC_ROOT, 3), (OFFSETS, 0), (SEEDS, 0))]
    model = IzolaModel(power_up=0)
    stimulus = [RESET, packet(bypass)] + in_flight + [RESET] + after + [IDLE] * LATENCY
    valid_cycles = []
    for cycle, line in enumerate(stimulus):
        model.step(*line)
        if model.out_valid:
            valid_cycles.append(cycle)
    outputs = {output.accept: output.data for output in model.outputs}
    assert sorted(outputs) == [1] + list(range(14, 25))
    assert outputs[1] == bypass
    assert valid_cycles == [13] + list(range(26, 37))
    assert [readback(outputs[cycle]) for cycle in range(14, 25)] == [
        0b10, 0xAA, 0xBB, 0xCC, 0, 0xDD, 0, 0x44, 0, 0, SEED0_RESET | SEED1_RESET << 32]


def test_long_reset_takes_the_first_header_after_release():
    # Low from edge 3 to edge 9. The range write accepted at 1 reaches edge 3 and
    # lands, the root write accepted at 2 would reach edge 4 and is lost, and the
    # headers shown while rst_n is low are never taken.
    stimulus = [RESET, packet(write_packet(RANGES, 0, 0x5)),
                packet(write_packet(SRC_ROOT, 1, 0x6))]
    stimulus += [(0, 1, write_packet(RULE_LOW, 0, 0x7))] * 7
    stimulus += [packet(read_packet(SRC_ROOT, 1)), packet(read_packet(RANGES, 0)),
                 packet(read_packet(RULE_LOW, 0))]
    outputs = run(stimulus, power_up=0)
    assert sorted(outputs) == [10, 11, 12]
    assert [readback(outputs[cycle]) for cycle in (10, 11, 12)] == [0, 0x5, 0]


def test_fields_above_bit_447_read_as_zero():
    # byte 55 is 0xD2, so bits 447 and 446 are set; bits 509:448 are all ones
    junk = (1 << 62) - 1 << 448
    header = junk | 0xD2 << (8 * 55) | 0xEF << (8 * 54)
    fields = extract(header, Offsets(source=55, destination=63, source_port=54,
                                     destination_port=0, protocol=56, slot=446))
    assert fields.source == 0xD2
    assert fields.destination == 0
    assert fields.source_port == 0xD2EF
    assert fields.protocol == 0
    assert fields.slot == 0b011
    assert extract(header, Offsets(slot=511)).slot == 0


@pytest.mark.parametrize("entries", [16, RANGE_ENTRIES, 48])
def test_range_addresses_past_the_table(entries):
    stimulus = [RESET, packet(write_packet(RANGES, 8, 0x123)),
                packet(write_packet(RANGES, entries + 8, 0x456)),
                packet(read_packet(RANGES, entries + 8)), packet(read_packet(RANGES, 8)),
                packet(read_packet(RANGES, 255))]
    outputs = run(stimulus, power_up=0, range_entries=entries)
    assert [readback(outputs[cycle]) for cycle in range(2, 6)] == [0, 0, 0x123, 0]


def test_unwritten_word_is_an_error():
    stimulus = [RESET, packet(write_packet(CONTROL, 0, control_word(1, 1))), packet(0)]
    with pytest.raises(UnknownContentError, match="source root"):
        run(stimulus)
    with pytest.raises(UnknownContentError, match="deny mask"):
        run([RESET, packet(read_packet(DENY, 1))])
    assert readback(run([RESET, packet(read_packet(SEEDS, 0))])[1]) == seeds_word(*RESET_SEEDS)


def test_package_constants_agree():
    text = (ROOT / "rtl" / "izola_pkg.sv").read_text()
    values = {}
    radix = {"b": 2, "d": 10, "h": 16}
    for name, literal in re.findall(r"localparam\s+[^=;]*?(\w+)\s*=\s*([\w']+);", text):
        base, digits = (literal.split("'")[1][0], literal.split("'")[1][1:]) if "'" in literal else ("d", literal)
        values[name] = int(digits.replace("_", ""), radix[base.lower()])
    for name, value in values.items():
        ours = name[len("TABLE_"):] if name.startswith("TABLE_") else name
        if hasattr(izola_model, ours):
            assert getattr(izola_model, ours) == value, name
    assert {"RANGE_ENTRIES", "LATENCY", "SEED0_RESET", "CONTROL_RESET", "TABLE_DENY",
            "RESULT_LOG_RULE_LSB", "KIND_BYPASS", "OP_WRITE"} <= set(values)
    for name, lsb in (("KIND_LSB", 510), ("OPCODE_LSB", 508), ("TABLE_LSB", 503), ("ADDR_LSB", 495)):
        assert values[name] == lsb


# table builders
def clustered_prefixes(rng, slots, count):
    """Prefixes around one base address per slot, so that node counts stay small."""
    result = {}
    for slot in slots:
        base = rng.getrandbits(32)
        seen = {}
        for _ in range(count):
            length = rng.randint(0, 32)
            spread = min(32, 32 - length + 2)
            value = base ^ rng.getrandbits(spread) if spread else base
            mask = ((1 << length) - 1) << (32 - length)
            seen.setdefault((value & mask, length), rng.randrange(1, 1024))
        result[slot] = [Prefix(value, length, group) for (value, length), group in seen.items()]
    return result


@pytest.mark.parametrize("seed", range(4))
def test_trie_builder_matches_longest_prefix_match(seed):
    rng = random.Random(seed)
    slots = rng.sample(range(8), 3)
    prefixes = {direction: clustered_prefixes(rng, slots, 60) for direction in ("source", "destination")}
    images = {direction: TrieImage(prefixes[direction], 1000, direction) for direction in prefixes}
    offsets = Offsets(source=4, destination=8, slot=0)
    case = gen_cases.Case("trie_check", seed)
    case.preload(images["source"].words() + images["destination"].words()
                 + PairTable().words() + [(RANGES, index, 0) for index in range(RANGE_ENTRIES)])
    case.setup(offsets)
    expected = {}
    for index in range(300):
        slot = rng.choice(slots)
        addresses = []
        for direction in ("source", "destination"):
            near = rng.choice(prefixes[direction][slot])
            address = near.value ^ rng.getrandbits(rng.randint(0, 32)) if index % 4 else rng.getrandbits(32)
            addresses.append(address)
        case.lookup(offsets, *addresses, slot=slot, tag=index)
        expected[index] = tuple(longest_prefix_match(prefixes[direction][slot], address, 1000)
                                for direction, address in zip(("source", "destination"), addresses))
    case.idle(LATENCY)
    case.simulate()
    for index, groups in expected.items():
        outcome = case.outcome(index)
        assert (outcome["src_group"], outcome["dst_group"]) == groups, index
    assert any(count > 0 for count in images["source"].node_counts())


def test_trie_needing_too_many_nodes_is_refused():
    prefixes = {0: [Prefix(byte << 24 | 1 << 16, 16, byte) for byte in range(9)]}
    with pytest.raises(TableCapacityError, match="source level 1 needs more than 8 nodes"):
        TrieImage(prefixes, 0, "source")
    TrieImage({0: prefixes[0][:8]}, 0, "source")


def test_trie_nodes_are_shared_between_slots():
    same = [Prefix(10 << 24 | 1 << 16, 16, 5), Prefix(10 << 24 | 1 << 16 | 2 << 8 | 3, 32, 6)]
    image = TrieImage({slot: list(same) for slot in range(8)}, 0, "destination")
    assert image.node_counts() == [1, 1, 1]
    different = TrieImage({0: same, 1: same[:1]}, 0, "destination")
    assert different.node_counts() == [2, 1, 1]


def test_random_pair_sets_place_up_to_capacity(figures):
    failing_fills = []
    for trial in range(40):
        rng = random.Random(1000 + trial)
        keys = rng.sample(range(1 << 23), 1024)
        table = PairTable()
        assert all(table.insert(key, trial) for key in keys[:PAIR_CAPACITY]), trial
        assert all(table.find(key) == trial for key in keys[:PAIR_CAPACITY])
        fill = PAIR_CAPACITY
        while fill < len(keys) and table.insert(keys[fill], trial):
            fill += 1
        failing_fills.append(fill + 1)
    smallest = min(failing_fills)
    figures.append(f"pair insertion: 40 random sets of {PAIR_CAPACITY} placed without a rehash; "
                   f"first failing fill {smallest} to {max(failing_fills)} pairs "
                   f"(mean {sum(failing_fills) / len(failing_fills):.0f})")
    assert smallest > PAIR_CAPACITY


def test_seeds_partition_keys_differently():
    rng = random.Random(5)
    keys = rng.sample(range(1 << 23), 3000)
    other = new_seeds(rng)
    assert hash_rank(SEED0_RESET) == hash_rank(SEED1_RESET) == 8

    def shared(first, second):
        """Of the key pairs sharing a bucket under `first`, the share that also do under `second`."""
        groups = {}
        for key in keys:
            groups.setdefault(bucket_hash(key, first), []).append(key)
        together = total = 0
        for members in groups.values():
            for index, key in enumerate(members):
                for partner in members[index + 1:]:
                    total += 1
                    together += bucket_hash(key, second) == bucket_hash(partner, second)
        return together / total

    assert shared(SEED0_RESET, SEED1_RESET) < 0.02
    assert shared(SEED0_RESET, other[0]) < 0.02


def test_rehash_places_a_set_the_reset_seeds_cannot():
    keys = colliding_keys(RESET_SEEDS, pair_key(0, 0x123, 0x321), 5, fixed=0x7 << 20)
    assert len({(bucket_hash(key, SEED0_RESET), bucket_hash(key, SEED1_RESET)) for key in keys}) == 1
    table = PairTable()
    assert [table.insert(key, 1) for key in keys] == [True, True, True, True, False]
    with pytest.raises(TableCapacityError):
        place_pairs({key: 1 for key in keys}, RESET_SEEDS, rehashes=0)
    placed, attempts = place_pairs({key: 1 for key in keys}, RESET_SEEDS, random.Random(3))
    assert attempts >= 2 and placed.seeds != RESET_SEEDS

    # through the model: address byte i+1 gives the groups of key i
    source = TrieImage({0: [Prefix((index + 1) << 24, 8, key >> 10 & 0x3FF)
                            for index, key in enumerate(keys)]}, 0, "source")
    destination = TrieImage({0: [Prefix((index + 1) << 24, 8, key & 0x3FF)
                                 for index, key in enumerate(keys)]}, 0, "destination")
    offsets = Offsets(source=0, destination=4, slot=64)
    case = gen_cases.Case("rehash_check", 3)
    case.preload(source.words() + destination.words() + placed.words()
                 + [(RANGES, index, 0) for index in range(RANGE_ENTRIES)]
                 + [(RULE_LOW, 1, 1 << 9), (RULE_HIGH, 1, 0)] + class_map_words({0: {9}})
                 + [(DENY, 0, 0), (DENY, 1, 0)])
    case.setup(offsets, placed.seeds)
    for index in range(len(keys)):
        case.lookup(offsets, (index + 1) << 24, (index + 1) << 24, tag=index)
    case.idle(LATENCY)
    case.simulate()
    for index in range(len(keys)):
        assert case.outcome(index)["hit"] == 1 and case.outcome(index)["rule"] == 9


def test_rule_selection_matches_reference():
    rng = random.Random(8)
    keys = [pair_key(1, group, group + 100) for group in range(1, 31)]
    pair_rules = {key: {rng.randrange(512) for _ in range(rng.randrange(0, 12))} for key in keys}
    class_rules = {port_class: {rule for rule in range(512) if rng.random() < 0.3}
                   for port_class in range(4)}
    deny = {rule for rule in range(512) if rng.random() < 0.5}
    ranges = [PortRange(6, 100, 199, 1), PortRange(6, 150, 299, 2), PortRange(17, 0, 999, 3, destination=0)]
    pointers, rule_words = build_rule_maps(pair_rules)
    assert len(rule_words) == len({frozenset(rules) for rules in pair_rules.values()})
    pairs, _ = place_pairs(pointers)
    source = TrieImage({1: [Prefix(group << 24, 8, group) for group in range(1, 31)]}, 0, "source")
    destination = TrieImage({1: [Prefix(group << 24, 8, group + 100) for group in range(1, 31)]},
                            0, "destination")
    offsets = Offsets(source=10, destination=14, source_port=18, destination_port=20, protocol=22, slot=200)
    policy = gen_cases.Policy(offsets, source, destination, ranges, pairs, rule_words, class_rules, deny)
    case = gen_cases.Case("rule_check", 8)
    case.preload(policy.words())
    case.setup(offsets)
    expected = {}
    for index in range(200):
        group = rng.randrange(1, 31)
        protocol, source_port, destination_port = rng.choice((6, 17)), rng.randrange(1000), rng.randrange(400)
        case.lookup(offsets, group << 24, group << 24, source_port, destination_port,
                    protocol, 1, tag=index)
        found = port_class(ranges, protocol, source_port, destination_port)
        rule = first_rule(pair_rules[pair_key(1, group, group + 100)], class_rules[found])
        expected[index] = (found, rule, int(rule in deny) if rule is not None else 1)
    case.idle(LATENCY)
    case.simulate()
    for index, (found, rule, verdict) in expected.items():
        outcome = case.outcome(index)
        assert outcome["hit"] == 1 and outcome["class"] == found
        assert (outcome["match"], outcome["rule"], outcome["deny"]) == (
            (1, rule, verdict) if rule is not None else (0, 0, 1))


def test_configuration_packet_fields():
    data = config_packet(1, 17, 0xA5, 0xFEED, filler=1 << 494 | 1 << 300 | 1 << 200)
    assert data >> 510 == 1 and data >> 508 & 3 == 1 and data >> 503 & 31 == 17
    assert data >> 495 & 0xFF == 0xA5 and data & 0xFFFF == 0xFEED
    assert data >> 494 & 1 and data >> 300 & 1 and not data >> 200 & 1
    offsets = Offsets(source=1, destination=5, source_port=9, destination_port=11, protocol=13, slot=112)
    header = lookup_header(offsets, 0x0A0B0C0D, 0, filler=3 << 510 | 0xFF)
    assert header >> 510 == 0 and header >> 8 & 0xFFFFFFFF == 0x0A0B0C0D and header & 0xFF == 0xFF
    assert bitmap_words({0, 255, 256, 511}) == (1 | 1 << 255, 1 | 1 << 255)


# rule-logging revision
LOG_OFFSETS = Offsets(source=4, destination=8, slot=100)
# LFSR values of the first twelve lookups after a reset, stepped by hand from 16'hACE1
HAND_LFSR = [0xACE1, 0xE270, 0x7138, 0x389C, 0x1C4E, 0x0E27, 0xB313, 0xED89, 0xC2C4, 0x6162,
             0x30B1, 0xAC58]


def logging_tables(rates, log_rules, pair_rules=(3, 7, 300), class_rules=range(512),
                   deny_rules=(3,), slots=range(8)):
    """Packets that give slot s a pair hit at pointer 5 for a header of s << 100.

    Both tries map address 0.0.0.0 to a leaf at the root (groups 1 and 2); the
    model is built with power_up=0, so every word not written here is zero."""
    pairs = PairTable()
    for slot in slots:
        assert pairs.insert(pair_key(slot, 1, 2), 5)
    words = [(OFFSETS, 0, LOG_OFFSETS.word())]
    for slot in range(8):
        words += [(SRC_ROOT, slot << 5, leaf_entry(1)), (DST_ROOT, slot << 5, leaf_entry(2))]
    words += [word for word in pairs.words() if word[2]]
    rule_low, rule_high = bitmap_words(pair_rules)
    class_low, class_high = bitmap_words(class_rules)
    deny_low, deny_high = bitmap_words(deny_rules)
    words += [(RULE_LOW, 5, rule_low), (RULE_HIGH, 5, rule_high), (CLASS_LOW, 0, class_low),
              (CLASS_HIGH, 0, class_high), (DENY, 0, deny_low), (DENY, 1, deny_high)]
    stimulus = [packet(write_packet(*word)) for word in words]
    low, high = bitmap_words(log_rules)
    stimulus += [packet(log_write_packet(LOG_MASK, 0, low)), packet(log_write_packet(LOG_MASK, 1, high)),
                 packet(log_write_packet(LOG_RATES, 0, rates_word(rates))),
                 packet(write_packet(CONTROL, 0, control_word(1, 0)))]
    return stimulus


def log_fields(data):
    return data >> RESULT_LOG & 1, data >> RESULT_LOG_RULE_LSB & 0x1FF


def logged(outputs, cycles):
    return [outputs[cycle] >> RESULT_LOG & 1 for cycle in cycles]


def test_lfsr_sequence_from_reset():
    assert lfsr_values(12) == HAND_LFSR
    assert [lfsr_step(value) for value in HAND_LFSR[:-1]] == HAND_LFSR[1:]

    # slot 0 at rate n after a reset: the k-th lookup is sampled when HAND_LFSR[k] has n low zeros
    hand = {0: [1] * 12,
            1: [0, 1, 1, 1, 1, 0, 0, 0, 1, 1, 0, 1],
            2: [0, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 1],
            3: [0, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1],
            4: [0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]}
    for exponent, pattern in hand.items():
        stimulus = [RESET] + logging_tables((exponent,) + (15,) * 7, {7})
        start = len(stimulus)
        stimulus += [packet(0)] * 12
        outputs = run(stimulus, power_up=0, rule_log=True)
        assert logged(outputs, range(start, start + 12)) == pattern, exponent
        assert all(log_fields(outputs[cycle]) in ((0, 0), (1, 7)) for cycle in range(start, start + 12))


def test_lfsr_period_and_sampling_rates():
    seen = set()
    value = LFSR_RESET
    for _ in range((1 << 16) - 1):
        seen.add(value)
        value = lfsr_step(value)
    assert value == LFSR_RESET and len(seen) == (1 << 16) - 1 and 0 not in seen
    # over a period, rate n samples 2^(16-n) - 1 of the 65,535 values
    for exponent in range(16):
        count = sum(1 for value in seen if value & ((1 << exponent) - 1) == 0)
        assert count == (1 << (16 - exponent)) - 1, exponent


def test_sampling_rates_per_slot():
    rates = (0, 1, 2, 3, 4, 5, 6, 7)
    rng = random.Random(4)
    slots = [rng.randrange(8) for _ in range(4000)]
    stimulus = [RESET] + logging_tables(rates, {300})
    start = len(stimulus)
    stimulus += [packet(slot << 100) for slot in slots]
    outputs = run(stimulus, power_up=0, rule_log=True)
    values = lfsr_values(len(slots))
    counts = [[0, 0] for _ in range(8)]
    for index, slot in enumerate(slots):
        log, log_rule = log_fields(outputs[start + index])
        sampled = values[index] & ((1 << rates[slot]) - 1) == 0
        assert (log, log_rule) == ((1, 300) if sampled else (0, 0)), index
        counts[slot][log] += 1
    for slot, (refused, taken) in enumerate(counts):
        total = refused + taken
        rate = 2 ** -rates[slot]
        assert abs(taken - total * rate) <= 4 * (total * rate * (1 - rate)) ** 0.5 + 1, (slot, counts[slot])


def test_log_rule_is_the_lowest_marked_candidate():
    # candidates are the pair's rules {3, 7, 300} that the class map also holds
    cases = [({7, 300}, range(512), (1, 7)),
             ({300}, range(512), (1, 300)),
             ({3, 300}, range(512), (1, 3)),
             ({7, 300}, {3, 300}, (1, 300)),
             ({7, 9, 511}, {3, 300}, (0, 0)),
             (set(), range(512), (0, 0))]
    for log_rules, class_rules, fields in cases:
        stimulus = [RESET] + logging_tables((0,) * 8, log_rules, class_rules=class_rules, slots=range(7))
        start = len(stimulus)
        stimulus += [packet(0), packet(7 << 100), packet(write_packet(CONTROL, 0, control_word(0, 0))),
                     packet(0)]
        outputs = run(stimulus, power_up=0, rule_log=True)
        hit = decode_result(outputs[start])
        assert (hit["hit"], hit["match"], hit["rule"], hit["deny"]) == (1, 1, 3, 1)
        assert log_fields(outputs[start]) == fields
        assert first_logged_rule((3, 7, 300), class_rules, log_rules) == (fields[1] if fields[0] else None)
        # a missed pair and a disabled lookup are never logged
        assert decode_result(outputs[start + 1])["hit"] == 0 and log_fields(outputs[start + 1]) == (0, 0)
        assert outputs[start + 3] == 0
        # the base revision gives the same verdicts and no log fields
        base = run(stimulus, power_up=0)
        for cycle in (start, start + 1, start + 3):
            assert base[cycle] == outputs[cycle] & ~(1 << RESULT_LOG | 0x1FF << RESULT_LOG_RULE_LSB)
            assert log_fields(base[cycle]) == (0, 0)


def test_log_writes_against_adjacent_lookups():
    # all lookups sampled; candidates {3, 7, 300} with 3 the verdict's rule
    stimulus = [RESET] + logging_tables((0,) * 8, {7})
    start = len(stimulus)
    mask_3 = log_write_packet(LOG_MASK, 0x02, 1 << 3)
    mask_7 = log_write_packet(LOG_MASK, 0xFE, 1 << 7)
    stimulus += [packet(0),                                                   # old mask: 7
                 packet(mask_3),
                 packet(0),                                                   # new mask: 3
                 packet(mask_7), packet(log_read_packet(LOG_MASK, 0)), packet(0),
                 packet(log_write_packet(LOG_RATES, 0x33, rates_word((15,) * 8))),
                 packet(0),                                                   # rate 15: refused
                 packet(log_write_packet(LOG_RATES, 0, 0)), packet(log_write_packet(LOG_RATES, 0, 1)),
                 packet(0),                                                   # slot 0 at rate 1
                 packet(0)]
    outputs = run(stimulus, power_up=0, rule_log=True)
    cycle = start
    assert log_fields(outputs[cycle]) == (1, 7)
    assert readback(outputs[cycle + 1]) == 1 << 7
    assert log_fields(outputs[cycle + 2]) == (1, 3)
    assert readback(outputs[cycle + 3]) == 1 << 3 and readback(outputs[cycle + 4]) == 1 << 7
    assert log_fields(outputs[cycle + 5]) == (1, 7)
    assert readback(outputs[cycle + 6]) == 0
    assert log_fields(outputs[cycle + 7]) == (0, 0)
    assert readback(outputs[cycle + 8]) == rates_word((15,) * 8) and readback(outputs[cycle + 9]) == 0
    # lookups 4 and 5 after the reset see 1C4E and 0E27 at rate 1
    assert log_fields(outputs[cycle + 10]) == (1, 7) and log_fields(outputs[cycle + 11]) == (0, 0)
    assert all(decode_result(outputs[start + index])["rule"] == 3 for index in (0, 2, 5, 7, 10, 11))


def test_log_tables_read_back():
    rng = random.Random(6)
    mask = [rng.getrandbits(256), rng.getrandbits(256)]
    all_ones = (1 << 256) - 1
    stimulus = [RESET,
                packet(log_read_packet(LOG_RATES, 0x7F)),                     # 1: reset value
                packet(log_write_packet(LOG_MASK, 0x10, mask[0])),            # 2: word 0
                packet(log_write_packet(LOG_MASK, 0x11, mask[1])),            # 3: word 1
                packet(log_read_packet(LOG_MASK, 0xF0)),                      # 4
                packet(log_read_packet(LOG_MASK, 0xF1)),                      # 5
                packet(log_write_packet(LOG_RATES, 0x01, all_ones)),          # 6
                packet(log_read_packet(LOG_RATES, 0xFE)),                     # 7: 32 bits kept
                packet(write_packet(CONTROL, 0, control_word(0, 0))),         # 8
                packet(read_packet(CONTROL, 0)),                              # 9
                packet(log_read_packet(LOG_MASK, 0)),                         # 10
                packet(log_write_packet(SEEDS, 0, 0x1234)),                   # 11: table ID 2
                packet(log_read_packet(31, 0)),                               # 12
                packet(read_packet(SEEDS, 0)),                                # 13
                packet(log_read_packet(LOG_RATES, 0))]                        # 14
    stimulus += [IDLE] * LATENCY + [RESET]
    after = len(stimulus)
    stimulus += [packet(log_read_packet(LOG_RATES, 0)), packet(log_read_packet(LOG_MASK, 1))]
    outputs = run(stimulus, power_up=0, rule_log=True)
    assert [readback(outputs[cycle]) for cycle in range(1, 8)] == [
        0, 0, 0, mask[0], mask[1], 0, 0xFFFFFFFF]
    assert outputs[2] >> 256 == stimulus[2][2] >> 256
    assert readback(outputs[9]) == control_word(0, 0) and readback(outputs[10]) == mask[0]
    assert outputs[11] == stimulus[11][2] and outputs[12] == stimulus[12][2]
    assert readback(outputs[13]) == seeds_word(*RESET_SEEDS)
    assert readback(outputs[14]) == 0xFFFFFFFF
    assert readback(outputs[after]) == 0 and readback(outputs[after + 1]) == mask[1]
    # the base revision leaves every log packet unchanged
    base = run(stimulus, power_up=0)
    for cycle in (1, 2, 4, 6, 7, 10, 11, 12, 14, after, after + 1):
        assert base[cycle] == stimulus[cycle][2]


def test_unwritten_log_mask_is_an_error():
    stimulus = [RESET] + logging_tables((0,) * 8, {7})
    lookup = len(stimulus)
    stimulus += [packet(0)]
    assert log_fields(run(stimulus, power_up=0, rule_log=True)[lookup]) == (1, 7)

    # the same tables with the log mask never written
    mask_writes = {log_write_packet(LOG_MASK, word, value) for word, value in
                   enumerate(bitmap_words({7}))}
    model = IzolaModel(rule_log=True, power_up=0)
    model.log_tables[LOG_MASK] = [None, None]
    with pytest.raises(UnknownContentError, match="log mask word 0"):
        model.run([line for line in stimulus if line[2] not in mask_writes] + [IDLE] * LATENCY)
    with pytest.raises(UnknownContentError, match="log mask word 1"):
        IzolaModel(rule_log=True).run([RESET, packet(log_read_packet(LOG_MASK, 0x81))] + [IDLE] * LATENCY)


@pytest.mark.parametrize("prior", [0x0000, 0xFFFF, 0x8000, 0x1234, 0xACE1])
def test_lfsr_reset_from_any_prior_state(prior):
    rng = random.Random(prior)
    tables = logging_tables((1, 2, 3, 1, 2, 3, 1, 2), {7, 300})
    after = [packet(write_packet(OFFSETS, 0, LOG_OFFSETS.word())),
             packet(log_write_packet(LOG_RATES, 0, rates_word((1, 2, 3, 1, 2, 3, 1, 2)))),
             packet(write_packet(CONTROL, 0, control_word(1, 0)))]
    after += [packet(rng.randrange(8) << 100) for _ in range(40)]
    reference = IzolaModel(rule_log=True, power_up=0).run([RESET] + tables + after + [IDLE] * LATENCY)

    # unknown state before the first reset, then traffic and a reset in mid-traffic
    model = IzolaModel(rule_log=True, power_up=0)
    model.lfsr = prior
    traffic = [packet(rng.randrange(8) << 100) for _ in range(rng.randrange(20, 60))]
    outputs = model.run([RESET, RESET] + tables + traffic + [RESET] + after + [IDLE] * LATENCY)
    assert [output.data for output in outputs[-40:]] == [output.data for output in reference[-40:]]
    logs = [output.data >> RESULT_LOG & 1 for output in reference[-40:]]
    assert 0 < sum(logs) < 40


# release 1.2: table 19, slot disable
def slot_word_packets(word, address=0):
    """A write of table 19 with junk above bit 7, and a read with junk in its data."""
    junk = 0x5A5A << 200 | 0xC300
    return (packet(write_packet(SLOT_OFF, address, junk | word)),
            packet(config_packet(0, SLOT_OFF, address ^ 0xFF, junk | 0x3C)))


def test_slot_disable_word_reads_and_writes():
    write_a, read_a = slot_word_packets(0xA5, 0x00)
    write_b, read_b = slot_word_packets(0x0F, 0x9C)
    stimulus = [RESET, read_a, write_a, write_b, read_b, packet(read_packet(SLOT_OFF, 0x41))]
    outputs = run(stimulus, release="1.2")
    assert [readback(outputs[cycle]) for cycle in range(1, 6)] == [0, 0, 0xA5, 0x0F, 0x0F]
    for cycle in range(1, 6):
        assert outputs[cycle] >> 256 == stimulus[cycle][2] >> 256
    # release 1.1, the default: table 19 is a no-op like 20 to 31
    earlier = run(stimulus)
    assert all(earlier[cycle] == stimulus[cycle][2] for cycle in range(1, 6))


def test_slot_disable_against_adjacent_lookups():
    # every slot hits at pointer 5 and matches rule 3, which denies; default_deny is 0
    stimulus = [RESET] + logging_tables((0,) * 8, set())
    start = len(stimulus)
    slot = [packet(value << 100) for value in range(8)]
    stimulus += [slot[3], packet(write_packet(SLOT_OFF, 0x77, 1 << 3)), slot[3], slot[4],
                 slot[3], packet(write_packet(SLOT_OFF, 0, 0xFF)), slot[0], slot[7],
                 packet(write_packet(SLOT_OFF, 0, 0xFF & ~(1 << 7))), slot[7], slot[6],
                 packet(write_packet(SLOT_OFF, 0, 0)), slot[3]]
    outputs = run(stimulus, power_up=0, release="1.2")
    carried = [start, start + 3, start + 9, start + 12]
    disabled = [start + 2, start + 4, start + 6, start + 7, start + 10]
    for cycle in carried:
        assert decode_result(outputs[cycle])["rule"] == 3 and decode_result(outputs[cycle])["deny"] == 1
    for cycle in disabled:
        assert outputs[cycle] == stimulus[cycle][2]
    assert [readback(outputs[start + index]) for index in (1, 5, 8, 11)] == [0, 1 << 3, 0xFF, 0x7F]
    earlier = run(stimulus, power_up=0)
    assert all(decode_result(earlier[cycle])["hit"] for cycle in carried + disabled)


def test_control_word_bits_above_1_leave_slots_enabled():
    stimulus = [RESET] + logging_tables((0,) * 8, set())
    start = len(stimulus)
    stimulus += [packet(write_packet(CONTROL, 0, (1 << 256) - 1))]
    stimulus += [packet(value << 100) for value in range(8)]
    stimulus += [packet(read_packet(SLOT_OFF, 0)), packet(read_packet(CONTROL, 0))]
    outputs = run(stimulus, power_up=0, release="1.2")
    assert all(decode_result(outputs[start + 1 + value])["hit"] for value in range(8))
    assert readback(outputs[start + 9]) == 0 and readback(outputs[start + 10]) == 0b11


def test_slot_disable_word_is_reset():
    # rst_n low at edge 16. The write accepted at 15 (T-1) lands at 16 and is dropped,
    # the reset puts 0 back at 17, and the write shown while rst_n is low is not taken.
    stimulus = [RESET, packet(write_packet(SLOT_OFF, 0, 0x81)), packet(read_packet(SLOT_OFF, 0))]
    stimulus += [IDLE] * 12 + [packet(write_packet(SLOT_OFF, 0, 0xFF)),
                               (0, 1, write_packet(SLOT_OFF, 0, 0x42)),
                               packet(read_packet(SLOT_OFF, 0)), packet(write_packet(SLOT_OFF, 0, 0x18))]
    outputs = run(stimulus, power_up=0, release="1.2")
    assert sorted(outputs) == [1, 2, 17, 18]
    assert [readback(outputs[cycle]) for cycle in (1, 2, 17, 18)] == [0, 0x81, 0, 0]


def test_disabled_slot_is_not_logged_and_steps_the_lfsr():
    # Slot 1 at rate 0 is disabled, slot 0 at rate 1 is not. Lookups alternate between
    # them, so slot 0 sees every second value of HAND_LFSR; its rule 7 is marked.
    stimulus = [RESET] + logging_tables((1, 0) + (15,) * 6, {7})
    stimulus += [packet(write_packet(SLOT_OFF, 0, 1 << 1))]
    start = len(stimulus)
    stimulus += [packet(value << 100) for value in (1, 0) * 6]
    outputs = run(stimulus, power_up=0, rule_log=True, release="1.2")
    assert [outputs[start + index] for index in range(0, 12, 2)] == [1 << 100] * 6
    assert logged(outputs, range(start + 1, start + 12, 2)) == [1, 1, 0, 0, 1, 1]
    assert all(HAND_LFSR[index] & 1 == 0 for index in (1, 3, 9, 11))
    # release 1.1 logs every lookup of slot 1
    earlier = run(stimulus, power_up=0, rule_log=True)
    assert logged(earlier, range(start, start + 12, 2)) == [1] * 6
    assert logged(earlier, range(start + 1, start + 12, 2)) == [1, 1, 0, 0, 1, 1]


@pytest.mark.parametrize("rule_log", [False, True])
def test_tables_20_to_31_and_log_opcodes_leave_table_19(rule_log):
    stimulus = [RESET] + logging_tables((0,) * 8, set())
    start = len(stimulus)
    for table in range(SLOT_OFF + 1, 32):
        stimulus += [packet(config_packet(opcode, table, 0, (1 << 256) - 1)) for opcode in (0, 1)]
    stimulus += [packet(config_packet(opcode, SLOT_OFF, 0, (1 << 256) - 1)) for opcode in (2, 3)]
    stop = len(stimulus)
    stimulus += [packet(value << 100) for value in range(8)] + [packet(read_packet(SLOT_OFF, 0))]
    outputs = run(stimulus, power_up=0, rule_log=rule_log, release="1.2")
    assert all(outputs[cycle] == stimulus[cycle][2] for cycle in range(start, stop))
    assert all(decode_result(outputs[stop + value])["hit"] for value in range(8))
    assert readback(outputs[stop + 8]) == 0


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        IzolaModel(release="1.3")


# generated cases
def test_cases_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.build(name).save(tmp_path)
        for file_name in ("stim.hex", "expect.hex", "count.hex"):
            committed = ROOT / "tests" / "cases" / name / file_name
            assert committed.exists(), f"{committed} is missing; run model/gen_cases.py"
            assert (tmp_path / name / file_name).read_bytes() == committed.read_bytes(), (
                f"{committed} differs from model/gen_cases.py output")


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files(name):
    folder = ROOT / "tests" / "cases" / name
    assert check_case(folder) == []
    lines = (folder / "stim.hex").read_text().split("\n")[:-1]
    assert all(len(line) == 129 for line in lines)
    assert all(len(line) == 136 for line in (folder / "expect.hex").read_text().split())
    stimulus = read_stimulus(folder / "stim.hex")
    assert stimulus[0][0] == 0
    assert len(stimulus) < 6000


def test_case_set_fits_the_bench():
    assert len(gen_cases.CASES) <= 12
    lengths = {name: len(read_stimulus(ROOT / "tests" / "cases" / name / "stim.hex"))
               for name in gen_cases.CASES}
    assert max(lengths, key=lengths.get) == "workload"
    stimulus = read_stimulus(ROOT / "tests" / "cases" / "workload" / "stim.hex")
    longest = run_length = 0
    for rst_n, valid, data in stimulus:
        run_length = run_length + 1 if rst_n and valid and data >> 510 == 0 else 0
        longest = max(longest, run_length)
    assert longest >= 3000


@pytest.mark.parametrize("name", list(gen_log_cases.CASES))
def test_log_cases_are_current(tmp_path, name):
    gen_log_cases.build(name).save(tmp_path)
    for file_name in ("stim.hex", "expect.hex", "count.hex"):
        committed = gen_log_cases.LOG_CASES_DIR / name / file_name
        assert committed.exists(), f"{committed} is missing; run model/gen_log_cases.py"
        assert (tmp_path / name / file_name).read_bytes() == committed.read_bytes(), (
            f"{committed} differs from model/gen_log_cases.py output")
    assert check_case(gen_log_cases.LOG_CASES_DIR / name, rule_log=True) == []


def test_log_design_runs_every_log_case():
    design = json.loads((ROOT / "designs" / "izola_acl_log.json").read_text())
    base = json.loads((ROOT / "designs" / "izola_acl.json").read_text())
    assert design["defines"] == ["IZOLA_RULE_LOG"]
    assert {key: value for key, value in design.items() if key not in ("defines", "files", "bench")} == {
        key: value for key, value in base.items() if key not in ("files", "bench")}
    assert set(design["files"]) == set(base["files"]) | {"rtl/izola_rule_log.sv"}
    assert {key: value for key, value in design["bench"].items() if key != "plusargs"} == {
        key: value for key, value in base["bench"].items() if key != "plusargs"}
    runs = [re.fullmatch(r"\+case_root=tests/cases/log \+test=(\w+)", run)[1]
            for run in design["bench"]["plusargs"]]
    assert runs == list(gen_log_cases.CASES) and len(runs) <= 12
    assert set(runs) == {folder.name for folder in gen_log_cases.LOG_CASES_DIR.iterdir()}


# generated cases of release 1.2
ECO1_SETS = {"base": (gen_eco1_cases.CASES, gen_eco1_cases.ECO1_CASES_DIR, False),
             "log": (gen_eco1_cases.LOG_CASES, gen_eco1_cases.ECO1_LOG_CASES_DIR, True)}
ECO1_RUNS = [(revision, name) for revision, (cases, _, _) in ECO1_SETS.items() for name in cases]


@pytest.mark.parametrize("revision, name", ECO1_RUNS)
def test_eco1_cases_are_current(tmp_path, revision, name):
    cases, folder, rule_log = ECO1_SETS[revision]
    gen_eco1_cases.build(name, cases).save(tmp_path)
    for file_name in ("stim.hex", "expect.hex", "count.hex"):
        committed = folder / name / file_name
        assert committed.exists(), f"{committed} is missing; run model/gen_eco1_cases.py"
        assert (tmp_path / name / file_name).read_bytes() == committed.read_bytes(), (
            f"{committed} differs from model/gen_eco1_cases.py output")
        assert committed.read_text().startswith("// Generated by model/gen_eco1_cases.py")
    assert check_case(folder / name, rule_log=rule_log, release="1.2") == []


@pytest.mark.parametrize("revision, name", [run for run in ECO1_RUNS if run[1] != "slot_off"])
def test_eco1_cases_keep_the_release_1_1_stimulus(revision, name):
    _, folder, _ = ECO1_SETS[revision]
    earlier = {"base": ROOT / "tests" / "cases", "log": gen_log_cases.LOG_CASES_DIR}[revision]
    parts = ["reset_short", "reset_long"] if (revision, name) == ("base", "reset") else [name]
    stimulus = read_stimulus(folder / name / "stim.hex")
    assert stimulus == [line for part in parts for line in read_stimulus(earlier / part / "stim.hex")]


@pytest.mark.parametrize("revision", list(ECO1_SETS))
def test_slot_off_cases_fail_on_release_1_1(revision):
    _, folder, rule_log = ECO1_SETS[revision]
    assert len(read_stimulus(folder / "slot_off" / "stim.hex")) < 2000
    assert check_case(folder / "slot_off", rule_log=rule_log) != []


def test_eco1_designs_run_every_eco1_case():
    for revision, json_name in (("base", "izola_acl_eco1.json"), ("log", "izola_acl_log_eco1.json")):
        cases, folder, _ = ECO1_SETS[revision]
        design = json.loads((ROOT / "designs" / json_name).read_text())
        root = folder.relative_to(ROOT)
        runs = [re.fullmatch(rf"\+case_root={root} \+test=(\w+)", run)[1]
                for run in design["bench"]["plusargs"]]
        assert runs == list(cases) and len(runs) <= 12
        assert set(runs) == {path.name for path in folder.iterdir() if path.is_dir() and path.name != "log"}
