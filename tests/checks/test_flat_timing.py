"""Flat timing on a small top with two copies of a small placed partition, written here."""

import json
import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "flat_timing.py"
MERGE = ROOT / "scripts" / "flat_spef_merge.py"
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


def spef_nets(path):
    """Each net of a SPEF by its full name: summed capacitance, pins, ports and resistors."""
    names = {}
    nets = {}
    section = None
    net = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*NAME_MAP", "*PORTS"):
            section = fields[0]
        elif fields[0] == "*D_NET":
            net = {"cap": 0.0, "pins": [], "ports": [], "res": []}
            nets[names.get(fields[1], fields[1])] = net
            section = None
        elif fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*NAME_MAP":
            names[fields[0]] = fields[1]
        elif section == "*CONN":
            head, _, tail = fields[1].rpartition(":")
            pin = f"{names.get(head, head)}:{tail}" if head else names.get(tail, tail)
            (net["ports"] if fields[0] == "*P" else net["pins"]).append(pin)
        elif section == "*CAP":
            net["cap"] += float(fields[-1])
        elif section == "*RES":
            net["res"].append((fields[1], fields[2], float(fields[3])))
    return nets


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


def test_nets_across_pins_are_joined(design, tmp_path):
    code, out = run(design, tmp_path, 600)
    assert code == 0, out
    assert out.endswith("; 0 of 4 nets across partition pins lack a side PASS")
    merged = spef_nets(tmp_path / "out" / "flat.spef")
    top = spef_nets(tmp_path / "out" / "top.estimated.spef")
    leaf = spef_nets(tmp_path / "out" / "leaf.estimated.spef")
    leaf_port = {pin: name for name, net in leaf.items() for pin in net["ports"]}
    for name in ("l_0", "t_0"):
        pins = [pin for pin in top[name]["pins"] if pin.startswith("u_leaf")]
        assert pins, name
        expected = top[name]["cap"] + sum(leaf[leaf_port[pin.split(":")[1]]]["cap"] for pin in pins)
        assert merged[name]["cap"] == pytest.approx(expected, rel=1e-6)


def test_partition_parasitics_left_out_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, **{"--def": [f"top={design['top_def']}"]})
    assert code == 1, out
    assert out.startswith("Flat timing top with 2 x leaf (placement estimates of top, no parasitics for leaf, ideal clocks): ")
    assert "func 4 drivers partly annotated" in out
    assert out.endswith("; 4 of 4 nets across partition pins lack a side FAIL")


def test_top_without_parasitics_fails(design, tmp_path):
    code, out = run(design, tmp_path, 600, **{"--def": [f"leaf={design['leaf_def']}"]})
    assert code == 1
    assert out == "Flat timing top: FAIL, top has neither a SPEF nor a DEF"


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


# Merge of hand-written SPEFs: a top buffer drives u_leaf0's pin a, and inside the leaf the pin's
# wire reaches a buffer. Units are ns, pF and ohm, so R times C is in ps.
HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

TOP_SPEF = HEADER.format(design="top") + """*NAME_MAP
*1 n_in
*2 drive
*3 u_leaf0

*PORTS

*D_NET *1 0.003
*CONN
*I *2:Y O *D BUFx2_ASAP7_75t_R
*I *3:a I *D leaf
*CAP
1 *2:Y 0.001
2 *1:1 0.001
3 *3:a 0.001
*RES
1 *2:Y *1:1 10
2 *1:1 *3:a 20
*END
"""

LEAF_SPEF = HEADER.format(design="leaf") + """*NAME_MAP
*1 a_wire
*2 load
*9 other

*PORTS
a I

*D_NET *1 0.0015
*CONN
*P a I
*I *2:A I *D BUFx2_ASAP7_75t_R
*CAP
1 a 0.0005
2 *1:1 0.0005
3 *2:A 0.0004
4 *1:1 *9:1 0.0001
*RES
1 a *1:1 30
2 *1:1 *2:A 40
*END
"""


