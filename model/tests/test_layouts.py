import random

import pytest

from assembler import (
    COMPARE_GREATER_EQUAL, MASK64, Completion, Field, Program, ReadRequest, Verb,
    bad_packet, launch, program_write, register_write, status_query,
)

# VERBS

VERB_BITS = [
    (Verb(offset=-1), 0xFFFFFFFF),
    (Verb(offset=0x12345678), 0x12345678),
    (Verb(compare_value=0xDEADBEEF), 0xDEADBEEF << 32),
    (Verb(length=0xABCD), 0xABCD << 64),
    (Verb(register_a=5), 5 << 80),
    (Verb(register_b=6), 6 << 83),
    (Verb(length_from_b=True), 1 << 86),
    (Verb(compare=COMPARE_GREATER_EQUAL), 5 << 87),
    (Verb(end=True), 1 << 90),
    (Verb(chain=True), 1 << 91),
    (Verb(line=True), 1 << 92),
    (Verb(target=0x1A5), 0x1A5 << 93),
    (Verb(field_a=Field(31, 8, 3)), (1 << 102) | (31 << 103) | (7 << 108) | (3 << 111)),
    (Verb(field_a=Field(0, 1, 0)), 1 << 102),
    (Verb(field_b=Field(17, 2, 6)), (1 << 113) | (17 << 114) | (1 << 119) | (2 << 122)),
    (Verb(field_b=Field(0, 1, 4)), 1 << 113),
]


@pytest.mark.parametrize("verb, word", VERB_BITS)
def test_verb_field_positions(verb, word):
    assert verb.encode() == word
    assert Verb.decode(word) == verb


def random_verb(generator):
    def lane(base):
        if generator.random() < 0.3:
            return None
        return Field(generator.randrange(32), generator.randrange(1, 9), base + generator.randrange(4))

    return Verb(
        register_a=generator.randrange(8),
        offset=generator.randrange(-(1 << 31), 1 << 31),
        length=generator.randrange(1 << 16),
        register_b=generator.randrange(8),
        length_from_b=generator.random() < 0.5,
        compare=generator.randrange(8),
        compare_value=generator.randrange(1 << 32),
        target=generator.randrange(512),
        end=generator.random() < 0.5,
        chain=generator.random() < 0.5,
        line=generator.random() < 0.5,
        field_a=lane(0),
        field_b=lane(4),
    )


def test_verb_round_trip_and_reserved_bits():
    generator = random.Random(1)
    for _ in range(500):
        verb = random_verb(generator)
        word = verb.encode()
        assert word >> 124 == 0
        assert Verb.decode(word) == verb
        assert Verb.decode(word | (generator.randrange(1, 16) << 124)) == verb


@pytest.mark.parametrize("verb", [
    Verb(field_a=Field(0, 1, 4)),
    Verb(field_b=Field(0, 1, 3)),
    Verb(field_a=Field(0, 0, 0)),
    Verb(field_b=Field(0, 9, 4)),
    Verb(field_a=Field(32, 1, 0)),
    Verb(offset=1 << 31),
    Verb(target=512),
    Verb(target="loop"),
])
def test_verb_rejects_bad_values(verb):
    with pytest.raises(ValueError):
        verb.encode()


def test_program_labels_and_wrap():
    program = Program(base=510)
    program.label("top").add(Verb(length=1))
    program.add(Verb(length=2, compare=1, target="next"))
    program.label("next").add(Verb(length=3, compare=1, target="top"))
    addresses = [address for address, _ in program.verbs()]
    assert addresses == [510, 511, 0]
    assert [verb.target for _, verb in program.verbs()] == [0, 0, 510]
    beats = program.beats()
    assert beats[0] == 1 | (510 << 16)
    assert beats[4] == 1
    assert Verb.decode(beats[5]).target == 510


# HOST-QUEUE PACKETS

def test_packet_layouts():
    verb = Verb(length=8, end=True)
    assert program_write(0x1FF, verb) == [0x01 | (0x1FF << 16), verb.encode()]
    assert launch(thread=0x1F, pc=0x1A5, budget=0xFFFE, cookie=0xBEEF, r0=0x0123456789ABCDEF) == [
        0x2 | (0x1F << 8) | (0x1A5 << 16) | (0xFFFE << 32) | (0xBEEF << 48) | (0x0123456789ABCDEF << 64)]
    assert register_write(thread=7, register=5, value=MASK64, cookie=0x1234) == [
        0x3 | (7 << 8) | (5 << 16) | (0x1234 << 48) | (MASK64 << 64)]
    assert status_query(0xCAFE) == [0x4 | (0xCAFE << 48)]
    assert bad_packet(9, payload=0xF0) == [0xF9]
    with pytest.raises(ValueError):
        bad_packet(2)
    with pytest.raises(ValueError):
        launch(thread=32, pc=0, budget=0)


# READ REQUESTS

def test_request_layout():
    request = ReadRequest(address=0xFEDCBA9876543210, length=0x1234, tag=0x3F, thread=0x1F)
    word = 0xFEDCBA9876543210 | (0x1234 << 64) | (0x3F << 80) | (0x1F << 88)
    assert request.encode() == word
    assert ReadRequest.decode(word) == request
    with pytest.raises(ValueError):
        ReadRequest.decode(word | (1 << 93))


# COMPLETIONS

def test_completion_layout():
    one = Completion(status=1, thread=0x1F, hops=0xFFFF, cookie=0xBEEF, value=MASK64)
    header = 0x1 | (0x1F << 8) | (0xFFFF << 16) | (0xBEEF << 32) | (MASK64 << 64)
    assert one.beats() == [header]
    assert Completion.decode([header]) == one

    line = (0xAAAA << 128) | 0x5555
    three = Completion(status=0, thread=3, hops=2, cookie=9, value=7, line=line)
    header = 0x10 | (3 << 8) | (2 << 16) | (9 << 32) | (7 << 64)
    assert three.beats() == [header, 0x5555, 0xAAAA]
    assert Completion.decode(three.beats()) == three

    status = Completion(status=4, value=(12 << 16) | 34)
    assert (status.stray_count, status.bad_packet_count) == (34, 12)

    with pytest.raises(ValueError):
        Completion.decode([0x10])
    with pytest.raises(ValueError):
        Completion.decode([1 << 48])
