diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 00:20:43.855845464 +0000
+++ b/design.json	2026-12-22 00:24:23.714086957 +0000
@@ -1,30 +1,30 @@
 {
   "top": "ddm",
   "files": [
-    "rtl/ddm_pkg.sv",
-    "rtl/ddm_fft_pkg.sv",
-    "rtl/ddm.sv",
-    "rtl/ddm_clock_gate.sv",
-    "rtl/ddm_correlate.sv",
-    "rtl/ddm_fft.sv",
-    "rtl/ddm_fft_ring.sv",
-    "rtl/ddm_fft_shift.sv",
-    "rtl/ddm_fft_stage.sv",
-    "rtl/ddm_fft_twiddle.sv",
-    "rtl/ddm_lag_buffer.sv",
-    "rtl/ddm_map.sv",
-    "rtl/ddm_phasor_rom.sv",
-    "rtl/ddm_replica_in.sv",
-    "rtl/ddm_reset_sync.sv",
-    "rtl/ddm_sample_in.sv",
-    "rtl/ddm_sequencer.sv",
-    "rtl/ddm_sram_1p_256x32.sv",
-    "rtl/ddm_sram_1p_512x64.sv",
-    "rtl/ddm_sram_2p_256x32.sv",
-    "rtl/ddm_sram_2p_512x32.sv",
-    "rtl/ddm_twiddle_rom.sv",
-    "rtl/ddm_zoom.sv",
-    "rtl/ddm_zoom_mac.sv"
+    "build/eco1/rtl/ddm_pkg.sv",
+    "build/eco1/rtl/ddm_fft_pkg.sv",
+    "build/eco1/rtl/ddm.sv",
+    "build/eco1/rtl/ddm_clock_gate.sv",
+    "build/eco1/rtl/ddm_correlate.sv",
+    "build/eco1/rtl/ddm_fft.sv",
+    "build/eco1/rtl/ddm_fft_ring.sv",
+    "build/eco1/rtl/ddm_fft_shift.sv",
+    "build/eco1/rtl/ddm_fft_stage.sv",
+    "build/eco1/rtl/ddm_fft_twiddle.sv",
+    "build/eco1/rtl/ddm_lag_buffer.sv",
+    "build/eco1/rtl/ddm_map.sv",
+    "build/eco1/rtl/ddm_phasor_rom.sv",
+    "build/eco1/rtl/ddm_replica_in.sv",
+    "build/eco1/rtl/ddm_reset_sync.sv",
+    "build/eco1/rtl/ddm_sample_in.sv",
+    "build/eco1/rtl/ddm_sequencer.sv",
+    "build/eco1/rtl/ddm_sram_1p_256x32.sv",
+    "build/eco1/rtl/ddm_sram_1p_512x64.sv",
+    "build/eco1/rtl/ddm_sram_2p_256x32.sv",
+    "build/eco1/rtl/ddm_sram_2p_512x32.sv",
+    "build/eco1/rtl/ddm_twiddle_rom.sv",
+    "build/eco1/rtl/ddm_zoom.sv",
+    "build/eco1/rtl/ddm_zoom_mac.sv"
   ],
   "inc": [],
   "clocks": [
@@ -42,11 +42,11 @@
   "bench": {
     "top": "ddm_tb",
     "files": [
-      "tb/ddm_tb.sv"
+      "build/eco1/tb/ddm_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/tests/cases"
     ],
     "seconds": 20,
     "plusargs": [
@@ -54,10 +54,10 @@
       "+test=open_service",
       "+test=idle",
       "+test=reenable",
-      "+test=reset",
-      "+test=ready,ready_stall,ready_half",
-      "+test=replicas",
-      "+test=settings",
+      "+test=reset,mixed_reset",
+      "+test=ready,ready_stall,ready_half,mixed_truncated,mixed_waiting",
+      "+test=replicas,mixed_meetings",
+      "+test=settings,mixed_single,mixed_pairs,mixed_single_block",
       "+test=offsets",
       "+test=lengths",
       "+test=scaling",
@@ -65,7 +65,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/ddm_model.py",
+  "model": "build/eco1/model/ddm_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x32_c2_bm_bist",
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
diff -ruN a/model/ddm_model.py b/model/ddm_model.py
--- a/model/ddm_model.py	2026-12-22 00:20:43.855637107 +0000
+++ b/model/ddm_model.py	2026-12-22 00:33:10.273420791 +0000
@@ -300,16 +300,30 @@
 CYCLES_PER_SAMPLE = 6
 MARKER, WORD, BARRIER, END = 0x1, 0x2, 0x3, 0xF
 
+# Header 2, bits 1:0: the layout revision, 1 in release 1.2 (0 in 1.0 and 1.1)
+LAYOUT_REVISION = 1
+
+# A configuration packet whose last word is taken this many cycles before a T0
+# meets that T0's record copy: at 0 the copy takes the old values and the
+# packet counts for the next copy, at 1 the copy takes the new values.
+MEETING_CYCLES = (0, 1)
+
 
 class CaseRefused(Exception):
     """Raised for a case whose outcome would depend on cycle detail."""
 
 
 class Record:
-    """Window record: the settings that travel with one window."""
+    """Window record: the settings that travel with one window.
+
+    `mixed` is the incoherent block's mark up to this record. A record built
+    at a coherent boundary that is not the first of its incoherent block sets
+    it if the shadow was written since the copy before, and the mark then
+    travels with the block's records to its frame's header.
+    """
 
     FIELDS = ("slot", "offset", "centre", "spacing", "enable", "coherent",
-              "incoherent", "window", "block")
+              "incoherent", "window", "block", "mixed")
 
     def __init__(self, **fields):
         for name in self.FIELDS:
@@ -380,7 +394,11 @@
 
         # No T0 precedes slot 0, so its record keeps the reset values.
         self.shadow = dict(RESET_SHADOW)
-        self.record = Record(slot=0, window=0, block=0, **RESET_SHADOW)
+        self.record = Record(slot=0, window=0, block=0, mixed=False, **RESET_SHADOW)
+
+        # Set by every write of the shadow and cleared by every copy of the
+        # grid and offset into a record; reset leaves it clear.
+        self.written = False
         self.idle = [None, None]
         self.counters = [0, 0, 0, 0]
         self.next_slot = 0
@@ -435,17 +453,23 @@
         self.windows.append(window)
         self.t0_cycles.append(t0)
 
-        # record of the next window
+        # record of the next window. A copy at a boundary inside the
+        # incoherent block marks it if the shadow was written since the last
+        # copy. A word completing a packet in this cycle is applied after
+        # this step, so its write survives the copy's clear.
         following = record.replace(slot=slot + 1, window=record.window + 1)
         if record.last_of_block():
             following = following.replace(window=0, block=record.block + 1,
                                           offset=self.shadow["offset"],
                                           centre=self.shadow["centre"],
-                                          spacing=self.shadow["spacing"])
+                                          spacing=self.shadow["spacing"],
+                                          mixed=record.mixed or self.written)
+            self.written = False
         if record.last_of_frame():
             following = following.replace(block=0, enable=self.shadow["enable"],
                                           coherent=self.shadow["coherent"],
-                                          incoherent=self.shadow["incoherent"])
+                                          incoherent=self.shadow["incoherent"],
+                                          mixed=False)
         if following.offset < record.offset:
             following = following.replace(slot=slot + 2)
             self.counters[3] += 1
@@ -475,7 +499,8 @@
     # Packets
 
     def event(self, kind):
-        self.events.append((self.time, kind))
+        # events carry the number of their packet, counted from 1
+        self.events.append((self.time, kind, self.packets))
 
     def drop(self, discard):
         self.counters[2] += 1
@@ -554,6 +579,7 @@
                 self.drop(discard=False)
                 return
             self.event("config")
+            self.written = True
             self.shadow = dict(centre=words[0] & 0xFFFF, spacing=words[1] & 0xFFFF,
                                offset=offset,
                                enable=(bool(words[2] >> 8 & 1), bool(words[2] >> 9 & 1)),
@@ -572,7 +598,18 @@
         t0 = np.array(self.t0_cycles, dtype=np.int64)
         if t0.size == 0:
             return
-        for time, kind in self.events:
+
+        # A configuration packet completing at T0 or one cycle before it has
+        # a defined outcome (the interface document, Where requests meet), so
+        # it and its header may come that close. Nothing else may.
+        starts = set(int(cycle) for cycle in t0)
+        meetings = set()
+        for time, kind, number in self.events:
+            if kind == "config" and any(time + ahead in starts for ahead in MEETING_CYCLES):
+                meetings.add(number)
+        for time, kind, number in self.events:
+            if number in meetings and kind in ("header", "config"):
+                continue
             distance = np.abs(t0 - time).min()
             if distance <= MARGIN_CYCLES:
                 raise CaseRefused("%s at cycle %d is %d cycles from a T0" % (kind, time, distance))
@@ -581,13 +618,15 @@
 # Window arithmetic and frames
 
 def frame_header(number, record, counters):
+    """Header words of a frame from the record of its last window."""
     enable_a, enable_b = record.enable
     return [
         (0xA << 28) | (number & 0xFFF) << 16 | (record.slot & 0xFFFF),
         (counters[0] & 0xFF) << 24 | (counters[1] & 0xFF) << 16
         | (counters[2] & 0xFF) << 8 | (counters[3] & 0xFF),
         (record.offset & 0xFF) << 24 | (record.coherent - 1) << 16
-        | (record.incoherent - 1) << 6 | int(enable_a) << 5 | int(enable_b) << 4,
+        | (record.incoherent - 1) << 6 | int(enable_a) << 5 | int(enable_b) << 4
+        | int(record.mixed) << 3 | LAYOUT_REVISION,
     ]
 
 
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py	2026-12-22 00:20:43.855742228 +0000
+++ b/model/generate_cases.py	2026-12-22 00:33:21.483655855 +0000
@@ -41,6 +41,10 @@
 WINDOW_CYCLES = 6 * ADVANCE
 FLAG_TRUNCATION, FLAG_FIGURES = 1, 2
 
+# payload words of the dropped packet that sets the cycle of a configuration
+# packet meeting a T0, enough to keep that packet's header out of the margin
+FILLER_WORDS = 18
+
 
 # Signals
 
@@ -154,6 +158,27 @@
         for code in codes:
             self.send(replica_packet(code, slot))
 
+    def meet(self, entries, ahead):
+        """Send a configuration packet whose last word is taken `ahead` cycles before the next T0.
+
+        A packet with an unknown tag goes first, from a sample marker, so that
+        the configuration header falls on the right cycle. It is dropped and
+        counted in header 1, and its header keeps out of the model's margin.
+        """
+        t0 = self.scheduler.next_t0()
+        last = t0 - ahead
+        header = last - (len(entries) - 1) - 1
+        sample = (header - 2 - FILLER_WORDS) // ddm.CYCLES_PER_SAMPLE
+        if self.scheduler.time > ddm.CYCLES_PER_SAMPLE * sample:
+            raise ValueError("packets still being sent when the meeting starts")
+        self.at(sample)
+        self.send(packet(0, 0, [0] * (header - 2 - ddm.CYCLES_PER_SAMPLE * sample)))
+        self.send(entries)
+        time, kind, _ = self.scheduler.events[-1]
+        if (time, kind) != (last, "config"):
+            raise AssertionError("%s at cycle %d, meant as configuration at %d"
+                                 % (kind, time, last))
+
 
 # Cases
 
@@ -170,6 +195,7 @@
         self.before = None
         self.reset_index = 0
         self.reset_cycles = 0
+        self.mixed = None
 
     def write(self, tail=8):
         # samples end a little after the last window the case asked for
@@ -192,9 +218,13 @@
         write_hex(os.path.join(folder, "samples.hex"), samples, 2)
         write_hex(os.path.join(folder, "packets.hex"), entries, 8)
         write_hex(os.path.join(folder, "frames.hex"), [w for f in result.frames for w in f], 8)
-        print("%-12s windows %5d  frames %4d  packets %5d  samples %7d"
+        mixed = "".join(str(frame[2] >> 3 & 1) for frame in result.frames)
+        print("%-18s windows %5d  frames %4d  packets %5d  samples %7d%s"
               % (self.name, len(result.windows), len(result.frames), result.packets,
-                 len(samples)))
+                 len(samples), "" if self.mixed is None else "  mixed " + mixed))
+        if self.mixed is not None and mixed != self.mixed:
+            raise AssertionError("%s: header 2 bit 3 of the frames is %s, written for %s"
+                                 % (self.name, mixed, self.mixed))
         return result
 
 
@@ -601,6 +631,208 @@
     return Case("transforms", life, signal)
 
 
+# Mixed settings: header 2 bit 3 marks a frame whose windows did not all take
+# their Doppler grid and lag offset from the same configuration.
+
+MIXED_OFFSET = 40
+GRIDS = [dict(centre=-1200, spacing=900), dict(centre=2500, spacing=-300),
+         dict(centre=CENTRE, spacing=SPACING), dict(centre=700, spacing=2000)]
+
+
+def begin_mixed(life, settings):
+    """Slots 0 and 1 on reset settings, the first configuration after T0 of slot 0."""
+    window = life.next_window()
+    life.after(window)
+    life.send(config_packet(**settings))
+    return life.next_window()
+
+
+def drive_frames(life, window, settings, frames, plan):
+    """Windows with replicas until frame `frames - 1` has ended, and the window after it.
+
+    plan maps (frame, position) to the changes sent after T0 of that window,
+    where position counts the windows of the frame from 0. Each change goes
+    out as a whole configuration packet, `settings` with the change, before
+    the replicas; a change with "meet" goes out after them, by `Life.meet`,
+    with its last word that many cycles before the next T0. A packet cut by
+    "last_at", or with a lag offset above the largest, is dropped and leaves
+    `settings` as they were.
+    """
+    frame = -1
+    while True:
+        record = window.record
+        position = None
+        if any(record.enable):
+            position = record.block * record.coherent + record.window
+            frame += position == 0
+        ends = any(record.enable) and record.last_of_frame() and frame == frames - 1
+        life.after(window)
+        meetings = []
+        for change in plan.get((frame, position), []):
+            change = dict(change)
+            ahead = change.pop("meet", None)
+            entries = config_packet(**dict(settings, **change))
+            if "last_at" not in change and change.get("offset", 0) <= LARGEST_OFFSET:
+                settings.update(change)
+            if ahead is None:
+                life.send(entries)
+            else:
+                meetings.append((entries, ahead))
+        life.replicas()
+        for entries, ahead in meetings:
+            life.meet(entries, ahead)
+        window = life.next_window()
+        if ends:
+            return window
+
+
+def mixed_case(name, life, seed, mixed, **options):
+    case = Case(name, life, signal_for(seed, life.seen + 2, MIXED_OFFSET), **options)
+    case.mixed = mixed
+    return case
+
+
+def case_mixed_single():
+    # N = 1, M = 2. A packet after T0 of a frame's last window, which built
+    # the record of the next frame's first window, leaves that frame clean
+    # and mixes the next one. A packet after T0 of a frame's first window
+    # comes after the only copy inside the frame and mixes nothing. From
+    # frame 9, M = 3: a mark made at the first copy inside a frame holds
+    # over a clean second copy.
+    life = Life()
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
+    window = begin_mixed(life, settings)
+    plan = {
+        (0, 1): [GRIDS[0]],                          # frame 1 mixed
+        (2, 0): [GRIDS[1]],                          # frames 2 and 3 clean
+        (3, 1): [{}],                                # the same values again: frame 4 mixed
+        (4, 1): [dict(offset=LARGEST_OFFSET + 1)],   # dropped: frame 5 clean
+        (5, 1): [dict(offset=70)],                   # offset up: frame 6 mixed
+        (6, 1): [dict(offset=20)],                   # offset down, a slot skipped: frame 7 mixed
+        (7, 1): [dict(GRIDS[2], last_at=2),          # cut short, and a lone header:
+                 dict(GRIDS[2], last_at=-1)],        # both dropped, frame 8 clean
+        (8, 0): [dict(incoherent=3)],                # M = 3 from frame 9
+        (9, 2): [GRIDS[2]],                          # frame 10 mixed at its first copy
+        (11, 0): [GRIDS[3]],                         # frame 11 mixed at its last copy
+        (12, 1): [GRIDS[0]],                         # frames 12 and 13 clean
+    }
+    drive_frames(life, window, settings, 14, plan)
+    return mixed_case("mixed_single", life, 120, "01001011001100")
+
+
+def case_mixed_pairs():
+    # N = 2, M = 2. A packet after the record of a frame's first window is
+    # built, but before that window's T0, mixes that frame.
+    life = Life()
+    settings = dict(offset=MIXED_OFFSET, coherent=2, incoherent=2)
+    window = begin_mixed(life, settings)
+    plan = {
+        (0, 3): [GRIDS[0]],     # before T0 of frame 1's first window: frame 1 mixed
+        (2, 0): [GRIDS[1]],     # in frame 2's first block: frame 2 mixed
+        (3, 1): [GRIDS[2]],     # after the copy for frame 3's second block: frames 3 and 4 clean
+        (4, 2): [GRIDS[3]],     # in frame 4's second block: frames 4 and 5 clean
+        (5, 0): [GRIDS[0]],     # frame 5 mixed,
+        (5, 2): [GRIDS[1]],     # and this one is cleared by frame 6's first copy
+    }
+    drive_frames(life, window, settings, 7, plan)
+    return mixed_case("mixed_pairs", life, 121, "0110010")
+
+
+def case_mixed_meetings():
+    # N = 1, M = 2, with configuration packets whose last word is taken in
+    # the cycle of a T0 that copies the grid, or one cycle before it. At T0
+    # the copy keeps the old values and the packet counts for the next copy;
+    # at T0 - 1 the copy takes the new values and the packet counts for it.
+    life = Life()
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
+    window = begin_mixed(life, settings)
+    plan = {
+        (0, 1): [dict(GRIDS[0], meet=1)],    # T0 - 1 of frame 1's first window: frame 1 mixed
+        (1, 1): [dict(GRIDS[1], meet=0)],    # T0 of frame 2's first window: frame 2 clean
+        (2, 0): [dict(GRIDS[2], meet=0)],    # T0 of frame 2's last window: frame 3 mixed
+        (3, 0): [dict(GRIDS[3], meet=1)],    # T0 - 1 of frame 3's last window: frame 4 clean
+    }
+    drive_frames(life, window, settings, 5, plan)
+    return mixed_case("mixed_meetings", life, 122, "01010")
+
+
+def case_mixed_single_block():
+    # M = 1 from frame 2 to frame 8, with a packet in every block: after T0
+    # of either window of a block, meeting a T0 and at T0 - 1. Frames 2 and
+    # 11 have a single window and follow a mixed frame, so their record ends
+    # its frame before the mixed frame's last dump. The M = 2 frames show
+    # that each mark stays with its own frame.
+    life = Life()
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
+    window = begin_mixed(life, settings)
+    plan = {
+        (0, 1): [GRIDS[0]],                                  # frame 1 mixed
+        (1, 0): [dict(GRIDS[1], incoherent=1)],              # N = M = 1 from frame 2
+        (2, 0): [GRIDS[2]],
+        (3, 0): [dict(GRIDS[3], coherent=2)],                # N = 2, M = 1 from frame 5
+        (4, 0): [GRIDS[0]],
+        (5, 1): [dict(GRIDS[1], offset=60)],
+        (6, 0): [{}],
+        (7, 0): [dict(GRIDS[2], meet=0)],
+        (8, 0): [dict(GRIDS[3], meet=1, incoherent=2)],      # N = M = 2 from frame 9
+        (9, 3): [GRIDS[0]],                                  # frame 10 mixed
+        (10, 0): [dict(GRIDS[1], coherent=1, incoherent=1)], # N = M = 1 from frame 11
+    }
+    drive_frames(life, window, settings, 12, plan)
+    return mixed_case("mixed_single_block", life, 123, "010000000010")
+
+
+def mixed_stall_case(name, stall):
+    # N = 1, M = 2 with every other frame mixed, and map_ready held low from
+    # word 100 of frame 2 or 3, so that a truncated frame and the frame that
+    # waits behind it each keep their own header 2.
+    life = Life()
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
+    window = begin_mixed(life, settings)
+    plan = {(frame, 1): [GRIDS[frame % len(GRIDS)]] for frame in (0, 2, 4)}
+    drive_frames(life, window, settings, 7, plan)
+    return mixed_case(name, life, 124, "0101010", ready=READY_STALL, ready_args=stall,
+                      flags=FLAG_TRUNCATION)
+
+
+def case_mixed_reset():
+    # Reset in the middle of a mixed block, with the shadow written since the
+    # block's last copy; after reset the first frame is clean.
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=3)
+    before = Life()
+    window = begin_mixed(before, settings)
+    window = drive_frames(before, window, settings, 1, {(0, 2): [GRIDS[0]]})
+
+    # Frame 1 of that life is marked at T0 of its first window. The shadow
+    # is written again while frame 0 goes out, and reset comes a few words
+    # into the replica after it, before T0 of frame 1's last window.
+    before.after(window)
+    before.replicas()
+    window = before.next_window()
+    before.after(window, 70)
+    before.send(config_packet(**dict(settings, **GRIDS[1])))
+    before.replicas()
+    reset_index = window.start + POINTS - 1 + 80
+
+    # after reset, a configuration from the first cycle with reset released,
+    # which applies from slot 1
+    life = Life(reset_index + 1)
+    settings = dict(offset=MIXED_OFFSET, coherent=1, incoherent=2)
+    life.send(config_packet(**settings))
+    window = life.next_window()
+    drive_frames(life, window, settings, 4, {(0, 1): [GRIDS[2]], (2, 1): [GRIDS[3]]})
+
+    signal = signal_for(125, before.seen + 2, MIXED_OFFSET)
+    after = signal_for(225, life.seen + 2, MIXED_OFFSET)
+    signal.values = np.concatenate([signal.values[:reset_index + 1], after.values])
+    case = Case("mixed_reset", life, signal)
+    case.before = before.entries
+    case.reset_index = reset_index
+    case.reset_cycles = 20
+    case.mixed = "0101"
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "open_service": case_open_service,
@@ -618,6 +850,13 @@
     "lengths": case_lengths,
     "scaling": case_scaling,
     "transforms": case_transforms,
