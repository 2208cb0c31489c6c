import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_pin_order.py"
GENERATOR = ROOT / "scripts" / "pin_order.py"
CASES = ROOT / "tests" / "cases" / "pin_order"


def run(order, layout):
    result = subprocess.run([sys.executable, str(CHECK), "--order", str(order), "--def", str(layout)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def run_edited(tmp_path, edited, old, new):
    """Runs the check with one of the two case files edited, old replaced by new."""
    text = (CASES / edited).read_text()
    assert old in text
    (tmp_path / edited).write_text(text.replace(old, new))
    files = {name: tmp_path / name if name == edited else CASES / name for name in ("order.cfg", "layout.def")}
    return run(files["order.cfg"], files["layout.def"])


def test_ordered_pins_pass():
    code, output = run(CASES / "order.cfg", CASES / "layout.def")
    assert code == 0, output
    assert "PIN ORDER CHECK PASS: 8 pins in order" in output


def test_swapped_bits_fail(tmp_path):
    code, output = run_edited(tmp_path, "layout.def", "FIXED ( 11500 42 )", "FIXED ( 10900 42 )")
    assert code == 1
    assert "core1_in_data[1] at 10900 is not past core1_in_data[0] at 11000" in output


def test_port_out_of_core_order_fails(tmp_path):
    code, output = run_edited(tmp_path, "layout.def", "FIXED ( 12500 19 )", "FIXED ( 1200 19 )")
    assert code == 1
    assert "core1_in_valid at 1200 is not past core1_in_tag[0] at 12000" in output


def test_pin_on_another_edge_fails(tmp_path):
    code, output = run_edited(tmp_path, "layout.def", "FIXED ( 2000 19 ) N", "FIXED ( 2000 4981 ) S")
    assert code == 1
    assert "core0_in_tag[0]: on the north edge, not the south" in output


def test_missing_pin_fails(tmp_path):
    code, output = run_edited(tmp_path, "order.cfg", "south core1_in_valid", "south core1_in_ready")
    assert code == 1
    assert "core1_in_ready: not placed in the layout" in output


def test_unreadable_layout_fails(tmp_path):
    code, output = run_edited(tmp_path, "layout.def", "PINS 10 ;", "PINS 11 ;")
    assert code == 1
    assert "lists 11 pins but 10 were read" in output


def test_generator_follows_rule(tmp_path):
    order = tmp_path / "hxu_top.cfg"
    subprocess.run([sys.executable, str(GENERATOR), "--design", "hxu_top", "-o", str(order)], check=True)
    pins = [line.split()[1] for line in order.read_text().splitlines() if not line.startswith("#")]
    first = pins[:pins.index("core1_in_data[0]")]
    assert first[:3] == ["core0_in_data[0]", "core0_in_data[1]", "core0_in_data[2]"]
    assert first.index("core0_in_data[255]") + 1 == first.index("core0_in_tag[0]")
    assert first.index("core0_in_tag[15]") + 1 == first.index("core0_in_valid")
    assert len(pins) == 8 * len(first)
