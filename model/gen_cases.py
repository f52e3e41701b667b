#!/usr/bin/env python3
"""Bench case generator"""

import argparse
import os
import subprocess
import sys

import numpy as np

USERS = 16
ENTRIES = 32
LAG = 15
SLOT_SYMBOLS = 160
MAX_DELAY = 224
WRITES_PER_FRAME = 8

REG_CTRL = 0x01
REG_STATUS = 0x02
REG_K = 0x05
REG_PILOT = 0x06
REG_TRAIN = 0x07
REG_INIT_DIAG = 0x08
REG_REINIT = 0x09
REG_DBG_DATA = 0x0F
REG_SLOT = 0x20
REG_OFFSET = 0x40

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODEL = os.path.join(ROOT, "build", "model", "stc_model")


class StableRandom:
    """Numbers drawn from the raw PCG64 stream, which numpy keeps stable across releases."""

    def __init__(self, seed):
        self.bits = np.random.PCG64(seed)

    def _raw(self, size):
        count = int(np.prod(size)) if size is not None else 1
        return self.bits.random_raw(count)

    def _shape(self, values, size, scalar_type):
        if size is None:
            return scalar_type(values[0])
        return values.reshape(size)

    def integers(self, low, high, size=None, dtype=np.int64):
        values = (low + self._raw(size) % np.uint64(high - low)).astype(dtype)
        return self._shape(values, size, int)

    def random(self, size=None):
        values = ((self._raw(size) >> np.uint64(11)).astype(np.float64) + 0.5) * 2.0 ** -53
        return self._shape(values, size, float)

    def uniform(self, low, high, size=None):
        return low + (high - low) * self.random(size)

    def standard_normal(self, size=None):
        shape = size if size is not None else (1,)
        first = self.random(shape)
        second = self.random(shape)
        values = np.sqrt(-2.0 * np.log(first)) * np.cos(2.0 * np.pi * second)
        return float(values.reshape(-1)[0]) if size is None else values

    def normal(self, mean, sigma, size=None):
        return mean + sigma * self.standard_normal(size)