+    "mixed_single": case_mixed_single,
+    "mixed_pairs": case_mixed_pairs,
+    "mixed_meetings": case_mixed_meetings,
+    "mixed_single_block": case_mixed_single_block,
+    "mixed_truncated": lambda: mixed_stall_case("mixed_truncated", (100, 1290, 3)),
+    "mixed_waiting": lambda: mixed_stall_case("mixed_waiting", (100, 2000, 2)),
+    "mixed_reset": case_mixed_reset,
 }
 
 
diff -ruN a/rtl/ddm.sv b/rtl/ddm.sv
--- a/rtl/ddm.sv	2026-12-22 00:14:57.541171236 +0000
+++ b/rtl/ddm.sv	2026-12-22 00:15:03.778375289 +0000
@@ -68,6 +68,7 @@
   logic [1:0]  shadow_enables;
   logic [7:0]  shadow_coherent;
   logic [9:0]  shadow_incoherent;
+  logic        shadow_load;
   logic        bank_read_a;
   logic        bank_read_b;
   logic [7:0]  bank_read_index;
@@ -95,6 +96,7 @@
     .shadow_enables    (shadow_enables),
     .shadow_coherent   (shadow_coherent),
     .shadow_incoherent (shadow_incoherent),
+    .shadow_load       (shadow_load),
     .bank_read_a       (bank_read_a),
     .bank_read_b       (bank_read_b),
     .bank_read_index   (bank_read_index),
