import pytest

from model.cgn import (
    Engine, ring_can_issue, counter_offset, OFFSET, REGISTERS,
    TCP, UDP, PASS, NO_MAPPING, NOT_OURS, PARITY_ERROR,
    MAPPED, HAIRPIN_PASS, HAIRPIN_DROP, NOT_MAPPED,
    REASON_RANGE, REASON_PROTOCOL, REASON_EXHAUSTED,
    RECORD_ALLOCATE, RECORD_RELEASE, RECORD_PARITY_DROP, RECORD_CLEAR,
    forward_map, reverse_map, parity32, entry_index,
    pack_inbound, unpack_inbound, unpack_verdict, pack_outbound, unpack_outbound, unpack_result,
    pack_slot, pack_event, unpack_event, pack_record, pack_time_record, unpack_record,
    pack_beat, unpack_beat,
)

INSIDE_BASE = 0x64400000     # 100.64.0.0
PUBLIC_BASE = 0xC6336400     # 198.51.100.0
PORT_BASE = 1024
ENABLE = 1
LOG_ENABLE = 2


def configured(share_shift=0, log=True):
    engine = Engine()
    for name, value in (("INSIDE_BASE", INSIDE_BASE), ("PUBLIC_BASE", PUBLIC_BASE),
                        ("PORT_BASE", PORT_BASE), ("SHARE_SHIFT", share_shift)):
        assert engine.write_register(OFFSET[name], value) == "OKAY"
    assert engine.write_register(OFFSET["CONTROL"], ENABLE) == "OKAY"
    if log:
        assert engine.write_register(OFFSET["CONTROL"], ENABLE | LOG_ENABLE) == "OKAY"
    return engine


def send(engine, n, inside_port, protocol=UDP, destination=(0, 0), tag=0x5A5A):
    request = pack_outbound(tag, protocol, (INSIDE_BASE + n) & 0xFFFFFFFF, inside_port, *destination)
    result = unpack_result(engine.outbound(request))
    assert result["tag"] == tag
    return result


def check(engine, address, port, protocol=UDP, tag=0xA5A5):
    verdict = unpack_verdict(engine.inbound(pack_inbound(tag, protocol, address, port)))
    assert verdict["tag"] == tag
    return verdict


# FORMULA

@pytest.mark.parametrize("share_shift, public_address, first_port", [
    (0, PUBLIC_BASE + 45, 1024),
    (3, PUBLIC_BASE + 5, 1024 + 64 * 5),
    (8, PUBLIC_BASE, 1024 + 64 * 45),
])
def test_formula_worked_examples(share_shift, public_address, first_port):
    formula = dict(public_base=PUBLIC_BASE, port_base=PORT_BASE, share_shift=share_shift)
    assert forward_map(45, **formula) == (public_address, first_port)
    assert reverse_map(public_address, first_port + 17, **formula) == (45, 17)

    for n in range(256):
        address, port = forward_map(n, **formula)
        for offset in (0, 63):
            assert reverse_map(address, port + offset, **formula) == (n, offset)

    # edges of the public range
    assert reverse_map(PUBLIC_BASE + (256 >> share_shift), PORT_BASE, **formula) is None
    assert reverse_map(PUBLIC_BASE, PORT_BASE + (64 << share_shift), **formula) is None
    assert reverse_map(PUBLIC_BASE, PORT_BASE - 1, **formula) is None
    assert reverse_map(PUBLIC_BASE - 1, PORT_BASE, **formula) is None

    engine = configured(share_shift)
    assert engine.forward_map(45) == (public_address, first_port)
    result = send(engine, 45, 33000)
    assert (result["status"], result["public_address"], result["public_port"]) == (MAPPED, public_address, first_port)
    verdict = check(engine, public_address, first_port)
    assert (verdict["status"], verdict["inside_address"], verdict["inside_port"]) == (PASS, INSIDE_BASE + 45, 33000)


