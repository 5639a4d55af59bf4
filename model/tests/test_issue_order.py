import pytest

from shiba_veu_model import IssueOrder


def full_ring(round_trip=11, threads=16, hops=80):
    order = IssueOrder(round_trip)
    for thread in range(threads):
        order.launch(thread, hops)
    order.run(200)
    return order


def over_full_ring(round_trip, threads, hops=60):
    # Threads join while the round trip is long, and it then drops, so the
    # loop fills every cycle without the picker letting anyone in.
    order = IssueOrder(round_trip + 30)
    for thread in range(threads):
        order.launch(thread, hops)
    order.run(200)
    order.round_trip = round_trip
    order.run(100)
    return order


# RING OF R + 5 THREADS

def test_full_ring_sends_every_dependent_request_five_cycles_after_its_response():
    order = full_ring()
    order.run(300)
    assert order.worst_distance(since=100) == 5
    assert order.queue_peak == 1
    assert not order.due_cycles


def test_host_operation_goes_ahead_of_a_fresh_thread_and_the_run_drains():
    order = full_ring()
    start = order.cycle
    for _ in range(3):
        order.host()
    order.run(200)
    assert [slot - arrival for arrival, slot in order.host_slots][0] == 0
    assert all(slot - start <= 3 * (order.round_trip + 6) for _, slot in order.host_slots)
    assert order.worst_distance() == 6
    assert order.longest_due_run() <= order.round_trip + 6


def test_launched_thread_waits_until_a_thread_of_the_full_ring_ends():
    order = full_ring()
    order.launch(17, 1)
    order.run(3000)
    first_kill = min(order.kills[thread] for thread in range(16))
    assert first_kill < order.first_picks[17] <= first_kill + order.round_trip + 6
    assert order.worst_distance() == 5


# LOOP THAT FILLS EVERY CYCLE ON ITS OWN

@pytest.mark.parametrize("round_trip", [4, 11, 20])
def test_over_full_ring_keeps_the_bound_and_holds_back_the_host(round_trip):
    threads = round_trip + 6
    order = over_full_ring(round_trip, threads)
    hops_left = min(order.hops_left[thread] for thread in range(threads))
    start = order.cycle
    order.host()
    order.host()
    order.launch(threads, 1)
    order.run(4000)
    first_kill = min(order.kills[thread] for thread in range(threads))
    assert order.worst_distance() <= 6
    assert order.queue_peak <= 2
    assert order.longest_due_run() > 255
    assert order.longest_due_run() <= (hops_left + 2) * (round_trip + 6) - 1
    assert order.host_slots[0][1] == start
    assert first_kill < order.host_slots[1][1] <= first_kill + round_trip + 7
    assert order.host_slots[1][1] - start <= (hops_left + 2) * (round_trip + 6) + 1
    assert order.first_picks[threads] <= first_kill + 2 * (round_trip + 6)


def test_longer_round_trip_leaves_room_for_the_host():
    order = over_full_ring(11, 16)
    start = order.cycle
    for _ in range(4):
        order.host()
    order.run(300)
    assert all(slot - start <= 4 * (order.round_trip + 6) for _, slot in order.host_slots)
    assert order.worst_distance() <= 6


def test_host_operation_waits_for_a_killed_thread_of_a_run_one_round_more():
    # Fourteen threads (R + 6) keep every cycle due, and one of them has no
    # hops left. Its last grant kills it and sends nothing, and the gap comes
    # back only one round later.
    round_trip = 8
    threads = round_trip + 6
    order = over_full_ring(round_trip, threads)
    order.host()
    order.run(50)
    assert order.longest_due_run() >= 40
    order.hops_left[3] = 0
    start = order.cycle
    order.host()
    order.run(200)
    slot = order.host_slots[1][1]
    assert order.kills[3] < slot <= order.kills[3] + threads + 1
    assert slot <= start + 2 * threads + 1
