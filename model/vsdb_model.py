import itertools

LINE_BYTES = 64
PAGE_BYTES = 4096
REGISTERS = 128
LANES = 8
REGISTER_BITS = 576
COUNTER_MAX = 0xFFFF

ID_VALUE = 0x5DB00100
CLOSE_IDLE_RESET = 4

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ECC_CORR = 0x00C
ADDR_ECC_UNCORR = 0x010
ADDR_ECC_FIRST = 0x014
ADDR_IRQ_STATUS = 0x018
ADDR_IRQ_ENABLE = 0x01C


# hsiao (72,64) columns
def _columns():
    subsets = list(itertools.combinations(range(8), 3))
    subsets += list(itertools.combinations(range(8), 5))[:8]
    return [sum(1 << c for c in subset) for subset in subsets]


COLUMNS = _columns()
SYNDROME_BIT = {column: j for j, column in enumerate(COLUMNS)}


def check_bits(data):
    check = 0
    for j in range(64):
        if (data >> j) & 1:
            check ^= COLUMNS[j]
    return check


def encode_lane(data):
    return (check_bits(data) << 64) | data


def encode_register(data):
    word = 0
    for k in range(LANES):
        lane = (data >> (64 * k)) & ((1 << 64) - 1)
        word |= encode_lane(lane) << (72 * k)
    return word


def decode_lane(word):
    data = word & ((1 << 64) - 1)
    check = (word >> 64) & 0xFF
    syndrome = check ^ check_bits(data)
    if syndrome == 0:
        return data, "clean"
    if syndrome in SYNDROME_BIT:
        return data ^ (1 << SYNDROME_BIT[syndrome]), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"


def decode_register(word):
    data = 0
    status = []
    for k in range(LANES):
        lane, state = decode_lane((word >> (72 * k)) & ((1 << 72) - 1))
        data |= lane << (64 * k)
        status.append(state)
    return data, status


def byte_parity(value):
    return bin(value).count("1") & 1


class Store:
    def __init__(self, addr, eew, vl, masked, lmul, vreg, vmask):
        self.addr = addr
        self.eew = eew
        self.vl = vl
        self.masked = masked
        self.lmul = lmul
        self.vreg = list(vreg)
        self.vmask = vmask

    @property
    def element_bytes(self):
        return 1 << self.eew

    @property
    def length(self):
        group_elements = (1 << self.lmul) * LINE_BYTES // self.element_bytes
        return min(self.vl, group_elements)

    @property
    def size(self):
        return self.length * self.element_bytes

    @property
    def active_registers(self):
        return (self.size + LINE_BYTES - 1) // LINE_BYTES

    @property
    def crossing(self):
        return self.vl > 0 and (self.addr % PAGE_BYTES) + self.vl * self.element_bytes - 1 >= PAGE_BYTES

    @property
    def offset(self):
        return self.addr % LINE_BYTES

    @property
    def flush(self):
        # a flush line only when the last byte lies past the last data line
        return self.offset + self.size > LINE_BYTES * self.active_registers

    @property
    def line_count(self):
        # beats that write a line, before empty lines are dropped
        return self.active_registers + (1 if self.flush else 0)

    @property
    def mask_read(self):
        return self.masked and self.active_registers > 0

    @property
    def beats(self):
        if self.active_registers == 0:
            return 1
        return int(self.mask_read) + self.line_count

    def release(self):
        return {
            "vreg": self.vreg,
            "vreg_valid": (1 << (1 << self.lmul)) - 1,
            "vmask": self.vmask,
            "vmask_valid": 1 if self.masked else 0,
        }

    def physical(self, byte, next_page):
        page_offset = self.addr % PAGE_BYTES + byte
        if self.crossing and page_offset >= PAGE_BYTES:
            return next_page * PAGE_BYTES + page_offset - PAGE_BYTES
        return self.addr + byte


class Line:
    def __init__(self, address):
        self.address = address
        self.enable = 0
        self.data = [0] * LINE_BYTES
        self.poison = 0

    @property
    def parity(self):
        value = 0
        for i in range(LINE_BYTES):
            if (self.enable >> i) & 1:
                value |= (byte_parity(self.data[i]) ^ ((self.poison >> i) & 1)) << i
        return value

    def data_word(self):
        word = 0
        for i in range(LINE_BYTES):
            if (self.enable >> i) & 1:
                word |= self.data[i] << (8 * i)
        return word

    def write(self, other):
        for i in range(LINE_BYTES):
            if (other.enable >> i) & 1:
                self.data[i] = other.data[i]
                bit = 1 << i
                self.poison = (self.poison & ~bit) | (other.poison & bit)
        self.enable |= other.enable


