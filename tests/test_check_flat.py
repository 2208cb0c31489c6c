import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_flat.py"
CASES = ROOT / "tests" / "cases" / "flat_check"


def run(folder):
    result = subprocess.run([sys.executable, str(CHECK), "--flat", str(folder), "--table", str(folder / "trunk.csv")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


@pytest.fixture
def case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASES / "pass", folder)
    return folder


def test_pass_case_passes():
    code, output = run(CASES / "pass")
    assert code == 0, output
    assert "FLAT CHECK PASS" in output


def test_bad_case_fails():
    code, output = run(CASES / "bad")
    assert code == 1
    assert "ff_shift_slack.rpt: missing" in output
    assert "MISS ss func hold clk_fab" in output


def test_unparsed_line_fails(case):
    with (case / "ff_func_slack.rpt").open("a") as handle:
        handle.write("hold clk_fab wns_ps n/a\n")
    code, output = run(case)
    assert code == 1
    assert "unparsed line" in output


def test_missing_clock_fails(case):
    path = case / "ss_shift_slack.rpt"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "clk_scan_core3_mux " not in line))
    code, output = run(case)
    assert code == 1
    assert "no setup line for clk_scan_core3_mux" in output


def test_negative_setup_fails(case):
    path = case / "ff_func_slack.rpt"
    path.write_text(path.read_text().replace("wns_ps    237.1", "wns_ps     -0.4", 1))
    code, output = run(case)
    assert code == 1
    assert "MISS ff func setup clk_core0" in output


@pytest.mark.parametrize("quantity, value, message", [
    ("clk_fab_insertion", "600.0", "MISS ss clk_fab_insertion block"),
    ("clk_fab_skew", "101.0", "MISS ss clk_fab_skew block"),
    ("idle_ratio", "0.2", "idle_ratio 0.2 is not idle over sustained"),
])
def test_target_misses_fail(case, quantity, value, message):
    path = case / "trunk.csv"
    lines = path.read_text().splitlines(True)
    for index, line in enumerate(lines):
        fields = line.split(",")
        if fields[1] == quantity and fields[0] in ("ss", "power"):
            fields[3] = value
            lines[index] = ",".join(fields)
            break
    path.write_text("".join(lines))
    code, output = run(case)
    assert code == 1
    assert message in output


def test_missing_row_fails(case):
    path = case / "trunk.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if "u_gate_bank5" not in line))
    code, output = run(case)
    assert code == 1
    assert "no row ss,arrival_early,u_gate_bank5/u_cell/CLK" in output


def test_missing_table_fails(case):
    (case / "trunk.csv").unlink()
    code, output = run(case)
    assert code == 1
    assert "trunk.csv: missing" in output
