"""The functional patch on spares (scripts/eco_patch.py) and the per-layer shape count (scripts/eco_layers.py) on
small cases: a new register and a changed one mended on spares, a patch that the spares can't take, and layouts
whose wiring, cells or places differ."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/eco_patch"
sys.path.insert(0, str(ROOT / "scripts"))

import eco_layers  # noqa: E402
import eco_patch  # noqa: E402


def liberty_present():
    try:
        paths = eco_patch.nl.platform(["[cell_libs slow]"])[0]
    except eco_patch.nl.ReadError:
        return False
    return all(Path(p).exists() for p in paths)


needs_liberty = pytest.mark.skipif(not liberty_present(), reason="the platform's Liberty files are not on this machine")


def patch(tmp_path, spares="spares.tsv", new="new.v"):
    out = tmp_path / "patch"
    status = eco_patch.main(["--base", str(CASES / "base.v"), "--new", str(CASES / new), "--top", "t",
                             "--spares", str(CASES / spares), "--def", str(CASES / "base.def"),
                             "--width", "256", "--verify-width", "1024", "--out", str(out)])
    return status, out


@needs_liberty
def test_new_and_changed_registers_on_spares(tmp_path, capsys):
    status, out = patch(tmp_path)
    text = capsys.readouterr().out
    assert status == 0, text
    cones = (out / "cones.txt").read_text()
    assert "new registers: 1\n  c_reg" in cones
    assert "d_reg: rewire" in cones
    gates = [line.split("\t") for line in (out / "gates.tsv").read_text().splitlines()[2:]]
    kinds = sorted(row[1] for row in gates)
    # c = a & b from the base's a and b registers' QN nets: one NOR2
    assert kinds == ["dff", "nor2"], gates
    # the near group's spares, not the far inverter
    assert all(row[2].startswith("spare_g_") for row in gates)
    edits = (out / "edits.tcl").read_text()
    assert "eco_connect {spare_g_dff_0} D {eco_net_" in edits
    # d takes c: u1, which inverts a's QN, inverts the spare register's QN instead
    assert "eco_connect {u1} A {eco_net_1}" in edits
    points = (out / "points.tcl").read_text()
    assert "set eco_changed_registers {{d_reg}}" in points
    assert "set eco_spare_registers {{spare_g_dff_0}}" in points


@needs_liberty
def test_refused_when_the_spares_cannot_take_it(tmp_path, capsys):
    # no AND2, NAND2 or NOR2: inverters alone can't make c = a & b, and the patch must fail
    status, out = patch(tmp_path, spares="spares_few.tsv")
    text = capsys.readouterr().out
    assert status == 1
    assert "FAIL eco_patch" in text
    assert not (out / "edits.tcl").exists()


@needs_liberty
def test_unchanged_design_needs_no_patch(tmp_path, capsys):
    status, out = patch(tmp_path, new="base.v")
    text = capsys.readouterr().out
    assert status == 0, text
    assert "0 new registers, 0 changed registers, 0 spares used, 0 edits" in text


def test_patterns_repeat_by_name():
    first = eco_patch.Patterns(64, 1)
    second = eco_patch.Patterns(64, 1)
    assert first.value("reg:a") == second.value("reg:a")
    assert first.value("reg:a") != first.value("reg:b")
    # weighted blocks: the 1/16 block is mostly 0, the 15/16 block mostly 1
    wide = eco_patch.Patterns(8 * 1024, 3)
    value = wide.value("net:x")
    block = lambda index: (value >> (index * 1024)) & ((1 << 1024) - 1)  # noqa: E731
    assert bin(block(3)).count("1") < 200
    assert bin(block(7)).count("1") > 824


def test_liberty_functions():
    fn = eco_patch.compile_function("(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)", ["A1", "A2", "B1", "B2"])
    # an AOI22
    for bits in range(16):
        a1, a2, b1, b2 = [(bits >> i) & 1 for i in range(4)]
        assert fn(a1, a2, b1, b2, 1) == 1 - ((a1 & a2) | (b1 & b2))
    with pytest.raises(eco_patch.PatchError):
        eco_patch.compile_function("(A * B", ["A", "B"])


def test_bad_spare_table(tmp_path):
    table = tmp_path / "spares.tsv"
    table.write_text("name\tmaster\nspare_g_inv_0\tINVx1_ASAP7_75t_R\n")
    with pytest.raises(eco_patch.PatchError):
        eco_patch.read_spares(table)


def test_layers_counts_changed_shapes(tmp_path, capsys):
    status = eco_layers.main(["--base", str(CASES / "base.def"), "--eco", str(CASES / "eco.def"),
                              "--out", str(tmp_path / "layers.rpt")])
    text = capsys.readouterr().out
    assert status == 1  # VIA23 is defined nowhere in these DEFs and no LEF is given
    assert "is defined nowhere" in text
    status = eco_layers.main(["--base", str(CASES / "base.def"), "--eco", str(CASES / "eco.def"),
                              "--lef", str(ROOT / "tests/cases/eco_patch/vias.lef"), "--expect-untouched", "M1,V1",
                              "--out", str(tmp_path / "layers.rpt")])
    text = capsys.readouterr().out
    assert status == 0, text
    rows = {line.split()[0]: line.split()[1:] for line in text.splitlines() if line[:2] in ("M1", "M2", "M3", "M4", "V2")}
    # the new VIA23 is a shape on M2, V2 and M3; the M3 wire moved; an M4 wire is new
    assert rows["M2"][2:4] == ["0", "1"]
    assert rows["M3"][2:4] == ["1", "2"]
    assert rows["M4"][2:4] == ["0", "1"]
    assert rows["V2"][2:4] == ["0", "1"]
    assert "untouched layers: M1 V1 V3" in text
    assert "components (cells, places, fill): unchanged" in text


def test_layers_fail_on_a_moved_cell_or_a_touched_layer(tmp_path, capsys):
    lef = str(ROOT / "tests/cases/eco_patch/vias.lef")
    status = eco_layers.main(["--base", str(CASES / "base.def"), "--eco", str(CASES / "eco_moved.def"),
                              "--lef", lef])
    text = capsys.readouterr().out
    assert status == 1 and "components (cells, places, fill): CHANGED" in text
    status = eco_layers.main(["--base", str(CASES / "base.def"), "--eco", str(CASES / "eco.def"), "--lef", lef,
                              "--expect-untouched", "M3"])
    text = capsys.readouterr().out
    assert status == 1 and "layer M3 changed" in text


def test_patch_command_line_fails_on_a_missing_file(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/eco_patch.py"), "--base", str(tmp_path / "none.v"),
                             "--new", str(CASES / "new.v"), "--top", "t", "--spares", str(CASES / "spares.tsv"),
                             "--def", str(CASES / "base.def"), "--out", str(tmp_path / "out")],
                            capture_output=True, text=True)
    assert result.returncode != 0


def rare_patch(tmp_path):
    out = tmp_path / "rare"
    status = eco_patch.main(["--base", str(CASES / "rare_base.v"), "--new", str(CASES / "rare_new.v"), "--top", "r",
                             "--spares", str(CASES / "rare_spares.tsv"), "--def", str(CASES / "rare_base.def"),
                             "--width", "256", "--verify-width", "1024", "--out", str(out)])
    return status, out


@needs_liberty
def test_rare_decode_found_by_directed_patterns(tmp_path, capsys):
    # d changes only when twelve inputs meet one value (six at 1, six at 0), which random patterns hardly give
    status, out = rare_patch(tmp_path)
    text = capsys.readouterr().out
    assert status == 0, text
    cones = (out / "cones.txt").read_text()
    assert "changed registers: 1\n  d_reg" in cones
    # the decode exists in the base: one XOR2 spare on d's D with h the decode's net
    assert "d_reg: d_reg/D = x xor2 h; x a_q, h hit" in cones


@needs_liberty
def test_rare_decode_missed_by_random_patterns_alone():
    # the same search without the directed patterns sees no change at all
    paths = eco_patch.nl.platform(["[cell_libs slow]"])[0]
    masters = {"DFFHQNx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "AND3x1_ASAP7_75t_R", "NOR3xp33_ASAP7_75t_R",
               "AND4x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "XOR2xp5_ASAP7_75t_R"}
    cells = eco_patch.library(paths, masters)
    base = eco_patch.Netlist(str(CASES / "rare_base.v"), "r", cells, {})
    new = eco_patch.Netlist(str(CASES / "rare_new.v"), "r", cells, {})
    patcher = eco_patch.Patcher(base, new, eco_patch.read_spares(CASES / "rare_spares.tsv"),
                                eco_patch.read_places(CASES / "rare_base.def"), 256, 1, 40, lambda *a: None)
    patcher.directed = []
    base_model, new_model = patcher.simulate()
    assert patcher.differences(base_model, new_model) == []
    patcher.direct()
    base_model, new_model = patcher.simulate()
    assert patcher.differences(base_model, new_model) == ["reg:d_reg"]