def merge(tmp_path, top=TOP_SPEF, leaf=LEAF_SPEF):
    (tmp_path / "top.spef").write_text(top)
    command = [sys.executable, str(MERGE), "--top", str(tmp_path / "top.spef"), "--out", str(tmp_path / "flat.spef"),
               "--summary", str(tmp_path / "flat.json")]
    if leaf is None:
        command += ["--levels", "leaf"]
    else:
        (tmp_path / "leaf.spef").write_text(leaf)
        command += ["--part", f"leaf={tmp_path / 'leaf.spef'}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    summary = json.loads((tmp_path / "flat.json").read_text()) if result.returncode == 0 else None
    return result.returncode, result.stdout.strip(), summary


def elmore(net, driver, load):
    """Elmore delay from driver to load over a tree of resistors, with every capacitor grounded."""
    links = {}
    for first, second, ohms in net["res"]:
        links.setdefault(first, []).append((second, ohms))
        links.setdefault(second, []).append((first, ohms))
    parent = {driver: None}
    order = [driver]
    for node in order:
        for child, ohms in links.get(node, []):
            if child not in parent:
                parent[child] = (node, ohms)
                order.append(child)
    if load not in parent:
        return None
    below = {node: net["node_caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = 0.0
    while parent[load]:
        upper, ohms = parent[load]
        delay += ohms * below[load]
        load = upper
    return delay


def node_caps(path, name):
    caps = {}
    section = None
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["*D_NET", name]:
            inside = True
        elif inside and fields == ["*END"]:
            return caps
        elif inside and fields and fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif inside and section == "*CAP":
            caps[fields[1]] = caps.get(fields[1], 0.0) + float(fields[-1])
    raise AssertionError(f"no net {name} in {path}")


def test_merge_joins_both_sides(tmp_path):
    code, out, summary = merge(tmp_path)
    assert code == 0, out
    assert summary["counts"]["crossing nets"] == 1 and summary["counts"]["lacking a side"] == 0
    net = spef_nets(tmp_path / "flat.spef")["n_in"]
    net["node_caps"] = node_caps(tmp_path / "flat.spef", "*1")
    assert net["pins"] == ["drive:Y", "u_leaf0:a", "u_leaf0/load:A"]

    # Whole capacitance: 3 fF of the top's wire and 1.5 fF of the leaf's, coupling grounded
    assert net["cap"] == pytest.approx(0.0045)

    # Top side to the pin with the leaf's 1.5 fF there: 10 * 3.5 + 20 * 2.5 = 85 fs.
    # Leaf side from the pin: 30 * 1.0 + 40 * 0.4 = 46 fs.
    assert elmore(net, "*2:Y", "u_leaf0/load:A") == pytest.approx(0.131)


def test_merge_counts_left_out_partition(tmp_path):
    code, out, summary = merge(tmp_path, leaf=None)
    assert code == 0, out
    assert summary["counts"]["without receiver side"] == 1 and summary["counts"]["lacking a side"] == 1
    assert out.startswith("SPEF merge: 1 nets across partition pins, 0 partition pins joined, 1 nets lacking a side")


def test_merge_counts_pin_without_top_side(tmp_path):
    top = TOP_SPEF.replace("*I *3:a I *D leaf\n", "").replace("3 *3:a 0.001\n", "").replace("2 *1:1 *3:a 20\n", "")
    top = top.replace("*END\n", "*END\n\n*D_NET *4 0.001\n*CONN\n*I *3:b O *D leaf\n*CAP\n1 *3:b 0.001\n*RES\n*END\n")
    code, out, summary = merge(tmp_path, top=top, leaf=LEAF_SPEF.replace("*PORTS\na I", "*PORTS\na I\nb O"))
    assert code == 0, out
    assert summary["counts"]["without top side"] == 1
    assert summary["counts"]["without driver side"] == 1
    assert summary["lacking"] == ["*4 (without driver side)", "u_leaf0/a (without top side)"]


def test_merge_counts_pin_not_joined(tmp_path):
    leaf = LEAF_SPEF.replace("1 a *1:1 30", "1 *1:2 *1:1 30")
    code, out, summary = merge(tmp_path, leaf=leaf)
    assert code == 0, out
    assert summary["counts"]["not connected through"] == 1
    assert summary["lacking"] == ["n_in (not connected through)"]


def test_merge_refuses_other_units(tmp_path):
    code, out, _ = merge(tmp_path, leaf=LEAF_SPEF.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"))
    assert code == 1
    assert out == f"SPEF merge: FAIL, {tmp_path / 'leaf.spef'} has *C_UNIT 1 FF, the top's SPEF 1 PF"
