"""Tests of scripts/spef_connected.py on hand-written SPEF in tests/cases/spef."""

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "spef_connected.py")
CASES = os.path.join(ROOT, "tests", "cases", "spef")
NETS = os.path.join(CASES, "nets.txt")


def run(spef, *nets):
    result = subprocess.run([sys.executable, SCRIPT, "--spef", spef, *sum((["--nets", n] for n in nets), [])],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_joined_stub_passes():
    code, out = run(os.path.join(CASES, "joined.spef"), NETS)
    assert code == 0, out
    assert "RESULT: PASS" in out


def test_stub_apart_fails():
    code, out = run(os.path.join(CASES, "split.spef"), NETS)
    assert code == 1, out
    assert "FAIL leaf_net: 4 pins in 2 networks" in out


def test_missing_net_fails(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("leaf_net\nno_such_net\n")
    code, out = run(os.path.join(CASES, "joined.spef"), str(nets))
    assert code == 1, out
    assert "FAIL no_such_net: no D_NET" in out


def test_unread_line_fails(tmp_path):
    spef = tmp_path / "odd.spef"
    text = open(os.path.join(CASES, "joined.spef")).read()
    spef.write_text(text.replace("6 *1:3 *5:CLK 0.02", "6 *1:3 *5:CLK"))
    code, out = run(str(spef), NETS)
    assert code != 0
    assert "unread line in *RES" in out


def test_empty_net_list_fails(tmp_path):
    nets = tmp_path / "nets.txt"
    nets.write_text("# nothing\n")
    code, out = run(os.path.join(CASES, "joined.spef"), str(nets))
    assert code != 0
    assert "no net named" in out
