import pytest

from assembler import (
    COMPARE_ALWAYS, COMPARE_EQUAL, COMPARE_LESS, STATUS_KILLED, STATUS_LAUNCH_REFUSED,
    STATUS_REGISTER_REFUSED, STATUS_RETIRED, Completion, Field, Program, Verb,
    launch, register_write,
)
from shiba_veu_model import COMPLETING, DRAINING, FREE, RUNNING, ModelError, ShibaVeuModel
from support import counting_line, line_of_words, start

# PENDING REGISTERS

def test_verb_waits_for_pending_register_without_chain():
    model = ShibaVeuModel()
    verbs = [
        Verb(register_a=1, length=8, field_a=Field(0, 8, 0)),
        Verb(register_a=2, length=8),
        Verb(register_a=0, length=8),
    ]
    start(model, verbs, registers={1: 0x1000, 2: 0x2000})
    first = model.issue(0)
    assert model.issue(0).address == 0x2000
    assert not model.can_issue(0)
    with pytest.raises(ModelError):
        model.issue(0)
    model.respond(first.tag, line_of_words(0x3000))
    assert model.issue(0).address == 0x3000


@pytest.mark.parametrize("waiting, blocked", [
    (Verb(register_a=2, register_b=0, length_from_b=True), True),
    (Verb(register_a=2, register_b=0, compare=COMPARE_EQUAL), True),
    (Verb(register_a=2, register_b=0, compare=COMPARE_ALWAYS, target=1), False),
    (Verb(register_a=2, register_b=0), False),
    (Verb(register_a=2, field_a=Field(0, 1, 0)), True),
    (Verb(register_a=2, field_a=Field(0, 1, 1), field_b=Field(0, 1, 4)), False),
])
def test_which_registers_make_a_verb_wait(waiting, blocked):
    model = ShibaVeuModel()
    start(model, [Verb(register_a=2, field_a=Field(0, 8, 0)), waiting], registers={2: 0})
    first = model.issue(0)
    assert model.can_issue(0) is not blocked
    model.respond(first.tag, 0)
    assert model.can_issue(0)


def test_field_b_destination_waits_too():
    model = ShibaVeuModel()
    verbs = [Verb(field_b=Field(0, 8, 5)), Verb(field_b=Field(8, 8, 5)), Verb(register_a=5, end=True)]
    start(model, verbs)
    first = model.issue(0)
    assert not model.can_issue(0)
    model.respond(first.tag, line_of_words(1, 2))
    second = model.issue(0)
    model.respond(second.tag, line_of_words(3, 4))
    assert model.issue(0).address == 4


def test_chain_parks_thread_until_fields_written():
    model = ShibaVeuModel()
    verbs = [Verb(register_a=1, chain=True, field_a=Field(0, 8, 0)), Verb(register_a=2, length=4)]
    start(model, verbs, registers={1: 0x10, 2: 0x20})
    first = model.issue(0)
    assert not model.can_issue(0)
    with pytest.raises(ModelError):
        model.issue(0)
    model.respond(first.tag, 0)
    assert model.issue(0).address == 0x20


@pytest.mark.parametrize("field_a, field_b", [
    (None, None),
    (Field(0, 8, 1), None),
    (None, Field(8, 4, 6)),
    (Field(0, 8, 1), Field(8, 4, 6)),
])
def test_chain_parks_with_or_without_fields(field_a, field_b):
    model = ShibaVeuModel()
    start(model, [Verb(chain=True, field_a=field_a, field_b=field_b), Verb(register_a=2, length=4)],
          registers={2: 0x200})
    first = model.issue(0)
    assert model.blocker(0) == f"thread 0 is parked on tag {first.tag}"
    with pytest.raises(ModelError):
        model.issue(0)
    model.respond(first.tag, 0)
    assert model.issue(0).address == 0x200


def test_chain_stays_parked_through_other_responses():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(chain=True), Verb(length=3)])
    other = model.issue(0)
    chain = model.issue(0)
    model.respond(other.tag, 0)
    assert not model.respond(other.tag, 0)
    assert not model.can_issue(0)
    model.respond(chain.tag, 0)
    assert model.issue(0).length == 3


def test_chain_parks_before_the_budget_kill():
    model = ShibaVeuModel()
    start(model, [Verb(chain=True), Verb(length=2)], budget=1, cookie=7)
    chain = model.issue(0)
    assert not model.can_issue(0)
    model.respond(chain.tag, 0)
    assert model.issue(0) is None
    assert model.take_completions() == [Completion(STATUS_KILLED, 0, 1, 7)]


def test_other_threads_issue_while_one_is_parked():
    model = ShibaVeuModel()
    verbs = [Verb(chain=True, field_a=Field(0, 8, 0)), Verb(register_a=0, end=True)]
    start(model, verbs, thread=0)
    model.post(launch(thread=1, pc=0, budget=10, r0=0x40))
    first = model.issue(0)
    assert model.eligible() == [1]
    assert model.issue(1).address == 0x40
    model.respond(first.tag, line_of_words(0x80))
    assert model.issue(0).address == 0x80


