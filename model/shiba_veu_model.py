import random
from collections import deque
from functools import lru_cache
from dataclasses import dataclass, field
from typing import Optional

from assembler import (
    COMPARE_ALWAYS, COMPARE_EQUAL, COMPARE_GREATER_EQUAL, COMPARE_LESS, COMPARE_NOT_EQUAL,
    KIND_LAUNCH, KIND_PROGRAM_WRITE, KIND_REGISTER_WRITE, KIND_STATUS_QUERY,
    MASK64, PROGRAM_SIZE, STATUS_KILLED, STATUS_LAUNCH_REFUSED, STATUS_REGISTER_REFUSED,
    STATUS_RETIRED, STATUS_STATUS, THREADS,
    Completion, Field, ReadRequest, Verb, get_bits,
)

REGISTERS = 8
COUNTER_MAX = 0xFFFF
SPARE_ENTRIES = 5                      # tag entries beyond NUM_TAGS
BUFFER_BEATS = 4                       # host-side completion buffer

# THREAD STATES
FREE = "free"
RUNNING = "running"
DRAINING = "draining"
COMPLETING = "completing"


# A step that the block could not take in its present state.
class ModelError(Exception):
    pass


# The stimulus depends on a value that the interface leaves undefined.
class UndefinedValue(ModelError):
    pass


@lru_cache(maxsize=1024)
def decode_verb(word):
    return Verb.decode(word)


def compare_holds(operation, value, immediate):
    if operation == COMPARE_ALWAYS:
        return True
    if operation == COMPARE_EQUAL:
        return value == immediate
    if operation == COMPARE_NOT_EQUAL:
        return value != immediate
    if operation == COMPARE_LESS:
        return value < immediate
    if operation == COMPARE_GREATER_EQUAL:
        return value >= immediate
    return False


@dataclass
class ThreadContext:
    state: str = FREE
    pc: int = 0
    hops: int = 0
    budget: int = 0
    cookie: int = 0
    registers: list = field(default_factory=lambda: [None] * REGISTERS)
    pending: dict = field(default_factory=dict)          # register: tag that will write it
    parked_on: Optional[int] = None                      # tag of the last chain verb
    outstanding: int = 0
    killed: bool = False
    end_value: int = 0
    end_line: Optional[int] = None                       # response buffer entry of this thread


@dataclass
class TagEntry:
    request: ReadRequest
    field_a: Optional[Field]
    field_b: Optional[Field]
    end: bool
    line: bool
    sent: bool = False                                   # outstanding at the request port