def test_not_ours_and_source_range():
    engine = configured(3)
    assert check(engine, PUBLIC_BASE + 32, PORT_BASE)["status"] == NOT_OURS
    assert check(engine, PUBLIC_BASE, PORT_BASE, protocol=1)["status"] == NOT_OURS
    assert check(engine, PUBLIC_BASE, PORT_BASE)["status"] == NO_MAPPING

    result = send(engine, 256, 1000)
    assert (result["status"], result["public_address"], result["public_port"]) == (NOT_MAPPED, 0, REASON_RANGE)
    result = send(engine, -1, 1000)
    assert (result["status"], result["public_port"]) == (NOT_MAPPED, REASON_RANGE)
    result = send(engine, 0, 1000, protocol=47)
    assert (result["status"], result["public_address"], result["public_port"]) == (NOT_MAPPED, 0, REASON_PROTOCOL)
    assert engine.events == []


# ALLOCATION

def test_allocation_order_and_exhaustion():
    engine = configured()
    n, bank, local = 6, 2, 1
    _, first_port = engine.forward_map(n)
    for offset in range(64):
        result = send(engine, n, 20000 + offset)
        assert (result["status"], result["public_port"]) == (MAPPED, first_port + offset)
        assert engine.slot(bank, entry_index(local, 1, offset)) == pack_slot(20000 + offset)
    assert engine.bitmap_row(bank, local, 1) == 0
    assert engine.bitmap_row(bank, local, 0) == (1 << 64) - 1
    assert [event for _, event in engine.events] == [
        pack_event(RECORD_ALLOCATE, local, 1, offset, 20000 + offset) for offset in range(64)]
    assert {bank_of for bank_of, _ in engine.events} == {bank}

    # 65th request writes and logs nothing
    slots = list(engine.slots[bank])
    records = engine.records()
    result = send(engine, n, 30000)
    assert (result["status"], result["public_address"], result["public_port"]) == (NOT_MAPPED, 0, REASON_EXHAUSTED)
    assert engine.slots[bank] == slots
    assert engine.records() == records
    assert len(engine.events) == 64
    assert engine.counters[bank] == [64, 0, 1, 0, 0]

    # TCP row of the same subscriber is separate
    result = send(engine, n, 30000, protocol=TCP)
    assert (result["status"], result["public_port"]) == (MAPPED, first_port)


def test_event_and_record_layout():
    engine = configured()
    send(engine, 6, 0x1234)
    event = 1 << 29 | 1 << 23 | 1 << 22 | 0x1234
    record = 1 << 60 | 6 << 36 | 1 << 35 | 0x1234 << 13
    assert engine.events == [(2, event)]
    assert engine.records() == [record]
    assert unpack_record(record)["subscriber"] == 6


# HAIRPIN

def test_hairpin_pass_and_drop():
    engine = configured(3)
    target = send(engine, 1, 41000)
    destination = (target["public_address"], target["public_port"])

    result = send(engine, 2, 42000, destination=destination)
    assert result["status"] == HAIRPIN_PASS
    assert (result["hairpin_address"], result["hairpin_port"]) == (INSIDE_BASE + 1, 41000)

    # other protocol, unmapped offset, not ours
    result = send(engine, 2, 42001, protocol=TCP, destination=destination)
    assert (result["status"], result["hairpin_address"], result["hairpin_port"]) == (HAIRPIN_DROP, 0, 0)
    result = send(engine, 2, 42002, destination=(destination[0], destination[1] + 1))
    assert result["status"] == HAIRPIN_DROP
    result = send(engine, 2, 42003, destination=(0x08080808, 53))
    assert (result["status"], result["hairpin_address"]) == (MAPPED, 0)

    # own allocation is not seen
    own = engine.forward_map(3)
    result = send(engine, 3, 43000, destination=own)
    assert (result["status"], result["public_address"], result["public_port"]) == (HAIRPIN_DROP, *own)
    assert check(engine, *own)["status"] == PASS

    # a parity error at the destination is a drop
    engine.corrupt_slot(1, entry_index(0, 1, 0), 5)
    assert send(engine, 2, 42004, destination=destination)["status"] == HAIRPIN_DROP


def test_hairpin_outcome_discarded_on_exhaustion_and_refresh():
    engine = configured()
    target = send(engine, 1, 41000)
    destination = (target["public_address"], target["public_port"])
    index = entry_index(0, 1, 0)
    engine.age_row(1, index >> 2)
    engine.age_row(1, index >> 2)
    assert engine.slot(1, index) == pack_slot(41000, age=2)

    for _ in range(64):
        send(engine, 2, 42000)
    result = send(engine, 2, 42000, destination=destination)
    assert (result["status"], result["public_port"], result["hairpin_address"]) == (NOT_MAPPED, REASON_EXHAUSTED, 0)
    assert engine.slot(1, index) == pack_slot(41000, age=0)


