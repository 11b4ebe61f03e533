"""Electrum-LRX reference model at character and packet level."""

import random

# 8b/10b code groups

SC = 0x1C       # K28.0, start control symbol
PD = 0x7C       # K28.3, packet delimiter control symbol
COMMA = 0xBC    # K28.5, /K/
SKIP_R = 0xFD   # K29.7, /R/
ALIGN = 0xFB    # K27.7, /A/
K_CODES = (SC, PD, COMMA, SKIP_R, ALIGN)

# 5b/6b, abcdei for a negative running disparity; None marks a balanced code
# that is sent the same way at either disparity
FIVE_SIX = [
    0b100111, 0b011101, 0b101101, None, 0b110101, None, None, 0b111000,
    0b111001, None, None, None, None, None, None, 0b010111,
    0b011011, None, None, None, None, None, None, 0b111010,
    0b110011, None, None, 0b110110, None, 0b101110, 0b011110, 0b101011,
]
FIVE_SIX_BALANCED = {
    3: 0b110001, 5: 0b101001, 6: 0b011001, 9: 0b100101, 10: 0b010101,
    11: 0b110100, 12: 0b001101, 13: 0b101100, 14: 0b011100, 17: 0b100011,
    18: 0b010011, 19: 0b110010, 20: 0b001011, 21: 0b101010, 22: 0b011010,
    25: 0b100110, 26: 0b010110, 28: 0b001110,
}
K28_SIX = 0b001111

# 3b/4b, fghj for a negative running disparity
THREE_FOUR = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]
THREE_FOUR_BALANCED = {1, 2, 5, 6}
ALTERNATE_SEVEN = 0b0111


def ones(value):
    return bin(value).count("1")


def invert(value, width):
    return value ^ ((1 << width) - 1)


def six_bits(x, rd_negative):
    if x in FIVE_SIX_BALANCED:
        return FIVE_SIX_BALANCED[x]
    code = FIVE_SIX[x]
    return code if rd_negative else invert(code, 6)


def encode(byte, k, rd_negative):
    """Return (10-bit code abcdeifghj with a in bit 9, running disparity negative after)."""
    if k and byte not in K_CODES:
        raise ValueError("K code %02X is not used" % byte)
    x = byte & 0x1F
    y = byte >> 5
    if k and x == 28:
        six = K28_SIX if rd_negative else invert(K28_SIX, 6)
    else:
        six = six_bits(x, rd_negative)
    if ones(six) != 3:
        rd_negative = not rd_negative

    if y == 7:
        alternate = k or (rd_negative and x in (17, 18, 20)) or (not rd_negative and x in (11, 13, 14))
        four = ALTERNATE_SEVEN if alternate else THREE_FOUR[7]
        four = four if rd_negative else invert(four, 4)
    elif k and x == 28 and y in THREE_FOUR_BALANCED:
        # K28.1, .2, .5, .6 invert the balanced sub-block to keep the comma unique
        four = invert(THREE_FOUR[y], 4) if rd_negative else THREE_FOUR[y]
    elif y in THREE_FOUR_BALANCED:
        four = THREE_FOUR[y]
    elif y == 3:
        four = THREE_FOUR[3] if rd_negative else invert(THREE_FOUR[3], 4)
    else:
        four = THREE_FOUR[y] if rd_negative else invert(THREE_FOUR[y], 4)
    if ones(four) != 2:
        rd_negative = not rd_negative
    return (six << 4) | four, rd_negative


def build_decode_table():
    """Map (running disparity negative, code) to (k, byte)."""
    table = {}
    for rd in (True, False):
        for k in (False, True):
            for byte in (K_CODES if k else range(256)):
                code, _ = encode(byte, k, rd)
                assert (rd, code) not in table, "code %03X used twice" % code
                table[(rd, code)] = (k, byte)
    return table


DECODE = build_decode_table()


def decode(code, rd_negative):
    """Return (k, byte, err, running disparity after); err is 'code' or 'disparity' or None."""
    if (rd_negative, code) in DECODE:
        k, byte = DECODE[(rd_negative, code)]
        _, rd_after = encode(byte, k, rd_negative)
        return k, byte, None, rd_after
    if (not rd_negative, code) in DECODE:
        k, byte = DECODE[(not rd_negative, code)]
        _, rd_after = encode(byte, k, not rd_negative)
        return k, byte, "disparity", rd_after
    return False, 0, "code", rd_negative