class Scenario:
    """One case: users, channel, registers and events over a number of frames."""

    def __init__(self, name, frames, seed):
        self.name = name
        self.frames = frames
        self.rng = StableRandom(seed)
        self.writes = {}          # frame -> list of (address, value)
        self.slots_used = {}      # frame -> register accesses, writes and control events
        self.events = []          # (frame, order, text)
        self.chip_rms = 38.0      # per component, 8-bit LSB
        self.snr_db = 15.0        # chip-level, thermal noise against the total signal
        self.paths = [[] for _ in range(USERS)]   # per user: list of (delay, gains[4])
        self.power = np.ones(USERS)
        self.channel_change = None  # (frame, users) where every path gain is redrawn
        self.pilot_np = 8
        self.pilot_pattern = 0
        self.offsets = [0] * USERS
        self.transmit_pattern = None  # pilots sent with another pattern than the register's (tests only)
        self.power_steps = []     # (user, first frame, last frame, amplitude factor) of the user's own signal
        self.exact_taps = []      # (user, frame, chips): the user's window in that frame gives every tap (2 chips, 0)
        self.integer_chips = False  # noise-free chips: path gains are complex integers in chip LSB

    # registers
    def take_slot(self, frame):
        self.slots_used[frame] = self.slots_used.get(frame, 0) + 1
        if self.slots_used[frame] > WRITES_PER_FRAME:
            raise ValueError(f"{self.name}: more than {WRITES_PER_FRAME} writes in frame {frame}")

    def write(self, frame, address, value):
        self.take_slot(frame)
        self.writes.setdefault(frame, []).append((address, value & 0xFFFFFFFF))

    def write_spread(self, first_frame, writes):
        """Spread writes over frames from first_frame on, at most WRITES_PER_FRAME each."""
        frame = first_frame
        for address, value in writes:
            while self.slots_used.get(frame, 0) >= WRITES_PER_FRAME:
                frame += 1
            self.write(frame, address, value)
        return frame

    def timed_write(self, frame, chip_period, clock, address, value):
        """A write that the register takes at clock 0 to 35 after chip 16 frame + chip_period is sampled."""
        self.take_slot(frame)
        self.events.append((frame, len(self.events), f"reg_at {frame} {chip_period} {clock} {address:02x} {value:08x}"))

    def event(self, frame, text):
        if text.split()[0] in ("halt", "resume"):
            self.take_slot(frame)
        self.events.append((frame, len(self.events), text))

    # users and channel
    def add_path(self, user, delay, amplitude):
        """A path with Rayleigh fading, independent at each antenna."""
        gains = amplitude * (self.rng.standard_normal(4) + 1j * self.rng.standard_normal(4)) / np.sqrt(2)
        self.paths[user].append((delay, gains))

    def add_integer_path(self, user, delay, gains):
        """A static path whose gains, times 2 x symbol, are the chip samples (integer_chips only)."""
        self.paths[user].append((delay, np.array(gains, dtype=complex)))

    def standard_users(self, users=range(USERS)):
        for user in users:
            first = int(self.rng.integers(0, 200))
            second = first + int(self.rng.integers(1, 25))
            self.add_path(user, first, 1.0)
            self.add_path(user, second, 0.7)

    def configure(self, first_frame, k, train, offsets, np_pilots, pattern, slots):
        """Register set-up writes; slots is a list of 32 (enable, delay)."""
        writes = [(REG_K, k), (REG_PILOT, (pattern << 16) | np_pilots), (REG_TRAIN, train)]
        writes += [(REG_OFFSET + u, offsets[u]) for u in range(USERS)]
        writes += [(REG_SLOT + e, (0x80000000 if enable else 0) | delay) for e, (enable, delay) in enumerate(slots)]
        return self.write_spread(first_frame, writes)

    def slots_from_paths(self, enabled=None):
        slots = []
        for e in range(ENTRIES):
            user, finger = divmod(e, 2)
            delay = self.paths[user][finger][0]
            enable = True if enabled is None else enabled[e]
            slots.append((enable, delay))
        return slots

    # register values in force frame by frame, as the macro applies them
    def in_force_pilots(self):
        np_now, pattern_now, offsets_now = 8, 0, [0] * USERS
        np_shadow, pattern_shadow, offsets_shadow = np_now, pattern_now, list(offsets_now)
        table = []
        for frame in range(self.frames + 1):
            np_now, pattern_now, offsets_now = np_shadow, pattern_shadow, list(offsets_shadow)
            table.append((np_now, pattern_now, offsets_now))
            for address, value in self.writes.get(frame, []):
                if address == REG_PILOT and (value & 0xFF) <= 160:
                    np_shadow, pattern_shadow = value & 0xFF, value >> 16
                elif REG_OFFSET <= address < REG_OFFSET + USERS and (value & 0xFF) <= 159:
                    offsets_shadow[address - REG_OFFSET] = value & 0xFF
        return table

    # signal
    def transmitted(self):
        """QPSK symbols per user, index m + LAG for symbol m = -LAG .. frames - 1; pilots where the macro expects them."""
        count = self.frames + LAG
        bits = self.rng.integers(0, 4, size=(USERS, count))
        table = self.in_force_pilots()
        pilot = np.zeros((USERS, count), dtype=bool)
        for index in range(count):
            # symbol m = index - LAG is despread in frame m + LAG = index
            frame = index
            if frame < LAG or frame >= len(table):
                continue
            np_pilots, pattern, offsets = table[frame]
            if self.transmit_pattern is not None:
                pattern = self.transmit_pattern
            for user in range(USERS):
                position = (frame + offsets[user]) % SLOT_SYMBOLS
                if position < np_pilots:
                    bits[user, index] = (pattern >> (2 * (position % 8))) & 3
                    pilot[user, index] = True
        symbols = (0.5 - (bits >> 1)) + 1j * (0.5 - (bits & 1))
        return symbols, pilot

    def build(self):
        chips_total = 16 * self.frames
        count = self.frames + LAG
        symbols, pilot = self.transmitted()
        code_words = self.rng.integers(0, 1 << 32, size=(USERS, count), dtype=np.uint64)
        bit_index = np.arange(16, dtype=np.uint64)
        code_i = 1 - 2 * ((code_words[:, :, None] >> (2 * bit_index + 1)) & 1).astype(np.int64)
        code_q = 1 - 2 * ((code_words[:, :, None] >> (2 * bit_index)) & 1).astype(np.int64)
        chip_codes = (code_i + 1j * code_q).reshape(USERS, count * 16)

        received = np.zeros((chips_total, 4), dtype=complex)
        amplitude = np.ones((USERS, count))
        for user, first, last, factor in self.power_steps:
            amplitude[user, first:last + 1] *= factor
        for user in range(USERS):
            spread = np.sqrt(self.power[user]) * np.repeat(symbols[user] * amplitude[user], 16) * chip_codes[user]
            for path_index, (delay, gains) in enumerate(self.paths[user]):
                # chip n carries spread index n - delay + 16 LAG (symbol m starts at chip 16 m + delay)
                index = np.arange(chips_total) - delay + 16 * LAG
                valid = (index >= 0) & (index < spread.size)
                contribution = np.zeros(chips_total, dtype=complex)
                contribution[valid] = spread[index[valid]]
                if self.channel_change and user in self.channel_change[1]:
                    frame_change = self.channel_change[0]
                    new_gains = self.channel_change[2][user][path_index]
                    change_chip = 16 * (frame_change - LAG) + delay
                    before = np.arange(chips_total) < change_chip
                    received[before] += contribution[before, None] * gains[None, :]
                    received[~before] += contribution[~before, None] * new_gains[None, :]
                else:
                    received += contribution[:, None] * gains[None, :]

        if self.integer_chips:
            # symbols are +-0.5 +-0.5j, so twice the sum is exact in integers
            scale = 2.0
            if np.max(np.abs(np.concatenate([received.real, received.imag]))) * scale > 127:
                raise ValueError(f"{self.name}: integer chips beyond 8 bits")
        else:
            signal_power = np.mean(np.abs(received) ** 2)
            noise_sigma = np.sqrt(signal_power * 10 ** (-self.snr_db / 10) / 2)
            received += noise_sigma * (self.rng.standard_normal(received.shape)
                                       + 1j * self.rng.standard_normal(received.shape))
            scale = self.chip_rms / np.sqrt(np.mean(np.abs(received) ** 2) / 2)
        quantised_i = np.clip(np.round(received.real * scale), -128, 127).astype(np.int64)
        quantised_q = np.clip(np.round(received.imag * scale), -128, 127).astype(np.int64)
        self.saturated = float(np.mean((np.abs(quantised_i) >= 127) | (np.abs(quantised_q) >= 127)))
        for user, frame, chips in self.exact_taps:
            self.set_exact_window(quantised_i, quantised_q, code_words, user, frame, chips)

        words = np.zeros(chips_total, dtype=np.uint64)
        for antenna in range(4):
            sample = ((quantised_i[:, antenna] & 0xFF) << 8) | (quantised_q[:, antenna] & 0xFF)
            words |= sample.astype(np.uint64) << np.uint64(16 * antenna)
        self.chip_words = words

        # code words: both fingers of a user take the user's code of symbol F - 15
        stream = []
        for frame in range(LAG, self.frames):
            for entry in range(ENTRIES):
                stream.append(int(code_words[entry // 2, frame]))
        self.code_stream = stream
        self.symbols = symbols
        self.pilot = pilot

    def set_exact_window(self, quantised_i, quantised_q, code_words, user, frame, chips):
        """Chips of the user's window equal to its code chips at the first `chips` positions and 0 elsewhere,
        on every antenna, so that both fingers despread to (2 chips, 0) on every tap."""
        delays = {delay for delay, _ in self.paths[user]}
        if len(delays) != 1:
            raise ValueError(f"{self.name}: exact taps need both fingers of user {user} at one delay")
        start = 16 * (frame - LAG) + delays.pop()
        word = int(code_words[user, frame])
        for j in range(16):
            if j < chips:
                sample_i = 1 - 2 * ((word >> (2 * j + 1)) & 1)
                sample_q = 1 - 2 * ((word >> (2 * j)) & 1)
            else:
                sample_i, sample_q = 0, 0
            quantised_i[start + j, :] = sample_i
            quantised_q[start + j, :] = sample_q

    def redraw_channel(self, frame, users):
        new = {}
        for user in users:
            new[user] = []
            for delay, gains in self.paths[user]:
                amplitude = np.sqrt(np.mean(np.abs(gains) ** 2))
                new[user].append(amplitude * (self.rng.standard_normal(4) + 1j * self.rng.standard_normal(4))
                                 / np.sqrt(2))
        self.channel_change = (frame, set(users), new)

    # files
    def write_files(self, folder, command, truth=False):
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by {command}; do not edit\n"
        with open(os.path.join(folder, "chips.hex"), "w") as file:
            file.write(header)
            file.writelines(f"{int(word):016x}\n" for word in self.chip_words)
        with open(os.path.join(folder, "codes.hex"), "w") as file:
            file.write(header)
            file.writelines(f"{word:08x}\n" for word in self.code_stream)
        lines = []
        for frame in sorted(self.writes):
            for address, value in self.writes[frame]:
                lines.append((frame, 0, f"reg {frame} {address:02x} {value:08x}"))
        lines += self.events
        lines.sort(key=lambda item: (item[0], item[1]))
        with open(os.path.join(folder, "events.txt"), "w") as file:
            file.write(header)
            file.write(f"frames {self.frames}\n")
            file.writelines(text + "\n" for _, _, text in lines)
        if truth:
            with open(os.path.join(folder, "transmitted.txt"), "w") as file:
                file.write(header)
                for index in range(LAG, self.frames + LAG):
                    for user in range(USERS):
                        value = self.symbols[user, index]
                        file.write(f"{index} {user} {value.real:+.1f} {value.imag:+.1f} {int(self.pilot[user, index])}\n")


def offsets_for_first_pilot(first_pilot_frames):
    """Offset that makes frame F the first pilot position (p = 0) of a slot."""
    return [(-frame) % SLOT_SYMBOLS for frame in first_pilot_frames]


# cases
def case_workload(seed):
    sc = Scenario("workload", 48, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + (u % 4) for u in range(USERS)])
    pattern = int(sc.rng.integers(0, 1 << 16))
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=pattern, slots=sc.slots_from_paths())
    return sc


def case_delays(seed):
    sc = Scenario("delays", 40, seed)
    sc.standard_users(range(1, 15))
    sc.add_path(0, 0, 1.0)
    sc.add_path(0, MAX_DELAY, 0.8)
    sc.add_path(15, MAX_DELAY, 1.0)
    sc.add_path(15, 0, 0.8)
    sc.paths[7] = []
    sc.add_path(7, 1, 1.0)
    sc.add_path(7, MAX_DELAY - 1, 0.7)
    offsets = offsets_for_first_pilot([LAG] * USERS)
    sc.configure(0, k=5, train=4, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    return sc


def case_strobe(seed):
    sc = Scenario("strobe", 40, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + (u % 3) for u in range(USERS)])
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    sc.event(20, f"strobe_missing {16 * 20 + 5}")
    sc.event(24, f"strobe_early {16 * 24 + 3} 1")
    sc.event(27, f"strobe_early {16 * 27 + 9} 18")
    sc.event(30, f"strobe_missing {16 * 30}")
    return sc


def case_underrun(seed):
    sc = Scenario("underrun", 40, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + (u % 4) for u in range(USERS)])
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    sc.event(26, "code_late 26 10")
    sc.event(31, "code_late 31 21")
    sc.event(34, "code_late 34 31")
    return sc


