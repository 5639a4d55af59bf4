import pytest

from assembler import (
    STATUS_RETIRED, Field, Program, Verb, bad_packet, launch, program_write,
    status_query,
)
from shiba_veu_model import FREE, RUNNING, ModelError, ShibaVeuModel, UndefinedValue
from support import counting_line, line_of_words

PROGRAM = [
    Verb(register_a=0, length=8, field_a=Field(0, 8, 1)),
    Verb(register_a=1, end=True, line=True, field_a=Field(8, 8, 2)),
]


def finish(model, thread, cookie):
    model.post(launch(thread, 0, 10, cookie=cookie, r0=0x100 * thread))
    for _ in range(2):
        request = model.issue(thread)
        model.respond(request.tag, line_of_words(request.address + 0x40, cookie))


def busy_model():
    # Completions of threads 5 and 6 wait in the FIFO, the first of them also
    # in the host-side buffer. Threads 0 to 3 have one read outstanding each.
    model = ShibaVeuModel()
    model.post(Program().add(PROGRAM[0]).add(PROGRAM[1]).beats())
    finish(model, 5, 0x55)
    finish(model, 6, 0x66)
    model.deliver()
    for thread in range(4):
        model.post(launch(thread, 0, 10, cookie=thread, r0=0x1000 * thread))
        model.issue(thread)
    model.respond(60, 0)
    model.post(bad_packet(0))
    return model


def fill_host_queue(model):
    # A whole launch waits to be carried out and a program-store write has
    # only its header beat in the framer.
    model.post(launch(thread=10, pc=0, budget=1), carry_out=False)
    model.host_beat(program_write(100, Verb())[0])


def status(model):
    model.post(status_query())
    completion = model.take_completion()
    return completion.stray_count, completion.bad_packet_count


# CORE RESET

def test_core_reset_outcomes():
    model = busy_model()
    outstanding = sorted(model.tags)
    assert (model.stray_responses, model.bad_packets) == (1, 1)
    fill_host_queue(model)
    model.core_reset()

    # waiting packet lost, framed packet kept
    assert not model.ingress
    model.host_beat(Verb(register_a=2, length=5).encode())
    model.carry_out_all()
    assert model.threads[10].state == FREE
    assert model.program[100] == Verb(register_a=2, length=5).encode()

    # whole completion in the buffer survives, the FIFO is lost
    completion = model.take_completion()
    assert (completion.thread, completion.cookie) == (5, 0x55)
    assert model.take_completion() is None

    # threads, tags, credits and counters cleared
    assert all(context.state == FREE for context in model.threads)
    assert model.credits == 64 and model.tags == {}
    assert status(model) == (0, 0)
    for tag in outstanding:
        assert not model.respond(tag, 0)
    assert status(model) == (len(outstanding), 0)

    # program store kept, registers undefined
    model.post(launch(thread=5, pc=100, budget=3))
    with pytest.raises(UndefinedValue):
        model.issue(5)
    finish(model, 0, 0x99)
    completion = model.take_completion()
    assert (completion.status, completion.thread, completion.value) == (STATUS_RETIRED, 0, 0x99)


def test_core_reset_finishes_a_partly_taken_completion():
    model = busy_model()
    header = model.take_beat()
    assert header & 0x10
    model.core_reset()
    line = line_of_words(0x540 + 0x40, 0x55)
    assert [model.take_beat(), model.take_beat()] == [line & ((1 << 128) - 1), line >> 128]
    assert model.take_beat() is None
    finish(model, 1, 0x11)
    assert model.take_completion().cookie == 0x11


def test_core_reset_drops_waiting_completion():
    model = ShibaVeuModel(auto_complete=False)
    model.post(Program().add(Verb(end=True)).beats())
    model.post(launch(thread=2, pc=0, budget=1))
    model.respond(model.issue(2).tag, 0)
    assert model.credits == 64
    model.core_reset()
    assert model.credits == 64
    assert model.threads[2].state == FREE
    with pytest.raises(ModelError):
        model.complete(2)
    assert model.take_beat() is None


# HOST RESET

def test_host_reset_outcomes():
    model = busy_model()
    model.take_beat()
    credits = model.credits
    fill_host_queue(model)
    model.host_reset()

    # completions in the buffer and the FIFO are lost, a partial one too
    assert model.take_beat() is None

    # framer and waiting packets lost, so the next beat is a header
    model.host_beat(launch(thread=12, pc=0, budget=4, r0=0xC00)[0])
    model.carry_out_all()
    assert model.threads[12].state == RUNNING
    assert model.threads[10].state == FREE
    assert model.program[100] is None

    # threads go on, counters and credits kept
    assert model.credits == credits
    assert status(model) == (1, 1)
    for thread in range(4):
        assert not model.can_issue(thread)
        tag = next(tag for tag, entry in model.tags.items() if entry.request.thread == thread)
        model.respond(tag, line_of_words(0, thread))
        model.respond(model.issue(thread).tag, line_of_words(0, thread + 0x40))
    completions = model.take_completions()
    assert [(item.thread, item.value) for item in completions] == [
        (thread, thread + 0x40) for thread in range(4)]


def test_host_reset_drops_completion_being_written_and_frees_thread():
    model = ShibaVeuModel(auto_complete=False)
    model.post(Program().add(PROGRAM[0]).add(PROGRAM[1]).beats())
    for thread in (0, 1):
        model.post(launch(thread, 0, 10, cookie=thread, r0=0))
        for _ in range(2):
            model.respond(model.issue(thread).tag, counting_line())
    model.complete(0)
    assert model.credits == 64
    model.host_reset()
    assert model.threads[0].state == FREE
    assert model.credits == 64
    model.complete(1)
    assert model.credits == 64
    assert [(item.thread, item.line) for item in model.take_completions()] == [(1, counting_line())]


# BOTH RESETS

def test_both_resets_start_as_from_power_up_but_keep_program():
    model = busy_model()
    model.take_beat()
    fill_host_queue(model)
    program = list(model.program)
    model.reset_both()
    fresh = ShibaVeuModel()
    for name in vars(fresh):
        if name != "program":
            assert getattr(model, name) == getattr(fresh, name), name
    assert model.program == program
    finish(model, 3, 0x33)
    assert model.take_completion().thread == 3


def test_power_up_program_store_and_registers_are_undefined():
    model = ShibaVeuModel()
    model.post(launch(thread=0, pc=7, budget=2))
    with pytest.raises(UndefinedValue):
        model.issue(0)
    model.post(program_write(7, Verb(register_a=4)))
    with pytest.raises(UndefinedValue):
        model.issue(0)
    with pytest.raises(ModelError):
        model.deliver()


def test_completion_buffer_holds_four_beats():
    model = ShibaVeuModel()
    model.post(Program().add(PROGRAM[0]).add(PROGRAM[1]).beats())
    finish(model, 0, 1)
    finish(model, 1, 2)
    model.post(status_query(3))
    model.deliver()
    with pytest.raises(ModelError):
        model.deliver()
    assert model.take_beat() & 0x10
    with pytest.raises(ModelError):
        model.deliver()
    model.take_beat()
    model.deliver()
    model.core_reset()
    assert model.take_beat() == line_of_words(0x40 + 0x40, 1) >> 128
    assert [item.cookie for item in model.take_completions()] == [2]
