diff -ruN a/model/bench_case.py b/model/bench_case.py
--- a/model/bench_case.py
+++ b/model/bench_case.py
@@ -238,8 +238,8 @@
     for command in case.commands:
         f = command.fields
         if command.op in ('rows', 'beats'):
-            if not block.enable:
-                raise ValueError('%s: beats sent while enable is 0' % case.name)
+            if not block.running():
+                raise ValueError('%s: beats sent while the block is stopped' % case.name)
             before = len(block.abandoned)
             for mark, data in command_beats(case, command):
                 block.beat(mark, data)
@@ -270,7 +270,7 @@
             block.write(f['address'], f['data'])
         elif command.op == 'errors':
             f['bits'] = block.errors
-            block.errors = 0
+            block.write(0x14, 0xF)
         elif command.op == 'end_lag':
             f['low'], f['high'] = block.end_lag_range()
         elif command.op == 'core_reset':
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -132,6 +132,150 @@
     return traces
 
 
+# Halt on error: the same maps and error bits as without the halt, with beats held meanwhile
+
+def fault_stream(rng):
+    """Beats of a few rows, with marker faults of every kind put in at random."""
+    beats = []
+    row = 0
+    for _ in range(rng.randint(2, 5)):
+        fault = rng.random()
+        for index in range(model.BEATS_PER_ROW):
+            mark = row | (0x80 if row == 0 and index == 0 else 0)
+            beats.append((mark, len(beats)))
+            if index == 100 and fault < 0.6:
+                kind = rng.choice(['row', 'outside', 'start_row', 'early_start', 'early_bad_start',
+                                   'row_then_start'])
+                extra = {'row': [(row + 1) & 0x7F], 'outside': [row + 1, row, row],
+                         'start_row': [0x80 | 5], 'early_start': [0x80],
+                         'early_bad_start': [0x80 | 3], 'row_then_start': [(row + 1) & 0x7F, 0x80]}[kind]
+                beats.extend((mark, len(beats) + i) for i, mark in enumerate(extra))
+                if kind in ('early_start', 'row_then_start'):
+                    row = 0
+                    break
+        row = (row + 1) & 0x7F
+    return beats
+
+
+def map_shape(block):
+    return ([(segment.result.row_beats, segment.length, segment.minimum, segment.final)
+             for segment in block.segments], block.abandoned)
+
+
+def run_halted(beats):
+    """Feed beats with the halt on, clearing ERRORS whenever the block takes no more."""
+    block = model.Block()
+    block.write(0x04, model.CTRL_ENABLE | model.CTRL_HALT_ON_ERROR)
+    seen = 0
+    faults = []
+    halting = None
+    halts = {None: 0, True: 0, False: 0, 'start': 0}
+    for index, (mark, data) in enumerate(beats):
+        while True:
+            running = block.running()
+            early = (mark & 0xFF) == 0x80 and block.receiving is not None
+            try:
+                block.beat(mark, data)
+            except ValueError:
+                # the block took all it can: after a fresh beat halted it, one beat checked and
+                # two held, or one held behind a map start that waits for the drain
+                expected = {None: (1, 2), True: (1,), False: (2,), 'start': (1,)}[halting]
+                if len(block.input_buffer) not in expected:
+                    faults.append('%d beats held after a halt, early start %s' % (len(block.input_buffer), halting))
+                halts[halting] += 1
+                seen |= block.errors
+                block.write(0x14, 0xF)
+                halting = None
+                continue
+            if running and not block.running():
+                halting = early
+                if not early and index + 1 < len(beats) and beats[index + 1][0] == 0x80:
+                    halting = 'start'
+            break
+    while block.errors:
+        seen |= block.errors
+        block.write(0x14, 0xF)
+    if block.input_buffer:
+        faults.append('beats left in the input buffer')
+    return block, seen, faults, halts
+
+
+def check_halt(rng):
+    """Compare the halt with a plain run of the same beats, and check its register effects."""
+    failures = []
+
+    # registers: version, CTRL read-back and reset
+    block = model.Block()
+    if block.read(0x04, 8) != 0 or block.read(0x00, 8) != 0x53570308 or block.read(0x00, 4) != 0x53570304:
+        failures.append('ID or CTRL at reset')
+    block.write(0x04, 0xFFFFFFFF)
+    if block.read(0x04, 8) != 3:
+        failures.append('CTRL reads %x after writing all ones' % block.read(0x04, 8))
+
+    # a wrong row in a stream without gaps: the next beat is discarded before the halt, two are held
+    def halted_on_row():
+        block = model.Block()
+        block.write(0x04, 3)
+        try:
+            for index, mark in enumerate([0x80, 0x00, 0x05, 0x00, 0x00, 0x00]):
+                block.beat(mark, index)
+        except ValueError as error:
+            failures.append('row error: %s' % error)
+        return block
+
+    block = halted_on_row()
+    if block.errors != model.ERR_ROW | model.ERR_OUTSIDE_MAP or len(block.input_buffer) != 2:
+        failures.append('row error: ERRORS %x, %d held' % (block.errors, len(block.input_buffer)))
+    try:
+        block.beat(0x00, 6)
+        failures.append('a fourth beat taken after the halt')
+    except ValueError:
+        pass
+
+    # halt_on_error cleared while halted: goes on, ERRORS kept
+    block = halted_on_row()
+    block.write(0x04, 1)
+    if block.input_buffer or not block.running() or block.errors != 5:
+        failures.append('halt_on_error cleared while halted')
+
+    # enable cleared while halted: clearing ERRORS does not start it, enable does
+    block = halted_on_row()
+    block.write(0x04, 2)
+    block.write(0x14, 0xF)
+    held_while_disabled = len(block.input_buffer)
+    block.write(0x04, 3)
+    if held_while_disabled != 2 or block.input_buffer or block.errors != model.ERR_OUTSIDE_MAP:
+        failures.append('enable cleared while halted')
+
+    # core reset while halted: the held beats are lost and every register is at reset
+    block = halted_on_row()
+    block.core_reset()
+    if block.input_buffer or block.read(0x04, 8) != 0 or block.errors or block.running():
+        failures.append('core reset while halted')
+
+    # random streams with faults, halted against plain
+    streams = 60
+    halts = {None: 0, True: 0, False: 0, 'start': 0}
+    for trial in range(streams):
+        beats = fault_stream(rng)
+        plain = model.Block()
+        plain.enable = 1
+        for mark, data in beats:
+            plain.beat(mark, data)
+        halted, seen, faults, counts = run_halted(beats)
+        for key in halts:
+            halts[key] += counts[key]
+        if map_shape(halted) != map_shape(plain) or seen != plain.errors or faults:
+            failures.append('stream %d: ERRORS %x against %x, %s' % (trial, seen, plain.errors, faults[:2]))
+    for failure in failures[:5]:
+        print('halt mismatch: %s' % failure)
+    print('halt: %d streams with %d halts on a fresh beat (%d on an early map start, %d before a map start) '
+          'and %d on a held one, 6 register cases, %d failures'
+          % (streams, halts[False] + halts[True] + halts['start'], halts[True], halts['start'], halts[None],
+             len(failures)))
+    return streams + 6, len(failures)
+
+
 def main():
     rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
     pixels = 0