def case_debt(seed):
    # Two silences of the code generator: 256 entries find the FIFO empty from frame 16, then 300 from
    # entry 7 of frame 28; each backlog arrives one word a clock, so more entries underrun while it catches up
    sc = Scenario("debt", 42, seed)
    sc.standard_users()

    # pilots in frames 15 to 54 and TRAIN = 1: every user sends soft symbols from frame 16, so a misaligned
    # code word shows at once in every symbol after the silences
    offsets = offsets_for_first_pilot([LAG] * USERS)
    sc.configure(0, k=6, train=1, offsets=offsets, np_pilots=40, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    sc.event(16, "code_silent 16 0 256")
    sc.event(28, "code_silent 28 7 300")
    return sc


def case_initdiag(seed):
    # INIT_DIAG written while initialisations run. A user's vector is handed off to its lane at the end of its
    # chip period, so user u's hand-off in a frame is at chip u + 1, clock 0; every write is timed from there.
    sc = Scenario("initdiag", 30, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + (u % 4) for u in range(USERS)])
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())

    # running: user 5 re-initialised in frame 18, INIT_DIAG rewritten 28 clocks after its hand-off; halt at 19
    sc.write(17, REG_INIT_DIAG, 0x1111)
    sc.write(17, REG_REINIT, 1 << 5)
    sc.event(18, "halt 18")
    sc.timed_write(18, 6, 28, REG_INIT_DIAG, 0x2222)
    sc.event(20, "diag_read 20 5")

    # halted: users 1, 4, 7 and 9 re-initialised in frame 23, with writes 4 clocks after user 1's hand-off,
    # 12 before and 60 after user 4's, 40 after user 7's (32 before user 9's)
    sc.write(22, REG_INIT_DIAG, 0x3333)
    sc.write(22, REG_REINIT, (1 << 1) | (1 << 4) | (1 << 7) | (1 << 9))
    sc.timed_write(23, 2, 4, REG_INIT_DIAG, 0x4444)
    sc.timed_write(23, 4, 24, REG_INIT_DIAG, 0x5555)
    sc.timed_write(23, 6, 24, REG_INIT_DIAG, 0x6666)
    sc.timed_write(23, 9, 4, REG_INIT_DIAG, 0x7777)
    for user in (1, 4, 7, 9):
        sc.event(24, f"diag_read 24 {user}")
    return sc


