#!/usr/bin/env python3
"""Model tests"""

import argparse
import filecmp
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402

ROOT = gen_cases.ROOT
BUILD = os.path.join(ROOT, "build", "model")
RESULTS = {"passed": 0, "failed": 0}


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    RESULTS["passed" if ok else "failed"] += 1


def read_symbols(path):
    """expected.txt as {(frame, user): complex or None for an erasure}."""
    symbols = {}
    for line in open(path):
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        word = int(fields[2], 16)
        real = ((word >> 16) ^ 0x8000) - 0x8000
        imag = ((word & 0xFFFF) ^ 0x8000) - 0x8000
        symbols[(int(fields[0]), int(fields[1]))] = None if word == 0 else complex(real, imag) / 4096
    return symbols


def read_truth(path):
    truth = {}
    for line in open(path):
        if line.startswith("//"):
            continue
        frame, user, real, imag, _ = line.split()
        truth[(int(frame), int(user))] = complex(float(real), float(imag))
    return truth


# stage: C tests (a) to (c)
def test_update(broken):
    command = [os.path.join(BUILD, "stc_test")]
    if broken in ("convergence", "final_phase", "forgetting"):
        command += ["--break", broken]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("PASS "):
            RESULTS["passed"] += 1
            print(line, flush=True)
        elif line.startswith("FAIL "):
            RESULTS["failed"] += 1
            print(line, flush=True)
        elif not line.endswith(" failed"):
            print(line, flush=True)
    if result.returncode not in (0, 1) or not lines or not lines[-1].endswith(" failed"):
        verdict(False, "update_tests", f"stc_test ended with code {result.returncode}: {result.stderr.strip()}")


# stage: (d) decision-directed lock
def lock_scenario(train, broken):
    sc = gen_cases.Scenario(f"lock_train{train}", 80, 900)
    sc.standard_users()
    active = range(6)
    for user in range(gen_cases.USERS):
        if user not in active:
            sc.power[user] = 0.0
    # data first: the first pilot of every user is in frame 50
    offsets = gen_cases.offsets_for_first_pilot([50] * gen_cases.USERS)
    pattern = 0x4E1B
    register_pattern = pattern ^ 0xFFFF if broken else pattern
    sc.configure(0, k=6, train=train, offsets=offsets, np_pilots=8, pattern=register_pattern,
                 slots=sc.slots_from_paths())
    sc.transmit_pattern = pattern
    return sc, active


def rotation_of(outputs, truth, frames, user):
    """Quarter turn (0 to 3) that best maps the transmitted symbols onto the outputs, and the MSE there."""
    pairs = [(outputs[(f, user)], truth[(f, user)]) for f in frames if outputs.get((f, user)) is not None]
    if not pairs:
        return None, None
    best = None
    for turn in range(4):
        rotate = 1j ** turn
        mse = np.mean([abs(y - rotate * d) ** 2 for y, d in pairs]) / 0.5
        if best is None or mse < best[1]:
            best = (turn, mse)
    return best[0], 10 * np.log10(best[1])


def test_lock(broken):
    turns = {}
    for train in (0, 8):
        sc, active = lock_scenario(train, broken == "lock" and train == 8)
        sc.build()
        folder = os.path.join(BUILD, "lock", f"train{train}")
        sc.write_files(folder, "python3 model/test_model.py", truth=True)
        gen_cases.run_model(folder)
        outputs = read_symbols(os.path.join(folder, "expected.txt"))
        truth = read_truth(os.path.join(folder, "transmitted.txt"))
        # TRAIN = 0 runs from frame 15; TRAIN = 8 leaves training after the pilots of frames 50 to 57
        frames = range(30, 50) if train == 0 else range(60, 80)
        turns[train] = []
        for user in active:
            turn, mse_db = rotation_of(outputs, truth, frames, user)
            turns[train].append(turn)
            print(f"lock: TRAIN = {train}, user {user}: frames {frames.start} to {frames.stop - 1} match the "
                  f"transmitted symbols turned by {0 if turn is None else 90 * turn} degrees, MSE there "
                  f"{mse_db if mse_db is not None else float('nan'):.1f} dB", flush=True)
    rotated0 = sum(1 for turn in turns[0] if turn not in (0, None))
    rotated8 = sum(1 for turn in turns[8] if turn != 0)
    verdict(rotated0 >= 1, "lock",
            f"6 users, data first (first pilot in frame 50), k = 6, TRAIN = 0: {rotated0} of 6 users lock turned")
    verdict(rotated8 == 0, "lock", f"same case, TRAIN = 8: {rotated8} of 6 users lock turned")


