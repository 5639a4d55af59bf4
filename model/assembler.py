from dataclasses import dataclass, replace
from typing import Optional, Union

MASK64 = (1 << 64) - 1
LINE_BITS = 256
LINE_BYTES = 32
PROGRAM_SIZE = 512
THREADS = 32

# PACKET KINDS
KIND_PROGRAM_WRITE = 1
KIND_LAUNCH = 2
KIND_REGISTER_WRITE = 3
KIND_STATUS_QUERY = 4

# COMPARE OPERATIONS
COMPARE_NONE = 0
COMPARE_ALWAYS = 1
COMPARE_EQUAL = 2
COMPARE_NOT_EQUAL = 3
COMPARE_LESS = 4
COMPARE_GREATER_EQUAL = 5

# COMPLETION STATUS
STATUS_RETIRED = 0
STATUS_KILLED = 1
STATUS_LAUNCH_REFUSED = 2
STATUS_REGISTER_REFUSED = 3
STATUS_STATUS = 4


# BIT FIELDS

def get_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def put_bits(word, value, low, width, name="field"):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return word | (value << low)


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


# VERB LAYOUT
# name: (low bit, width)
VERB_LAYOUT = {
    "offset": (0, 32),
    "compare_value": (32, 32),
    "length": (64, 16),
    "register_a": (80, 3),
    "register_b": (83, 3),
    "length_from_b": (86, 1),
    "compare": (87, 3),
    "end": (90, 1),
    "chain": (91, 1),
    "line": (92, 1),
    "target": (93, 9),
    "field_a_enable": (102, 1),
    "field_a_offset": (103, 5),
    "field_a_size": (108, 3),
    "field_a_register": (111, 2),
    "field_b_enable": (113, 1),
    "field_b_offset": (114, 5),
    "field_b_size": (119, 3),
    "field_b_register": (122, 2),
}


@dataclass(frozen=True)
class Field:
    offset: int            # byte offset in the line, 0 to 31
    size: int              # bytes, 1 to 8
    register: int          # destination, r0 to r3 for field A, r4 to r7 for field B

    def extract(self, line):
        return get_bits(line, 8 * self.offset, 8 * self.size)


@dataclass
class Verb:
    register_a: int = 0
    offset: int = 0                    # signed 32-bit
    length: int = 0
    register_b: int = 0
    length_from_b: bool = False
    compare: int = COMPARE_NONE
    compare_value: int = 0
    target: Union[int, str] = 0        # a label is resolved by Program
    end: bool = False
    chain: bool = False
    line: bool = False
    field_a: Optional[Field] = None
    field_b: Optional[Field] = None

    def reads_b(self):
        return self.length_from_b or COMPARE_EQUAL <= self.compare <= COMPARE_GREATER_EQUAL

    def destinations(self):
        return [f.register for f in (self.field_a, self.field_b) if f is not None]

    def encode(self):
        if isinstance(self.target, str):
            raise ValueError(f"unresolved label {self.target!r}")
        if not -(1 << 31) <= self.offset < (1 << 31):
            raise ValueError(f"offset {self.offset} is not a signed 32-bit value")
        values = {
            "offset": self.offset & 0xFFFFFFFF,
            "compare_value": self.compare_value,
            "length": self.length,
            "register_a": self.register_a,
            "register_b": self.register_b,
            "length_from_b": int(self.length_from_b),
            "compare": self.compare,
            "end": int(self.end),
            "chain": int(self.chain),
            "line": int(self.line),
            "target": self.target,
        }
        for name, item, base in (("field_a", self.field_a, 0), ("field_b", self.field_b, 4)):
            if item is None:
                continue
            if not base <= item.register < base + 4:
                raise ValueError(f"{name} register r{item.register} is outside r{base} to r{base + 3}")
            if not 1 <= item.size <= 8:
                raise ValueError(f"{name} size {item.size} is outside 1 to 8 bytes")
            values[f"{name}_enable"] = 1
            values[f"{name}_offset"] = item.offset
            values[f"{name}_size"] = item.size - 1
            values[f"{name}_register"] = item.register - base
        word = 0
        for name, value in values.items():
            low, width = VERB_LAYOUT[name]
            word = put_bits(word, value, low, width, name)
        return word

    @classmethod
    def decode(cls, word):
        raw = {name: get_bits(word, low, width) for name, (low, width) in VERB_LAYOUT.items()}
        lanes = {}
        for name, base in (("field_a", 0), ("field_b", 4)):
            if raw[f"{name}_enable"]:
                lanes[name] = Field(raw[f"{name}_offset"], raw[f"{name}_size"] + 1,
                                    raw[f"{name}_register"] + base)
        return cls(
            register_a=raw["register_a"],
            offset=to_signed(raw["offset"], 32),
            length=raw["length"],
            register_b=raw["register_b"],
            length_from_b=bool(raw["length_from_b"]),
            compare=raw["compare"],
            compare_value=raw["compare_value"],
            target=raw["target"],
            end=bool(raw["end"]),
            chain=bool(raw["chain"]),
            line=bool(raw["line"]),
            field_a=lanes.get("field_a"),
            field_b=lanes.get("field_b"),
        )


