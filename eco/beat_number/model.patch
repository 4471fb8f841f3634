--- a/model/cfe_model.py
+++ b/model/cfe_model.py
@@ -313,7 +313,7 @@
         'status': (beat >> 8) & 7,
         'delay_edge': (beat >> 11) & 1,
         'frequency_edge': (beat >> 12) & 1,
-        'spare': (beat >> 13) & 7,
+        'sequence': (beat >> 13) & 7,
         'delay': (beat >> 16) & 0x3FF,
         'frequency': (beat >> 26) & 0x3FFFFF,
         'amplitude': (beat >> 48) & 0xFFFF,
@@ -324,6 +324,32 @@
     if status != OK:
         return pack_result(tag, status)
     return pack_result(tag, OK, **values)
+
+
+# Sequence number
+# Beats are listed in delivery order, so the k-th beat after a reset marker (or the start) is the
+# k-th delivered since the functional logic left reset.
+
+SEQUENCE_SHIFT = 13
+SEQUENCE_MASK = 7 << SEQUENCE_SHIFT
+
+
+def with_sequence(beat, number):
+    assert beat & SEQUENCE_MASK == 0
+    return beat | ((number & 7) << SEQUENCE_SHIFT)
+
+
+def number_beats(beats):
+    numbered = []
+    delivered = 0
+    for beat in beats:
+        if beat == RESET_MARKER:
+            delivered = 0
+            numbered.append(beat)
+        else:
+            numbered.append(with_sequence(beat, delivered))
+            delivered += 1
+    return numbered
 
 
 # Packets
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,7 @@
 READY = 0x6
 RESET = 0x7
 MARK = 0x8
+BIST = 0x9
 END = 0xF
 
 # Cycle estimate
@@ -32,6 +33,7 @@
 LANE_THRESHOLD = 280
 RANDOM_PACE = 3
 SETTLE_CYCLES = 8
+BIST_VISIT_CYCLES = 28
 
 
 class Case:
@@ -165,12 +167,12 @@
     def mark(self, which):
         self.op(MARK, which)
 
-    def reset(self, cycles=4):
+    def reset(self, cycles=4, through_bist=False):
         assert self.low == self.high == len(self.blocks), 'reset with the sample position open'
         pending = len([beat for beat in self.expect if beat is not model.RESET_MARKER])
         if pending > self.drained:
             self.drain_known = False
-        self.op(RESET, cycles)
+        self.op(BIST if through_bist else RESET, cycles)
         self.expect.append(model.RESET_MARKER)
         for window in (self.window_low, self.window_high):
             window.reset()
@@ -179,7 +181,7 @@
         self.next_index = 0
         self.step = model.BIN_STEP_RESET
         self.reading = None
-        self.time += cycles + 3
+        self.time += cycles + 3 + (BIST_VISIT_CYCLES if through_bist else 0)
         self.lane_end = self.time
 
         # one word offered before the readies rise, taken in the first ready cycle
@@ -387,6 +389,7 @@
         if self.words is None:
             self.build_samples()
         self.resolve()
+        self.expect = model.number_beats(self.expect)
         folder = os.path.join(CASES, self.name)
         os.makedirs(folder, exist_ok=True)
         write_hex(os.path.join(folder, 'samples.hex'), self.words, 16)
@@ -869,9 +872,158 @@
     return case
 
 