# AGEING

def test_ageing_to_expiry_and_release_record():
    engine = configured()
    assert engine.write_register(OFFSET["AGE_LIMIT"], 3) == "OKAY"
    n, bank, local = 5, 1, 1
    result = send(engine, n, 40000, protocol=TCP)
    public = (result["public_address"], result["public_port"])
    index = entry_index(local, 0, 0)
    assert check(engine, *public, protocol=TCP)["status"] == PASS

    engine.age_sweep()
    engine.age_sweep()
    assert engine.slot(bank, index) == pack_slot(40000, age=2)

    engine.age_sweep()
    assert check(engine, *public, protocol=TCP)["status"] == NO_MAPPING
    assert engine.slot(bank, index) == pack_slot(40000, valid=0)
    assert engine.counters[bank][:2] == [1, 1]
    assert engine.records() == [
        pack_record(RECORD_ALLOCATE, 0, n, 0, 0, 40000),
        pack_record(RECORD_RELEASE, 0, n, 0, 0, 40000),
    ]
    assert engine.events[-1] == (bank, pack_event(RECORD_RELEASE, local, 0, 0, 40000))

    # freed offset is taken again
    assert send(engine, n, 40001, protocol=TCP)["public_port"] == public[1]


def test_ageing_with_refresh_and_without_limit():
    engine = configured()
    n, bank = 0, 0
    index = entry_index(0, 1, 0)
    result = send(engine, n, 5000)
    public = (result["public_address"], result["public_port"])

    # pass with a nonzero age refreshes
    engine.write_register(OFFSET["AGE_LIMIT"], 2)
    engine.age_row(bank, index >> 2)
    assert engine.slot(bank, index) == pack_slot(5000, age=1)
    assert check(engine, *public)["status"] == PASS
    assert engine.slot(bank, index) == pack_slot(5000, age=0)
    engine.age_row(bank, index >> 2)
    engine.age_row(bank, index >> 2)
    assert engine.slot(bank, index) == pack_slot(5000, valid=0)

    # AGE_LIMIT 0 saturates at 15
    send(engine, n, 5001)
    engine.write_register(OFFSET["AGE_LIMIT"], 0)
    for _ in range(20):
        engine.age_row(bank, index >> 2)
    assert engine.slot(bank, index) == pack_slot(5001, age=15)
    assert engine.counters[bank][1] == 1


def test_corrupted_slot_parity_drop():
    engine = configured()
    engine.write_register(OFFSET["AGE_LIMIT"], 1)
    n, bank = 4, 0
    result = send(engine, n, 5000)
    public = (result["public_address"], result["public_port"])
    index = entry_index(1, 1, 0)
    engine.corrupt_slot(bank, index, 3)
    corrupted = engine.slot(bank, index)
    assert parity32(corrupted) == 1

    # nothing but the ager's visit touches it
    assert check(engine, *public)["status"] == PARITY_ERROR
    assert check(engine, *public)["inside_port"] == 0
    assert send(engine, 8, 6000, destination=public)["status"] == HAIRPIN_DROP
    send(engine, n, 5001, protocol=TCP)
    engine.age_row(bank, (index >> 2) + 1)
    assert engine.slot(bank, index) == corrupted

    # parity before expiry, even at AGE_LIMIT 1
    records = engine.records()
    engine.age_row(bank, index >> 2)
    assert engine.slot(bank, index) == 0
    assert engine.counters[bank][1:4] == [0, 0, 4]
    assert engine.events[-1] == (bank, pack_event(RECORD_PARITY_DROP, 1, 1, 0, 5000 ^ 8))
    assert engine.records()[len(records):] == [pack_record(RECORD_PARITY_DROP, 0, n, 1, 0, 5000 ^ 8)]
    assert engine.bitmap_row(bank, 1, 1) & 1
    assert check(engine, *public)["status"] == NO_MAPPING

    # a corrupted free slot is dropped too
    engine.corrupt_slot(3, 0, 20)
    engine.age_row(3, 0)
    assert engine.slot(3, 0) == 0
    assert engine.counters[3][3] == 1


