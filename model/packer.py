"""Transaction-level reference model of the auriga_cep sector packer."""

from dataclasses import dataclass, field

from .xts import xts_encrypt

GRANULE_BYTES = 16
SECTOR_GRANULES = 256
SECTOR_BYTES = 4096
MAX_COMPRESSED = 4080
KEY_SLOTS = 64

# packet types
TYPE_DATA = 0
TYPE_CONFIG = 1

# configuration opcodes
KEY_WRITE = 0x01
KEY_INVALIDATE = 0x02
SET_FLUSH_TIMEOUT = 0x03
STATUS_REQUEST = 0x04
CONFIG_BEATS = {KEY_WRITE: 5, KEY_INVALIDATE: 1, SET_FLUSH_TIMEOUT: 1, STATUS_REQUEST: 1}

# egress kinds
PACKED = 0
RAW = 1
STATUS = 2
ABORTED = 3

# status origins
FROM_DATA = 0
FROM_CONFIG = 1
FROM_EGRESS = 2

# status codes
OK = 0x00
LENGTH_RANGE = 0x01
LENGTH_MISMATCH = 0x02
KEY_INVALID = 0x03
NO_FIT = 0x04
UNKNOWN_TYPE = 0x05
UNKNOWN_OPCODE = 0x06
SECTOR_CUT = 0x07

FILLER = 0x5A


