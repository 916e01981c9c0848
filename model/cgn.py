from .formats import (
    MASK16, MASK32, TCP, UDP,
    PASS, NO_MAPPING, NOT_OURS, PARITY_ERROR,
    MAPPED, HAIRPIN_PASS, HAIRPIN_DROP, NOT_MAPPED,
    REASON_RANGE, REASON_PROTOCOL, REASON_EXHAUSTED,
    RECORD_NULL, RECORD_ALLOCATE, RECORD_RELEASE, RECORD_PARITY_DROP, RECORD_CLEAR, RECORD_TIME,
    proto_bit, parity32,
    pack_inbound, unpack_inbound, pack_verdict, unpack_verdict,
    pack_outbound, unpack_outbound, pack_result, unpack_result,
    pack_slot, unpack_slot, entry_index, split_index, index_location,
    pack_event, unpack_event, pack_record, pack_time_record, unpack_record, record_of_event,
    pack_beat, unpack_beat, subscriber_of, ring_can_issue, forward_map, reverse_map,
)

BANKS = 4
ENTRIES = 8192
ROWS = 2048
BITMAP_ROWS = 128
ALL_FREE = (1 << 64) - 1

COUNTER_ALLOCATIONS = 0
COUNTER_RELEASES = 1
COUNTER_EXHAUSTIONS = 2
COUNTER_PARITY_ERRORS = 3
COUNTER_DROPPED_REFRESHES = 4
COUNTERS = 5

OKAY = "OKAY"
SLVERR = "SLVERR"
DECERR = "DECERR"

# REGISTER MAP
# name, access, reset value and stored bits by offset
REGISTERS = {
    0x000: ("ID", "RO", 0x43474E10, MASK32),
    0x004: ("CONTROL", "RW", 0, 0x3),
    0x008: ("COMMAND", "WO", 0, 0x1),
    0x00C: ("STATUS", "RO", 0, 0x7),
    0x010: ("IRQ_STATUS", "RW1C", 0, 0x1),
    0x014: ("IRQ_ENABLE", "RW", 0, 0x1),
    0x020: ("INSIDE_BASE", "formula", 0, MASK32),
    0x024: ("PUBLIC_BASE", "formula", 0, MASK32),
    0x028: ("PORT_BASE", "formula", 0, MASK16),
    0x02C: ("SHARE_SHIFT", "formula", 0, 0xF),
    0x030: ("AGE_INTERVAL", "RW", 0, MASK16),
    0x034: ("AGE_LIMIT", "RW", 15, 0xF),
    0x040: ("RING_BASE_LO", "log", 0, 0xFFFFF000),
    0x044: ("RING_BASE_HI", "log", 0, 0xFF),
    0x048: ("RING_SIZE", "log", 12, 0x1F),
    0x04C: ("RING_READ", "RW", 0, MASK32),
    0x050: ("RING_WRITE", "RO", 0, MASK32),
    0x054: ("LOG_TIMEOUT", "RW", 0, MASK16),
}
OFFSET = {name: offset for offset, (name, *_) in REGISTERS.items()}

CONTROL_ENABLE = 1
CONTROL_LOG_ENABLE = 2
STATUS_READY = 1
STATUS_IDLE = 2
STATUS_LOG_ERROR = 4


def counter_offset(bank, k):
    return 0x100 + 0x20 * bank + 4 * k


def _counter_of(address):
    if 0x100 <= address < 0x100 + 0x20 * BANKS and (address & 0x1F) >> 2 < COUNTERS:
        return (address - 0x100) >> 5, (address & 0x1F) >> 2
    return None


def _byte_mask(strobe):
    return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)


