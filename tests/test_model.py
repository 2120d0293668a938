# ==============================================================================
# test_model.py
# Hand-worked cases for the reference model
# ==============================================================================

import csv
import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

from andernach_tpl_model import (  # noqa: E402
    Block,
    pack_lane_bus,
    pack_slice_bus,
    position_value,
    reconcile,
    unpack_lane_bus,
    unpack_slice_bus,
)
from packet_engine import TableSet  # noqa: E402

ZERO_SAMPLES = [(0, 0)] * 48
TRACES = ["frame_wrap", "sysref_restart", "delays_positions", "factor_hold_off", "reset"]


def load_json(name):
    with open(CASES / f"{name}.json") as handle:
        return json.load(handle)


def hex_words(words):
    return [int(word, 16) for word in words]


def in_ranges(edge, ranges):
    return any(first <= edge <= last for first, last in ranges)


# ==============================================================================
# Reconciliation
# ==============================================================================

def reconcile_cases():
    with open(CASES / "reconcile.csv") as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(rows))


@pytest.mark.parametrize("case", reconcile_cases(), ids=lambda case: case["work"])
def test_reconcile(case):
    result = reconcile(int(case["code"]), int(case["flag"]), int(case["trim"]))
    assert result == int(case["expected"])


# ==============================================================================
# Delays and positions
# ==============================================================================

def test_positions_short():
    case = load_json("positions_short")
    tables = TableSet()
    for address, value in case["registers"].items():
        tables.write(int(address, 16), int(value, 16))

    captured = {}
    for sample in case["samples"]:
        row = captured.setdefault(sample["edge"], list(ZERO_SAMPLES))
        row[2 * sample["slice"] + sample["sample"]] = (sample["code"], sample["flag"])

    for expect in case["expect"]:
        tables.write(0x0003, int(expect["slice_mask"], 16))
        values = [position_value(tables, p, expect["lane_cycle"], captured) for p in range(4)]
        assert values == expect["positions"], expect


def test_active_lanes_by_factor():
    tables = TableSet()
    counts = []
    for factor in range(4):
        tables.write(0x0002, factor)
        counts.append(tables.active_lanes())
    assert counts == [12, 6, 3, 3]


# ==============================================================================
# Packets
# ==============================================================================

def step_idle(block, rst_n=1):
    block.step(ZERO_SAMPLES, 0, rst_n)


def run_packets(actions):
    block = Block(first_frame_edge=8)
    step_idle(block)
    responses = []
    for action in actions:
        if action == "cfg_reset":
            block.cfg_reset()
        elif action == "rst_n":
            for _ in range(68):
                step_idle(block, rst_n=0)
            step_idle(block)
        else:
            word = int(action, 16)
            for _ in range(1000):
                if block.config(word):
                    break
                step_idle(block)
            else:
                pytest.fail(f"word {action} was never taken")
        responses += block.take_responses()

    for _ in range(1000):
        if not block.registers.apply_pending:
            break
        step_idle(block)
    else:
        pytest.fail("the last write never applied")
    responses += block.take_responses()
    return responses


@pytest.mark.parametrize("case", load_json("packets"), ids=lambda case: case["name"])
def test_packets(case):
    assert run_packets(case["actions"]) == hex_words(case["responses"])


def test_write_holds_engine_until_response():
    block = Block(first_frame_edge=8)
    step_idle(block)
    assert block.config(0x8001_0002)
    assert block.config(0x0000_0001)

    # Frame starts on edge 8, so edges 2 to 7 refuse the read.
    for edge in range(2, 8):
        step_idle(block)
        assert not block.config(0xA001_0002), edge
        assert block.take_responses() == []
    step_idle(block)
    assert block.take_responses() == [0x8201_0002]
    assert block.config(0xA001_0002)
    assert block.take_responses() == [0xA001_0002, 0x0000_0001]


def test_apply_latency_moves_switch_frame():
    # Last word after edge 1 and a latency of 8 rule out the frame start on 8,
    # so the set switches on 264.
    block = Block(first_frame_edge=8, apply_latency=8)
    step_idle(block)
    block.config(0x8001_0002)
    block.config(0x0000_0001)
    for _ in range(261):
        step_idle(block)
    assert block.take_responses() == []
    assert block.step(ZERO_SAMPLES).valid[6]
    assert block.take_responses() == []
    cycle = block.step(ZERO_SAMPLES)
    assert (cycle.frame_start, cycle.frame_count, cycle.valid[6]) == (1, 1, False)
    assert block.take_responses() == [0x8201_0002]