def test_corrupted_slot_never_regains_parity():
    engine = configured()
    send(engine, 0, 5000)
    index = entry_index(0, 1, 0)
    for bit in range(32):
        engine.age_row(0, index >> 2)
        assert engine.slot(0, index) == pack_slot(5000, age=1)
        engine.corrupt_slot(0, index, bit)
        for _ in range(3):
            check(engine, PUBLIC_BASE, PORT_BASE)
        assert parity32(engine.slot(0, index)) == 1
        engine.age_row(0, index >> 2)
        assert engine.slot(0, index) == 0
        send(engine, 0, 5000)
        assert engine.slot(0, index) == pack_slot(5000)


# REGISTERS

def test_register_reset_values_and_decode():
    engine = Engine()
    expected = {offset: reset for offset, (_, _, reset, _) in REGISTERS.items()}
    expected[OFFSET["STATUS"]] = 0x3
    for offset, value in expected.items():
        assert engine.read_register(offset) == (value, "OKAY")
    for bank in range(4):
        for k in range(5):
            assert engine.read_register(counter_offset(bank, k)) == (0, "OKAY")

    for offset in (0x018, 0x01C, 0x038, 0x058, 0x0FC, 0x114, 0x11C, 0x180, 0xFFC):
        assert engine.read_register(offset) == (0, "DECERR")
        assert engine.write_register(offset, 1) == "DECERR"

    # read-only and write-only
    assert engine.write_register(OFFSET["ID"], 0) == "OKAY"
    assert engine.read_register(OFFSET["ID"]) == (0x43474E10, "OKAY")
    assert engine.write_register(OFFSET["COMMAND"], 1) == "OKAY"
    assert engine.read_register(OFFSET["COMMAND"]) == (0, "OKAY")
    assert engine.write_register(counter_offset(1, 2), 7) == "OKAY"
    assert engine.read_register(counter_offset(1, 2)) == (0, "OKAY")


def test_strobes_masks_and_rw1c():
    engine = Engine()
    assert engine.write_register(OFFSET["PUBLIC_BASE"], 0x11223344) == "OKAY"
    assert engine.write_register(OFFSET["PUBLIC_BASE"], 0xAABBCCDD, strobe=0b0101) == "OKAY"
    assert engine.read_register(OFFSET["PUBLIC_BASE"]) == (0x11BB33DD, "OKAY")
    engine.write_register(OFFSET["RING_BASE_LO"], 0xFFFFFFFF)
    assert engine.read_register(OFFSET["RING_BASE_LO"])[0] == 0xFFFFF000
    engine.write_register(OFFSET["PORT_BASE"], 0x12345678)
    assert engine.read_register(OFFSET["PORT_BASE"])[0] == 0x5678

    # log error and its interrupt
    engine.write_register(OFFSET["IRQ_ENABLE"], 1)
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    engine.log_response("OKAY")
    engine.log_response("SLVERR")
    engine.log_response("OKAY")
    assert engine.read_register(OFFSET["RING_WRITE"])[0] == 1024
    assert engine.read_register(OFFSET["STATUS"])[0] & 4
    assert engine.irq
    engine.write_register(OFFSET["IRQ_STATUS"], 1)
    assert engine.irq
    engine.write_register(OFFSET["CONTROL"], 0)
    engine.write_register(OFFSET["IRQ_STATUS"], 1, strobe=0b1110)
    assert engine.irq
    engine.write_register(OFFSET["IRQ_STATUS"], 1)
    assert not engine.irq
    assert engine.read_register(OFFSET["STATUS"])[0] & 4 == 0

    # a ring opened with LOG_ERROR still set counts its own OKAY responses
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    engine.log_response("SLVERR")
    engine.write_register(OFFSET["CONTROL"], 0)
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    assert engine.read_register(OFFSET["STATUS"])[0] & 4
    engine.log_response("OKAY")
    engine.log_response("OKAY")
    assert engine.read_register(OFFSET["RING_WRITE"])[0] == 2048