class Engine:
    def __init__(self, event_queue_depth=16):
        if not 8 <= event_queue_depth <= 32:
            raise ValueError("event_queue_depth must be 8 to 32")
        self.event_queue_depth = event_queue_depth
        self.reset_core()

    # RESETS AND INITIALISATION

    def reset_core(self):
        self.registers = {offset: reset for offset, (_, _, reset, _) in REGISTERS.items()}
        self.idle = True
        self.log_error = False
        self.ring_stopped = False
        self.formula_written = False
        self.counters = [[0] * COUNTERS for _ in range(BANKS)]
        self.events = []
        self._records = []
        self._initialise_banks()

    def _initialise_banks(self):
        self.slots = [[0] * ENTRIES for _ in range(BANKS)]
        self.bitmap = [[ALL_FREE] * BITMAP_ROWS for _ in range(BANKS)]

    # FORMULA

    @property
    def inside_base(self):
        return self.registers[OFFSET["INSIDE_BASE"]]

    @property
    def public_base(self):
        return self.registers[OFFSET["PUBLIC_BASE"]]

    @property
    def port_base(self):
        return self.registers[OFFSET["PORT_BASE"]]

    @property
    def share_shift(self):
        return self.registers[OFFSET["SHARE_SHIFT"]]

    def forward_map(self, n):
        return forward_map(n, self.public_base, self.port_base, self.share_shift)

    def reverse_map(self, address, port):
        return reverse_map(address, port, self.public_base, self.port_base, self.share_shift)

    # CONTROL AND STATUS

    @property
    def enable(self):
        return bool(self.registers[OFFSET["CONTROL"]] & CONTROL_ENABLE)

    @property
    def log_enable(self):
        return bool(self.registers[OFFSET["CONTROL"]] & CONTROL_LOG_ENABLE)

    @property
    def irq(self):
        return bool(self.registers[OFFSET["IRQ_STATUS"]] & self.registers[OFFSET["IRQ_ENABLE"]] & 1)

    def status(self):
        # READY reads 1 because initialisation time is not modelled
        return STATUS_READY | (STATUS_IDLE if self.idle else 0) | (STATUS_LOG_ERROR if self.log_error else 0)

    # REGISTER PORT

    def read_register(self, offset):
        address = self._address(offset)
        counter = _counter_of(address)
        if counter is not None:
            bank, k = counter
            return self.counters[bank][k], OKAY
        if address not in REGISTERS:
            return 0, DECERR
        name, access, _, _ = REGISTERS[address]
        if access == "WO":
            return 0, OKAY
        if name == "STATUS":
            return self.status(), OKAY
        return self.registers[address], OKAY

    def write_register(self, offset, value, strobe=0xF):
        address = self._address(offset)
        if not 0 <= value <= MASK32 or not 0 <= strobe <= 0xF:
            raise ValueError("write data is 32 bits and the strobe 4 bits")
        if _counter_of(address) is not None:
            return OKAY
        if address not in REGISTERS:
            return DECERR

        name, access, _, stored = REGISTERS[address]
        lanes = _byte_mask(strobe)
        if access in ("RO", "WO"):
            return OKAY
        if access == "RW1C":
            if value & lanes & 1 and not self.log_enable:
                self.registers[address] = 0
                self.log_error = False
            return OKAY

        merged = (self.registers[address] & ~lanes | value & lanes) & stored
        if access == "formula":
            if self.enable or not self.idle:
                return SLVERR
            if name == "SHARE_SHIFT" and merged > 8:
                return SLVERR
            self.formula_written = True
        if access == "log":
            if self.log_enable:
                return SLVERR
            if name == "RING_SIZE" and not 12 <= merged <= 30:
                return SLVERR

        previous = self.registers[address]
        self.registers[address] = merged
        if name == "CONTROL":
            self._control_change(previous, merged)
        return OKAY

    @staticmethod
    def _address(offset):
        if not 0 <= offset <= 0xFFF:
            raise ValueError(f"register offset {offset:#x} is outside the 12-bit space")
        return offset & 0xFFC

    def _control_change(self, previous, current):
        rising = current & ~previous
        if rising & CONTROL_LOG_ENABLE:
            self.registers[OFFSET["RING_READ"]] = 0
            self.registers[OFFSET["RING_WRITE"]] = 0
            self.ring_stopped = False
        if rising & CONTROL_ENABLE and self.formula_written:
            self.formula_written = False
            self._initialise_banks()
            if current & CONTROL_LOG_ENABLE:
                self._records.append(pack_record(RECORD_CLEAR))

    def log_response(self, response):
        """Apply one burst write response (OKAY, SLVERR or DECERR)."""
        if response == OKAY:
            if not self.ring_stopped:
                ring_write = OFFSET["RING_WRITE"]
                self.registers[ring_write] = (self.registers[ring_write] + 1024) & MASK32
        else:
            self.log_error = True
            self.ring_stopped = True
            self.registers[OFFSET["IRQ_STATUS"]] |= 1

    # EVENTS AND COUNTERS

    def records(self):
        return list(self._records)

    def _count(self, bank, k):
        self.counters[bank][k] = (self.counters[bank][k] + 1) & MASK32

    def _event(self, bank, kind, index, inside_port):
        local, proto, offset = split_index(index)
        event = pack_event(kind, local, proto, offset, inside_port)
        self.events.append((bank, event))
        # events are taken and dropped while LOG_ENABLE is clear
        if self.log_enable:
            self._records.append(record_of_event(bank, event))

    # ENTRIES

    def slot(self, bank, index):
        return self.slots[bank][index]

    def bitmap_row(self, bank, local, proto):
        return self.bitmap[bank][local << 1 | proto]

    def corrupt_slot(self, bank, index, bit):
        if not 0 <= bit < 32:
            raise ValueError("a slot has 32 bits")
        self.slots[bank][index] ^= 1 << bit

    def _check_entry(self, protocol, address, port):
        """(status, inside address, inside port), or None when the pair is not ours."""
        proto = proto_bit(protocol)
        mapped = self.reverse_map(address, port) if proto is not None else None
        if mapped is None:
            return None
        n, offset = mapped
        bank, index = n % BANKS, entry_index(n >> 2, proto, offset)
        slot = self.slots[bank][index]
        if parity32(slot):
            # counted at every check that finds it, until the ager drops the slot
            self._count(bank, COUNTER_PARITY_ERRORS)
            return PARITY_ERROR, 0, 0
        if not slot >> 16 & 1:
            return NO_MAPPING, 0, 0
        inside_port = slot & MASK16
        if slot >> 17 & 0xF:
            self._refresh(bank, index, inside_port)
        return PASS, (self.inside_base + n) & MASK32, inside_port

    def _refresh(self, bank, index, inside_port):
        # refreshes are applied at once and never dropped
        slot = self.slots[bank][index]
        if parity32(slot) == 0 and slot >> 16 & 1 and slot & MASK16 == inside_port:
            self.slots[bank][index] = pack_slot(inside_port)

    def _allocate(self, bank, local, proto, inside_port):
        row = local << 1 | proto
        free = self.bitmap[bank][row]
        if not free:
            self._count(bank, COUNTER_EXHAUSTIONS)
            return None
        offset = (free & -free).bit_length() - 1
        self.bitmap[bank][row] = free & ~(1 << offset)
        index = entry_index(local, proto, offset)
        self.slots[bank][index] = pack_slot(inside_port)
        self._count(bank, COUNTER_ALLOCATIONS)
        self._event(bank, RECORD_ALLOCATE, index, inside_port)
        return offset

    def _free(self, bank, index):
        local, proto, offset = split_index(index)
        self.bitmap[bank][local << 1 | proto] |= 1 << offset

    # INBOUND CHECK

    def inbound(self, request):
        fields = unpack_inbound(request)
        outcome = self._check_entry(fields["protocol"], fields["address"], fields["port"])
        if outcome is None:
            outcome = NOT_OURS, 0, 0
        return pack_verdict(fields["tag"], *outcome)

    # OUTBOUND REQUEST

    def outbound(self, request):
        fields = unpack_outbound(request)
        tag = fields["tag"]
        proto = proto_bit(fields["protocol"])
        if proto is None:
            return pack_result(tag, NOT_MAPPED, 0, REASON_PROTOCOL)
        n = subscriber_of(fields["inside_address"], self.inside_base)
        if n is None:
            return pack_result(tag, NOT_MAPPED, 0, REASON_RANGE)

        # Check the destination before the slot write, because a hairpin check never
        # sees its own request's allocation. Its refresh stands even if the allocation fails.
        hairpin = self._check_entry(fields["protocol"], fields["destination_address"],
                                    fields["destination_port"])

        bank = n % BANKS
        offset = self._allocate(bank, n >> 2, proto, fields["inside_port"])
        if offset is None:
            return pack_result(tag, NOT_MAPPED, 0, REASON_EXHAUSTED)

        public_address, first_port = self.forward_map(n)
        public_port = (first_port + offset) & MASK16
        if hairpin is None:
            return pack_result(tag, MAPPED, public_address, public_port)
        status, hairpin_address, hairpin_port = hairpin
        if status != PASS:
            return pack_result(tag, HAIRPIN_DROP, public_address, public_port)
        return pack_result(tag, HAIRPIN_PASS, public_address, public_port, hairpin_address, hairpin_port)

    # AGER

    def age_row(self, bank, row):
        if not 0 <= row < ROWS:
            raise ValueError("a bank has 2048 mapping rows")
        limit = self.registers[OFFSET["AGE_LIMIT"]]
        for index in range(4 * row, 4 * row + 4):
            slot = self.slots[bank][index]
            inside_port = slot & MASK16
            if parity32(slot):
                self.slots[bank][index] = 0
                self._count(bank, COUNTER_PARITY_ERRORS)
                self._free(bank, index)
                self._event(bank, RECORD_PARITY_DROP, index, inside_port)
                continue
            if not slot >> 16 & 1:
                continue
            age = slot >> 17 & 0xF
            if limit and age + 1 >= limit:
                self.slots[bank][index] = pack_slot(inside_port, valid=0)
                self._count(bank, COUNTER_RELEASES)
                self._event(bank, RECORD_RELEASE, index, inside_port)
                self._free(bank, index)
            else:
                self.slots[bank][index] = pack_slot(inside_port, age=min(age + 1, 15))

    def age_sweep(self):
        for row in range(ROWS):
            for bank in range(BANKS):
                self.age_row(bank, row)