class Model:
    def __init__(self, vrf):
        self.vrf = list(vrf)
        self.memory = {}
        self.pending = None
        self.releases = []
        self.irq_enable = 0
        self.close_idle = CLOSE_IDLE_RESET
        self.core_reset()

    def core_reset(self):
        self.memory = {}
        self.pending = None
        self.corrected = 0
        self.uncorrectable = 0
        self.first = None
        self.irq_pending = 0

    def axi_reset(self):
        self.irq_enable = 0
        self.close_idle = CLOSE_IDLE_RESET

    def inject(self, register, bit):
        self.vrf[register] ^= 1 << bit

    # register read with error accounting
    def read(self, register):
        data, status = decode_register(self.vrf[register])
        for lane, state in enumerate(status):
            if state == "corrected":
                self.corrected = min(self.corrected + 1, COUNTER_MAX)
            elif state == "uncorrectable":
                self.uncorrectable = min(self.uncorrectable + 1, COUNTER_MAX)
                self.irq_pending = 1

                # lowest failing lane of the first failing read
                if self.first is None:
                    self.first = (register, lane)
        return data, status

    def commit(self, store):
        if self.pending is not None:
            raise ValueError("store committed while a next-page beat is due")
        self.releases.append(store.release())
        if store.crossing:
            self.pending = store
            return None
        return self._execute(store, None)

    def next_page(self, page):
        # a beat that follows no crossing store is dropped
        if self.pending is None:
            return None
        store = self.pending
        self.pending = None
        return self._execute(store, page)

    def fence(self):
        if self.pending is not None:
            raise ValueError("fence while a next-page beat is due")

    def _execute(self, store, next_page):
        enable_element = None
        mask_poison_lane = [False] * LANES
        if store.mask_read:
            mask, status = self.read(store.vmask)
            enable_element = mask
            mask_poison_lane = [state == "uncorrectable" for state in status]
        registers = []
        for i in range(store.active_registers):
            registers.append(self.read(store.vreg[i]))

        lines = {}
        order = []
        for byte in range(store.size):
            element = byte // store.element_bytes
            mask_poison = store.masked and mask_poison_lane[element // 64]
            if store.masked and not mask_poison and not (enable_element >> element) & 1:
                continue
            data, status = registers[byte // LINE_BYTES]
            position = byte % LINE_BYTES
            value = (data >> (8 * position)) & 0xFF
            # one inversion also when both lanes failed
            poisoned = mask_poison or status[position // 8] == "uncorrectable"
            address = store.physical(byte, next_page)
            line_address = address // LINE_BYTES
            if line_address not in lines:
                lines[line_address] = Line(line_address)
            line = lines[line_address]
            slot = address % LINE_BYTES
            line.enable |= 1 << slot
            line.data[slot] = value
            if poisoned:
                line.poison |= 1 << slot

        # beat order: line i of the group
        first = store.addr // LINE_BYTES
        self.first_line = None
        for i in range(store.line_count):
            line_address = store.physical((first + i) * LINE_BYTES - store.addr, next_page) // LINE_BYTES
            if line_address in lines:
                order.append(lines[line_address])
                if self.first_line is None:
                    self.first_line = i

        for line in order:
            if line.address not in self.memory:
                self.memory[line.address] = Line(line.address)
            self.memory[line.address].write(line)
        return order

    # axi registers
    def axi_write(self, addr, data, strobe):
        if strobe == 0:
            return
        if addr == ADDR_CTRL and strobe & 1:
            self.close_idle = data & 0xF
        elif addr == ADDR_ECC_CORR:
            self.corrected = 0
        elif addr == ADDR_ECC_UNCORR:
            self.uncorrectable = 0
        elif addr == ADDR_ECC_FIRST:
            self.first = None
        elif addr == ADDR_IRQ_STATUS and strobe & 1 and data & 1:
            self.irq_pending = 0
        elif addr == ADDR_IRQ_ENABLE and strobe & 1:
            self.irq_enable = data & 1

    def axi_read(self, addr, empty=1, bist=0):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.close_idle
        if addr == ADDR_STATUS:
            return (empty & 1) | (bist << 1)
        if addr == ADDR_ECC_CORR:
            return self.corrected
        if addr == ADDR_ECC_UNCORR:
            return self.uncorrectable
        if addr == ADDR_ECC_FIRST:
            if self.first is None:
                return 0
            return (1 << 31) | (self.first[1] << 8) | self.first[0]
        if addr == ADDR_IRQ_STATUS:
            return self.irq_pending
        if addr == ADDR_IRQ_ENABLE:
            return self.irq_enable
        return 0

    @property
    def irq(self):
        return self.irq_pending & self.irq_enable

    def image(self):
        return [self.memory[key] for key in sorted(self.memory)]
