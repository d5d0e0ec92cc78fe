from collections import Counter, defaultdict, deque
from dataclasses import dataclass

from .cell import GRANT, KIND_NAMES, REQUEST, port_of
from .entry import (ARRIVAL, COUNT_MAX, FRACTION_BITS, FUSED, NUM_PROFILES, PACING, EntryState, Operation, Outcome,
                    Profile)

ROWS = 128
FORWARD_STAGE = 4
WRITE_STAGE = 5
QUEUE_DEPTH = 64
STEAL_LIMIT = 31
FIFO_ROOM = 4              # entries an RX FIFO may hold for a steal to be taken
REFRESH_INTERVAL = 2048
CLEAR_CYCLES = 128
TX_CYCLE = 2               # core cycles per forwarded cycle


@dataclass
class Rules:
    refresh: bool = True
    steal: bool = True
    arrival_write_back_set: bool = True
    refill_fraction_bits: int = FRACTION_BITS
    kept_candidate: bool = True
    fused_arrival_sets_flag: bool = False
    refresh_ahead_of_steal: bool = True
    late_refresh_kept: bool = True
    tx_phase: int = 0      # parity of the core cycles in which the TX ports take a cell


@dataclass
class InputCell:
    cycle: int
    port: int
    kind: int
    dest: int
    count: int
    dropped: str = None    # counter of a cell that the merge stage reads and drops


@dataclass
class Arrival:
    dest: int
    req_inc: int
    grant_inc: int


@dataclass
class Record:
    operation: Operation
    outcome: Outcome
    reason: str            # arrival, pick, fused, forced (fusion), steal or refresh


def find_first(bits, start):
    if not bits:
        return None
    upper = bits >> start
    if upper:
        return start + (upper & -upper).bit_length() - 1
    return (bits & -bits).bit_length() - 1