def test_factor_alone_keeps_samples_in_hold_off():
    # Frames start on 8, 264 and 520. FACTOR 1 applies on 8, FACTOR 0 alone on
    # 264, and DELAY[0] 3 on 520, which refills the skew buffers.
    block = Block(first_frame_edge=8)

    def samples(edge):
        return [((edge * 7 + 13 * j) % 8192 - 4096, j % 2) for j in range(48)]

    def step(edge):
        return block.step(samples(edge))

    step(1)
    assert block.config(0x8001_0002) and block.config(0x0000_0001)
    cycles = {edge: step(edge) for edge in range(2, 264)}
    assert block.config(0x8001_0002) and block.config(0x0000_0000)
    first = step(264)

    # Lane 6 slot 0 is position 24, sample 1 of slice 0
    assert cycles[263].data[6] == [0] * 4
    assert (first.frame_start, first.valid_mask()) == (1, 0)
    assert first.data[6][0] == position_value(block.registers.active, 24, 264, block.captured)
    assert None not in first.positions()

    assert block.config(0x8001_0100) and block.config(0x0000_0003)
    cycles.update({edge: step(edge) for edge in range(265, 530)})
    assert cycles[399].valid_mask() == 0 and cycles[400].valid_mask() == 0xFFF
    assert cycles[520].data[0] == [None] * 4 and cycles[520].valid_mask() == 0


# ==============================================================================
# Lane traces
# ==============================================================================

def run_trace(case):
    block = Block(case["first_frame_edge"], case["apply_latency"])
    samples_by_edge = {}
    for sample in case.get("samples", []):
        row = samples_by_edge.setdefault(sample["edge"], list(ZERO_SAMPLES))
        row[2 * sample["slice"] + sample["sample"]] = (sample["code"], sample["flag"])
    config_by_edge = {entry["edge"]: entry["actions"] for entry in case.get("config", [])}

    outputs = {}
    responses = {}
    queue = []
    for edge in range(1, case["edges"] + 1):
        samples = samples_by_edge.get(edge, ZERO_SAMPLES)
        sysref = int(in_ranges(edge, case.get("sysref_high", [])))
        rst_n = int(not in_ranges(edge, case.get("rst_n_low", [])))
        outputs[edge] = block.step(samples, sysref, rst_n)

        queue += config_by_edge.get(edge, [])
        while queue:
            if queue[0] == "cfg_reset":
                block.cfg_reset()
            elif not block.config(int(queue[0], 16)):
                break
            queue.pop(0)

        words = block.take_responses()
        if words:
            responses[edge] = words
    return outputs, responses


@pytest.mark.parametrize("name", TRACES)
def test_trace(name):
    case = load_json(name)
    outputs, responses = run_trace(case)

    for expect in case["expect"]:
        cycle = outputs[expect["edge"]]
        if "frame_start" in expect:
            assert cycle.frame_start == expect["frame_start"], expect
        if "frame_count" in expect:
            assert cycle.frame_count == expect["frame_count"], expect
        if "valid_lanes" in expect:
            mask = sum(1 << lane for lane in expect["valid_lanes"])
            assert cycle.valid_mask() == mask, expect
        for lane, data in expect.get("lanes", {}).items():
            assert cycle.data[int(lane)] == data, (expect["edge"], lane)

    expected = {entry["edge"]: hex_words(entry["words"]) for entry in case["responses"]}
    assert responses == expected


# ==============================================================================
# Bus layout
# ==============================================================================

def test_slice_bus_layout():
    # Slice 1 sample 0 is j = 2, bits 28 to 41. Code -1 with its flag fills
    # all 14 bits.
    samples = list(ZERO_SAMPLES)
    samples[2] = (-1, 1)
    assert pack_slice_bus(samples) == 0x3FFF << 28
    assert unpack_slice_bus(0x3FFF << 28) == samples


def test_lane_bus_layout():
    # Position 5 is lane 1 slot 1, bits 60 to 71.
    positions = [0] * 48
    positions[5] = -2
    assert pack_lane_bus(positions) == 0xFFE << 60
    assert unpack_lane_bus(0xFFE << 60) == positions


def test_rejects_bad_input():
    block = Block()
    with pytest.raises(ValueError):
        block.step([(4096, 0)] + ZERO_SAMPLES[1:])
    with pytest.raises(ValueError):
        Block(first_frame_edge=17)