# stage: the bench cases' update against double-precision RLS on the model's own taps
def test_case_convergence(broken):
    folder = os.path.join(BUILD, "cases", "workload")
    sc = gen_cases.case_workload(gen_cases.SEEDS["workload"])
    sc.frames = 200
    sc.build()
    sc.write_files(folder, "python3 model/test_model.py", truth=True)
    trace = os.path.join(folder, "trace.txt")
    subprocess.run([gen_cases.MODEL, folder, "-t", trace], check=True)
    truth = read_truth(os.path.join(folder, "transmitted.txt"))
    k = 6
    lam = 1 - 2.0 ** -k
    errors_fixed, errors_double = [], []
    state = {}
    for line in open(trace):
        t = line.split()
        if len(t) < 16 or t[2] != "y":
            continue
        frame, user = int(t[0]), int(t[1])
        y = complex(int(t[3]), int(t[4])) / 4096
        pilot, training, update = int(t[11]), int(t[13]), int(t[15])
        taps = np.array([complex(int(t[17 + 2 * i]), int(t[18 + 2 * i])) for i in range(8)]) / 4096
        if user not in state:
            state[user] = (np.eye(8, dtype=complex) * lam * 64.0, np.zeros(8, dtype=complex))
        P, w = state[user]
        y_double = np.vdot(w, taps)
        d = truth[(frame, user)]
        if update:
            # the double-precision update takes the fixed-point model's reference
            if pilot:
                reference = d
            else:
                reference = complex(0.5 if y.real >= 0 else -0.5, 0.5 if y.imag >= 0 else -0.5)
            if broken == "case_convergence":
                reference = -reference
            Pu = P @ taps
            gain = Pu / (lam + np.vdot(taps, Pu))
            w = w + gain * np.conj(reference - y_double)
            P = (P - np.outer(gain, taps.conj() @ P)) / lam
            state[user] = (P, w)
        if not training and frame >= 60:
            errors_fixed.append(abs(y - d) ** 2)
            errors_double.append(abs(y_double - d) ** 2)
    fixed_db = 10 * np.log10(np.mean(errors_fixed) / 0.5)
    double_db = 10 * np.log10(np.mean(errors_double) / 0.5)
    print(f"FIGURE workload_mse_db fixed={fixed_db:.2f} double_rls={double_db:.2f}", flush=True)
    verdict(abs(fixed_db - double_db) < 0.3, "case_convergence",
            f"workload case run to 200 frames (16 users, 2 paths, random codes, k = 6, TRAIN = 6): MSE over "
            f"frames 60 to 199, fixed point {fixed_db:.2f} dB, double-precision RLS on the same taps and "
            f"decisions {double_db:.2f} dB")


# stage: the model's despread against a second, plain implementation
def test_despread(broken):
    folder = os.path.join(ROOT, "tests", "cases", "delays")
    trace = os.path.join(BUILD, "delays_trace.txt")
    subprocess.run([gen_cases.MODEL, folder, "-o", os.path.join(BUILD, "delays_expected.txt"), "-t", trace],
                   check=True)
    chips = [int(l, 16) for l in open(os.path.join(folder, "chips.hex")) if not l.startswith("//")]
    codes = [int(l, 16) for l in open(os.path.join(folder, "codes.hex")) if not l.startswith("//")]
    delays = [0] * 32
    for line in open(os.path.join(folder, "events.txt")):
        fields = line.split()
        if fields and fields[0] == "reg" and 0x20 <= int(fields[2], 16) < 0x40:
            delays[int(fields[2], 16) - 0x20] = int(fields[3], 16) & 0xFF
    if broken == "despread":
        delays[0] += 1

    def signed8(value):
        return ((value & 0xFF) ^ 0x80) - 0x80

    checked = mismatched = 0
    for line in open(trace):
        t = line.split()
        if len(t) < 33 or t[2] != "y":
            continue
        frame, user = int(t[0]), int(t[1])
        taps = [(int(t[17 + 2 * i]), int(t[18 + 2 * i])) for i in range(8)]
        for finger in range(2):
            entry = 2 * user + finger
            code = codes[32 * (frame - 15) + entry]
            for antenna in range(4):
                real = imag = 0
                for j in range(16):
                    word = chips[16 * (frame - 15) + delays[entry] + j] >> (16 * antenna)
                    r_i, r_q = signed8(word >> 8), signed8(word)
                    c_i = 1 - 2 * ((code >> (2 * j + 1)) & 1)
                    c_q = 1 - 2 * ((code >> (2 * j)) & 1)
                    real += r_i * c_i + r_q * c_q
                    imag += r_q * c_i - r_i * c_q
                checked += 1
                if (real, imag) != taps[4 * finger + antenna]:
                    mismatched += 1
    verdict(checked > 0 and mismatched == 0, "despread",
            f"delays case: {checked} taps recomputed from chips.hex and codes.hex, {mismatched} differ from the model")


