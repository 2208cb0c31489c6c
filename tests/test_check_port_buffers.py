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


def test_input_into_logic_fails(tmp_path):
    text = (CASES / "partition.def").read_text().replace("( PIN in_data[1] ) ( input2 A )",
                                                          "( PIN in_data[1] ) ( input2 A ) ( _100_ A1 )")
    bad = tmp_path / "partition.def"
    bad.write_text(text)
    code, output = run(CASES / "top.def", bad)
    assert code == 1
    assert "port core0_in_data[1] via u_port0/in_data[1] (input)" in output


def test_output_from_logic_fails(tmp_path):
    text = (CASES / "partition.def").read_text().replace("( output1 Y ) ( _100_ B1 )", "( _100_ Y ) ( output1 A )")
    bad = tmp_path / "partition.def"
    bad.write_text(text)
    code, output = run(CASES / "top.def", bad)
    assert code == 1
    assert "port core0_out_data[0] via u_port0/out_data[0] (output)" in output


def test_missing_section_fails(tmp_path):
    text = (CASES / "partition.def").read_text()
    bad = tmp_path / "partition.def"
    bad.write_text(text[:text.index("NETS 3")])
    code, output = run(CASES / "top.def", bad)
    assert code == 1
    assert "no NETS section" in output


def test_no_partition_fails(tmp_path):
    text = (CASES / "top.def").read_text().replace("hxu_port +", "hxu_other +")
    bad = tmp_path / "top.def"
    bad.write_text(text)
    code, output = run(bad, CASES / "partition.def")
    assert code == 1
    assert "no instance of hxu_port" in output