+# Sequence number
+
+def numbered_spans(case, count):
+    """Starts of count spans spread over the valid rows, for descriptors with the samples stopped."""
+    oldest = case.window_high.oldest_row
+    last_first_row = case.window_low.newest_row - 258
+    return [16 * (oldest + 2 + (last_first_row - oldest - 2) * number // max(1, count - 1))
+            + case.rng.randrange(16) for number in range(count)]
+
+
+def number_wrap():
+    case = Case('number_wrap', 1301, 'the sequence number wraps under long random back-pressure')
+    rng = case.rng
+    prefill(case, 2100)
+    case.notes.append('Forty beats with the samples stopped, so every status is exact: four estimates,')
+    case.notes.append('eight EARLY, eight EXPIRED and twenty bad packets in random order. The bench holds')
+    case.notes.append('res_ready low for stretches of 1 to 300 cycles and high for 1 to 4.')
+    plan = ['ok'] * 4 + ['early'] * 8 + ['expired'] * 8 + ['bad'] * 20
+    rng.shuffle(plan)
+    if plan[0] == 'bad':
+        plan.append(plan.pop(0))
+    starts = iter(numbered_spans(case, 4))
+    for item in plan:
+        coarse = rng.randrange(-20000, 20000)
+        seed_word = rng.randrange(1 << 23)
+        if item == 'ok':
+            case.descriptor(next(starts), coarse=coarse, seed=seed_word, signal=strong(case))
+        elif item == 'early':
+            start = 16 * case.window_high.newest_row + 513 - model.SPAN_SAMPLES + rng.randrange(3000)
+            case.descriptor(start, coarse=coarse, seed=seed_word)
+        elif item == 'expired':
+            case.descriptor(16 * case.window_low.oldest_row - rng.randrange(3000), coarse=coarse, seed=seed_word)
+        else:
+            case.bad(rng.choice(BAD_KINDS))
+    case.drain()
+    case.end()
+    return case
+
+
+def lone_bad_packet():
+    case = Case('lone_bad_packet', 1401, 'bad packets whose beats leave alone between estimates')
+    rng = case.rng
+    prefill(case, 2100)
+    plan = 'EBEBBBBBEBHE'
+    case.notes.append('Beats in the order %s (E an estimate, B a bad packet, H a bad packet held by' % plan)
+    case.notes.append('READY 0 for 30 cycles). Each packet is drained and followed by 40 idle cycles')
+    case.notes.append('before the next, so every bad packet\'s beat leaves with nothing else in flight.')
+    case.notes.append('The eighth beat, numbered 7, is a bad packet.')
+    starts = iter(numbered_spans(case, plan.count('E')))
+    for item in plan:
+        if item == 'E':
+            case.descriptor(next(starts), coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23),
+                            signal=strong(case))
+        elif item == 'H':
+            case.ready(0)
+            case.bad(rng.choice(BAD_KINDS))
+            case.idle(30)
+            case.ready(1)
+        else:
+            case.bad(rng.choice(BAD_KINDS))
+        case.drain()
+        case.idle(40)
+    case.end()
+    return case
+
+
+def number_reset():
+    case = Case('number_reset', 1501, 'resets in mid-traffic with the count away from 0, and a beat taken '
+                'in its first valid cycle after each')
+    rng = case.rng
+    case.notes.append('Each FFFFFFFFFFFFFFFF line stands for a RESET step. The results before it may')
+    case.notes.append('arrive in part (any prefix), so the script has no DRAIN after the first reset.')
+    case.notes.append('The first reset comes after five delivered beats, with an estimate in its reads')
+    case.notes.append('and two bad packets queued behind it. The second comes after five more, with')
+    case.notes.append('READY 0 and three bad packets held. After each reset the first word is a')
+    case.notes.append('header-only packet, offered before the readies rise, whose BAD_PACKET beat is')
+    case.notes.append('the first possible delivery and carries 0.')
+    prefill(case, 1100)
+    case.bad('type')
+    for _ in range(4):
+        case.bad(rng.choice(BAD_KINDS))
+    case.drain()
+    start = numbered_spans(case, 1)[0]
+    case.descriptor(start, coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23), signal=strong(case))
+    case.bad('type')
+    case.bad('short config')
+    case.idle(300)
+    case.reset(4)
+
+    case.bad('header only')
+    prefill(case, 1100)
+    case.descriptor(numbered_spans(case, 1)[0], coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23),
+                    signal=strong(case))
+    for _ in range(3):
+        case.bad(rng.choice(BAD_KINDS))
+    case.idle(1800)
+    case.ready(0)
+    for _ in range(3):
+        case.bad(rng.choice(BAD_KINDS))
+    case.idle(40)
+    case.reset(3)
+    case.ready(1)
+
+    case.bad('header only')
+    for _ in range(2):
+        case.bad(rng.choice(BAD_KINDS))
+    prefill(case, 1100)
+    for start in numbered_spans(case, 2):
+        case.descriptor(start, coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23),
+                        signal=strong(case))
+    case.end()
+    return case
+
+
+def number_bist():
+    case = Case('number_bist', 1601, 'SRAM test entered with beats held and an estimate in flight, then the '
+                'return through rst_n and traffic numbered from 0')
+    rng = case.rng
+    case.notes.append('The FFFFFFFFFFFFFFFF line stands for the BIST step. After four delivered beats,')
+    case.notes.append('READY 0 holds two bad packets\' beats in the output queue and an estimate is')
+    case.notes.append('accepted behind them. BIST 3 then raises bist_en, releases READY 0 three cycles')
+    case.notes.append('later while the functional logic is held in reset, writes and reads back one')
+    case.notes.append('word of every macro, drops bist_en and pulses rst_n for 3 cycles. The first')
+    case.notes.append('word after it is a header-only packet, whose BAD_PACKET beat carries 0.')
+    prefill(case, 1100)
+    spans = numbered_spans(case, 2)
+    case.bad('register')
+    for _ in range(2):
+        case.bad(rng.choice(BAD_KINDS))
+    case.descriptor(spans[0], coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23), signal=strong(case))
+    case.drain()
+    case.ready(0)
+    case.bad('marker')
+    case.bad('long descriptor')
+    case.descriptor(spans[1], coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23), signal=strong(case))
+    case.idle(100)
+    case.reset(3, through_bist=True)
+
+    case.bad('header only')
+    prefill(case, 1100)
+    spans = numbered_spans(case, 3)
+    for start in spans:
+        case.descriptor(start, coarse=rng.randrange(-20000, 20000), seed=rng.randrange(1 << 23), signal=strong(case))
+        for _ in range(2):
+            case.bad(rng.choice(BAD_KINDS))
+    case.end()
+    return case
+
+
 def main():
     builders = (smoke, random1, random2, errors, window, config, reset, bist, latency, workload,
-                backpressure, flat)
+                backpressure, flat, number_wrap, lone_bad_packet, number_reset, number_bist)
     for builder in builders:
         builder().write()
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -294,10 +294,22 @@
     fields = model.unpack_result(beat)
     assert fields['tag'] == 0xAB and fields['status'] == 0 and fields['delay'] == 448
     assert model.to_signed(fields['frequency'], 22) == -5 and fields['amplitude'] == 0xFFFF