def test_slverr_rules():
    engine = Engine()
    formula = [OFFSET[name] for name in ("INSIDE_BASE", "PUBLIC_BASE", "PORT_BASE", "SHARE_SHIFT")]

    # formula registers need ENABLE 0 and IDLE 1
    engine.write_register(OFFSET["CONTROL"], ENABLE)
    for offset in formula:
        assert engine.write_register(offset, 5) == "SLVERR"
        assert engine.read_register(offset)[0] == 0
    engine.write_register(OFFSET["CONTROL"], 0)
    engine.idle = False
    assert engine.read_register(OFFSET["STATUS"])[0] & 2 == 0
    for offset in formula:
        assert engine.write_register(offset, 5) == "SLVERR"
        assert engine.read_register(offset)[0] == 0
    engine.idle = True
    for offset in formula:
        assert engine.write_register(offset, 5) == "OKAY"
        assert engine.read_register(offset)[0] == 5

    # SHARE_SHIFT 0 to 8
    assert engine.write_register(OFFSET["SHARE_SHIFT"], 9) == "SLVERR"
    assert engine.write_register(OFFSET["SHARE_SHIFT"], 15) == "SLVERR"
    assert engine.read_register(OFFSET["SHARE_SHIFT"])[0] == 5
    assert engine.write_register(OFFSET["SHARE_SHIFT"], 8) == "OKAY"

    # RING_SIZE 12 to 30
    for value in (0, 11, 31):
        assert engine.write_register(OFFSET["RING_SIZE"], value) == "SLVERR"
    assert engine.read_register(OFFSET["RING_SIZE"])[0] == 12
    assert engine.write_register(OFFSET["RING_SIZE"], 30) == "OKAY"
    assert engine.write_register(OFFSET["RING_SIZE"], 12) == "OKAY"

    # log registers while LOG_ENABLE is 1
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    for name in ("RING_BASE_LO", "RING_BASE_HI", "RING_SIZE"):
        assert engine.write_register(OFFSET[name], 0x3000 if name == "RING_BASE_LO" else 13) == "SLVERR"
    assert engine.read_register(OFFSET["RING_SIZE"])[0] == 12
    assert engine.read_register(OFFSET["RING_BASE_LO"])[0] == 0
    assert engine.write_register(OFFSET["RING_READ"], 0x400) == "OKAY"
    assert engine.write_register(OFFSET["LOG_TIMEOUT"], 100) == "OKAY"
    assert engine.write_register(OFFSET["AGE_INTERVAL"], 100) == "OKAY"
    engine.write_register(OFFSET["CONTROL"], 0)
    assert engine.write_register(OFFSET["RING_SIZE"], 13) == "OKAY"


def test_log_enable_clears_ring_counts():
    engine = Engine()
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    engine.log_response("OKAY")
    engine.write_register(OFFSET["RING_READ"], 0x800)
    engine.write_register(OFFSET["CONTROL"], 0)
    assert engine.read_register(OFFSET["RING_WRITE"])[0] == 1024
    assert engine.read_register(OFFSET["RING_READ"])[0] == 0x800
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    assert engine.read_register(OFFSET["RING_WRITE"])[0] == 0
    assert engine.read_register(OFFSET["RING_READ"])[0] == 0


def test_events_dropped_while_log_disabled():
    engine = configured(log=False)
    send(engine, 0, 1)
    engine.write_register(OFFSET["CONTROL"], ENABLE | LOG_ENABLE)
    send(engine, 0, 2)
    assert len(engine.events) == 2
    assert engine.records() == [pack_record(RECORD_ALLOCATE, 0, 0, 1, 1, 2)]


# REINITIALISATION AND RESET