# HOP BUDGET

def test_budget_zero_kills_at_first_verb():
    model = ShibaVeuModel()
    model.post(launch(thread=4, pc=300, budget=0, cookie=0x99, r0=1))
    assert model.issue(4) is None
    assert model.take_completions() == [Completion(STATUS_KILLED, 4, 0, 0x99)]
    assert model.threads[4].state == FREE


def test_budget_one_kills_after_draining():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(length=2)], thread=3, budget=1, cookie=5)
    request = model.issue(3)
    assert model.issue(3) is None
    assert model.threads[3].state == DRAINING
    assert model.take_completions() == []
    model.respond(request.tag, counting_line())
    assert model.take_completions() == [Completion(STATUS_KILLED, 3, 1, 5)]


def test_budget_equal_to_program_length_retires():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(length=2), Verb(length=3, end=True)], budget=3)
    requests = [model.issue(0) for _ in range(3)]
    for request in requests:
        model.respond(request.tag, 0)
    assert model.take_completion().status == STATUS_RETIRED
    assert model.take_completion() is None


def test_large_budget_kills_endless_loop():
    model = ShibaVeuModel()
    start(model, [Verb(length=1, compare=COMPARE_ALWAYS, target=0)], budget=0xFFFF, cookie=1)
    requests = model.run(lambda request: 0, window=1)
    assert len(requests) == 0xFFFF
    assert model.take_completions() == [Completion(STATUS_KILLED, 0, 0xFFFF, 1)]


# END AND LINE

def test_end_without_line_gives_one_beat():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(end=True, field_a=Field(8, 8, 3))], thread=7, cookie=0x1234)
    requests = [model.issue(7) for _ in range(2)]
    assert not model.can_issue(7)
    model.respond(requests[1].tag, line_of_words(1, 0xFEED))
    assert model.take_completions() == []
    model.respond(requests[0].tag, 0)
    assert model.take_completions() == [Completion(STATUS_RETIRED, 7, 2, 0x1234, 0xFEED)]


def test_end_without_field_a_gives_zero():
    model = ShibaVeuModel()
    start(model, [Verb(end=True, line=False, field_b=Field(0, 8, 4))], registers={0: 5})
    model.respond(model.issue(0).tag, (1 << 256) - 1)
    assert model.take_completion() == Completion(STATUS_RETIRED, 0, 1, 0, 0)


def test_end_with_line_gives_three_beats():
    line = counting_line()
    model = ShibaVeuModel()
    start(model, [Verb(line=True), Verb(end=True, line=True, field_a=Field(0, 1, 0))], cookie=3)
    for _ in range(2):
        model.respond(model.issue(0).tag, line)
    beats = [model.take_beat() for _ in range(3)]
    assert beats == Completion(STATUS_RETIRED, 0, 2, 3, 1, line).beats()
    assert beats[0] & 0x10
    assert (beats[1], beats[2]) == (line & ((1 << 128) - 1), line >> 128)
    assert model.take_beat() is None


def test_line_flag_without_end_is_ignored():
    model = ShibaVeuModel()
    start(model, [Verb(line=True), Verb(end=True)])
    for _ in range(2):
        model.respond(model.issue(0).tag, counting_line())
    assert len(model.take_completion().beats()) == 1


# BUSY THREADS

def test_launch_to_busy_thread_is_refused():
    model = ShibaVeuModel()
    start(model, [Verb(length=1), Verb(end=True)], thread=2, cookie=0x11, budget=9)
    model.post(launch(thread=2, pc=100, budget=1, cookie=0x22, r0=7))
    first = model.issue(2)
    second = model.issue(2)
    assert model.threads[2].state == DRAINING
    model.post(launch(thread=2, pc=100, budget=1, cookie=0x33, r0=7))
    model.respond(first.tag, 0)
    model.respond(second.tag, 0)
    assert model.take_completions() == [
        Completion(STATUS_LAUNCH_REFUSED, 2, 0, 0x22),
        Completion(STATUS_LAUNCH_REFUSED, 2, 0, 0x33),
        Completion(STATUS_RETIRED, 2, 2, 0x11, 0),
    ]
    model.post(launch(thread=2, pc=0, budget=9, cookie=0x44, r0=7))
    assert model.threads[2].state == RUNNING


def test_register_write_to_busy_thread_is_refused():
    model = ShibaVeuModel()
    start(model, [Verb(chain=True), Verb(register_a=5, end=True)], thread=6, registers={5: 0x500})
    model.respond(model.issue(6).tag, 0)
    model.post(register_write(thread=6, register=5, value=0x999, cookie=0xAB))
    assert model.take_completions() == [Completion(STATUS_REGISTER_REFUSED, 6, 0, 0xAB)]
    assert model.issue(6).address == 0x500


def test_launch_keeps_other_registers():
    model = ShibaVeuModel()
    verbs = [Verb(register_a=0, length=1), Verb(register_a=3, end=True)]
    start(model, verbs, registers={0: 0x10, 3: 0x30}, r0=0x77)
    assert [model.issue(0).address for _ in range(2)] == [0x77, 0x30]


