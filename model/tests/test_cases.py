# =============================================================================
# test_cases.py    Replay of the committed case files through the model
# =============================================================================
import os

import pytest

from gen_cases import mutant_29_packet
from rlm_model import ERR_FLAG_MISSING, CaptureDesc, EngineConfig, EvalDesc, JobModel

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

# captures that miss their occasion by the case's schedule, by push number
MISSED_CAPTURES = {"errors": {6}}


def read_hex(path):
    with open(path, encoding="ascii") as handle:
        return [int(line, 16) for line in handle if line.strip()]


def symbols_of(lines):
    symbols = {}
    current = None
    for value in lines:
        if not value >> 527:
            continue
        if (value >> 512) & 1:
            key = ((value >> 524) & 0x7, (value >> 517) & 0x7F, (value >> 513) & 0xF)
            assert key not in symbols, f"occasion {key} appears twice"
            current = symbols.setdefault(key, [])
        if current is not None:
            current.append(value & ((1 << 512) - 1))
    return symbols


def replay(name):
    """Model after the case's script, and each accepted evaluation with the settings it was pushed under."""
    folder = os.path.join(CASES, name)
    if not os.path.isdir(folder):
        pytest.fail(f"case {name} has not been generated")
    symbols = symbols_of(read_hex(os.path.join(folder, "beats.hex")))
    registers = {address: 0 for address in (0x040, 0x044, 0x048, 0x060, 0x064, 0x068, 0x06C)}
    engine = {0x018: 0x01000085, 0x01C: 0x6, 0x020: 0x051F199A}
    model = JobModel()
    captures = 0
    pushed = []
    for line in read_hex(os.path.join(folder, "apb.hex")):
        op, address, data = line >> 44, (line >> 32) & 0xFFC, line & 0xFFFFFFFF
        if op == 1 and address in registers:
            registers[address] = data
        elif op == 1 and address in engine:
            engine[address] = data
            model.config = EngineConfig.from_registers(engine[0x018], engine[0x01C], engine[0x020])
        elif op == 1 and 0x400 <= address < 0x800:
            model.table[(address >> 2) & 0xFF] = data
        elif address == 0x04C and op in (1, 6):
            desc = CaptureDesc.from_registers(registers[0x040], registers[0x044], registers[0x048])
            if op == 1:
                missed = captures in MISSED_CAPTURES.get(name, ())
                beats = None if missed else symbols[(desc.carrier, desc.slot, desc.symbol)]
                assert model.push_capture(desc, beats, missed=missed)
                captures += 1
        elif address == 0x070 and op in (1, 6):
            desc = EvalDesc.from_registers(*(registers[a] for a in (0x060, 0x064, 0x068, 0x06C)))
            if op == 1:
                assert model.push_eval(desc) is not None
                pushed.append((desc, model.config))
        elif address == 0x008 and op == 1:
            model.err &= ~data
        elif address == 0x008 and op == 2 and data & ERR_FLAG_MISSING:
            assert model.err & ERR_FLAG_MISSING, "flag_missing read with no flagged evaluation since its clear"
    return model, pushed


@pytest.mark.parametrize("name", ["workload", "coreset_configs", "regs", "errors", "deep_fade"])
def test_case_replay(name):
    model, _ = replay(name)
    expected = read_hex(os.path.join(CASES, name, "packets.hex"))
    produced = [word for packet in model.packets for word in packet]
    assert produced == expected


def test_deep_fade_tells_mutant_29():
    """Each evaluation of deep_fade has an index sum of -1 in lane 1 at granularity 1 and a packet that changes
    when that sum gives index 127, as in sign-off mutant 29."""
    model, pushed = replay("deep_fade")
    snapshot = model.snapshots[0]
    assert len(pushed) == 6
    for (desc, config), packet in zip(pushed, model.packets):
        mutant, changed = mutant_29_packet(snapshot.rows, snapshot.noise_log, desc, model.table, config)
        assert changed, f"evaluation {desc.tag:#x} has no index sum of -1 in lane 1"
        assert mutant != packet, f"evaluation {desc.tag:#x} gives the same packet under mutant 29"
