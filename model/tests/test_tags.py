import pytest

from assembler import (
    COMPARE_ALWAYS, STATUS_LAUNCH_REFUSED, STATUS_RETIRED, Completion, Field, Program, Verb,
    get_bits, launch, status_query,
)
from shiba_veu_model import COMPLETING, FREE, RUNNING, ModelError, ShibaVeuModel
from support import counting_line, line_of_words

LOOP = Verb(length=1, compare=COMPARE_ALWAYS, target=0)
END_WITH_LINE = Verb(length=2, end=True, line=True, field_a=Field(0, 8, 0))


def looping_model(num_tags, threads=(0,), **options):
    model = ShibaVeuModel(num_tags=num_tags, **options)
    model.post(Program(0).add(LOOP).beats())
    model.post(Program(10).add(END_WITH_LINE).beats())
    for thread in threads:
        model.post(launch(thread, 0, 1000, r0=0x100 * thread))
    return model


def issue_until_full(model, thread=0):
    requests = []
    while model.can_issue(thread):
        requests.append(model.issue(thread))
    return requests


def strays(model):
    model.post(status_query())
    return model.take_completion().stray_count


# TAG RANGE

@pytest.mark.parametrize("num_tags", [32, 64])
def test_tags_run_to_num_tags_plus_four(num_tags):
    model = looping_model(num_tags)
    requests = issue_until_full(model)
    assert [request.tag for request in requests] == list(range(num_tags + 5))
    assert model.blocker(0) == "every tag entry is taken"
    assert get_bits(requests[-1].encode(), 80, 8) == num_tags + 4

    # at or above NUM_TAGS + 5, or taken but not yet sent
    for tag in (num_tags + 5, 255, num_tags, num_tags + 4):
        assert not model.respond(tag, 0)
    assert strays(model) == 4
    assert len(model.request_queue) == 5

    # every entry answered once
    for tag in range(num_tags + 5):
        assert model.respond(tag, 0)
    assert model.free_tags() == list(range(num_tags + 5))
    assert model.credits == num_tags
    assert strays(model) == 4


# PORT LIMIT

@pytest.mark.parametrize("num_tags", [32, 64])
def test_request_past_the_port_limit_is_held_until_a_response(num_tags):
    model = looping_model(num_tags, threads=(0, 1))
    for count in range(num_tags + 3):
        model.issue(count % 2)
    sent = model.take_requests()
    assert [request.tag for request in sent] == list(range(num_tags))
    assert model.outstanding_at_port() == num_tags
    held = list(model.request_queue)
    assert [(request.tag, request.thread) for request in held] == [
        (tag, tag % 2) for tag in range(num_tags, num_tags + 3)]

    # strays move nothing
    model.respond(num_tags + 5, 0)
    model.respond(num_tags, 0)
    assert model.take_requests() == []

    # each response lets the next held request go, in issue order
    model.respond(7, 0)
    assert model.take_requests() == held[:1]
    assert model.outstanding_at_port() == num_tags
    model.respond(num_tags, 0)
    assert model.take_requests() == held[1:2]
    model.respond(0, 0)
    assert model.take_requests() == held[2:]
    assert model.outstanding_at_port() == num_tags
    model.respond(3, 0)
    assert model.take_requests() == []
    assert model.outstanding_at_port() == num_tags - 1


def test_send_is_refused_at_the_port_limit():
    model = looping_model(32, auto_send=False)
    requests = [model.issue(0) for _ in range(33)]
    assert model.take_requests() == []
    assert [model.send() for _ in range(32)] == requests[:32]
    with pytest.raises(ModelError, match="32 reads are outstanding at the port"):
        model.send()
    model.respond(requests[12].tag, 0)
    assert model.send() == requests[32]
    with pytest.raises(ModelError, match="no request is waiting"):
        model.send()


# END VERB LINE

