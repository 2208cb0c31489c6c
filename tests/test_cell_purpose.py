import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_purpose.py"
CASES = ROOT / "tests" / "cases" / "cell_purpose"


def run(layout):
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--lef", str(CASES / "cells.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def counts(output):
    rows = re.findall(r"^   \* - (.+)\n     - ([\d,]+)\n     - ([\d,.]+)$", output, re.M)
    return {title: int(count.replace(",", "")) for title, count, _ in rows}


def run_edited(tmp_path, *replacements, cut_at=None):
    text = (CASES / "layout.def").read_text()
    original = text
    for old, new in replacements:
        assert old in text, old
        text = text.replace(old, new)
    if cut_at:
        text = text[:text.index(cut_at)]
    assert text != original
    (tmp_path / "layout.def").write_text(text)
    return run(tmp_path / "layout.def")


def test_every_purpose_counted():
    code, output = run(CASES / "layout.def")
    assert code == 0, output
    assert counts(output) == {
        "logic": 6,
        "repeaters on the sideways bank buses": 2,
        "hold cells": 1,
        "clock tree (buffers, gates, fab clock mux)": 6,
        "port buffers (port strip and clk_fab root)": 4,
        "scan_en tree buffers": 2,
        "taps": 1,
        "total": 22,
    }
    assert "Left out: fill and decap, 2 cells" in output
    assert "Left out: macros (hxu_port), 2 cells" in output


def test_bus_repeater_needs_a_bank_at_its_end(tmp_path):
    code, output = run_edited(tmp_path, ("u_bank0/_10_", "u_link_west/_10_"))
    assert code == 0, output
    table = counts(output)
    assert table["repeaters on the sideways bank buses"] == 1
    assert table["logic"] == 7


def test_clock_name_off_the_clock_fails(tmp_path):
    code, output = run_edited(tmp_path, ("_30_", "clkbuf_stray"))
    assert code == 1
    assert "UNCLASSIFIED clkbuf_stray: named or built as a clock cell" in output
    assert counts(output)["not classified"] == 1
    assert "CELL PURPOSE FAIL: 1 cells of no known purpose" in output


def test_logic_on_a_clock_fails(tmp_path):
    code, output = run_edited(tmp_path,
                              ("( u_bank0/state_q\\[0\\]$_DFF_P_ QN ) ( _30_ A )", "( u_bank0/state_q\\[0\\]$_DFF_P_ QN )"),
                              ("( u_bank0/state_q\\[0\\]$_DFF_P_ CLK )", "( u_bank0/state_q\\[0\\]$_DFF_P_ CLK ) ( _30_ A )"))
    assert code == 1
    assert "UNCLASSIFIED _30_: AND2x2_ASAP7_75t_R on a clock net is neither" in output


def test_unknown_master_fails(tmp_path):
    code, output = run_edited(tmp_path, ("_30_ AND2x2_ASAP7_75t_R", "_30_ XOR9x9_ASAP7_75t_R"))
    assert code == 1
    assert "UNCLASSIFIED _30_: master XOR9x9_ASAP7_75t_R is in no LEF file" in output


def test_unplaced_cell_fails(tmp_path):
    code, output = run_edited(tmp_path, ("+ PLACED ( 64000 66000 ) N", "+ UNPLACED"))
    assert code == 1
    assert "UNCLASSIFIED _30_: not placed" in output


def test_missing_nets_fail(tmp_path):
    code, output = run_edited(tmp_path, cut_at="NETS 25")
    assert code == 1
    assert "CELL PURPOSE FAIL: unreadable input" in output
    assert "no NETS section" in output