def subblock_disparity(code, rd_negative):
    """Running disparity after a code taken sub-block by sub-block, as a decoder does on a code error."""
    for block, half in ((code >> 4, 3), (code & 0xF, 2)):
        if ones(block) > half:
            rd_negative = False
        elif ones(block) < half:
            rd_negative = True
    return rd_negative


def find_bad_code(rd_negative):
    """An invalid balanced code that leaves the running disparity as it was, taken whole or by sub-blocks."""
    for code in range(1024):
        if (True, code) in DECODE or (False, code) in DECODE:
            continue
        if ones(code) != 5 or subblock_disparity(code, rd_negative) != rd_negative:
            continue
        text = format(code, "010b")
        if "11111" in text or "00000" in text or "0011111" in text or "1100000" in text:
            continue
        return code
    raise RuntimeError("no invalid code")


BAD_CODE = {True: find_bad_code(True), False: find_bad_code(False)}


def misplaced_codes():
    """Codes of valid sub-blocks in the wrong place: (disparity negative before, code, negative after).

    A balanced 6b sub-block followed by the 4b sub-block of the other disparity (D3.0 both ways), and the
    primary x.7 where the alternate is due (D11.7 and D20.7). Each is wrong at its running disparity, and
    the disparity after it is the one a decoder takes sub-block by sub-block.
    """
    cases = []
    for x, y, rd_negative, four in ((3, 0, False, THREE_FOUR[0]), (3, 0, True, invert(THREE_FOUR[0], 4)),
                                    (11, 7, False, invert(THREE_FOUR[7], 4)), (20, 7, True, THREE_FOUR[7])):
        code = (six_bits(x, rd_negative) << 4) | four
        text = format(code, "010b")
        assert "0011111" not in text and "1100000" not in text
        assert decode(code, rd_negative)[2] is not None
        cases.append((rd_negative, code, subblock_disparity(code, rd_negative)))
    return cases


class Encoder:
    def __init__(self):
        self.rd_negative = True

    def __call__(self, byte, k=False, bad=False):
        if bad:
            return BAD_CODE[self.rd_negative]
        code, self.rd_negative = encode(byte, k, self.rd_negative)
        return code


# CRC-5 and CRC-16

def crc5(bits, width=19):
    crc = 0x1F
    for index in range(width - 1, -1, -1):
        feedback = ((bits >> index) & 1) ^ (crc >> 4)
        crc = (crc << 1) & 0x1F
        if feedback:
            crc ^= 0x15
    return crc


def crc16_words(words):
    """CRC-16 over 32-bit columns, MSB first, with the first 6 bits of the first word taken as zero."""
    crc = 0xFFFF
    for index, word in enumerate(words):
        if index == 0:
            word &= 0x03FFFFFF
        for bit in range(31, -1, -1):
            feedback = ((word >> bit) & 1) ^ (crc >> 15)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((byte >> bit) & 1) ^ (crc >> 15)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


# Control symbols

STYPE1_SOP = 0
STYPE1_STOMP = 1
STYPE1_EOP = 2
STYPE1_RESTART = 3
STYPE1_LINK_REQUEST = 4
STYPE1_NOP = 7

STYPE0_ACCEPTED = 0
STYPE0_RETRY = 1
STYPE0_NOT_ACCEPTED = 2
STYPE0_LINK_RESPONSE = 6
STYPE0_WIDTH = 7

ANSWER_ACCEPTED = 0
ANSWER_RETRY = 1
ANSWER_NOT_ACCEPTED = 2
ANSWER_LINK_RESPONSE = 3

CAUSE_ACKID = 1
CAUSE_SYMBOL = 2
CAUSE_CRC16 = 4
CAUSE_LENGTH = 5
PORT_OK = 0b10000

CONTROL_LINK_RESET = 0x0001
CONTROL_OFFSET_BINARY = 0x0008


def symbol_bits(stype0, param0, param1, stype1, cmd, bad_crc=False):
    fields = (stype0 << 16) | (param0 << 11) | (param1 << 6) | (stype1 << 3) | cmd
    crc = crc5(fields) ^ (1 if bad_crc else 0)
    return (fields << 5) | crc


def symbol_column(stype1, cmd=0, stype0=0, param0=0, param1=0, bad_crc=False, delimiter=SC):
    bits = symbol_bits(stype0, param0, param1, stype1, cmd, bad_crc)
    return Column((delimiter << 24) | bits, kmask=0b1000)


