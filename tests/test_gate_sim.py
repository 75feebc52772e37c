import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases", "gate")
WORK = os.path.join(ROOT, "build", "gate", "test")
PART_NETLIST = os.path.join(ROOT, "build", "part", "final", "sgm_part.v")
TOP_NETLISTS = [os.path.join(ROOT, "build", "top", "final", "sgm_engine.v"),
                os.path.join(ROOT, "build", "top", "5_scan_stitch.v")]
TOP_NETLIST = next((path for path in TOP_NETLISTS if os.path.exists(path)), None)

sys.path.insert(0, os.path.join(ROOT, "scripts"))

import gate_sim  # noqa: E402
import scan_chains  # noqa: E402

SMALL = os.path.join(CASES, "sgm_part_small.v")
SYNC_END = os.path.join(CASES, "sgm_part_sync_end.v")

needs_part = pytest.mark.skipif(not os.path.exists(PART_NETLIST),
                                reason="the partition's final netlist has not been built here")
needs_top = pytest.mark.skipif(TOP_NETLIST is None or not os.path.exists(PART_NETLIST),
                               reason="the top's stitched or final netlist has not been built here")


def run_make(target, netlist, name, *extra):
    build = os.path.join(WORK, name)
    shutil.rmtree(build, ignore_errors=True)
    command = ["make", "--no-print-directory", "-f", "mk/gate.mk", target, f"GATE_PART_NETLIST={netlist}",
               f"GATE_BUILD={build}", *extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, build


def report(build, kind, level="part"):
    path = os.path.join(build, level, kind, "report.txt")
    assert os.path.exists(path), f"no report at {path}"
    return open(path).read()


def copy_netlist(source, name, edit):
    os.makedirs(WORK, exist_ok=True)
    text = open(source).read()
    changed = edit(text)
    assert changed != text, "the edit changed nothing"
    path = os.path.join(WORK, name + ".v")
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def scan_flops(text):
    """Scan flop instances in file order, each with the text span of its connection list."""
    pattern = re.compile(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", re.S)
    return [(match.group(1), match.start(2), match.end(2), match.group(2)) for match in pattern.finditer(text)]


def swap_scan_inputs(first, second):
    def edit(text):
        flops = scan_flops(text)
        (_, start_a, end_a, pins_a), (_, start_b, end_b, pins_b) = flops[first], flops[second]
        si_a = re.search(r"\.SI\(([^()]*)\)", pins_a).group(1)
        si_b = re.search(r"\.SI\(([^()]*)\)", pins_b).group(1)
        new_a = pins_a.replace(f".SI({si_a})", f".SI({si_b})")
        new_b = pins_b.replace(f".SI({si_b})", f".SI({si_a})")
        return text[:start_a] + new_a + text[end_a:start_b] + new_b + text[end_b:]
    return edit


def tie_shift_enable_low(index):
    def edit(text):
        _, start, end, pins = scan_flops(text)[index]
        return text[:start] + re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins) + text[end:]
    return edit


# Reader and tracer

def test_small_case_traces_both_chains():
    result = trace_with_models(SMALL)
    assert result["errors"] == []
    first, second = result["chains"]
    assert (first["flops"], first["latches"], first["buffers"], first["inverters"]) == (3, 0, 1, 1)
    assert not first["invert"]
    assert (second["flops"], second["latches"], second["buffers"]) == (3, 1, 1)
    assert second["invert"]
    assert second["last_flop"] == "u_output.disp_valid$_DFF_P_"


def trace_with_models(path):
    models = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell", name)
              for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")]
    missing = [model for model in models if not os.path.exists(model)]
    assert not missing, f"cell models missing: {missing}"
    design = scan_chains.load([path], models, "sgm_part")
    return scan_chains.trace_chains(design, "sgm_part")


def test_unparsed_line_fails():
    path = copy_netlist(SMALL, "unparsed",
                        lambda text: text.replace(" assign vec_ready", " @vec_ready;\n assign vec_ready"))
    with pytest.raises(scan_chains.NetlistError, match="unparsed text '@'"):
        scan_chains.read_netlist(path)


def test_behavioural_line_fails():
    path = copy_netlist(SMALL, "behavioural",
                        lambda text: text.replace("endmodule", "always begin end\nendmodule"))
    with pytest.raises(scan_chains.NetlistError, match="behavioural statement"):
        scan_chains.read_netlist(path)


def test_broken_scan_input_found_by_trace():
    path = copy_netlist(SMALL, "broken_si", lambda text: text.replace(".SI(lockup)", ".SI(next)"))
    result = trace_with_models(path)
    assert any("next_state (AND2x2_ASAP7_75t_R) pin Y, which is no scan element" in error
               for error in result["errors"])


def test_chain_without_flops_fails():
    path = copy_netlist(SMALL, "no_flops", lambda text: text.replace("assign scan_out[0] = qn[2];",
                                                                     "assign scan_out[0] = held_in;"))
    result = trace_with_models(path)
    assert result["chains"][0]["flops"] == 0
    assert "chain 0: no flops between scan_in[0] and scan_out[0]" in result["errors"]
    assert "3 scan flops are on no chain, first u_input.credit$_DFF_P_" in result["errors"]


# Simulations of the small case

def test_small_case_passes():
    status, output, build = run_make("scan-sim-part", SMALL, "small")
    assert status == 0, output
    assert "RESULT: PASS" in report(build, "scan")
    status, output, build = run_make("xcheck-part", SMALL, "small_reset")
    assert status == 0, output
    assert "RESULT: PASS" in report(build, "xcheck")


def test_chain_ending_on_synchronizer_fails():
    status, output, build = run_make("scan-sim-part", SYNC_END, "sync_end")
    assert status != 0
    text = report(build, "scan")
    assert "FAIL: chain 1: ends on a synchronizer's first stage, u_ctrl.u_start_sync.stage1$_DFF_P_" in text
    assert "RESULT: FAIL" in text


def test_swapped_scan_inputs_fail_small():
    path = copy_netlist(SMALL, "swapped_small", swap_scan_inputs(1, 4))
    status, output, build = run_make("scan-sim-part", path, "swapped_small")
    assert status != 0
    assert "RESULT: FAIL" in report(build, "scan")


def test_shift_enable_tied_low_fails_small():
    path = copy_netlist(SMALL, "shift_low_small", tie_shift_enable_low(1))
    status, output, build = run_make("scan-sim-part", path, "shift_low_small")
    assert status != 0
    text = report(build, "scan")
    assert re.search(r"FAIL: chain 0: fail: \d+ mismatches and \d+ unknown", text), text


def test_unknown_scan_output_fails_small():
    path = copy_netlist(SMALL, "unknown_small", lambda text: text.replace(
        ".SE(scan_en),\n    .SI(inverted)", ".SE(1'bx),\n    .SI(inverted)"))
    status, output, build = run_make("scan-sim-part", path, "unknown_small")
    assert status != 0
    text = report(build, "scan")
    assert re.search(r"FAIL: chain 0: fail: \d+ mismatches and [1-9]\d* unknown", text), text


def test_reset_never_asserted_fails_small():
    status, output, build = run_make("xcheck-part", SMALL, "no_reset_small", "GATE_XCHECK_ARGS=+no_reset")
    assert status != 0
    text = report(build, "xcheck")
    assert "FAIL: vec_ready: unknown in" in text
    assert "RESULT: FAIL" in text


def test_missing_netlist_fails():
    status, output, _ = run_make("scan-sim-part", os.path.join(WORK, "absent.v"), "absent")
    assert status != 0
    assert "no netlist" in output


# The final partition netlist, changed in a copy

@needs_part
def test_swapped_scan_inputs_fail_part():
    path = copy_netlist(PART_NETLIST, "swapped_part", swap_scan_inputs(100, 2000))
    status, output, build = run_make("scan-sim-part", path, "swapped_part")
    assert status != 0
    text = report(build, "scan")
    assert "RESULT: FAIL" in text
    assert re.search(r"FAIL: (chain \d+: .* traces back to|\d+ scan flops are on no chain)", text), text


@needs_part
def test_shift_enable_tied_low_fails_part():
    path = copy_netlist(PART_NETLIST, "shift_low_part", tie_shift_enable_low(5000))
    status, output, build = run_make("scan-sim-part", path, "shift_low_part")
    assert status != 0
    text = report(build, "scan")
    assert re.search(r"FAIL: chain \d: fail: \d+ mismatches and \d+ unknown", text), text


@needs_part
def test_reset_never_asserted_fails_part():
    status, output, build = run_make("xcheck-part", PART_NETLIST, "no_reset_part", "GATE_XCHECK_ARGS=+no_reset")
    assert status != 0
    text = report(build, "xcheck")
    assert re.search(r"FAIL: (vec_ready|vec_credit|cfg_credit|disp_valid): unknown in", text), text


@needs_top
def test_reset_never_asserted_fails_top():
    status, output, build = run_make("xcheck-top", PART_NETLIST, "no_reset_top", f"GATE_TOP_NETLIST={TOP_NETLIST}",
                                     "GATE_XCHECK_ARGS=+no_reset")
    assert status != 0
    text = report(build, "xcheck", "top")
    assert "FAIL: bridge_rst_n never rose" in text, text
    assert re.search(r"FAIL: \w+: unknown in", text), text


# Judging bridge_rst_n against rst_n in the top's shift, on written logs

FOLLOW_CYCLES = 3100


def shift_log(name, top="sgm_engine", output=None, keep=None):
    """Judge a one-chain shift log whose bridge_rst_n is `output(cycle, rst_n)`, with the lines `keep` passes."""
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    chains = {"top": top, "errors": [], "scan_flops": 3,
              "chains": [{"index": 0, "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "flops": 3}]}
    bits = [(cycle * 7 // 3) % 2 for cycle in range(FOLLOW_CYCLES)]
    stimulus = os.path.join(folder, "stimulus.hex")
    with open(stimulus, "w") as handle:
        handle.write("".join(f"{bit}\n" for bit in bits))

    edges = gate_sim.follow_edges(gate_sim.LEVELS["top"]["follow"], FOLLOW_CYCLES)
    output = output or (lambda cycle, level: level)
    lines = []
    for cycle in range(FOLLOW_CYCLES + 1):
        lines.append(f"SHIFT {cycle} {bits[cycle - 3] if cycle >= 3 else 0}")
        level = gate_sim.follow_expected(edges, cycle)
        lines.append(f"FOLLOW sample {cycle} {20 + 10 * cycle + 1:.3f} rst_n {level} "
                     f"bridge_rst_n {output(cycle, level)}")
        for edge_cycle, kind in edges:
            if edge_cycle == cycle:
                level = 0 if kind == "fall" else 1
                lines.append(f"FOLLOW {kind} {cycle} {20 + 10 * cycle + 2:.3f} rst_n {level} "
                             f"bridge_rst_n {output(cycle, level)}")
    lines.append("SHIFT DONE")
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        handle.write("".join(line + "\n" for line in lines if keep is None or keep(line)))

    path = os.path.join(folder, "report.txt")
    status = gate_sim.scan_check(chains, stimulus, log, path, "written log", None)
    return status, open(path).read()


def test_follow_passes():
    status, text = shift_log("follow_pass")
    assert status == 0, text
    assert re.search(r"^    0  scan_in\[0\] .* pass$", text, re.M), text
    assert ("samples 3101 of 3101 cycles, rst_n low in 29 and high in 3072, bridge_rst_n differs in 0 of 3107 "
            "checks") in text
    assert "RESULT: PASS" in text


def test_follow_held_high_fails():
    status, text = shift_log("follow_high", output=lambda cycle, level: 1)
    assert status != 0
    assert re.search(r"^    0  scan_in\[0\] .* pass$", text, re.M), text
    assert re.search(r"^fall +1000 +10022.000 +0 +1  fail$", text, re.M), text
    assert ("FAIL: bridge_rst_n does not follow rst_n with test_mode high: it differs in 32 of 3107 checks (32 "
            "with rst_n low), first at cycle 1000 (fall, 10022.000 ns) where rst_n is 0 and bridge_rst_n "
            "is 1") in text
    assert "RESULT: FAIL" in text


def test_follow_unknown_fails():
    status, text = shift_log("follow_unknown", output=lambda cycle, level: "x" if cycle == 2500 else level)
    assert status != 0
    assert ("it differs in 1 of 3107 checks (0 with rst_n low), first at cycle 2500 (sample, "
            "25021.000 ns)") in text, text


def test_follow_missing_section_fails():
    status, text = shift_log("follow_missing", keep=lambda line: not line.startswith("FOLLOW"))
    assert status != 0
    assert "FAIL: no bridge_rst_n checks in the log, so bridge_rst_n was not compared with rst_n" in text
    assert "RESULT: FAIL" in text


def test_follow_missing_edge_fails():
    status, text = shift_log("follow_no_rise", keep=lambda line: not line.startswith("FOLLOW rise 3020 "))
    assert status != 0
    assert "FAIL: bridge_rst_n was not checked after rst_n rose at cycle 3020" in text, text


def test_partition_shift_has_no_follow():
    status, text = shift_log("follow_part", top="sgm_part", keep=lambda line: not line.startswith("FOLLOW"))
    assert status == 0, text
    assert "bridge_rst_n" not in text


# Spare flops

def add_spare_flop(scan_input):
    spare = (" wire spare_g00_low;\n"
             " TIELOx1_ASAP7_75t_R spare_g00_tie (.L(spare_g00_low));\n"
             " SDFHx1_ASAP7_75t_R spare_g00_sdfh (.CLK(spare_g00_low), .D(spare_g00_low),"
             f" .SE(spare_g00_low), .SI({scan_input}));\n")
    return lambda text: text.replace("endmodule", spare + "endmodule", 1)


def test_tied_spare_flop_counted_apart():
    path = copy_netlist(SMALL, "spare_tied", add_spare_flop("spare_g00_low"))
    result = trace_with_models(path)
    assert result["errors"] == []
    assert result["spare_flops"] == ["spare_g00_sdfh"]
    assert "spare flops 1, outside scan by design" in scan_chains.report(result)


def test_spare_flop_off_its_tie_net_fails():
    path = copy_netlist(SMALL, "spare_loose", add_spare_flop("lockup"))
    result = trace_with_models(path)
    assert result["spare_flops"] == []
    assert any(error.startswith("1 scan flops are on no chain, first spare_g00_sdfh") for error in result["errors"])
