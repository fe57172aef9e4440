#!/usr/bin/env python3
"""Compare ptr_top against the reference model's Top, edge by edge, on random traffic.

Each case is generated from a seed, run through the model, written as $readmemh vectors
under build/top_compare/ and replayed in the simulator on the RTL.
"""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import ptr_model  # noqa: E402
from gen_cases import grad_lanes  # noqa: E402

WORK = ROOT / "build" / "top_compare"
KIT_SEQ_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

SAMPLE, CONFIG, REQUEST, MARKER = range(4)
TOP = 8
CONTROL, THRESHOLD, HISTORY = range(3)
MASK_512 = (1 << 512) - 1


def tile_files():
    return [str(f) for f in sorted((ROOT / "rtl" / "tile").glob("*.sv"))]


def rtl_files():
    files = sorted((ROOT / "rtl" / "top").glob("*.sv"))
    files += sorted((ROOT / "rtl" / "common").glob("*.sv"))
    files += sorted((ROOT / "rtl" / "models").glob("*.v"))
    return [str(f) for f in files] + tile_files()


def kit_model():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set, the clock gate cell model cannot be found")
    path = Path(flow_home) / KIT_SEQ_MODEL
    if not path.is_file():
        sys.exit(f"missing kit cell model {path}")
    return str(path)


def build(directory):
    directory.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", "ptr_top_harness",
        "--Mdir", str(directory), "-o", "harness",
        str(ROOT / "tests" / "top" / "ptr_top_harness.sv"),
        *rtl_files(), kit_model(),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.stdout.write(result.stderr[-4000:])
        sys.exit("harness build failed")
    return directory / "harness"


# stimulus

class Bursts:
    """A two-state signal with geometric run lengths."""

    def __init__(self, rng, on_mean, off_mean, start=True):
        self.rng = rng
        self.on_mean = on_mean
        self.off_mean = off_mean
        self.state = start

    def next(self):
        mean = self.on_mean if self.state else self.off_mean
        if self.rng.random() < 1.0 / mean:
            self.state = not self.state
        return self.state


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.edges = []
        self.freeze = 0
        self.freeze_bursts = [Bursts(rng, 15, 200, start=False) for _ in range(8)]
        self.gaps = [Bursts(rng, 60, 3) for _ in range(8)]
        self.last_request = -10

    def junk(self, width):
        return self.rng.getrandbits(width)

    def random_slots(self):
        return self.rng.getrandbits(512)

    def word(self, word_type, valid, data, rst_n=1):
        if self.rng.random() < 0.02:
            k = self.rng.randrange(8)
            self.freeze ^= 1 << k
        for k, bursts in enumerate(self.freeze_bursts):
            if bursts.next():
                self.freeze |= 1 << k
            else:
                self.freeze &= ~(1 << k)
        self.edges.append((rst_n, word_type, valid, data & MASK_512, self.freeze))

    def reset(self, length):
        for _ in range(length):
            self.word(self.rng.randrange(4), self.junk(8), self.random_slots(), rst_n=0)

    def sample(self, valid=None):
        if valid is None:
            valid = 0
            for k, gaps in enumerate(self.gaps):
                if gaps.next():
                    valid |= 1 << k
        self.word(SAMPLE, valid, self.random_slots())

    def marker(self, mask):
        self.word(MARKER, mask, self.random_slots())

    def config(self, target, address, value):
        data = (self.junk(468) << 44) | (target << 40) | (address << 32) | value
        self.word(CONFIG, self.junk(8), data)

    def request(self, row, memory, status):
        data = (self.junk(502) << 10) | (status << 9) | (memory << 8) | row
        self.word(REQUEST, self.junk(8), data)

    def align(self, mask, skew):
        """Markers for every subcarrier in mask, spread over skew edges, with samples between."""
        when = {k: self.rng.randrange(skew + 1) for k in range(8) if (mask >> k) & 1}
        for step in range(skew + 1):
            marked = sum(1 << k for k, t in when.items() if t == step)
            if marked:
                self.marker(marked)
            else:
                self.sample()

    def tile_config(self):
        target = self.rng.randrange(8)
        choice = self.rng.random()
        if choice < 0.3:
            self.config(target, 0, self.rng.randrange(6, 14) | (self.rng.randrange(6, 14) << 8) | (self.junk(19) << 13))
        elif choice < 0.5:
            self.config(target, 1, self.rng.randrange(256) | (self.junk(24) << 8))
        elif choice < 0.65:
            self.config(target, 2, self.junk(32))
        elif choice < 0.8:
            self.config(target, 3, self.junk(32))
        elif choice < 0.9:
            self.config(target, 4, self.junk(32))
        elif choice < 0.95:
            self.config(target, self.rng.choice((5, 15, 16, 0x20, 0xFF)), self.junk(32))
        else:
            self.config(self.rng.randrange(9, 16), self.rng.randrange(256), self.junk(32))

    def any_request(self):
        status = int(self.rng.random() < 0.3)
        self.request(self.rng.randrange(256), self.rng.randrange(2), status)

    def traffic(self, length, config_rate=0.02, request_rate=0.03, marker_rate=0.005):
        for _ in range(length):
            choice = self.rng.random()
            if choice < config_rate:
                self.tile_config()
            elif choice < config_rate + request_rate:
                self.any_request()
            elif choice < config_rate + request_rate + marker_rate:
                self.marker(self.junk(8))
            else:
                self.sample()


