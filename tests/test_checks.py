import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases", "checks")
sys.path.insert(0, SCRIPTS)

import check_flat_timing as flat  # noqa: E402
import check_insertion as insertion  # noqa: E402

PARTS = ["u_part_nw", "u_part_sw", "u_part_ne", "u_part_se"]
MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]


def case(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def run(script, *args, cwd=None):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *map(str, args)],
                            capture_output=True, text=True, cwd=cwd)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    assert old in text, f"{old!r} not in {path}"
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


# Flat sessions

def write_session(folder, bridge):
    os.makedirs(folder, exist_ok=True)
    files = {"slack.rpt": "slack.rpt", "annotation.rpt": "annotation.rpt", "arrivals.rpt": "arrivals.rpt",
             "setup.rpt": "path_met.rpt", "hold.rpt": "path_met.rpt"}
    for part in PARTS:
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                files[f"boundary_{part}_{side}_{check}.rpt"] = "path_met.rpt"
    if bridge:
        for check in ("setup", "hold"):
            files[f"axi_in_{check}.rpt"] = "axi_in.rpt"
            files[f"axi_out_{check}.rpt"] = "axi_out.rpt"
    for target, source in files.items():
        shutil.copy(os.path.join(CASES, source), os.path.join(folder, target))


@pytest.fixture
def sessions(tmp_path):
    for mode in MODES:
        for corner in CORNERS:
            write_session(tmp_path / f"{mode}-{corner}", mode == "func")
    return tmp_path


def flat_timing(folder):
    return run("check_flat_timing.py", "--sessions", folder, "--modes", *MODES, "--corners", *CORNERS,
               "--parts", *PARTS, "--bridge-mode", "func")


def clock_insertion(folder):
    return run("check_insertion.py", "--sessions", folder, "--modes", *MODES, "--slow", "ss", "--corners", *CORNERS,
               "--parts", *PARTS, "--clock", "core_clk", "--exported-port", "core_clk_out", "--bridge-mode", "func",
               "--bridge-clock", "bridge_clk",
               "--limit-ps", 595, "--skew-ps", 100, "--exported-ps", 120, "--bridge-tree-ps", 460)


def test_paths_met():
    paths = flat.parse_paths(case("path_met.rpt"))
    assert len(paths) == 1
    assert paths[0]["start"] == "u_part_sw/u_output.disp_data[9]$_DFFE_PP_"
    assert paths[0]["end"] == "u_write_master.g_part[1].word_data[9]$_DFF_P_"
    assert paths[0]["slack"] == pytest.approx(815.5)
    assert paths[0]["type"] == "max"


def test_paths_violated():
    paths = flat.parse_paths(case("path_violated.rpt"))
    assert [path["slack"] for path in paths] == [pytest.approx(79.3), pytest.approx(-11.0)]
    assert paths[1]["start"] == "rd_axi_rvalid"
    assert paths[1]["launch_clock"] == "bridge_clk"
    assert paths[1]["capture_clock"] == "core_clk"


def test_paths_none():
    assert flat.parse_paths(case("path_none.rpt")) == []


@pytest.mark.parametrize("text", [case("path_cut.rpt"), "Error: report_checks failed\n", ""])
def test_paths_unreadable(text):
    with pytest.raises(flat.ReportError):
        flat.parse_paths(text)


def test_slack_units():
    figures = flat.parse_slack(case("slack.rpt"))
    assert figures["setup_wns"] == pytest.approx(79.3)
    assert figures["parts"] == sorted(PARTS)
    in_ns = case("slack.rpt").replace("time 1ps", "time 1ns").replace("worst slack max 79.3", "worst slack max 0.0793")
    assert flat.parse_slack(in_ns)["setup_wns"] == pytest.approx(79.3)
    with pytest.raises(flat.ReportError):
        flat.parse_slack(case("slack.rpt").replace(" time 1ps\n", ""))


def test_annotation_counts():
    found = flat.parse_annotation(case("annotation.rpt"))
    assert found["unannotated"] == 3 and found["partial"] == 0
    assert set(found["loads"].values()) == {0}
    with pytest.raises(flat.ReportError):
        flat.parse_annotation(case("annotation.rpt").replace("load ahb_htrans[0] 0\n", ""))


def test_flat_timing_passes(sessions):
    code, text = flat_timing(sessions)
    assert code == 0, text
    assert "flat timing: PASS" in text


def test_flat_timing_negative_setup(sessions):
    folder = sessions / "func-ss"
    shutil.copy(os.path.join(CASES, "path_violated.rpt"), folder / "setup.rpt")
    edit(folder / "slack.rpt", "worst slack max 79.3", "worst slack max -11.0")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "func-ss: setup WNS -11.0 ps" in text


