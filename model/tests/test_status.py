from assembler import (
    COMPARE_ALWAYS, STATUS_LAUNCH_REFUSED, STATUS_RETIRED, STATUS_STATUS, Verb,
    bad_packet, launch, program_write, status_query,
)
from shiba_veu_model import ShibaVeuModel
from support import start


def status(model, cookie=0):
    model.post(status_query(cookie))
    completion = model.take_completion()
    assert (completion.status, completion.thread, completion.hops, completion.cookie) == (
        STATUS_STATUS, 0, 0, cookie)
    return completion.stray_count, completion.bad_packet_count


# STRAY AND REPEATED RESPONSES

def test_stray_responses_are_counted():
    model = ShibaVeuModel(num_tags=32)
    assert status(model, cookie=0xC0DE) == (0, 0)
    model.respond(5, 0)
    model.respond(32, 0)
    model.respond(255, 0)
    assert status(model) == (3, 0)
    assert model.credits == 32


def test_repeated_response_is_dropped_unless_tag_reused():
    model = ShibaVeuModel()
    start(model, [Verb(compare=COMPARE_ALWAYS, target=0)])
    first = model.issue(0)
    assert model.respond(first.tag, 0)
    assert not model.respond(first.tag, 0)
    assert status(model) == (1, 0)

    second = model.issue(0, tag=first.tag)
    assert model.respond(second.tag, 0)
    assert status(model) == (1, 0)
    assert model.credits == 64


def test_repeated_response_to_end_tag_is_stray():
    model = ShibaVeuModel(auto_complete=False)
    start(model, [Verb(end=True, line=True)])
    request = model.issue(0)
    model.respond(request.tag, 1)
    assert not model.respond(request.tag, 2)
    model.complete(0)
    assert model.take_completion().line == 1
    assert status(model) == (1, 0)


# BAD PACKETS

def test_bad_packets_are_counted():
    model = ShibaVeuModel()
    for kind in [0] + list(range(5, 16)):
        model.post(bad_packet(kind, payload=0x1234_5678_0000))
    assert status(model, cookie=1) == (0, 12)
    assert model.take_completion() is None


def test_program_write_takes_its_second_beat_whatever_it_holds():
    model = ShibaVeuModel()
    launch_like = launch(thread=1, pc=0, budget=5)[0]
    model.post(program_write(0, launch_like))
    assert model.program[0] == launch_like
    assert model.threads[1].state == "free"
    assert status(model) == (0, 0)


def test_counters_saturate():
    model = ShibaVeuModel(num_tags=32)
    for _ in range(0x10005):
        model.respond(40, 0)
    model.post(bad_packet(7) * 0x10003)
    assert status(model) == (0xFFFF, 0xFFFF)


def test_status_counts_at_the_time_the_query_is_carried_out():
    model = ShibaVeuModel()
    model.post(status_query(1), carry_out=False)
    model.post(bad_packet(0), carry_out=False)
    model.respond(9, 0)
    model.carry_out()
    model.carry_out()
    assert model.take_completion().value == 1
    assert status(model) == (1, 1)


# ORDER OF ERROR AND STATUS COMPLETIONS

def test_error_and_status_completions_follow_packet_order():
    model = ShibaVeuModel()
    start(model, [Verb(end=True)], thread=8, cookie=0x80)
    model.post(status_query(1) + launch(thread=8, pc=0, budget=1, cookie=2) + status_query(3))
    model.respond(model.issue(8).tag, 0)
    assert [(item.status, item.cookie) for item in model.take_completions()] == [
        (STATUS_STATUS, 1), (STATUS_LAUNCH_REFUSED, 2), (STATUS_STATUS, 3), (STATUS_RETIRED, 0x80)]
