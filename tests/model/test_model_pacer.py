import pytest

from model.block import CLEAR_CYCLES, QUEUE_DEPTH, REFRESH_INTERVAL, BlockModel, Rules
from model.cell import GRANT, REQUEST, port_of
from model.entry import ARRIVAL, FUSED, PACING, Entry, Profile

from model_scenarios import (assert_consistent, emissions_between, emitted_credits, pacing_records, sent_credits,
                           stream_model)

START = 200


# INTERLEAVED MAPPING AND FUSION
def test_arrival_fuses_with_or_without_bank_candidate():
    # Destination 64 is picked every seven cycles, and two arrivals to its bank fall between
    profiles = {1: Profile(0x1000, 2)}
    cells = [(START, 1, GRANT, 64, 50), (START + 20, 0, REQUEST, 16, 5), (START + 21, 0, REQUEST, 32, 5)]
    model = stream_model(cells, profiles)
    model.run(START + 20)
    assert model.candidate[0] is None
    model.step()
    assert model.candidate[0] == 64 // 16
    model.run(START + 30)
    reasons = {(record.operation.cycle, record.operation.dest): record.reason for record in model.records}
    assert reasons[(START + 20, 16)] == "fused"
    assert reasons[(START + 21, 32)] == "fused"
    assert reasons[(START + 22, 64)] == "pick"


def test_one_bank_traffic_still_emits():
    dests = [3 + 16 * k for k in range(16)]
    cells = [(START + i, 0, REQUEST, dests[i % 16], 2) for i in range(2000)]
    model = stream_model(cells)
    model.run(START + 2000)
    # The arrival's bank counts as a candidate, so every arrival fuses
    assert emissions_between(model, START + 100, START + 2000) == 1900
    assert all(record.operation.lane == FUSED for record in pacing_records(model) if record.reason != "refresh")
    model.drain()
    assert emitted_credits(model) == sent_credits(model) == 4000
    assert model.credits_waiting() == 0
    assert not any(model.flags)
    assert_consistent(model)


def test_single_destination_at_full_rate():
    cells = [(START + i, 0, REQUEST, 5, 1) for i in range(2000)]
    model = stream_model(cells)
    model.run(START + 2000)
    assert model.credits_waiting() <= 16
    model.drain()
    assert emitted_credits(model) == 2000
    assert_consistent(model)


