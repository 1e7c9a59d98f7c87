#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# voq_model.py : cycle-level reference model of Torrens-VOQ
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PORTS = 4
LANES = 4
PARTITIONS = 4
DESTINATIONS = 64
QUEUES = PORTS * DESTINATIONS
QUEUES_PER_LANE = QUEUES // LANES
ENTRIES = 256

WRITE_QUEUE_DEPTH = 10
ARBITER_LOOKAHEAD = 2

TOKEN_CREDITS = 4
TOKEN_LATENCY = 2
CREDIT_LATENCY = 2
IDLE_CYCLES = 4

CREDIT_LOOP = 10
LANE_FIFO_DEPTH = CREDIT_LOOP + 2

# ----------------------------------------------------------------------------
# Pipeline offsets in edges
# ----------------------------------------------------------------------------

COMMIT_BEFORE_WRITE = 6
BUS_BEFORE_WRITE = 2

PICK_AFTER_R0 = 2
READ_AFTER_R0 = 4
HEAD_AFTER_R0 = 7
DEPART_CREDIT_DELAY = 1

EXAMPLES_KEPT = 3


def queue_number(port, destination):
    return port * DESTINATIONS + destination


def queue_port(queue):
    return queue // DESTINATIONS


def queue_destination(queue):
    return queue % DESTINATIONS


def queue_lane(queue):
    return queue_destination(queue) >> 4


def lane_index(queue):
    return queue_port(queue) * 16 + (queue_destination(queue) & 15)


def lane_queue(lane, index):
    return queue_number(index >> 4, lane * 16 + (index & 15))


class Cell:
    __slots__ = ("queue", "sequence", "slot", "next_slot", "write_edge",
                 "read_early")

    def __init__(self, queue):
        self.queue = queue
        self.sequence = None
        self.slot = None
        self.next_slot = None
        self.write_edge = None
        self.read_early = False


class Match:
    __slots__ = ("start", "eligible", "requests", "first", "second")

    def __init__(self, start):
        self.start = start
        self.eligible = None
        self.requests = [set() for _ in range(LANES)]
        self.first = {}
        self.second = {}

    def pairs(self):
        return list(self.first.items()) + list(self.second.items())