def test_flat_timing_negative_boundary_path(sessions):
    shutil.copy(os.path.join(CASES, "path_violated.rpt"), sessions / "shift-ff" / "boundary_u_part_ne_out_hold.rpt")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "shift-ff u_part_ne out hold: 1 of 2 paths reported fail" in text


def test_flat_timing_missing_report(sessions):
    os.remove(sessions / "func-ff" / "boundary_u_part_se_in_hold.rpt")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "boundary_u_part_se_in_hold.rpt is missing" in text


def test_flat_timing_missing_axi_report(sessions):
    os.remove(sessions / "func-ss" / "axi_out_setup.rpt")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "axi_out_setup.rpt is missing" in text


def test_flat_timing_unparsed_report(sessions):
    shutil.copy(os.path.join(CASES, "path_cut.rpt"), sessions / "func-ss" / "hold.rpt")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "cut short" in text


def test_flat_timing_no_paths(sessions):
    shutil.copy(os.path.join(CASES, "path_none.rpt"), sessions / "shift-ss" / "boundary_u_part_nw_in_setup.rpt")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "no path" in text


def test_flat_timing_unannotated_loaded_net(sessions):
    edit(sessions / "func-ff" / "annotation.rpt", "load u_part_nw/_047093_/CON 0", "load u_part_nw/_047093_/CON 2")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "func-ff: 1 loaded nets have no parasitics" in text


def test_flat_timing_missing_partition(sessions):
    edit(sessions / "shift-ss" / "slack.rpt", "parts u_part_ne u_part_nw u_part_se u_part_sw", "parts u_part_ne u_part_nw u_part_sw")
    code, text = flat_timing(sessions)
    assert code == 1
    assert "shift-ss: partition instance u_part_se is not in the design" in text


# Clock insertion

def test_arrivals_parse():
    sinks, ports = insertion.parse_arrivals(case("arrivals.rpt"))
    assert len(sinks) == 10
    kind, rows = sinks["u_part_ne/u_row_buffer.g_bank[0].g_wide[0].u_wide.u_macro/clk"]
    assert kind == "sram" and rows["core_clk"] == (490.0, 532.5)
    assert ports["core_clk_out"]["core_clk_out"] == (56.03, 61.2)


def test_arrivals_unreadable():
    with pytest.raises(flat.ReportError):
        insertion.parse_arrivals(case("arrivals.rpt").replace("(core_clk ^) r 470.10:515.20", "(core_clk ^) r late"))
    with pytest.raises(flat.ReportError):
        insertion.parse_arrivals("")


def test_insertion_passes(sessions):
    code, text = clock_insertion(sessions)
    assert code == 0, text
    assert "insertion: PASS" in text
    assert "bridge edge 521.2 late" in text
    assert "u_part_ne/clk at 310.2, leaves 222.3 to 230.6 behind it" in text


def test_insertion_over_limit(sessions):
    edit(sessions / "func-ss" / "arrivals.rpt", "r 495.30:540.80", "r 560.30:600.20")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "func-ss: insertion delay 600.2 ps at u_part_ne/u_ctrl.cfg_credit$_DFF_P_/CLK, over 595 ps" in text


def test_insertion_skew(sessions):
    edit(sessions / "shift-ss" / "arrivals.rpt", "r 486.30:529.80", "r 380.30:410.00")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "shift-ss: skew 130.8 ps" in text


def test_insertion_exported_clock(sessions):
    edit(sessions / "func-ss" / "arrivals.rpt", "(core_clk_out ^) r 56.03:61.20", "(core_clk_out ^) r 110.00:125.00")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "exported clock reaches core_clk_out at 125.0 ps, over 120 ps" in text


def test_insertion_axi_hold(sessions):
    shutil.copy(os.path.join(CASES, "path_violated.rpt"), sessions / "func-ff" / "axi_in_hold.rpt")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "func-ff: 1 AXI input paths fail hold, worst -11.0 ps from rd_axi_rvalid" in text


def test_insertion_bridge_tree_at_slow_corner(sessions):
    edit(sessions / "func-ss" / "arrivals.rpt", "(bridge_clk ^) r 516.03:521.20", "(bridge_clk ^) r 356.03:361.20")
    edit(sessions / "func-ff" / "arrivals.rpt", "(bridge_clk ^) r 516.03:521.20", "(bridge_clk ^) r 316.03:321.20")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "func-ss: bridge_clk lies 300.0 ps behind core_clk_out, not 460 ps" in text
    assert "func-ff: bridge_clk lies" not in text
    assert "func-ff: AXI port registers against the bridge's edge (core_clk_out + 260.0 ps)" in text