def scenario(seed):
    rng = random.Random(seed)
    s = Stimulus(rng)
    s.reset(rng.randint(4, 7))

    # samples before any marker are dropped
    for _ in range(rng.randint(0, 5)):
        s.sample()
    s.align(0xFF, rng.randint(0, 60))

    # every history row is logged once before the first history request, since
    # a row that was never written reads back unknown in the memory
    s.config(TOP, HISTORY, 2 | (1 << 8))
    s.traffic(520, request_rate=0.0)
    s.config(TOP, HISTORY, rng.randint(0, 5) | (1 << 8))
    s.traffic(200)

    # back-to-back and spaced requests
    for _ in range(6):
        s.any_request()
        if rng.random() < 0.5:
            s.sample()
    s.traffic(40)

    # a burst of tile writes fills the pending queue and the ninth is refused
    for _ in range(rng.randint(9, 12)):
        target = rng.randrange(8)
        s.config(target, rng.choice((0, 1, 4)), rng.randrange(6, 14) | (rng.randrange(6, 14) << 8))
    s.request(0, 0, 1)
    s.traffic(150, config_rate=0.05)

    # one subcarrier starves, the lockstep read stops and the others overflow
    starved = rng.randrange(8)
    for _ in range(rng.randint(120, 180)):
        s.sample(0xFF & ~(1 << starved))
    s.request(0, 0, 1)
    s.sample()
    s.request(1, 1, 0)
    s.traffic(40)

    # resynchronize with a new enable mask, lower the threshold, align again
    mask = rng.choice((0xFF, 0x7F, 0xF0, 0x5A, 0x01))
    s.config(TOP, CONTROL, mask | (1 << 8))
    s.config(TOP, THRESHOLD, rng.choice((0, 1, 10, 100, 127)))
    s.traffic(5)
    s.align(mask, rng.randint(0, 30))
    s.traffic(200, config_rate=0.04)
    s.config(TOP, THRESHOLD, 64)
    s.config(TOP, HISTORY, rng.choice((0, 2, 3, 7)) | (rng.randrange(2) << 8))
    s.traffic(100)

    # reset at the minimum length in mid-traffic, then traffic on the first edge it is accepted
    s.reset(2)
    s.request(3, 1, 1)
    s.request(4, 0, 0)
    s.traffic(3)
    s.align(0xFF, rng.randint(0, 20))
    s.traffic(250, request_rate=0.08)

    # decimation and logging changes between strobes and requests
    for _ in range(rng.randint(10, 20)):
        s.config(TOP, HISTORY, rng.randrange(7) | (int(rng.random() < 0.8) << 8))
        for _ in range(rng.randint(0, 12)):
            if rng.random() < 0.2:
                s.any_request()
            else:
                s.sample()

    # history read-out at the fastest request rate
    s.config(TOP, HISTORY, 2 | (1 << 8))
    s.traffic(30)
    for row in range(rng.randint(20, 40)):
        s.request(row, row & 1, 0)
        s.sample()
    s.traffic(60)
    return s.edges


def run_model(edges):
    top = ptr_model.Top(grad_lanes())
    expected = []
    for rst_n, word_type, valid, data, freeze in edges:
        out = top.step(rst_n, word_type, valid, data, freeze)
        expected.append((out["out_type"], out["out_valid"], out["cr_lock"], out["out_data"]))
    return expected


def write_case(directory, name, edges, expected):
    with open(directory / f"{name}.stim", "w") as f:
        for rst_n, word_type, valid, data, freeze in edges:
            value = (rst_n << 532) | (word_type << 528) | (valid << 520) | (freeze << 512) | data
            f.write(f"{value:0134x}\n")
    with open(directory / f"{name}.exp", "w") as f:
        for out_type, out_valid, cr_lock, out_data in expected:
            value = (out_type << 528) | (out_valid << 520) | (cr_lock << 512) | out_data
            f.write(f"{value:0133x}\n")
    with open(directory / f"{name}.len", "w") as f:
        f.write(f"{len(edges):x}\n")


def summary(expected):
    counts = {"samples": 0, "history": 0, "status": 0}
    for out_type, out_valid, _, out_data in expected:
        counts["samples"] += bin(out_valid).count("1")
        if out_type == 1:
            counts["history"] += 1
        elif out_type == 2:
            counts["status"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=3)
    args = parser.parse_args()

    WORK.mkdir(parents=True, exist_ok=True)
    harness = build(WORK / "obj")
    failed = 0
    for index in range(args.cases):
        seed = args.seed + index
        name = f"top_seed{seed}"
        edges = scenario(seed)
        expected = run_model(edges)
        write_case(WORK, name, edges, expected)
        result = subprocess.run([str(harness), f"+case={WORK / name}"], capture_output=True, text=True)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("COMPARE")]
        verdict = verdicts[-1] if verdicts else "no verdict"
        print(f"{name}: {len(edges)} edges, {summary(expected)}: {verdict}")
        if result.returncode != 0 or not verdict.startswith("COMPARE PASS"):
            failed += 1
            sys.stdout.write(result.stdout[-6000:])
    print(f"{args.cases - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
