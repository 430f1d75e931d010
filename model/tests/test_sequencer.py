"""Program flow against hand-worked sequences from the specification."""

import pytest

from apg_asm import Program, vector
from apg_model import IDLE_PHY, REG, Slice


def run(program, writes=(), **options):
    model = Slice(program.words(), [])
    for addr, data in writes:
        assert model.write(addr, data)
    return model.run(**options)


def pcs(res):
    return [issue.pc for issue in res.issues]


@pytest.mark.parametrize("count", [0, 1, 3])
def test_loop_runs_count_plus_one_times(count):
    p = Program()
    p.add(loop_load=1, loop_idx=2, count=count)
    p.add()
    p.add(flow="LOOP", loop_idx=2)
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0] + [1, 2] * (count + 1) + [3]
    assert res.issue_count == res.run_cycles == 2 * count + 4


def test_one_instruction_loop():
    p = Program()
    p.add(loop_load=1, loop_idx=0, count=4)
    p.add(flow="LOOP", loop_idx=0)
    p.add(flow="HALT")
    assert pcs(run(p)) == [0] + [1] * 5 + [2]


def test_back_to_back_loop_ends():
    p = Program()
    p.add(loop_load=1, loop_idx=1, count=1)
    p.add(loop_load=1, loop_idx=0, count=2)
    p.add()
    p.add(flow="LOOP", loop_idx=0)
    p.add(flow="LOOP", loop_idx=1)
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0] + ([1] + [2, 3] * 3 + [4]) * 2 + [5]
    assert res.run_cycles == res.issue_count


def test_loop_falls_through_at_zero_and_stays_zero():
    p = Program()
    p.add(loop_load=1, loop_idx=0, count=0)
    p.add(flow="LOOP", loop_idx=0)
    p.add(flow="JUMP", cond="ZERO", target=4)
    p.add(flow="HALT", flag_set=0x8)
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0, 1, 2, 4]


def test_zero_condition_in_last_pass_only():
    p = Program()
    p.add(loop_load=1, loop_idx=3, count=2)
    p.add(flow="JUMP", cond="ZERO", cond_inv=1, loop_idx=3, target=3)
    p.add()
    p.add(flow="LOOP", loop_idx=3)
    p.add(flow="HALT")
    assert pcs(run(p)) == [0, 1, 3, 1, 3, 1, 2, 3, 4]


def test_nested_call_and_return():
    p = Program()
    p.add(flow="CALL", target=10)
    p.add(flow="HALT")
    p.org(10)
    p.add(flow="CALL", target=20)
    p.add(flow="RETURN")
    p.org(20)
    p.add(flow="RETURN", cond="FLAG0")
    p.add(flow="RETURN")
    res = run(p)
    assert pcs(res) == [0, 10, 20, 21, 11, 1]
    assert res.status & 0x18 == 0


def test_stack_overflow_ends_after_ninth_call():
    p = Program()
    for pc in range(9):
        p.add(flow="CALL", target=pc + 1, vec=vector(byte0=pc + 1))
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == list(range(9))
    assert res.status == 1 << 3
    assert (res.phy[5 + 8] >> 12) & 0xFF == 9
    assert res.phy[5 + 9] == IDLE_PHY


def test_stack_underflow():
    p = Program()
    p.add(flow="RETURN", vec=vector(byte0=0x77))
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0]
    assert res.status == 1 << 4
    assert (res.phy[5] >> 12) & 0xFF == 0x77


def test_untaken_call_and_return_do_not_touch_the_stack():
    p = Program()
    p.add(flow="CALL", cond="FLAG1", target=5)
    p.add(flow="RETURN", cond="FLAG1")
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0, 1, 2] and res.status == 1 << 1


def test_wait_reissues_until_own_flag_is_seen():
    p = Program()
    p.add(flow="WAIT", cond="FLAG2", flag_set=0x4)
    p.add(flow="WAIT", cond="FLAG2", cond_inv=1, flag_clr=0x4)
    p.add(flow="HALT")
    res = run(p)
    assert pcs(res) == [0, 0, 1, 1, 2]
    assert res.issue_count == res.run_cycles == 5 and res.flags == 0


def test_flag_update_seen_from_next_instruction():
    p = Program()
    p.add(flow="JUMP", cond="FLAG3", target=7, flag_set=0x8)
    p.add(flow="JUMP", cond="FLAG3", target=7)
    p.org(7)
    p.add(flow="HALT", flag_clr=0x8, flag_set=0x9)
    res = run(p)
    assert pcs(res) == [0, 1, 7]
    assert res.flags == 0x9


def test_host_flags_survive_start_and_flow_codes_above_six_are_next():
    p = Program()
    p.add(flow="JUMP", cond="FLAG1", target=3)
    p.add(flow="HALT")
    p.org(3)
    p.add(flow=12, target=1)
    p.add(flow="HALT")
    res = run(p, writes=[(REG["FLAGS"], 0x2)])
    assert pcs(res) == [0, 3, 4]


def test_start_pc_wraps_at_511():
    p = Program()
    p.org(510)
    p.add()
    p.add()
    p.add(flow="HALT")
    res = run(p, writes=[(REG["START_PC"], 510)])
    assert pcs(res) == [510, 511, 0]


def test_first_vector_after_edge_s_plus_6():
    p = Program()
    p.add(flow="HALT", vec=vector(byte0=0x5A))
    res = run(p)
    assert res.issues[0].cycle == 2
    assert res.phy[:5] == [IDLE_PHY] * 5
    assert (res.phy[5] >> 12) & 0xFF == 0x5A
    assert res.phy[6] == IDLE_PHY
    assert res.busy_end == 2 + 41 and len(res.phy) == res.busy_end


def test_stop_ends_after_the_instruction_issued_in_cycle_p_plus_1():
    p = Program()
    p.add(loop_load=1, loop_idx=0, count=100)
    p.add(flow="LOOP", loop_idx=0)
    p.add(flow="HALT")
    res = run(p, stop_edge=10)
    assert res.last_issue == 11 and res.issue_count == 10
    assert res.status == 1 << 2