# stage: the committed cases are what the generator and model write now
def test_cases_current(broken):
    folder = os.path.join(BUILD, "regenerated")
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder],
                            capture_output=True, text=True)
    if result.returncode != 0:
        verdict(False, "cases_current", f"gen_cases.py failed: {result.stderr.strip()}")
        return
    for name in gen_cases.CASES:
        committed = os.path.join(ROOT, "tests", "cases", name)
        if broken == "cases_current" and name == "workload":
            committed = os.path.join(ROOT, "tests", "cases", "delays")
        files = ["chips.hex", "codes.hex", "events.txt", "expected.txt"]
        same = all(os.path.exists(os.path.join(committed, f))
                   and filecmp.cmp(os.path.join(folder, name, f), os.path.join(committed, f), shallow=False)
                   for f in files)
        verdict(same, "cases_current", f"tests/cases/{name} matches a fresh run of the generator and model")


# stage: the corners case reaches the arithmetic it was written for
def update_traces(name, broken):
    """(frame, user, s, x0) of every update of a committed case, from a model trace."""
    folder = os.path.join(ROOT, "tests", "cases", "workload" if broken == "corners" else name)
    trace = os.path.join(BUILD, f"{name}_trace.txt")
    subprocess.run([gen_cases.MODEL, folder, "-o", os.path.join(BUILD, f"{name}_expected.txt"), "-t", trace],
                   check=True)
    updates = []
    for line in open(trace):
        t = line.split()
        if "x0" in t:
            at = t.index("s")
            updates.append((int(t[0]), int(t[1]), complex(int(t[at + 1]), int(t[at + 2])), int(t[at + 4])))
    return updates


def test_corners(broken):
    # r = 2^27 / max(x0, 4096) is 32768 at x0 = 4096 and clamps to 32767
    updates = update_traces("corners", broken)
    for user in (0, 1):
        clamped = [frame for frame, u, _, x0 in updates if u == user and x0 <= 4096]
        verdict(len(clamped) >= 1, "corners",
                f"corners case, user {user} (lane {user}): reciprocal clamped in frames {clamped}")

    # s.im from 0x6000 to 0x7fff has bits [15:13] = 011, the radix-4 digit +2 at the top of the multiplier
    top = [f"frame {frame} user {user} {int(s.imag):04x}" for frame, user, s, _ in updates
           if user % 2 == 0 and 0x6000 <= s.imag <= 0x7FFF]
    verdict(len(top) >= 1, "corners",
            f"corners case: {len(top)} lane 0 update(s) with the scalar's imaginary part in 6000 to 7fff hex {top}")


# stage: the model refuses a case it cannot run
def test_bad_case(broken):
    folder = os.path.join(BUILD, "bad_case")
    sc = gen_cases.case_overflow(gen_cases.SEEDS["overflow"])
    sc.build()
    sc.write_files(folder, "python3 model/test_model.py")
    if broken != "bad_case":
        # a ready_low window of one frame leaves SYM_OVERFLOW undecided
        with open(os.path.join(folder, "events.txt")) as file:
            text = file.read().replace("ready_low 27 30", "ready_low 27 28")
        with open(os.path.join(folder, "events.txt"), "w") as file:
            file.write(text)
    result = subprocess.run([gen_cases.MODEL, folder], capture_output=True, text=True)
    verdict(result.returncode != 0, "bad_case",
            f"a one-frame ready_low window is refused: exit {result.returncode}, '{result.stderr.strip()}'")