def granules_for(length):
    return 1 + -(-length // GRANULE_BYTES)


def ingress_user(packet_type, incompressible, key, length, slot):
    return packet_type | int(incompressible) << 2 | key << 3 | length << 9 | slot << 22


@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: bool


@dataclass
class Block:
    slot: int
    key: int
    payload: bytes
    incompressible: bool = False
    length: int = None
    offset: int = 0
    last_beat: int = None
    packet_type: int = TYPE_DATA

    def beats(self):
        length = len(self.payload) if self.length is None else self.length
        user = ingress_user(self.packet_type, self.incompressible, self.key, length, self.slot)

        beats = []
        position = 0
        lane = self.offset
        while position < len(self.payload) or not beats:
            take = min(GRANULE_BYTES - lane, len(self.payload) - position)
            chunk = bytes(lane) + self.payload[position:position + take]
            data = int.from_bytes(chunk.ljust(GRANULE_BYTES, b"\0"), "little")
            beats.append(Beat(data, ((1 << take) - 1) << lane, 0, False))
            position += take
            lane = 0

        # A forced tlast cuts the packet short or runs it on with whole filler beats.
        if self.last_beat is not None:
            del beats[self.last_beat + 1:]
            filler = int.from_bytes(bytes([FILLER]) * GRANULE_BYTES, "little")
            while len(beats) <= self.last_beat:
                beats.append(Beat(filler, 0xFFFF, 0, False))

        beats[0].user = user
        beats[-1].last = True
        return beats


@dataclass
class Config:
    opcode: int
    key: int = 0
    value: int = 0
    tag: int = 0
    data_key: bytes = bytes(32)
    tweak_key: bytes = bytes(32)
    last_beat: int = None

    def beats(self):
        command = self.opcode | self.value << 32 | self.tag << 64
        words = [command]
        if self.opcode == KEY_WRITE:
            keys = self.data_key + self.tweak_key
            words += [int.from_bytes(keys[16 * i:16 * (i + 1)], "little") for i in range(4)]

        if self.last_beat is not None:
            del words[self.last_beat + 1:]
            while len(words) <= self.last_beat:
                words.append(0)

        beats = [Beat(word, 0xFFFF, 0, False) for word in words]
        beats[0].user = ingress_user(TYPE_CONFIG, False, self.key, 0, 0)
        beats[-1].last = True
        return beats


@dataclass
class Timeout:
    pass


@dataclass
class Egress:
    kind: int
    key: int
    slot: int
    beats: list
    plaintext: bytes = field(default=b"", compare=False, repr=False)

    @property
    def user(self):
        return self.kind | self.key << 2 | self.slot << 8

    @property
    def code(self):
        return self.beats[0] & 0xFF

    @property
    def origin(self):
        return self.beats[0] >> 8 & 0x3

    @property
    def detail(self):
        return self.beats[0] >> 16 & 0xFFFF

    @property
    def value(self):
        return self.beats[0] >> 32 & 0xFFFFFFFF

    @property
    def tag(self):
        return self.beats[0] >> 64


@dataclass
class OpenSector:
    slot: int
    key: int
    granules: list = field(default_factory=list)
    blocks: int = 0

    @property
    def room(self):
        return SECTOR_GRANULES - len(self.granules)


def kept_bytes(beats):
    kept = bytearray()
    for beat in beats:
        raw = beat.data.to_bytes(GRANULE_BYTES, "little")
        kept += bytes(raw[k] for k in range(GRANULE_BYTES) if beat.keep >> k & 1)
    return bytes(kept)


def walk_headers(plaintext):
    blocks = []
    position = 0
    while position < SECTOR_BYTES:
        header = plaintext[position:position + GRANULE_BYTES]
        if not any(header):
            break
        length = int.from_bytes(header[0:2], "little")
        if header[2] != 1 or header[3] != len(blocks) or any(header[4:]):
            raise ValueError("bad header at granule %d" % (position // GRANULE_BYTES))
        start = position + GRANULE_BYTES
        blocks.append(plaintext[start:start + length])
        position += GRANULE_BYTES * granules_for(length)
    return blocks


class Packer:
    def __init__(self):
        self.data_keys = [bytes(32)] * KEY_SLOTS
        self.tweak_keys = [bytes(32)] * KEY_SLOTS
        self.valid = [False] * KEY_SLOTS
        self.flush_timeout = 0
        self.open = None
        self.current_slot = None
        self.egress = []

    def run(self, events):
        for event in events:
            if isinstance(event, Timeout):
                self.expire()
            else:
                self.receive(event.beats())
        return self.egress

    def expire(self):
        if self.flush_timeout:
            self.close()

    def receive(self, beats):
        if not beats[-1].last or any(beat.last for beat in beats[:-1]):
            raise ValueError("a packet ends at its one tlast beat")
        user = beats[0].user
        packet_type = user & 0x3
        if packet_type == TYPE_CONFIG:
            self.configure(beats)
        elif packet_type == TYPE_DATA:
            self.data_block(beats)
        else:
            key = user >> 3 & 0x3F
            length = user >> 9 & 0x1FFF
            self.status(UNKNOWN_TYPE, FROM_DATA, key, user >> 22, length)

    def status(self, code, origin, key, slot, detail, value=0, tag=0):
        word = code | origin << 8 | detail << 16 | value << 32 | tag << 64
        self.egress.append(Egress(STATUS, key, slot, [word]))

    def send_sector(self, kind, key, slot, plaintext):
        ciphertext = xts_encrypt(self.data_keys[key], self.tweak_keys[key], slot, plaintext)
        beats = [int.from_bytes(ciphertext[16 * j:16 * (j + 1)], "little") for j in range(SECTOR_GRANULES)]
        self.egress.append(Egress(kind, key, slot, beats, plaintext))

    def close(self):
        if self.open is None:
            return
        plaintext = b"".join(self.open.granules).ljust(SECTOR_BYTES, b"\0")
        self.send_sector(PACKED, self.open.key, self.open.slot, plaintext)
        self.open = None

    def data_block(self, beats):
        user = beats[0].user
        incompressible = bool(user >> 2 & 1)
        key = user >> 3 & 0x3F
        length = user >> 9 & 0x1FFF
        slot = user >> 22

        # first-beat checks
        if incompressible:
            in_range = length == SECTOR_BYTES
        else:
            in_range = 1 <= length <= MAX_COMPRESSED
        if not in_range:
            self.status(LENGTH_RANGE, FROM_DATA, key, slot, length)
            return
        if not self.valid[key]:
            self.status(KEY_INVALID, FROM_DATA, key, slot, length)
            return
        joins = False
        if not incompressible and slot == self.current_slot:
            joins = self.open is not None and self.open.key == key and self.open.room >= granules_for(length)
            if not joins:
                self.status(NO_FIT, FROM_DATA, key, slot, length)
                return

        payload = kept_bytes(beats)

        # raw sector
        if incompressible:
            self.close()
            if slot != self.current_slot:
                self.current_slot = None
            if len(payload) != length:
                self.status(LENGTH_MISMATCH, FROM_DATA, key, slot, length)
                return
            self.send_sector(RAW, key, slot, payload)
            return

        # packed block
        if not joins:
            self.close()
            self.open = OpenSector(slot, key)
            self.current_slot = slot
        if len(payload) != length:
            self.status(LENGTH_MISMATCH, FROM_DATA, key, slot, length)
            # The rewound block was the only one, so its sector is discarded unsent.
            if self.open.blocks == 0:
                self.open = None
                self.current_slot = None
            return

        header = length.to_bytes(2, "little") + bytes([1, self.open.blocks]) + bytes(12)
        padded = payload.ljust(GRANULE_BYTES * (granules_for(length) - 1), b"\0")
        self.open.granules.append(header)
        self.open.granules += [padded[i:i + GRANULE_BYTES] for i in range(0, len(padded), GRANULE_BYTES)]
        self.open.blocks += 1
        if self.open.room < 2:
            self.close()

    def configure(self, beats):
        key = beats[0].user >> 3 & 0x3F
        command = beats[0].data
        opcode = command & 0xFF
        value = command >> 32 & 0xFFFFFFFF
        tag = command >> 64

        # A configuration packet in error changes nothing, not even the open sector.
        if opcode not in CONFIG_BEATS:
            self.status(UNKNOWN_OPCODE, FROM_CONFIG, key, 0, opcode, tag=tag)
            return
        reported = self.flush_timeout if opcode == STATUS_REQUEST else 0
        if len(beats) != CONFIG_BEATS[opcode]:
            self.status(LENGTH_MISMATCH, FROM_CONFIG, key, 0, opcode, reported, tag)
            return

        self.close()
        if opcode == KEY_WRITE:
            keys = b"".join(beat.data.to_bytes(16, "little") for beat in beats[1:5])
            self.data_keys[key] = keys[:32]
            self.tweak_keys[key] = keys[32:]
            self.valid[key] = True
        elif opcode == KEY_INVALIDATE:
            self.valid[key] = False
        elif opcode == SET_FLUSH_TIMEOUT:
            self.flush_timeout = value & 0xFFFFFF
        self.status(OK, FROM_CONFIG, key, 0, opcode, reported, tag)
