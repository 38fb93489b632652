--- a/model/imd3cal_model.py
+++ b/model/imd3cal_model.py
@@ -438,3 +438,32 @@ class SaturationStatus:
 
 def byte_mask(strobes):
     return sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
+
+
+# Identification and abandon count (1.4)
+
+ID_REVISION = 2
+ABANDONS_MAX = 0xFFFF
+
+
+def id_value(lanes):
+    return (0x1D3C << 16) | (lanes << 8) | (ID_REVISION << 4) | BANKS
+
+
+@dataclass
+class AbandonCount:
+    """ABANDONS and IRQ_STATUS.ABANDON, as software reads them."""
+    count: int = 0
+    irq_status: int = 0
+
+    def abandon(self):
+        if self.count != ABANDONS_MAX:
+            self.count += 1
+        self.irq_status |= IRQ_ABANDON
+
+    def clear_irq(self, data, strobes=0xF):
+        self.irq_status &= ~(data & byte_mask(strobes) & 0x7)
+
+    def reset(self):
+        self.count = 0
+        self.irq_status = 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -323,6 +323,56 @@ def saturated_masks_add_up():
     print("    masks add up over clean commits, clears honour the strobes")
 
 
+# Abandon count and identification (1.4)
+
+class WrappingCount(model.AbandonCount):
+    """Release 1.3's count, which wraps at 2^16."""
+
+    def abandon(self):
+        self.count = (self.count + 1) & 0xFFFF
+        self.irq_status |= model.IRQ_ABANDON
+
+
+def abandon_faults(count):
+    faults = []
+    for n in range(1, model.ABANDONS_MAX + 1):
+        count.abandon()
+        if count.count != n:
+            return [f"abandon {n} reads {count.count}"]
+    for n in range(model.ABANDONS_MAX + 1, model.ABANDONS_MAX + 9):
+        count.clear_irq(model.IRQ_ABANDON)
+        if count.irq_status & model.IRQ_ABANDON:
+            faults.append(f"ABANDON still set after its clear before abandon {n}")
+        count.abandon()
+        if count.count != model.ABANDONS_MAX:
+            faults.append(f"abandon {n} reads {count.count}, not {model.ABANDONS_MAX}")
+        if not count.irq_status & model.IRQ_ABANDON:
+            faults.append(f"abandon {n} left ABANDON clear")
+    count.reset()
+    if (count.count, count.irq_status) != (0, 0):
+        faults.append(f"core reset left count {count.count}, status {count.irq_status:x}")
+    return faults
+
+
+@test
+def abandon_count_saturates():
+    faults = abandon_faults(model.AbandonCount())
+    check(not faults, "; ".join(faults))
+    wrapped = abandon_faults(WrappingCount())
+    check(wrapped == ["abandon 65536 reads 0, not 65535"] + [f"abandon {n} reads {n - 65536}, not 65535"
+                                                          for n in range(65537, 65544)],
+          f"a wrapping count gave {wrapped}")
+    print(f"    the count holds at {model.ABANDONS_MAX} and ABANDON is set by every abandon; a wrapping count is found")
+
+
+@test
+def id_reads_revision_2():
+    values = {lanes: model.id_value(lanes) for lanes in (1, 2)}
+    check(values == {1: 0x1D3C0126, 2: 0x1D3C0226}, f"ID {values}")
+    check((values[2] >> 4) & 0xF == model.ID_REVISION == 2, f"revision {(values[2] >> 4) & 0xF}")
+    print(f"    ID reads {values[2]:08x} at two lanes, {values[1]:08x} at one")
+
+
 # Whole iteration
 
 @test