def parse_symbol(bits24):
    fields = bits24 >> 5
    return {
        "stype0": fields >> 16, "param0": (fields >> 11) & 0x1F, "param1": (fields >> 6) & 0x1F,
        "stype1": (fields >> 3) & 7, "cmd": fields & 7, "crc_ok": crc5(fields) == bits24 & 0x1F,
    }


# Packets

class Column:
    """One 32-bit column: byte 0 in bits 31:24, K flags with bit 3 for byte 0, lanes sent as bad codes."""

    def __init__(self, data, kmask=0, badmask=0):
        self.data = data
        self.kmask = kmask
        self.badmask = badmask

    def is_symbol(self):
        return bool(self.kmask & 0b1000) and (self.data >> 24) in (SC, PD) and not self.badmask & 0b1000

    def __repr__(self):
        return "Column(%08X, k=%X, bad=%X)" % (self.data, self.kmask, self.badmask)


def sample_value(seq, index):
    """Sample of the bench's packet generator: never equal to its neighbour in a packet."""
    return ((seq ^ 0x5A5A) + index * 0x03B1) & 0xFFFF


def packet_words(ackid, samples, seq=0, stream=0x31, count_minus_one=None, prio=0, ftype=0x9,
                 dest=0x4C, src=0x0D, bad_crc=False):
    if count_minus_one is None:
        count_minus_one = len(samples) - 1
    word0 = (ackid << 27) | (prio << 22) | (ftype << 16) | (dest << 8) | src
    word1 = (stream << 24) | ((count_minus_one & 0xFF) << 16) | (seq & 0xFFFF)
    words = [word0, word1]
    for index in range(0, len(samples), 2):
        high = samples[index]
        low = samples[index + 1] if index + 1 < len(samples) else 0
        words.append((high << 16) | low)
    crc = crc16_words(words) ^ (0x0001 if bad_crc else 0)
    words.append(crc << 16)
    return words


def packet_columns(*args, **kwargs):
    return [Column(word) for word in packet_words(*args, **kwargs)]


# Idle sequence and striping

class IdleGenerator:
    """DSP idle columns: /K/ and /R/ from an LFSR, /A/ every 16 to 31 columns."""

    def __init__(self, seed=0x1D):
        self.lfsr = seed or 1
        self.since_align = 0
        self.align_gap = 16

    def step(self):
        bit = ((self.lfsr >> 6) ^ (self.lfsr >> 5)) & 1
        self.lfsr = ((self.lfsr << 1) | bit) & 0x7F
        return self.lfsr

    def next(self):
        self.since_align += 1
        random_bits = self.step()
        if self.since_align >= self.align_gap:
            self.since_align = 0
            self.align_gap = 16 + (random_bits & 0xF)
            return ALIGN
        return COMMA if random_bits & 1 else SKIP_R


def stripe(columns, width, active, idle):
    """Per-lane characters (byte, k, bad) for a column list; x2 and x1 send a column over 2 or 4 slots."""
    lanes = [[] for _ in range(4)]
    for column in columns:
        if column is None:
            char = idle.next()
            for lane in lanes:
                lane.append((char, True, False))
            continue
        data = [(column.data >> (24 - 8 * i)) & 0xFF for i in range(4)]
        kbits = [bool(column.kmask & (8 >> i)) for i in range(4)]
        bad = [bool(column.badmask & (8 >> i)) for i in range(4)]
        slots = 4 // width
        for slot in range(slots):
            idle_char = idle.next() if width < 4 else None
            for lane in range(4):
                if lane in active:
                    index = slot * width + active.index(lane)
                    lanes[lane].append((data[index], kbits[index], bad[index]))
                else:
                    filler = SKIP_R if idle_char == SKIP_R else COMMA
                    lanes[lane].append((filler, True, False))
    return lanes


class LaneReceiver:
    """Decode, idle drop and per-character count since the last /A/ (kept characters only)."""

    def __init__(self):
        self.rd_negative = True
        self.count = 0
        self.errors = 0

    def receive(self, codes):
        kept = []
        for code in codes:
            k, byte, err, self.rd_negative = decode(code, self.rd_negative)
            value = self.count + 1
            if k and byte == ALIGN and not err:
                kept.append((ALIGN, True, False, value % 32))
                self.count = 0
                continue
            self.count = value
            if err:
                self.errors += 1
                kept.append((0, False, True, value % 32))
            elif not (k and byte in (COMMA, SKIP_R)):
                kept.append((byte, k, False, value % 32))
        return kept


