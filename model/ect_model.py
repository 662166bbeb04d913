"""Ironwork-ECT reference model."""

from collections import deque
from dataclasses import dataclass

# Field GF(2^8)
FIELD_POLY = 0x11D

EXP = [0] * 510
LOG = [0] * 256


def _build_field_tables():
    value = 1
    for power in range(255):
        EXP[power] = value
        EXP[power + 255] = value
        LOG[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY


_build_field_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_power(n):
    return EXP[n % 255]


# RS(36,32) constants
SYMBOLS = 36
DATA_SYMBOLS = 32
CHECK_SYMBOLS = 4

LOCATORS = [alpha_power(SYMBOLS - 1 - k) for k in range(SYMBOLS)]


def _generator():
    poly = [1]
    for root in range(CHECK_SYMBOLS):
        factor = alpha_power(root)
        poly = [a ^ mul(b, factor) for a, b in zip(poly + [0], [0] + poly)]
    return poly


# g(x) coefficients, highest power first
GENERATOR = _generator()

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_POISONED = 3

# Write poison signature
POISON_PATTERN = (0x50, 0x4F, 0x49, 0x53)
POISON_SYNDROME = (0x05, 0x5A, 0x57, 0xAA)


def rs_encode(data):
    if len(data) != DATA_SYMBOLS:
        raise ValueError("expected 32 data symbols")
    remainder = [0] * CHECK_SYMBOLS
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(CHECK_SYMBOLS):
            remainder[i] ^= mul(feedback, GENERATOR[i + 1])
    return list(data) + remainder


def syndromes(codeword):
    result = []
    for j in range(CHECK_SYMBOLS):
        root = alpha_power(j)
        total = 0
        for symbol in codeword:
            total = mul(total, root) ^ symbol
        result.append(total)
    return tuple(result)


def pack_syndrome(syndrome):
    s0, s1, s2, s3 = syndrome
    return s0 | s1 << 8 | s2 << 16 | s3 << 24


def locate(syndrome):
    s0, s1, s2, s3 = syndrome
    if not (s0 or s1 or s2 or s3):
        return (STATUS_CLEAN, 0, 0)

    if tuple(syndrome) == tuple(POISON_SYNDROME):
        return (STATUS_POISONED, 0, 0)

    # compare against all 36 locators, as the hardware does
    matches = [
        k for k, locator in enumerate(LOCATORS)
        if s0 and s1 == mul(s0, locator) and s2 == mul(s1, locator)
        and s3 == mul(s2, locator)
    ]
    if len(matches) == 1:
        return (STATUS_CORRECTED, matches[0], s0)
    return (STATUS_UNCORRECTABLE, 0, 0)


def pack_record(record):
    status, position, value = record
    return status << 14 | position << 8 | value


# Hsiao (72,64) columns
WEIGHT3_VALUES = [v for v in range(256) if bin(v).count("1") == 3]
WEIGHT5_VALUES = [v for v in range(256) if bin(v).count("1") == 5][:8]
HSIAO_COLUMNS = WEIGHT3_VALUES + WEIGHT5_VALUES
CHECK_COLUMNS = [1 << j for j in range(8)]
COLUMN_TO_DATA_BIT = {column: bit for bit, column in enumerate(HSIAO_COLUMNS)}
COLUMN_TO_CHECK_BIT = {column: bit for bit, column in enumerate(CHECK_COLUMNS)}

WORD_MASK = (1 << 64) - 1

HSIAO_CLEAN = 0
HSIAO_CORRECTED = 1
HSIAO_UNCORRECTABLE = 2


def hsiao_encode(word):
    check = 0
    for bit in range(64):
        if word >> bit & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def hsiao_decode(word, check):
    """Return (status, corrected word, syndrome)."""
    syndrome = check ^ hsiao_encode(word)
    if syndrome == 0:
        return (HSIAO_CLEAN, word, syndrome)
    if syndrome in COLUMN_TO_DATA_BIT:
        return (HSIAO_CORRECTED, word ^ 1 << COLUMN_TO_DATA_BIT[syndrome], syndrome)
    if syndrome in COLUMN_TO_CHECK_BIT:
        return (HSIAO_CORRECTED, word, syndrome)
    return (HSIAO_UNCORRECTABLE, word, syndrome)


# CRC-16, polynomial 0x1021
def crc16(value, width, init=0xFFFF):
    crc = init
    for bit in range(width - 1, -1, -1):
        feedback = (crc >> 15 ^ value >> bit) & 1
        crc = crc << 1 & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def line_crc(data):
    return crc16(data, 512)


def delta_crc(delta):
    return crc16(delta, 512, init=0)


# Line and host mapping
LINE_BITS = 576
CODEWORD_BITS = 288
HALF_MASK = (1 << 256) - 1


def codeword(line, c):
    base = CODEWORD_BITS * c
    return [line >> (base + 8 * k) & 0xFF for k in range(SYMBOLS)]


def join_codewords(codeword0, codeword1):
    line = 0
    for c, symbols in enumerate((codeword0, codeword1)):
        for k, symbol in enumerate(symbols):
            line |= symbol << (CODEWORD_BITS * c + 8 * k)
    return line


def host_data(line):
    return (line & HALF_MASK) | (line >> CODEWORD_BITS & HALF_MASK) << 256


def data_symbols(data, c):
    return [data >> (256 * c + 8 * k) & 0xFF for k in range(DATA_SYMBOLS)]


def host_words(data):
    return [data >> (64 * w) & WORD_MASK for w in range(8)]


def host_check(data):
    check = 0
    for w, word in enumerate(host_words(data)):
        check |= hsiao_encode(word) << (8 * w)
    return check


def encode_line(data, poisoned=False):
    codewords = []
    for c in (0, 1):
        symbols = rs_encode(data_symbols(data, c))
        if poisoned:
            for i, pattern in enumerate(POISON_PATTERN):
                symbols[DATA_SYMBOLS + i] ^= pattern
        codewords.append(symbols)
    return join_codewords(*codewords)


# Read line transform
READ_POISON_CHECK = 0x0303030303030303


@dataclass
class ReadResult:
    data: int
    check: int
    crc: int
    poison: int
    records: list
    status: str


def line_status(records):
    statuses = {record[0] for record in records}
    if STATUS_UNCORRECTABLE in statuses:
        return "uncorrectable"
    if STATUS_POISONED in statuses:
        return "poisoned"
    if STATUS_CORRECTED in statuses:
        return "corrected"
    return "clean"


def correction_delta(records):
    delta = 0
    for c, (status, position, value) in enumerate(records):
        # check-symbol corrections leave the host data alone
        if status == STATUS_CORRECTED and position < DATA_SYMBOLS:
            delta |= value << (256 * c + 8 * position)
    return delta


def read_line(line):
    records = [locate(syndromes(codeword(line, c))) for c in (0, 1)]
    status = line_status(records)

    raw = host_data(line)
    raw_check = host_check(raw)
    raw_crc = line_crc(raw)

    if status in ("uncorrectable", "poisoned"):
        return ReadResult(raw, raw_check ^ READ_POISON_CHECK, raw_crc, 1, records, status)

    delta = correction_delta(records)
    return ReadResult(raw ^ delta, raw_check ^ host_check(delta), raw_crc ^ delta_crc(delta),
                      0, records, status)


# Write line transform
@dataclass
class WriteResult:
    line: int
    corrected: bool
    poisoned: bool
    word_status: list
    crc_error: bool


def write_line(data, check, crc, poison):
    corrected_data = 0
    word_status = []
    for w, word in enumerate(host_words(data)):
        status, fixed, _ = hsiao_decode(word, check >> (8 * w) & 0xFF)
        word_status.append(status)
        corrected_data |= fixed << (64 * w)

    crc_error = line_crc(corrected_data) != crc
    poisoned = bool(poison) or HSIAO_UNCORRECTABLE in word_status or crc_error
    corrected = HSIAO_CORRECTED in word_status and not poisoned
    return WriteResult(encode_line(corrected_data, poisoned), corrected, poisoned,
                       word_status, crc_error)


# Table record and event log
def line_record(tag, crc, records):
    return tag << 48 | crc << 32 | pack_record(records[1]) << 16 | pack_record(records[0])


def event_log_entry(tag, records):
    (status0, position0, value0), (status1, position1, value1) = records
    value = 0
    if status0 == STATUS_CORRECTED:
        value = value0
    elif status1 == STATUS_CORRECTED:
        value = value1
    return (tag | status0 << 8 | status1 << 10 | position0 << 12 | position1 << 18
            | value << 24)


def is_logged(status):
    return status in ("corrected", "uncorrectable")


# Event log and its register protocol
LOG_LINES = 256


class EventLog:
    """Log entries and read mark. Version 1 is release 1.3, whose read removes."""

    def __init__(self, version=2, lines=LOG_LINES):
        self.version = version
        self.lines = lines
        self.entries = deque()
        self.marked = False
        self.dropped = 0

    @property
    def count(self):
        return len(self.entries)

    def event(self, entry):
        if len(self.entries) < self.lines:
            self.entries.append(entry)
            return True
        self.dropped = min(self.dropped + 1, 0xFFFFFFFF)
        return False

    def cycle(self, entry=None, remove=False):
        """An event and a removal in one core cycle. The event finds the count
        of the cycle's start, so it is taken first. Returns (logged, reg_err)."""
        logged = entry is not None and self.event(entry)
        return logged, self.remove() if remove else None

    def read(self):
        if not self.entries:
            self.marked = False
            return 0
        if self.version == 1:
            return self.entries.popleft()
        self.marked = True
        return self.entries[0]

    def remove(self):
        """Write of LOG_DATA. Returns reg_err."""
        if self.version == 1 or not self.marked:
            return 1
        self.entries.popleft()
        self.marked = False
        return 0

    def clear_dropped(self):
        self.dropped = 0

    def core_reset(self):
        self.entries.clear()
        self.marked = False
        self.dropped = 0

    def mgmt_reset(self):
        # The log and its mark are in the core domain
        pass
