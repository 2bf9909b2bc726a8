
LINE_BYTES = 64
PAGE_BYTES = 4096
MEMORY_BYTES = 2 * 1024 * 1024
MEMORY_LINES = MEMORY_BYTES // LINE_BYTES
RING_PAIRS = 64
TURN_MESSAGES = 4

# AXI responses
RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

# Completion status codes
ST_OK = 0
ST_PAGE_CROSS = 1
ST_CAPACITY = 2
ST_SRC_XLATE = 3
ST_SRC_PERM = 4
ST_GRANT = 5
ST_DST_XLATE = 6
ST_DST_PERM = 7
ST_DESC_READ = 8
ST_WALK_READ = 9
ST_GRANT_READ = 10
ST_PAYLOAD_READ = 11
ST_PAYLOAD_WRITE = 12
ST_BAD_LENGTH = 13

# Register addresses
CSR_ID = 0x000
CSR_CTRL = 0x004
CSR_STATUS = 0x008
CSR_IRQ_STATUS = 0x010
CSR_IRQ_ENABLE = 0x014
CSR_SRC_ROOT = 0x020
CSR_DST_ROOT = 0x024
CSR_GRANT_BASE = 0x028
CSR_SRC_INV = 0x030
CSR_DST_INV = 0x034
CSR_GNT_INV = 0x038
CSR_CTX_CMD = 0x040
CSR_CTX_MASK = 0x044
CSR_CTX_DATA = 0x060

ID_VALUE = 0x4D524501
CTX_CMD_WRITE = 1 << 8
CTX_CMD_BUSY = 1 << 31
GNT_INV_ALL = 1 << 16

# Invalidate registers and the translations that each one clears
INVALIDATE_KINDS = {CSR_SRC_INV: "src", CSR_DST_INV: "dst", CSR_GNT_INV: "grant"}

# Fields the engine writes and the register map defines, per readable register
CSR_DEFINED_BITS = {
    CSR_ID: 0xFFFFFFFF,
    CSR_CTRL: 0x1,
    CSR_STATUS: 0x1,
    CSR_IRQ_STATUS: 0xFFFFFFFF,
    CSR_IRQ_ENABLE: 0xFFFFFFFF,
    CSR_SRC_ROOT: 0xFFFFFFFF,
    CSR_DST_ROOT: 0xFFFFFFFF,
    CSR_GRANT_BASE: 0xFFFFFFFF,
    CSR_SRC_INV: 0x1,
    CSR_DST_INV: 0x1,
    CSR_GNT_INV: 0x1,
    CSR_CTX_CMD: CTX_CMD_BUSY,
    CSR_CTX_MASK: 0xFFFFFFFF,
}
for _lane in range(8):
    CSR_DEFINED_BITS[CSR_CTX_DATA + 4 * _lane] = 0xFFFFFFFF

# Context lanes whose bits the context word defines (lanes 1 and 3 hold base[43:32] only)
CTX_LANE_DEFINED_BITS = [0xFFFFFFFF, 0x00000FFF, 0xFFFFFFFF, 0x00000FFF,
                         0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF01FF, 0xFFFFFFFF]


def completion_word(status, length):
    word = 1
    if status != ST_OK:
        word |= 2
    word |= status << 4
    if status == ST_OK:
        word |= length << 16
    return word


def tx_descriptor(ipa, length, notify, cookie):
    value = ipa & ((1 << 48) - 1)
    value |= (length & 0x1FFF) << 48
    value |= int(notify) << 61
    value |= (cookie & ((1 << 64) - 1)) << 64
    return value.to_bytes(16, "little")


def rx_descriptor(grant_ref, offset, capacity, notify, cookie):
    value = grant_ref & 0xFFFF
    value |= (offset & 0xFFF) << 16
    value |= (capacity & 0x1FFF) << 28
    value |= int(notify) << 61
    value |= (cookie & ((1 << 64) - 1)) << 64
    return value.to_bytes(16, "little")


def table_entry(hpa_page, valid=True, table=True, read=True, write=True):
    return (int(valid) | int(table) << 1 | int(read) << 2 | int(write) << 3
            | (hpa_page & 0xFFFFFFFF) << 12)


def grant_entry(frame, domain, valid=True, read=True, write=True):
    return (int(valid) | int(read) << 1 | int(write) << 2 | (domain & 0xFFFF) << 12
            | (frame & ((1 << 36) - 1)) << 28)


