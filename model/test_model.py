#!/usr/bin/env python3
"""Reference model self-test."""

import argparse
import binascii
import os
import random
import sys
import time

import ect_model as model
import gen_cases

SEED = 0x5EED
X4_SAMPLES = 20000


class Checker:
    def __init__(self):
        self.total = 0
        self.failed = []
        self.section_start = None

    def section(self, title):
        self.finish_section()
        print(f"[{title}]", flush=True)
        self.section_start = (time.time(), len(self.failed))

    def finish_section(self):
        if self.section_start is None:
            return
        started, failures = self.section_start
        result = "ok" if len(self.failed) == failures else "FAILED"
        print(f"  {result} ({time.time() - started:.1f} s)", flush=True)
        self.section_start = None

    def check(self, name, condition, detail=""):
        self.total += 1
        if not condition:
            self.failed.append(name)
            print(f"  FAIL {name}" + (f": {detail}" if detail else ""), flush=True)

    def equal(self, name, actual, expected):
        self.check(name, actual == expected, f"got {fmt(actual)}, expected {fmt(expected)}")

    def note(self, text):
        print(f"  {text}", flush=True)


def fmt(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    if isinstance(value, (list, tuple)):
        return "(" + ", ".join(fmt(item) for item in value) + ")"
    return repr(value)


def unit_pattern(position, value):
    pattern = [0] * model.SYMBOLS
    pattern[position] = value
    return pattern


def add_error(symbols, position, value):
    result = list(symbols)
    result[position] ^= value
    return result


def random_codeword(rng):
    return model.rs_encode([rng.randrange(256) for _ in range(model.DATA_SYMBOLS)])


def signature_codeword(rng):
    symbols = random_codeword(rng)
    for i, pattern in enumerate(model.POISON_PATTERN):
        symbols[model.DATA_SYMBOLS + i] ^= pattern
    return symbols


def decode(symbols):
    return model.locate(model.syndromes(symbols))


# Weight-1 and weight-2 syndrome search
def single_syndrome_table():
    table = []
    for k in range(model.SYMBOLS):
        entries = {}
        for value in range(1, 256):
            entries[model.pack_syndrome(model.syndromes(unit_pattern(k, value)))] = value
        table.append(entries)
    return table


def weight1_hits(target, table):
    return [(k, entries[target]) for k, entries in enumerate(table) if target in entries]


def weight2_hits(target, table):
    """Meet in the middle over every position pair and every first value."""
    hits = []
    for i in range(model.SYMBOLS):
        for j in range(i + 1, model.SYMBOLS):
            second = table[j]
            for packed, value in table[i].items():
                rest = target ^ packed
                if rest in second:
                    hits.append((i, value, j, second[rest]))
    return hits


def weight2_solve(syndrome):
    """Solve S0 and S1 for the two values of each pair, then test S2 and S3."""
    s0, s1, s2, s3 = syndrome
    hits = []
    for i in range(model.SYMBOLS):
        xi = model.LOCATORS[i]
        for j in range(i + 1, model.SYMBOLS):
            xj = model.LOCATORS[j]
            first = model.div(s1 ^ model.mul(s0, xj), xi ^ xj)
            second = s0 ^ first
            if not (first and second):
                continue
            ei, ej = model.mul(first, xi), model.mul(second, xj)
            ei2, ej2 = model.mul(ei, xi), model.mul(ej, xj)
            if ei2 ^ ej2 == s2 and model.mul(ei2, xi) ^ model.mul(ej2, xj) == s3:
                hits.append((i, first, j, second))
    return hits


# Sections
def test_field(checker):
    checker.section("field GF(2^8), polynomial 0x11D")
    for power, value in ((0, 0x01), (1, 0x02), (7, 0x80), (8, 0x1D), (9, 0x3A), (25, 0x03),
                         (50, 0x05), (255, 0x01)):
        checker.equal(f"alpha^{power}", model.alpha_power(power), value)
    checker.equal("alpha has order 255", len(set(model.EXP[:255])), 255)
    checker.equal("0x80 * 0x02", model.mul(0x80, 0x02), 0x1D)
    checker.equal("0x80 * 0x80", model.mul(0x80, 0x80), 0x13)
    bad = [a for a in range(1, 256) if model.mul(a, model.div(1, a)) != 1]
    checker.check("every nonzero element has an inverse", not bad, f"{bad[:4]}")


def test_rs_encode(checker, rng):
    checker.section("RS(36,32) encode")
    checker.equal("generator g(x)", model.GENERATOR, [0x01, 0x0F, 0x36, 0x78, 0x40])
    checker.equal("check symbols of d(x) = 1", model.rs_encode([0] * 31 + [1])[32:],
                  [0x0F, 0x36, 0x78, 0x40])
    checker.equal("check symbols of zero data", model.rs_encode([0] * 32)[32:], [0, 0, 0, 0])
    checker.equal("locator of symbol 35", model.LOCATORS[35], 0x01)
    checker.equal("locator of symbol 0", model.LOCATORS[0], model.alpha_power(35))
    nonzero = 0
    for _ in range(300):
        if any(model.syndromes(random_codeword(rng))):
            nonzero += 1
    checker.equal("random codewords with nonzero syndrome", nonzero, 0)


def test_single_errors(checker, rng):
    checker.section("single symbol errors, 36 positions x 255 values")
    symbols = random_codeword(rng)
    wrong = []
    for k in range(model.SYMBOLS):
        for value in range(1, 256):
            record = decode(add_error(symbols, k, value))
            if record != (model.STATUS_CORRECTED, k, value):
                wrong.append((k, value, record))
    checker.check("every single error located with its value", not wrong, f"{wrong[:3]}")
    checker.note(f"{model.SYMBOLS * 255} single errors decoded, {len(wrong)} wrong")


def test_signature(checker, rng):
    checker.section("poison signature against all weight-1 and weight-2 syndromes")
    pattern = [0] * model.DATA_SYMBOLS + list(model.POISON_PATTERN)
    checker.equal("signature pattern syndrome", model.syndromes(pattern), (0x05, 0x5A, 0x57, 0xAA))
    checker.equal("signature on a random codeword", model.syndromes(signature_codeword(rng)),
                  tuple(model.POISON_SYNDROME))

    table = single_syndrome_table()
    checker.check("single-error syndromes are distinct", all(len(e) == 255 for e in table))

    # prove the search finds what it should
    i, j = sorted(rng.sample(range(model.SYMBOLS), 2))
    a, b = rng.randrange(1, 256), rng.randrange(1, 256)
    probe = model.syndromes(add_error(unit_pattern(i, a), j, b))
    checker.equal("search finds a known weight-2 pattern",
                  weight2_hits(model.pack_syndrome(probe), table), [(i, a, j, b)])
    checker.equal("solver finds a known weight-2 pattern", weight2_solve(probe), [(i, a, j, b)])
    checker.equal("search finds a known weight-1 pattern",
                  weight1_hits(model.pack_syndrome(model.syndromes(unit_pattern(i, a))), table),
                  [(i, a)])

    # exhaustive check of the signature
    target = model.pack_syndrome(model.POISON_SYNDROME)
    single = weight1_hits(target, table)
    double = weight2_hits(target, table)
    solved = weight2_solve(model.POISON_SYNDROME)
    pairs = model.SYMBOLS * (model.SYMBOLS - 1) // 2
    checker.note(f"{model.SYMBOLS * 255} weight-1 patterns: {len(single)} match")
    checker.note(f"{pairs} pairs x 255 x 255 = {pairs * 255 * 255} weight-2 patterns: "
                 f"{len(double)} match (search), {len(solved)} match (solver)")
    checker.check("signature is no weight-1 syndrome", not single, f"{single[:3]}")
    checker.check("signature is no weight-2 syndrome (search)", not double, f"{double[:3]}")
    checker.check("signature is no weight-2 syndrome (solver)", not solved, f"{solved[:3]}")


def test_poisoned_plus_one(checker, rng):
    checker.section("poisoned codeword with one more symbol error")
    symbols = signature_codeword(rng)
    checker.equal("poisoned codeword alone", decode(symbols), (model.STATUS_POISONED, 0, 0))
    wrong = []
    for k in range(model.SYMBOLS):
        for value in range(1, 256):
            record = decode(add_error(symbols, k, value))
            if record[0] != model.STATUS_UNCORRECTABLE:
                wrong.append((k, value, record))
    checker.check("every extra error reads uncorrectable", not wrong, f"{wrong[:3]}")
    checker.note(f"{model.SYMBOLS * 255} cases, {len(wrong)} not uncorrectable")


def test_x4_device(checker, rng):
    checker.section(f"x4 device failure, {X4_SAMPLES} random samples")
    counts = [0, 0, 0, 0]
    symbols = random_codeword(rng)
    for _ in range(X4_SAMPLES):
        device = rng.randrange(9)
        received = list(symbols)
        for k in range(4 * device, 4 * device + 4):
            received[k] ^= rng.randrange(1, 256)
        counts[decode(received)[0]] += 1
    expected = X4_SAMPLES * 32 / 255 ** 3
    checker.note(f"clean {counts[0]}, corrected {counts[1]}, uncorrectable {counts[2]}, "
                 f"poisoned {counts[3]} (expected miscorrections {expected:.3f})")
    checker.equal("x4 failures read clean", counts[0], 0)
    checker.equal("x4 failures corrected", counts[1], 0)


def test_hsiao(checker, rng):
    checker.section("Hsiao (72,64)")
    checker.equal("first data columns", model.HSIAO_COLUMNS[:4], [0x07, 0x0B, 0x0D, 0x0E])
    checker.equal("column of data bit 55", model.HSIAO_COLUMNS[55], 0xE0)
    checker.equal("weight-5 columns", model.HSIAO_COLUMNS[56:],
                  [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])
    columns = model.HSIAO_COLUMNS + model.CHECK_COLUMNS
    checker.equal("72 distinct columns", len(set(columns)), 72)
    checker.check("every column has odd weight", all(bin(c).count("1") % 2 for c in columns))
    checker.equal("encode of data bit 0", model.hsiao_encode(1), 0x07)
    checker.equal("encode of data bits 0 and 1", model.hsiao_encode(3), 0x0C)
    checker.equal("encode of data bit 63", model.hsiao_encode(1 << 63), 0x57)
    checker.equal("read poison syndrome is no column", 0x03 in columns, False)

    # single errors in all 72 bits
    wrong = []
    for _ in range(20):
        word = rng.getrandbits(64)
        check = model.hsiao_encode(word)
        if model.hsiao_decode(word, check) != (model.HSIAO_CLEAN, word, 0):
            wrong.append(("clean", word))
        for bit in range(64):
            status, fixed, _ = model.hsiao_decode(word ^ 1 << bit, check)
            if (status, fixed) != (model.HSIAO_CORRECTED, word):
                wrong.append(("data", bit))
        for bit in range(8):
            status, fixed, _ = model.hsiao_decode(word, check ^ 1 << bit)
            if (status, fixed) != (model.HSIAO_CORRECTED, word):
                wrong.append(("check", bit))
    checker.check("single-bit errors corrected", not wrong, f"{wrong[:3]}")

    # double errors in all 2556 bit pairs
    wrong = []
    for _ in range(3):
        word = rng.getrandbits(64)
        codeword = word | model.hsiao_encode(word) << 64
        for first in range(72):
            for second in range(first + 1, 72):
                received = codeword ^ 1 << first ^ 1 << second
                status = model.hsiao_decode(received & model.WORD_MASK, received >> 64)[0]
                if status != model.HSIAO_UNCORRECTABLE:
                    wrong.append((first, second))
    checker.check("double-bit errors detected", not wrong, f"{wrong[:3]}")


def test_crc(checker, rng):
    checker.section("CRC-16, bit-serial")
    checker.equal("CRC-16/CCITT-FALSE of '123456789'",
                  model.crc16(int.from_bytes(b"123456789", "big"), 72), 0x29B1)
    checker.equal("CRC of no bits", model.crc16(0, 0), 0xFFFF)
    zero = model.line_crc(0)
    for _ in range(20):
        a, b = rng.getrandbits(512), rng.getrandbits(512)
        combined = model.line_crc(a ^ b)
        checker.equal("linearity", combined, model.line_crc(a) ^ model.line_crc(b) ^ zero)
        checker.equal("delta CRC", combined, model.line_crc(a) ^ model.delta_crc(b))

        # compare with the library's table-driven CRC, bytes most significant first
        checker.equal("same as binascii.crc_hqx", model.line_crc(a),
                      binascii.crc_hqx(a.to_bytes(64, "big"), 0xFFFF))
    first_bit = model.crc16(1, 1)
    checker.equal("bit 511 alone, 511 zeros after it", model.line_crc(1 << 511),
                  model.crc16(0, 511, init=first_bit))


def test_host_mapping(checker, rng):
    checker.section("host line mapping")
    for b in (0, 1, 31, 32, 33, 63):
        c, k = divmod(b, 32)
        line = 0xA5 << (model.CODEWORD_BITS * c + 8 * k)
        checker.equal(f"host byte {b}", model.host_data(line), 0xA5 << (8 * b))
    wrong = []
    for c in (0, 1):
        for k in range(model.SYMBOLS):
            line = rng.randrange(1, 256) << (model.CODEWORD_BITS * c + 8 * k)
            touched = [w for w, word in enumerate(model.host_words(model.host_data(line))) if word]
            expected = [4 * c + k // 8] if k < model.DATA_SYMBOLS else []
            if touched != expected:
                wrong.append((c, k, touched))
    checker.check("a symbol error touches exactly one host word", not wrong, f"{wrong[:3]}")
    data = rng.getrandbits(512)
    checker.equal("encode_line keeps the host data", model.host_data(model.encode_line(data)), data)


def check_read_poison(checker, name, result):
    bad = []
    for w in range(8):
        word = result.data >> (64 * w) & model.WORD_MASK
        status, _, syndrome = model.hsiao_decode(word, result.check >> (8 * w) & 0xFF)
        if syndrome != 0x03 or status != model.HSIAO_UNCORRECTABLE:
            bad.append((w, syndrome))
    checker.check(f"{name}: every word has host syndrome 0x03", not bad, f"{bad[:3]}")


def symbol_error(c, k, value):
    return value << (model.CODEWORD_BITS * c + 8 * k)


def test_read_line(checker, rng):
    checker.section("read line transform")

    # clean
    for _ in range(20):
        data = rng.getrandbits(512)
        result = model.read_line(model.encode_line(data))
        checker.equal("clean output", (result.data, result.check, result.crc, result.poison,
                                       result.status),
                      (data, model.host_check(data), model.line_crc(data), 0, "clean"))

    # one corrected symbol in each position
    wrong = []
    for c in (0, 1):
        for k in range(model.SYMBOLS):
            data = rng.getrandbits(512)
            value = rng.randrange(1, 256)
            result = model.read_line(model.encode_line(data) ^ symbol_error(c, k, value))
            expected_records = [(0, 0, 0), (0, 0, 0)]
            expected_records[c] = (model.STATUS_CORRECTED, k, value)
            if ((result.data, result.check, result.crc, result.poison, result.status)
                    != (data, model.host_check(data), model.line_crc(data), 0, "corrected")
                    or result.records != expected_records):
                wrong.append((c, k))
    checker.check("corrected lines give the clean line", not wrong, f"{wrong[:3]}")

    # uncorrectable
    for _ in range(100):
        data = rng.getrandbits(512)
        c = rng.randrange(2)
        first, second = rng.sample(range(model.SYMBOLS), 2)
        line = (model.encode_line(data) ^ symbol_error(c, first, rng.randrange(1, 256))
                ^ symbol_error(c, second, rng.randrange(1, 256)))
        raw = model.host_data(line)
        result = model.read_line(line)
        checker.equal("uncorrectable output",
                      (result.data, result.crc, result.poison, result.status),
                      (raw, model.line_crc(raw), 1, "uncorrectable"))
        check_read_poison(checker, "uncorrectable line", result)

    # poison signature
    for _ in range(20):
        data = rng.getrandbits(512)
        result = model.read_line(model.encode_line(data, poisoned=True))
        checker.equal("poisoned output", (result.data, result.crc, result.poison, result.status),
                      (data, model.line_crc(data), 1, "poisoned"))
        checker.equal("poisoned records", [r[0] for r in result.records], [3, 3])
        check_read_poison(checker, "poisoned line", result)

    # line status priority
    corrected = (model.STATUS_CORRECTED, 4, 0x11)
    uncorrectable = (model.STATUS_UNCORRECTABLE, 0, 0)
    poisoned = (model.STATUS_POISONED, 0, 0)
    checker.equal("corrected + uncorrectable", model.line_status([corrected, uncorrectable]),
                  "uncorrectable")
    checker.equal("poisoned + corrected", model.line_status([poisoned, corrected]), "poisoned")
    checker.equal("poisoned + uncorrectable", model.line_status([poisoned, uncorrectable]),
                  "uncorrectable")


def test_write_line(checker, rng):
    checker.section("write line transform")

    def inputs(data):
        return data, model.host_check(data), model.line_crc(data)

    # clean
    data, check, crc = inputs(rng.getrandbits(512))
    result = model.write_line(data, check, crc, 0)
    clean_line = model.encode_line(data)
    checker.equal("clean write", (result.line, result.corrected, result.poisoned),
                  (clean_line, False, False))
    checker.equal("clean write reads back", model.read_line(result.line).data, data)

    # single-bit errors in all 72 bits of one word
    wrong = []
    for bit in range(72):
        word = rng.randrange(8)
        if bit < 64:
            result = model.write_line(data ^ 1 << (64 * word + bit), check, crc, 0)
        else:
            result = model.write_line(data, check ^ 1 << (8 * word + bit - 64), crc, 0)
        if (result.line, result.corrected, result.poisoned) != (clean_line, True, False):
            wrong.append((word, bit))
    checker.check("single-bit write errors corrected", not wrong, f"{wrong[:3]}")

    # CRC delta of one flipped bit
    bit = rng.randrange(512)
    raw = data ^ 1 << bit
    checker.equal("corrected CRC from the delta", model.line_crc(raw) ^ model.delta_crc(1 << bit),
                  crc)

    # double errors
    for _ in range(30):
        data, check, crc = inputs(rng.getrandbits(512))
        word = rng.randrange(8)
        first, second = rng.sample(range(64), 2)
        result = model.write_line(data ^ 1 << (64 * word + first) ^ 1 << (64 * word + second),
                                  check, crc, 0)
        checker.equal("double error write", (result.corrected, result.poisoned), (False, True))
        readback = model.read_line(result.line)
        checker.equal("double error reads back poisoned",
                      (readback.status, [r[0] for r in readback.records]), ("poisoned", [3, 3]))

    # CRC mismatch
    data, check, crc = inputs(rng.getrandbits(512))
    result = model.write_line(data, check, crc ^ 0x0400, 0)
    checker.equal("CRC error write", (result.corrected, result.poisoned, result.crc_error),
                  (False, True, True))
    checker.equal("CRC error line", result.line, model.encode_line(data, poisoned=True))

    # d2d poison with a correctable bit
    bit = rng.randrange(512)
    result = model.write_line(data ^ 1 << bit, check, crc, 1)
    checker.equal("d2d poison write", (result.corrected, result.poisoned), (False, True))
    checker.equal("d2d poison line carries corrected data", result.line,
                  model.encode_line(data, poisoned=True))

    # poisoned write read back with one more error
    wrong = []
    for c in (0, 1):
        for k in range(model.SYMBOLS):
            value = rng.randrange(1, 256)
            readback = model.read_line(result.line ^ symbol_error(c, k, value))
            if readback.status != "uncorrectable" or readback.poison != 1:
                wrong.append((c, k, value, readback.status))
    checker.check("poisoned write plus one symbol error reads uncorrectable", not wrong,
                  f"{wrong[:3]}")


def test_event_log(checker):
    checker.section("table record and event log entry")
    corrected = (model.STATUS_CORRECTED, 7, 0x3C)
    uncorrectable = (model.STATUS_UNCORRECTABLE, 0, 0)
    checker.equal("record packing", model.pack_record(corrected), 0x473C)
    checker.equal("line record", model.line_record(0xA5, 0x1234, [corrected, (0, 0, 0)]),
                  0xA512340000473C)
    checker.equal("entry, codeword 0 corrected",
                  model.event_log_entry(0x5A, [corrected, uncorrectable]), 0x3C00795A)
    checker.equal("entry, codeword 1 corrected",
                  model.event_log_entry(0x01, [uncorrectable, (model.STATUS_CORRECTED, 35, 0x81)]),
                  0x818C0601)
    checker.equal("entry, both corrected, lower codeword's value",
                  model.event_log_entry(0x00, [(1, 1, 0x22), (1, 2, 0x33)]), 0x22081500)
    checker.equal("logged statuses",
                  [model.is_logged(s) for s in ("clean", "corrected", "uncorrectable", "poisoned")],
                  [False, True, True, False])


ABANDON_POINTS = (None, ("read", False), ("read", True), ("remove", False), ("remove", True))


def take_entry(log, abandon=None):
    """Read and remove as the host does, repeating an access that a mgmt reset
    abandons (before or after the core side performed it). Returns the entry
    recorded, or 0 for an empty log."""
    def access(name, action):
        if abandon == (name, True):
            action()
        if abandon is not None and abandon[0] == name:
            log.mgmt_reset()
        return action()

    entry = access("read", log.read)
    if entry and log.version != 1:
        access("remove", log.remove)
    return entry


def test_log_protocol(checker, version):
    checker.section("event log register protocol")
    log = model.EventLog(version)
    checker.equal("read of an empty log", (log.read(), log.marked), (0, False))
    checker.equal("removal from an empty log refused", log.remove(), 1)
    for entry in (0x101, 0x202, 0x303):
        log.event(entry)
    checker.equal("removal before any read refused", (log.remove(), log.count), (1, 3))
    checker.equal("read returns the oldest entry", log.read(), 0x101)
    checker.equal("second read returns it again", (log.read(), log.count), (0x101, 3))
    log.mgmt_reset()
    checker.equal("mark kept through a mgmt reset", log.marked, True)
    checker.equal("removal of the marked entry", (log.remove(), log.count), (0, 2))
    checker.equal("removal after a removal refused", (log.remove(), log.count), (1, 2))
    checker.equal("next read", log.read(), 0x202)
    log.core_reset()
    checker.equal("core reset empties the log and clears the mark", (log.count, log.marked), (0, False))
    log.event(0x404)
    checker.equal("removal after a core reset refused", (log.remove(), log.count), (1, 1))

    log = model.EventLog(version)
    for entry in range(1, model.LOG_LINES + 1):
        log.event(entry)
    checker.equal("event with 256 entries held dropped", (log.event(0x999), log.dropped), (False, 1))
    log.read()
    checker.equal("removal in the cycle of a dropped event",
                  (log.cycle(0x998, remove=True), log.count, log.dropped), ((False, 0), 255, 2))
    checker.equal("next event logged", (log.event(0x997), log.count), (True, 256))
    log.clear_dropped()
    log.read()
    log.remove()
    log.read()
    checker.equal("removal and log write in one cycle", (log.cycle(0x996, remove=True), log.count),
                  ((True, 0), 255))
    checker.equal("LOG_DROPPED cleared", log.dropped, 0)

    old = model.EventLog(1)
    old.event(0x101)
    old.event(0x202)
    checker.equal("release 1.3: read removes", (old.read(), old.count), (0x101, 1))
    checker.equal("release 1.3: LOG_DATA write refused", (old.remove(), old.count), (1, 1))


def test_log_host(checker, rng, version):
    checker.section("log entries reach the host once through mgmt resets")
    for marked in (False, True):
        for abandon in ABANDON_POINTS:
            log = model.EventLog(version)
            for entry in (0x101, 0x202, 0x303):
                log.event(entry)
            if marked:
                log.read()
            taken = [take_entry(log, abandon)]
            while taken[-1]:
                taken.append(take_entry(log))
            checker.equal(f"abandoned {abandon}, mark {marked}", taken, [0x101, 0x202, 0x303, 0])

    # Release 1.3 loses the entry of a read abandoned after it was performed
    lost = []
    for abandon in ABANDON_POINTS:
        log = model.EventLog(1)
        for entry in (0x101, 0x202):
            log.event(entry)
        if take_entry(log, abandon) != 0x101:
            lost.append(abandon)
    checker.equal("release 1.3 loses an entry only after a performed read", lost, [("read", True)])

    # Random traffic, resets and abandoned accesses
    log = model.EventLog(version)
    logged = []
    taken = []
    serial = 0
    dropped = 0
    for step in range(20000):
        # alternate busy spells, which fill the log, with quiet ones
        choice = rng.randrange(100)
        if choice < (90 if step // 2000 % 2 else 40):
            serial += 1
            if log.event(serial):
                logged.append(serial)
            else:
                dropped += 1
        elif choice < 99:
            entry = take_entry(log, rng.choice(ABANDON_POINTS))
            if entry:
                taken.append(entry)
        else:
            checker.equal("entries held before a core reset", log.count, len(logged) - len(taken))
            log.core_reset()
            logged = logged[:len(taken)]
    entry = take_entry(log)
    while entry:
        taken.append(entry)
        entry = take_entry(log)
    checker.equal("every logged event taken once, in order", taken, logged)
    checker.check("some events dropped", dropped > 0)
    checker.note(f"{serial} events, {len(logged)} taken, {dropped} dropped, the rest cleared by core resets")


def case_folder():
    """The model's own tests/cases, else one above the working directory.
    The ECO copy under build/ holds no tests/, and build/ can be a link into
    a cache, so the shell's path is searched as well."""
    if os.path.isdir(gen_cases.CASE_DIR):
        return gen_cases.CASE_DIR
    folder = os.environ.get("PWD", os.getcwd())
    while True:
        candidate = os.path.join(folder, "tests", "cases")
        if os.path.isdir(candidate):
            return candidate
        if os.path.dirname(folder) == folder:
            return gen_cases.CASE_DIR
        folder = os.path.dirname(folder)


def test_vector_files(checker):
    checker.section("tests/cases against model/gen_cases.py")
    folder = case_folder()
    if folder != gen_cases.CASE_DIR:
        checker.note(f"vector files from {folder}")
    files, _ = gen_cases.build_files()
    for name, text in sorted(files.items()):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            checker.check(f"{name} present", False, "missing, run model/gen_cases.py")
            continue
        with open(path) as handle:
            checker.check(f"{name} up to date", handle.read() == text,
                          "differs from the generator output, run model/gen_cases.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break-signature", action="store_true",
                        help="use a signature that is a weight-2 syndrome; the test must fail")
    parser.add_argument("--break-log", action="store_true",
                        help="use release 1.3's log read, which removes; the test must fail")
    args = parser.parse_args()

    # swap in the old log protocol to prove the log checks can fail
    log_version = 2
    if args.break_log:
        log_version = 1
        print("--break-log: LOG_DATA read removes the entry as in release 1.3, expect FAIL")

    # swap in a colliding signature to prove the checks can fail
    if args.break_signature:
        model.POISON_PATTERN = (0x50, 0x4F, 0x00, 0x00)
        model.POISON_SYNDROME = model.syndromes([0] * 32 + list(model.POISON_PATTERN))
        print("--break-signature: signature is the syndrome of a two-symbol error, "
              "expect FAIL")

    started = time.time()
    rng = random.Random(SEED)
    checker = Checker()
    test_field(checker)
    test_rs_encode(checker, rng)
    test_single_errors(checker, rng)
    test_signature(checker, rng)
    test_poisoned_plus_one(checker, rng)
    test_x4_device(checker, rng)
    test_hsiao(checker, rng)
    test_crc(checker, rng)
    test_host_mapping(checker, rng)
    test_read_line(checker, rng)
    test_write_line(checker, rng)
    test_event_log(checker)
    test_log_protocol(checker, log_version)
    test_log_host(checker, rng, log_version)
    test_vector_files(checker)
    checker.finish_section()

    elapsed = time.time() - started
    if checker.failed:
        print(f"FAIL: {len(checker.failed)} of {checker.total} checks failed ({elapsed:.1f} s)")
        return 1
    print(f"PASS: {checker.total} checks ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