def test_completing_thread_is_busy_until_its_completion_is_queued():
    model = ShibaVeuModel(auto_complete=False)
    start(model, [Verb(end=True)], cookie=1)
    model.respond(model.issue(0).tag, 0)
    assert model.threads[0].state == COMPLETING
    model.post(launch(thread=0, pc=0, budget=1, cookie=2))
    model.complete(0)
    model.post(launch(thread=0, pc=0, budget=1, cookie=3))
    assert [item.status for item in model.take_completions()] == [STATUS_LAUNCH_REFUSED, STATUS_RETIRED]
    assert model.threads[0].state == RUNNING
    with pytest.raises(ModelError):
        model.complete(0)


# TAG POOL

def test_tag_entries_limit_issue():
    model = ShibaVeuModel(num_tags=4)
    program = Program().add(Verb(length=1, compare=COMPARE_ALWAYS, target=0))
    model.post(program.beats())
    for thread in range(10):
        model.post(launch(thread, 0, 100))
    tags = [model.issue(thread).tag for thread in range(9)]
    assert tags == list(range(9))
    assert model.blocker(9) == "every tag entry is taken"
    assert [request.tag for request in model.take_requests()] == [0, 1, 2, 3]
    model.respond(2, 0)
    assert [request.tag for request in model.take_requests()] == [4]
    assert model.issue(9).tag == 2


def test_caller_chooses_tag():
    model = ShibaVeuModel(num_tags=32)
    start(model, [Verb(compare=COMPARE_ALWAYS, target=0)])
    assert model.issue(0, tag=17).tag == 17
    for tag in (17, 37, 255):
        with pytest.raises(ModelError):
            model.issue(0, tag=tag)
    assert model.issue(0, tag=36).tag == 36


def test_end_tag_released_at_writeback():
    model = ShibaVeuModel(num_tags=2, auto_complete=False)
    start(model, [Verb(end=True, line=True)])
    model.post(launch(thread=1, pc=0, budget=5))
    model.respond(model.issue(0).tag, 5)
    assert model.threads[0].state == COMPLETING
    assert model.free_tags() == list(range(7))
    assert model.credits == 2
    assert model.issue(1).tag == 0
    model.complete(0)
    assert model.credits == 2
    assert model.take_completion().line == 5


# ROUND ROBIN

def chained_program():
    program = Program(40)
    program.add(Verb(register_a=0, length=32, field_a=Field(0, 8, 1), field_b=Field(8, 8, 4)))
    program.add(Verb(register_a=1, length=16, field_a=Field(0, 8, 2)))
    program.add(Verb(register_a=4, register_b=2, compare=COMPARE_LESS, compare_value=0x2200,
                     target="low", length=8))
    program.add(Verb(register_a=2, offset=-8, end=True, line=True, field_a=Field(0, 4, 3)))
    program.label("low")
    program.add(Verb(register_a=0, offset=0x100, end=True, field_a=Field(4, 4, 0)))
    return program


def memory(request):
    return line_of_words(request.address + 0x1000, request.address ^ 0xF0F0,
                         request.thread, request.length)


def test_each_thread_keeps_its_own_order_whatever_the_interleaving():
    outcomes = []
    for order, window in (("oldest", 1), ("oldest", 8), ("newest", 20), ("random", 64)):
        model = ShibaVeuModel()
        model.post(chained_program().beats())
        for thread in range(32):
            model.post(launch(thread, 40, 20, cookie=thread, r0=thread * 0x20))
        requests = model.run(memory, window=window, response_order=order, seed=3)
        by_thread = {thread: [(request.address, request.length) for request in requests
                              if request.thread == thread] for thread in range(32)}
        completions = sorted(model.take_completions(), key=lambda item: item.thread)
        outcomes.append((by_thread, completions))
        assert all(context.state == FREE for context in model.threads)
        assert model.credits == 64
    assert all(outcome == outcomes[0] for outcome in outcomes)
    completions = outcomes[0][1]
    assert [item.status for item in completions] == [STATUS_RETIRED] * 32
    assert [item.has_line for item in completions] == [False] * 16 + [True] * 16


def test_round_robin_pointer_moves_past_issuing_thread():
    model = ShibaVeuModel()
    model.post(Program().add(Verb(length=1, compare=COMPARE_ALWAYS, target=0)).beats())
    for thread in (3, 9, 20):
        model.post(launch(thread, 0, 100))
    picked = [model.issue_round_robin()[0] for _ in range(5)]
    assert picked == [3, 9, 20, 3, 9]


# ILLEGAL STEPS

def test_illegal_steps_are_refused():
    model = ShibaVeuModel(num_tags=1)
    with pytest.raises(ModelError):
        model.issue(0)
    with pytest.raises(ModelError):
        model.complete(0)
    with pytest.raises(ModelError):
        model.carry_out()
    for _ in range(50):
        model.respond(0, 0)
    assert model.credits == 1
    start(model, [Verb(compare=COMPARE_ALWAYS, target=0)])
    model.issue(0)
    model.credits = 0
    with pytest.raises(ModelError):
        model.respond(0, 0)