# KEPT CANDIDATE
@pytest.mark.parametrize("kept", [True, False], ids=["kept", "searched_every_cycle"])
def test_flag_before_waiting_candidate_is_served_after_it(kept):
    # Banks 1 to 15 hold a backlog on a slow profile, so the round robin reaches bank 0 once in 16
    # cycles. Row 50 becomes bank 0's candidate, and row 1 is flagged while it waits.
    profiles = {2: Profile(0x0100, 1)}
    cells = [(START + i // 2, i % 2, REQUEST, 129 + i, 50) for i in range(15)]
    cells += [(START + 40, 0, REQUEST, 800, 5), (START + 42, 0, REQUEST, 16, 5)]
    model = stream_model(cells, profiles, Rules(kept_candidate=kept))
    model.run(START + 100)
    picks = [record.operation.dest for record in pacing_records(model) if record.operation.dest in (16, 800)]
    assert picks == ([800, 16] if kept else [16, 800])
    model.drain()
    assert emitted_credits(model) == sent_credits(model)
    assert_consistent(model)


# PER-DESTINATION EXCLUSION
def test_several_destinations_in_one_bank():
    # 32 destinations of bank 0, four tokens per pick, so each needs 25 picks
    profiles = {index: Profile(0x1000, 4) for index in range(8)}
    cells = [(START + k, 0, REQUEST, 16 * k, 100) for k in range(32)]
    model = stream_model(cells, profiles)
    model.drain()
    first, last = model.emitted[0][0], model.emitted[-1][0]
    assert len(model.emitted) == 800
    assert len(model.emitted) / (last - first + 1) > 0.95
    assert emitted_credits(model) == 3200
    assert_consistent(model)


# FLAG RULE
def _arrival_after_pick(distance, partial, rules=None):
    # The first cell fuses short of tokens, and its write-back sets the flag for a plain pick
    dest = 0x045
    profiles = {1: Profile(0x0400, 3) if partial else Profile(0x1000, 8)}
    probe = stream_model([(START, 0, REQUEST, dest, 10)], profiles, rules)
    probe.run(START + 20)
    pick = next(record.operation.cycle for record in pacing_records(probe, dest) if record.reason == "pick")
    model = stream_model([(START, 0, REQUEST, dest, 10), (pick + distance, 1, REQUEST, dest, 3)], profiles, rules)
    model.drain()
    return model, dest, pick


@pytest.mark.parametrize("partial", [False, True], ids=["full", "partial"])
@pytest.mark.parametrize("distance", range(7))
def test_flag_rule_arrival_after_pick(distance, partial):
    model, dest, pick = _arrival_after_pick(distance, partial)
    records = [record for record in model.records if record.operation.dest == dest]
    lanes = {(record.operation.cycle, record.operation.lane) for record in records}
    if distance == 0:
        assert (pick, FUSED) in lanes
    elif distance < 6:
        assert (pick, PACING) in lanes and (pick + distance, ARRIVAL) in lanes
    else:
        assert (pick, PACING) in lanes and (pick + distance, FUSED) in lanes
    if partial and distance == 2:
        # The arrival's write-back meets the next pick and finds the destination in flight
        assert (pick + 7, PACING) in lanes
    picked = next(record for record in records if record.operation.cycle == pick)
    assert picked.outcome.cell.count == (1 if partial else 2 + (3 if distance == 0 else 0))
    assert emitted_credits(model) == 13
    assert model.credits_waiting() == 0
    assert not model.pending(dest)
    assert_consistent(model)


def test_flag_rule_needs_arrival_write_back():
    model, dest, _ = _arrival_after_pick(3, False, Rules(arrival_write_back_set=False))
    assert model.entry(dest).req_count == 3
    assert not model.pending(dest)


# OUTPUT QUEUES
def test_full_queue_loses_no_credit():
    dests = [dest for dest in range(600) if port_of(dest) == 0][:40]
    cells = [(START + i, i % 2, GRANT, dests[i % 40], 3) for i in range(1500)]
    model = stream_model(cells)
    model.drain()
    assert model.queue_peak[(0, GRANT)] >= QUEUE_DEPTH - 4
    assert any(not record.operation.slot for record in pacing_records(model))
    assert emitted_credits(model) == sent_credits(model) == 4500
    assert model.counters["TX1_CELLS"] == 0
    assert model.credits_waiting() == 0
    assert_consistent(model)


def test_full_queue_holds_other_kind_of_its_port():
    # The request queue of TX0 stays nearly empty, yet requests wait while the grant queue is full
    dests = [dest for dest in range(600) if port_of(dest) == 0][:50]
    hot, quiet = dests[:40], dests[40:]
    cells = [(START + i, i % 2, GRANT, hot[i % 40], 3) for i in range(1500)]
    cells += [(START + 400 + 10 * i, 0, REQUEST, quiet[i % 10], 5) for i in range(50)]
    model = stream_model(cells)
    model.drain()
    assert model.queue_peak[(0, REQUEST)] <= 2
    held = [record for dest in quiet for record in pacing_records(model, dest) if not record.operation.slot]
    assert held and all(record.outcome.cell is None for record in held)
    assert emitted_credits(model) == sent_credits(model) == 4750
    assert_consistent(model)


# KINDS
def test_mixed_kinds_emit_separately():
    dest = 0x021
    profiles = {0: Profile(0x1000, 6)}
    cells = [(START + 3 * i, i % 2, REQUEST if i % 2 == 0 else GRANT, dest, 5 if i % 2 == 0 else 7)
             for i in range(100)]
    model = stream_model(cells, profiles)
    model.drain()
    sent = {REQUEST: 0, GRANT: 0}
    previous = Entry()
    for record in model.records:
        operation, outcome = record.operation, record.outcome
        if operation.lane != ARRIVAL and outcome.cell is not None:
            before = previous
            requests = before.req_count + operation.req_inc
            grants = before.grant_count + operation.grant_inc
            if requests and grants:
                assert outcome.cell.kind != before.last_kind
            else:
                assert outcome.cell.kind == (REQUEST if requests else GRANT)
            sent[outcome.cell.kind] += outcome.cell.count
        previous = outcome.entry
    assert sent == {REQUEST: 250, GRANT: 350}
    assert {cell.queue for _, cell in model.emitted} == {"request", "grant"}
    assert_consistent(model)


# BANK STEALING
def _starved_bank(rules=None, stream=(0,), cycles=1001):
    # Destination 64 shares bank 0 with the stream, and drains two tokens at a time
    profiles = {1: Profile(0x1000, 2)}
    cells = [(START, 1, GRANT, 64, 50)] + [(START + 1 + i, 0, REQUEST, stream[i % len(stream)], 1)
                                           for i in range(1000)]
    model = stream_model(cells, profiles, rules)
    model.run(START + cycles)
    return model


def test_starvation_stream_does_not_starve_bank():
    model = _starved_bank()
    assert model.entry(64).grant_count == 0
    steals = [record.operation.cycle for record in model.records if record.reason == "steal"]
    assert len(steals) == 24
    # Each write-back sets the flag at S5, the candidate follows two cycles later and waits 31 more
    first_candidate = START + 7
    assert steals[0] - first_candidate <= 32
    assert all(later - earlier <= 7 + 32 for earlier, later in zip(steals, steals[1:]))
    model.drain()
    assert emitted_credits(model) == 1050
    assert_consistent(model)


def test_starvation_without_stealing():
    model = _starved_bank(Rules(steal=False))
    assert model.entry(64).grant_count == 48


def test_steal_costs_a_read_only_before_another_destination():
    # A later cell for the held destination is added into it, so a one-destination stream loses nothing
    model = _starved_bank(cycles=1100)
    steals = [record for record in model.records if record.reason == "steal"]
    issued = [record.operation for record in model.records if record.operation.lane != PACING]
    assert len(steals) == 24
    assert len(issued) == 1001 - 24
    assert issued[-1].cycle == START + 1000
    assert model.credits_waiting() == 0
    assert_consistent(model)


def test_steal_waits_for_fifo_room():
    # With two destinations each steal costs a read, so the RX FIFO grows by one entry a steal, and
    # steals stop once it holds more than four entries
    model = _starved_bank(stream=(0, 32), cycles=1100)
    steals = [record for record in model.records if record.reason == "steal"]
    issued = [record.operation for record in model.records if record.operation.lane != PACING]
    assert len(steals) == 5
    assert len(issued) == 1001
    assert issued[-1].cycle == START + 1000 + 5
    assert model.entry(64).grant_count == 10
    model.drain()
    assert model.credits_waiting() == 0
    assert_consistent(model)


# REFRESH
def _idle_destination(rules):
    dest = 0x045
    model = stream_model([(5000, 0, REQUEST, dest, 1)], {1: Profile(0x0001, 255)}, rules)
    model.drain()
    last_service = pacing_records(model, dest)[-1].operation.cycle
    wake = last_service + (1 << 23) + 10000
    model.add_cell(wake, 0, REQUEST, dest, 200)
    model.run(wake + 20)
    return next(record for record in pacing_records(model, dest) if record.operation.cycle >= wake)


def test_refresh_keeps_idle_destination_correct():
    # At 1/4096 token per cycle the idle time fills the bucket to its ceiling of 255
    record = _idle_destination(Rules())
    assert record.outcome.cell.count == 200


def test_refresh_left_out_elapsed_time_wraps():
    record = _idle_destination(Rules(refresh=False))
    assert record.outcome.cell.count == 2


def test_refresh_visits_every_destination():
    model = BlockModel()
    model.run(REFRESH_INTERVAL * (model.destinations + 1))
    refreshed = {record.operation.dest for record in model.records if record.reason == "refresh"}
    assert refreshed == set(range(model.destinations))


def test_refresh_is_forced_after_waiting():
    # The first refresh falls due 2,048 cycles after core_ready and is forced 2,047 cycles later
    dests = list(range(256, 320))
    cells = [(START + i, i % 2, REQUEST, dests[(7 * i) % 64], 1) for i in range(4400)]
    model = stream_model(cells, {index: Profile(0x0100, 255) for index in range(32)})
    model.run(CLEAR_CYCLES + 2 * REFRESH_INTERVAL + 10)
    refreshes = [record.operation.cycle for record in model.records if record.reason == "refresh"]
    assert refreshes == [CLEAR_CYCLES + 2 * REFRESH_INTERVAL - 1]


def test_refresh_forced_in_arrival_bank():
    # Every cell goes to bank 0, so the refresh of destination 0 can only be forced
    dests = [16 * k for k in range(1, 16)]
    cells = [(START + i, 0, REQUEST, dests[i % 15], 1) for i in range(4200)]
    model = stream_model(cells)
    model.run(CLEAR_CYCLES + 2 * REFRESH_INTERVAL + 10)
    forced = CLEAR_CYCLES + 2 * REFRESH_INTERVAL - 1
    refreshes = [record for record in model.records if record.reason == "refresh"]
    assert [(record.operation.cycle, record.operation.dest) for record in refreshes] == [(forced, 0)]
    assert model.refreshes == [(forced, 0, "forced in the arrival's bank")]
    assert [record.operation.lane for record in model.records if record.operation.cycle == forced] == [PACING]
    model.drain()
    assert emitted_credits(model) == 4200
    assert_consistent(model)


def test_forced_refresh_in_arrival_bank_waits_for_fifo_room():
    # Both ports send to bank 0 for 20 cycles, so the FIFOs fill, and the stream that follows keeps
    # them full until it ends. The refresh of destination 0 waits until they hold four entries or fewer.
    # The next refresh fell due meanwhile and is kept, so it follows at once, outside the stream's bank.
    dests = [16 * k for k in range(1, 16)]
    forced = CLEAR_CYCLES + 2 * REFRESH_INTERVAL - 1
    cells = [(START + i, 0, REQUEST, dests[i % 15], 1) for i in range(forced - 100 - START)]
    cells += [(forced - 100 + i // 2, i % 2, REQUEST, dests[i % 15], 1) for i in range(40)]
    cells += [(forced - 80 + i, 0, REQUEST, dests[i % 15], 1) for i in range(200)]
    model = stream_model(cells)
    model.run(forced + 1)
    assert max(model.fifo_level(port, forced) for port in (0, 1)) > 4
    assert not model.refreshes
    model.run(forced + 400)
    (cycle, dest, how), (next_cycle, next_dest, next_how) = model.refreshes
    assert dest == 0 and how == "held for FIFO room" and cycle > forced
    assert all(model.fifo_level(port, cycle) <= 4 for port in (0, 1))
    assert next_dest == 1 and next_how == "idle" and next_cycle - cycle < 16
    model.drain()
    assert emitted_credits(model) == len(cells)
    assert_consistent(model)


def _bank_stream_with_idles(rules=None, cycles=3 * REFRESH_INTERVAL):
    # Both ports stream to rows 8 to 127 of bank 0, one cell every two cycles each, with one idle in
    # every 1,024 forwarded cycles. Destination 80 (row 5) holds 255 credits at one token a service,
    # so the bank always has a starved candidate. Row 0 gets no arrivals, so its refresh needs FIFO room.
    rows = [8 + (37 * i) % 120 for i in range(120)]
    cells = [(START + 10, 0, GRANT, 80, 255)]
    for port in (0, 1):
        slots = [slot for slot in range(cycles // 2) if (slot + 512 * port) % 1024 != 1023]
        cells += [(START + 20 + 2 * slot + port, port, REQUEST, 16 * rows[(slot + 60 * port) % 120], 1)
                  for slot in slots]
    model = stream_model(cells, {1: Profile(0x0400, 1)}, rules)
    model.run(START + 20 + cycles)
    return model


def test_forced_refresh_goes_ahead_of_steals():
    # The refresh of destination 0 is forced 2,047 cycles after it fell due and takes the first FIFO room
    model = _bank_stream_with_idles()
    forced = CLEAR_CYCLES + 2 * REFRESH_INTERVAL - 1
    served = {dest: cycle for cycle, dest, _ in model.refreshes}
    assert forced < served[0] <= forced + 2 * 1024 + 64
    assert [dest for _, dest, _ in model.refreshes] == list(range(len(model.refreshes)))
    assert len(model.refreshes) >= 2
    assert any(record.reason == "steal" for record in model.records)


def test_forced_refresh_behind_steals_waits():
    # With steals first, FIFO room goes to the starved candidate and the walk waits at row 0
    model = _bank_stream_with_idles(Rules(refresh_ahead_of_steal=False))
    forced = CLEAR_CYCLES + 2 * REFRESH_INTERVAL - 1
    served = {dest: cycle for cycle, dest, _ in model.refreshes}
    assert served.get(0, model.cycle) > forced + 2 * 1024 + 64
    assert sum(record.reason == "steal" for record in model.records) >= 4


# REFILL PRECISION
EIGHT_FOUR = pytest.param(4, id="8.4", marks=pytest.mark.xfail(strict=True, raises=AssertionError,
                                                                reason="the 8.4 bucket drops the fraction of "
                                                                       "every refill"))


@pytest.mark.parametrize("fraction_bits", [pytest.param(12, id="8.12"), EIGHT_FOUR])
@pytest.mark.parametrize("rate", [0x0024, 0x0030], ids=["0x0024", "0x0030"])
def test_backlogged_destination_drains_at_its_rate(rate, fraction_bits):
    # A ceiling of 0 keeps the bucket empty while the backlogged destination settles into a pick every 7 cycles
    dest = 0x045
    rules = Rules(refresh=False, refill_fraction_bits=fraction_bits)
    model = stream_model([(START, 0, REQUEST, dest, 250)], {1: Profile(rate, 0)}, rules)
    model.run(2000)
    assert pacing_records(model, dest) and emitted_credits(model) == 0

    model.state.profiles[1] = Profile(rate, 255)
    model.run(22000)
    due = 20000 * rate / 4096
    assert due - 1 <= emitted_credits(model) <= due