# stage: the debt case owes more words than an 8-bit count holds, and every symbol after each catch-up is soft
def test_debt(broken):
    name = "underrun" if broken == "debt" else "debt"
    folder = os.path.join(ROOT, "tests", "cases", name)
    silences = [line.split()[1:] for line in open(os.path.join(folder, "events.txt"))
                if line.startswith("code_silent ")]
    owed = sorted(int(count) for _, _, count in silences)
    symbols = read_symbols(os.path.join(folder, "expected.txt"))
    frames = sorted({frame for frame, _ in symbols})
    erased = {frame: sum(1 for user in range(gen_cases.USERS) if symbols.get((frame, user)) is None) for frame in frames}
    silent_frames = [frame for frame in frames if erased[frame] == gen_cases.USERS]
    # the three frames before the next silence, or before the end
    soft_after = []
    starts = [int(frame) for frame, _, _ in silences] + [frames[-1] + 1]
    for index in range(len(silences)):
        checked = range(starts[index + 1] - 3, starts[index + 1])
        soft_after.append(starts[index + 1] - 3 > starts[index] and all(erased.get(f) == 0 for f in checked))
    ok = len(owed) == 2 and owed[0] >= 256 and owed[1] > owed[0] and all(soft_after)
    verdict(ok, "debt", f"{name} case: silences owing {owed} words, {len(silent_frames)} frames all erasures, "
                        f"every user soft in the 3 frames before the next silence or the end: {soft_after}")


# stage: the model refuses an INIT_DIAG write that meets an initialisation's hand-off
def test_handoff(broken):
    folder = os.path.join(BUILD, "handoff")
    sc = gen_cases.case_initdiag(gen_cases.SEEDS["initdiag"])
    sc.build()
    sc.write_files(folder, "python3 model/test_model.py")
    gen_cases.run_model(folder)
    with open(os.path.join(folder, "events.txt")) as file:
        text = file.read()
    if broken != "handoff":
        # user 1's hand-off is at chip 2, clock 0 of frame 23
        text = text.replace("reg_at 23 2 4 08", "reg_at 23 2 1 08")
    with open(os.path.join(folder, "events.txt"), "w") as file:
        file.write(text)
    result = subprocess.run([gen_cases.MODEL, folder], capture_output=True, text=True)
    verdict(result.returncode != 0, "handoff",
            f"an INIT_DIAG write 1 clock after user 1's hand-off is refused: exit {result.returncode}, "
            f"'{result.stderr.strip()}'")


# stage: the unit-test reference tools answer every job and refuse a malformed one
def test_tools(broken):
    for tool, tokens in (("rot_ref", 45), ("lane_ref", 63)):
        binary = os.path.join(BUILD, tool)
        jobs = subprocess.run([binary, "--jobs", "400", "5"], capture_output=True, text=True, check=True).stdout
        answers = subprocess.run([binary], input=jobs, capture_output=True, text=True)
        lines = answers.stdout.splitlines()
        job_count = sum(1 for line in jobs.splitlines() if line and not line.startswith("#"))
        ok = answers.returncode == 0 and len(lines) == job_count and all(len(l.split()) == tokens for l in lines)
        verdict(ok, "tools", f"{tool} answers {len(lines)} of {job_count} jobs with {tokens} words each")
        bad = jobs.splitlines()[1].rsplit(" ", 1)[0]
        if broken == "tools":
            bad = jobs.splitlines()[1]
        refused = subprocess.run([binary], input=bad + "\n", capture_output=True, text=True)
        verdict(refused.returncode != 0, "tools",
                f"{tool} refuses a job one word short: exit {refused.returncode}, '{refused.stderr.strip()}'")


TESTS = {
    "tools": test_tools,
    "update": test_update,
    "lock": test_lock,
    "case_convergence": test_case_convergence,
    "despread": test_despread,
    "cases_current": test_cases_current,
    "corners": test_corners,
    "bad_case": test_bad_case,
    "debt": test_debt,
    "handoff": test_handoff,
}


def main():
    parser = argparse.ArgumentParser(description="Runs the model tests.")
    parser.add_argument("--only", choices=list(TESTS), help="run one stage")
    parser.add_argument("--break", dest="broken", default="",
                        help="give one test a wrong input on purpose: convergence, final_phase, forgetting, lock, "
                             "case_convergence, despread, cases_current, corners, bad_case, debt, handoff, tools")
    args = parser.parse_args()
    for name, test in TESTS.items():
        if args.only and name != args.only:
            continue
        print(f"test_model: {name}", flush=True)
        try:
            test(args.broken)
        except Exception as error:  # a stage that cannot run fails
            verdict(False, name, f"could not run: {error}")
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
