#!/usr/bin/env python3
"""Compare ptr_tile with the reference model's Tile, edge by edge, on seeded random stimulus."""

import argparse
import cmath
import math
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import ptr_model  # noqa: E402

WORK = ROOT / "build" / "tile_compare"
KIT_SEQ_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

STEP, LOCK, THETA, PHI, CONTROL = range(5)


def rtl_files():
    files = [ROOT / "rtl" / "common" / "ptr_clock_gate.sv"]
    files += sorted((ROOT / "rtl" / "tile").glob("*.sv"))
    return [str(f) for f in files]


def kit_model():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set, the clock gate cell model cannot be found")
    path = Path(flow_home) / KIT_SEQ_MODEL
    if not path.is_file():
        sys.exit(f"missing kit cell model {path}")
    return str(path)


def build(lanes):
    directory = WORK / f"obj_lanes{lanes}"
    directory.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
        "--top-module", "ptr_tile_harness", f"-GGRAD_LANES={lanes}",
        "--Mdir", str(directory), "-o", "harness",
        str(ROOT / "tests" / "tile" / "ptr_tile_harness.sv"),
        *rtl_files(), kit_model(),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:])
        sys.stdout.write(result.stderr[-4000:])
        sys.exit(f"harness build failed for GRAD_LANES={lanes}")
    return directory / "harness"


# stimulus

def byte(value):
    return max(-128, min(127, int(round(value)))) & 0xFF


def pack_lane(xi, xq, yi, yq):
    return byte(xi) | (byte(xq) << 8) | (byte(yi) << 16) | (byte(yq) << 24)


class Channel:
    """Dual-polarization QPSK through a slowly turning Jones matrix."""

    def __init__(self, rng, theta_deg, phi_deg, amplitude=45.0, noise=2.0):
        self.rng = rng
        self.theta = math.radians(theta_deg)
        self.phi = math.radians(phi_deg)
        self.amplitude = amplitude
        self.noise = noise
        self.theta_rate = 0.0
        self.phi_rate = 0.0

    def symbol(self):
        a = self.amplitude
        x = complex(self.rng.choice((-a, a)), self.rng.choice((-a, a)))
        y = complex(self.rng.choice((-a, a)), self.rng.choice((-a, a)))
        c = math.cos(self.theta)
        s = math.sin(self.theta)
        e = cmath.exp(1j * self.phi)
        rx = c * x - s * y / e
        ry = s * e * x + c * y
        n = self.noise
        return pack_lane(rx.real + self.rng.gauss(0, n), rx.imag + self.rng.gauss(0, n),
                         ry.real + self.rng.gauss(0, n), ry.imag + self.rng.gauss(0, n))

    def slot(self):
        self.theta += self.theta_rate
        self.phi += self.phi_rate
        return self.symbol() | (self.symbol() << 32)


def random_slot(rng):
    value = 0
    for k in range(8):
        if rng.random() < 0.1:
            b = rng.choice((-128, 127, -127, 0))
        else:
            b = rng.randint(-128, 127)
        value |= (b & 0xFF) << (8 * k)
    return value


class Bursts:
    """A two-state signal with geometric run lengths."""

    def __init__(self, rng, on_mean, off_mean, start=False):
        self.rng = rng
        self.on_mean = on_mean
        self.off_mean = off_mean
        self.state = start
        self.left = self.draw()

    def draw(self):
        mean = self.on_mean if self.state else self.off_mean
        if mean <= 0:
            return 1 << 30
        return 1 + int(self.rng.expovariate(1.0 / mean))

    def next(self):
        if self.left == 0:
            self.state = not self.state
            self.left = self.draw()
        self.left -= 1
        return self.state


