# =============================================================================
# test_flags.py    Header flags and ERR.flag_missing
# =============================================================================
import pytest

from rlm_model import (ERR_FLAG_MISSING, EngineConfig, EvalDesc, JobModel, candidate_engine, flag_level_missing,
                       invalid_packet, table_word)

IN_SYNC = 1 << 9
OUT_OF_SYNC = 1 << 10
INVALID = 1 << 11
MISSING = 1 << 12

# Worst BLER 30000 everywhere, with thresholds that raise both flags
TABLE = [table_word(30000, 0)] * 256
BOTH_FLAGS = EngineConfig(oos_al=2, is_al=1, q_out=0, q_in=65535)


def reference(cand):
    return EvalDesc(tag=0x5A, nsym=2, interleaved=1, bundle=6, interleave=2, n_rb=84, cand=cand)


def header(ev, config=BOTH_FLAGS):
    acc = [[0] * ev.n_cce, [0] * ev.n_cce]
    return candidate_engine(acc, ev, TABLE, config)[0]


def test_both_levels_keep_their_flags():
    word = header(reference((0, 7, 3, 1)))
    assert word & (IN_SYNC | OUT_OF_SYNC | MISSING) == IN_SYNC | OUT_OF_SYNC


@pytest.mark.parametrize("cand", [(0, 7, 0, 1), (0, 0, 3, 1), (0, 0, 0, 1)])
def test_missing_level_clears_both_flags(cand):
    word = header(reference(cand))
    assert word & (IN_SYNC | OUT_OF_SYNC | MISSING) == MISSING


def test_missing_follows_flagcfg():
    ev = reference((0, 7, 3, 0))
    assert not flag_level_missing(ev, BOTH_FLAGS)
    assert flag_level_missing(ev, EngineConfig(oos_al=3, is_al=1))
    assert header(ev, EngineConfig(oos_al=3, is_al=1, q_out=0, q_in=65535)) & (IN_SYNC | OUT_OF_SYNC) == 0


def test_invalid_packet():
    packet = invalid_packet(reference((1, 0, 0, 0)), EngineConfig())
    assert packet[0] & (IN_SYNC | OUT_OF_SYNC | INVALID | MISSING) == INVALID | MISSING
    assert packet[1:] == [0, 0, 0, 0]


def test_err_flag_missing():
    model = JobModel(config=EngineConfig())
    model.push_eval(reference((0, 7, 3, 1)))
    assert model.err == 0
    model.push_eval(reference((1, 0, 0, 0)))
    assert model.err == ERR_FLAG_MISSING
    assert model.packets[-1][0] & (INVALID | MISSING) == INVALID | MISSING