class BlockModel:
    def __init__(self, profiles=None, src_id=0, num_banks=16, rules=None, start=CLEAR_CYCLES):
        self.num_banks = num_banks
        self.rules = rules or Rules()
        self.state = EntryState(profiles, src_id, self.rules.refill_fraction_bits)
        self.cycle = start
        self.ready_cycle = start                 # core_ready rises here, and the refresh timer with it

        # RX FIFOS AND MERGE REGISTER
        self.inputs = (deque(), deque())
        self.merge_next = 0
        self.waiting = None

        # PACER
        # flags holds the register as the search sees it in the current cycle. Sets and clears
        # are collected during the cycle and land at its end.
        self.flags = [0] * num_banks
        self.flag_sets = []
        self.flag_clears = []
        self.candidate = [None] * num_banks      # row offered in the current cycle
        self.row_pointer = [0] * num_banks
        self.bank_pointer = 0
        self.starvation = [0] * num_banks
        self.in_flight = {}                      # dest -> S0 cycle of its pacing operation
        self.picked_before = None                # dest picked in the previous cycle
        self.refresh_dest = 0
        self.refresh_dues = deque()              # due cycles of the refreshes not yet served, oldest first
        self.refreshes = []                      # (cycle, dest, how the refresh was served)
        self.refresh_waiting = None              # cycle since which a forced refresh waits for FIFO room
        self.changes = []                        # (cycle, what, profile index, value), in cycle order
        self.hold = False                        # CTRL.EMIT_HOLD as the slot reservation sees it
        self.hold_changes = deque()              # (cycle, value), in cycle order

        # OUTPUT QUEUES AND TX
        self.queues = {(port, kind): deque() for port in (0, 1) for kind in (REQUEST, GRANT)}
        self.committed = {key: 0 for key in self.queues}    # stored and reserved, as a register
        self.queue_peak = {key: 0 for key in self.queues}
        self.tx_last = [GRANT, GRANT]
        self.starting = {}                       # S1 cycle -> pick waiting for its slot check

        self.events = defaultdict(list)
        self.records = []
        self.emitted = []                        # (S5 cycle, cell)
        self.sent = []                           # (cycle, port, cell)
        self.counters = Counter()

    # INPUT
    def add_cell(self, cycle, port, kind, dest, count):
        self._append(port, InputCell(cycle, port, kind, dest, count))
        if kind not in (REQUEST, GRANT) or not 1 <= count <= 255 or not 0 <= dest < 1 << 12:
            self.inputs[port].pop()
            raise ValueError(f"cell at cycle {cycle} is malformed")

    def add_dropped(self, cycle, port, counter):
        # A CRC error or a malformed cell still takes the merge stage's read in its cycle
        self._append(port, InputCell(cycle, port, None, None, 0, counter))

    def _append(self, port, cell):
        fifo = self.inputs[port]
        if cell.cycle < self.cycle or (fifo and cell.cycle < fifo[-1].cycle):
            raise ValueError(f"cell at cycle {cell.cycle} is out of order on rx{port}")
        fifo.append(cell)

    def change_profile(self, cycle, index, profile):
        self._change(cycle, "profile", index, profile)

    def change_source(self, cycle, source):
        self._change(cycle, "source", None, source)

    def change_hold(self, cycle, value):
        if self.hold_changes and cycle < self.hold_changes[-1][0]:
            raise ValueError(f"hold change at cycle {cycle} is out of order")
        self.hold_changes.append((cycle, bool(value)))

    def reset_registers(self, cycle, hold_cycle=None):
        # The cfg reset returns SRC_ID, the profiles and the hold to their reset values, and the
        # core runs on
        self.change_source(cycle, 0)
        for index in range(NUM_PROFILES):
            self.change_profile(cycle, index, Profile())
        self.change_hold(cycle if hold_cycle is None else hold_cycle, False)

    def _change(self, cycle, what, index, value):
        if self.changes and cycle < self.changes[-1][0]:
            raise ValueError(f"register change at cycle {cycle} is out of order")
        self.changes.append((cycle, what, index, value))

    @property
    def destinations(self):
        return self.num_banks * ROWS

    def bank_of(self, dest):
        return dest % self.num_banks

    def entry(self, dest):
        return self.state[dest]

    def pending(self, dest):
        return bool(self.flags[dest % self.num_banks] >> (dest // self.num_banks) & 1)

    # MERGE
    def _next_fifo(self, cycle):
        ready = [port for port in (0, 1) if self.inputs[port] and self.inputs[port][0].cycle <= cycle]
        if not ready:
            return None
        return self.merge_next if len(ready) == 2 else ready[0]

    def _read_fifo(self, cycle):
        port = self._next_fifo(cycle)
        if port is None:
            return None
        self.merge_next = 1 - port
        cell = self.inputs[port].popleft()
        if cell.dropped:
            self.counters[cell.dropped] += 1
            return None
        if cell.dest >= self.destinations:
            self.counters["RANGE_DROP"] += 1
            return None
        self.counters[f"RX{port}_CELLS"] += 1
        return cell

    def _combine(self, cycle):
        port = self._next_fifo(cycle)
        if port is None:
            return
        cell = self.inputs[port][0]
        if not cell.dropped and cell.dest < self.destinations and cell.dest != self.waiting.dest:
            return
        cell = self._read_fifo(cycle)
        if cell is None:
            return
        total_req = self.waiting.req_inc + (cell.count if cell.kind == REQUEST else 0)
        total_grant = self.waiting.grant_inc + (cell.count if cell.kind == GRANT else 0)
        if max(total_req, total_grant) > COUNT_MAX:
            self.counters["SATURATED"] += 1
        self.waiting = Arrival(self.waiting.dest, min(total_req, COUNT_MAX), min(total_grant, COUNT_MAX))

    def fifo_level(self, port, cycle):
        # Entries that the merge stage could read in this cycle, for an S0 in the next
        return sum(1 for cell in self.inputs[port] if cell.cycle <= cycle + 1)

    def _fifo_room(self, cycle):
        return all(self.fifo_level(port, cycle) <= FIFO_ROOM for port in (0, 1))

    # PACER
    def _valid_candidate(self, bank):
        row = self.candidate[bank]
        if row is None:
            return None
        if not self.flags[bank] >> row & 1:
            raise AssertionError(f"cycle {self.cycle}: bank {bank} offers row {row} without its flag")
        return row * self.num_banks + bank

    def _choose(self, cycle, arrival, arrival_bank, candidates, forced):
        # Priority: a forced fusion, a forced refresh, a steal, the round robin, an idle refresh
        starved = None
        if arrival is not None and self.rules.steal:
            candidate = candidates[arrival_bank]
            if candidate is not None and self.starvation[arrival_bank] >= STEAL_LIMIT:
                if candidate == arrival.dest:
                    return candidate, "forced", False
                starved = candidate
                if not self.rules.refresh_ahead_of_steal and self._fifo_room(cycle):
                    return starved, "steal", True

        if forced:
            dest = self.refresh_dest
            in_arrival_bank = arrival is not None and self.bank_of(dest) == arrival_bank
            if not in_arrival_bank or self._fifo_room(cycle):
                how = ("held for FIFO room" if self.refresh_waiting is not None
                       else "forced in the arrival's bank" if in_arrival_bank else "forced")
                self.refreshes.append((cycle, dest, how))
                self.refresh_waiting = None
                return dest, "refresh", in_arrival_bank
            if self.refresh_waiting is None:
                self.refresh_waiting = cycle

        if starved is not None and self._fifo_room(cycle):
            return starved, "steal", True

        # The arrival's bank has a candidate whenever the arrival's destination is not in flight
        for offset in range(self.num_banks):
            bank = (self.bank_pointer + offset) % self.num_banks
            if bank == arrival_bank:
                if arrival.dest not in self.in_flight:
                    return arrival.dest, "fused", False
                continue
            candidate = candidates[bank]
            if candidate is not None:
                return candidate, "pick", False

        if self.refresh_dues:
            dest = self.refresh_dest
            if arrival is None or self.bank_of(dest) != arrival_bank:
                self.refreshes.append((cycle, dest, "idle"))
                return dest, "refresh", False
        return None, None, False

    def _refresh_served(self):
        self.refresh_dest = (self.refresh_dest + 1) % self.destinations
        self.refresh_dues.popleft()

    def _registers_at(self, cycle):
        # A register written at the edge that starts cycle W is seen in W and later. A profile reaches
        # every operation whose S2 is in W or later, and SRC_ID every one whose S5 is, where the cell
        # is written. Each kind keeps its own order, and one kind never waits for another.
        kept = []
        for change in self.changes:
            when, what, index, value = change
            if kept and any(held[1] == what for held in kept) or when > cycle + (2 if what == "profile" else 5):
                kept.append(change)
            elif what == "profile":
                self.state.profiles[index] = value
            else:
                self.state.src_id = value
        self.changes = kept

    def _hold_at(self, cycle):
        # The slot reservation at S1 sees the hold from the cycle that the write's edge starts
        while self.hold_changes and self.hold_changes[0][0] <= cycle:
            self.hold = self.hold_changes.popleft()[1]
        return self.hold

    def _start_pacing(self, cycle, dest, reason, arrival):
        bank, row = self.bank_of(dest), dest // self.num_banks
        self.flag_clears.append(dest)
        self.in_flight[dest] = cycle
        if reason in ("pick", "fused"):
            self.bank_pointer = (bank + 1) % self.num_banks
        if reason == "refresh":
            self._refresh_served()
        self.starting[cycle + 1] = (cycle, dest, reason, arrival)

    def _reserve(self, cycle):
        # S1 of the pick of the previous cycle: both queues of its port must have a free slot
        if cycle not in self.starting:
            return
        start, dest, reason, arrival = self.starting.pop(cycle)
        port = port_of(dest)
        keys = [(port, REQUEST), (port, GRANT)]
        slot = all(self.committed[key] < QUEUE_DEPTH for key in keys) and not self._hold_at(cycle)
        if slot:
            for key in keys:
                self.reserve_next[key] += 1
        increments = (arrival.req_inc, arrival.grant_inc) if arrival else (0, 0)
        self._registers_at(start)
        operation = Operation(start, FUSED if arrival else PACING, dest, *increments, slot)
        outcome = self.state.apply(operation)
        self.records.append(Record(operation, outcome, reason))
        if outcome.saturated:
            self.counters["SATURATED"] += 1
        self.events[start + WRITE_STAGE].append(("write", PACING, dest, not outcome.entry.empty, port, slot,
                                                 outcome.cell))

    def _start_arrival(self, cycle, arrival):
        operation = Operation(cycle, ARRIVAL, arrival.dest, arrival.req_inc, arrival.grant_inc)
        outcome = self.state.apply(operation)
        self.records.append(Record(operation, outcome, "arrival"))
        if outcome.saturated:
            self.counters["SATURATED"] += 1
        if arrival.dest not in self.in_flight:
            self.flag_sets.append(arrival.dest)
        self.events[cycle + WRITE_STAGE].append(("write", ARRIVAL, arrival.dest, not outcome.entry.empty))

    # CYCLE
    def step(self):
        cycle = self.cycle
        events = self.events.pop(cycle, ())
        self.reserve_next = Counter()
        self.release_next = Counter()

        # SLOT CHECK AT S1
        # It goes ahead of this cycle's pick, so that the operations keep the order of their S0 cycles
        self._reserve(cycle)

        # MERGE REGISTER
        if self.waiting is None:
            cell = self._read_fifo(cycle)
            if cell is not None:
                self.waiting = Arrival(cell.dest,
                                       cell.count if cell.kind == REQUEST else 0,
                                       cell.count if cell.kind == GRANT else 0)
        arrival = self.waiting
        arrival_bank = self.bank_of(arrival.dest) if arrival else None

        # REFRESH
        since_ready = cycle - self.ready_cycle
        # A due that falls while the last one still waits is kept, so the walk loses no slot
        if self.rules.refresh and since_ready > 0 and since_ready % REFRESH_INTERVAL == 0:
            if len(self.refresh_dues) < (3 if self.rules.late_refresh_kept else 1):
                self.refresh_dues.append(cycle)
        if self.refresh_dues and self.refresh_dest in self.in_flight:
            self.refreshes.append((cycle, self.refresh_dest, "in flight"))
            self.refresh_waiting = None
            self._refresh_served()
        forced = bool(self.refresh_dues) and (len(self.refresh_dues) > 1
                                              or cycle - self.refresh_dues[0] >= REFRESH_INTERVAL - 1)

        # BANK CHOICE
        self.in_flight_before = set(self.in_flight)
        candidates = [self._valid_candidate(bank) for bank in range(self.num_banks)]
        dest, reason, hold = self._choose(cycle, arrival, arrival_bank, candidates, forced)
        picked = None
        if dest is not None:
            if dest in self.in_flight:
                raise AssertionError(f"cycle {cycle}: destination {dest} picked while in flight")
            picked = dest
            fused = reason in ("fused", "forced")
            self._start_pacing(cycle, dest, reason, arrival if fused else None)
            if fused:
                if self.rules.fused_arrival_sets_flag and dest not in self.in_flight_before:
                    self.flag_sets.append(dest)
                self.waiting = None

        # ARRIVAL LANE
        if arrival is not None and reason not in ("fused", "forced") and not hold:
            self._start_arrival(cycle, arrival)
            self.waiting = None

        # POINTERS AND STARVATION
        taken = [candidate is not None and candidate == picked for candidate in candidates]
        for bank, candidate in enumerate(candidates):
            if taken[bank]:
                self.row_pointer[bank] = (candidate // self.num_banks + 1) % ROWS
                self.starvation[bank] = 0
        if arrival is not None and not hold:
            if candidates[arrival_bank] is not None and not taken[arrival_bank]:
                self.starvation[arrival_bank] = min(self.starvation[arrival_bank] + 1, STEAL_LIMIT)

        # S5
        # Write-backs follow the bank choice, so a destination is still in flight in its S5 cycle
        for event in events:
            self._write_back(cycle, *event[1:])

        # HELD ARRIVAL
        if hold:
            self._combine(cycle + 1)

        # TX PORTS
        if cycle % TX_CYCLE == self.rules.tx_phase:
            for port in (0, 1):
                self._transmit(cycle, port)

        # CANDIDATES OF THE NEXT CYCLE
        for bank in range(self.num_banks):
            if self.rules.kept_candidate and candidates[bank] is not None and not taken[bank]:
                continue
            self.candidate[bank] = self._search(bank, picked)

        # REGISTERS
        for dest in self.flag_sets:
            self.flags[self.bank_of(dest)] |= 1 << (dest // self.num_banks)
        if self.picked_before is not None:
            self.flags[self.bank_of(self.picked_before)] &= ~(1 << (self.picked_before // self.num_banks))
        self.flag_sets = []
        self.picked_before = picked
        for key in self.queues:
            self.committed[key] += self.reserve_next[key] - self.release_next[key]
        self.cycle += 1

    def _search(self, bank, picked):
        # The flags still show the rows picked in this cycle and the one before, so such a row is not offered
        row = find_first(self.flags[bank], self.row_pointer[bank])
        if row is None:
            return None
        dest = row * self.num_banks + bank
        if dest in (picked, self.picked_before):
            return None
        return row

    def _write_back(self, cycle, lane, dest, counts, port=None, slot=False, cell=None):
        # A pacing write-back ends its own flight and may set the flag in the same cycle
        if lane == PACING:
            del self.in_flight[dest]
            if counts:
                self.flag_sets.append(dest)
            self._emit(cycle, port, slot, cell)
        elif counts and dest not in self.in_flight and self.rules.arrival_write_back_set:
            self.flag_sets.append(dest)

    def _emit(self, cycle, port, slot, cell):
        # At S5 the slot of the emitted kind is filled and the other is released
        if slot:
            for kind in (REQUEST, GRANT):
                if cell is None or cell.kind != kind:
                    self.release_next[(port, kind)] += 1
        if cell is None:
            return
        key = (port, cell.kind)
        queue = self.queues[key]
        if len(queue) >= QUEUE_DEPTH:
            raise AssertionError(f"cycle {cycle}: {KIND_NAMES[cell.kind]} queue of TX{port} overflows")
        queue.append((cycle + 1, cell))
        self.queue_peak[key] = max(self.queue_peak[key], len(queue))
        self.emitted.append((cycle, cell))
        self.counters["EMITTED"] += 1

    def _transmit(self, cycle, port):
        ready = [kind for kind in (REQUEST, GRANT)
                 if self.queues[(port, kind)] and self.queues[(port, kind)][0][0] <= cycle]
        if not ready:
            return
        kind = ready[0] if len(ready) == 1 else 1 - self.tx_last[port]
        self.tx_last[port] = kind
        _, cell = self.queues[(port, kind)].popleft()
        self.release_next[(port, kind)] += 1
        self.sent.append((cycle, port, cell))
        self.counters[f"TX{port}_CELLS"] += 1

    # RUNNING
    def _quiet(self):
        return (self.waiting is None and not self.in_flight and not self.events and not self.starting
                and not any(self.flags) and not self.flag_sets and self.picked_before is None
                and all(candidate is None for candidate in self.candidate)
                and not any(self.queues.values()) and not self.refresh_dues)

    def _next_input(self):
        cycles = [fifo[0].cycle for fifo in self.inputs if fifo]
        return min(cycles) if cycles else None

    def _skip_target(self, until):
        target = until
        next_input = self._next_input()
        if next_input is not None:
            target = min(target, next_input)
        if self.rules.refresh:
            since_ready = max(self.cycle - self.ready_cycle, 1)
            target = min(target, self.ready_cycle + -(-since_ready // REFRESH_INTERVAL) * REFRESH_INTERVAL)
        return max(target, self.cycle)

    def run(self, until):
        while self.cycle < until:
            if self._quiet():
                target = self._skip_target(until)
                if target > self.cycle:
                    self.cycle = target
                    continue
            self.step()

    def drain(self, limit=1_000_000):
        end = self.cycle + limit
        while not (self._quiet() and self._next_input() is None):
            if self.cycle >= end:
                raise RuntimeError(f"not drained after {limit} cycles")
            target = self._skip_target(end) if self._quiet() else self.cycle
            if target > self.cycle:
                self.cycle = target
            else:
                self.step()
        return self.cycle

    # RESULTS
    def operations(self):
        return [(record.operation, record.outcome) for record in sorted(self.records,
                                                                        key=lambda record: record.operation.cycle)]

    def credits_waiting(self):
        return sum(entry.req_count + entry.grant_count for entry in self.state.entries.values())