@@ -138,6 +140,7 @@
     .shadow_enables       (shadow_enables),
     .shadow_coherent      (shadow_coherent),
     .shadow_incoherent    (shadow_incoherent),
+    .shadow_load          (shadow_load),
     .inverse_start        (inverse_start),
     .inverse_codes        (inverse_codes),
     .pass_start           (pass_start),
diff -ruN a/rtl/ddm_map.sv b/rtl/ddm_map.sv
--- a/rtl/ddm_map.sv	2026-12-22 00:14:57.541645625 +0000
+++ b/rtl/ddm_map.sv	2026-12-22 00:15:03.779076242 +0000
@@ -39,6 +39,9 @@
   localparam logic [1:0] WORD_HEADER_2 = 2'd2;
   localparam logic [1:0] WORD_DATA     = 2'd3;
 
+  // Header 2, bits 1:0: 0 in the base layout, 1 after the first metal change
+  localparam logic [1:0] LAYOUT_REVISION = 2'd1;
+
   // Dump schedule: a request in pass cycle 2e + 5 reads entry e in the next
   // cycle, and its write is decided three cycles after the request.
   logic                  dump_read;
@@ -435,7 +438,7 @@
         word_valid = active & ((reserved != 2'd0) | truncated);
       end
       WORD_HEADER_1: word = active_counts;
-      WORD_HEADER_2: word = active_settings;
+      WORD_HEADER_2: word = {active_settings[31:2], LAYOUT_REVISION};
       default: begin
         if (data_ready) begin
           // The upper halves are stale in a frame without code B, whose
diff -ruN a/rtl/ddm_replica_in.sv b/rtl/ddm_replica_in.sv
--- a/rtl/ddm_replica_in.sv	2026-12-22 00:14:57.541789153 +0000
+++ b/rtl/ddm_replica_in.sv	2026-12-22 00:15:03.777986066 +0000
@@ -34,6 +34,7 @@
   output logic [1:0]  shadow_enables,
   output logic [7:0]  shadow_coherent,
   output logic [9:0]  shadow_incoherent,
+  output logic        shadow_load,
 
   // bank reads for the correlator
   input  logic        bank_read_a,
@@ -237,9 +238,11 @@
     end
   end
 
+  assign shadow_load = (word_valid & config_last & word_last & offset_allowed) | !rst_n;
+
   ddm_clock_gate u_shadow_gate (
     .clk       (clk),
-    .enable    ((word_valid & config_last & word_last & offset_allowed) | !rst_n),
+    .enable    (shadow_load),
     .scan_en   (scan_en),
     .gated_clk (shadow_clk)
   );
diff -ruN a/rtl/ddm_sequencer.sv b/rtl/ddm_sequencer.sv
--- a/rtl/ddm_sequencer.sv	2026-12-22 00:14:57.541927598 +0000
+++ b/rtl/ddm_sequencer.sv	2026-12-22 00:15:03.778707111 +0000
@@ -33,6 +33,7 @@
   input  logic [1:0]  shadow_enables,
   input  logic [7:0]  shadow_coherent,
   input  logic [9:0]  shadow_incoherent,
+  input  logic        shadow_load,
 
   // correlator
   output logic        inverse_start,
@@ -181,6 +182,36 @@
     end
   end
 
+  // Mixed settings. settings_written is set by every load of the shadow and
+  // cleared by every copy of the grid and offset into a record, the load
+  // winning in a shared cycle. block_mixed collects it at the copies after the
+  // first of an incoherent block. A block that ends takes its mark to
+  // finished_mixed only if it had more than one coherent block, because the
+  // next block can end before this one's dump pass when it has a single window.
+  logic settings_written;
+  logic block_mixed;
+  logic finished_mixed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settings_written <= 1'b0;
+    end else begin
+      settings_written <= shadow_load | (settings_written & !(window_update & coherent_end));
+    end
+  end
+
+  always_ff @(posedge record_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_mixed    <= 1'b0;
+      finished_mixed <= 1'b0;
+    end else begin
+      block_mixed <= !incoherent_end & (block_mixed | (coherent_end & settings_written));
+      if (incoherent_end && next_block != 10'd0) begin
+        finished_mixed <= block_mixed;
+      end
+    end
+  end
+
   // record of the window in flight and of the one before
   logic        status_clk;
   logic [7:0]  skips_a;
@@ -361,7 +392,8 @@
       pass_header_slot     <= previous_slot;
       pass_header_counts   <= current_counts;
       pass_header_settings <= {previous_offset, previous_coherent, previous_incoherent,
-                               previous_enables[0], previous_enables[1], 4'd0};
+                               previous_enables[0], previous_enables[1],
+                               finished_mixed & !previous_block_first, 3'd0};
     end
   end
 
diff -ruN a/tb/ddm_tb.sv b/tb/ddm_tb.sv
--- a/tb/ddm_tb.sv	2026-12-22 00:14:57.542780004 +0000
+++ b/tb/ddm_tb.sv	2026-12-22 00:15:12.619526214 +0000
@@ -229,7 +229,7 @@
     noise = 32'h6a09e667;
     ready_random = 32'h1d872b41;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"build/eco1/tests/cases/", case_name, "/"};
     missing = "";
     if (!file_exists({folder, "params.hex"}))
       missing = "params.hex";
