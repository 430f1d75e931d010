"""Delay line alignment, fail-to-branch timing, masks and DUT enable."""

import pytest

from apg_asm import Program, vector
from apg_model import REG, Slice


def read(byte):
    return vector(ce_n=0, re_n=(0, 1), cmp=1, byte0=byte, byte1=byte ^ 0xFF)


def tagged(byte):
    return vector(byte0=byte, byte1=byte)


def three_reads():
    p = Program()
    p.add(vec=tagged(0x10))
    p.add(vec=read(0x11))
    p.add(vec=tagged(0x12))
    p.add(flow="HALT", vec=tagged(0x13))
    return p


def run(program, writes=(), **options):
    model = Slice(program.words(), [])
    for name, data in writes:
        assert model.write(REG[name] if isinstance(name, str) else name, data)
    return model.run(**options)


@pytest.mark.parametrize("delay", [2, 31])
def test_delay_line_alignment(delay):
    # the read at PC 1 is issued in cycle 3 (t = 2): sampled at edge t + 5 + D
    sample = 7 + delay
    clean = run(three_reads(), [("CMP_DELAY", delay)])
    assert clean.records == [] and clean.cmp_cycles == 1
    assert clean.compares[0].sample_edge == sample
    hit = run(three_reads(), [("CMP_DELAY", delay)], injections={sample: 1 << 16})
    assert hit.fail_count == [0, 1, 0, 0] and len(hit.records) == 1
    assert (hit.records[0] >> 108) & 0x1FF == 1
    for edge in (sample - 1, sample + 1):
        assert run(three_reads(), [("CMP_DELAY", delay)], injections={edge: 0xFFFF}).fail_count == [0, 0, 0, 0]


def test_wrong_round_trip_fails_every_dut():
    res = run(three_reads(), [("CMP_DELAY", 5)], loopback=6)
    assert res.fail_count == [1, 1, 1, 1]


def test_fail_to_branch_is_four_cycles():
    delay = 3
    p = Program()
    p.add(vec=read(0x21))
    for _ in range(6 + delay):
        p.add()
    p.add(flow="JUMP", cond="FAIL", target=100)
    p.add(flow="HALT", flag_set=0x8)
    p.org(100)
    p.add(flow="HALT", vec=tagged(0xEE))
    u = 6 + delay
    res = run(p, [("CMP_DELAY", delay)], injections={u: 0x4})
    assert res.flags == 0
    (edge, pc, target), = [b for b in res.branch_edges if b[2] == 100]
    assert edge == u + 3 and edge - u + 1 == 4
    assert (res.phy[u + 7] >> 12) & 0xFF == 0xEE
    assert res.issues[-1].cycle == u + 4


def test_fail_condition_lasts_one_cycle_and_sets_sticky():
    p = Program()
    p.add(vec=read(0x21))
    for _ in range(8):
        p.add()
    p.add(flow="JUMP", cond="FAIL", target=20)
    p.add(flow="HALT", flag_set=0x8)
    p.org(20)
    p.add(flow="JUMP", cond="FAIL", target=30)
    p.add(flow="JUMP", cond="STICKY", target=40)
    p.add(flow="HALT", flag_set=0x8)
    p.org(40)
    p.add(clr_sticky=1)
    p.add(flow="JUMP", cond="STICKY", cond_inv=1, target=50)
    p.add(flow="HALT", flag_set=0x8)
    p.org(50)
    p.add(flow="HALT")
    res = run(p, [("CMP_DELAY", 2)], injections={8: 0x1})
    assert [i.pc for i in res.issues][-6:] == [9, 20, 21, 40, 41, 50]
    assert res.flags == 0 and res.status == 0x2


def test_mask_hides_bits_only_with_mask_en():
    p = Program()
    p.add(vec=vector(cmp=1, mask_en=1))
    p.add(vec=vector(cmp=1))
    p.add(flow="HALT")
    res = run(p, [("CMP_MASK", 0x8001)], injections={8: 0x8001, 9: 0x8001 << 48})
    assert res.fail_count == [0, 0, 0, 1]


def test_dut_drop_gates_branch_sticky_and_record():
    p = Program()
    p.add(vec=read(0x31))
    for _ in range(12):
        p.add()
    p.add(dut_drop=1, clr_sticky=1)
    p.add()
    p.add(vec=read(0x32))
    for _ in range(8):
        p.add()
    p.add(flow="JUMP", cond="FAIL", target=100)
    p.add(flow="JUMP", cond="STICKY", target=100)
    p.add(vec=read(0x33))
    p.add(flow="HALT")
    p.org(100)
    p.add(flow="HALT", flag_set=0x8)
    # reads at PC 0, 15 and 26 are issued in cycles 2, 17 and 28, sampled at edges 8, 23 and 34
    dut1 = 0x1 << 16
    dut3 = 0x80 << 48
    res = run(p, [("CMP_DELAY", 2)], injections={8: dut1, 23: dut1, 34: dut1 | dut3})
    assert res.flags == 0
    assert res.dut_en == 0xD and res.dut_failed == 0xA
    assert res.fail_count == [0, 3, 0, 1]
    assert len(res.records) == 2
    assert res.records[1] & ((1 << 64) - 1) == dut3
    assert res.records[1] >> 120 == 1
    assert res.status == 0x22


def test_disabled_dut_record_map_and_status_sticky():
    p = Program()
    p.add(vec=read(0x41))
    p.add(flow="HALT")
    res = run(p, [("DUT_EN", 0x3)], injections={8: (0xFF << 32) | 0x1})
    assert res.fail_count == [1, 0, 1, 0]
    assert res.records[0] & ((1 << 64) - 1) == 0x1
    assert res.status == 0x22


def test_record_fields():
    p = Program()
    p.add(row_op="LOADI", imm=0x1234, blk_op="LOADI", col_op="LOADI")
    p.add(vec=read(0x55))
    p.add(flow="HALT")
    model = Slice(p.words(), [], slice_id=5)
    res = model.run(injections={9: 0x0100})
    rec = res.records[0]
    assert rec & ((1 << 64) - 1) == 0x0100
    assert (rec >> 64) & ((1 << 44) - 1) == 0x234_1234_1234
    assert (rec >> 108) & 0x1FF == 1
    assert (rec >> 117) & 7 == 5
    assert rec >> 120 == 0


def test_counts_clear_on_write():
    p = Program()
    p.add(vec=read(0x41))
    p.add(flow="HALT")
    model = Slice(p.words(), [])
    res = model.run(injections={8: 0x1})
    assert res.fail_count[0] == 1 and res.cmp_cycles == 1
    assert model.write(REG["FAIL_COUNT0"], 0) and model.write(REG["CMP_CYCLES"], 0)
    res = model.run()
    assert res.fail_count[0] == 0 and res.cmp_cycles == 1
