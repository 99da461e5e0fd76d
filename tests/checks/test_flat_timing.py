"""Flat timing on a small top with two copies of a small placed partition, written here."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "flat_timing.py"
PLACE = ROOT / "tests" / "checks" / "place_case.tcl"
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

FLOP = "DFFHQNx1_ASAP7_75t_R"

SDC = """set_cmd_units -time ps -capacitance fF
create_clock -name clk -period {period} [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold {hold} [get_clocks clk]
set_input_delay -max 0 -clock clk [get_ports a]
set_input_delay -min 60 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
"""

LEAF = "\n".join(["module leaf (clk, a, y);", " input clk;", " input a;", " output y;",
                  f" {FLOP} in_q (.CLK(clk), .D(a), .QN(n_0));"]
                 + [f" INVx1_ASAP7_75t_R invert_{index} (.A(n_{index}), .Y(n_{index + 1}));" for index in range(6)]
                 + [f" {FLOP} out_q (.CLK(clk), .D(n_6), .QN(y));", "endmodule", ""])

TOP = "\n".join(["module top (clk, a, y);", " input clk;", " input a;", " output y;",
                 f" {FLOP} top_in_q (.CLK(clk), .D(a), .QN(t_0));",
                 " leaf u_leaf0 (.clk(clk), .a(t_0), .y(l_0));",
                 " leaf u_leaf1 (.clk(clk), .a(l_0), .y(l_1));",
                 f" {FLOP} top_out_q (.CLK(clk), .D(l_1), .QN(y));", "endmodule", ""])


def place(folder, name, text, size, macro_places="", lefs=(), abstract=True):
    source = folder / f"{name}.v"
    source.write_text(text)
    env = {**os.environ, "PLATFORM_DIR": str(PLATFORM), "NETLIST": str(source), "TOP": name,
           "DIE_SIZE": str(size), "MACRO_PLACES": macro_places, "DEF_FILE": str(folder / f"{name}.def"),
           "EXTRA_LEFS": " ".join(map(str, lefs)), "EXTRA_LIBS": "",
           "ABSTRACT_LEF": str(folder / f"{name}.lef") if abstract else ""}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(PLACE)],
                            env=env, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:]
    return source, folder / f"{name}.def"


@pytest.fixture(scope="module")
def design(tmp_path_factory):
    folder = tmp_path_factory.mktemp("flat")
    leaf_netlist, leaf_def = place(folder, "leaf", LEAF, 12)
    top_netlist, top_def = place(folder, "top", TOP, 40, "u_leaf0 4.32 4.32 u_leaf1 24.84 4.32",
                                 [folder / "leaf.lef"], abstract=False)
    return {"folder": folder, "leaf_netlist": leaf_netlist, "leaf_def": leaf_def, "top_netlist": top_netlist,
            "top_def": top_def, "leaf_lef": folder / "leaf.lef"}


def run(design, tmp_path, period, hold=8, **replace):
    sdc = tmp_path / "top.sdc"
    sdc.write_text(SDC.format(period=period, hold=hold))
    arguments = {"--netlist": [f"top={design['top_netlist']}", f"leaf={design['leaf_netlist']}"],
                 "--def": [f"top={design['top_def']}", f"leaf={design['leaf_def']}"], "--spef": []}
    arguments.update(replace)
    command = [sys.executable, str(CHECK), "top", "--sdc", str(sdc), "--lef", str(design["leaf_lef"]),
               "--modes", "func", "--out", str(tmp_path / "out")]
    for option, values in arguments.items():
        for value in values:
            command += [option, value]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout.strip()


def test_met_timing_passes(design, tmp_path):
    code, out = run(design, tmp_path, 600)
    assert code == 0, out
    assert out.startswith("Flat timing top with 2 x leaf (placement estimates, ideal clocks): func setup SS ")
    assert out.endswith(" PASS")
    assert "(0 negative), hold SS" in out


def test_setup_violation_fails(design, tmp_path):
    code, out = run(design, tmp_path, 150)
    assert code == 1, out
    assert "func setup SS -" in out and out.endswith(" FAIL")


def test_hold_violation_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, hold=200)
    assert code == 1, out
    assert "hold SS -" in out and "hold FF -" in out and out.endswith(" FAIL")


def test_parasitics_of_another_level_fail(design, tmp_path):
    spef = tmp_path / "top.spef"
    code, out = run(design, tmp_path, 600)
    assert code == 0, out
    spef.write_bytes((tmp_path / "out" / "top.estimated.spef").read_bytes())
    code, out = run(design, tmp_path, 600, **{"--spef": [f"leaf={spef}"], "--def": [f"top={design['top_def']}"]})
    assert code == 1, out
    assert "func " in out and "loaded drivers without parasitics" in out and out.endswith(" FAIL")


def test_level_without_parasitics_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, **{"--def": [f"top={design['top_def']}"]})
    assert code == 1
    assert out == "Flat timing top: FAIL, leaf has neither a SPEF nor a DEF"


def test_missing_netlist_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, **{"--netlist": [f"top={design['top_netlist']}",
                                                             f"leaf={tmp_path / 'absent.v'}"]})
    assert code == 1
    assert out == f"Flat timing top: FAIL, {tmp_path / 'absent.v'} does not exist"


def test_partition_netlist_left_out_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, **{"--netlist": [f"top={design['top_netlist']}"],
                                               "--def": [f"top={design['top_def']}"]})
    assert code == 1
    assert out == "Flat timing top: FAIL, leaf has neither a netlist nor a Liberty view"