class Model:

    def __init__(self, banks, count_lead, seed, load, lane_ready, hot_queue,
                 hash_seed=0):
        if banks % PARTITIONS:
            raise ValueError("bank count must be a multiple of 4")
        self.banks = banks
        self.banks_per_partition = banks // PARTITIONS
        self.count_lead = count_lead
        self.random = random.Random(seed)
        self.load = load
        self.lane_ready_probability = lane_ready
        self.hot_queue = hot_queue
        self.hash_seed = hash_seed
        self.count_limit = 1 << (max(1, (banks - 1).bit_length()) + 8)

        self.edge = 0
        self.events = {}

        # queue state and tables
        self.count = [0] * QUEUES
        self.busy = [False] * QUEUES
        self.head_bank = [0] * QUEUES
        self.head_table = [0] * QUEUES
        self.tail_table = [(0, 0)] * QUEUES

        # banks and slots
        self.memory = {}
        self.slot_owner = {}
        self.free_bitmap = [(1 << ENTRIES) - 1 for _ in range(banks)]
        self.bank_access = {}
        self.written_at = {}

        # token path
        self.token_fifo = [deque() for _ in range(banks)]
        self.token_credits = [TOKEN_CREDITS] * banks
        self.tokens_in_flight = [0] * banks
        self.token_cache = [[None] * banks for _ in range(PORTS)]
        self.refill_pointer = [0] * banks

        # ingress and write queues
        self.offer = [None] * PORTS
        self.idle_cycles = [0] * PORTS
        self.stage_w0 = [None] * PORTS
        self.stage_w1 = [None] * PORTS
        self.occupancy = [0] * PORTS
        self.write_queue = [[] for _ in range(PORTS)]
        self.arbiter_start = 0

        # read scheduler
        self.grant_pointer = [0] * banks
        self.accept_pointer = [0] * LANES
        self.pick_pointer = [0] * LANES
        self.credits = [LANE_FIFO_DEPTH] * LANES
        self.matches = {}
        self.lane_fifo = [deque() for _ in range(LANES)]

        # checking
        self.shadow = [deque() for _ in range(QUEUES)]
        self.departed_sequence = [0] * QUEUES
        self.accepted = 0
        self.departed = 0
        self.accepted_window = 0
        self.departed_window = 0
        self.peak_held = 0
        self.refused_storage = 0
        self.refused_token = 0
        self.hot_departed_window = 0
        self.matches_started = 0
        self.matches_without_read = 0
        self.reads = 0
        self.errors = {
            "dr1_violations": 0,
            "bank_conflicts": 0,
            "order_errors": 0,
            "ownership_errors": 0,
            "overflow_errors": 0,
        }
        self.examples = []

        self.reserve_tail_slots()

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def at(self, edge, function, *arguments):
        self.events.setdefault(edge, []).append((function, arguments))

    def fail(self, kind, text):
        self.errors[kind] += 1
        if len(self.examples) < EXAMPLES_KEPT:
            self.examples.append("edge %d %s: %s" % (self.edge, kind, text))

    def hash_bank(self, queue, sequence):
        port = queue_port(queue)
        destination = queue_destination(queue)
        offset = destination + self.banks_per_partition * port
        return (sequence + offset + self.hash_seed) % self.banks

    def reserve_tail_slots(self):
        for queue in range(QUEUES):
            bank = self.hash_bank(queue, 0)
            bitmap = self.free_bitmap[bank]
            entry = (bitmap & -bitmap).bit_length() - 1
            self.free_bitmap[bank] = bitmap & ~(1 << entry)
            slot = bank * ENTRIES + entry
            self.slot_owner[slot] = queue
            self.tail_table[queue] = (slot, 0)
            self.head_table[queue] = slot
            self.head_bank[queue] = bank

    def access_bank(self, bank, edge, what):
        key = (bank, edge)
        if key in self.bank_access:
            self.fail("bank_conflicts", "bank %d %s and %s" %
                      (bank, self.bank_access[key], what))
        self.bank_access[key] = what

    def unpromised_tokens(self, port):
        held = sum(1 for entry in self.token_cache[port] if entry is not None)
        promised = (self.stage_w0[port] is not None) + \
            (self.stage_w1[port] is not None)
        return held - promised

    def port_idle(self, port):
        return self.idle_cycles[port] >= IDLE_CYCLES and \
            self.stage_w0[port] is None and self.stage_w1[port] is None

    def bank_dry(self, bank):
        return self.free_bitmap[bank] == 0 and self.tokens_in_flight[bank] == 0

    def eligible_matrix(self):
        matrix = [[0] * self.banks for _ in range(LANES)]
        for queue in range(QUEUES):
            if self.count[queue] > 0 and not self.busy[queue]:
                matrix[queue_lane(queue)][self.head_bank[queue]] += 1
        return matrix

    # ------------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------------

    def drive_ports(self, offering):
        for port in range(PORTS):
            if self.offer[port] is None and offering:
                if self.hot_queue:
                    if port == 0:
                        self.offer[port] = 0
                elif self.random.random() < self.load:
                    self.offer[port] = self.random.randrange(DESTINATIONS)
            if self.offer[port] is None:
                self.idle_cycles[port] += 1
            else:
                self.idle_cycles[port] = 0

    def lane_ready(self):
        return [self.random.random() < self.lane_ready_probability
                for _ in range(LANES)]

    # ------------------------------------------------------------------------
    # Lane outputs
    # ------------------------------------------------------------------------

    def depart(self, ready, measuring):
        for lane in range(LANES):
            if self.lane_fifo[lane] and ready[lane]:
                self.at(self.edge, self.pop_lane, lane, measuring)
                self.at(self.edge + DEPART_CREDIT_DELAY, self.add_credit, lane)

    def pop_lane(self, lane, measuring):
        cell = self.lane_fifo[lane].popleft()
        queue = cell.queue
        if queue_lane(queue) != lane:
            self.fail("order_errors", "queue %d left on lane %d" %
                      (queue, lane))
        if cell.sequence != self.departed_sequence[queue]:
            self.fail("order_errors", "queue %d sent cell %d, expected %d" %
                      (queue, cell.sequence, self.departed_sequence[queue]))
        self.departed_sequence[queue] = cell.sequence + 1
        self.departed += 1
        self.peak_held = max(self.peak_held, self.accepted - self.departed + 1)
        if measuring:
            self.departed_window += 1
            if queue == 0:
                self.hot_departed_window += 1

    def add_credit(self, lane):
        self.credits[lane] += 1
        if self.credits[lane] > LANE_FIFO_DEPTH:
            self.fail("overflow_errors", "lane %d credits %d" %
                      (lane, self.credits[lane]))

    def take_credit(self, lane):
        self.credits[lane] -= 1
        if self.credits[lane] < 0:
            self.fail("overflow_errors", "lane %d credits below zero" % lane)

    # ------------------------------------------------------------------------
    # Queue pick (R2)
    # ------------------------------------------------------------------------

    def pick(self):
        match = self.matches.get(self.edge - PICK_AFTER_R0)
        if match is None:
            return
        for lane, bank in match.pairs():
            chosen = None
            for step in range(QUEUES_PER_LANE):
                index = (self.pick_pointer[lane] + step) % QUEUES_PER_LANE
                queue = lane_queue(lane, index)
                if self.count[queue] > 0 and not self.busy[queue] and \
                        self.head_bank[queue] == bank:
                    chosen = queue
                    break

            if chosen is None:
                self.matches_without_read += 1
                self.at(self.edge, self.add_credit, lane)
                continue

            self.pick_pointer[lane] = (lane_index(chosen) + 1) % \
                QUEUES_PER_LANE
            slot = self.head_table[chosen]
            expected = self.shadow[chosen].popleft()
            if expected.slot != slot:
                self.fail("order_errors", "queue %d head %d, cell in %d" %
                          (chosen, slot, expected.slot))
            self.at(self.edge, self.start_read, chosen)
            read_edge = match.start + READ_AFTER_R0
            self.at(read_edge, self.read_bank, lane, bank, slot, expected)

    def start_read(self, queue):
        self.count[queue] -= 1
        self.busy[queue] = True

    def read_bank(self, lane, bank, slot, expected):
        self.reads += 1
        self.access_bank(bank, self.edge, "read %d" % slot)
        stored = self.memory.get(slot)
        if stored is not expected or stored.write_edge >= self.edge:
            self.fail("dr1_violations",
                      "queue %d cell %d read from slot %d before its write" %
                      (expected.queue, expected.sequence, slot))
            expected.read_early = True
        else:
            self.release_slot(slot, expected.queue)
        head_edge = self.edge + HEAD_AFTER_R0 - READ_AFTER_R0
        self.at(head_edge, self.return_cell, lane, expected)

    def return_cell(self, lane, cell):
        queue = cell.queue
        self.head_table[queue] = cell.next_slot
        self.head_bank[queue] = cell.next_slot // ENTRIES
        self.busy[queue] = False
        self.lane_fifo[lane].append(cell)
        if len(self.lane_fifo[lane]) > LANE_FIFO_DEPTH:
            self.fail("overflow_errors", "lane %d FIFO holds %d" %
                      (lane, len(self.lane_fifo[lane])))

    def release_slot(self, slot, queue):
        if self.slot_owner.get(slot) != queue:
            self.fail("ownership_errors", "slot %d released by queue %d" %
                      (slot, queue))
        self.slot_owner[slot] = None
        del self.memory[slot]
        bank = slot // ENTRIES
        self.free_bitmap[bank] |= 1 << (slot % ENTRIES)

    # ------------------------------------------------------------------------
    # Request-grant-accept
    # ------------------------------------------------------------------------

    def recent_pairs(self, matches):
        pairs = set()
        for match, both in matches:
            if match is None:
                continue
            pairs.update(match.first.items())
            if both:
                pairs.update(match.second.items())
        return pairs

    def grant_and_accept(self, requests, lanes, banks):
        grants = [[] for _ in range(LANES)]
        for bank in banks:
            for step in range(LANES):
                lane = (self.grant_pointer[bank] + step) % LANES
                if lane in lanes and bank in requests[lane]:
                    grants[lane].append(bank)
                    break

        accepted = {}
        for lane in lanes:
            if not grants[lane]:
                continue
            offered = set(grants[lane])
            for step in range(self.banks):
                bank = (self.accept_pointer[lane] + step) % self.banks
                if bank in offered:
                    accepted[lane] = bank
                    break
        return accepted

    def second_iteration(self):
        match = self.matches.get(self.edge - 1)
        if match is None:
            return

        # A (lane, bank) pair accepted in one of the two previous matches is
        # asked for again only with two eligible queues, because their busy
        # bits are not yet visible.
        older = self.matches.get(self.edge - 2)
        oldest = self.matches.get(self.edge - 3)
        recent = self.recent_pairs([(older, True), (oldest, True)])
        taken_banks = set(match.first.values())
        lanes = set()
        requests = [set() for _ in range(LANES)]
        for lane in range(LANES):
            if lane in match.first or not match.requests[lane]:
                continue
            for bank in match.requests[lane]:
                if bank in taken_banks:
                    continue
                if (lane, bank) in recent and \
                        match.eligible[lane][bank] < 2:
                    continue
                requests[lane].add(bank)
            if requests[lane]:
                lanes.add(lane)

        free_banks = [bank for bank in range(self.banks)
                      if bank not in taken_banks]
        match.second = self.grant_and_accept(requests, lanes, free_banks)
        for lane in match.second:
            self.at(self.edge, self.take_credit, lane)

    def first_iteration(self):
        match = Match(self.edge)
        self.matches[self.edge] = match
        self.matches.pop(self.edge - 4, None)
        self.matches_started += 1

        previous = self.matches.get(self.edge - 1)
        older = self.matches.get(self.edge - 2)
        recent = self.recent_pairs([(previous, False), (older, True)])
        read_edge = self.edge + READ_AFTER_R0
        written = self.written_at.get(read_edge, set())
        match.eligible = self.eligible_matrix()

        # A lane still open in the previous match's second iteration could
        # be accepted twice in this cycle, so it needs two credits.
        lanes = set()
        for lane in range(LANES):
            open_in_previous = previous is not None and \
                lane not in previous.first and bool(previous.requests[lane])
            needed = 2 if open_in_previous else 1
            if self.credits[lane] < needed:
                continue
            for bank in range(self.banks):
                eligible = match.eligible[lane][bank]
                if eligible == 0 or bank in written:
                    continue
                if (lane, bank) in recent and eligible < 2:
                    continue
                match.requests[lane].add(bank)
            if match.requests[lane]:
                lanes.add(lane)

        available = [bank for bank in range(self.banks) if bank not in written]
        match.first = self.grant_and_accept(match.requests, lanes, available)
        for lane, bank in match.first.items():
            self.grant_pointer[bank] = (lane + 1) % LANES
            self.accept_pointer[lane] = (bank + 1) % self.banks
            self.at(self.edge, self.take_credit, lane)

    # ------------------------------------------------------------------------
    # Write arbiter (E-6)
    # ------------------------------------------------------------------------

    def arbitrate_writes(self):
        write_edge = self.edge + COMMIT_BEFORE_WRITE
        taken = set()
        for step in range(PORTS):
            port = (self.arbiter_start + step) % PORTS
            looked = 0
            waiting_queues = set()
            for cell in self.write_queue[port]:
                if cell.write_edge is not None:
                    continue
                if looked == ARBITER_LOOKAHEAD:
                    break
                looked += 1
                bank = cell.slot // ENTRIES
                if cell.queue in waiting_queues or bank in taken:
                    waiting_queues.add(cell.queue)
                    continue
                taken.add(bank)
                self.commit_write(port, cell, write_edge)
                break
        self.written_at[write_edge] = taken
        self.written_at.pop(self.edge - 1, None)
        self.arbiter_start = (self.arbiter_start + 1) % PORTS

    def commit_write(self, port, cell, write_edge):
        cell.write_edge = write_edge
        self.at(write_edge - self.count_lead, self.raise_count, cell.queue)
        self.at(write_edge - BUS_BEFORE_WRITE, self.leave_write_queue,
                port, cell)
        self.at(write_edge, self.write_bank, cell)

    def raise_count(self, queue):
        self.count[queue] += 1
        if self.count[queue] >= self.count_limit:
            self.fail("overflow_errors", "queue %d count wraps" % queue)

    def leave_write_queue(self, port, cell):
        self.write_queue[port].remove(cell)
        self.occupancy[port] -= 1

    def write_bank(self, cell):
        bank = cell.slot // ENTRIES
        self.access_bank(bank, self.edge, "write %d" % cell.slot)
        if self.memory.get(cell.slot) is not None:
            self.fail("ownership_errors", "slot %d written while it holds "
                      "an unread cell" % cell.slot)
        self.memory[cell.slot] = cell
        if cell.read_early:
            self.release_slot(cell.slot, cell.queue)

    # ------------------------------------------------------------------------
    # Slot allocation (W2)
    # ------------------------------------------------------------------------

    def allocate(self):
        for port in range(PORTS):
            cell = self.stage_w1[port]
            if cell is None:
                continue
            slot, sequence = self.tail_table[cell.queue]
            first = self.hash_bank(cell.queue, sequence + 1)
            chosen = None
            for step in range(self.banks):
                bank = (first + step) % self.banks
                if self.token_cache[port][bank] is not None:
                    chosen = bank
                    break
            if chosen is None:
                self.fail("ownership_errors", "port %d has no token in W2" %
                          port)
                continue
            next_slot = chosen * ENTRIES + self.token_cache[port][chosen]
            self.at(self.edge, self.enter_write_queue, port, cell, slot,
                    sequence, next_slot)

    def enter_write_queue(self, port, cell, slot, sequence, next_slot):
        bank = next_slot // ENTRIES
        self.token_cache[port][bank] = None
        if self.slot_owner.get(next_slot) != "token":
            self.fail("ownership_errors", "slot %d allocated while owned by "
                      "%s" % (next_slot, self.slot_owner.get(next_slot)))
        self.slot_owner[next_slot] = cell.queue
        if self.slot_owner.get(slot) != cell.queue:
            self.fail("ownership_errors", "queue %d writes slot %d owned by "
                      "%s" % (cell.queue, slot, self.slot_owner.get(slot)))
        cell.slot = slot
        cell.sequence = sequence
        cell.next_slot = next_slot
        self.tail_table[cell.queue] = (next_slot, sequence + 1)
        self.shadow[cell.queue].append(cell)
        self.write_queue[port].append(cell)

    # ------------------------------------------------------------------------
    # Ingress (W0, W1)
    # ------------------------------------------------------------------------

    def accept(self, returned, measuring):
        for port in range(PORTS):
            storage = self.occupancy[port] < WRITE_QUEUE_DEPTH
            token = self.unpromised_tokens(port) - returned[port] >= 1
            ready = storage and token
            if measuring and self.offer[port] is not None:
                self.refused_storage += not storage
                self.refused_token += not token
            cell = None
            if ready and self.offer[port] is not None:
                queue = queue_number(port, self.offer[port])
                cell = Cell(queue)
                self.offer[port] = None
                self.accepted += 1
                if measuring:
                    self.accepted_window += 1
            self.at(self.edge, self.shift_ingress, port, cell)

    def shift_ingress(self, port, cell):
        self.stage_w1[port] = self.stage_w0[port]
        self.stage_w0[port] = cell
        if cell is not None:
            self.occupancy[port] += 1

    # ------------------------------------------------------------------------
    # Free lists and token caches
    # ------------------------------------------------------------------------

    def move_tokens(self):
        returned = [0] * PORTS
        for bank in range(self.banks):
            dry = self.bank_dry(bank)

            # refill one cache
            if self.token_fifo[bank]:
                for step in range(PORTS):
                    port = (self.refill_pointer[bank] + step) % PORTS
                    if self.token_cache[port][bank] is not None:
                        continue
                    if dry and self.port_idle(port):
                        continue
                    self.refill_pointer[bank] = (port + 1) % PORTS
                    self.at(self.edge, self.refill, port, bank)
                    break

            # An idle port gives back its token of a bank that has run dry.
            # Idle includes a low valid in this cycle, so no cell can be
            # accepted against the token that leaves.
            if dry and not self.token_fifo[bank]:
                for port in range(PORTS):
                    if self.token_cache[port][bank] is None or \
                            not self.port_idle(port):
                        continue
                    returned[port] += 1
                    self.at(self.edge, self.give_back, port, bank)
                    break

            # send from the free list under credit
            bitmap = self.free_bitmap[bank]
            if bitmap and self.token_credits[bank] > 0:
                entry = (bitmap & -bitmap).bit_length() - 1
                self.free_bitmap[bank] = bitmap & ~(1 << entry)
                self.token_credits[bank] -= 1
                self.tokens_in_flight[bank] += 1
                slot = bank * ENTRIES + entry
                if self.slot_owner.get(slot) is not None:
                    self.fail("ownership_errors", "free list sent slot %d "
                              "owned by %s" % (slot, self.slot_owner[slot]))
                self.slot_owner[slot] = "token"
                self.at(self.edge + TOKEN_LATENCY, self.arrive_token,
                        bank, entry)
        return returned

    def arrive_token(self, bank, entry):
        self.tokens_in_flight[bank] -= 1
        self.token_fifo[bank].append((entry, False))
        if len(self.token_fifo[bank]) > TOKEN_CREDITS + 1:
            self.fail("overflow_errors", "token FIFO %d overflows" % bank)

    def refill(self, port, bank):
        entry, was_returned = self.token_fifo[bank].popleft()
        self.token_cache[port][bank] = entry
        if not was_returned:
            self.at(self.edge + CREDIT_LATENCY, self.return_token_credit, bank)

    def return_token_credit(self, bank):
        self.token_credits[bank] += 1

    def give_back(self, port, bank):
        entry = self.token_cache[port][bank]
        self.token_cache[port][bank] = None
        self.token_fifo[bank].append((entry, True))

    # ------------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------------

    def cycle(self, offering, measuring):
        self.drive_ports(offering)
        ready = self.lane_ready()

        # Every decision reads the registers of the previous edge, so the
        # units are evaluated in an order that never sees this edge's update.
        self.depart(ready, measuring)
        self.pick()
        self.second_iteration()
        self.first_iteration()
        self.arbitrate_writes()
        self.allocate()
        returned = self.move_tokens()
        self.accept(returned, measuring)

        for function, arguments in self.events.pop(self.edge, []):
            function(*arguments)
        self.bank_access.clear()
        self.edge += 1

    def empty(self):
        return self.departed == self.accepted and \
            all(cell is None for cell in self.stage_w0 + self.stage_w1)

    def run(self, cycles, warmup, drain_limit):
        for _ in range(cycles):
            self.cycle(True, self.edge >= warmup)
        drained = 0
        while not self.empty() and drained < drain_limit:
            self.cycle(False, False)
            drained += 1
        return drained

    def check_drained(self):
        lost = self.accepted - self.departed
        if lost:
            self.fail("order_errors", "%d cells never left" % lost)
        owned = sum(1 for owner in self.slot_owner.values()
                    if isinstance(owner, int))
        if lost == 0 and owned != QUEUES:
            self.fail("ownership_errors", "%d slots owned after drain, "
                      "expected %d" % (owned, QUEUES))


