"""Assembler field positions against the RTL package, packing and labels."""

import os
import re

import pytest

from apg_asm import INSTR_FIELDS, VECTOR_FIELDS, Program, VectorTable, instruction, pack, unpack, vector

PKG = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "apg_pkg.sv")


def package_constants():
    values = {}
    with open(PKG) as handle:
        for line in handle:
            match = re.search(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*(?:\d+'d)?(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


def test_instruction_fields_match_package():
    pkg = package_constants()
    for name, (lsb, _) in INSTR_FIELDS.items():
        assert pkg["I_" + name.upper()] == lsb, name


def test_vector_fields_match_package():
    pkg = package_constants()
    for name, (lsb, _) in VECTOR_FIELDS.items():
        assert pkg["V_" + name.upper()] == lsb, name
    assert pkg["AVEC_W"] == 21


def test_fields_tile_without_overlap():
    used = 0
    for lsb, width in INSTR_FIELDS.values():
        bits = ((1 << width) - 1) << lsb
        assert not used & bits
        used |= bits
    assert used == (1 << 116) - 1


def test_codes_match_package():
    pkg = package_constants()
    assert pkg["FLOW_HALT"] == 6 and pkg["COND_ZERO"] == 7 and pkg["ALU_XOR"] == 7
    assert pkg["DG_LFSR"] == 4 and pkg["DQ_DATA"] == 7 and pkg["LFSR_SEED"] == 2


def test_pack_round_trip_and_range():
    word = instruction(flow="LOOP", cond="FAIL", cond_inv=1, loop_idx=3, count=0xFFFFFF, dut_drop=1)
    fields = unpack(INSTR_FIELDS, word)
    assert fields["flow"] == 4 and fields["cond"] == 6 and fields["count"] == 0xFFFFFF and fields["dut_drop"] == 1
    with pytest.raises(ValueError):
        instruction(count=1 << 24)
    with pytest.raises(ValueError):
        pack(INSTR_FIELDS, nonsense=1)


def test_vector_beats_and_idle_defaults():
    assert vector() == 0x3C3
    assert vector(we_n=(0, 1)) & 0xC0 == 0x80
    vec = vector(dqsrc0="ROW1", dqsrc1="DATA", byte0=0x12, byte1=0x34, cmp=1)
    assert (vec >> 12) & 7 == 4 and (vec >> 15) & 7 == 7
    assert (vec >> 21) & 0xFF == 0x12 and (vec >> 29) & 0xFF == 0x34 and (vec >> 19) & 1


def test_algorithmic_vector_bytes_go_to_imm():
    word = instruction(vec=vector(byte0=0xCD, byte1=0xAB))
    fields = unpack(INSTR_FIELDS, word)
    assert fields["imm"] == 0xABCD and fields["avec"] == 0x3C3
    with pytest.raises(ValueError):
        instruction(vec=vector(byte0=1), imm=2)


def test_labels_and_vector_names():
    table = VectorTable()
    table.add("cmd", vector(cle=3))
    program = Program(table)
    program.add(flow="JUMP", target="there")
    program.org(0x1FF)
    program.add(label="there", vsel=1, vaddr="cmd")
    words = program.words()
    assert unpack(INSTR_FIELDS, words[0])["target"] == 0x1FF
    assert unpack(INSTR_FIELDS, words[0x1FF])["vaddr"] == 0
    assert program.pc == 0