def test_insertion_missing_partition_sinks(sessions):
    edit(sessions / "func-ss" / "arrivals.rpt",
         "sink u_part_se/u_ctrl.cfg_credit$_DFF_P_/CLK register\n(core_clk ^) r 492.30:536.80 f ---:---\n"
         "(core_clk v) r ---:--- f 992.30:1036.80\n", "")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "func-ss: no clock sink in u_part_se" in text


def test_insertion_missing_arrivals(sessions):
    os.remove(sessions / "func-ff" / "arrivals.rpt")
    code, text = clock_insertion(sessions)
    assert code == 1
    assert "arrivals.rpt is missing" in text


# Floorplan and SLVT

@pytest.fixture
def layouts(tmp_path):
    for name in ("cells.lef", "part.def", "top.def"):
        shutil.copy(os.path.join(CASES, name), tmp_path / name)
    return tmp_path


def floorplan(folder):
    return run("check_partition_floorplan.py", "--top-def", folder / "top.def", "--part-def", folder / "part.def",
               "--part", "part", "--lef", folder / "cells.lef", "--utilization-pct", 50, 56, "--aspect", 1.1, 1.3,
               "--channel-um", 12)


def slvt(folder):
    return run("check_slvt.py", "--top-def", folder / "top.def", "--part-def", folder / "part.def", "--part", "part",
               "--lef", folder / "cells.lef", "--limit-pct", 28)


def test_floorplan_passes(layouts):
    code, text = floorplan(layouts)
    assert code == 0, text
    assert "utilization 53.03%" in text
    assert "u_part_nw - u_part_sw: 12.000 um along y, plain channel" in text
    assert "u_part_se - u_part_sw: 20.000 um along x, not plain" in text


def test_floorplan_wide_channel(layouts):
    edit(layouts / "top.def", "- u_part_nw part + FIXED ( 2000 62000 ) N", "- u_part_nw part + FIXED ( 2000 64000 ) N")
    code, text = floorplan(layouts)
    assert code == 1
    assert "u_part_nw - u_part_sw: plain channel of 14.000 um, over 12 um" in text


def test_floorplan_low_utilization(layouts):
    for index in range(5):
        edit(layouts / "part.def", f"- u_logic_{index} ", f"- u_logic_{index}_fill ")
        edit(layouts / "part.def", f"u_logic_{index}_fill LOGICx8_ASAP7_75t_R", f"u_logic_{index}_fill FILLER_ASAP7_75t_R")
    code, text = floorplan(layouts)
    assert code == 1
    assert "part: utilization 43.81% outside 50 to 56%" in text


def test_floorplan_aspect(layouts):
    edit(layouts / "part.def", "DIEAREA ( 0 0 ) ( 40000 48000 )", "DIEAREA ( 0 0 ) ( 40000 56000 )")
    code, text = floorplan(layouts)
    assert code == 1
    assert "part: aspect 1.400 outside 1.1 to 1.3" in text


def test_floorplan_unknown_master(layouts):
    edit(layouts / "part.def", "u_logic_3 LOGICx8_ASAP7_75t_R", "u_logic_3 LOGICx9_ASAP7_75t_R")
    code, text = floorplan(layouts)
    assert code == 1
    assert "no LEF gives the size of LOGICx9_ASAP7_75t_R" in text


def test_floorplan_missing_def(layouts):
    os.remove(layouts / "top.def")
    code, text = floorplan(layouts)
    assert code == 1
    assert "top.def is missing" in text


def test_slvt_passes(layouts):
    code, text = slvt(layouts)
    assert code == 0, text
    assert "engine                         46       5       5      36      0   10.87" in text


def test_slvt_over_limit(layouts):
    for index in range(4):
        edit(layouts / "part.def", f"u_logic_{index} LOGICx8_ASAP7_75t_R", f"u_logic_{index} LOGICx8_ASAP7_75t_SL")
    code, text = slvt(layouts)
    assert code == 1
    assert "SLVT share 45.65% over 28%" in text


def test_slvt_no_partition(layouts):
    for name in ("sw", "nw", "se", "ne"):
        edit(layouts / "top.def", f"- u_part_{name} part ", f"- u_part_{name} ram ")
    code, text = slvt(layouts)
    assert code == 1
    assert "no instance of part" in text


# Split of the static drop

@pytest.fixture
def figures(tmp_path):
    for name in ("part_signoff.json", "top_signoff.json"):
        shutil.copy(os.path.join(CASES, name), tmp_path / name)
    return tmp_path


def drop_split(folder, core_pct=3):
    return run("check_ir_split.py", "--part-signoff", folder / "part_signoff.json", "--top-signoff",
               folder / "top_signoff.json", "--part-pct", 1, "--top-pct", 2, "--pll-pct", 2, "--core-pct", core_pct,
               cwd=folder)


def test_drop_split_passes(figures):
    code, text = drop_split(figures)
    assert code == 0, text
    assert "both       VDD         2.695    3.000" in text


