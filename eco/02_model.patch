diff -ru a/model/rc_model.py b/model/rc_model.py
--- a/model/rc_model.py	2026-12-26 03:22:57.460439628 +0000
+++ b/model/rc_model.py	2026-12-26 03:22:57.682067230 +0000
@@ -12,6 +12,7 @@
               8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9]
 
 RATIO_ONE = 0x4000
+RATIO_MIN = 0x1000
 RATIO_MAX = 0xFFFF
 ESTIMATE_MAX = 0xFFFFF
 COUNT_MASK = (1 << 22) - 1
@@ -30,7 +31,7 @@
     "FULLNESS": 0x10,
     "COUNTERS": 0x11,
 }
-REGISTER_ID = 0x52430001
+REGISTER_ID = 0x52430002
 WRITABLE = {
     0x01: 0xFFFFFFFF,
     0x02: 0xFFFFFFFF,
@@ -468,7 +469,7 @@
             if entry.estimate == 0:
                 ratio = RATIO_ONE
             else:
-                ratio = min((count << 18) // entry.estimate, RATIO_MAX)
+                ratio = max(min((count << 18) // entry.estimate, RATIO_MAX), RATIO_MIN)
             bank = entry.parity
             self.history[bank][entry.row] = ratio
             if entry.row == self.written_rows[bank]:
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-26 03:22:57.466665957 +0000
+++ b/tests/test_model.py	2026-12-26 03:22:57.682367543 +0000
@@ -280,6 +280,72 @@
         rc.decide([100] * 6)
 
 
+# RATIO FLOOR
+
+def booked_ratio(estimate, count):
+    rc = controller()
+    rc.decide([estimate] * 6)
+    assert rc.book_count(m.encode_count(count, m.make_tag(0, 0, 0)))
+    assert rc.written_rows == [1, 0]
+    return rc.history[0][0]
+
+
+def test_floor_count_zero():
+    # 0 * 2^18 / 1000 = 0, raised to 0x1000
+    assert booked_ratio(1000, 0) == 0x1000
+
+
+@pytest.mark.parametrize("count, ratio", [(3071, 0x1000), (3072, 0x1000), (3073, 0x1001)])
+def test_floor_edge(count, ratio):
+    # E = 3 * 2^16, so Q = floor(4 * count / 3): 3071 -> 4094, 3072 -> 4096, 3073 -> 4097
+    assert booked_ratio(3 * 2**16, count) == ratio
+
+
+def test_floor_estimate_one():
+    # 4 * 0 < 1 goes through the divider and gives 0, and 4 * 1 >= 1 saturates
+    assert booked_ratio(1, 0) == 0x1000
+    assert booked_ratio(1, 1) == 0xFFFF
+
+
+def test_floor_leaves_zero_estimate():
+    assert booked_ratio(0, 0) == 0x4000
+    assert booked_ratio(0, 500) == 0x4000
+
+
+def test_floor_leaves_saturation():
+    # 249 * 2^18 / 1000 = 65,273.856, and 4 * 250 >= 1000 saturates
+    assert booked_ratio(1000, 249) == 65273
+    assert booked_ratio(1000, 250) == 0xFFFF
+
+
+def test_floor_excluded_entry_writes_nothing():
+    rc = controller()
+    rc.decide([1000] * 6)
+    next_frame(rc, hist_reset=1)
+    assert rc.book_count(m.encode_count(0, m.make_tag(0, 0, 0)))
+    assert rc.written_rows == [0, 0]
+    assert rc.history[0][0] is None
+
+
+def test_floored_ratio_read_back():
+    # C = (1000 * 0x1000 + 0x2000) >> 14 = 4,104,192 >> 14 = 250
+    rc = controller()
+    rc.decide([1000] * 6)
+    rc.book_count(m.encode_count(0, m.make_tag(0, 0, 0)))
+    next_frame(rc)
+    rc.decide([1000] * 6)
+    assert rc.last_decision["ratio"] == 0x1000
+    assert rc.last_decision["corrected"] == [250] * 6
+
+
+# REGISTERS
+
+def test_id_metal_revision():
+    rc = m.RateController(lanes=6)
+    assert rc.read_register(m.REGISTERS["ID"]) == 0x52430002
+    assert rc.read_register(m.REGISTERS["ID"]) & 0xFF == 2
+
+
 # STREAM AND SCENARIOS
 
 def test_ctu_structure():
