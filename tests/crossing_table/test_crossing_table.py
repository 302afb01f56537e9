import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "crossing_table.py"
MODES = ("shift", "capture")
CORNERS = ("SS", "FF")


def crossings():
    for chain in range(4):
        for group in (1, 2, 3):
            yield chain, group, f"u_lockup_c{chain}_g{group}.u_cell"


def flat_lines(skip=None, clock=None):
    lines = ["period\t4000.000", "lockups\t12"]
    for chain, group, lockup in crossings():
        launch, capture = f"scan_clk{group - 1}", clock or f"scan_clk{group}"
        for delay, slack in (("max", 1400.0), ("min", 180.0)):
            if (lockup, "into", delay) != skip:
                lines.append(f"path\t{lockup}\tinto\t{delay}\t{slack}\tu_slice{2 * group - 1}/last$_DFF_P_/QN\t"
                             f"{launch}\t{lockup}/D\t{launch}")
        for delay, slack in (("max", 2700.0), ("min", 950.0)):
            if (lockup, "out", delay) != skip:
                lines.append(f"path\t{lockup}\tout\t{delay}\t{slack}\t{lockup}/Q\t{launch}\t"
                             f"u_slice{2 * group}/first$_DFF_P_/SI\t{capture}")
    return lines + ["done"]


def signoff_lines(skip=None):
    lines = ["clock\tscan_clk0\t4.000000\t\tscan_clk0"]
    for chain, group, lockup in crossings():
        into = (f"u_slice{2 * group - 1}/scan_out[{chain}]", f"{lockup}/D")
        out = (f"{lockup}/Q", f"u_slice{2 * group}/scan_in[{chain}]")
        for (start, end), setup, hold in ((into, 1.4, 0.18), (out, 2.7, 0.95)):
            if end != skip:
                lines.append(f"slack\tmax\tsetup\t0\t{setup}\t{end}\t{start}")
                lines.append(f"slack\tmin\thold\t0\t{hold}\t{end}\t{start}")
    return lines


def make(tmp_path, flat=None, signoff=None):
    for mode in MODES:
        for corner in CORNERS:
            (tmp_path / "out" / f"{mode}_{corner}").mkdir(parents=True)
            (tmp_path / "out" / f"{mode}_{corner}" / "lockups.tsv").write_text(
                "\n".join(flat_lines() if flat is None or (mode, corner) != ("shift", "FF") else flat) + "\n")
            (tmp_path / "timing" / mode / corner).mkdir(parents=True)
            (tmp_path / "timing" / mode / corner / "sta.tsv").write_text(
                "\n".join(signoff_lines() if signoff is None or (mode, corner) != ("capture", "SS") else signoff)
                + "\n")


def run(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(tmp_path / "out"),
                             "--signoff", str(tmp_path / "timing")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_table_lists_every_crossing(tmp_path):
    make(tmp_path)
    status, text = run(tmp_path)
    assert status == 0, text
    rows = [line for line in text.splitlines() if line.startswith(("0 ", "1 ", "2 ", "3 "))]
    assert len(rows) == 12 * 2 * 2
    assert "u_lockup_c3_g3" in text and "scan_clk2  scan_clk3" in text


@pytest.mark.parametrize("case, flat, signoff, reason", [
    ("flat path missing", flat_lines(skip=("u_lockup_c2_g2.u_cell", "out", "min")), None,
     "no path out of u_lockup_c2_g2.u_cell"),
    ("lockup count", [line.replace("lockups\t12", "lockups\t11") for line in flat_lines()], None, "11 lockups"),
    ("wrong capture clock", flat_lines(clock="scan_clk0"), None, "not scan_clk0 to scan_clk1"),
    ("session stopped", flat_lines()[:-1], None, "does not end with done"),
    ("garbled line", flat_lines()[:5] + ["path\tu_lockup_c0_g1.u_cell\tinto"] + flat_lines()[5:], None, "cannot read"),
    ("sign-off crossing missing", None, signoff_lines(skip="u_slice4/scan_in[1]"), "u_slice4/scan_in[1]"),
])
def test_table_fails_on_bad_reports(tmp_path, case, flat, signoff, reason):
    make(tmp_path, flat, signoff)
    status, text = run(tmp_path)
    assert status != 0, case
    assert reason in text, text


def test_table_fails_without_a_report(tmp_path):
    make(tmp_path)
    (tmp_path / "timing" / "shift" / "FF" / "sta.tsv").unlink()
    status, text = run(tmp_path)
    assert status != 0
    assert "cannot read" in text