# PROGRAMS WITH LABELS

class Program:
    def __init__(self, base=0):
        self.base = base
        self.labels = {}
        self.items = []

    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name!r} defined twice")
        self.labels[name] = self.address(len(self.items))
        return self

    def add(self, verb):
        self.items.append(verb)
        return self

    def address(self, index):
        return (self.base + index) % PROGRAM_SIZE

    def verbs(self):
        resolved = []
        for index, verb in enumerate(self.items):
            target = verb.target
            if isinstance(target, str):
                if target not in self.labels:
                    raise ValueError(f"unknown label {target!r}")
                target = self.labels[target]
            resolved.append((self.address(index), replace(verb, target=target)))
        return resolved

    def beats(self):
        beats = []
        for address, verb in self.verbs():
            beats += program_write(address, verb)
        return beats


# HOST-QUEUE PACKETS
# Every builder returns the list of beats of one packet.

def program_write(address, verb):
    header = put_bits(KIND_PROGRAM_WRITE, address, 16, 9, "verb address")
    word = verb.encode() if isinstance(verb, Verb) else verb
    return [header, word]


def launch(thread, pc, budget, cookie=0, r0=0):
    word = KIND_LAUNCH
    word = put_bits(word, thread, 8, 5, "thread")
    word = put_bits(word, pc, 16, 9, "start PC")
    word = put_bits(word, budget, 32, 16, "hop budget")
    word = put_bits(word, cookie, 48, 16, "cookie")
    word = put_bits(word, r0, 64, 64, "r0")
    return [word]


def register_write(thread, register, value, cookie=0):
    word = KIND_REGISTER_WRITE
    word = put_bits(word, thread, 8, 5, "thread")
    word = put_bits(word, register, 16, 3, "register")
    word = put_bits(word, cookie, 48, 16, "cookie")
    word = put_bits(word, value, 64, 64, "value")
    return [word]


def status_query(cookie=0):
    return [put_bits(KIND_STATUS_QUERY, cookie, 48, 16, "cookie")]


def bad_packet(kind=0, payload=0):
    if kind in (KIND_PROGRAM_WRITE, KIND_LAUNCH, KIND_REGISTER_WRITE, KIND_STATUS_QUERY):
        raise ValueError(f"kind {kind} is a valid packet kind")
    return [put_bits(payload & ~0xF, kind, 0, 4, "kind")]


# READ REQUESTS

@dataclass(frozen=True)
class ReadRequest:
    address: int
    length: int
    tag: int
    thread: int

    def encode(self):
        word = put_bits(0, self.address, 0, 64, "address")
        word = put_bits(word, self.length, 64, 16, "length")
        word = put_bits(word, self.tag, 80, 8, "tag")
        return put_bits(word, self.thread, 88, 5, "thread")

    @classmethod
    def decode(cls, word):
        if word >> 93:
            raise ValueError("request bits 127:93 are not zero")
        return cls(get_bits(word, 0, 64), get_bits(word, 64, 16),
                   get_bits(word, 80, 8), get_bits(word, 88, 5))


# COMPLETIONS

@dataclass(frozen=True)
class Completion:
    status: int
    thread: int = 0
    hops: int = 0
    cookie: int = 0
    value: int = 0
    line: Optional[int] = None         # the response line of a three-beat completion

    @property
    def has_line(self):
        return self.line is not None

    def beats(self):
        header = put_bits(0, self.status, 0, 4, "status")
        header = put_bits(header, int(self.has_line), 4, 1, "line")
        header = put_bits(header, self.thread, 8, 8, "thread")
        header = put_bits(header, self.hops, 16, 16, "hops used")
        header = put_bits(header, self.cookie, 32, 16, "cookie")
        header = put_bits(header, self.value, 64, 64, "value")
        if not self.has_line:
            return [header]
        return [header, get_bits(self.line, 0, 128), get_bits(self.line, 128, 128)]

    @staticmethod
    def beat_count(header):
        return 3 if get_bits(header, 4, 1) else 1

    @classmethod
    def decode(cls, beats):
        header = beats[0]
        if len(beats) != cls.beat_count(header):
            raise ValueError(f"completion has {len(beats)} beats, header asks for {cls.beat_count(header)}")
        if get_bits(header, 48, 16):
            raise ValueError("completion header bits 63:48 are not zero")
        line = None
        if len(beats) == 3:
            line = beats[1] | (beats[2] << 128)
        return cls(get_bits(header, 0, 4), get_bits(header, 8, 8), get_bits(header, 16, 16),
                   get_bits(header, 32, 16), get_bits(header, 64, 64), line)

    @property
    def stray_count(self):
        return get_bits(self.value, 0, 16)

    @property
    def bad_packet_count(self):
        return get_bits(self.value, 16, 16)


# RESPONSE LINES

def line_from_bytes(data):
    if len(data) > LINE_BYTES:
        raise ValueError("a line holds 32 bytes")
    return int.from_bytes(bytes(data), "little")


def line_bytes(line):
    return list(line.to_bytes(LINE_BYTES, "little"))