def case_rewrite(seed):
    sc = Scenario("rewrite", 56, seed)
    sc.standard_users()
    for user in (3, 9):
        delay = min(sc.paths[user][1][0] + int(sc.rng.integers(3, 12)), MAX_DELAY)
        sc.add_path(user, delay, 0.6)
    offsets = offsets_for_first_pilot([LAG + (u % 4) for u in range(USERS)])
    offsets[0] = offsets_for_first_pilot([27])[0]
    enabled = [e not in (0, 1) for e in range(ENTRIES)]
    sc.configure(0, k=4, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths(enabled))
    slots = sc.slots_from_paths()

    # enable entries 0 and 1, change k while users are in flight
    sc.write(25, REG_SLOT + 0, 0x80000000 | slots[0][1])
    sc.write(25, REG_SLOT + 1, 0x80000000 | slots[1][1])
    sc.write(25, REG_K, 8)

    # move second fingers of users 3 and 9 to their third paths
    sc.write(30, REG_SLOT + 7, 0x80000000 | sc.paths[3][2][0])
    sc.write(30, REG_SLOT + 19, 0x80000000 | sc.paths[9][2][0])
    sc.write(30, REG_K, 5)

    # disable an entry for three frames, then enable it again
    sc.write(33, REG_SLOT + 12, slots[12][1])
    sc.write(36, REG_SLOT + 12, 0x80000000 | slots[12][1])

    # refused values keep the registers
    sc.write(38, REG_K, 9)
    sc.write(38, REG_SLOT + 20, 0x80000000 | 225)
    sc.write(38, REG_OFFSET + 4, 160)
    sc.write(38, REG_PILOT, 161)

    # k back to 7 and delays of user 11 swapped
    sc.write(42, REG_K, 7)
    sc.write(42, REG_SLOT + 22, 0x80000000 | slots[23][1])
    sc.write(42, REG_SLOT + 23, 0x80000000 | slots[22][1])
    return sc