-    assert fields['delay_edge'] == 1 and fields['frequency_edge'] == 0 and fields['spare'] == 0
+    assert fields['delay_edge'] == 1 and fields['frequency_edge'] == 0 and fields['sequence'] == 0
     assert beat == 0xFFFF_FFFF_EDC0_08AB
     assert model.result_beat(0x12, model.EARLY) == 0x312
     assert model.result_beat(0x99, model.BAD_PACKET) >> 11 == 0
+
+
+def test_sequence_numbers():
+    marker = model.RESET_MARKER
+    beats = [model.result_beat(tag, model.BAD_PACKET) for tag in range(10)]
+    numbered = model.number_beats(beats[:9] + [marker] + beats[9:])
+    assert [model.unpack_result(beat)['sequence'] for beat in numbered if beat != marker] == \
+        [0, 1, 2, 3, 4, 5, 6, 7, 0, 0]
+    assert numbered[9] == marker
+    assert numbered[3] == 0x6403 and numbered[3] >> 16 == 0 and (numbered[3] >> 11) & 3 == 0
+    estimate = model.pack_result(0x21, model.OK, delay=5, frequency=7, amplitude=9)
+    assert model.number_beats([estimate] * 6)[5] == estimate | (5 << 13)
 
 
 def test_packets():