class HostMemory:
    """The 2 MB host memory window, its injected responses and the bytes whose final value is unknown."""

    def __init__(self):
        self.data = bytearray(MEMORY_BYTES)
        self.unknown = bytearray(MEMORY_BYTES)
        self.read_resp = {}   # line -> R response for any read of the line
        self.write_resp = {}  # line -> B response for a burst that starts at the line

    def read_response(self, hpa):
        if hpa >= MEMORY_BYTES:
            return RESP_DECERR
        return self.read_resp.get(hpa // LINE_BYTES, RESP_OKAY)

    def write_response(self, hpa):
        if hpa >= MEMORY_BYTES:
            return RESP_DECERR
        return self.write_resp.get(hpa // LINE_BYTES, RESP_OKAY)

    def read(self, hpa, count):
        return bytes(self.data[hpa:hpa + count])

    def write(self, hpa, values):
        end = hpa + len(values)
        self.data[hpa:end] = values
        self.unknown[hpa:end] = bytes(len(values))

    def forget(self, hpa, count):
        if hpa >= MEMORY_BYTES:
            return
        end = min(hpa + count, MEMORY_BYTES)
        self.unknown[hpa:end] = b"\x01" * (end - hpa)

    def read_u64(self, hpa):
        return int.from_bytes(self.data[hpa:hpa + 8], "little")

    def write_u64(self, hpa, value):
        self.write(hpa, value.to_bytes(8, "little"))


class RingContext:
    """One ring pair's 256-bit context word, kept as 32 bytes."""

    def __init__(self):
        self.word = bytearray(32)

    def lane(self, index):
        return int.from_bytes(self.word[4 * index:4 * index + 4], "little")

    def set_lane(self, index, value):
        self.word[4 * index:4 * index + 4] = (value & 0xFFFFFFFF).to_bytes(4, "little")

    def tx_base(self):
        return self.lane(0) | (self.lane(1) & 0xFFF) << 32

    def rx_base(self):
        return self.lane(2) | (self.lane(3) & 0xFFF) << 32

    def tx_tail(self):
        return self.lane(4) & 0xFFFF

    def tx_head(self):
        return self.lane(4) >> 16

    def rx_tail(self):
        return self.lane(5) & 0xFFFF

    def rx_head(self):
        return self.lane(5) >> 16

    def tx_log2(self):
        return self.lane(6) & 0xF

    def rx_log2(self):
        return (self.lane(6) >> 4) & 0xF

    def enabled(self):
        return bool(self.lane(6) >> 8 & 1)

    def domain(self):
        return self.lane(6) >> 16

    def set_tx_tail(self, tail):
        self.set_lane(4, (self.lane(4) & 0xFFFF0000) | (tail & 0xFFFF))

    def set_rx_tail(self, tail):
        self.set_lane(5, (self.lane(5) & 0xFFFF0000) | (tail & 0xFFFF))

    def advance_heads(self):
        self.set_lane(4, (self.lane(4) & 0xFFFF) | ((self.tx_head() + 1) & 0xFFFF) << 16)
        self.set_lane(5, (self.lane(5) & 0xFFFF) | ((self.rx_head() + 1) & 0xFFFF) << 16)

    def has_work(self):
        return self.enabled() and self.tx_tail() != self.tx_head() and self.rx_tail() != self.rx_head()

    def tx_slot(self):
        return self.tx_base() + 16 * (self.tx_head() % (1 << self.tx_log2()))

    def rx_slot(self):
        return self.rx_base() + 16 * (self.rx_head() % (1 << self.rx_log2()))


class Message:
    """The outcome of one message, with the bytes it writes."""

    def __init__(self, ring, tx_slot, rx_slot):
        self.ring = ring
        self.tx_slot = tx_slot
        self.rx_slot = rx_slot
        self.status = ST_OK
        self.length = 0
        self.notify_tx = False
        self.notify_rx = False
        self.src_hpa = None
        self.dst_hpa = None
        self.writes = [(tx_slot, 4), (rx_slot, 4)]  # byte ranges the engine may write

    def __repr__(self):
        return "Message(ring=%d, tx=%#x, status=%d, length=%d)" % (
            self.ring, self.tx_slot, self.status, self.length)


class Engine:
    """Registers, contexts and message function of one engine."""

    def __init__(self, memory):
        self.memory = memory
        self.contexts = [RingContext() for _ in range(RING_PAIRS)]
        self.messages = []
        self.retired = []  # (register, payload read, HPA frame), in invalidate order
        self.reset()

    # RESET

    def reset(self):
        self.ctrl = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.src_root = 0
        self.dst_root = 0
        self.grant_base = 0
        self.ctx_mask = 0
        self.ctx_data = [0] * 8
        self.notify_count = [0] * (2 * RING_PAIRS)
        self.next_ring = 0
        self.pending = set()
        # Per kind: the HPA frame of each translation used since the last invalidate of that
        # kind, which the engine may still hold in a cache, and every key used since reset.
        self.cached = {"src": {}, "dst": {}, "grant": {}}
        self.used_keys = {"src": set(), "dst": set(), "grant": set()}

    # REGISTERS

    def csr_read(self, address):
        """Returns (data, response)."""
        if address == CSR_ID:
            return ID_VALUE, RESP_OKAY
        if address == CSR_CTRL:
            return self.ctrl, RESP_OKAY
        if address == CSR_STATUS:
            return 0, RESP_OKAY
        if address == CSR_IRQ_STATUS:
            return self.irq_status, RESP_OKAY
        if address == CSR_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if address == CSR_SRC_ROOT:
            return self.src_root, RESP_OKAY
        if address == CSR_DST_ROOT:
            return self.dst_root, RESP_OKAY
        if address == CSR_GRANT_BASE:
            return self.grant_base, RESP_OKAY
        if address in (CSR_SRC_INV, CSR_DST_INV, CSR_GNT_INV, CSR_CTX_CMD):
            return 0, RESP_OKAY
        if address == CSR_CTX_MASK:
            return self.ctx_mask, RESP_OKAY
        if CSR_CTX_DATA <= address < CSR_CTX_DATA + 32 and address % 4 == 0:
            return self.ctx_data[(address - CSR_CTX_DATA) // 4], RESP_OKAY
        return 0, RESP_SLVERR

    def csr_write(self, address, value, strobes=0xF):
        """Returns the write response. Invalidates end at once, since no table changes under them.
        Strobes keep the unselected bytes of a read-write register; on other registers they are not defined."""
        value &= 0xFFFFFFFF
        if strobes != 0xF:
            read_write = address in (CSR_CTRL, CSR_IRQ_ENABLE, CSR_SRC_ROOT, CSR_DST_ROOT, CSR_GRANT_BASE,
                                     CSR_CTX_MASK) or (CSR_CTX_DATA <= address < CSR_CTX_DATA + 32 and address % 4 == 0)
            old_value, response = self.csr_read(address)
            assert read_write or response == RESP_SLVERR, "strobes on register %#x are not defined" % address
            lanes = sum(0xFF << 8 * byte for byte in range(4) if strobes >> byte & 1)
            value = old_value & ~lanes | value & lanes
        if address in INVALIDATE_KINDS:
            self._invalidate(address, value)
            response = RESP_OKAY
        elif address in (CSR_ID, CSR_STATUS):
            response = RESP_OKAY
        elif address == CSR_CTRL:
            self.ctrl = value & 1
            response = RESP_OKAY
        elif address == CSR_IRQ_STATUS:
            self.irq_status &= ~value & 1
            response = RESP_OKAY
        elif address == CSR_IRQ_ENABLE:
            self.irq_enable = value & 1
            response = RESP_OKAY
        elif address == CSR_SRC_ROOT:
            self.src_root = value
            response = RESP_OKAY
        elif address == CSR_DST_ROOT:
            self.dst_root = value
            response = RESP_OKAY
        elif address == CSR_GRANT_BASE:
            self.grant_base = value
            response = RESP_OKAY
        elif address == CSR_CTX_CMD:
            self._context_access(value & 0x3F, bool(value & CTX_CMD_WRITE))
            response = RESP_OKAY
        elif address == CSR_CTX_MASK:
            self.ctx_mask = value
            response = RESP_OKAY
        elif CSR_CTX_DATA <= address < CSR_CTX_DATA + 32 and address % 4 == 0:
            self.ctx_data[(address - CSR_CTX_DATA) // 4] = value
            response = RESP_OKAY
        else:
            response = RESP_SLVERR
        self.run()
        return response

    def nt_irq(self):
        return self.irq_status & self.irq_enable

    def _context_access(self, ring, write):
        context = self.contexts[ring]
        if not write:
            self.ctx_data = [context.lane(lane) for lane in range(8)]
            return
        new_word = b"".join(value.to_bytes(4, "little") for value in self.ctx_data)
        for byte in range(32):
            if self.ctx_mask >> byte & 1:
                context.word[byte] = new_word[byte]
        self.pending.add(ring)

    # INVALIDATES
    # Busy falls only when every message allocated before the sweep ended has its payload
    # write response, so once busy reads 0 no payload access uses a translation or grant
    # from before the invalidate. A frame that only such a translation reached is retired:
    # no payload read (src) or write (dst, grant) may reach it after busy reads 0.

    def _invalidate(self, register, value):
        kind = INVALIDATE_KINDS[register]
        cached = self.cached[kind]
        if kind == "grant" and not value & GNT_INV_ALL:
            cleared = [ref for ref in cached if ref == value & 0xFFFF]
        else:
            cleared = list(cached)
        reached_now = {self._reach(kind, key) for key in self.used_keys[kind]}
        stale = {cached.pop(key) for key in cleared} - reached_now
        for frame in sorted(stale):
            if frame < MEMORY_BYTES // PAGE_BYTES:
                self.retired.append((register, kind == "src", frame))

    def _reach(self, kind, key):
        """HPA frame that a translation of this kind and key gives now, or None."""
        if kind == "src":
            return self._walk(self.src_root, key << 12, need_write=False)[0]
        if kind == "dst":
            return self._walk(self.dst_root, key << 12, need_write=True)[0]
        entry = self.memory.read_u64((self.grant_base << 12) + 8 * key)
        if not entry & 1 or not entry >> 2 & 1:
            return None
        return self._walk(self.dst_root, entry >> 28 << 12, need_write=True)[0]

    def _remember(self, kind, key, frame):
        self.cached[kind][key] = frame
        self.used_keys[kind].add(key)

    # DOORBELLS

    def doorbell(self, ring, direction, tail):
        if direction == 0:
            self.contexts[ring].set_tx_tail(tail)
        else:
            self.contexts[ring].set_rx_tail(tail)
        self.pending.add(ring)
        self.run()

    # SCHEDULER

    def run(self):
        """Serves rings with work in round-robin order, up to four messages of one line pair a turn."""
        if not self.ctrl & 1:
            return
        while True:
            candidates = [ring for ring in self.pending if self.contexts[ring].has_work()]
            if not candidates:
                self.pending = set()
                return
            ring = min(candidates, key=lambda r: (r - self.next_ring) % RING_PAIRS)
            context = self.contexts[ring]
            tx_line = context.tx_slot() // LINE_BYTES
            rx_line = context.rx_slot() // LINE_BYTES
            for _ in range(TURN_MESSAGES):
                if not context.has_work():
                    break
                if context.tx_slot() // LINE_BYTES != tx_line or context.rx_slot() // LINE_BYTES != rx_line:
                    break
                self._message(ring, context)
                context.advance_heads()
            self.next_ring = (ring + 1) % RING_PAIRS

    # MESSAGE

    def _message(self, ring, context):
        message = Message(ring, context.tx_slot(), context.rx_slot())
        self.messages.append(message)
        memory = self.memory

        if memory.read_response(message.tx_slot) or memory.read_response(message.rx_slot):
            # The beats carry no usable descriptor, so no notify bit either.
            self._complete(message, ST_DESC_READ)
            return

        tx = int.from_bytes(memory.read(message.tx_slot, 16), "little")
        rx = int.from_bytes(memory.read(message.rx_slot, 16), "little")
        src_ipa = tx & ((1 << 48) - 1)
        length = tx >> 48 & 0x1FFF
        message.notify_tx = bool(tx >> 61 & 1)
        grant_ref = rx & 0xFFFF
        dst_offset = rx >> 16 & 0xFFF
        capacity = rx >> 28 & 0x1FFF
        message.notify_rx = bool(rx >> 61 & 1)

        if length == 0 or length > PAGE_BYTES:
            self._complete(message, ST_BAD_LENGTH)
            return
        if (src_ipa & 0xFFF) + length > PAGE_BYTES:
            self._complete(message, ST_PAGE_CROSS)
            return
        if length > capacity:
            self._complete(message, ST_CAPACITY)
            return

        src_page, fault = self._walk(self.src_root, src_ipa, need_write=False)
        if fault is not None:
            self._complete(message, {"read": ST_WALK_READ, "xlate": ST_SRC_XLATE, "perm": ST_SRC_PERM}[fault])
            return
        self._remember("src", src_ipa >> 12, src_page)

        dst_ipa, status = self._grant(grant_ref, context.domain(), dst_offset, length)
        if status != ST_OK:
            self._complete(message, status)
            return

        dst_page, fault = self._walk(self.dst_root, dst_ipa, need_write=True)
        if fault is not None:
            self._complete(message, {"read": ST_WALK_READ, "xlate": ST_DST_XLATE, "perm": ST_DST_PERM}[fault])
            return
        self._remember("dst", dst_ipa >> 12, dst_page)
        self._remember("grant", grant_ref, dst_page)

        message.src_hpa = src_page << 12 | (src_ipa & 0xFFF)
        message.dst_hpa = dst_page << 12 | dst_offset
        self._complete(message, self._move(message, length), length)

    def _walk(self, root, ipa, need_write):
        """Four-level walk. Returns (HPA page, None) or (None, 'read' | 'xlate' | 'perm').
        The permission is the AND over all four levels, and a bad entry below wins over it."""
        table = root << 12
        permitted = 1
        for level in range(4):
            index = ipa >> (39 - 9 * level) & 0x1FF
            address = table + 8 * index
            if self.memory.read_response(address) != RESP_OKAY:
                return None, "read"
            entry = self.memory.read_u64(address)
            if not entry & 1:
                return None, "xlate"
            if bool(entry >> 1 & 1) != (level < 3):
                return None, "xlate"
            table = (entry >> 12 & 0xFFFFFFFF) << 12
            permitted &= entry >> 3 & 1 if need_write else entry >> 2 & 1
        if not permitted:
            return None, "perm"
        return table >> 12, None

    def _grant(self, grant_ref, domain, offset, length):
        """Returns (consumer IPA, status)."""
        address = (self.grant_base << 12) + 8 * grant_ref
        if self.memory.read_response(address) != RESP_OKAY:
            return None, ST_GRANT_READ
        entry = self.memory.read_u64(address)
        valid = entry & 1
        writable = entry >> 2 & 1
        grant_domain = entry >> 12 & 0xFFFF
        frame = entry >> 28
        if not valid or grant_domain != domain or not writable or offset + length > PAGE_BYTES:
            return None, ST_GRANT
        return frame << 12 | offset, ST_OK

    def _move(self, message, length):
        """Copies the payload and returns the status. Marks bytes whose final value depends on timing."""
        memory = self.memory
        src = message.src_hpa
        dst = message.dst_hpa
        first_src_line = src // LINE_BYTES
        last_src_line = (src + length - 1) // LINE_BYTES
        message.writes.append((dst, length))

        error_line = None
        for line in range(first_src_line, last_src_line + 1):
            if memory.read_response(line * LINE_BYTES) != RESP_OKAY:
                error_line = line
                break

        if error_line is not None:
            # A W beat that needs no byte of the errored beat or a later one may leave before
            # the error is seen, or after it with its strobes cleared, so its bytes are unknown.
            # The others carry no strobes.
            first_dst_line = dst // LINE_BYTES
            last_dst_line = (dst + length - 1) // LINE_BYTES
            for line in range(first_dst_line, last_dst_line + 1):
                start = max(dst, line * LINE_BYTES)
                end = min(dst + length, (line + 1) * LINE_BYTES)
                last_source_line = (src + (end - 1 - dst)) // LINE_BYTES
                if last_source_line < error_line:
                    memory.forget(start, end - start)
            return ST_PAYLOAD_READ

        payload = memory.read(src, length)
        if memory.write_response(dst - dst % LINE_BYTES) != RESP_OKAY:
            # The write reached the memory or not; the bench may keep or drop it.
            memory.forget(dst, length)
            return ST_PAYLOAD_WRITE
        memory.write(dst, payload)
        return ST_OK

    def _complete(self, message, status, length=0):
        message.status = status
        message.length = length
        word = completion_word(status, length).to_bytes(4, "little")
        for direction, slot, notify in ((0, message.tx_slot, message.notify_tx),
                                        (1, message.rx_slot, message.notify_rx)):
            self.memory.write(slot, word)
            if self.memory.write_response(slot - slot % LINE_BYTES) != RESP_OKAY:
                # Every write-back to the line gets this response, whatever words it merges.
                # The bench may keep or drop the word; the notification is suppressed.
                self.memory.forget(slot, 4)
                self.irq_status |= 1
            elif notify:
                self.notify_count[2 * message.ring + direction] += 1
        if status != ST_OK:
            self.irq_status |= 1
