diff --git a/model/vcb_model.py b/model/vcb_model.py
index 48af95b..f083094 100644
--- a/model/vcb_model.py
+++ b/model/vcb_model.py
@@ -1,4 +1,4 @@
-"""Reference model of the vcb packet path: cells, channels, frames and their checks."""
+"""Reference model of the vcb packet path (cells, channels, frames and their checks) and of its error log."""
 
 from collections import deque
 from dataclasses import dataclass, field
@@ -569,3 +569,86 @@ class Buffer:
             if vc is None:
                 return frames
             frames.append(frame)
+
+
+# Register map, as far as responses go
+
+VERSION = 0x5643_0101
+
+REGISTERS = {
+    0x000: "VERSION", 0x004: "CTRL", 0x008: "SCID", 0x00C: "INSERT_ZONE",
+    0x010: "FRAME_TIMEOUT", 0x014: "FLUSH_TIMEOUT", 0x018: "IRQ_STATUS", 0x01C: "IRQ_ENABLE",
+    0x020: "ERR_INJECT", 0x024: "STATUS", 0x180: "IDLE_FRAMES", 0x184: "ECC_CORRECTED",
+    0x188: "ECC_UNCORRECTABLE", 0x18C: "BAD_FRAMES", 0x190: "SCRUB_PASSES",
+    0x194: "ECC_UNCORRECTABLE_ADDR", 0x198: "ECC_CORRECTED_ADDR",
+}
+
+
+def register_name(address, num_vc=NUM_VC):
+    """Name of the register at a byte address, None where unmapped. The low two bits are ignored."""
+    address &= 0xFFC
+    if address in REGISTERS:
+        return REGISTERS[address]
+    for base, name, count in ((0x040, "VC_CONFIG", num_vc), (0x080, "APID_ENTRY", 16),
+                              (0x0C0, "PORT_CONFIG", NUM_PORTS), (0x100, "PORT_PACKETS", NUM_PORTS),
+                              (0x110, "PORT_DROPPED", NUM_PORTS), (0x120, "PORT_TRUNCATED", NUM_PORTS),
+                              (0x140, "VC_FRAMES", num_vc)):
+        if base <= address < base + 4 * count:
+            return f"{name}[{(address - base) // 4}]"
+    return None
+
+
+def response(address, num_vc=NUM_VC):
+    return "OKAY" if register_name(address, num_vc) else "SLVERR"
+
+
+# Error log: ECC_UNCORRECTABLE_ADDR and ECC_CORRECTED_ADDR
+
+LOG_VALID = 1 << 31
+LOG_SCRUBBER = 1 << 30
+
+
+def log_word(scrubber, bank, address):
+    return LOG_VALID | (LOG_SCRUBBER if scrubber else 0) | (bank << 9) | address
+
+
+def log_fields(value):
+    """(valid, scrubber, bank, address) of a register value."""
+    return bool(value & LOG_VALID), bool(value & LOG_SCRUBBER), (value >> 9) & 0x3, value & 0x1FF
+
+
+class ErrorRecord:
+    """Counter and log of one kind of error, one core cycle at a time.
+
+    An event is the (bank, address) of a word read with an error of this kind.
+    A clearing write and an event in the same cycle: the clear comes first. A
+    reset is not a clear: while it applies, both read 0 and events are dropped.
+    """
+
+    def __init__(self):
+        self.count = 0
+        self.log = 0
+
+    def cycle(self, reader=None, scrubber=None, clear_count=False, clear_log=False, reset=False):
+        if reset:
+            self.count = 0
+            self.log = 0
+            return
+        if clear_count:
+            self.count = 0
+        if clear_log:
+            self.log = 0
+        events = [(1, scrubber), (0, reader)]
+        self.count = (self.count + sum(1 for _, word in events if word is not None)) & 0xFFFFFFFF
+        for source, word in events:
+            if word is not None and not self.log & LOG_VALID:
+                self.log = log_word(source, *word)
+
+
+def reset_cycles(own_edges, core_edges, fall, rise):
+    """Indexes k of the core cycles (core_edges[k] to core_edges[k + 1]) in which a
+    reset applies: from the second rising edge of its own clock after its pin
+    falls until the second after its pin rises."""
+    start = [t for t in own_edges if t > fall][1]
+    end = [t for t in own_edges if t > rise][1]
+    return [k for k in range(len(core_edges) - 1) if start <= core_edges[k] < end]
diff --git a/tests/test_model.py b/tests/test_model.py
index a873a5c..3a01cf3 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -480,3 +480,78 @@ def test_round_trip_packets_frames_packets():
     assert received == sent
     assert extractor.lost_frames == 0
     assert vcids - {m.IDLE_VCID} == {vc for vc in sent if sent[vc]}