def deskew_x4(lane_chars):
    """Columns from four lanes of kept characters; lanes must carry equal counts per column."""
    columns = []
    heads = [0, 0, 0, 0]
    while all(heads[i] < len(lane_chars[i]) for i in range(4)):
        chars = [lane_chars[i][heads[i]] for i in range(4)]
        counts = [c[3] for c in chars]
        assert len(set(counts)) == 1, "lanes out of step at %s" % counts
        for i in range(4):
            heads[i] += 1
        if all(c[1] and c[0] == ALIGN for c in chars):
            continue
        data = 0
        kmask = 0
        errmask = 0
        for i, (byte, k, err, _) in enumerate(chars):
            data |= byte << (24 - 8 * i)
            kmask |= int(k) << (3 - i)
            errmask |= int(err) << (3 - i)
        columns.append(Column(data, kmask, errmask))
    return columns


# Receiver: framer, accept unit and ring at column level

class Receiver:
    """Column stream to answers, counters and played samples.

    The ring is taken as never full (the scripts stay far below 2048 words), so fit is always true.
    Counters are cleared only by rst_n (a new Receiver); link_reset keeps them, as play_reset keeps
    UNDERFLOWS. The model leaves out UNDERFLOWS' converter timing, in which each underflow is counted one
    dac_clk cycle late and one in the last cycle before a soft reset may be dropped.

    The sample format (CONTROL bit 3, offset_binary) is also cleared only by rst_n and is loaded by every
    CONTROL write. Played samples and the rest value are given as the DAC pins show them. A packet takes
    the format in force when it is accepted, since the model has no converter clock and leaves out the
    four dac_clk edges that a change may take to reach the pins.
    """

    NORMAL, RETRY_STOPPED, ERROR_STOPPED = 0, 1, 2

    def __init__(self):
        self.expected = 0
        self.offset_binary = False
        self.link_reset()
        self.counters = dict.fromkeys(
            ("crc5", "crc16", "length", "ackid", "accepted", "retried", "discarded", "stomps"), 0)
        self.played = []

    def link_reset(self):
        self.state = self.NORMAL
        self.packet = None
        self.answers = []

    def write_control(self, value):
        self.offset_binary = bool(value & CONTROL_OFFSET_BINARY)
        if value & CONTROL_LINK_RESET:
            self.link_reset()

    def dac_value(self, sample):
        return sample ^ (0x8000 if self.offset_binary else 0)

    def rest_value(self):
        """dac_d while play_reset or link_reset holds the DAC output registers."""
        return self.dac_value(0)

    def answer(self, kind, ackid, param=0):
        self.answers.append((kind, ackid, param))

    def end_packet_discard(self):
        self.packet = None

    def column(self, column):
        if column.is_symbol():
            self.symbol(column)
        elif self.packet is not None:
            self.packet_column(column)
        else:
            self.counters["length"] += 1

    def symbol(self, column):
        if column.kmask & 0b0111 or column.badmask:
            ok = False
        else:
            fields = parse_symbol(column.data & 0xFFFFFF)
            ok = fields["crc_ok"]
        if not ok:
            self.counters["crc5"] += 1
            if self.state == self.NORMAL:
                self.answer(ANSWER_NOT_ACCEPTED, self.expected, CAUSE_SYMBOL)
                self.state = self.ERROR_STOPPED
            self.packet = None
            return
        stype1 = fields["stype1"]
        if stype1 == STYPE1_SOP:
            if self.packet is not None:
                if self.packet["live"]:
                    self.answer(ANSWER_NOT_ACCEPTED, self.packet["ackid"], CAUSE_LENGTH)
                    self.counters["length"] += 1
                    self.state = self.ERROR_STOPPED
            live = self.state == self.NORMAL
            if not live:
                self.counters["discarded"] += 1
            self.packet = {"words": [], "live": live, "ackid": None}
        elif stype1 == STYPE1_STOMP:
            self.counters["stomps"] += 1
            if self.packet is not None and self.packet["live"]:
                self.answer(ANSWER_RETRY, self.packet["ackid"])
                self.counters["retried"] += 1
                self.state = self.RETRY_STOPPED
            self.packet = None
        elif stype1 == STYPE1_RESTART:
            if self.state == self.RETRY_STOPPED:
                self.state = self.NORMAL
            self.packet = None
        elif stype1 == STYPE1_LINK_REQUEST:
            self.packet = None
            self.answer(ANSWER_LINK_RESPONSE, self.expected, PORT_OK)
            self.state = self.NORMAL

    def packet_column(self, column):
        packet = self.packet
        words = packet["words"]
        words.append(column.data)
        if len(words) == 1:
            packet["ackid"] = column.data >> 27
        if len(words) < 2:
            return
        count = ((words[1] >> 16) & 0xFF) + 1
        total = 2 + (count + 1) // 2 + 1
        if len(words) < total:
            return
        self.packet = None
        if not packet["live"]:
            return
        crc_ok = (words[-1] >> 16) == crc16_words(words[:-1])
        if count > 128:
            self.counters["length"] += 1
            self.answer(ANSWER_NOT_ACCEPTED, packet["ackid"], CAUSE_LENGTH)
            self.state = self.ERROR_STOPPED
        elif not crc_ok:
            self.counters["crc16"] += 1
            self.answer(ANSWER_NOT_ACCEPTED, packet["ackid"], CAUSE_CRC16)
            self.state = self.ERROR_STOPPED
        elif packet["ackid"] != self.expected:
            self.counters["ackid"] += 1
            self.answer(ANSWER_NOT_ACCEPTED, packet["ackid"], CAUSE_ACKID)
            self.state = self.ERROR_STOPPED
        else:
            self.counters["accepted"] += 1
            self.answer(ANSWER_ACCEPTED, packet["ackid"])
            self.expected = (self.expected + 1) % 32
            samples = []
            for word in words[2:-1]:
                samples += [word >> 16, word & 0xFFFF]
            samples = samples[:count]
            for index, sample in enumerate(samples):
                self.played.append((index == 0, index == count - 1, self.dac_value(sample)))


