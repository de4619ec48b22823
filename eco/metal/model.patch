--- a/model/scu_model.py
+++ b/model/scu_model.py
@@ -5,6 +5,7 @@
 import sys
 from dataclasses import dataclass, field
 
+ID_VALUE = 0x5343_5502
 WINDOW_DEPTH = 64
 LANES = 10
 LANE_BITS = 16
@@ -201,6 +202,7 @@
 class Capture:
     records: list
     words: list
+    triggered: bool = False
 
 
 class Encoder:
@@ -221,6 +223,7 @@
         self.stopping = False
         self.stopped = False
         self.slot_index = 0
+        self.triggered = False
 
     def _emit(self, records, record):
         self.writer.append(record)
@@ -292,6 +295,7 @@
             if slot.kept:
                 self.drop_count = min(self.drop_count + 1, GAP_COUNT_MAX)
                 self.drop_trigger |= slot.trigger
+                self.triggered |= slot.trigger
             return records
 
         # overflow ends, with a gap record if anything was dropped
@@ -300,6 +304,8 @@
 
         # fold or code
         data = slot.data & VECTOR_MASK
+        if slot.kept:
+            self.triggered |= slot.trigger
         if slot.kept and not slot.trigger and data == self.last:
             if not self.run_count:
                 self.run_first_slot = index
@@ -329,7 +335,7 @@
             if self.stopped:
                 break
         records += self.finish()
-        return Capture(records, self.writer.words())
+        return Capture(records, self.writer.words(), self.triggered)
 
 
 # Decoder events
--- a/model/test_scu_model.py
+++ b/model/test_scu_model.py
@@ -10,6 +10,7 @@
 
 from scu_model import (  # noqa: E402
     GAP_COUNT_MAX,
+    ID_VALUE,
     LANES,
     SETS,
     WINDOW_DEPTH,
@@ -497,6 +498,65 @@
     check_round_trip(slots, capture)
 
 
+# TRIGGERED
+
+def test_id_value():
+    assert ID_VALUE == 0x5343_5502
+
+
+def stop_in_overflow_then_trigger():
+    stop = Slot(valid=True, qualify=True, data=Y, accept=False, stop=True)
+    return [kept(X), stop, kept(Y, trigger=True, accept=False), kept(Y, trigger=True)]
+
+
+@pytest.mark.parametrize("slots, expected", [
+    ([kept(X), kept(Y)], False),
+    ([kept(X), kept(Y, trigger=True)], True),
+    ([kept(X, trigger=True)], True),
+    ([kept(X), kept(X, trigger=True), kept(X)], True),
+    ([kept(X), kept(Y, trigger=True, accept=False), kept(X)], True),
+    ([kept(X), Slot(valid=False, qualify=True, trigger=True, data=Y), kept(X)], False),
+    ([kept(X), Slot(valid=True, qualify=True, trigger=True, data=Y, stop=True)], False),
+    ([kept(X), Slot(stop=True), kept(Y, trigger=True)], False),
+    (stop_in_overflow_then_trigger(), False),
+], ids=["no trigger", "coded", "first vector", "on a copy", "dropped", "not valid", "in the stop slot",
+        "after the stop", "while stopping in overflow"])
+def test_triggered_outcome(slots, expected):
+    capture = Encoder().capture(slots)
+    assert capture.triggered == expected
+    events = decode(capture.words)[0]
+    assert any(event.trigger for event in events if not isinstance(event, Marker)) == expected
+
+
+def test_triggered_from_its_slot_on():
+    encoder = Encoder()
+    flags = []
+    for slot in [kept(X), kept(X), kept(Y, trigger=True, accept=False), kept(X), kept(Y)]:
+        encoder.step(slot)
+        flags.append(encoder.triggered)
+    assert flags == [False, False, True, True, True]
+
+
+def test_triggered_cleared_for_next_capture():
+    encoder = Encoder()
+    assert encoder.capture([kept(X, trigger=True), kept(Y)]).triggered
+    assert not encoder.capture([kept(X), kept(Y)]).triggered
+
+
+def test_triggered_random_streams():
+    outcomes = set()
+    for seed in range(40):
+        rng = random.Random(1000 + seed)
+        slots = random_slots(rng, 200, stop_in_overflow=seed % 8 == 0)
+        for slot in slots:
+            slot.trigger = slot.trigger and rng.random() < 0.2
+        capture = Encoder().capture(slots)
+        expected = any(item.trigger for item, _ in expected_stream(slots))
+        assert capture.triggered == expected
+        outcomes.add(expected)
+    assert outcomes == {False, True}
+
+
 def test_demo_runs(capsys):
     assert main(["--demo"]) == 0
     assert "word 0" in capsys.readouterr().out
--- a/model/README.rst
+++ b/model/README.rst
@@ -9,6 +9,10 @@
 is its complement) and whether capture stops. The model uses the standard
 library only, and the window depth is a parameter (48 by default).
 
+For the metal revision a capture also reports ``TRIGGERED``, which is true
+when a kept vector with the trigger was taken or dropped in it, and
+``ID_VALUE`` holds the revision's identifier.
+
 The tests need pytest and run from the top of the checkout::
 
     python3 -m pytest -q model/