@@ -182,8 +326,11 @@
         print('trial %2d (%s): %d pixels, %d mismatches' % (trial, kind, pixels, mismatches))
 
     print('widest values seen (bits): %s' % widest)
-    print('%d passed, %d failed' % (pixels - mismatches, mismatches))
-    return 1 if mismatches else 0
+    halt_checks, halt_failures = check_halt(rng)
+    checks = pixels + halt_checks
+    failed = mismatches + halt_failures
+    print('%d passed, %d failed' % (checks - failed, failed))
+    return 1 if failed else 0
 
 
 if __name__ == '__main__':
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -396,7 +396,7 @@
     commands = [
         Command('note', value=1),
         Command('read', address=ADDR_CONF_MIN, data=0),
-        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=0x0200),
+        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=model.ID_VERSION << 8),
         Command('rows', map=0, first=0, count=3, start=1),
         Command('drain', segments=0),
 
@@ -430,7 +430,7 @@
         Command('end_lag', low=0, high=0),
         Command('errors', bits=0),
         Command('read', address=ADDR_CONF_MIN, data=MID_MAP_CONF_MIN),
-        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=0x0200),
+        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=model.ID_VERSION << 8),
     ]
     return bench_case.Case('confidence_threshold', maps, commands)
 
diff -ruN a/model/swe_model.py b/model/swe_model.py
--- a/model/swe_model.py
+++ b/model/swe_model.py
@@ -18,6 +18,15 @@
 ENERGY_MIN_RESET = 16
 CONF_MIN_RESET = 0
 
