"""Fail logger: no loss at one record a cycle, exact drops when the link is held, conservation always."""

from apg_asm import Program, vector
from apg_model import Slice


def failing_reads(count):
    p = Program()
    p.add(loop_load=1, loop_idx=0, count=count - 1)
    p.add(vec=vector(cmp=1), col_op="INC", flow="LOOP", loop_idx=0)
    p.add(flow="HALT")
    return p


def run_reads(count, ready, **options):
    model = Slice(failing_reads(count).words(), [])
    first = 3 + 4 + 2
    return model.run(injections=[(first, 0x1, count - 1)], fail_ready=ready, **options)


def test_one_record_a_cycle_loses_nothing():
    res = run_reads(600, 0)
    assert len(res.records) == 600 and res.drop_count == 0
    assert sorted(res.records_out) == sorted(res.records)
    assert res.status & 0x40 == 0


def test_held_link_keeps_output_buffer_and_fail_buffer():
    res = run_reads(400, 3)
    assert res.drop_count == 400 - 256 - 2
    assert res.status & 0x40
    assert len(res.records_out) == 258
    assert set(res.records_out).isdisjoint(res.records_dropped)
    assert sorted(res.records_out + res.records_dropped) == sorted(res.records)


def test_toggling_link_conserves_records_in_every_allowed_variant():
    for options in ({}, {"count_taken": True}, {"read_latency": 2}, {"output_depth": 3}):
        res = run_reads(800, 1, logger=options)
        assert len(res.records_out) + res.drop_count == 800
        assert len(set(res.records_out)) == len(res.records_out)
        assert sorted(res.records_out + res.records_dropped) == sorted(res.records)


def test_sequence_number_counts_dropped_records():
    res = run_reads(300, 3)
    assert [r >> 120 for r in res.records] == [n & 0xFF for n in range(300)]
