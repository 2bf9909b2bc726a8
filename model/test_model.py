import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mre_model as m  # noqa: E402

# Hand-built layout. IPA 0x40203000 has indices 0, 1, 1, 3 at levels 0 to 3.
# Producer tables in frames 1 to 4 map it to HPA frame 0x20; consumer tables in frames 5 to 8
# map it to frame 0x30; grant 5 in the table at frame 9 names consumer frame 0x40203.
# Upper entries give read and write (0xF), since permissions count at every level.
IPA = 0x40203000
PRODUCER_ENTRIES = {0x1000: 0x200F, 0x2008: 0x300F, 0x3008: 0x400F, 0x4018: 0x2000D}
CONSUMER_ENTRIES = {0x5000: 0x600F, 0x6008: 0x700F, 0x7008: 0x800F, 0x8018: 0x30009}
GRANT_5 = (0x9028, 0x1 | 0x4 | 0x42 << 12 | 0x40203 << 28)
TX_BASE = 0xA000
RX_BASE = 0xB000


def build():
    memory = m.HostMemory()
    for address, value in list(PRODUCER_ENTRIES.items()) + list(CONSUMER_ENTRIES.items()) + [GRANT_5]:
        memory.write_u64(address, value)
    memory.write(0x20000, bytes((3 * k + 1) & 0xFF for k in range(4096)))
    engine = m.Engine(memory)
    engine.csr_write(m.CSR_SRC_ROOT, 1)
    engine.csr_write(m.CSR_DST_ROOT, 5)
    engine.csr_write(m.CSR_GRANT_BASE, 9)
    lanes = [TX_BASE, 0, RX_BASE, 0, 0, 0, 0x2 | 0x2 << 4 | 1 << 8 | 0x42 << 16, 0]
    for lane, value in enumerate(lanes):
        engine.csr_write(m.CSR_CTX_DATA + 4 * lane, value)
    engine.csr_write(m.CSR_CTX_MASK, 0xFFFFFFFF)
    engine.csr_write(m.CSR_CTX_CMD, 0x100)
    engine.csr_write(m.CSR_CTRL, 1)
    return memory, engine


def post(memory, slot, tx_low, rx_low):
    memory.write(TX_BASE + 16 * slot, tx_low.to_bytes(8, "little") + b"\x11" * 8)
    memory.write(RX_BASE + 16 * slot, rx_low.to_bytes(8, "little") + b"\x22" * 8)


def one_message():
    """64 bytes from the producer page to the start of grant 5's frame."""
    memory, engine = build()
    post(memory, 0, IPA | 64 << 48, 5 | 64 << 28)
    engine.doorbell(0, 1, 1)
    engine.doorbell(0, 0, 1)
    return memory, engine


def word(memory, address):
    return int.from_bytes(memory.read(address, 4), "little")


