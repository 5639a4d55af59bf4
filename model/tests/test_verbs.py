import pytest

from assembler import (
    COMPARE_ALWAYS, COMPARE_EQUAL, COMPARE_GREATER_EQUAL, COMPARE_LESS, COMPARE_NONE,
    COMPARE_NOT_EQUAL, MASK64, STATUS_RETIRED, Field, Program, ReadRequest, Verb,
    launch, line_bytes,
)
from shiba_veu_model import ShibaVeuModel, UndefinedValue
from support import counting_line, line_of_words, start

# ADDRESS

@pytest.mark.parametrize("base, offset, address", [
    (0x1000, -16, 0xFF0),
    (0, -1, MASK64),
    (MASK64, 1, 0),
    (MASK64 - 4, 0x10, 0xB),
    (0x10, 0x7FFFFFFF, 0x8000000F),
    (0x1_0000_0000, -(1 << 31), 0x8000_0000),
    (0x8000_0000_0000_0000, -1, 0x7FFF_FFFF_FFFF_FFFF),
    (0x1234, 0, 0x1234),
])
def test_address_is_base_plus_signed_offset(base, offset, address):
    model = ShibaVeuModel()
    start(model, [Verb(register_a=3, offset=offset, length=8)], r0=0x5555, registers={3: base})
    assert model.issue(0) == ReadRequest(address, 8, 0, 0)


# LENGTH

def test_length_from_immediate_or_register():
    model = ShibaVeuModel()
    verbs = [
        Verb(register_b=6, length=0x1234),
        Verb(register_b=6, length=0x1234, length_from_b=True),
        Verb(register_b=2, length=0x1234, length_from_b=True),
    ]
    start(model, verbs, registers={6: 0xFFFF_0000_0001_2345, 2: 0x10000})
    lengths = [model.issue(0).length for _ in verbs]
    assert lengths == [0x1234, 0x2345, 0]


def test_register_b_is_read_only_when_used():
    model = ShibaVeuModel()
    start(model, [Verb(register_b=5, length=4, compare=COMPARE_ALWAYS, target=7)])
    model.post(Program(7).add(Verb(register_b=5, length_from_b=True)).beats())
    assert model.issue(0).length == 4
    with pytest.raises(UndefinedValue):
        model.issue(0)


# COMPARE AND BRANCH

COMPARE_CASES = [
    (COMPARE_NONE, 5, 5, False),
    (COMPARE_ALWAYS, 1, 5, True),
    (COMPARE_EQUAL, 5, 5, True),
    (COMPARE_EQUAL, 4, 5, False),
    (COMPARE_EQUAL, (1 << 32) | 5, 5, False),
    (COMPARE_NOT_EQUAL, 5, 5, False),
    (COMPARE_NOT_EQUAL, 6, 5, True),
    (COMPARE_NOT_EQUAL, (1 << 32) | 5, 5, True),
    (COMPARE_LESS, 4, 5, True),
    (COMPARE_LESS, 5, 5, False),
    (COMPARE_LESS, 6, 5, False),
    (COMPARE_LESS, 1 << 63, 0xFFFFFFFF, False),
    (COMPARE_LESS, 0, 0xFFFFFFFF, True),
    (COMPARE_GREATER_EQUAL, 5, 5, True),
    (COMPARE_GREATER_EQUAL, 4, 5, False),
    (COMPARE_GREATER_EQUAL, 1 << 63, 0xFFFFFFFF, True),
    (COMPARE_GREATER_EQUAL, 0xFFFFFFFF, 0x80000000, True),
    (6, 5, 5, False),
    (7, 5, 5, False),
]


@pytest.mark.parametrize("operation, operand, immediate, taken", COMPARE_CASES)
def test_compare(operation, operand, immediate, taken):
    model = ShibaVeuModel()
    first = Verb(register_b=4, compare=operation, compare_value=immediate, target=100, length=1)
    start(model, [first, Verb(length=2)], registers={4: operand})
    model.post(Program(100).add(Verb(length=3)).beats())
    model.issue(0)
    assert model.threads[0].pc == (100 if taken else 1)
    assert model.issue(0).length == (3 if taken else 2)


def test_pc_wraps_at_end_of_program_store():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(length=2)], pc=511)
    assert [model.issue(0).length for _ in range(2)] == [1, 2]
    assert model.threads[0].pc == 1


def test_loop_walks_linked_list():
    # Each node holds the next pointer in bytes 0 to 7; a null pointer ends the walk.
    nodes = {0x100: 0x280, 0x280: 0x40, 0x40: 0, 0: 0}
    program = Program(20)
    program.label("walk").add(Verb(register_a=0, register_b=0, length=64,
                                   compare=COMPARE_NOT_EQUAL, compare_value=0, target="walk",
                                   field_a=Field(0, 8, 0)))
    program.add(Verb(register_a=0, offset=8, length=16, end=True, field_a=Field(0, 8, 1)))
    model = ShibaVeuModel()
    model.post(program.beats())
    model.post(launch(thread=9, pc=20, budget=50, cookie=0x77, r0=0x100))
    requests = model.run(lambda request: line_of_words(nodes.get(request.address, 0xABC)))
    assert [request.address for request in requests] == [0x100, 0x280, 0x40, 0, 8]
    assert [request.thread for request in requests] == [9] * 5
    completion, = model.take_completions()
    assert (completion.status, completion.thread, completion.hops, completion.cookie,
            completion.value) == (STATUS_RETIRED, 9, 5, 0x77, 0xABC)


# FIELD EXTRACTION

def expected_field(line, offset, size):
    data = line_bytes(line) + [0] * 8
    return int.from_bytes(bytes(data[offset:offset + size]), "little")


@pytest.mark.parametrize("offset", range(32))
def test_field_a_at_every_offset_and_size(offset):
    line = counting_line() | (0xFF << 248)
    for size in range(1, 9):
        model = ShibaVeuModel()
        start(model, [Verb(end=True, field_a=Field(offset, size, 2))])
        request = model.issue(0)
        model.respond(request.tag, line)
        completion = model.take_completion()
        assert completion.value == expected_field(line, offset, size)
        assert model.threads[0].registers[2] == completion.value


@pytest.mark.parametrize("offset", range(32))
def test_field_b_at_every_offset_and_size(offset):
    line = counting_line() | (0xFF << 248)
    for size in range(1, 9):
        model = ShibaVeuModel()
        verbs = [Verb(field_b=Field(offset, size, 6)), Verb(register_a=6, length=1)]
        start(model, verbs)
        request = model.issue(0)
        model.respond(request.tag, line)
        assert model.issue(0).address == expected_field(line, offset, size)


def test_bytes_past_the_line_read_as_zero():
    line = (1 << 256) - 1
    model = ShibaVeuModel()
    start(model, [Verb(end=True, field_a=Field(29, 8, 0))])
    model.respond(model.issue(0).tag, line)
    assert model.take_completion().value == 0xFFFFFF


def test_two_fields_in_one_response():
    line = counting_line()
    model = ShibaVeuModel()
    verbs = [
        Verb(field_a=Field(3, 8, 1), field_b=Field(5, 4, 7), chain=True),
        Verb(register_a=1, register_b=7, length_from_b=True, end=True, field_a=Field(0, 2, 0)),
    ]
    start(model, verbs, registers={1: 0, 7: 0})
    model.respond(model.issue(0).tag, line)
    request = model.issue(0)
    assert request.address == expected_field(line, 3, 8)
    assert request.length == expected_field(line, 5, 4) & 0xFFFF
    model.respond(request.tag, line_of_words(0xBEEF1234))
    assert model.take_completion().value == 0x1234