@pytest.mark.parametrize("num_tags", [32, 64])
def test_end_line_survives_a_later_response_on_its_tag(num_tags):
    model = ShibaVeuModel(num_tags=num_tags, auto_complete=False)
    model.post(Program(10).add(END_WITH_LINE).beats())
    model.post(launch(3, 10, 5, cookie=0x33) + launch(12, 10, 5, cookie=0xCC))
    first = line_of_words(0x3333, 0x3, 0x33, 0x333)
    second = line_of_words(0xC0C0, 0xC, 0xCC, 0xCCC)

    # thread 3 ends on tag 9, which is released at writeback
    assert model.issue(3, tag=9).tag == 9
    assert model.respond(9, first)
    assert model.threads[3].state == COMPLETING
    assert 9 in model.free_tags()
    assert model.credits == num_tags

    # thread 12 takes tag 9 and its response arrives first
    assert model.issue(12, tag=9).tag == 9
    assert model.respond(9, second)
    assert not model.respond(9, 0)
    assert model.credits == num_tags

    # thread 3 stays busy until its own completion
    model.post(launch(3, 10, 5, cookie=0x34))
    model.complete(3)
    model.complete(12)
    assert model.take_completions() == [
        Completion(STATUS_LAUNCH_REFUSED, 3, 0, 0x34),
        Completion(STATUS_RETIRED, 3, 1, 0x33, 0x3333, first),
        Completion(STATUS_RETIRED, 12, 1, 0xCC, 0xC0C0, second),
    ]
    assert model.threads[3].state == FREE
    assert model.free_tags() == list(range(num_tags + 5))
    assert model.credits == num_tags
    model.post(launch(3, 10, 5, cookie=0x35))
    assert model.threads[3].state == RUNNING


@pytest.mark.parametrize("num_tags", [32, 64])
def test_threads_waiting_to_complete_hold_no_tag(num_tags):
    model = ShibaVeuModel(num_tags=num_tags, auto_complete=False)
    model.post(Program(10).add(END_WITH_LINE).beats())
    for thread in range(32):
        model.post(launch(thread, 10, 5, cookie=thread, r0=thread))
        model.respond(model.issue(thread).tag, line_of_words(thread, ~thread & 0xFFFF))
    assert all(context.state == COMPLETING for context in model.threads)
    assert model.free_tags() == list(range(num_tags + 5))
    assert model.credits == num_tags

    for thread in reversed(range(32)):
        model.complete(thread)
    lines = [(item.thread, item.line) for item in model.take_completions()]
    assert lines == [(thread, line_of_words(thread, ~thread & 0xFFFF)) for thread in reversed(range(32))]
    assert model.credits == num_tags


# CREDITS

@pytest.mark.parametrize("num_tags", [32, 64])
def test_credits_counted_per_response(num_tags):
    model = looping_model(num_tags, auto_complete=False)
    assert model.credits == num_tags
    model.post(launch(1, 10, 5, cookie=0x11))
    end = model.issue(1)
    issue_until_full(model)
    sent = [request.tag for request in model.take_requests()]
    assert len(sent) == num_tags and end.tag == 0

    # The transport spends one credit a response. The block returns one
    # for a taken response at its release and one for a dropped one.
    responses = [
        (end.tag, True),
        (end.tag, False),
        (num_tags + 5, False),
        (num_tags + 1, False),
        (sent[5], True),
        (num_tags, True),
        (sent[5], False),
        (255, False),
    ]
    for tag, taken in responses:
        credits = model.credits
        assert model.respond(tag, counting_line()) is taken
        assert model.credits == credits
    assert model.threads[1].state == COMPLETING
    assert model.outstanding_at_port() == num_tags
    assert len(model.request_queue) == 2
    assert model.credits == num_tags
    assert strays(model) == 5

    # a response with no credit left
    model.credits = 0
    with pytest.raises(ModelError):
        model.respond(sent[6], 0)
    model.credits = num_tags

    # no credit waits for the completion
    model.complete(1)
    assert model.credits == num_tags
    assert model.take_completion().line == counting_line()


# CORE RESET

@pytest.mark.parametrize("num_tags", [32, 64])
def test_core_reset_with_reads_outstanding(num_tags):
    model = looping_model(num_tags, auto_complete=False)
    model.post(launch(1, 10, 5))
    model.respond(model.issue(1).tag, counting_line())
    model.take_requests()
    issue_until_full(model)
    sent = [request.tag for request in model.take_requests()]
    assert len(sent) == num_tags and len(model.request_queue) == 5
    model.core_reset()

    # entries, port count and credits start again, held requests never leave
    assert model.tags == {} and not model.request_queue
    assert model.outstanding_at_port() == 0
    assert model.credits == num_tags
    assert model.free_tags() == list(range(num_tags + 5))
    assert all(context.state == FREE for context in model.threads)
    with pytest.raises(ModelError):
        model.complete(1)
    assert model.take_requests() == []

    # responses from before the reset are strays
    for tag in sent:
        assert not model.respond(tag, 0)
    assert model.credits == num_tags
    assert strays(model) == num_tags

    # first access after the reset
    model.post(launch(4, 0, 1000, r0=0x400))
    requests = issue_until_full(model, thread=4)
    assert [request.tag for request in requests] == list(range(num_tags + 5))
    assert model.take_requests() == requests[:num_tags]
    assert model.respond(0, 0)
    assert model.take_requests() == [requests[num_tags]]
    assert strays(model) == num_tags