def case_reinit(seed):
    sc = Scenario("reinit", 50, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + 2 * (u % 4) for u in range(USERS)])
    sc.configure(0, k=6, train=4, offsets=offsets, np_pilots=24, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    sc.write(28, REG_REINIT, 0x0249)
    sc.write(31, REG_INIT_DIAG, 0x1800)
    sc.write(34, REG_REINIT, 0x8002)
    sc.write(35, REG_REINIT, 0x0004)
    return sc


def case_halt(seed, march_frames):
    first_run = 3
    halt_frame = 30
    debug_frame = halt_frame + 2
    resume_frame = debug_frame + march_frames + 2
    restart = resume_frame + 1
    frames = restart + LAG + 20
    sc = Scenario("halt", frames, seed)
    sc.standard_users()
    sc.event(-1, "halt_before_lock")
    sc.event(first_run - 1, f"resume {first_run - 1}")
    offsets = offsets_for_first_pilot([first_run + LAG + (u % 4) for u in range(USERS)])
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())

    # a debug access while running is refused; clear the flag before the halt
    sc.write(24, REG_DBG_DATA, 0x12345678)
    sc.write(26, REG_STATUS, 0x20)

    sc.event(halt_frame, f"halt {halt_frame}")
    sc.event(debug_frame, f"debug_test {debug_frame}")

    # pilots again right after the restart, written once the march is over
    offsets = offsets_for_first_pilot([restart + LAG + (u % 4) for u in range(USERS)])
    sc.write_spread(resume_frame - 2, [(REG_OFFSET + u, offsets[u]) for u in range(USERS)])
    sc.event(resume_frame, f"resume {resume_frame}")
    return sc


def case_overflow(seed):
    sc = Scenario("overflow", 40, seed)
    sc.standard_users()
    offsets = offsets_for_first_pilot([LAG + (u % 4) for u in range(USERS)])
    sc.configure(0, k=6, train=6, offsets=offsets, np_pilots=8, pattern=int(sc.rng.integers(0, 1 << 16)),
                 slots=sc.slots_from_paths())
    sc.event(27, "ready_low 27 30")
    return sc


