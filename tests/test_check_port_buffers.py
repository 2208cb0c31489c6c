import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_port_buffers.py"
CASES = ROOT / "tests" / "cases" / "port_buffers"


def run(top, partition):
    result = subprocess.run([sys.executable, str(CHECK), "--top", str(top), "--partition", str(partition)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_buffered_ports_pass():
    code, output = run(CASES / "top.def", CASES / "partition.def")
    assert code == 0, output
    assert "PORT BUFFER CHECK PASS: 3 port-to-partition" in output


def run_edited(tmp_path, edited, old, new, cut_at=None):
    """Runs the check with one of the two case files edited: old replaced by new, or cut before cut_at."""
    text = (CASES / edited).read_text()
    text = text[:text.index(cut_at)] if cut_at else text.replace(old, new)
    assert text != (CASES / edited).read_text()
    (tmp_path / edited).write_text(text)
    files = {name: tmp_path / name if name == edited else CASES / name for name in ("top.def", "partition.def")}
    return run(files["top.def"], files["partition.def"])


def test_input_into_logic_fails(tmp_path):
    code, output = run_edited(tmp_path, "partition.def", "( PIN in_data[1] ) ( input2 A )",
                              "( PIN in_data[1] ) ( input2 A ) ( _100_ A1 )")
    assert code == 1
    assert "port core0_in_data[1] via u_port0/in_data[1] (input)" in output


def test_output_from_logic_fails(tmp_path):
    code, output = run_edited(tmp_path, "partition.def", "( output1 Y ) ( _100_ B1 )", "( _100_ Y ) ( output1 A )")
    assert code == 1
    assert "port core0_out_data[0] via u_port0/out_data[0] (output)" in output


def test_missing_section_fails(tmp_path):
    code, output = run_edited(tmp_path, "partition.def", None, None, cut_at="NETS 3")
    assert code == 1
    assert "no NETS section" in output


def test_no_partition_fails(tmp_path):
    code, output = run_edited(tmp_path, "top.def", "hxu_port +", "hxu_other +")
    assert code == 1
    assert "no instance of hxu_port" in output
