# ==============================================================================
# test_model_sysref.py
# Hand-worked cases for the reference model with SYSREF modes
# ==============================================================================

import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
MODEL = Path(os.environ.get("SYSREF_MODEL_DIR", ROOT / "build" / "sysref" / "src" / "model"))
if not (MODEL / "andernach_tpl_model.py").is_file():
    raise RuntimeError(f"no patched model in {MODEL}; run make sysref-sources first")
sys.path.insert(0, str(MODEL))

from andernach_tpl_model import Block  # noqa: E402

ZERO_SAMPLES = [(0, 0)] * 48
WRITE = 0
READ = 1
OK = 0
UNMAPPED = 3


def header(op, length, address):
    return (1 << 31) | (op << 29) | (length << 16) | address


def status_of(response):
    return (response >> 26) & 0x7


class Bench:
    """The model after reset, with its first frame started."""

    def __init__(self):
        self.block = Block(first_frame_edge=4)
        self.run(20)

    def run(self, edges, sysref=0):
        return [self.block.step(ZERO_SAMPLES, sysref) for _ in range(edges)]

    def request(self, op, address, values=()):
        assert self.block.config(header(op, len(values) if op == WRITE else 1, address))
        for value in values:
            assert self.block.config(value)
        # A write is answered once its set has reached the lane pins.
        self.run(300)
        return self.block.take_responses()

    def read_range(self, address, length):
        assert self.block.config(header(READ, length, address))
        return self.block.take_responses()

    def pulse(self):
        """A rise of sysref and the frame restarts that it made."""
        cycles = self.run(2, 1) + self.run(20)
        return sum(1 for cycle in cycles if cycle.frame_start and cycle.frame_count == 0)


# ==============================================================================
# Modes
# ==============================================================================

def test_mode_0_restarts_on_every_rise():
    bench = Bench()
    assert [bench.pulse() for _ in range(3)] == [1, 1, 1]


@pytest.mark.parametrize("mode", [2, 3])
def test_modes_2_and_3_ignore_every_rise(mode):
    bench = Bench()
    bench.request(WRITE, 0x0005, [mode])
    assert [bench.pulse() for _ in range(3)] == [0, 0, 0]
    assert bench.block.status() & 0b110 == 0


def test_mode_1_takes_one_rise_until_written_again():
    bench = Bench()
    bench.request(WRITE, 0x0005, [1])
    assert bench.block.status() & 0b100
    assert [bench.pulse() for _ in range(2)] == [1, 0]
    assert bench.block.status() & 0b100 == 0
    bench.request(WRITE, 0x0200, [5])
    assert bench.pulse() == 0
    bench.request(WRITE, 0x0005, [1])
    assert [bench.pulse() for _ in range(2)] == [1, 0]


def test_cfg_reset_after_last_word_applies_the_whole_set():
    bench = Bench()
    assert bench.block.config(header(WRITE, 4, 0x0002))
    for value in (1, 0xFF_FFFF, 64, 1):
        assert bench.block.config(value)
    bench.block.cfg_reset()
    bench.run(300)
    words = bench.read_range(0x0002, 4)
    assert words[1:] == [1, 0xFF_FFFF, 64, 1]
    assert bench.block.status() & 0b100


# ==============================================================================
# Range check
# ==============================================================================

@pytest.mark.parametrize("op, address, length, status", [
    (READ, 0x0000, 6, OK),
    (READ, 0x0005, 1, OK),
    (READ, 0x0000, 7, UNMAPPED),
    (WRITE, 0x0002, 4, OK),
    (WRITE, 0x0005, 1, OK),
    (WRITE, 0x0001, 5, UNMAPPED),
    (WRITE, 0x0005, 2, UNMAPPED),
])
def test_range_edges(op, address, length, status):
    bench = Bench()
    assert bench.block.config(header(op, length, address))
    if op == WRITE and status == OK:
        for _ in range(length):
            assert bench.block.config(0)
        bench.run(300)
    assert status_of(bench.block.take_responses()[0]) == status