# ----------------------------------------------------------------------------
# Directed case: read before write
# ----------------------------------------------------------------------------

def run_read_before_write(model):
    # Queue A (port 2) and queue B (port 1, destination 0) both have their
    # tail slot in the first bank of partition 1 and both drain on lane 0,
    # where B comes first in the pick order. B's only cell is written two
    # edges after A's.
    settle = 40
    for _ in range(settle):
        model.cycle(False, False)
    model.offer[2] = model.banks - model.banks_per_partition
    model.cycle(False, False)
    model.cycle(False, False)
    model.offer[1] = 0
    for _ in range(60):
        model.cycle(False, False)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Cycle-level reference model of Torrens-VOQ")
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count-edge", choices=["E-2", "E-4"], default="E-2")
    parser.add_argument("--load", type=float, default=1.0)
    parser.add_argument("--lane-ready", type=float, default=1.0)
    parser.add_argument("--hot-queue", action="store_true")
    parser.add_argument("--hash-seed", type=int, default=0)
    parser.add_argument("--scenario", choices=["random", "read-before-write"],
                        default="random")
    arguments = parser.parse_args()

    count_lead = int(arguments.count_edge[2:])
    model = Model(arguments.banks, count_lead, arguments.seed,
                  arguments.load, arguments.lane_ready, arguments.hot_queue,
                  arguments.hash_seed)

    warmup = min(2000, arguments.cycles // 5)
    window = arguments.cycles - warmup
    drained = 0
    if arguments.scenario == "read-before-write":
        run_read_before_write(model)
    else:
        drain_limit = 40 * (model.banks * ENTRIES) + 1000
        drained = model.run(arguments.cycles, warmup, drain_limit)
    model.check_drained()

    rows = [
        ("banks", model.banks),
        ("count_edge", arguments.count_edge),
        ("scenario", "hot-queue" if arguments.hot_queue
         else arguments.scenario),
        ("cycles", model.edge),
        ("drain_cycles", drained),
        ("cells_accepted", model.accepted),
        ("cells_departed", model.departed),
        ("peak_cells_held", model.peak_held),
    ]
    if arguments.scenario == "random" and window > 0:
        rows.append(("cells_per_port_cycle", "%.4f" %
                     (model.departed_window / (LANES * window))))
        rows.append(("accepted_per_port_cycle", "%.4f" %
                     (model.accepted_window / (PORTS * window))))
        rows.append(("refused_storage_per_port_cycle", "%.4f" %
                     (model.refused_storage / (PORTS * window))))
        rows.append(("refused_token_per_port_cycle", "%.4f" %
                     (model.refused_token / (PORTS * window))))
        if arguments.hot_queue:
            rows.append(("hot_queue_cells_per_cycle", "%.4f" %
                         (model.hot_departed_window / window)))
    rows.append(("bank_reads", model.reads))
    rows.append(("matches_started", model.matches_started))
    rows.append(("matches_without_read", model.matches_without_read))
    for name, value in model.errors.items():
        rows.append((name, value))

    for name, value in rows:
        print("%-32s %s" % (name, value))
    for text in model.examples:
        print("example  " + text)

    if arguments.scenario == "read-before-write":
        if model.errors["dr1_violations"]:
            print("note     the pick of the match reading at E-1 saw the "
                  "count of queue B, which rose at %s, and read B's slot "
                  "before the write at E" % arguments.count_edge)
        else:
            print("note     queue B's count rose at %s, too late for the "
                  "pick of the match reading at E-1, and no read reached "
                  "B's slot before its write" % arguments.count_edge)

    return 1 if any(model.errors.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
