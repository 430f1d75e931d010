"""Address ALU, scramble, data generator, DQ sources and PHY packing against hand-worked values."""

import pytest

from apg_asm import Program, vector
from apg_model import REG, Slice, data_word, lfsr_step, pack_phy


def run(program, writes=()):
    model = Slice(program.words(), [])
    for name, data in writes:
        addr = REG[name] if isinstance(name, str) else name
        assert model.write(addr, data)
    return model.run()


def test_row_alu_operations():
    p = Program()
    for op in ("LOADI", "ADD", "SUB", "INC", "INV", "XOR", "BASE", "HOLD"):
        p.add(row_op=op, imm=0xBEEF)
    p.add(row_op="LOADI", imm=0xFFFF)
    p.add(row_op="ADD")
    p.add(flow="HALT")
    res = run(p, [("ROW_BASE", 0x1234), ("ROW_STEP", 0x0101)])
    rows = [(issue.laddr >> 16) & 0xFFFF for issue in res.issues]
    assert rows == [0xBEEF, 0xBFF0, 0xBEEF, 0xBEF0, 0x410F, 0x400E, 0x1234, 0x1234, 0xFFFF, 0x0100, 0x0100]


def test_column_and_block_widths():
    p = Program()
    p.add(col_op="SUB", blk_op="SUB")
    p.add(col_op="INC", blk_op="LOADI", imm=0xBEEF)
    p.add(col_op="XOR", blk_op="INV")
    p.add(flow="HALT", col_op="BASE", blk_op="ADD")
    res = run(p, [("COL_STEP", 3), ("BLK_STEP", 1), ("COL_BASE", 0x8001), ("BLK_BASE", 0x123)])
    cols = [issue.laddr & 0xFFFF for issue in res.issues]
    blks = [issue.laddr >> 32 for issue in res.issues]
    assert cols == [0xFFFD, 0xFFFE, 0xFFFD, 0x8001]
    assert blks == [0xFFF, 0xEEF, 0x110, 0x111]


def test_address_registers_cleared_at_start():
    p = Program()
    p.add(flow="HALT")
    res = run(p, [("ROW_BASE", 7)])
    assert res.issues[0].laddr == 0


def test_lfsr_steps_taps_80200003_seed_1():
    values = [1]
    for _ in range(4):
        values.append(lfsr_step(values[-1], 0x80200003))
    assert values[1:] == [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003]


def test_lfsr_operations_and_data_bytes():
    p = Program()
    p.add(dg_mode="LFSR", lfsr_op="STEP")
    p.add(dg_mode="LFSR", lfsr_op="STEP")
    p.add(dg_mode="LFSR", lfsr_op=3)
    p.add(dg_mode="LFSR", lfsr_op="SEED")
    p.add(flow="HALT", dg_mode="LFSR", lfsr_op="HOLD")
    res = run(p)
    assert [i.lfsr for i in res.issues] == [0x80200003, 0xC0300002, 0xC0300002, 1, 1]
    assert [i.data for i in res.issues] == [0x0003, 0x0002, 0x0002, 0x0001, 0x0001]


@pytest.mark.parametrize("row, col, expected", [(0, 0, 0xA55A), (1, 0, 0x5AA5), (0, 1, 0x5AA5), (1, 1, 0xA55A)])
def test_checkerboard_byte_per_beat(row, col, expected):
    laddr = (row << 16) | col
    assert data_word(1, 0, 0, 0x5A, laddr, 0, 0) == expected


def test_stripes_and_spare_modes():
    assert data_word(2, 0, 0, 0x5A, 1 << 16, 0, 0) == 0xA5A5
    assert data_word(2, 0, 0, 0x5A, 1, 0, 0) == 0x5A5A
    assert data_word(3, 0, 0, 0x5A, 0, 0, 0) == 0xA55A
    assert data_word(3, 0, 0, 0x5A, 1, 0, 0) == 0x5AA5
    for mode in (0, 5, 6, 7):
        assert data_word(mode, 0, 0, 0x5A, 0x12345, 0xFFFF, 0) == 0x5A5A


def test_inversion_by_address_parity():
    inv_mask = 0x1 | (0x2 << 16)
    assert data_word(0, 0, 1, 0x0F, 0x1, 0, inv_mask) == 0xF0F0
    assert data_word(0, 0, 1, 0x0F, 0x1 | (0x2 << 16), 0, inv_mask) == 0x0F0F
    assert data_word(0, 1, 1, 0x0F, 0x1, 0, inv_mask) == 0x0F0F
    assert data_word(0, 1, 0, 0x0F, 0x1, 0, inv_mask) == 0xF0F0


def test_scramble_with_xor_and_address_sources():
    p = Program()
    p.add(row_op="INC", blk_op="INC")
    sources = [("COL0", "COL1"), ("ROW0", "ROW1"), ("BLK0", "BLK1")]
    for src0, src1 in sources:
        p.add(vec=vector(dqsrc0=src0, dqsrc1=src1))
    p.add(flow="HALT")
    writes = [(REG["SCRAMBLE0"] + 0, 16), (REG["SCRAMBLE0"] + 1, 0 | (32 << 8) | (1 << 16)),
              (REG["SCRAMBLE0"] + 43, 16)]
    res = run(p, writes)
    assert res.issues[0].laddr == 0x1_0001_0000
    assert res.issues[0].paddr == 0x801_0001_0003
    dq = [(i.phy >> 12) & 0xFFFF for i in res.issues[1:4]]
    assert dq == [0x0003, 0x0001, 0x0801]


def test_scramble_select_above_43_refused():
    model = Slice([], [])
    assert not model.write(REG["SCRAMBLE0"] + 5, 44)
    assert not model.write(REG["SCRAMBLE0"] + 5, 3 | (50 << 8))
    assert model.write(REG["SCRAMBLE0"] + 5, 43 | (43 << 8) | (1 << 16))
    assert not model.write(REG["CMP_DELAY"], 1)


def test_own_bytes_and_data_source_of_stored_vector():
    vectors = [vector(dqsrc0="OWN", dqsrc1="DATA", byte0=0x12, byte1=0x34, dq_oe=1, cle=(1, 0))]
    p = Program()
    p.add(vsel=1, vaddr=0, dg_mode="SOLID", flow="HALT")
    model = Slice(p.words(), vectors)
    assert model.write(REG["DG_BACKGROUND"], 0xC3)
    res = model.run()
    assert res.phy[5] == pack_phy(vectors[0], 0xC312)
    assert res.phy[5] == (0x1 << 28) | (0xC312 << 12) | 0x3C7


def test_algorithmic_vector_own_bytes_from_imm():
    p = Program()
    p.add(flow="HALT", vec=vector(byte0=0xAB, byte1=0xCD, cmp=1, re_n=(0, 1)))
    res = run(p)
    assert res.phy[5] == (1 << 29) | (0xCDAB << 12) | 0x2C3