def config_word(rng, scenario):
    address = rng.choices(range(16), weights=scenario["address_weights"])[0]
    data = rng.getrandbits(32)
    if address == STEP:
        low, high = scenario["shift_range"]
        data = (data & ~0x1F1F) | rng.randint(low, high) | (rng.randint(low, high) << 8)
    elif address == THETA:
        code = rng.choice((
            rng.randint(-1024, 1024),
            rng.choice((1020, 1023, 1024, 1025, 2047, -1020, -1023, -1024, -1025, -2048)),
        ))
        data = (data & ~0xFFF) | (code & 0xFFF)
    elif address == CONTROL:
        data = (data & ~1) | (1 if rng.random() < scenario["adapt_on"] else 0)
    return address, data


SCENARIOS = {
    "traffic": dict(edges=24000, source="random", valid=(40, 8), freeze=(30, 600),
                    config_rate=0.004, reset_rate=0.0003, shift_range=(4, 16), adapt_on=0.9,
                    address_weights=[4, 2, 1, 1, 1] + [0.2] * 11),
    "clamp": dict(edges=24000, source="random", valid=(60, 3), freeze=(10, 2000),
                  config_rate=0.01, reset_rate=0.0001, shift_range=(0, 8), adapt_on=0.95,
                  address_weights=[2, 0.5, 4, 2, 0.5] + [0.1] * 11),
    "converge": dict(edges=30000, source="channel", valid=(400, 2), freeze=(300, 3000),
                     config_rate=0.0005, reset_rate=0.00005, shift_range=(8, 12), adapt_on=1.0,
                     address_weights=[1, 3, 1, 1, 0] + [0] * 11),
    "config": dict(edges=16000, source="random", valid=(20, 4), freeze=(8, 40),
                   config_rate=0.25, reset_rate=0.0005, shift_range=(0, 31), adapt_on=0.7,
                   address_weights=[3, 2, 2, 2, 2] + [0.3] * 11),
    "reset": dict(edges=16000, source="random", valid=(30, 5), freeze=(10, 30),
                  config_rate=0.02, reset_rate=0.01, shift_range=(2, 14), adapt_on=0.9,
                  address_weights=[2, 1, 1, 1, 1] + [0.2] * 11),
    "minimum_reset": dict(edges=8000, source="random", valid=(30, 5), freeze=(10, 30),
                          config_rate=0.02, reset_rate=0.005, shift_range=(2, 14), adapt_on=0.9,
                          address_weights=[2, 1, 1, 1, 1] + [0.2] * 11,
                          reset_length=(2, 2), quiet_reset=1.0, first_reset=2),
}


def generate(name, seed):
    """Yield the tile's pin values for each edge."""
    scenario = SCENARIOS[name]
    rng = random.Random(f"{name}:{seed}")
    valid = Bursts(rng, *scenario["valid"], start=True)
    freeze = Bursts(rng, *scenario["freeze"])
    channel = Channel(rng, rng.choice((10.0, -10.0, 35.0, -60.0)), rng.uniform(0, 360))
    first_reset = scenario.get("first_reset", 5)
    reset_left = 0
    since_reset = 1 << 30

    for edge in range(scenario["edges"]):
        if edge < first_reset:
            reset_left = first_reset - edge
        elif reset_left == 0 and rng.random() < scenario["reset_rate"]:
            reset_left = rng.randint(*scenario.get("reset_length", (1, 4)))

        if scenario["source"] == "channel":
            if edge % 5000 == 0 and edge:
                channel.theta_rate = rng.uniform(-2e-4, 2e-4)
                channel.phi_rate = rng.uniform(-5e-4, 5e-4)
            data = channel.slot()
        else:
            data = random_slot(rng)

        pins = dict(rst_n=0 if reset_left else 1, in_data=data, in_valid=int(valid.next()),
                    cfg_we=0, cfg_addr=rng.getrandbits(4), cfg_data=rng.getrandbits(32),
                    freeze=int(freeze.next()))

        # freeze high and valid low across some resets, writes soon after a reset ends
        if reset_left:
            if rng.random() < scenario.get("quiet_reset", 0.5):
                pins["freeze"] = 1
                pins["in_valid"] = 0
            reset_left -= 1
            since_reset = 0
        else:
            since_reset += 1
        write_rate = 0.3 if since_reset <= 3 else scenario["config_rate"]
        if rng.random() < write_rate:
            pins["cfg_we"] = 1
            pins["cfg_addr"], pins["cfg_data"] = config_word(rng, scenario)

        # the trig pipeline holds no reset, so keep samples out until it has refilled after power-up
        if edge < first_reset + 6:
            pins["in_valid"] = 0
        yield pins


