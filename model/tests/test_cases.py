"""The committed case folders are exactly what the generator writes, in the bench case format."""

import os

import pytest

import gen_cases

CASES_DIR = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "model")

# file: (lines, hex digits); phy.hex has N lines
FORMAT = {"mc.hex": (512, 32), "vm.hex": (256, 16), "cfg.hex": (128, 16), "err.hex": (256, 24),
          "phy.hex": (None, 8), "exp.hex": (64, 8), "rec.hex": (256, 32)}


@pytest.fixture(scope="module")
def built():
    return {name: gen_cases.build(name) for name in gen_cases.CASES}


def test_committed_cases_regenerate_byte_for_byte(built):
    found = []
    for name, (_, _, files) in built.items():
        found += gen_cases.differences(gen_cases.DEFAULT_OUT, name, files)
    assert found == []


def test_check_reports_a_wrong_expectation(built, tmp_path):
    _, _, files = built["fail_branch"]
    folder = tmp_path / "fail_branch"
    folder.mkdir()
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    with open(os.path.join(CASES_DIR, "fail_branch_exp_bad.hex")) as handle:
        bad = handle.read().splitlines(keepends=True)
    (folder / "exp.hex").write_text(gen_cases.HEADER + "".join(bad[1:]))
    assert gen_cases.differences(str(tmp_path), "fail_branch", files) == ["fail_branch/exp.hex: differs from line 20"]


def test_file_format(built):
    for name, (case, res, files) in built.items():
        for file_name, text in files.items():
            lines = text.splitlines()
            assert lines[0] == gen_cases.HEADER.strip()
            count, digits = FORMAT[file_name]
            assert len(lines) - 1 == (len(res.phy) if count is None else count), (name, file_name)
            assert all(len(line) == digits for line in lines[1:]), (name, file_name)
            int("".join(lines[1:]), 16)


def test_expectations_hang_together(built):
    for name, (case, res, files) in built.items():
        exp = [int(line, 16) for line in files["exp.hex"].splitlines()[1:]]
        assert exp[0] == case.delay and exp[1] == len(res.phy) == exp[16] <= gen_cases.CASE_LIMIT
        assert exp[9] == exp[10], name
        assert exp[2] == len(res.records) and len(res.records_out) + exp[11] == exp[2]
        assert exp[12] & 1 == 0
        cfg = [int(line, 16) for line in files["cfg.hex"].splitlines()[1:]]
        assert cfg[0] == (1 << 63) | (0x7 << 32) | case.delay
        assert cfg[len(case.writes)] == 0


def test_case_figures(built):
    workload = built["workload"][1]
    assert workload.cmp_cycles == workload.run_cycles == workload.issue_count >= 1000
    flow = built["flow"][1]
    assert flow.run_cycles - flow.issue_count == 0
    fail_branch = built["fail_branch"][0]
    assert fail_branch.extra[18] - fail_branch.extra[17] == 7
    stress = built["flog_stress"][1]
    assert len(stress.records) >= 2000 and stress.drop_count == 0
    pressure = built["flog_backpressure"][1]
    assert pressure.drop_count > 0 and pressure.status & 0x40
    disable = built["dut_disable"][1]
    assert disable.fail_count[2] == disable.cmp_cycles and disable.dut_en == 0xB
