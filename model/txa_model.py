# ============================================================================
# txa_model.py : tone-accurate reference model of Hamster-TXA
# ============================================================================

# ---------------------------------------------------------------- constants

NULL, PILOT, DATA = 0, 1, 2

RU_26, RU_52, RU_106, RU_242, RU_484, RU_996, RU_2X996, RU_4X996 = range(8)
BW_20, BW_40, BW_80, BW_160, BW_320 = range(5)

BW_MHZ = (20, 40, 80, 160, 320)
SIZE_NAME = ("26", "52", "106", "242", "484", "996", "2x996", "4x996")

PILOT_AMPLITUDE = 16384
TXA_ID = 0x54584101
ROT_RESET = (0x0, 0x4, 0xA8, 0xA8A8, 0x0202A8A8)

# Register word addresses
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_DROP_COUNT = 0x0002
REG_SHORT_COUNT = 0x0003
REG_REJECT_COUNT = 0x0004
REG_ROT = (0x0010, 0x0011, 0x0012, 0x0013, 0x0014)
REG_LSEQ_LO = 0x0020
REG_LSEQ_BASE = (0x1000, 0x1200)

STATUS_REJECT = 1 << 0
STATUS_DROP = 1 << 1
STATUS_SHORT = 1 << 2

# ---------------------------------------------------------------- tone plan

PILOTS_SMALL = frozenset((
    10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158, 172, 184, 198, 212,
    226, 238, 252, 266, 280, 292, 306, 320, 334, 346, 360, 372, 386, 400, 414,
    426, 440, 454, 468, 480, 494))
PILOTS_MEDIUM = frozenset((
    24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360, 400, 426, 468,
    494))
PILOTS_LARGE = frozenset((24, 92, 158, 226, 266, 334, 400, 468))
PILOTS_20 = frozenset((22, 48, 90, 116))
PILOTS_40 = frozenset((10, 36, 78, 104, 144, 170, 212, 238))

SLOT_LOWER = (
    (-499, -474), (-473, -448), (-445, -420), (-419, -394), (-392, -367),
    (-365, -340), (-339, -314), (-311, -286), (-285, -260), (-257, -232),
    (-231, -206), (-203, -178), (-177, -152), (-150, -125), (-123, -98),
    (-97, -72), (-69, -44), (-43, -18))
SLOT_CENTRE = ((-16, -4), (4, 16))

RU_LOWER = {
    RU_52: ((-499, -448), (-445, -394), (-365, -314), (-311, -260),
            (-257, -206), (-203, -152), (-123, -72), (-69, -18)),
    RU_106: ((-499, -394), (-365, -260), (-257, -152), (-123, -18)),
    RU_242: ((-500, -259), (-258, -17)),
    RU_484: ((-500, -17),),
}
RU_PER_SEGMENT = (37, 16, 8, 4, 2, 1)

# abs(k80) of a gap tone: (smallest RU, reference slot of the lower half)
GAP_TONES = {
    500: (RU_242, 0), 393: (RU_242, 0), 366: (RU_242, 0),
    446: (RU_106, 0), 447: (RU_106, 0),
    312: (RU_106, 5), 313: (RU_106, 5),
    259: (RU_242, 0),
    258: (RU_242, 9), 151: (RU_242, 9), 124: (RU_242, 9), 17: (RU_242, 9),
    204: (RU_106, 9), 205: (RU_106, 9),
    70: (RU_106, 14), 71: (RU_106, 14),
    3: (RU_996, 0),
}

SLOTS = 37
SEGMENT = 1024
EHT_READ = (256, 512, 1024)
PRE_EHT_READ = (64, 128, 256)
WHOLE_BAND = {BW_20: ((-122, -2), (2, 122)), BW_40: ((-244, -3), (3, 244))}