def run_model(name, seed, lanes):
    tile = ptr_model.Tile(lanes)
    stimulus = []
    expected = []
    counts = dict(updates=0, reflections=0, frozen=0, theta_writes=0, lock_edges=0, valid_out=0)
    first_reset = None
    for edge, pins in enumerate(generate(name, seed)):
        if first_reset is None and pins["rst_n"] == 0:
            first_reset = edge
        neg_before = tile.neg
        active = tile.rst_local
        update = active and tile.valid11
        forced = tile.cfg_we_pin and tile.cfg_addr_pin in (THETA, PHI)
        theta_forced = active and tile.cfg_we_pin and tile.cfg_addr_pin == THETA
        frozen = active and tile.freeze_pin and tile.pipe[5] is not None
        out = tile.step(pins["rst_n"], pins["in_data"], pins["in_valid"], pins["cfg_we"],
                        pins["cfg_addr"], pins["cfg_data"], pins["freeze"])
        if update and not forced:
            counts["updates"] += 1
            counts["reflections"] += tile.neg != neg_before
        counts["theta_writes"] += bool(theta_forced)
        counts["frozen"] += bool(frozen)
        counts["lock_edges"] += out["lock"]
        counts["valid_out"] += out["out_valid"]
        stimulus.append((pins["rst_n"] << 103) | (pins["in_valid"] << 102) | (pins["cfg_we"] << 101)
                        | (pins["freeze"] << 100) | (pins["cfg_addr"] << 96)
                        | (pins["cfg_data"] << 64) | pins["in_data"])
        expected.append((out["out_valid"] << 97) | (out["lock"] << 96) | (out["hist_data"] << 64)
                        | (out["out_data"] if out["out_valid"] else 0))
    return stimulus, expected, first_reset + 2, counts


def write_case(case, stimulus, expected):
    WORK.mkdir(parents=True, exist_ok=True)
    stim_path = WORK / f"{case}.stim"
    exp_path = WORK / f"{case}.exp"
    stim_path.write_text("".join(f"{v:026x}\n" for v in stimulus))
    exp_path.write_text("".join(f"{v:025x}\n" for v in expected))
    return stim_path, exp_path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2], choices=[1, 2])
    parser.add_argument("--scenarios", nargs="+", default=list(SCENARIOS), choices=list(SCENARIOS))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected output bit to show that a mismatch fails")
    args = parser.parse_args()

    failures = 0
    for lanes in args.lanes:
        harness = build(lanes)
        for name in args.scenarios:
            for seed in args.seeds:
                case = f"{name}_s{seed}_lanes{lanes}"
                stimulus, expected, compare_from, counts = run_model(name, seed, lanes)
                if args.corrupt:
                    index = next(i for i in range(len(expected) // 2, len(expected))
                                 if expected[i] >> 97 & 1)
                    expected[index] ^= 1 << 5
                stim_path, exp_path = write_case(case, stimulus, expected)
                result = subprocess.run(
                    [str(harness), f"+stim={stim_path}", f"+exp={exp_path}",
                     f"+edges={len(stimulus)}", f"+from={compare_from}"],
                    capture_output=True, text=True)
                log = result.stdout + result.stderr
                (WORK / f"{case}.log").write_text(log)
                passed = result.returncode == 0 and "TILE COMPARE PASS" in log
                summary = " ".join(f"{k}={v}" for k, v in counts.items())
                print(f"{'PASS' if passed else 'FAIL'} {case} {summary}")
                if not passed:
                    failures += 1
                    for line in log.splitlines():
                        if line.startswith("MISMATCH"):
                            print("  " + line)

    print(f"{failures} failing case(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