# Self-test

def self_test():
    # hand-worked 8b/10b codes (abcdei fghj)
    hand = {
        (0x00, False, True): 0b1001110100, (0x00, False, False): 0b0110001011,
        (0xB5, False, True): 0b1010101010, (0x4A, False, True): 0b0101010101,
        (COMMA, True, True): 0b0011111010, (COMMA, True, False): 0b1100000101,
        (SC, True, True): 0b0011110100, (PD, True, True): 0b0011110011,
        (PD, True, False): 0b1100001100, (ALIGN, True, True): 0b1101101000,
        (ALIGN, True, False): 0b0010010111, (SKIP_R, True, True): 0b1011101000,
        (SKIP_R, True, False): 0b0100010111, (0xF1, False, True): 0b1000110111,
        (0xEB, False, False): 0b1101001000,
    }
    for (byte, k, rd), code in hand.items():
        got, _ = encode(byte, k, rd)
        assert got == code, "8b/10b %02X k=%d rd-=%d: %03X" % (byte, k, rd, got)

    # every code keeps the running disparity in range and round-trips
    rng = random.Random(7)
    encoder = Encoder()
    stream = []
    sent = []
    for _ in range(20000):
        k = rng.random() < 0.1
        byte = rng.choice(K_CODES) if k else rng.randrange(256)
        before = encoder.rd_negative
        code = encoder(byte, k)
        disparity = 2 * ones(code) - 10
        assert disparity in ((0, 2) if before else (0, -2)), "disparity %d" % disparity
        stream.append(code)
        sent.append((byte, k))
    rd = True
    for code, (byte, k) in zip(stream, sent):
        got_k, got_byte, err, rd = decode(code, rd)
        assert err is None and (got_k, got_byte) == (k, byte)

    # no run of more than five equal bits, commas only inside K28.5
    bits = "".join(format(code, "010b") for code in stream)
    assert "000000" not in bits and "111111" not in bits
    for offset in range(len(bits) - 7):
        if bits[offset:offset + 7] in ("0011111", "1100000"):
            assert offset % 10 == 0 and sent[offset // 10] == (COMMA, True), "comma at %d" % offset

    # a code error and a disparity error are seen
    for rd in (True, False):
        assert decode(BAD_CODE[rd], rd)[2] == "code" and decode(BAD_CODE[rd], not rd)[2] == "code"
        assert subblock_disparity(BAD_CODE[rd], rd) == rd
    for rd, code, _ in misplaced_codes():
        assert (rd, code) not in DECODE and decode(code, rd)[2] is not None
    wrong_rd, _ = encode(0x00, False, False)
    assert decode(wrong_rd, True)[2] == "disparity"

    # CRC-5: 19 zero bits from the preset, worked by hand through the register (period 15), gives 00111
    assert crc5(0) == 0b00111
    # CRC-16 CCITT with preset 0xFFFF over "123456789" is the usual check value 0x29B1
    assert crc16_bytes(b"123456789") == 0x29B1
    assert crc16_words([0x31323334, 0x35363738]) == crc16_bytes(b"\x01" + b"2345678")
    assert crc16_words([0xFC000000]) == crc16_words([0x00000000])

    # symbol and packet formatting
    bits = symbol_bits(STYPE0_LINK_RESPONSE, 5, PORT_OK, STYPE1_NOP, 0)
    fields = parse_symbol(bits)
    assert (fields["stype0"], fields["param0"], fields["param1"], fields["stype1"], fields["cmd"]) == (6, 5, 16, 7, 0)
    assert fields["crc_ok"] and not parse_symbol(bits ^ 0x40)["crc_ok"]
    samples = [sample_value(3, i) for i in range(5)]
    words = packet_words(9, samples, seq=3)
    assert len(words) == 2 + 3 + 1 and words[0] >> 27 == 9 and (words[1] >> 16) & 0xFF == 4
    assert words[4] == samples[4] << 16 and words[-1] & 0xFFFF == 0
    assert len(packet_words(0, [0] * 128)) == 67 and len(packet_words(0, [0])) == 4

    # striping x4, x2, x1 through the lane receiver and deskew gives the columns back
    for width, active in ((4, [0, 1, 2, 3]), (2, [0, 1]), (2, [2, 3]), (1, [0]), (1, [2])):
        columns = [symbol_column(STYPE1_SOP)] + packet_columns(1, samples, seq=3)
        stream_columns = [None] * 40 + columns + [None] * 5
        lanes = stripe(stream_columns, width, active, IdleGenerator())
        kept = []
        for lane in range(4):
            encoder = Encoder()
            receiver = LaneReceiver()
            kept.append(receiver.receive([encoder(*char) for char in lanes[lane]]))
        if width == 4:
            got = deskew_x4(kept)
        else:
            chars = [c for c in zip(*[kept[lane] for lane in active])]
            flat = [c for group in chars for c in group if not (c[1] and c[0] == ALIGN)]
            got = []
            for index in range(0, len(flat) - 3, 4):
                group = flat[index:index + 4]
                got.append(Column(sum(c[0] << (24 - 8 * i) for i, c in enumerate(group)),
                                  sum(int(c[1]) << (3 - i) for i, c in enumerate(group))))
        assert [(c.data, c.kmask) for c in got] == [(c.data, c.kmask) for c in columns], "width %d" % width

    # receiver: accept, bad CRC, link-request, stomp, restart
    receiver = Receiver()
    stream = [symbol_column(STYPE1_SOP)] + packet_columns(0, samples, seq=3)
    stream += [symbol_column(STYPE1_SOP)] + packet_columns(1, samples, bad_crc=True)
    stream += [symbol_column(STYPE1_SOP)] + packet_columns(1, samples)
    stream += [symbol_column(STYPE1_LINK_REQUEST, cmd=4)]
    stream += [symbol_column(STYPE1_SOP)] + packet_columns(1, samples)[:3] + [symbol_column(STYPE1_STOMP)]
    stream += [symbol_column(STYPE1_RESTART)]
    stream += [symbol_column(STYPE1_SOP)] + packet_columns(1, samples)
    for column in stream:
        receiver.column(column)
    assert receiver.answers == [(0, 0, 0), (2, 1, CAUSE_CRC16), (3, 1, PORT_OK), (1, 1, 0), (0, 1, 0)], receiver.answers
    assert receiver.counters["discarded"] == 1 and receiver.counters["stomps"] == 1
    assert [s for _, _, s in receiver.played] == samples * 2

    # sample format: offset binary inverts bit 15 and rests at 0x8000; a soft-reset write without bit 3,
    # and rst_n, return to two's complement
    assert receiver.rest_value() == 0x0000
    receiver.write_control(CONTROL_OFFSET_BINARY | 0x0004)
    receiver.write_control(CONTROL_OFFSET_BINARY)
    assert receiver.rest_value() == 0x8000
    receiver.played = []
    for column in [symbol_column(STYPE1_SOP)] + packet_columns(2, samples, seq=3):
        receiver.column(column)
    assert [s for _, _, s in receiver.played] == [sample ^ 0x8000 for sample in samples]
    receiver.write_control(0x0002)
    assert not receiver.offset_binary and receiver.rest_value() == 0x0000
    receiver.write_control(CONTROL_OFFSET_BINARY | CONTROL_LINK_RESET)
    assert receiver.offset_binary and receiver.expected == 3
    assert not Receiver().offset_binary
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
