import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPTS = os.path.join(ROOT, "scripts")
CHECKS = os.path.join(ROOT, "tests", "cases", "checks")
CASES = os.path.join(ROOT, "tests", "cases", "eco2")


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert old in text, f"{old!r} not in {path}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


# Wiring of a stubbed net

def stub_wiring(tmp_path, final):
    return run("check_eco_wiring.py", "--start", os.path.join(CHECKS, "eco_start.def"), "--final", final,
               "--changed", os.path.join(CHECKS, "eco_nets.txt"), "--stubs", os.path.join(CASES, "stubs.txt"),
               "--report", tmp_path / "wiring.txt")


def test_stub_keeps_the_old_wiring(tmp_path):
    code, output = stub_wiring(tmp_path, os.path.join(CASES, "stub_final.def"))
    assert code == 0, output
    assert "stubs: clk (2 segments kept, 2 added)" in output


@pytest.mark.parametrize("old, new, says", [
    ("( 100 100 ) ( 900 * )\n      NEW M2 ( 900 100 ) VIA12\n", "( 100 120 ) ( 900 * )\n      NEW M2 ( 900 100 ) VIA12\n",
     "stubbed net clk lost 1 of its segments"),
    ("( flop CLK ) ( spare CLK )", "( flop CLK ) ( spare CLK ) ( other CLK )",
     "stubbed net clk connects other pins"),
    ("( flop CLK ) ( spare CLK )", "( spare CLK )", "stubbed net clk connects other pins"),
])
def test_stub_fails(tmp_path, old, new, says):
    final = tmp_path / "final.def"
    shutil.copy(os.path.join(CASES, "stub_final.def"), final)
    edit(final, old, new)
    code, output = stub_wiring(tmp_path, final)
    assert code == 1, output
    assert f"FAIL: {says}" in output


def test_stub_without_the_list_is_a_reroute(tmp_path):
    code, output = run("check_eco_wiring.py", "--start", os.path.join(CHECKS, "eco_start.def"),
                       "--final", os.path.join(CASES, "stub_final.def"),
                       "--changed", os.path.join(CHECKS, "eco_nets.txt"), "--report", tmp_path / "wiring.txt")
    assert code == 1, output
    assert "FAIL: clock net clk was rerouted" in output


# Violations after an ECO's route

def faults(tmp_path, report, stubs=True):
    nets = tmp_path / "nets.txt"
    nets.write_text("data\n")
    args = ["--drc", report, "--nets", nets, "--report", tmp_path / "faults.txt"]
    if stubs:
        args += ["--stubs", os.path.join(CASES, "stubs.txt")]
    return run("eco_route_faults.py", *args)


def test_route_faults_allow_a_net_and_its_stub(tmp_path):
    code, output = faults(tmp_path, os.path.join(CASES, "route.drc.rpt"))
    assert code == 0, output
    assert "between a net and its own stub, one net once spliced: 2" in output
    assert "on other nets and cells only, left as they were: 1" in output


def test_route_faults_fail_on_the_change(tmp_path):
    report = tmp_path / "route.drc.rpt"
    shutil.copy(os.path.join(CASES, "route.drc.rpt"), report)
    edit(report, "srcs: net:clk net:clk_stub", "srcs: net:data inst:flop")
    code, output = faults(tmp_path, report)
    assert code == 1, output
    assert "FAIL: Short on M1" in output


def test_route_faults_without_stubs_fail_on_the_split_net(tmp_path):
    code, output = faults(tmp_path, os.path.join(CASES, "route.drc.rpt"), stubs=False)
    assert code == 0, output
    nets = tmp_path / "nets.txt"
    nets.write_text("clk\n")
    code, output = run("eco_route_faults.py", "--drc", os.path.join(CASES, "route.drc.rpt"), "--nets", nets,
                       "--report", tmp_path / "faults.txt")
    assert code == 1, output


def test_route_faults_refuse_an_unread_marker(tmp_path):
    report = tmp_path / "route.drc.rpt"
    shutil.copy(os.path.join(CASES, "route.drc.rpt"), report)
    edit(report, "bbox = (8.0000", "box = (8.0000")
    code, output = faults(tmp_path, report)
    assert code != 0
    assert "not read" in output


def test_route_faults_missing_report(tmp_path):
    code, output = faults(tmp_path, tmp_path / "none.rpt")
    assert code != 0
    assert "missing" in output


# Leaf arrivals

def test_leaf_arrivals(tmp_path):
    before = tmp_path / "before.txt"
    after = tmp_path / "after.txt"
    lines = [f"{scene} {delay} flop/CLK {value}" for scene, delay, value in
             [("ss", "max", 500.0), ("ss", "min", 498.0), ("ff", "max", 280.0), ("ff", "min", 279.0)]]
    before.write_text("\n".join(lines) + "\n")
    after.write_text("\n".join(lines).replace("500.0", "500.8") + "\nss max spare/CLK 505.0\nss min spare/CLK 504.0\n"
                     "ff max spare/CLK 283.0\nff min spare/CLK 282.5\n")
    code, output = run("leaf_arrivals.py", "--before", before, "--after", after, "--report", tmp_path / "r.txt")
    assert code == 0, output
    assert "new sinks: spare/CLK" in output
    assert "SS max: 1 sinks, largest move +0.80 ps at flop/CLK" in output
    after.write_text("ss max spare/CLK 505.0\n")
    code, output = run("leaf_arrivals.py", "--before", before, "--after", after, "--report", tmp_path / "r.txt")
    assert code != 0
    assert "missing" in output