def segment_ranges(size, n):
    if size == RU_996:
        return ((-500, -3), (3, 500))
    if size == RU_26:
        if n == 18:
            return SLOT_CENTRE
        lower = SLOT_LOWER
    else:
        lower = RU_LOWER[size]
    if n < len(lower):
        return (lower[n],)
    low, high = lower[RU_PER_SEGMENT[size] - 1 - n]
    return ((-high, -low),)


def range_tones(ranges):
    return [k for low, high in ranges for k in range(low, high + 1)]


SLOT_OF = {}
for _slot in range(SLOTS):
    for _k in range_tones(segment_ranges(RU_26, _slot)):
        SLOT_OF[_k] = _slot


def slot_chunks(slot):
    if slot == 18:
        return (1, 2)
    if slot < 18:
        return (slot // 9,)
    return ((slot - 1) // 9,)


def size_class(size):
    return min(size, RU_996) + 1


def class_pilots(ru_class):
    if ru_class <= 2:
        return PILOTS_SMALL
    if ru_class <= 5:
        return PILOTS_MEDIUM
    return PILOTS_LARGE


def size_pilots(size):
    return class_pilots(size_class(size))


def segment_slots(size, n):
    tones = set(range_tones(segment_ranges(size, n)))
    return [s for s in range(SLOTS)
            if set(range_tones(segment_ranges(RU_26, s))) <= tones]


def bw_class(bw):
    return min(bw, BW_80)


def live_subblocks(bw):
    return {BW_160: [0, 1], BW_320: [0, 1, 2, 3]}.get(bw, [0])


def rotation_of(rot_register, subchannel):
    return (rot_register >> (2 * subchannel)) & 3


# ---------------------------------------------------------------- tone values

REPEAT_32 = 1 | (1 << 32) | (1 << 64) | (1 << 96)


def to_signed(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_tone(streams):
    value = 0
    for s, (i, q) in enumerate(streams):
        value |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * s)
    return value


def unpack_tone(value):
    return [(to_signed(value >> (32 * s + 16)), to_signed(value >> (32 * s)))
            for s in range(4)]


def negate(x):
    return 32767 if x == -32768 else -x


def rotate(value, code):
    if code == 0 or value == 0:
        return value
    out = []
    for i, q in unpack_tone(value):
        if code == 1:
            out.append((negate(q), i))
        elif code == 2:
            out.append((negate(i), negate(q)))
        else:
            out.append((q, negate(i)))
    return pack_tone(out)


def legacy_tone(word):
    return (word & 0xFFFFFFFF) * REPEAT_32


def pilot_tone(polarity):
    i = -PILOT_AMPLITUDE if polarity else PILOT_AMPLITUDE
    return pack_tone([(i, 0)] * 4)


def scrambler_sequence():
    state = [1] * 7
    bits = []
    for _ in range(127):
        out = state[6] ^ state[3]
        bits.append(out)
        state = [out] + state[:6]
    return bits


SCRAMBLER = scrambler_sequence()


def pilot_polarity(symbol):
    return SCRAMBLER[symbol % 127]


# ---------------------------------------------------------------- TX vector

class Vector:
    def __init__(self, ppdu_id, bw, entries, puncture=0, n_sig=1, n_data=1,
                 n_ru=None):
        self.ppdu_id = ppdu_id
        self.bw = bw
        self.entries = list(entries)
        self.puncture = puncture
        self.n_sig = n_sig
        self.n_data = n_data
        self.n_ru = len(self.entries) if n_ru is None else n_ru

    def header(self):
        return ((self.ppdu_id & 0xF) | ((self.bw & 0x7) << 4)
                | ((self.puncture & 0xFFFF) << 7) | ((self.n_sig & 0xF) << 23)
                | ((self.n_ru & 0xFF) << 27) | ((self.n_data & 0xFFF) << 35))

    def beats(self, rng=None):
        # Bits that the header and entry formats leave out carry noise when
        # rng is given, to show that they are ignored.
        header = self.header()
        words = [header]
        for size, index in self.entries[:self.n_ru]:
            words.append((size & 0x7) | ((index & 0xFF) << 3))
        if rng is not None:
            words[0] |= rng.getrandbits(17) << 47
            for n in range(1, len(words)):
                words[n] |= rng.getrandbits(53) << 11
        return words


class Allocation:
    def __init__(self, vector):
        self.vector = vector
        self.bw = vector.bw
        self.reason = None
        self.runs = []
        self.data_tones = []
        self.ru_maps = [[0] * SLOTS for _ in range(4)]
        self.decode()
        if self.reason is None:
            self.check_roles()

    @property
    def accepted(self):
        return self.reason is None

    def parts(self, size, index):
        # (segment, size within the segment, RU index within the segment)
        bw = self.bw
        if bw == BW_20:
            return [(0, None, 0)] if (size, index) == (RU_242, 0) else None
        if bw == BW_40:
            return [(0, None, 0)] if (size, index) == (RU_484, 0) else None
        segments = {BW_80: 1, BW_160: 2, BW_320: 4}[bw]
        if size <= RU_996:
            count = RU_PER_SEGMENT[size]
            if index >= count * segments:
                return None
            return [(index // count, size, index % count)]
        if size == RU_2X996 and segments >= 2 and index < segments // 2:
            return [(2 * index + s, RU_996, 0) for s in range(2)]
        if size == RU_4X996 and segments == 4 and index == 0:
            return [(s, RU_996, 0) for s in range(4)]
        return None

    def decode(self):
        vector = self.vector
        if vector.bw > BW_320:
            self.reason = "bandwidth code %d" % vector.bw
            return
        if vector.n_ru == 0:
            self.reason = "no RU entry"
            return
        if vector.n_data == 0:
            self.reason = "no data symbol"
            return
        used = set()
        seen = set()
        for size, index in vector.entries[:vector.n_ru]:
            if (size, index) in seen:
                continue
            parts = self.parts(size, index)
            if parts is None:
                self.reason = "RU %s index %d not allowed at %d MHz" % (
                    SIZE_NAME[size], index, BW_MHZ[self.bw])
                return
            tones = set()
            runs = []
            for segment, segment_size, n in parts:
                if segment_size is None:
                    ranges = WHOLE_BAND[self.bw]
                    offset = 128 if self.bw == BW_20 else 256
                    channels = [0] if self.bw == BW_20 else [0, 1]
                    if any(vector.puncture >> c & 1 for c in channels):
                        self.reason = "RU in a punctured subchannel"
                        return
                    self.ru_maps[0][0] = size_class(size)
                else:
                    ranges = segment_ranges(segment_size, n)
                    offset = SEGMENT * segment + 512
                    for slot in segment_slots(segment_size, n):
                        for chunk in slot_chunks(slot):
                            if vector.puncture >> (4 * segment + chunk) & 1:
                                self.reason = "RU in a punctured subchannel"
                                return
                        self.ru_maps[segment][slot] = size_class(size)
                for low, high in ranges:
                    runs.append((low + offset, high - low + 1, size))
                    tones.update(range(low + offset, high + offset + 1))
            if tones & used:
                self.reason = "RU %s index %d overlaps" % (SIZE_NAME[size], index)
                return
            used |= tones
            seen.add((size, index))
            self.runs.extend(runs)
        if len(self.runs) > 256:
            self.reason = "more than 256 runs"
            return
        for start, length, size in self.runs:
            for t in range(start, start + length):
                if self.tagger_pilot(t, size):
                    continue
                self.data_tones.append(t)

    def tagger_pilot(self, tone, size):
        if self.bw == BW_20:
            return abs(tone - 128) in PILOTS_20
        if self.bw == BW_40:
            return abs(tone - 256) in PILOTS_40
        return abs(tone % SEGMENT - 512) in size_pilots(size)

    def role(self, subblock, local):
        ru_map = self.ru_maps[subblock]
        if self.bw in (BW_20, BW_40):
            if self.bw == BW_20:
                k, low, high, pilots = local - 128, 2, 122, PILOTS_20
            else:
                k, low, high, pilots = local - 256, 3, 244, PILOTS_40
            if ru_map[0] == 0 or not low <= abs(k) <= high:
                return NULL
            return PILOT if abs(k) in pilots else DATA
        k80 = local - 512
        magnitude = abs(k80)
        if magnitude > 500 or magnitude < 3:
            return NULL
        slot = SLOT_OF.get(k80)
        if slot is not None:
            ru_class = ru_map[slot]
            if ru_class == 0:
                return NULL
        else:
            smallest, reference = GAP_TONES[magnitude]
            if k80 > 0:
                reference = SLOTS - 1 - reference
            ru_class = ru_map[reference]
            if ru_class == 0 or ru_class < size_class(smallest):
                return NULL
        return PILOT if magnitude in class_pilots(ru_class) else DATA

    def check_roles(self):
        # The read side finds data tones from the RU map alone, the tagger
        # from the runs. Both must name the same tones.
        read_data = set()
        count = EHT_READ[bw_class(self.bw)]
        for subblock in live_subblocks(self.bw):
            for local in range(count):
                if self.role(subblock, local) == DATA:
                    read_data.add(SEGMENT * subblock + local)
        tagged = set(self.data_tones)
        if len(tagged) != len(self.data_tones) or tagged != read_data:
            raise AssertionError("tone plan disagrees for %r" % self.vector.entries)


def check_tables():
    for k80 in range(-500, 501):
        if abs(k80) < 3 or k80 in SLOT_OF:
            continue
        smallest, reference = GAP_TONES[abs(k80)]
        if k80 > 0:
            reference = SLOTS - 1 - reference
        holders = []
        for size in range(RU_996 + 1):
            for n in range(RU_PER_SEGMENT[size]):
                if k80 in range_tones(segment_ranges(size, n)):
                    holders.append((size, n))
        assert holders and min(holders)[0] == smallest, k80
        for size, n in holders:
            assert reference in segment_slots(size, n), (k80, size, n)
    for size in range(RU_996 + 1):
        for n in range(RU_PER_SEGMENT[size]):
            tones = range_tones(segment_ranges(size, n))
            assert len(tones) == (26, 52, 106, 242, 484, 996)[size], (size, n)


# ---------------------------------------------------------------- read side

def read_eht(allocation, grid, polarity, rot_register):
    bw = allocation.bw
    count = EHT_READ[bw_class(bw)]
    lanes = {}
    for subblock in live_subblocks(bw):
        tones = []
        for local in range(count):
            role = allocation.role(subblock, local)
            if role == NULL:
                value = 0
            elif role == PILOT:
                value = pilot_tone(polarity)
            else:
                value = grid.get(SEGMENT * subblock + local, 0)
            code = rotation_of(rot_register, 4 * subblock + local // 256)
            tones.append(rotate(value, code))
        lanes[subblock] = tones
    return lanes


def read_pre_eht(bw, values, puncture, rot_register):
    count = PRE_EHT_READ[bw_class(bw)]
    lanes = {}
    for subblock in live_subblocks(bw):
        tones = []
        for r in range(count):
            channel = 4 * subblock + r // 64
            value = 0 if puncture >> channel & 1 else values[r % 64]
            tones.append(rotate(value, rotation_of(rot_register, channel)))
        lanes[subblock] = tones
    return lanes


def signal_map(field):
    return 0 if field < 2 else 1 if field < 4 else 2


# ---------------------------------------------------------------- start rule

REORDER_DEPTH = 6
EARLY_TONES = 32
UNHELD_LATENCY = 12


def start_latency(beats):
    """Tone latency of an EHT data symbol whose beats (lists of global tones)
    reach the partitions in consecutive cycles into empty queues, with no read
    running. Each cycle appends its beat and then writes the oldest entry of
    every queue. The start stands beside the last beat, or in the first later
    cycle, once no tone among the first 32 of its subblock is queued after
    the appends."""
    queues = {}
    cycle = 0
    while True:
        if cycle < len(beats):
            for tone in beats[cycle]:
                queues.setdefault((tone // SEGMENT, tone % 4), []).append(tone)
        if cycle >= len(beats) - 1:
            early = [tone for queue in queues.values() for tone in queue
                     if tone % SEGMENT < EARLY_TONES]
            if not early:
                return UNHELD_LATENCY + cycle - (len(beats) - 1)
        for key, queue in queues.items():
            if queue:
                queue.pop(0)
            # A fuller queue would hold a beat back, so the timing would no
            # longer follow from the beats alone.
            assert len(queue) <= REORDER_DEPTH, "queue %s overflows at cycle %d" % (key, cycle)
        cycle += 1


# ---------------------------------------------------------------- registers

class RegisterFile:
    def __init__(self):
        self.sram = [[None] * 256, [None] * 256]
        self.reset()

    def reset(self):
        # Legacy-sequence SRAMs keep their contents through a reset
        self.rot = list(ROT_RESET)
        self.lseq_lo = 0
        self.status = 0
        self.drop = 0
        self.short = 0
        self.reject = 0

    def count_drop(self, points):
        if points:
            self.drop = min(self.drop + points, 0xFFFFFFFF)
            self.status |= STATUS_DROP

    def count_short(self):
        self.short += 1
        self.status |= STATUS_SHORT

    def count_reject(self):
        self.reject += 1
        self.status |= STATUS_REJECT

    def mapped(self, address):
        return (address in (REG_ID, REG_STATUS, REG_DROP_COUNT,
                            REG_SHORT_COUNT, REG_REJECT_COUNT, REG_LSEQ_LO)
                or address in REG_ROT or 0x1000 <= address <= 0x13FF)

    def read(self, address):
        if address == REG_ID:
            return TXA_ID
        if address == REG_STATUS:
            return self.status
        if address == REG_DROP_COUNT:
            return self.drop
        if address == REG_SHORT_COUNT:
            return self.short
        if address == REG_REJECT_COUNT:
            return self.reject
        if address in REG_ROT:
            return self.rot[REG_ROT.index(address)]
        if address == REG_LSEQ_LO:
            return self.lseq_lo
        sram, word, high = self.lseq_location(address)
        value = self.sram[sram][word]
        if value is None:
            raise ValueError("read of unwritten legacy word %d.%d" % (sram, word))
        return (value >> 32) & 0xFFFFFFFF if high else value & 0xFFFFFFFF

    def write(self, address, data):
        if address == REG_STATUS:
            self.status &= ~data
        elif address in REG_ROT:
            self.rot[REG_ROT.index(address)] = data
        elif address == REG_LSEQ_LO:
            self.lseq_lo = data
        elif 0x1000 <= address <= 0x13FF:
            sram, word, high = self.lseq_location(address)
            if high:
                self.sram[sram][word] = (data << 32) | self.lseq_lo
            else:
                self.lseq_lo = data
        else:
            raise ValueError("write to read-only register 0x%04x" % address)

    @staticmethod
    def lseq_location(address):
        offset = address - 0x1000
        return offset // 0x200, (offset % 0x200) // 2, offset & 1

    def legacy_values(self, symbol):
        sram = self.sram[0]
        base = 64 * symbol
        words = sram[base:base + 64]
        if None in words:
            raise ValueError("L-STF or L-LTF word not loaded")
        return [legacy_tone(w) for w in words]

    def signal_roles(self, field):
        words = self.sram[1][64 * signal_map(field):64 * signal_map(field) + 64]
        if None in words:
            raise ValueError("signal-field map %d not loaded" % signal_map(field))
        return [((w >> 32) & 3, legacy_tone(w)) for w in words]


check_tables()