class ShibaVeuModel:
    def __init__(self, num_tags=64, auto_complete=True, auto_send=True):
        if not 1 <= num_tags <= 64:
            raise ValueError("NUM_TAGS must lie between 1 and 64")
        self.num_tags = num_tags
        self.entries = num_tags + SPARE_ENTRIES
        self.auto_complete = auto_complete          # queue each completion as soon as its thread ends
        self.auto_send = auto_send                  # send each request as soon as the port limit allows
        self.program = [None] * PROGRAM_SIZE
        self.framer = None
        self.ingress = deque()
        self.completion_fifo = deque()
        self.completion_buffer = deque()
        self.beats_taken = 0
        self._clear_core()

    # RESETS

    def _clear_core(self):
        self.threads = [ThreadContext() for _ in range(THREADS)]
        self.tags = {}
        self.request_queue = deque()                 # issued, not yet taken at the port
        self.sent = deque()                          # taken at the port, not yet collected
        self.credits = self.num_tags                 # held by the transport engine
        self.stray_responses = 0
        self.bad_packets = 0
        self.pointer = 0
        self.ingress.clear()
        self.completion_fifo.clear()

    def core_reset(self):
        self._clear_core()

    def host_reset(self):
        self.framer = None
        self.ingress.clear()
        self.completion_fifo.clear()
        self.completion_buffer.clear()
        self.beats_taken = 0

    def reset_both(self):
        self.core_reset()
        self.host_reset()

    # HOST QUEUE

    def host_beat(self, beat):
        if not 0 <= beat < (1 << 128):
            raise ValueError("a host-queue beat has 128 bits")
        if self.framer is not None:
            self.ingress.append((self.framer, beat))
            self.framer = None
        elif get_bits(beat, 0, 4) == KIND_PROGRAM_WRITE:
            self.framer = beat
        else:
            self.ingress.append((beat,))

    def post(self, beats, carry_out=True):
        for beat in beats:
            self.host_beat(beat)
        if carry_out:
            self.carry_out_all()

    def carry_out(self):
        if not self.ingress:
            raise ModelError("no whole packet is waiting")
        packet = self.ingress.popleft()
        header = packet[0]
        kind = get_bits(header, 0, 4)
        number = get_bits(header, 8, 5)
        cookie = get_bits(header, 48, 16)

        if kind == KIND_PROGRAM_WRITE:
            self.program[get_bits(header, 16, 9)] = packet[1]

        elif kind == KIND_LAUNCH:
            context = self.threads[number]
            if context.state != FREE:
                self._queue(Completion(STATUS_LAUNCH_REFUSED, number, 0, cookie))
                return
            registers = context.registers
            registers[0] = get_bits(header, 64, 64)
            self.threads[number] = ThreadContext(
                state=RUNNING, pc=get_bits(header, 16, 9), budget=get_bits(header, 32, 16),
                cookie=cookie, registers=registers)

        elif kind == KIND_REGISTER_WRITE:
            context = self.threads[number]
            if context.state != FREE:
                self._queue(Completion(STATUS_REGISTER_REFUSED, number, 0, cookie))
                return
            context.registers[get_bits(header, 16, 3)] = get_bits(header, 64, 64)

        elif kind == KIND_STATUS_QUERY:
            self._queue(Completion(STATUS_STATUS, 0, 0, cookie,
                                   self.stray_responses | (self.bad_packets << 16)))

        else:
            self.bad_packets = min(self.bad_packets + 1, COUNTER_MAX)

    def carry_out_all(self):
        while self.ingress:
            self.carry_out()

    # ISSUE

    def fetch(self, number):
        context = self.threads[number]
        word = self.program[context.pc]
        if word is None:
            raise UndefinedValue(f"thread {number} fetches verb {context.pc}, which was never written")
        return decode_verb(word)

    def _read(self, number, register):
        value = self.threads[number].registers[register]
        if value is None:
            raise UndefinedValue(f"thread {number} reads r{register}, which is undefined")
        return value

    def free_tags(self):
        return [tag for tag in range(self.entries) if tag not in self.tags]

    def outstanding_at_port(self):
        return sum(entry.sent for entry in self.tags.values())

    def blocker(self, number):
        context = self.threads[number]
        if context.state != RUNNING:
            return f"thread {number} is {context.state}"
        if context.parked_on is not None:
            return f"thread {number} is parked on tag {context.parked_on}"
        if context.hops == context.budget:
            return None

        verb = self.fetch(number)
        touched = [verb.register_a] + verb.destinations()
        if verb.reads_b():
            touched.append(verb.register_b)
        for register in touched:
            if register in context.pending:
                return f"thread {number} waits for r{register}"

        if len(self.tags) >= self.entries:
            return "every tag entry is taken"
        return None

    def can_issue(self, number):
        return self.blocker(number) is None

    def eligible(self):
        return [number for number in range(THREADS) if self.can_issue(number)]

    def issue(self, number, tag=None):
        reason = self.blocker(number)
        if reason is not None:
            raise ModelError(reason)
        context = self.threads[number]

        # kill at the budget
        if context.hops == context.budget:
            context.state = DRAINING
            context.killed = True
            self._try_finish(number)
            return None

        # tag
        verb = self.fetch(number)
        if tag is None:
            tag = self.free_tags()[0]
        elif not 0 <= tag < self.entries or tag in self.tags:
            raise ModelError(f"tag {tag} is not free")

        # address, length, compare
        base = self._read(number, verb.register_a)
        operand = self._read(number, verb.register_b) if verb.reads_b() else None
        address = (base + verb.offset) & MASK64
        length = operand & 0xFFFF if verb.length_from_b else verb.length
        if compare_holds(verb.compare, operand, verb.compare_value):
            context.pc = verb.target
        else:
            context.pc = (context.pc + 1) % PROGRAM_SIZE

        # thread and tag state
        request = ReadRequest(address, length, tag, number)
        context.hops += 1
        context.outstanding += 1
        for register in verb.destinations():
            context.pending[register] = tag
        self.tags[tag] = TagEntry(request, verb.field_a, verb.field_b, verb.end, verb.line)
        if verb.end:
            context.state = DRAINING
        elif verb.chain:
            context.parked_on = tag
        self.request_queue.append(request)
        if self.auto_send:
            self.send_waiting()
        return request

    def issue_round_robin(self):
        for step in range(THREADS):
            number = (self.pointer + step) % THREADS
            if self.can_issue(number):
                self.pointer = (number + 1) % THREADS
                return number, self.issue(number)
        return None

    # REQUEST PORT

    def send_blocker(self):
        if not self.request_queue:
            return "no request is waiting"
        if self.outstanding_at_port() >= self.num_tags:
            return f"{self.num_tags} reads are outstanding at the port"
        return None

    def send(self):
        reason = self.send_blocker()
        if reason is not None:
            raise ModelError(reason)
        request = self.request_queue.popleft()
        self.tags[request.tag].sent = True
        self.sent.append(request)
        return request

    def send_waiting(self):
        while self.send_blocker() is None:
            self.send()

    def take_requests(self):
        taken = list(self.sent)
        self.sent.clear()
        return taken

    # RESPONSES

    def respond(self, tag, line):
        if not 0 <= tag < 256 or not 0 <= line < (1 << 256):
            raise ValueError("a response has an 8-bit tag and a 256-bit line")
        if self.credits == 0:
            raise ModelError("response sent without a credit")
        self.credits -= 1

        # stray, repeated or not yet sent
        entry = self.tags.get(tag)
        if entry is None or not entry.sent:
            self.stray_responses = min(self.stray_responses + 1, COUNTER_MAX)
            self.credits += 1
            return False

        # field writeback
        number = entry.request.thread
        context = self.threads[number]
        for lane in (entry.field_a, entry.field_b):
            if lane is not None:
                context.registers[lane.register] = lane.extract(line)
                context.pending.pop(lane.register, None)
        if context.parked_on == tag:
            context.parked_on = None
        context.outstanding -= 1

        # The end verb's line is kept at its thread's buffer entry, so the tag
        # is released now like any other and may carry a new read at once.
        if entry.end:
            context.end_value = entry.field_a.extract(line) if entry.field_a else 0
            context.end_line = line if entry.line else None
        del self.tags[tag]
        self.credits += 1

        self._try_finish(number)
        if self.auto_send:
            self.send_waiting()
        return True

    # COMPLETIONS

    def _try_finish(self, number):
        context = self.threads[number]
        if context.state == DRAINING and context.outstanding == 0:
            context.state = COMPLETING
            if self.auto_complete:
                self.complete(number)

    def complete(self, number):
        context = self.threads[number]
        if context.state != COMPLETING:
            raise ModelError(f"thread {number} has no completion to send")
        if context.killed:
            completion = Completion(STATUS_KILLED, number, context.hops, context.cookie)
        else:
            completion = Completion(STATUS_RETIRED, number, context.hops, context.cookie,
                                    context.end_value, context.end_line)
        self._queue(completion)
        self.threads[number] = ThreadContext(registers=context.registers)

    def _queue(self, completion):
        self.completion_fifo.append(completion)

    def deliver(self):
        if not self.completion_fifo:
            raise ModelError("the completion FIFO is empty")
        used = sum(len(item.beats()) for item in self.completion_buffer) - self.beats_taken
        if used + len(self.completion_fifo[0].beats()) > BUFFER_BEATS:
            raise ModelError("the completion buffer has no room")
        self.completion_buffer.append(self.completion_fifo.popleft())

    def take_beat(self):
        if not self.completion_buffer:
            if not self.completion_fifo:
                return None
            self.deliver()
        beats = self.completion_buffer[0].beats()
        beat = beats[self.beats_taken]
        self.beats_taken += 1
        if self.beats_taken == len(beats):
            self.completion_buffer.popleft()
            self.beats_taken = 0
        return beat

    def take_completion(self):
        if self.beats_taken:
            raise ModelError("a completion is partly taken")
        header = self.take_beat()
        if header is None:
            return None
        beats = [header] + [self.take_beat() for _ in range(Completion.beat_count(header) - 1)]
        return Completion.decode(beats)

    def take_completions(self):
        taken = []
        while (completion := self.take_completion()) is not None:
            taken.append(completion)
        return taken

    # RUNS

    def run(self, memory, window=4, response_order="oldest", seed=0, limit=1_000_000):
        # Up to window issued requests wait for their responses. The
        # transport engine answers one of those sent whenever no thread can
        # issue or the window is full.
        orders = ("oldest", "newest", "random")
        if response_order not in orders:
            raise ValueError(f"response_order is one of {orders}")
        generator = random.Random(seed)
        in_flight = []
        requests = []

        for _ in range(limit):
            self.send_waiting()
            sent = self.take_requests()
            in_flight.extend(sent)
            requests.extend(sent)

            if len(in_flight) + len(self.request_queue) < window:
                if self.issue_round_robin() is not None:
                    continue
            if not in_flight:
                return requests

            if response_order == "oldest":
                index = 0
            elif response_order == "newest":
                index = len(in_flight) - 1
            else:
                index = generator.randrange(len(in_flight))
            request = in_flight.pop(index)
            self.respond(request.tag, memory(request))
        raise ModelError(f"run did not finish in {limit} steps")