class HandExamples(unittest.TestCase):

    def test_one_message(self):
        memory, engine = build()
        # 100 bytes from IPA offset 0x10, notify TX; grant 5, offset 0x80, capacity 100.
        post(memory, 0, 0x40203010 | 100 << 48 | 1 << 61, 5 | 0x80 << 16 | 100 << 28)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        self.assertEqual(memory.read(0x30080, 100), memory.read(0x20010, 100))
        self.assertEqual(memory.read(0x3007F, 1), b"\x00")
        self.assertEqual(memory.read(0x300E4, 1), b"\x00")
        self.assertEqual(word(memory, TX_BASE), 0x00640001)
        self.assertEqual(word(memory, RX_BASE), 0x00640001)
        self.assertEqual(memory.read(TX_BASE + 4, 4), (0x40203010 | 100 << 48 | 1 << 61).to_bytes(8, "little")[4:])
        self.assertEqual(memory.read(TX_BASE + 8, 8), b"\x11" * 8)
        self.assertEqual(engine.notify_count[0:2], [1, 0])
        self.assertEqual(engine.irq_status, 0)

    def test_status_priority(self):
        memory, engine = build()
        # Slot 0: length 0, also over capacity 0: BAD_LENGTH (13) -> word 0xD3.
        post(memory, 0, 0x40203000, 5)
        # Slot 1: offset 4000 + 200 crosses the page and exceeds capacity 100: PAGE_CROSS -> 0x13.
        post(memory, 1, 0x40203FA0 | 200 << 48, 5 | 100 << 28)
        # Slot 2: capacity 299 for 300 bytes: CAPACITY -> 0x23.
        post(memory, 2, 0x40203000 | 300 << 48, 5 | 299 << 28)
        # Slot 3: grant 6 is empty, and the page is fine: GRANT -> 0x53.
        post(memory, 3, 0x40203000 | 16 << 48, 6 | 16 << 28)
        engine.doorbell(0, 1, 4)
        engine.doorbell(0, 0, 4)
        self.assertEqual([word(memory, TX_BASE + 16 * slot) for slot in range(4)], [0xD3, 0x13, 0x23, 0x53])
        self.assertEqual(engine.irq_status, 1)

    def test_walk_read_over_grant_read(self):
        memory, engine = build()
        memory.read_resp[0x4018 // 64] = m.RESP_SLVERR
        memory.read_resp[0x9028 // 64] = m.RESP_SLVERR
        post(memory, 0, 0x40203000 | 16 << 48, 5 | 16 << 28)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        self.assertEqual(word(memory, TX_BASE), 0x93)

    def test_permission_at_every_level(self):
        memory, engine = build()
        # Slot 0: the producer's level-2 entry gives write only: SRC_PERM -> 0x43.
        memory.write_u64(0x3008, 0x400B)
        post(memory, 0, IPA | 16 << 48, 5 | 16 << 28)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        self.assertEqual(word(memory, TX_BASE), 0x43)
        # Slot 1: the same, with an invalid leaf below it: SRC_XLATE -> 0x33.
        memory.write_u64(0x4018, 0x2000C)
        post(memory, 1, IPA | 16 << 48, 5 | 16 << 28)
        engine.doorbell(0, 1, 2)
        engine.doorbell(0, 0, 2)
        self.assertEqual(word(memory, TX_BASE + 16), 0x33)
        # Slot 2: producer restored; the consumer's level-1 entry gives read only: DST_PERM -> 0x73.
        memory.write_u64(0x3008, 0x400F)
        memory.write_u64(0x4018, 0x2000D)
        memory.write_u64(0x6008, 0x7007)
        post(memory, 2, IPA | 16 << 48, 5 | 16 << 28)
        engine.doorbell(0, 1, 3)
        engine.doorbell(0, 0, 3)
        self.assertEqual(word(memory, RX_BASE + 32), 0x73)

    def test_write_back_error(self):
        memory, engine = build()
        # The TX descriptor line answers SLVERR to writes: no TX notification, the error interrupt.
        memory.write_resp[TX_BASE // 64] = m.RESP_SLVERR
        post(memory, 0, IPA | 100 << 48 | 1 << 61, 5 | 100 << 28 | 1 << 61)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        self.assertEqual(bytes(memory.unknown[TX_BASE:TX_BASE + 4]), b"\x01" * 4)
        self.assertEqual(word(memory, RX_BASE), 0x00640001)
        self.assertEqual(engine.notify_count[0:2], [0, 1])
        self.assertEqual(engine.irq_status, 1)

    def test_payload_read_error_on_beat_two(self):
        memory, engine = build()
        # 256 aligned bytes from HPA 0x20400 to 0x30100; the read of line 0x20480 errs.
        memory.read_resp[0x20480 // 64] = m.RESP_SLVERR
        post(memory, 0, 0x40203400 | 256 << 48, 5 | 0x100 << 16 | 256 << 28)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        self.assertEqual(word(memory, RX_BASE), 0xB3)
        self.assertEqual(bytes(memory.unknown[0x30100:0x30180]), b"\x01" * 128)
        self.assertEqual(bytes(memory.unknown[0x30180:0x30200]), b"\x00" * 128)
        self.assertEqual(memory.read(0x30180, 128), bytes(128))

    def test_ring_order_and_heads(self):
        memory, engine = build()
        for slot in range(4):
            post(memory, slot, IPA + 64 * slot | 64 << 48, 5 | 64 * slot << 16 | 64 << 28)
        engine.doorbell(0, 1, 4)
        engine.doorbell(0, 0, 4)
        for slot in range(4):
            self.assertEqual(memory.read(0x30000 + 64 * slot, 64), memory.read(0x20000 + 64 * slot, 64))
        engine.csr_write(m.CSR_CTX_CMD, 0)
        self.assertEqual(engine.csr_read(m.CSR_CTX_DATA + 16), (0x00040004, m.RESP_OKAY))
        self.assertEqual(engine.csr_read(m.CSR_CTX_DATA + 20), (0x00040004, m.RESP_OKAY))

    def test_registers(self):
        memory, engine = build()
        self.assertEqual(engine.csr_read(m.CSR_ID), (0x4D524501, m.RESP_OKAY))
        self.assertEqual(engine.csr_read(0x00C), (0, m.RESP_SLVERR))
        self.assertEqual(engine.csr_write(0x00C, 1), m.RESP_SLVERR)
        engine.irq_status = 1
        engine.csr_write(m.CSR_IRQ_STATUS, 0)
        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 1)
        engine.csr_write(m.CSR_IRQ_STATUS, 1)
        self.assertEqual(engine.csr_read(m.CSR_IRQ_STATUS)[0], 0)
        engine.csr_write(m.CSR_IRQ_ENABLE, 0xFFFFFFFF)
        self.assertEqual(engine.csr_read(m.CSR_IRQ_ENABLE)[0], 1)

    def test_masked_context_write_keeps_heads(self):
        memory, engine = build()
        post(memory, 0, IPA | 8 << 48, 5 | 8 << 28)
        engine.doorbell(0, 1, 1)
        engine.doorbell(0, 0, 1)
        engine.csr_write(m.CSR_CTX_DATA + 24, 0)
        engine.csr_write(m.CSR_CTX_DATA + 28, 0xC0FFEE05)
        engine.csr_write(m.CSR_CTX_MASK, 0xF0000000)
        engine.csr_write(m.CSR_CTX_CMD, 0x100)
        engine.csr_write(m.CSR_CTX_CMD, 0)
        self.assertEqual(engine.csr_read(m.CSR_CTX_DATA + 16)[0], 0x00010001)
        self.assertEqual(engine.csr_read(m.CSR_CTX_DATA + 24)[0] >> 8 & 1, 1)
        self.assertEqual(engine.csr_read(m.CSR_CTX_DATA + 28)[0], 0xC0FFEE05)

    def test_invalidate_retires_old_frames(self):
        memory, engine = one_message()
        # Both leaves move: consumer page to frame 0x31, producer page to frame 0x21.
        memory.write_u64(0x8018, 0x31009)
        memory.write_u64(0x4018, 0x2100D)
        engine.csr_write(m.CSR_DST_INV, 0)
        engine.csr_write(m.CSR_SRC_INV, 0)
        self.assertEqual(engine.retired, [(m.CSR_DST_INV, False, 0x30), (m.CSR_SRC_INV, True, 0x20)])
        # Nothing was translated since, so a second invalidate retires nothing.
        engine.csr_write(m.CSR_SRC_INV, 0)
        self.assertEqual(len(engine.retired), 2)

    def test_grant_invalidate_retires_only_its_reference(self):
        memory, engine = one_message()
        # Grant 5 moves to consumer IPA page 0x40204, which maps frame 0x32.
        memory.write_u64(0x8020, 0x32009)
        memory.write_u64(0x9028, 0x1 | 0x4 | 0x42 << 12 | 0x40204 << 28)
        engine.csr_write(m.CSR_GNT_INV, 6)
        self.assertEqual(engine.retired, [])
        engine.csr_write(m.CSR_GNT_INV, 5)
        self.assertEqual(engine.retired, [(m.CSR_GNT_INV, False, 0x30)])


if __name__ == "__main__":
    unittest.main()
