import pytest

from model.block import Rules
from model.cell import GRANT, REQUEST, port_of
from model.entry import COUNT_MAX, Profile

from model_scenarios import assert_consistent, emitted_credits, pacing_records, sent_credits, stream_model

START = 200
HOLD = 600
CLEAR = 900
LAST_EMISSION = 3          # S5 of the last operation that reserved before the hold, from the write's cycle
FIRST_EMISSION = 4         # earliest S5 after the clearing write


def _spread_cells(first, count, spacing=1, credits=3):
    # Both ports, each pair of cells for opposite TX ports, a new destination every time
    dests = [dest for dest in range(2048) if port_of(dest) == 0][:count // 2 + 1]
    others = [dest for dest in range(2048) if port_of(dest) == 1][:count // 2 + 1]
    return [(first + i * spacing, i % 2, REQUEST if i % 3 else GRANT, (dests if i % 2 == 0 else others)[i // 2],
             credits) for i in range(count)]


def _held_model(hold=HOLD, clear=CLEAR, cells=None, profiles=None):
    model = stream_model(cells or _spread_cells(START, 1200), profiles)
    model.change_hold(hold, True)
    if clear is not None:
        model.change_hold(clear, False)
    return model


# STOP AND RESUME
def test_hold_stops_emission_after_operations_that_reserved():
    model = _held_model()
    model.drain()
    s5_cycles = [cycle for cycle, _ in model.emitted]
    assert HOLD + LAST_EMISSION in s5_cycles
    assert not [cycle for cycle in s5_cycles if HOLD + LAST_EMISSION < cycle < CLEAR + FIRST_EMISSION]
    assert CLEAR + FIRST_EMISSION in s5_cycles
    # Operations whose S1 falls in the hold go ahead without a slot
    held = [record for record in pacing_records(model) if HOLD <= record.operation.cycle + 1 < CLEAR]
    assert held and not any(record.operation.slot or record.outcome.cell for record in held)
    assert emitted_credits(model) == sent_credits(model)
    assert model.credits_waiting() == 0
    assert_consistent(model)


@pytest.mark.parametrize("shift", [-1, 1])
def test_hold_one_cycle_away_changes_the_cells(shift):
    exact = _held_model()
    exact.drain()
    moved = _held_model(HOLD + shift, CLEAR + shift)
    moved.drain()
    assert [cell.word for _, _, cell in exact.sent] != [cell.word for _, _, cell in moved.sent]


def test_hold_keeps_counts_refills_and_flags():
    # A destination on a ceiling of 8 collects 40 credits during the hold, and its bucket refills
    dest = 0x045
    profiles = {1: Profile(0x0400, 8)}
    cells = [(START + 10 * i, 0, REQUEST, dest, 4) for i in range(10)]
    model = _held_model(START, START + 400, cells, profiles)
    model.run(START + 399)
    assert model.entry(dest).req_count == 40
    assert model.pending(dest) or dest in model.in_flight
    assert pacing_records(model, dest)
    assert model.emitted == []
    model.drain()
    first = next(cell for _, cell in model.emitted)
    assert first.count == 8
    assert emitted_credits(model) == 40


def test_hold_counts_saturate_as_usual():
    dest = 0x101
    cells = [(START + 2 * i, i % 2, GRANT, dest, 255) for i in range(6)]
    model = _held_model(START, START + 300, cells)
    model.drain()
    assert model.counters["SATURATED"] == 2
    assert emitted_credits(model) == COUNT_MAX


# CFG RESET
def test_cfg_reset_clears_hold_and_registers():
    profiles = {index: Profile(0x0100, 2) for index in range(32)}
    model = _held_model(START + 100, None, _spread_cells(START, 400), profiles)
    model.change_source(START, 0x3A5)
    model.reset_registers(START + 500)
    model.drain()
    s5_cycles = [cycle for cycle, _ in model.emitted]
    assert not [cycle for cycle in s5_cycles if START + 100 + LAST_EMISSION < cycle < START + 500 + FIRST_EMISSION]
    after = [cell for cycle, cell in model.emitted if cycle >= START + 500 + 6]
    assert after and all(cell.source == 0 for cell in after)
    assert model.state.profiles[5] == Profile()
    assert emitted_credits(model) == sent_credits(model)


def test_hold_changes_must_come_in_order():
    model = stream_model(_spread_cells(START, 4))
    model.change_hold(START + 50, True)
    with pytest.raises(ValueError):
        model.change_hold(START + 40, False)


def test_hold_leaves_other_rules_alone():
    # Without a hold change the model runs as before
    cells = _spread_cells(START, 300)
    plain = stream_model(cells, rules=Rules())
    plain.drain()
    held = _held_model(START + 5000, START + 5001, cells)
    held.drain()
    assert [cell.word for _, _, cell in plain.sent] == [cell.word for _, _, cell in held.sent]