def test_reinitialisation_after_formula_change():
    engine = configured()
    old = send(engine, 9, 7000)
    old_public = (old["public_address"], old["public_port"])
    assert engine.records() == [pack_record(RECORD_ALLOCATE, 0, 9, 1, 0, 7000)]

    # ENABLE toggled without a formula write keeps the mappings
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    engine.write_register(OFFSET["CONTROL"], ENABLE | LOG_ENABLE)
    assert check(engine, *old_public)["status"] == PASS

    # rejected formula write does not arm it
    assert engine.write_register(OFFSET["PUBLIC_BASE"], PUBLIC_BASE + 1) == "SLVERR"
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    engine.write_register(OFFSET["CONTROL"], ENABLE | LOG_ENABLE)
    assert check(engine, *old_public)["status"] == PASS
    assert len(engine.records()) == 1

    # accepted formula write, then ENABLE 0 to 1
    engine.write_register(OFFSET["CONTROL"], LOG_ENABLE)
    assert engine.write_register(OFFSET["INSIDE_BASE"], INSIDE_BASE + 1) == "OKAY"
    assert check(engine, *old_public)["inside_address"] == INSIDE_BASE + 10
    engine.write_register(OFFSET["CONTROL"], ENABLE | LOG_ENABLE)
    assert check(engine, *old_public)["status"] == NO_MAPPING
    assert all(not any(slots) for slots in engine.slots)
    assert all(row == (1 << 64) - 1 for rows in engine.bitmap for row in rows)
    assert engine.records()[-1] == pack_record(RECORD_CLEAR) == 4 << 60
    assert engine.counters[1][0] == 1
    assert send(engine, 8, 7001)["public_port"] == old_public[1]

    # without LOG_ENABLE, no clear record
    engine.write_register(OFFSET["CONTROL"], 0)
    engine.write_register(OFFSET["PORT_BASE"], PORT_BASE)
    count = len(engine.records())
    engine.write_register(OFFSET["CONTROL"], ENABLE)
    assert len(engine.records()) == count
    assert not any(engine.slots[1])


def test_reset_core():
    engine = configured()
    engine.write_register(OFFSET["AGE_LIMIT"], 4)
    send(engine, 1, 1)
    engine.corrupt_slot(2, 5, 1)
    engine.age_row(2, 1)
    engine.reset_core()
    assert engine.events == [] and engine.records() == []
    assert engine.counters == [[0] * 5 for _ in range(4)]
    assert all(not any(slots) for slots in engine.slots)
    assert engine.read_register(OFFSET["CONTROL"]) == (0, "OKAY")
    assert engine.read_register(OFFSET["AGE_LIMIT"]) == (15, "OKAY")
    assert engine.read_register(OFFSET["INSIDE_BASE"]) == (0, "OKAY")


# LOG RING

def test_ring_can_issue():
    # 4 KiB ring after four bursts, reader advancing record by record
    assert ring_can_issue(3 * 1024, 0, 12)
    assert not ring_can_issue(4 * 1024, 0, 12)
    assert not ring_can_issue(4 * 1024, 8, 12)
    assert not ring_can_issue(4 * 1024, 1016, 12)
    assert ring_can_issue(4 * 1024, 1024, 12)

    # counts wrap modulo 2**32
    assert ring_can_issue(0, 0xFFFFF000 + 1024, 12)
    assert not ring_can_issue(0xC00, 0xFFFFFC08, 12)
    assert ring_can_issue(0xFFFFFC00, 0xFFFFF400, 12)
    assert not ring_can_issue(0x1000, 0xFFFFF000, 13)
    assert ring_can_issue(0xC00, 0xFFFFF000, 13)
    assert ring_can_issue(1 << 30, 1024, 30)


# FORMATS

def test_format_round_trips():
    request = pack_inbound(0xBEEF, UDP, 0x01020304, 0x0506)
    assert request.bit_length() <= 72
    assert unpack_inbound(request) == {"tag": 0xBEEF, "protocol": UDP, "address": 0x01020304, "port": 0x0506}
    request = pack_outbound(0xFFFF, TCP, 0xFFFFFFFF, 1, 2, 0xFFFF)
    assert request >> 104 == 0xFFFF and request.bit_length() == 120
    assert unpack_outbound(request)["destination_port"] == 0xFFFF
    event = pack_event(3, 63, 1, 63, 0xFFFF)
    assert event == (1 << 31) - 1 and unpack_event(event)["m"] == 63
    assert unpack_record(pack_time_record(12345)) == {"type": 15, "count": 12345}
    records = [pack_record(1, i, i, 1, i, i) for i in range(8)]
    assert unpack_beat(pack_beat(records)) == records
    assert pack_beat(records) & ((1 << 64) - 1) == records[0]
    for port in (0, 1, 0x8000, 0xFFFF):
        for age in (0, 7, 15):
            assert parity32(pack_slot(port, 1, age)) == 0