def test_drop_split_top_over(figures):
    edit(figures / "top_signoff.json", '"1.74 % (at most 2)', '"2.31 % (at most 2)')
    code, text = drop_split(figures)
    assert code == 1
    assert "top VDD: drop 2.310% over 2%" in text


def test_drop_split_sum_over(figures):
    code, text = drop_split(figures, core_pct=2.5)
    assert code == 1
    assert "VDD: the two levels drop 2.695%, over 2.5%" in text


def test_drop_split_missing_pll_rail(figures):
    path = figures / "top_signoff.json"
    report = json.loads(path.read_text())
    report["checks"]["ir"]["items"] = [item for item in report["checks"]["ir"]["items"] if item["name"] != "drop/VDDPLL"]
    path.write_text(json.dumps(report))
    code, text = drop_split(figures)
    assert code == 1
    assert "no drop figure for VDDPLL" in text


def test_drop_split_unmeasured_rail(figures):
    path = figures / "top_signoff.json"
    report = json.loads(path.read_text())
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["status"] = "error"
            item["text"] = "power.sources: ['M9', 223.0, 125.0] lies on no wire of VDD"
    path.write_text(json.dumps(report))
    code, text = drop_split(figures)
    assert code == 1
    assert "no drop figure for VDD (power.sources: ['M9', 223.0, 125.0] lies on no wire of VDD)" in text
    assert "top        VDDPLL      0.410    2.000" in text


def test_drop_split_no_ir_check(figures):
    path = figures / "part_signoff.json"
    report = json.loads(path.read_text())
    del report["checks"]["ir"]
    report["verdict"] = "PARTIAL"
    path.write_text(json.dumps(report))
    code, text = drop_split(figures)
    assert code == 1
    assert "the run has no ir check (verdict PARTIAL)" in text


def test_drop_split_stale_layout(figures):
    os.makedirs(figures / "build" / "top" / "final")
    (figures / "build" / "top" / "final" / "top.def").write_text("DESIGN top ;\n")
    code, text = drop_split(figures)
    assert code == 1
    assert "build/top/final/top.def has changed since that run" in text


def test_drop_split_missing_report(figures):
    os.remove(figures / "top_signoff.json")
    code, text = drop_split(figures)
    assert code == 1
    assert "top_signoff.json is missing" in text


# ECO wiring

ECO_CASES = {"start": "eco_start.def", "final": "eco_final.def", "nets": "eco_nets.txt"}


def eco_wiring(tmp_path, final=None):
    final = final or os.path.join(CASES, ECO_CASES["final"])
    return run("check_eco_wiring.py", "--start", os.path.join(CASES, ECO_CASES["start"]), "--final", final,
               "--changed", os.path.join(CASES, ECO_CASES["nets"]), "--hold", "clk",
               "--report", tmp_path / "wiring.txt")


def test_eco_wiring_passes(tmp_path):
    code, output = eco_wiring(tmp_path)
    assert code == 0, output
    assert "rerouted: 2 (out, reset)" in output
    assert "clock nets: 1 at the start, 1 with their wiring unchanged" in output


@pytest.mark.parametrize("old, new, says", [
    ("( 100 100 ) ( 900 * )\n      NEW M2 ( 900 100 ) VIA12 ;\n    - out ( PIN out ) ( gate",
     "( 100 120 ) ( 900 * )\n      NEW M2 ( 900 120 ) VIA12 ;\n    - out ( PIN out ) ( gate", "clock net clk was rerouted"),
    ("( 300 300 ) ( 600 * )", "( 300 300 ) ( 640 * )", "net data was rerouted"),
    ("( flop QN ) ( buffer A )", "( flop QN ) ( gate A )", "net data connects other pins"),
    ("FOLLOWPIN ( 0 0 ) ( 10000 0 )", "FOLLOWPIN ( 0 0 ) ( 9000 0 )", "special net VDD differs"),
    ("    - gate_in ( buffer Y )", "    - stray ( buffer Y )", "net stray is new but not one of the ECO's nets"),
])
def test_eco_wiring_fails(tmp_path, old, new, says):
    final = tmp_path / "final.def"
    shutil.copy(os.path.join(CASES, ECO_CASES["final"]), final)
    edit(final, old, new)
    code, output = eco_wiring(tmp_path, final)
    assert code == 1, output
    assert f"FAIL: {says}" in output


def test_eco_wiring_refuses_a_broken_def(tmp_path):
    final = tmp_path / "final.def"
    shutil.copy(os.path.join(CASES, ECO_CASES["final"]), final)
    edit(final, "END NETS", "")
    code, output = eco_wiring(tmp_path, final)
    assert code != 0
    assert "no end" in output or "no NETS section" in output