+
+
+# Registers and the error log
+
+def test_version_and_log_addresses():
+    assert m.VERSION == 0x5643_0101
+    assert m.register_name(0x194) == "ECC_UNCORRECTABLE_ADDR"
+    assert m.register_name(0x19B) == "ECC_CORRECTED_ADDR"
+    assert [m.response(a) for a in (0x190, 0x194, 0x198, 0x19C, 0x1FC)] == ["OKAY"] * 3 + ["SLVERR"] * 2
+    assert m.response(0x040 + 4 * m.NUM_VC) == "SLVERR"
+    assert m.response(0x140 + 4 * (m.NUM_VC - 1)) == "OKAY"
+
+
+def test_log_names_the_word_read():
+    # Word 2 of cell 37 lies in bank 1 at address 74
+    value = m.log_word(False, *m.bank_location(37, 2))
+    assert value == 0x8000_024A
+    assert m.log_fields(value) == (True, False, 1, 74)
+    assert m.log_fields(m.log_word(True, 3, 511)) == (True, True, 3, 511)
+    assert m.log_fields(0) == (False, False, 0, 0)
+
+
+def test_first_event_kept_and_later_ones_counted():
+    record = m.ErrorRecord()
+    record.cycle(reader=(1, 74))
+    record.cycle(scrubber=(2, 10))
+    record.cycle(reader=(0, 3), scrubber=(3, 4))
+    assert record.log == m.log_word(False, 1, 74)
+    assert record.count == 4
+
+
+def test_clear_meets_an_event():
+    # An older event is logged; a clear and a new event in one cycle leave the new one
+    record = m.ErrorRecord()
+    record.cycle(reader=(0, 6))
+    record.cycle(reader=(0, 7), clear_log=True)
+    assert record.log == m.log_word(False, 0, 7)
+    record.cycle(clear_log=True)
+    assert record.log == 0
+    record.cycle(reader=(0, 8), clear_count=True)
+    assert record.count == 1 and record.log == m.log_word(False, 0, 8)
+
+
+def test_reader_and_scrubber_in_one_cycle():
+    record = m.ErrorRecord()
+    record.cycle(reader=(0, 1), scrubber=(1, 2))
+    assert record.log == m.log_word(True, 1, 2)
+    assert record.count == 2
+    record.cycle(reader=(0, 3), scrubber=(2, 4), clear_log=True)
+    assert record.log == m.log_word(True, 2, 4)
+    assert record.count == 4
+
+
+def test_reset_is_not_a_clear():
+    record = m.ErrorRecord()
+    record.cycle(scrubber=(1, 0))
+    for _ in range(3):
+        record.cycle(reader=(0, 2), reset=True)
+        assert (record.count, record.log) == (0, 0)
+    record.cycle(reader=(0, 5))
+    assert (record.count, record.log) == (1, m.log_word(False, 0, 5))
+
+
+def test_configuration_reset_window():
+    # clk_cfg at half the core rate with rising edges aligned: the reset
+    # applies from the second clk_cfg edge after the pin falls to the second
+    # after it rises, and the core cycle that starts there counts again
+    core_edges = [8.333 * k for k in range(40)]
+    cfg_edges = core_edges[::2]
+    cycles = m.reset_cycles(cfg_edges, core_edges, fall=20.0, rise=130.0)
+    assert cycles == list(range(6, 18))
+    record = m.ErrorRecord()
+    for k in range(39):
+        record.cycle(reader=(0, k) if k in (17, 18) else None, reset=k in cycles)
+    assert (record.count, record.log) == (1, m.log_word(False, 0, 18))