def case_corners(seed):
    # User 0 alone on a static, noise-free channel for 130 symbols at k = 8, then one symbol 15 times
    # stronger with the pilot opposite to what was sent: y saturates and the update scalar s reaches
    # 6.0 and more in its imaginary part, the top radix-4 digit +2 of the lane 0 multiplier. Inverse-QR
    # RLS keeps |s| below about 6 for a shorter history. The gains set the phase of s; a search of small
    # integer gains against the model chose them.
    history = 130
    jump = LAG + history
    sc = Scenario("corners", jump + 3, seed)
    sc.integer_chips = True
    sc.add_integer_path(0, 40, [3j, -2j, -1 - 1j, 1 - 2j])
    sc.add_integer_path(0, 40, [0, 0, 0, 0])
    sc.add_integer_path(1, 24, [0, 0, 0, 0])
    sc.add_integer_path(1, 24, [0, 0, 0, 0])
    for user in range(2, USERS):
        silent = int(sc.rng.integers(0, 200))
        sc.add_integer_path(user, silent, [0, 0, 0, 0])
        sc.add_integer_path(user, silent + 1, [0, 0, 0, 0])
    offsets = [0] * USERS
    offsets[0] = offsets_for_first_pilot([jump])[0]
    pattern = int(sc.rng.integers(0, 1 << 16))
    sc.configure(0, k=8, train=0, offsets=offsets, np_pilots=1, pattern=pattern, slots=sc.slots_from_paths())
    sc.transmit_pattern = pattern ^ 3
    sc.power_steps.append((0, jump, jump, 15))

    # First update of users 0 and 1 (one in each lane) with every tap at (6, 0): every |a_i| is 48, x0 stays
    # at 4096 through the eight vectorings and the reciprocal clamps from 32768 to 32767. User 1's window,
    # chips 24 to 39, is the part of user 0's signal that no symbol of user 0 reads.
    sc.exact_taps += [(0, LAG, 3), (1, LAG, 3)]
    return sc


CASES = {
    "workload": case_workload,
    "delays": case_delays,
    "strobe": case_strobe,
    "underrun": case_underrun,
    "rewrite": case_rewrite,
    "reinit": case_reinit,
    "halt": case_halt,
    "overflow": case_overflow,
    "corners": case_corners,
    "debt": case_debt,
    "initdiag": case_initdiag,
}

SEEDS = {name: 100 + index for index, name in enumerate(CASES)}


def run_model(folder, command="model/stc_model"):
    relative = os.path.relpath(folder, ROOT)
    result = subprocess.run([MODEL, relative, "-c", command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise SystemExit(f"gen_cases: model failed on {relative}")


def summary(folder):
    lines = open(os.path.join(folder, "expected.txt")).read().splitlines()
    symbols = sum(1 for line in lines if line and line[0].isdigit())
    maybe = sum(1 for line in lines if line.endswith(" ?"))
    tail = " ".join(lines[-3:])
    return f"{symbols} symbols ({maybe} may be dropped), {tail}"


def main():
    parser = argparse.ArgumentParser(description="Writes bench cases and their expected symbols.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="folder of the case folders")
    parser.add_argument("--march-frames", type=int, default=256,
                        help="frames between debug_test and resume in the halt case (default 256)")
    parser.add_argument("--truth", action="store_true", help="also write transmitted.txt")
    args = parser.parse_args()

    names = args.names or list(CASES)
    for name in names:
        if name not in CASES:
            raise SystemExit(f"gen_cases: unknown case {name}; known: {' '.join(CASES)}")
        builder = CASES[name]
        sc = builder(SEEDS[name], args.march_frames) if name == "halt" else builder(SEEDS[name])
        print(f"gen_cases: {name}: {sc.frames} frames, building", flush=True)
        sc.build()
        folder = os.path.join(args.out, name)
        command = "python3 model/gen_cases.py " + name
        if name == "halt" and args.march_frames != 256:
            command += f" --march-frames {args.march_frames}"
        sc.write_files(folder, command, truth=args.truth)
        run_model(folder, command)
        print(f"gen_cases: {name}: {sc.saturated * 100:.3f}% chips saturated; {summary(folder)}", flush=True)


if __name__ == "__main__":
    main()