# ISSUE ORDER
# The picker's order, cycle by cycle, for threads that each wait for their
# last read, with host operations and launched threads beside them. A
# response in cycle r makes its thread fresh in r + 2 and due in r + 3, a
# pick in cycle p sends its request in p + 3, and the transport answers
# one request a cycle, round_trip cycles after it, or in the next free
# cycle. Verbs, tags and stops are left out.

PASS_LIMIT = 15
WAKE_TO_FRESH = 2
PICK_TO_REQUEST = 3


class IssueOrder:
    def __init__(self, round_trip):
        self.round_trip = round_trip
        self.cycle = 0
        self.hops_left = {}
        self.idle = []                    # launched threads not yet picked
        self.woken = deque()              # (thread, response cycle)
        self.answers = {}                 # response cycle: thread
        self.host_waiting = deque()       # cycles in which host operations arrived
        self.passed_over = 0
        self.idle_turn = False
        self.distances = []               # (request cycle, response cycle) of woken threads
        self.host_slots = []              # (arrival, slot)
        self.first_picks = {}
        self.last_requests = {}
        self.kills = {}
        self.due_cycles = set()
        self.queue_peak = 0

    def launch(self, thread, hops):
        self.hops_left[thread] = hops
        self.idle.append(thread)

    def host(self):
        self.host_waiting.append(self.cycle)

    def _send(self, thread):
        # A thread picked with no hops left is killed at F and sends nothing.
        if self.hops_left[thread] == 0:
            self.kills[thread] = self.cycle
            return
        request = self.cycle + PICK_TO_REQUEST
        self.hops_left[thread] -= 1
        self.last_requests[thread] = request
        answer = request + self.round_trip
        while answer in self.answers:
            answer += 1
        self.answers[answer] = thread

    def step(self):
        cycle = self.cycle
        thread = self.answers.pop(cycle, None)
        if thread is not None:
            self.woken.append((thread, cycle))

        # head of the wake queue, unprotected once three woken threads wait
        waiting = [entry for entry in self.woken if entry[1] + WAKE_TO_FRESH <= cycle]
        self.queue_peak = max(self.queue_peak, len(waiting))
        head = waiting[0] if waiting else None
        due = head is not None and head[1] + WAKE_TO_FRESH < cycle and len(waiting) < 3
        if due:
            self.due_cycles.add(cycle)

        # grant
        granted_idle = False
        if due:
            self._grant_woken()
        elif self.idle_turn and head is None and self.idle:
            granted_idle = self._grant_idle()
        elif self.host_waiting:
            self.host_slots.append((self.host_waiting.popleft(), cycle))
        elif head is not None:
            self._grant_woken()
        elif self.idle:
            granted_idle = self._grant_idle()

        # idle turns
        if granted_idle or not self.idle:
            self.passed_over = 0
        else:
            self.passed_over = min(self.passed_over + 1, PASS_LIMIT)
        self.idle_turn = self.passed_over == PASS_LIMIT
        self.cycle += 1

    def _grant_woken(self):
        thread, response = self.woken.popleft()
        self.distances.append((self.cycle + PICK_TO_REQUEST, response))
        self._send(thread)

    def _grant_idle(self):
        thread = self.idle.pop(0)
        self.first_picks[thread] = self.cycle
        self._send(thread)
        return True

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def worst_distance(self, since=0):
        return max((request - response for request, response in self.distances if request >= since), default=0)

    def longest_due_run(self):
        longest = length = 0
        for cycle in range(self.cycle):
            length = length + 1 if cycle in self.due_cycles else 0
            longest = max(longest, length)
        return longest