+ID_NAME = 0x5357
+ID_VERSION = 0x03
+
+CTRL_ENABLE = 1
+CTRL_HALT_ON_ERROR = 2
+
+# beats that the input buffer holds during a halt
+INPUT_BUFFER = 2
+
 ERR_ROW = 1
 ERR_EARLY_START = 2
 ERR_OUTSIDE_MAP = 4
@@ -212,6 +221,10 @@
     return speed, confidence, n
 
 
+def id_word(lag_lanes):
+    return (ID_NAME << 16) | (ID_VERSION << 8) | lag_lanes
+
+
 def pixel_word(speed, confidence, row, line, conf_min=CONF_MIN_RESET):
     first_of_map = 1 if row == 0 and line == 0 else 0
     first_of_row = 1 if line == 0 else 0
@@ -329,7 +342,11 @@
         self.energy_min = ENERGY_MIN_RESET
         self.conf_min = CONF_MIN_RESET
         self.enable = 0
+        self.halt_on_error = 0
         self.errors = 0
+        self.input_buffer = []
+        self.buffer_room = 0
+        self.checked_before_halt = 0
         self.receiving = None
         self.expected_row = 0
         self.beat_in_row = 0
@@ -338,7 +355,49 @@
 
     # input beats
 
+    def running(self):
+        return bool(self.enable) and not (self.halt_on_error and self.errors)
+
     def beat(self, mark, data):
+        """A beat taken at in_*, in order. During a halt it waits in the input buffer.
+
+        Beats are taken back to back around a halt, so the beat after the one that halts the
+        block is checked before the halt takes effect, unless the halting beat is an early map
+        start, which holds the buffer's head until the drain.
+        """
+        if self.checked_before_halt:
+            self.checked_before_halt = 0
+            self.check_after_halt(mark, data)
+        elif self.running() and not self.input_buffer:
+            self.check_and_halt(mark, data)
+        elif len(self.input_buffer) < self.buffer_room:
+            self.input_buffer.append((mark, data))
+        else:
+            raise ValueError('beat taken while the block is stopped and its input buffer is full')
+
+    def check_and_halt(self, mark, data):
+        early_start = (mark & 0xFF) == 0x80 and self.receiving is not None
+        self.check(mark, data)
+        if not self.running():
+            self.checked_before_halt = 0 if early_start else 1
+            self.buffer_room = 1 if early_start else INPUT_BUFFER
+
+    def check_after_halt(self, mark, data):
+        # a map start waits at the buffer's head for the drain, so one beat fits behind it
+        self.check(mark, data)
+        if (mark & 0xFF) == 0x80:
+            self.buffer_room = 1
+
+    def go_on(self):
+        """Check the held beats once the block runs again, up to the next halt."""
+        self.checked_before_halt = 0
+        while self.input_buffer and self.running():
+            self.check_and_halt(*self.input_buffer.pop(0))
+            if self.checked_before_halt and self.input_buffer:
+                self.check_after_halt(*self.input_buffer.pop(0))
+            self.checked_before_halt = 0
+
+    def check(self, mark, data):
         start = (mark >> 7) & 1
         row = mark & 0x7F
         if start and row != 0:
@@ -461,8 +520,19 @@
         self.reset_core()
 
     def write(self, address, data):
+        was_running = self.running()
+        self.apply_write(address, data)
+        if was_running and not self.running():
+            # a write that stops the block holds the beats that follow it
+            self.checked_before_halt = 0
+            self.buffer_room = INPUT_BUFFER
+        elif self.running():
+            self.go_on()
+
+    def apply_write(self, address, data):
         if address == 0x04:
-            self.enable = data & 1
+            self.enable = data & CTRL_ENABLE
+            self.halt_on_error = (data & CTRL_HALT_ON_ERROR) >> 1
         elif address in (0x08, 0x0C):
             if self.waited < self.certain_total():
                 raise ValueError('PITCH_RATE or ENERGY_MIN written while pixels may be in flight')
@@ -477,6 +547,22 @@
         elif address == 0x24:
             self.write_conf_min(data & 0xFF)
 
+    def read(self, address, lag_lanes):
+        """Value of a register that the model holds; None for the status and counters."""
+        values = {
+            0x00: id_word(lag_lanes),
+            0x04: self.halt_on_error << 1 | self.enable,
+            0x08: self.pitch_rate,
+            0x0C: self.energy_min,
+            0x14: self.errors,
+            0x24: self.conf_min,
+        }
+        if address in values:
+            return values[address]
+        if address in (0x10, 0x18, 0x1C, 0x20):
+            return None
+        return 0
+
     def end_lag_range(self):
         low = 0
         high = 0
